Ketch-TSD integration notes
===========================

Ketch-TSD is delivered as one hard block in IHP SG13G2, running its core at
128 MHz from ``clk`` and its APB3 register port at 50 MHz from ``pclk``. It
holds 13 SRAM macros and about 105,000 standard cells (estimate). Both
revisions, A (``base``) and B (``derot``, with the carrier-offset derotator),
use the same outline, pins, macro placement and power grid, so the chip can
take either one without a change. The behaviour at the ports and the register
map are defined in the Ketch-TSD interface. These notes give what the chip
needs to place, connect, time and power the block.

Outline and pins
----------------

The outline was fixed at RTL freeze from the synthesized base netlist. The
die is 2,847.84 x 1,897.56 um (5.40 mm2, 1.50:1) around a core of
2,838.24 x 1,890.00 um, and the abstract LEF gives it.

.. list-table:: Pin sides
   :header-rows: 1

   * - Edge
     - Pins
   * - West
     - ``s_axis_tdata[31:0]``, ``s_axis_tvalid``, ``s_axis_tuser``, ``s_axis_tready``
   * - East
     - ``m_axis_tdata[63:0]``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tready``, ``apb_paddr[11:0]``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
   * - South
     - ``clk``, ``rst_n``, ``pclk``, ``presetn``, ``scan_en``, ``test_mode``, ``scan_in[31:0]``, ``scan_out[31:0]``
   * - Top (TopMetal1)
     - ``VDD``, ``VSS``

The sample pins sit near the middle of the west edge, and the clock pins near
the middle of the south edge. The block routes signals on Metal1 to Metal5 and
its supply grid on Metal5 (over the macros) and TopMetal1. TopMetal2 is left free for the chip,
which may route over the block on that layer only.

Ports and timing budgets
------------------------

Every output comes from a register, and every input goes to a register with
little or no logic in front of it. The budgets assume a ``sg13g2_buf_4``
driving each input and 10 fF on each output. Port delays are measured from the
mean arrival of the block's clock at its port registers. The Liberty views,
one per corner, give the clock insertion delay for the chip's clock balancing.

.. list-table:: Port timing at the slow corner
   :header-rows: 1

   * - Interface
     - Clock
     - Chip's share (input and output delay)
     - Block's share
   * - Sample stream, ``s_axis_*``
     - ``clk``
     - 5.08 ns (65% of the period)
     - 2.50 ns
   * - Report stream, ``m_axis_*``
     - ``clk``
     - 3.5 ns
     - 4.08 ns
   * - Register port, ``apb_*``
     - ``pclk``
     - 8 ns
     - 11.4 ns

The block's share is the period less the chip's share and the 3% setup
uncertainty. The demodulator sits across the die and drives ``s_axis_tvalid``
from its own frame timing logic, so the 5.08 ns must cover its launch, its
logic and the wire to the west edge. ``s_axis_tready`` is 0 only while the core
is in reset. ``m_axis_tready`` steers only the block's output register slice.

Clocks
------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Functional mode
     - Scan shift
     - Notes
   * - ``clk``
     - 128 MHz (7.8125 ns), 14 times the 8 MHz channel's sample rate
     - 25 MHz
     - core, sample and report streams
   * - ``pclk``
     - 50 MHz (20 ns)
     - 25 MHz
     - APB port

``clk`` and ``pclk`` are asynchronous, and the block needs no phase or
frequency relation between them. All crossings are inside the block. Both
clocks must run while either reset is applied.

Resets
------

``rst_n`` resets the core domain and ``presetn`` the APB domain. Both are
active low and may be driven asynchronously, alone or together and in any
order. Each must stay low for at least 100 ns with both clocks running, as
the Ketch-TSD interface, section Resets, requires.

.. list-table:: Reset timing
   :header-rows: 1

   * - Reset
     - Domain enters reset
     - Domain leaves reset
   * - ``rst_n``
     - two ``clk`` cycles after the pin falls (the APB side sees it at once)
     - two ``clk`` cycles after the pin rises
   * - ``presetn``
     - at once
     - two ``pclk`` cycles after the pin rises

