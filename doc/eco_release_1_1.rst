Ketch-TSD release 1.1 ECO note
==============================

Release 1.1 fixes two functional faults of release 1.0 that the design review
of release 1.0 found (findings R1 and R2), and the way each clock domain takes
the other's reset state. We put the fix into both signed-off
layouts of release 1.0 as a functional ECO on their routed databases. Every
cell of release 1.0 keeps its place, and the outline, pins and macros stay as
they are. This note tells chip integration what changed and which views
replace release 1.0's. Release 1.1 is not yet released: its candidate is
commit ``00fd3d8``, and the Ketch-TSD release notes list what is still open.

Function
--------

- ``EVENTS.WINDOW_DROPPED`` is now set after every drop, also when drops come
  in consecutive ``clk`` cycles. Release 1.0 could miss an even number of drops
  that fell between two ``pclk`` samples. ``DROP_COUNT`` was and is right.
- A fall of ``CTRL.ENABLE`` while a period is in progress now abandons the
  period even if ``ENABLE`` is set again before the window being processed
  ends, and the window waiting at that moment is discarded. Release 1.0 went on
  with the old period in that case.

- A reset of one domain alone can no longer make the other domain load part
  of a memory request or of the settings set. Each domain now takes the
  other's reset state at its own clock edges, two or three cycles after the
  pin falls. ``STATUS.CORE_RESET`` therefore rises two or three ``pclk``
  cycles after ``rst_n`` falls instead of at once, and an access that is
  waiting for the core completes with ``apb_pslverr`` at that point. The
  core's counts and event toggles enter reset two ``clk`` cycles after the
  rest of the core, so that the APB domain still masks them first, and an
  access that an APB reset abandoned leaves no acknowledge behind. The
  minimum reset length stays 100 ns.
- The APB side of the settings and memory request crossings loads no new
  word while the APB domain is in reset. The core sees an APB reset two or
  three ``clk`` cycles late and may take the request in flight until then, so
  the word must not change in that time. After an APB reset the settings are
  sent again at the fourth ``pclk`` edge after ``presetn`` rises.
- ``STATUS.SETTINGS_PENDING`` is 1 whenever ``STATUS.CORE_RESET`` is 1. Release
  1.0 could return ``STATUS`` = 0x1 for a read taken at the edge at which the
  APB domain saw the core reset.

Nothing else changes at the ports or in the registers, and both revisions
change in the same way. The Ketch-TSD interface gives the behaviour, and the
Ketch-TSD design review the failing cases and the runs that cover them. The
interface also now states the worst answer time of a core access (20 ``clk``
cycles for a replica access, 7 for an accumulator read) and gives the ``FREQ``
registers of revision A as reserved, as release 1.0's RTL already had them.

What changed in the layout
--------------------------

The patch comes from synthesizing the fixed RTL and comparing it with the
start layout's netlist by function. 171 register, clock-gate and clear
inputs changed: the sequencer's state, period, window and active-set
registers, the settings gate and the event register, the clear pins of the
counts' and event toggles' registers, the four flops through which each
domain sees the other's reset, which lost their asynchronous clear, the load
gates and request registers of the two handshake crossings, and the
``SETTINGS_PENDING`` bit of the ``STATUS`` read. That last change shows only
in a ``STATUS`` read with the core in reset and no settings pending, which
the comparison's random values do not reach, so it is named in
``eco/function/release_1_1_forced.txt`` and its changed fan-in is taken from
the new netlist. Twenty-four registers are new and four are gone. Their new fan-in logic went into the
routed database beside the logic it serves, reusing the nets whose function
the layout already had, and the cells that the patch left driving nothing were
removed. Timing rounds on the sign-off's parasitics of release 1.0, then
closing rounds on the sign-off's extraction of the ECO'd layout, added buffers
where the new paths needed them.

.. csv-table:: Change against release 1.0 (change lists and frozen check of the working build at commit 00fd3d8)
   :header: "", "Revision A (base)", "Revision B (derot)"
   :widths: 40 30 30

   "Cells added by the patch", "437", "435"
   "Cells added by timing and closing repair", "163", "249"
   "Start cells removed", "217", "259"
   "Start cells moved or resized", "0", "0"
   "Nets that the patch routed", "742", "776"
   "Nets that differ from release 1.0 (frozen check)", "2,327", "1,792"
   "New registers (scan flops)", "24", "24"
   "New clock leaf buffers", "13", "12"

- The new registers are ``u_ctrl.u_apb.drop_count_seen[15:0]`` on ``pclk``,
  ``running`` and ``sent`` of ``u_ctrl.u_settings_cdc`` and
  ``u_ctrl.u_request_cdc`` on ``pclk``, and ``u_ctrl.u_sequencer.abandon``,
  ``discard_waiting`` and the two flops of ``u_crossing_reset`` on ``clk``. The removed ones are the four flops of
  ``u_ctrl.u_window_dropped_event``.
- Most new cells sit in the control zone at the east edge (391 of the base
  block's 437 patch cells lie east of x = 2200 um). The two flops of
  ``u_crossing_reset`` sit beside the core's reset synchronizer, near
  (1680, 980) um in revision A, and buffers of the delayed reset run from
  there along x = 1450 to 1700 um to the counts' registers. Repair buffers sit
  along the long nets of the patched sequencer, north of the accumulator banks
  beside the control zone. ``runs/eco_base.png`` and ``runs/eco_derot.png``
  show each one, and the change lists (``7_function_change.rpt`` in each
  revision's build folder) give every added and removed cell with its place.
- The ECO routes its own nets with every other wire of release 1.0 held in
  place. Where a new cell sits on another net's Metal1 or Metal2, or the new
  nets cannot get past, the router may move part of that net too. In the base
  block the patch's cells and the repair's went into the crowded control zone,
  the held route could not close there, and the router moved other wires as
  it must; in revision B fewer. The closing rounds would buffer a release 1.0
  net that new wires pushed over a slew, capacitance or fanout limit, and in
  this ECO none was. Every net whose wiring differs
  from release 1.0's is in the change lists (``7_close_rerouted.txt``), and the
  nets that are not keep release 1.0's wires exactly.
- The new registers hang on leaf buffers of their own on the branch of the
  clock tree that clocks their neighbours, at most eight to a leaf.
- Each new register is stitched into the scan chain of a neighbour of the same
  clock and clock gate, right after it, and the chains close over the removed
  ones. Chain 31 (``pclk``) grows by 17 flops in both revisions, to 527 in
  revision A and 1,295 in revision B. In revision A chains 2 and 3 gain one
  flop each and chain 30 two, and chain 7 loses one; in revision B chain 4
  gains four and chain 7 loses one. Loading a pattern takes 1,295 shift
  cycles in revision B (17 more) and 623 in revision A (two more, for its
  longest chain is a core chain). The integration notes give every
  length.

What did not change
-------------------

The die, core, pins, pin order, macro placement, power grid and the place of
every cell of release 1.0 are unchanged. The sign-off's frozen check holds
placement, pins, pin order and outline of each revision to its release 1.0
final DEF, and lists as the only exceptions the start cells that the patch
removed. The block's timing budgets at the ports, its clocks and its test mode
are those of release 1.0.

Views
-----

Every view of the hand-off folder replaces release 1.0's: the merged GDS, the
abstract LEF (its pins are unchanged, its obstructions follow the new wiring),
Liberty at the three corners, the routed netlists, SPEF, SDC, timing reports,
drop, DRC and LVS summaries, the scan chain list and the manifest. ``make
handoff`` builds them for both revisions. ``ID[7:0]`` is unchanged, so software
cannot tell release 1.1 from 1.0 by register.
