What the final drop changed in the placement
============================================

Revision B adds the carrier-offset derotator between the capture read stream and engine 0, and the 16 frequency
registers with their crossing in the control unit. Synthesis gives 100,014 cells against revision A's 90,904.
Revision B is placed and routed again from its own netlist inside revision A's floorplan, and both layouts end
with the same ECO recipe (sessions at nominal RC, then at the sign-off's maximum and minimum RC). We compare the
final layouts of the two signed-off runs, the sign-off of the base block with the common ECO recipe (A, the record
Closure of both revisions) and the second run of the record Sign-off of revision B (B). Densities are those of
``scripts/floorplan_report.py`` on the two final DEFs. Cells are assigned to units by their instance names and to
regions by their placed origin.

What is unchanged
-----------------

- The outline: die 2,847.84 x 1,897.56 um, core 2,838.24 x 1,890.00 um.
- The 255 pins, with their layers, places, sizes and order. The frozen check of the release sign-off of
  revision B, held against revision A's final layout, found no change, and the LEF views of the two final layouts
  differ only in the pins' antenna figures.
- The 13 SRAM macros, at the same places and in the same orientations.
- The power grid. The special wiring of the two final layouts is identical, 138,480 segments, and so are the
  supply pins.
- The register map and the scan structure (32 chains, chain 31 on ``pclk``).

Everything else was placed again. Against revision A's final layout, the frozen check of the release sign-off of
revision B counts 30,035 cells added, 21,851 removed, 57,517 resized and 95,492 moved, and 138,824 nets rerouted.
That run signed off revision B's layout again, unchanged, with the figures of the record Sign-off of revision B.

Density by region
-----------------

.. csv-table:: Cell area over free area, final layouts
   :header: "Region", "Revision A", "Revision B"

   Capture strip, 49.5%, 52.0%
   Engine array, 69.6%, 74.8%
   Accumulator strip, 39.6%, 42.3%
   Control zone, 68.2%, 77.4%
   "Whole core, less the macros", 64.46% (2.200 mm2), 69.92% (2.386 mm2)

Revision A's layout is that of the record Fourth full sign-off of the base block: make signoff in one call, with
the ECO sessions at maximum and minimum RC added. Compared by instance name, they added 2,919 buffers and inverters
of the timing, slew and capacitance repair (36 of them for hold), resized 2,303 cells and removed none. Its regions
are therefore 0.2 to 1.0 point denser than the 49.3%, 68.6%, 38.8% and 67.6% that the record First layout of
revision B gives for that layout, and the whole core 0.82 point. The same record gives 52.1% and 42.2% for
revision B's two strips in the layout of commit ``45683ed``, which the ECO sessions at the sign-off's RC later
moved by 0.1 point.

Where the derotator sits
------------------------

The derotator's table, multiplier and pipeline sit in the capture strip's mid-height gap, between the capture exit
and engine 0, as planned. Synthesis flattens the derotator's logic into the capture unit, whose cells in the gap
went from 1,103 to 5,777, not counting the 296 derotator flops that keep their own names. Of those flops, 209 are
in the gap and 15 in the channel between the north capture macros.

The other 72, the phase accumulator and its start and step words, are placed in the control zone
(x = 2,486 to 2,603 um, y = 631 to 1,013 um), beside the sequencer's working copies of the frequency words that
load them. The path from the accumulator to the table's registers in the gap therefore crosses the engine array,
over 2 mm. It meets timing, and the sign-off's worst setup path of revision B lies elsewhere.

Cells that moved
----------------

The derotator took the gap from the correlator. Lag engines 0 to 3 have 568 cells in both revisions. In
revision A, 170 of them are in the gap, 136 in the channel between the north capture macros and 262 in the engine
array. In revision B none is in the gap, 159 are in the channel and 409 in the engine array. The correlator's
other cells in the gap went from 2,629 to 738, so the engine array carries the difference and runs 5.2 points
denser.

The control zone grew most. The control unit's flops went from 2,205 to 3,765 (the frequency registers, their
crossing and their read path) and its cells in the zone from 4,464 to 7,872. The zone's cell area rose from
0.464 to 0.526 mm2, and engine cells in it fell from 2,272 to 1,451.

Revision A's unit counts are the same as in its layout before the ECO sessions at maximum and minimum RC, whose
added cells carry no unit name.

Timing, power and drop
----------------------

.. csv-table:: Sign-off figures
   :header: "Figure", "Revision A", "Revision B"
   :widths: 36 32 32

   "Setup slack, functional, slow corner", +0.440 ns, +0.286 ns
   "Worst setup path", "``u_ctrl.u_request_cdc.destination_request[64]`` to ``u_power.acc_rdata[5]``", "``u_corr.leaf_chip[3]`` to ``g_engine[25].u_engine.sum_q[25]``"
   "Setup slack, typical and fast corners", "+1.696 ns, +1.960 ns", "+1.170 ns, +1.621 ns"
   "Hold slack, worst (shift mode, fast corner)", +0.043 ns, +0.036 ns
   "Mean ``clk`` arrival at the port registers, slow corner", 2.323 ns, 2.349 ns
   "Clock slew, worst, typical corner", 118.0 ps, 130.7 ps
   "Timed endpoints", "82,806", "91,445"
   "Power at the workload", 93.37 mW, 98.43 mW
   "Clock, sequential, combinational and macro power", "23.07, 53.29, 11.77, 5.24 mW", "22.32, 56.68, 14.19, 5.24 mW"
   "Static drop, ``VDD`` and ``VSS``", 0.079% and 0.065%, 0.057% and 0.138%
   "Wire length, vias", "7.398 m, 959,036", "7.410 m, 1,020,065"

Revision B draws 5.05 mW (5.4%) more. Its flops and logic take 5.81 mW more, and its clock tree 0.75 mW less. The
worst drop point lies in the clock tree at the west edge of the accumulator strip in both layouts (``VDD`` at
x = 1,692 um in A, ``VSS`` at x = 1,689 um in B), and the larger figure, 1.66 mV on ``VSS``, is under a twentieth
of the 36 mV that the 3% limit allows at 1.20 V. The chip sees the same pins and grid in both revisions, and the
clock insertion and port timing of each are given in the Ketch-TSD integration notes, section Timing views.
