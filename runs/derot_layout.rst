First layout of revision B
==========================

Revision B (the patched RTL in ``eco/``) went through the base block's flow with ``make derot-flow``, at four
threads, in the base block's outline and macro placement. Three runs stopped before it routed.

Scan stitching stopped in placement, because the frequency registers and their crossing took the APB domain to
1,278 flops, and the stitch's share rule then gave it two chains where the shift constraints give ``pclk`` only
the last scan port:

::

   Error: place.tcl, 85 stitch: 2 chains on pclk, and the shift constraints give it only the last scan port

The APB domain is now one chain in both revisions. Chain 31 holds 1,278 flops and chains 0 to 30 hold 655 or
656, so a shift of revision B takes 2,812 cycles at 40 ns. The base block still has 510 flops on that chain.

The next run stopped at the global-route gate with setup at -1.173 ns and hold at -0.484 ns. Both ends were in
the first lag engines, which the derotator had pushed from the capture strip's mid-height gap into the channel
between the north capture macros. Their nets left that channel round the macro, and after the last incremental
route an ``sg13g2_xor2_1`` drove 343 fF (4.4 ns of slew) into ``g_engine[0].u_engine.sum_i[11]``. The leaf net of
engine 1's gated clock had 515 fF, for 1.3 ns of skew at the fast corner. The base block has as many detours
(608,000 um of guides over the half-perimeters, against 636,000 um here), but none of them on a critical net.
The global-route repair now runs up to three more rounds, hold included, while setup or hold is missed on the
updated routes. In that run they gave +0.57 and -0.03 ns, then -1.84 and +0.10 ns, then +0.38 and +0.10 ns.
The base block needs no extra round.

That run routed with no violation, but ``check_floorplan`` found 102 pins away from the base floorplan's: the
pin placer orders pins by the netlist. The base floorplan now writes each pin's layer, centre and size to a pin
file, and revision B places its pins from it. The pins then matched the base floorplan's, and the base
floorplan's DEF did not change.

The run of commit ``45683ed`` placed the pins from the base block's file and needed no extra repair round:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base block (commit ``6365474``)
     - Revision B (commit ``45683ed``)
   * - Cells at synthesis
     - 90,904
     - 100,014
   * - Utilization of the synthesized netlist
     - 56.96%
     - 62.45%
   * - Global route after repair, setup and hold (ns)
     - +0.23, +0.07
     - +0.12, +0.10
   * - Flow timing, slow setup and fast hold (ns)
     - +0.370, +0.127
     - +0.298, +0.101
   * - Router violations
     - 0
     - 0
   * - Final cells (fill and diodes left out)
     - 114,763
     - 125,858
   * - Final utilization
     - 63.64%
     - 69.91%

The flow's timing comes from its own extraction, and the sign-off read that layout's setup 0.30 ns worse (the
record Sign-off of revision B). Revision B's ECO now ends with three more sessions: the slow corner at the
sign-off's maximum RC (the extracted capacitance times 1.12), which took setup from +0.039 to +0.219 ns there
with 107 cells added or changed, then the functional and the shift mode at the fast corner at minimum RC (times
0.88), which took hold from +0.029 back to +0.103 ns. That layout gave +0.344 ns setup and +0.102 ns hold in the
flow's own sessions, 125,866 cells and 69.92%, with the same densities to 0.1 point. The base block's ECO is
unchanged.

On both layouts ``check_layout`` passed with no failure, ``check_floorplan`` passed 613 items with the final
macros, their orientation, the pins and the outline equal to the base floorplan's, and the scan shift (32
chains), the four-state reset simulation and the equivalence check (4,390 compare points) passed on the routed
netlist.

What the drop changed in the placement, region by region in the final layouts (cell area over free area):

.. list-table::
   :header-rows: 1

   * - Region
     - Base block
     - Revision B
   * - Capture strip
     - 49.3%
     - 52.1%
   * - Engine array
     - 68.6%
     - 74.8%
   * - Accumulator strip
     - 38.8%
     - 42.2%
   * - Control zone
     - 67.6%
     - 77.4%

The derotator sits in the capture strip's mid-height gap, as planned: the capture unit's cells in the gap went
from 1,000 to 5,641 (the derotator's are counted with them, since synthesis flattens its logic into the capture
unit). Lag engines 0 to 3 had 170 cells in that gap in the base block and have none in revision B. They moved
north, into the channel between the north capture macros and the west of the engine array (386 cells there
against 213). The control zone rose most, with the control unit's 1,560 more flops (the 16 frequency
registers, their crossing and their read path). The macros, pins and outline are unchanged, and so is the
grid: the special wiring of the two grid-stage DEFs is identical.
