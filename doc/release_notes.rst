Ketch-TSD release notes
=======================

Release 1.1
-----------

Release 1.1 fixes two functional faults of release 1.0, findings R1 and R2 of the Ketch-TSD design review:
``EVENTS.WINDOW_DROPPED`` was lost when drops came within one ``pclk`` period, and a fall of ``CTRL.ENABLE``
that was undone before the window being processed ended did not abandon the period. It also makes each clock
domain take the other's reset state at its own clock edges: in release 1.0 an APB reset could make the core
load half of a memory request or settings set, and a core reset could change the APB domain's transfer logic
between ``pclk`` edges. The handshake crossings keep their held words whole over an APB reset, and
``STATUS.SETTINGS_PENDING`` is 1 whenever ``STATUS.CORE_RESET`` is (findings C6 and C7, found on the first
candidate of release 1.1). The fix is in ``rtl/``,
and it goes into each revision's signed-off release 1.0 layout as a functional ECO on the routed database,
with every cell of release 1.0 kept in its place. The Ketch-TSD release 1.1 ECO note tells chip integration
what changed and which views replace release 1.0's. The interface and specification also state the worst
answer time of a core access and the ``FREQ`` registers of revision A as the RTL has them (findings R3 and R4).

``make signoff`` rebuilds release 1.0's layouts of both revisions from release 1.0's RTL (``rtl/`` with
``eco/function/release_1_1.patch`` taken out) and checks them byte for byte against release 1.0, runs the
sign-off's extraction on them, puts the ECO into each, times and repairs it on those parasitics, and signs off
both revisions. Each sign-off holds placement, pins, pin order and outline to release 1.0's final DEF of its
revision, and proves the ECO'd netlist equivalent to the fixed RTL.

Release 1.1 is not yet released. The ECO routes its own nets with every other wire of release 1.0 held where it
can, and lists every net whose wiring changed, so the timing rounds time each net on parasitics of its own
wires. Closing rounds then time every net on the sign-off's own extraction of the ECO'd layout, since the flow's
extraction reads via-heavy nets fast (the platform's RC script gives each via a tenth of the technology LEF's
resistance). Release 1.1's candidate is commit ``00fd3d8``. On its working build both release 1.0 layouts were
rebuilt byte for byte, and ``make signoff-revision SIGNOFF_FLAGS=--record`` and ``make derot-signoff
SIGNOFF_FLAGS=--record`` gave ``SIGNOFF PASS`` for both revisions with every project check passing,
``--release`` then passed on both, and ``make handoff`` built both hand-off folders. The one-call ``make
signoff`` on a clean clone ran on the first candidate, ``bf9413b``, and has not run on ``00fd3d8``. The records Release 1.1: functional ECO of release 1.0, Release
1.1: reset state taken at clock edges, and Release 1.1: held words kept over an APB reset hold the runs.

.. csv-table:: Revisions of release 1.1 (working build at commit 00fd3d8), power and drop at the slow corner
   :header: "Figure", "Revision A (base)", "Revision B (derot)"
   :widths: 44 28 28

   "Sign-off verdict", "SIGNOFF PASS (30 checks)", "SIGNOFF PASS (30 checks)"
   "Project's own checks", "all passed", "all passed"
   "Worst setup slack (128 MHz, slow corner, 5% OCV)", "+0.151 ns", "+0.188 ns"
   "Worst hold slack", "+0.033 ns", "+0.031 ns"
   "Power at the workload (slow corner, 1.08 V, 125 C)", "77.62 mW", "81.72 mW"
   "Static drop, VDD and VSS (limit 3%, slow corner)", "0.100% and 0.069%", "0.062% and 0.144%"
   "Placed cells (estimate about 105,000)", "118,073", "126,292"
   "Cells added and removed against release 1.0", "600 and 217", "684 and 259"

.. csv-table:: Open items of release 1.1
   :header: "Item", "Figure", "Cause"
   :widths: 28 32 40

   "Nets routed again", "2,327 nets differ from release 1.0 in the base block and 1,792 in revision B (frozen check)", "the patch's and the closing rounds' cells went into the crowded control zone, where their nets could not be routed around held wires; every changed net is listed and timed on its own wires"
   "Via resistance of the flow's extraction", "a tenth of the technology LEF's (2 ohm for 20 on Via1 to Via4)", "the platform's RC script sets it for estimates; the closing rounds set the LEF's values back, the timing views and release 1.0's flow do not, and the hand-off ships the sign-off's SPEF"
   "Release identity", "``ID`` reads as in release 1.0", "the fix changes no register; software cannot tell 1.1 from 1.0"


Release 1.0
-----------

Release 1.0 stays buildable: ``make start-layout`` and ``make start-derot-layout`` rebuild its layouts in
``build/start``, and ``make check-start`` holds them to their release 1.0 checksums. Its sign-off configuration
and records are in commit ``5ce480c``.

Release 1.0 is commit ``5ce480c`` of this repository. It holds both revisions of the block, built and signed
off from that commit by one ``make signoff`` on a clean clone with an empty build folder (the record Release
1.0). The commits after it add the release's records, these notes and two diagnostic targets, and change no
input of the flow, the views or the sign-off.

Nothing that the flow builds is committed. ``make signoff`` rebuilds both layouts from the RTL, and
``make handoff`` then collects each revision's views and sign-off reports into ``build/handoff/base`` and
``build/handoff/derot``. The Ketch-TSD integration notes describe the views, the supply, the clocks, the
resets and scan, and how the two revisions differ.

