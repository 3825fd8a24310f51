Ketch-TSD integration notes
===========================

Ketch-TSD is one hard block in IHP SG13G2 with 13 single-port SRAM macros. Its core runs at 128 MHz from ``clk``
and its APB3 register port at 50 MHz from ``pclk``. It is delivered in two revisions, A (``base``) for the first
field units and B (``derot``) with the carrier-offset derotator of the final RTL drop. Both have the same outline,
pins, macro placement and power grid, so the chip can take either one without a change to its floorplan. What is
seen at the ports and the register map are defined in the Ketch-TSD interface.

Both revisions are signed off, and both layouts come from the same ECO recipe (sessions at nominal RC, then at
the sign-off's maximum and minimum RC). The figures below are those of release 1.0, whose ``make signoff`` on a
clean clone of commit ``5ce480c`` signed off both revisions in one call (record Release 1.0). They equal those of
the earlier sign-off runs of the same two layouts (records Closure of both revisions and Sign-off of revision
B), from which the Liberty figures below were read; the release run's Liberty views have the same checksums.
The Ketch-TSD release notes list what release 1.0 holds and what is open. The size, power and static drop
figures, the strap currents and the scan chain lengths are release 1.1's, from the sign-off of both revisions on
the working build at commit ``00fd3d8``, with power and drop at the slow corner (1.08 V, 125 C), where the
specification holds every target. Release 1.1's ECO changes them (the Ketch-TSD release 1.1 ECO note);
everything else here is release 1.0's until release 1.1 is released.

Size and power
--------------

.. csv-table:: Measured size and power
   :header: "Figure", "Revision A", "Revision B"
   :widths: 50 25 25

   "Cells after synthesis", "91,001", "100,321"
   "Cells in the final layout", "118,073", "126,292"
   "Flops, all of them scan flops", "19,762", "21,632"
   "Standard-cell area", "2.205 mm2", "2.391 mm2"
   "Utilization of the final layout (cells over core less macros)", "64.62%", "70.07%"
   "Power at the workload, slow corner", "77.62 mW", "81.72 mW"

The cells in the final layout are the sign-off's placed-cell count, which holds every standard cell except the
fill cells, with the antenna diodes (8 in revision A, 1 in revision B). The utilization is that of
``scripts/floorplan_report.py`` on the two final DEFs, which leaves the diodes out (117,998 and 126,034 cells).
In release 1.0, revision A's ECO sessions at maximum and minimum RC added 2,919 cells to the 114,763 of the layout of the record
Fourth full sign-off of the base block: make signoff in one call.

Power is the sign-off's figure at the slow corner (1.08 V, 125 C) over the testbench's workload run (``case=workload`` for A,
``case=workload_b`` for B). The activity comes from a simulation without cell delays, so glitch power is not in
it.

Outline and pins
----------------

The outline was fixed at RTL freeze from the synthesized base netlist. The die is 2,847.84 x 1,897.56 um
(5.40 mm2, 1.50:1) around a core of 2,838.24 x 1,890.00 um, and the abstract LEF gives it. Signal pins are
0.72 um deep at the die edge, on Metal3 on the west and east edges (0.2 um wide) and on Metal4 on the south edge.
Positions are from the die's lower left corner.

.. csv-table:: Pins
   :header: "Edge", "Pins", "Count", "Position"
   :widths: 10 56 10 24

   "West", "``s_axis_tdata[31:0]``, ``s_axis_tvalid``, ``s_axis_tuser``, ``s_axis_tready``", "35", "y = 814 to 1,054 um"
   "East", "``m_axis_tdata[63:0]``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tready``", "67", "y = 970 to 1,108 um"
   "East", "``apb_paddr[11:0]``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``", "81", "y = 60 to 928 um"
   "South", "``clk``", "1", "x = 1,424.2 um"
   "South", "``test_mode``, ``scan_en``, ``rst_n``, ``presetn``, ``pclk``", "5", "x = 1,473 to 1,483 um"
   "South", "``scan_in[31:0]``", "32", "x = 568 to 1,344 um"
   "South", "``scan_out[31:0]``", "32", "x = 1,593 to 1,668 um"
   "Top", "``VDD``, ``VSS`` (TopMetal1 straps, see Power)", "113 shapes", "whole core"

The two LEF views have the same pins, with the same layer, place and size, and differ only in the pins' antenna
figures, so the chip's antenna check must read the LEF of the revision it takes. The frozen check of the release
sign-off of revision B, held against revision A's final layout, found no change in the pins, their order or the
outline.

Keep-out
~~~~~~~~

The block needs no keep-out outside its boundary. Inside it, a ring of 4.8 um on the west and east and 3.78 um on
the south and north holds only the pins, the wires to them and the ends of the supply rails and straps. The
block's N-wells lie at least 3.78 um and its Metal1 at least 3.56 um inside the boundary (measured on the GDS of
both signed-off layouts), and the kit's cells reach at most 0.39 um past their own boundary, so a chip cell can
abut the block and still keep the kit's 1.8 um between N-wells of different nets (NW.b1).

