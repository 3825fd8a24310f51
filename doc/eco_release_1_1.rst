Ketch-TSD release 1.1 ECO note
==============================

Release 1.1 fixes two functional faults of release 1.0 that the design review
of release 1.0 found (findings R1 and R2). We put the fix into both signed-off
layouts of release 1.0 as a functional ECO on their routed databases. Every
cell of release 1.0 keeps its place, and the outline, pins and macros stay as
they are. This note tells chip integration what changed and which views
replace release 1.0's. Release 1.1 is not yet released: the Ketch-TSD release
notes list what is still open, and the views below come with the release.

Function
--------

- ``EVENTS.WINDOW_DROPPED`` is now set after every drop, also when drops come
  in consecutive ``clk`` cycles. Release 1.0 could miss an even number of drops
  that fell between two ``pclk`` samples. ``DROP_COUNT`` was and is right.
- A fall of ``CTRL.ENABLE`` while a period is in progress now abandons the
  period even if ``ENABLE`` is set again before the window being processed
  ends, and the window waiting at that moment is discarded. Release 1.0 went on
  with the old period in that case.

Nothing else changes at the ports or in the registers, and both revisions
change in the same way. The Ketch-TSD interface gives the behaviour, and the
Ketch-TSD design review the failing cases and the runs that cover them. The
interface also now states the worst answer time of a core access (20 ``clk``
cycles for a replica access, 7 for an accumulator read) and gives the ``FREQ``
registers of revision A as reserved, as release 1.0's RTL already had them.

What changed in the layout
--------------------------

The patch comes from synthesizing the fixed RTL and comparing it with the
start layout's netlist by function. Sixty register and clock-gate inputs of
the control unit changed (the sequencer's state, period, window and
active-set registers, the settings gate and the event register), 18 registers
are new and four are gone. Their new fan-in logic went into the routed
database beside the logic it serves, reusing the nets whose function the
layout already had, and the cells that the patch left driving nothing were
removed. Timing rounds on the sign-off's parasitics of release 1.0, then
closing rounds on the sign-off's extraction of the ECO'd layout, added buffers
where the new paths needed them.

.. csv-table:: Change against release 1.0 (change lists of make signoff on a clean clone of commit 9e5576a)
   :header: "", "Revision A (base)", "Revision B (derot)"
   :widths: 40 30 30

   "Cells added by the patch", "271", "317"
   "Cells added by timing and closing repair", "94", "1"
   "Start cells removed", "190", "232"
   "Start cells moved or resized", "0", "0"
   "Nets that the ECO routed", "586", "568"
   "Other nets whose wires the router moved", "1,026", "102"
   "Nets that differ from release 1.0", "1,607", "670"
   "New registers (scan flops)", "18", "18"
   "New clock leaf buffers", "6", "7"

- The new registers are ``u_ctrl.u_apb.drop_count_seen[15:0]`` on ``pclk``
  and ``u_ctrl.u_sequencer.abandon`` and ``discard_waiting`` on ``clk``. The
  removed ones are the four flops of ``u_ctrl.u_window_dropped_event``.
- The new cells sit in the control zone at the east edge, between about
  (2250, 1130) and (2800, 1750) um. Repair buffers sit along the long nets of
  the patched sequencer, north of the accumulator banks beside the control
  zone, and a few on long reset and scan-enable nets elsewhere. ``runs/eco_base.png`` and ``runs/eco_derot.png``
  show each one, and the change lists (``7_function_change.rpt`` in each
  revision's build folder) give every added and removed cell with its place.
- The ECO routes its own nets with every other wire of release 1.0 held in
  place. Where a new cell sits on another net's Metal1 or Metal2, or the new
  nets cannot get past, the router may move part of that net too. In revision
  B it did so for 102 nets. In the base block the patch's 271 cells and the
  repair's 94 went into the crowded control zone, the held route could not
  close there, and the router moved other wires as it must. Every net whose wiring differs from
  release 1.0's is in the change lists (``7_close_rerouted.txt``), and the nets
  that are not keep release 1.0's wires exactly. The sign-off's frozen check
  also counts the nets that went with the removed cells (901 nets in revision
  B).
- The new registers hang on leaf buffers of their own on the branch of the
  clock tree that clocks their neighbours, at most eight to a leaf.
- Each new register is stitched into the scan chain of a neighbour of the same
  clock and clock gate, right after it, and the chains close over the removed
  ones. Chain 31 (``pclk``) grows by 13 flops in both revisions, to 523 in
  revision A and 1,291 in revision B, so loading a pattern takes 13 shift
  cycles more. Two core chains gain two flops and one loses one (chains 30 and
  7 in revision A, 4 and 7 in revision B). The integration notes give every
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
