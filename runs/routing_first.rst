First routing of the base block
===============================

The placed block (64 engines) was taken through scan stitching, clock trees, global and detailed routing, a
scripted ECO round, fill and the GDS merge.

- Scan: 32 chains, 31 on ``clk`` of 620 or 621 flops and one on ``pclk`` of 510; no chain ends on a
  synchronizer's first stage. Placed setup slack after stitching +0.48 ns.
- Clock trees: the tree builder alone balanced the SRAM clock pins with the registers (0.02 to 0.10 ns of
  advance). Each SRAM clock pin was then moved up its own branch, for 1.06 to 1.19 ns of advance over the mean
  register arrival. Register latency 2.13 to 2.30 ns, skew about 166 ps. After repair the flow reported setup
  +0.42 ns and hold +0.10 ns, with 3,111 hold buffers.
- The first global route overflowed by about 72,000 tracks. The congestion report showed no vertical capacity
  on 9,769 of 12,522 congested edges, along every line y = 43.2 + 50.4 k um, under the core Metal5 straps,
  whose stacked vias to Metal1 cut every Metal2 to Metal4 track along them. The core Metal5 straps were
  removed (the rails are fed from the TopMetal1 straps; the grid check passes), and the next global route fit.
  This departs from the plan's grid and is still to be written into the specification.
- Detailed route: 0 violations in about 3.8 minutes; wire length 7.11 m on Metal2 to Metal5, nothing above.
- ECO round after extraction: setup +0.58 ns, hold +0.10 ns by the flow's own sessions, 0 router violations.

A timing session set up as the sign-off does (functional case analysis, slow corner alone) then read:

::

   setup WNS +0.652 ns   TNS 0
   hold  WNS -0.339 ns   TNS -69.6 ns   (A_DIN of u_power.u_bank_3 from gen_bank[3].u_control.sram_wdata)

The registers that drive the accumulator SRAMs have about 1.01 ns of clock latency against 0.72 ns at the SRAM
clock pin, so their real advance is 0.29 ns: the clock stage measured the advance against the mean of all
registers (2.47 ns), not against the registers at each SRAM. The flow's own sessions left ``scan_en`` and
``test_mode`` free and loaded both corners, and reported hold as met. Next: measure each SRAM's advance against
its own registers and repair hold with the mode's case analysis, one corner a session.

Not run: the other five timing sessions, the timing and LEF views, ``check_antennas`` after the ECO, and the
sign-off command on the routed block.