The block routes its signals on Metal1 to Metal5 and its grid on Metal5 and TopMetal1. The chip routes over the
block on TopMetal2 only, and reaches each pin from outside on the pin's own layer. The LEF obstructs Metal1 to
Metal4 and TopMetal1 over at least 94% of the core, but it leaves 20% (A) and 22% (B) of Metal5 open between the
block's own wires, so the chip's router needs a routing blockage on Metal1 to TopMetal1 over the block.

Ports and timing budgets
------------------------

Every output comes from a register, and every input goes to a register with little or no logic in front of it.
The budgets assume a ``sg13g2_buf_4`` driving each input and 10 fF on each output.

.. csv-table:: Port timing budgets at the slow corner
   :header: "Interface", "Clock", "Chip's share (input and output delay)", "Block's share"

   "Sample stream, ``s_axis_*``", "``clk``", "5.08 ns (65% of the period)", "2.50 ns"
   "Report stream, ``m_axis_*``", "``clk``", "3.5 ns", "4.08 ns"
   "Register port, ``apb_*``", "``pclk``", "8 ns", "11.4 ns"

The block's share is the period less the chip's share and the 3% setup uncertainty. The demodulator sits across
the die and drives ``s_axis_tvalid`` from its own frame timing logic, so the 5.08 ns must cover its launch, its
logic and the wire to the west edge. ``s_axis_tready`` is 0 only while the core is in reset. ``m_axis_tready``
steers only the block's output register slice.

The budgets are measured from the mean arrival of the block's clock at its port registers. At the slow corner the
sign-off runs give that arrival as 2.323 ns (A) and 2.349 ns (B) for ``clk``, and 1.658 ns and 1.476 ns for
``pclk``, with the port registers of each clock within 0.25 ns of it. The worst slack through each interface's
ports in revision A, at every corner, is given in the record Timing of the base block, section Port budgets. The
smallest are +0.871 ns of setup (report stream inputs, slow corner) and +0.139 ns of hold (sample stream inputs,
fast corner). The record Timing of revision B has no such section, and the views below give revision B's port
timing. A chip that times the block from its Liberty views needs none of this, because the views give every arc
against the edge at the clock pin.

Timing views
~~~~~~~~~~~~

The figures below are those that ``scripts/liberty_summary.py`` prints from the three Liberty views of each
revision, at 0.1 ns of transition on every input and clock pin and 10 fF on every output. Revision A's views are
``build/flow/views`` and revision B's ``build/derot/flow/views``, each written from the layout that its sign-off
run signed off (the final DEF has the checksum that the run recorded).

The views are timed at the sign-off's RC. The kit has one nominal extraction model, and the views, like the
sign-off and the hand-off SPEF files, scale its wire capacitance by 1.12 at the slow corner (1.08 V, 125 C) and
by 0.88 at the fast corner (1.32 V, -40 C), and take it as it is at the typical corner (1.20 V, 25 C). They leave
out the exceptions that name an end point (``-to``), which can only make them tighter.

