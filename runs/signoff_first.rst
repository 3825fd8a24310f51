First full sign-off of the base block
=====================================

``signoff run signoff/ketch_tsd.toml -j 6`` ran on the routed base block of the first routing (the record
First routing of the base block), with the RTL before the freeze. It was the first run of every check on a
routed layout. The verdict lines:

::

   PASS  lock, design, size, placement, bench, antenna, coverage, grid, equiv, macros, parasitics,
         corners, constrained, sdc, routing, lvs
   FAIL  structure    fail unread_input: apb_paddr[0], apb_paddr[1], apb_penable
   ERROR rtl          read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2
   FAIL  crossings    fail unlisted/func: 326 crossings with no [[crossing]] entry
   FAIL  electrical   5 of 19 items passed (slew 2.74 ns on rebuffer8393/A, 419.6 fF on rebuffer8392/Y,
                      fanout 15 on clkbuf_2_0_0_clk)
   OPEN  slack        setup/func/slow -0.857 ns, hold/func/slow -0.308 ns, setup/shift/slow -4.48 ns
   ERROR power, ir    the workload fails on the final netlist: scan_out is not 0 in functional operation
   FAIL  exceptions   6 of 22 exceptions match no path in any mode (shift SDC)
   FAIL  clocks       slew 211 ps (at most 150) at u_corr.g_engine[0].u_engine.sum_i[12]/CLK, typical
   FAIL  gatesim      11 of 22 items passed (every run on the final netlist: scan_out not 0)
   OPEN  mutants      23 of 30 caught (pending)

Causes and fixes
----------------

- Structure: the APB slave starts a transfer on the registered select and ignores the address's byte bits,
  so these inputs are unread by design. They are allowed with that reason, and the interface says so.
- rtl: the capture read words, each behind its own clock gate, formed an unpacked array that Yosys reads as a
  four-clock memory. Packed, they are registers (the record RTL freeze); ``--only rtl`` then passed, 7 of 7.
- Crossings: the Gray counts, toggles, handshakes and held data are now listed by scheme, and the last scan
  port is timed on ``pclk``. ``--only crossings,structure`` then passed, 7 of 7 items each.
- Scan ports in shift: every scan port had both clocks, so a core chain's ``scan_in`` met the 7.8125 ns bound
  of the functional crossings. Each port now has its own chain's clock, and the stitch fixes the APB chain to
  the last index.
- Exceptions: in shift no path crosses between the clocks and the resets are held by the tester. The shift SDC
  now holds both resets inactive and carries no exception; ``--only exceptions,constrained,sdc`` passed.
- ``scan_out``: the stitch hung each port on its chain's last register, against the interface, which states 0
  in functional operation, so every netlist run and the power workload failed. Each port is now gated by
  ``test_mode`` in the stitch, and the floorplan check follows the gate and checks its enable.
- Setup at the slow corner: 27 endpoints behind ``u_corr.leaf_load`` missed by up to 0.857 ns through two
  ``sg13g2_buf_1`` left by routing repair on 278 fF and 349 fF (1.26 ns and 1.88 ns). The same buffers broke
  the slew and capacitance limits. The flow now repairs the routed design against extracted wires with
  margins on slew, capacitance and setup.
- Hold: 9 scan inputs between adjacent engines at -0.308 ns. The flow's own timing had no parasitics when it
  measured hold (and reported the SRAM input hold of -0.339 ns, which the sign-off did not find); hold is now
  repaired per mode and corner on extracted wires.
- DRC: the kit's N-well deck found 3,052 times NW.b1 (1.8 um of P-well between N-wells of different nets)
  along the macro edges. Banks stacked back to back stood 1.44 um apart, and cells beside the capture macros'
  long edges came within 1.6 um of the macro N-well. The deck passes on the macro alone. The macro halo is now
  4 um and back-to-back banks stand 7.56 um apart.

Not judged in this run: power and static IR drop, which need the workload on the final netlist.