At power-up both resets are applied. After either reset the block sends its
programmed settings to the core again, so the host does not need to rewrite
them after a core reset alone. An APB transfer presented in the first cycle
after ``presetn`` rises is extended by wait states, and a transfer that needs
the core while it is in reset is refused with ``apb_pslverr``. The Ketch-TSD
interface, section Resets, gives what each reset alone does at the ports.

Test mode
---------

``scan_en`` and ``test_mode`` must be 0 in functional operation. With
``test_mode`` at 1 the reset synchronizers are bypassed, so the tester controls
both resets directly, and every clock gate is open. ``scan_en`` at 1 shifts the
chains.

The block has 32 scan chains, from ``scan_in[i]`` to ``scan_out[i]``, split by
clock domain and stitched in the layout. Chains 0 to 30 hold the flops of
``clk`` and chain 31 those of ``pclk``: 620 or 621 and 510 in revision A, 655
or 656 and 1,278 in revision B, whose frequency registers are on ``pclk``.
Loading a pattern therefore takes 1,278 shift cycles in revision B and 621 in
revision A. The chain list with
its order and clock domain (``scan_chains.txt``) comes with the netlist. Each
``scan_out`` is gated by ``test_mode``, so it is 0 in functional operation.
Shift runs at 25 MHz on both clocks.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. The macros' array supply
(``VDDARRAY!``) is connected to ``VDD`` inside the block. The supply pins are
TopMetal1 straps running north to south over the whole core height.

We assume that the chip feeds these straps from its own TopMetal2 grid, with
east-west straps no more than about 200 um apart and a via at every crossing
with a block strap of the same net. Under that assumption the drop along the
block's TopMetal1 between two feed points stays below 0.1 mV (estimate).

The static drop limit of 3% per rail applies to the block alone, measured
from its TopMetal1 pins at the workload's activity. The block's grid is sized
for about 2%. The chip's own drop to the block's pins is outside this budget
and adds to it, so the chip's grid must keep its share of the total. The
base block draws 93.0 mW at the workload's activity (sign-off, typical
corner), 77.5 mA per rail, and its own static drop is 0.08% on VDD and 0.06%
on VSS (fourth full sign-off of the base block). Revision B draws 98.4 mW,
and its drop is 0.06% on VDD and 0.14% on VSS (sign-off of revision B).

The chip's TopMetal2 over the block must keep 5 um between lines where one is
wider than 5 um and they run side by side for more than 50 um (the kit's rule
TM2.bR), in power straps too.

Deliverables
------------

Each revision is delivered with the views below, built by the Makefile from
the repository. Revision A's views are built by ``make flow`` into
``build/flow/views``, and revision B's by ``make derot-flow`` into
``build/derot/flow/views``.

.. list-table:: Views per revision
   :header-rows: 1

   * - View
     - Contents
     - Status
   * - GDS
     - Full layout, merged with the kit's standard cells and SRAM macros
     - both revisions
   * - LEF
     - Outline, pins, obstructions on Metal1 to Metal5, TopMetal1 supply pins
     - both revisions
   * - Liberty
     - Timing views of the block at the slow, typical and fast corners, functional mode
     - both revisions
   * - Netlist
     - Routed Verilog netlist with the scan chains stitched
     - both revisions
   * - SPEF
     - Parasitics extracted from the final layout, one file per corner (the kit has one extraction model, so they are equal)
     - both revisions
   * - SDC
     - Constraints for the functional and scan shift modes
     - both revisions

Each revision also comes with its timing and static drop reports, and
revision B with a note of what the derotator changed in the placement (the
run record First layout of revision B).

Revisions
---------

Revision B adds the derotator, about 8% more logic, inside the existing core
and keeps the outline, pins, macro placement, power grid and register map.
Seen from the chip, the revisions differ in these points:

- ``ID[7:0]`` reads 1 in revision A and 2 in revision B.
- Revision B reports and accumulates the derotated correlations of the
  Ketch-TSD interface, section Revision B: derotation.
- The ``FREQ0`` to ``FREQ15`` registers are writable in revision B. In
  revision A they read 0 and ignore writes.
- A transmitter pass takes 16,384 cycles in revision A and 16,448 in
  revision B at 64 lag engines (testbench), so a full sequence takes about
  17.7 ms and 17.8 ms.

``ID[15:8]`` gives the number of lag engines, 64 in both revisions.