Setup and hold are the requirements at the pin against the clock edge at the clock pin, so a negative setup means
that the capturing register's clock arrives later than the data. The reset rows hold the setup of the reset
synchronizers' first stage, which the constraints bound only by a path delay limit, because the resets may change
at any time. The early end of ``clk`` holds the SRAM clock pins, which the clock tree reaches about 1 ns ahead of
the registers. The views are written for the functional mode, with ``scan_en`` and ``test_mode`` held at 0, so
``scan_out`` has no arc and the scan rows hold the setup and hold of each chain's first flop at its scan input.
Scan shift is timed from the shift mode's SDC with the netlist and SPEF. ``apb_paddr[1:0]``, ``apb_penable``,
``scan_en``, ``scan_out[31:0]`` and ``test_mode`` have no arc in either revision.

.. csv-table:: Clock insertion delay (ns)
   :header: "Clock", "Corner", "A, earliest sink", "A, latest sink", "B, earliest sink", "B, latest sink"

   ``clk``, slow, 0.920, 2.861, 1.093, 2.762
   ``clk``, typ, 0.609, 1.767, 0.699, 1.802
   ``clk``, fast, 0.414, 1.148, 0.474, 1.257
   ``pclk``, slow, 1.474, 1.705, 1.340, 1.485
   ``pclk``, typ, 0.956, 1.104, 0.873, 0.976
   ``pclk``, fast, 0.658, 0.754, 0.599, 0.684

.. csv-table:: Port timing, worst pin of each interface, revision A (ns)
   :header: "Interface", "Clock", "Corner", "Input setup", "Input hold", "Clock to output, latest", "Clock to output, earliest"

   Sample stream, ``clk``, slow, -1.075, 1.655, 3.339, 3.332
   Sample stream, ``clk``, typ, -0.644, 1.011, 2.052, 2.048
   Sample stream, ``clk``, fast, -0.409, 0.643, 1.329, 1.326
   Report stream, ``clk``, slow, 0.935, 1.351, 3.602, 3.047
   Report stream, ``clk``, typ, 0.514, 0.846, 2.248, 1.908
   Report stream, ``clk``, fast, 0.268, 0.577, 1.497, 1.278
   APB, ``pclk``, slow, 0.607, 1.055, 4.196, 2.528
   APB, ``pclk``, typ, 0.270, 0.655, 2.544, 1.558
   APB, ``pclk``, fast, 0.082, 0.443, 1.605, 1.027
   Scan, ``clk``, slow, -0.322, 1.696, none, none
   Scan, ``clk``, typ, -0.254, 1.026, none, none
   Scan, ``clk``, fast, -0.225, 0.657, none, none
   Scan, ``pclk``, slow, -0.525, 0.901, none, none
   Scan, ``pclk``, typ, -0.377, 0.599, none, none
   Scan, ``pclk``, fast, -0.278, 0.423, none, none
   Resets, ``clk``, slow, -0.675, none, none, none
   Resets, ``clk``, typ, -0.377, none, none, none
   Resets, ``clk``, fast, -0.228, none, none, none
   Resets, ``pclk``, slow, -0.123, none, none, none
   Resets, ``pclk``, typ, -0.092, none, none, none
   Resets, ``pclk``, fast, -0.064, none, none, none

.. csv-table:: Port timing, worst pin of each interface, revision B (ns)
   :header: "Interface", "Clock", "Corner", "Input setup", "Input hold", "Clock to output, latest", "Clock to output, earliest"

   Sample stream, ``clk``, slow, -0.227, 1.529, 3.301, 3.224
   Sample stream, ``clk``, typ, -0.164, 0.981, 2.049, 1.996
   Sample stream, ``clk``, fast, -0.127, 0.682, 1.348, 1.323
   Report stream, ``clk``, slow, 1.235, 1.321, 3.458, 3.138
   Report stream, ``clk``, typ, 0.637, 0.853, 2.159, 1.955
   Report stream, ``clk``, fast, 0.300, 0.600, 1.436, 1.293
   APB, ``pclk``, slow, -0.115, 0.707, 2.629, 2.173
   APB, ``pclk``, typ, -0.116, 0.495, 1.620, 1.358
   APB, ``pclk``, fast, -0.104, 0.373, 1.056, 0.911
   Scan, ``clk``, slow, -0.310, 1.664, none, none
   Scan, ``clk``, typ, -0.246, 1.004, none, none
   Scan, ``clk``, fast, -0.223, 0.655, none, none
   Scan, ``pclk``, slow, 0.917, -0.322, none, none
   Scan, ``pclk``, typ, 0.448, -0.068, none, none
   Scan, ``pclk``, fast, 0.177, 0.051, none, none
   Resets, ``clk``, slow, -0.444, none, none, none
   Resets, ``clk``, typ, -0.283, none, none, none
   Resets, ``clk``, fast, -0.209, none, none, none
   Resets, ``pclk``, slow, 0.221, none, none, none
   Resets, ``pclk``, typ, 0.126, none, none, none
   Resets, ``pclk``, fast, 0.084, none, none, none