What the release holds
----------------------

For both revisions:

- the RTL (``rtl/``, with revision B's derotator as a patch in ``eco/``), the bit-exact model and its test
  cases, the testbench and its runs, the functional and scan-shift constraints;
- the flow from synthesis through floorplan, power grid, placement, scan stitching, clock trees, routing, one
  ECO recipe, fill and GDS, and the views at the sign-off's RC;
- the sign-off configuration, with the project's own checks that ``make signoff`` runs after the sign-off;
- the hand-off target, which gives per revision the merged GDS, abstract LEF, Liberty at three corners, the
  routed netlist and one with supply pins, SPEF per corner, SDC per mode, timing, drop, DRC and LVS reports and
  a manifest with checksums.

.. csv-table:: Revisions at release 1.0 (make signoff on a clean clone, commit 5ce480c)
   :header: "Figure", "Revision A (base)", "Revision B (derot)"
   :widths: 44 28 28

   "Sign-off verdict", "SIGNOFF PASS (29 checks)", "SIGNOFF PASS (30 checks)"
   "Project's own checks", "all passed", "all passed"
   "Worst setup slack (128 MHz, slow corner, 5% OCV)", "+0.440 ns", "+0.286 ns"
   "Worst hold slack", "+0.043 ns", "+0.036 ns"
   "Power at the workload (typical corner)", "93.37 mW", "98.43 mW"
   "Static drop, VDD and VSS (limit 3%)", "0.079% and 0.065%", "0.057% and 0.138%"
   "Placed cells (estimate about 105,000)", "117,690", "125,867"
   "Die (both revisions, locked outline)", "2847.84 x 1897.56 um", "the same"
   "SRAM macros", "13", "the same 13 in the same places"

Known limits
------------

These hold for both revisions unless named.

- The sign-off's DRC runs the kit's 590 main rules, and leaves the extra ones out at this size, as a release
  does. Both revisions pass the extra ones too, in runs of their own (``make extra-drc`` and
  ``make derot-extra-drc``: 862 rules, no marker), which are not part of ``make signoff``.
- The flow reads 58 to 67 ps more hold slack at the fast corner than the sign-off. The sign-off's extraction
  gives the clock nets about 1.8 times the flow's resistance (about 40 ohm for each via stack at a pin, against
  4 to 6 in the flow), so its clock insertion is 0.1 to 0.2 ns longer, and a hold check between two unequal
  clock branches loses the difference (record Closure of both revisions). The ECO keeps about 0.1 ns of hold in
  the flow for it, which leaves +0.036 to +0.043 ns at the sign-off. A derivative should keep that margin, or
  time its hold sessions on the sign-off's parasitics.
- The equivalence check compares the final netlist with the RTL, with scan held off. It does not look for
  glitches on clocks and resets, and it does not compare ``scan_out``.
  The clock gates, resets and crossings rest on the sign-off's own checks, and the chains on the scan shift
  check.
- Five mutants survive the bench in both revisions. Two hold a read-register clock gate open, which costs power
  only; ``make check-read-gating`` catches them over the workload. Three remove the reset of ``square_valid``,
  ``pass_end_delay`` and ``drain_tag``, which no reset of the specified minimum length can show, with the
  argument in the record Closure of both revisions.
- The bench's runs took 50 s (A) and 43 s (B) together in the release run, over the 40 s that the sign-off
  advises; it notes this and passes.
- Release 1.0's power and static drop were measured at the typical corner (1.20 V, 25 C), and no slow-corner
  figure of its layouts exists. Release 1.1's are at the slow corner. Power comes from a simulation without
  cell delays, so glitch power is not in it.
- The block holds no metal fill, and metal density was not checked. The SRAM macros are black boxes to DRC and
  LVS.
- The Liberty views are written for the functional mode: ``scan_out`` has no arc, and scan shift is timed from
  the shift mode's SDC with the netlist and SPEF.
- ``--release`` was run on the working build, on layouts byte-identical to the release's and with the same
  configuration, not on the clean clone (record Release 1.0).

Open items
----------

.. csv-table:: Open items at release 1.0
   :header: "Item", "Figure", "Cause"
   :widths: 28 32 40

   "``--release`` on the clean clone", "not run there; SIGNOFF PASS on both revisions on the working build, same layouts and configuration", "two runs of about 70 minutes each, one whole sign-off at a time; the time before the release went to the one-call run and the extra DRC rules"
   "Flow against sign-off, fast-corner hold", "flow 58 to 67 ps above the sign-off in both revisions", "the sign-off's extraction gives clock nets about 1.8 times the flow's resistance (via stacks at the pins); the ECO's hold sessions are not yet timed on the sign-off's parasitics"
   "Surviving mutants", "26 of 30 caught, 19 of 20 in control logic, in both revisions", "two read clock-gate enables stuck at 1 (caught by ``make check-read-gating``, outside the sign-off's bench) and three registers without reset that no reset of the specified length can show"
   "Equivalence of clocks, resets and scan", "not compared", "the equivalence check holds scan off and does not look for glitches on clocks and resets; ``scan_out`` is taken off both designs"
   "Bench run time", "50 s (A) and 43 s (B) against the 40 s that the sign-off advises", "twelve and eleven runs of the full block in Verilator; the sign-off notes it and passes"
   "Metal density", "not checked", "the block holds no metal fill; fill and its density check are left to the chip"

``signoff/pending`` is empty, since every sign-off check passes. The open items are those of the README's open
list, where each is kept until it is closed.