The sample stream's input setup differs most between the revisions. Its worst input path at the typical corner
runs 35 um from the pin to its register in revision A and 285 um in revision B (the records Timing of the base
block and Timing of revision B, section Worst paths), so a chip that closes its sample path on one revision's
view must time it again with the other's.

Clocks
------

.. csv-table:: Clocks
   :header: "Clock", "Functional mode", "Scan shift", "Drives"

   ``clk``, "128 MHz (7.8125 ns), 14 times the 8 MHz channel's sample rate", 25 MHz, "core, sample and report streams"
   ``pclk``, 50 MHz (20 ns), 25 MHz, APB port

``clk`` and ``pclk`` are asynchronous. ``pclk`` runs without a stop at 50 MHz, with a period of 20 ns to 23 ns.
The upper end lets each event toggle from the core be sampled (31.25 ns between two events less the 7.8125 ns that
the crossing constraints allow, against one ``pclk`` period and a setup time). The lower end is the one on which the
release order of the resets and the 100 ns minimum reset length rest (Ketch-TSD specification, section
Resets). All crossings are inside the block. Both clocks must run while either reset is applied.

Resets
------

``rst_n`` resets the core domain and ``presetn`` the APB domain. Both are active low and may be driven
asynchronously, alone or together and in any order. Each must stay low for at least 100 ns (five ``pclk``
cycles) with both clocks running, as the Ketch-TSD interface, section Resets, requires. That is long enough for
the reset state of each domain to reach the other and for every handshake between them to clear.

.. csv-table:: Reset timing
   :header: "Reset", "Domain enters reset", "Domain leaves reset"

   ``rst_n``, "two ``clk`` cycles after the pin falls (the APB side sees it two or three ``pclk`` cycles after the pin falls)", two ``clk`` cycles after the pin rises
   ``presetn``, "at once (the core sees it two or three ``clk`` cycles after the pin falls)", two ``pclk`` cycles after the pin rises

At power-up both resets are applied. After either reset the block sends its programmed settings to the core
again, so the host does not need to rewrite them after a core reset alone. An APB transfer presented in the first
cycle after ``presetn`` rises is extended by wait states, and a transfer that needs the core while it is in reset
is refused with ``apb_pslverr``. The Ketch-TSD interface, section Resets, gives what each reset alone does at the
ports.

Test mode
---------

The block has full scan with mux-D flops in 32 chains, stitched by location in the layout. Two controls set the
test modes.

.. list-table:: Test controls
   :header-rows: 1
   :widths: 14 14 14 58

   * - Port
     - Functional
     - Scan shift
     - Effect when 1
   * - ``scan_en``
     - 0
     - 1
     - Every flop takes its scan input, so the chains shift.
   * - ``test_mode``
     - 0
     - 1
     - The reset synchronizers are bypassed, so the tester drives both resets directly. Every clock gate is open,
       and each ``scan_out[i]`` passes its chain's last flop (it is 0 while ``test_mode`` is 0).

In shift both clocks run at 25 MHz (40 ns), ``rst_n`` and ``presetn`` are held high, and the tester holds the
functional ports. Capture cycles (``scan_en`` at 0, ``test_mode`` at 1) have no mode of their own. Their data
paths are the functional ones, which close at 7.8125 ns, so capture at the shift rate is covered, and at-speed
capture is not checked.

Chain i runs from ``scan_in[i]`` to ``scan_out[i]`` and stays in one clock domain. Chains 0 to 30 hold the
``clk`` flops and chain 31 the ``pclk`` flops. Revision B's frequency registers and their crossing are on
``pclk``, so its chain 31 is the longest, and loading a pattern takes 1,295 shift cycles in revision B against
623 in revision A (1,278 and 621 in release 1.0, before release 1.1's ECO added 17 flops to chain 31 and
a few to the core chains). The lengths below are those of the chain lists written at stitching and again after the
ECO from the routed netlist, which give each chain's
first and last flop and come with the netlist. The scan shift simulation of each sign-off run traced the same
lengths in the routed netlist and passed through all 32 chains.

.. csv-table:: Scan chains
   :header: "Chain", "Clock", "Flops, revision A", "Flops, revision B"
   :widths: 16 16 34 34

   0, ``clk``, 620, 655
   1, ``clk``, 620, 656
   2, ``clk``, 621, 656
   3, ``clk``, 621, 656
   4, ``clk``, 621, 660
   5, ``clk``, 620, 656
   6, ``clk``, 620, 656
   7, ``clk``, 620, 655
   8, ``clk``, 620, 656
   9, ``clk``, 621, 656
   10, ``clk``, 620, 656
   11, ``clk``, 621, 656
   12, ``clk``, 620, 656
   13, ``clk``, 620, 656
   14, ``clk``, 621, 656
   15, ``clk``, 620, 656
   16, ``clk``, 621, 656
   17, ``clk``, 620, 656
   18, ``clk``, 620, 656
   19, ``clk``, 621, 656
   20, ``clk``, 621, 656
   21, ``clk``, 620, 656
   22, ``clk``, 620, 656
   23, ``clk``, 621, 655
   24, ``clk``, 620, 656
   25, ``clk``, 620, 656
   26, ``clk``, 621, 656
   27, ``clk``, 620, 656
   28, ``clk``, 621, 656
   29, ``clk``, 620, 656
   30, ``clk``, 623, 656
   31, ``pclk``, 527, "1,295"

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. The macros' array supply (``VDDARRAY!``) is connected to
``VDD`` inside the block. The supply pins are TopMetal1 straps running north to south over the whole core height,
and they are the same in both revisions.

.. csv-table:: Supply pins (TopMetal1)
   :header: "Net", "Straps", "Width", "Pitch", "Left edges", "Extent"

   ``VDD``, 57, 5.0 um, 50.4 um, "x = 14.9 to 2,837.3 um", "y = 3.56 to 1,894.00 um"
   ``VSS``, 56, 5.0 um, 50.4 um, "x = 40.1 to 2,812.1 um", "y = 3.15 to 1,894.41 um at most"

Below the pins the block's own grid feeds the Metal1 rails from TopMetal1 through stacked vias, and every macro
has Metal5 straps of its own tied to TopMetal1. The worst strap current is 4.7% (A) and 5.3% (B) of the kit's
TopMetal1 DC limit, from the strap current check of each sign-off run at the slow corner.

Drop budget
~~~~~~~~~~~

The specification's limit of 3% static drop per rail (the Ketch-TSD block implementation specification, section
Targets) applies to the block alone, and holds at the slow corner. The sign-off measured it with every one of
the 57 ``VDD`` and 56 ``VSS`` pin shapes held at an ideal supply over its whole length, at 1.08 V and 125 C and
at the workload's power at that corner. Under that assumption the block's own drop is small:

.. csv-table:: Static drop from the TopMetal1 pins
   :header: "Rail", "Revision A", "Revision B"

   ``VDD``, 0.100% (1.09 mV), 0.062% (0.67 mV)
   ``VSS``, 0.069% (0.75 mV), 0.144% (1.55 mV)
   "Power, current per rail (slow corner)", "77.62 mW, 71.9 mA", "81.72 mW, 75.7 mA"

The chip's own drop comes on top of the block's, because the drops of the two levels add. It holds the chip's
grid down to the block's pins, its vias onto the straps, and the drop along each TopMetal1 strap between the
chip's feed points, which the sign-off did not see. A strap carries about 1.3 mA on average and at most 3.5 mA
(A) and 4.0 mA (B) at the slow corner, from the strap current check. With that current spread evenly, an average
strap fed only at its north and south ends drops about 1.3 mV (0.12% of 1.08 V) at its middle and the busiest one
about 4.0 mV (0.37%),
while one fed every 200 um drops under 0.05 mV (estimates at 0.021 ohm per square). The chip must budget its
own drop to the pins so that the sum stays inside what its cells allow, counting the block's share at its limit
of 3% or at the measured 0.14%. The block's grid is sized for about 2%, which the placed design reached near
0.45 W with every net toggling at a quarter of the clock (an estimate).

TopMetal2 over the block
~~~~~~~~~~~~~~~~~~~~~~~~

The block has no shape on TopMetal2 or TopVia2 (the project's check, in both sign-off runs), so TopMetal2 over the
block belongs to the chip. There the chip must keep 5 um between TopMetal2 lines where one of them is wider than
5 um and they run side by side for more than 50 um (the kit's rule TM2.bR), in power straps and rings too.

Deliverables
------------

``make handoff`` collects each revision's views and its sign-off's reports into ``build/handoff/base``
(revision A) and ``build/handoff/derot`` (revision B). It starts no layout stage or sign-off, and it fails where
a revision's sign-off report is missing or no longer matches that revision's layout.

.. list-table:: Views per revision
   :header-rows: 1
   :widths: 16 84

   * - View
     - Contents
   * - GDS
     - Full layout, merged with the kit's standard cells and SRAM macros
   * - LEF
     - Outline, pins, obstructions on Metal1 to TopMetal1, TopMetal1 supply pins
   * - Liberty
     - Timing model at the slow, typical and fast corners, functional mode, at the sign-off's RC
   * - Netlist
     - Routed Verilog netlist with the scan chains stitched, a copy with the supply pins connected, and the scan
       chain list
   * - SPEF
     - Parasitics that the sign-off timed, one file per corner, which scale the nominal capacitance by 1.12
       (slow), 1 (typical) and 0.88 (fast) through their capacitance unit
   * - SDC
     - Constraints for the functional and the scan shift mode
   * - Reports
     - Timing and static drop reports, DRC and LVS summaries
   * - Manifest
     - The files of the folder with their checksums, and the sign-off run they come from

Both folders use the same file, library and cell names (``ketch_tsd``), so the chip must take every view of one
revision from one folder. A netlist can be told apart by ``u_capture.u_derot``, which only revision B has, and by
the length of chain 31. On silicon, ``ID[7:0]`` tells them apart.

Some checks were not run on the block, and the chip's own checks are the first to cover them:

- Metal density. The block holds no metal fill, and the sign-off did not check density.
- The SRAM macros' insides, which DRC and LVS take as black boxes.

Both revisions pass the kit's 590 main DRC rules in their sign-off, and the extra rules too in runs of their own
(862 rules, no marker; ``make extra-drc`` and ``make derot-extra-drc``, record Release 1.0).

Revisions
---------

Revision B adds the derotator, about 8% more logic, inside the existing core and keeps the outline, pins, macro
placement, power grid and register map. What changed in the layout is in the note What the final drop changed in
the placement. Seen from the chip, the revisions differ in these points:

- ``ID[7:0]`` reads 1 in revision A and 2 in revision B.
- Revision B reports and accumulates the derotated correlations of the Ketch-TSD interface, section Revision B:
  derotation.
- The ``FREQ0`` to ``FREQ15`` registers are writable in revision B. In revision A they read 0 and ignore writes.
- A transmitter pass takes 16,384 cycles in revision A and 16,448 in revision B at 64 lag engines, and a full
  16-transmitter sequence 17.66 ms and 17.73 ms (the workload figures of the two sign-off runs).
- Loading a scan pattern takes 1,295 shift cycles in revision B and 623 in revision A.
- The Liberty views differ in their port timing (section Timing views).

``ID[15:8]`` gives the number of lag engines, 64 in both revisions.
