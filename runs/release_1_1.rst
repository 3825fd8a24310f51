Release 1.1: functional ECO of release 1.0
==========================================

Release 1.1 puts the fix of findings R1 and R2 of the design review into both signed-off layouts of release
1.0 as a functional ECO on their routed databases. This record holds the failing runs on release 1.0, the
rebuild of the start layouts, the ECO with its timing and closing rounds, the correlation of the ECO's timing
with the sign-off, the sign-off runs on the working build, and the one-call ``make signoff`` on a clean clone.
The ``--release`` runs and the hand-off of release 1.1 were not run in this record (see What was not run).

Failing runs on release 1.0
---------------------------

The two new bench runs were written from the interface and run on release 1.0's RTL (commit ``5ce480c``)
before the RTL was changed (commit ``ef0eab1``)::

   +test=drop_bursts +seed=4: BENCH FAIL at 42393.987 ns: EVENTS.WINDOW_DROPPED is 0 after a burst of 2 drops
     in clk phase 0
   +test=settings_arrival +seed=5: BENCH FAIL at 180964.497 ns: timed out after 20 us waiting for STATUS.BUSY
     to fall with window 1 discarded (0x018 reads 0x00000004)

On the fixed RTL both pass in both revisions, and so does every other run (14 runs in 24.3 s for revision A
and 13 in 22.8 s for B on the bench's own build). The sign-off admits twelve runs, so single and threshold,
and the two reset cases, now share a run each; every case still runs.

Start layouts
-------------

``make check-start`` rebuilt release 1.0's layouts in ``build/start`` from ``rtl/`` with the release 1.1 patch
taken out, by release 1.0's flow and thread counts, and found both final DEFs byte-identical to release 1.0's:
base ``9f21adf72245016628ed44b9a5f171e1`` (19 minutes on eight threads) and revision B
``0c0a8462f886d38c067664e9d6e6161f`` (11 minutes on four). A wrong checksum in the record makes it fail. The
clean-clone CI run below rebuilt the base start byte for byte as well. The sign-off's extraction alone on the
base start took 509 s.

The patch
---------

``scripts/eco_patch.py`` simulated the start layout's netlist and the fixed RTL's synthesized netlist on the
same leaf values and took the cones of the endpoints that differ from the new netlist.

.. csv-table:: The patch of each revision (7_function_patch.rpt, 7_function_change.rpt; first try, then the second try of commit 10a1765)
   :header: "", "Revision A (base)", "Revision B (derot)"
   :widths: 44 28 28

   "Endpoints changed", "60", "60"
   "Registers added, removed", "18, 4", "18, 4"
   "Cells in the patch, layout nets reused", "227, 154", "265, 183"
   "Cells added in the layout by the patch", "284, then 271", "349, then 317"
   "Start cells removed (left driving nothing)", "190", "232"
   "Start cells moved or resized", "0", "0"
   "Nets that the patch routed", "501, then 475", "631, then 567"
   "Other nets whose wires the router moved", "not counted, then 718", "not counted, then 102"
   "Router violations after the patch's route", "0", "0"

The first try drew the leaf values without bias. The sign-off's equivalence check then failed on five
registers of the base block (``u_ctrl.u_apb.events[1]``, ``u_ctrl.u_sequencer.state[0]`` and ``[1]``,
``window_in_period[14]`` and ``[15]``): their new cones hold wide AND terms, such as the compare of the drop
count with its previous value, which read constant over unbiased patterns, so the patch had taken them for
ties. The patterns are now drawn with five biases, and a net that reads constant is copied rather than
matched. The base netlist after the patch then proved equivalent to the RTL (``make equivalence`` on
``7_function.v``: 4,390 compare points, 129 s).

Two more faults were found in the first tries and fixed before the runs below: new registers took clock leaves
up to 1 mm away (they now get leaf buffers of their own on a branch with room), and the sweep of dead cells
also removed 19 clock buffers that release 1.0 had left driving nothing (the sweep now starts only from nets
that the patch unloaded). Those 19 buffers stay in release 1.1, as in release 1.0.

``runs/eco_base.png`` and ``runs/eco_derot.png`` show where the patch put its cells (red) and which start
cells it removed (blue), over the whole die and enlarged around the control zone.

Timing rounds and correlation
-----------------------------

Each timing session reads the sign-off's own extraction of the start layout (``parasitics/CORNER.spef``) for
every net whose wires are release 1.0's, and the flow's extraction for the nets that the ECO routed or whose
wires the router moved, at the sign-off's corner. In the second try the base block's slow functional session
read -1.690 ns before its rounds (a start cell that no round may resize drives a longer load), and two rounds
closed it at +0.163 ns with 26 cells; the fast shift session lifted one hold path from +0.020 to +0.039 ns
with four. Revision B read -0.441 ns and closed at +0.249 ns in one round of three cells.

.. csv-table:: Hold at the fast corner and setup at the slow corner, flow or ECO against the sign-off
   :header: "Run", "Hold, flow or ECO", "Hold, sign-off", "Setup, ECO", "Setup, sign-off"
   :widths: 28 18 18 18 18

   "Release 1.0, base", "+0.101 ns", "+0.043 ns", "n/a", "+0.440 ns"
   "Release 1.0, revision B", "+0.103 ns", "+0.036 ns", "n/a", "+0.286 ns"
   "Release 1.1 first try, base", "+0.043 ns", "+0.0430 ns", "+0.439 ns", "+0.2726 ns"
   "Release 1.1 first try, revision B", "+0.036 ns", "+0.0357 ns", "+0.249 ns", "+0.2855 ns"
   "Release 1.1 second try, base", "+0.032 ns", "+0.0430 ns", "+0.163 ns", "-0.0370 ns"
   "Release 1.1 second try, revision B", "+0.036 ns", "+0.0350 ns", "+0.249 ns", "+0.2863 ns"
   "Release 1.1 closing round, base, before its repair", "+0.043 ns", "+0.0430 ns", "-0.037 ns", "-0.0370 ns"
   "Release 1.1 closing round, base, after it", "+0.033 ns", "+0.0430 ns", "+0.383 ns", "+0.4040 ns"

Release 1.0's flow read 58 to 67 ps more hold than the sign-off, because the sign-off gives the clock nets
about 1.8 times the flow's resistance (record Closure of both revisions). Timed on the sign-off's own
parasitics, the ECO's fast sessions read the sign-off's worst hold to within a picosecond in revision B and
in the base block's first try, and 11 ps low in the base block's second try (shift mode), so that open item is
closed for release 1.1. Setup correlates less well: revision B's worst setup at
the sign-off is +0.2863 ns, as in release 1.0, against the ECO's +0.249 ns.

First try: the router moved untouched wires
-------------------------------------------

The first try routed the patch in the ECO's own session. ``make signoff-revision`` of the base block (commit
``7f42b6f``, working build, 3,204 s for the sign-off) gave 29 passes and one failure::

   FAIL  electrical   18 of 19 items passed, 636 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer9452/X 331.9 fF (at most 300)
   SIGNOFF FAIL ketch_tsd-base (not signed off): 29 passed; failed: electrical

``rebuffer9452`` is a start cell (a buf_1 on the APB reset state in the core domain). Its net kept its loads,
but the router moved its wire while routing the patch (the sign-off counted 1,658 nets changed or gone,
against the 737 that the ECO listed and about 190 that went with the removed cells), and the timing rounds
took that net's parasitics from release 1.0, so no round saw it. The setup slack there, +0.2726 ns against the ECO's +0.439 ns, came from the same cause. Revision B's
first try passed every check but ``record``, whose ``excepted_endpoints`` moved from 1,376 to 1,374.

Second try: routing with every other wire held
----------------------------------------------

The router loads the wires already in a design and moves them to make way, whatever their wire type. The
ECO now writes the database as DEF and routes its nets in a scratch session in which every other net is a
special net whose shapes are special wires (``flow/eco_route.tcl``, ``flow/eco_route_nets.tcl``), then takes
the routed wiring back (``scripts/def_wires.py``). Nets whose Metal1 or Metal2 lies over a new cell, or that
stand near a violation of a routed net, get their own wires back as ordinary wires, which the router keeps
where it can. Only nets whose wiring then differs are taken back and listed. Where four attempts leave
violations the nets are routed in the ECO's own session after all, and every net whose wiring differs from
the start is listed. The design-rule and setup repair of the timing rounds leave nets that the ECO has not
routed alone, so their wires and parasitics stay release 1.0's; hold repair may pad any net.

Checks of the method, before it was used:

- 2,482 nets of the base start layout, their wires removed and written back by ``def_wires.py``, gave a DEF
  byte-identical to the start's.
- 39 nets routed again in the scratch session: every other net's DEF text was unchanged.
- ``def_wires.py`` exits 1 on a net that the DEF does not hold; the ECO's route stops on violations left on
  routed nets (seen in the first attempts, below).

The first attempts failed and were fixed: patches odd in both directions cannot be written as special wires
(one grid step added), a patch grown by one database unit was off the manufacturing grid (4,643 markers), new
cells on sites crossed by held Metal2 gave pins without access, which stopped the router, and held nets that
were routed again from scratch came out far longer in the crowded control zone (``net12167`` from 466 to 1,753
um, 64 nets over 50 um longer), which broke capacitance limits and made the timing rounds chase them. Giving
released nets their own wires back ended the detours.

Results of the second try (commit ``10a1765``, working build):

- Revision B's patch routed 567 nets and the router moved 102 others; its two timing rounds routed 9 nets and
  moved none. 670 nets differ from release 1.0's final DEF, and all 670 are in ``7_eco_rerouted.txt``; no
  other net changed (a comparison of every net's DEF text, before and after the fill stage).
- In the base block the held route of the patch left 12 violations after four attempts in the control zone,
  so the patch's 475 nets were routed in the ECO's own session, which moved 718 other nets; the slow
  functional round did the same and moved 524. 1,472 nets differ from release 1.0's final DEF, all of them
  listed. The sign-off's frozen check counts the nets of the removed cells as well (1,654 in the base block,
  901 in revision B).

Sign-off on the working build
-----------------------------

``make derot-signoff SIGNOFF_FLAGS=--record`` (layout of commit ``42a7652``, rebuilt byte-identical by the
scripts of ``10a1765``; working build, 5,259 s for the sign-off)::

   PASS  frozen       5 of 5 items passed, 1391 s
   PASS  mutants      2 of 2 items passed, 5259 s
   SIGNOFF PASS ketch_tsd-derot: 30 passed; not applicable: rebuilt, levels, faults, record

``make signoff-revision SIGNOFF_FLAGS=--record`` of the base block (layout of commit ``10a1765``, working
build, 3,517 s for the sign-off)::

   FAIL  electrical   19 of 20 items passed, 666 s
           fail pending/capacitance/func/slow_1p08V_125C: nothing fails under the pending row
           ketch_tsd-base:electrical:capacitance/func/slow_1p08V_125C: remove the row
   FAIL  slack        35 of 36 items passed, 696 s
           fail setup/func/slow_1p08V_125C: -0.036971 ns (at least 0), u_ctrl.u_sequencer.state[2]$_DFFE_PN0P_/Q
           to u_ctrl.u_sequencer.state[1]$_DFFE_PN0P_/D; 2 of 40691 endpoints miss, by 0.05109 ns in all
   SIGNOFF FAIL ketch_tsd-base (not signed off): 28 passed; failed: slack, electrical

The capacitance item of the first try now passes, and the electrical check failed only on its pending row,
which was then removed. The setup miss is on a path of the patched sequencer: the patch's cells drive long
nets in the crowded control zone (``rebuffer34610`` drives 178 fF at 1.13 ns of slew, ``eco_u_ctrl._05094_``
110 fF at 1.51 ns). The ECO's slow session read +0.163 ns on that path. Two of its nets carry the same
capacitance in the ECO's merged parasitics and in the sign-off's extraction of the ECO'd layout (within 2%),
so the 0.20 ns lie in the resistance or the delay calculation of the nets that the ECO times on the flow's
extraction. The figures that this run recorded were not kept: the base rows of ``runs/signoff.csv`` stay
release 1.0's until a base run passes, and revision B's rows are this run's. ``signoff/pending`` now lists the setup miss in place of the electrical row. A run of the two checks
alone with the new file (``signoff run -D variant=base --only electrical,slack``) read::

   PASS  electrical   19 of 19 items passed, 319 s
   OPEN  slack        35 of 36 items passed, 320 s
   SIGNOFF PARTIAL ketch_tsd-base (not signed off): 1 passed; open: slack

.. csv-table:: Before and after, sign-off figures (release 1.0; base 1.1 from the clean-clone run of commit 9e5576a, revision B 1.1 from the second try, whose layout that run rebuilt byte for byte)
   :header: "Figure", "Base 1.0", "Base 1.1", "Revision B 1.0", "Revision B 1.1"
   :widths: 28 18 18 18 18

   "Setup, functional slow", "+0.4398 ns", "+0.4040 ns", "+0.2863 ns", "+0.2863 ns"
   "Hold, worst (fast corner)", "+0.0430 ns", "+0.0430 ns", "+0.0357 ns", "+0.0350 ns"
   "Power at the workload (typical)", "93.37 mW", "93.47 mW", "98.43 mW", "98.53 mW"
   "Static drop, worst rail", "0.079%", "0.083%", "0.138%", "0.138%"
   "Cells after synthesis", "90,904", "90,932", "100,014", "100,354"
   "Placed cells", "117,690", "117,865", "125,867", "125,953"
   "Standard-cell area", "2.1999 mm2", "2.2027 mm2", "2.3862 mm2", "2.3880 mm2"
   "Cells added, removed (frozen check)", "n/a", "365, 190", "n/a", "318, 232"
   "DRC (590 rules), LVS", "0, clean", "0, clean", "0, clean", "0, clean"
   "Coverage, lines and branches", "99.0%, 98.8%", "99.02%, 98.8%", "99.0%, 97.5%", "99.05%, 97.5%"
   "Mutants, all and control", "26/30, 19/20", "26/30, 19/20", "26/30, 19/20", "26/30, 19/20"

.. csv-table:: Worst setup and hold slack by mode and corner at the sign-off, ns (release 1.0, then 1.1: base from the clean-clone run's report.json, revision B from the second try by scripts/timing_summary.py)
   :header: "Mode, corner", "Base setup", "Base hold", "Revision B setup", "Revision B hold"
   :widths: 24 19 19 19 19

   "functional, slow", "+0.440, +0.404", "+0.175, +0.176", "+0.286, +0.286", "+0.220, +0.219"
   "functional, typical", "+1.696, +1.694", "+0.139, +0.126", "+1.170, +1.167", "+0.117, +0.116"
   "functional, fast", "+1.960, +1.959", "+0.043, +0.043", "+1.621, +1.620", "+0.036, +0.035"
   "shift, slow", "+27.593, +27.589", "+0.175, +0.176", "+27.266, +27.261", "+0.186, +0.179"
   "shift, typical", "+28.880, +28.877", "+0.123, +0.126", "+28.729, +28.726", "+0.117, +0.116"
   "shift, fast", "+29.606, +29.604", "+0.043, +0.043", "+29.547, +29.546", "+0.036, +0.035"

Utilization follows the standard-cell area in the fixed core (5.364 mm2 less the macros): the base block's
area grew by 0.13% and revision B's by 0.08%.

Closing rounds on the sign-off's extraction
-------------------------------------------

The 0.20 ns of the base block's setup miss came from the vias. The platform's RC script, which the flow
sources with the constraints for its wire estimates, sets each via layer's resistance in the database to a
tenth of what the technology LEF gives the cut layer (Via1 to Via4 2 ohm for 20, TopVia1 0.4 for 4, TopVia2
0.22 for 2.2; read back from the database before and after the script), and the extraction takes the via
resistance from the database. The sign-off's extraction sets the LEF's values. The ECO's nets in the crowded
control zone change layers often: the net from ``eco_u_ctrl._05094_`` (a ``nand3_1``, for which the library
has no larger size) carries 0.097 pF and 270 ohm in the flow's extraction against 0.095 pF and 889 ohm in the
sign-off's, and that stage took 1.42 ns in the ECO's round against 1.67 ns at the sign-off. The same cause
explains the 1.8 times higher clock-net resistance that release 1.0's correlation found.

A closing stage now follows the timing rounds (``7_close`` in ``eco/function.mk``). It runs the sign-off's
extraction alone on the layout that the timing rounds left (``signoff/close_base.toml``,
``signoff/close_derot.toml``), then one session a mode and corner (``flow/eco_close.tcl``: functional slow,
functional fast, shift fast, shift slow) that times every net on that extraction and repairs what is open,
with the same margins and the same freedom as the timing rounds. Nets that a closing round routes again are
timed on the flow's extraction with the LEF's cut resistance set back. The timing rounds themselves are
unchanged, so revision B's layout, which passed, is rebuilt as it was. The final stage of a functional ECO
starts from ``7_close``.

Run on a copy of the base block's ``7_eco`` layout (working build, commit ``fa1dc18``, eight threads)::

   eco_close: func_slow setup -0.037 (TNS -0.051) hold 0.170 (TNS 0.000)
   eco_close: func_slow 96 cells added or changed, 574 nets routed again
   eco_close: func_slow setup 0.383 (TNS 0.000) hold 0.170 (TNS 0.000)
   eco_close: func_fast setup 1.758 (TNS 0.000) hold 0.043 (TNS 0.000)
   eco_close: shift_fast setup 29.403 (TNS 0.000) hold 0.033 (TNS 0.000)
   eco_close: shift_slow setup 27.808 (TNS 0.000) hold 0.170 (TNS 0.000)

The first session read the sign-off's worst setup slack and its total to the picosecond. Its repair added 76
buffers (four for slew limits, 72 for setup) and resized two cells, all of them ECO cells, along the long nets
of the patched sequencer, and legalization moved ECO cells only (96 added or changed in all); it took
the path from ``state[2]`` to ``state[1]`` to +1.31 ns and left a path into ``u_power.acc_rdata[6]`` as the
worst. Sizing alone could not help, since the slowest stage is a ``nand3_1``. The held route of the round
left three shorts against the Metal5 straps in the scratch session, so the round's nets were routed in the
ECO's own session, which moved other wires: 1,242 nets differ from release 1.0 and 365 are new, and a
comparison of every net's DEF text found all of them in ``7_close_rerouted.txt``.

The sign-off's electrical and slack checks on that copy's final DEF (``signoff run --only
electrical,slack``)::

   PASS  electrical   19 of 19 items passed, 384 s
   PASS  slack        36 of 36 items passed, 386 s
   figures: period_ns=7.8125 setup_slack_ns=0.40404 hold_slack_ns=0.043022

The closing session read +0.383 ns where the sign-off reads +0.404 ns, 21 ps on the safe side, against 200
ps on the unsafe side before. Revision B's closing sessions, in its rebuilt working build, found nothing open
(functional slow +0.249 ns, hold +0.035 ns at the fast corner in both modes) and its final DEF came out
byte-identical to the signed-off one (MD5 ``cda451d52292801863f802eef6c7b267``). The views of both
revisions and release 1.0's flow keep the platform's via resistance; the hand-off ships the sign-off's own
SPEF, and the flow's timing reports in the views stay optimistic on via-heavy nets (listed below).

One-call sign-off on a clean clone
----------------------------------

A first call on a clean clone of commit ``ee8e302`` stopped at once: both layouts' makes wrote the start
layout's file list through a temporary file whose name the make recipe took in one shell and used in another
(``mv: cannot stat 'build/start/synth/files.f.20165'``). Commit ``9e5576a`` names and uses it in one shell.

``make signoff SIGNOFF_FLAGS=--record`` ran in one call on a clean clone of commit ``9e5576a`` with an empty
build folder and an empty HOME, from 11:22 UTC. It built release 1.0's base layout (byte-identical,
``9f21adf7...``), then both revisions' layouts side by side: revision B's start came out byte-identical
(``0c0a8462...``), both ECOs rebuilt their ``7_eco`` layouts byte for byte as on the working build (base
``d2df1623...``), and the closing rounds read as in the copy above. Revision B's closing rounds changed nothing
and its final DEF is the signed-off one (``cda451d5...``); the base block's final DEF equals the copy's
(``e905287d4a1cd31a39be68d737ea5079``). The base block's sign-off took 4,145 s::

   PASS  electrical   19 of 19 items passed, 796 s
   PASS  slack        36 of 36 items passed, 876 s
   PASS  frozen       5 of 5 items passed, 1012 s
           note: placement: frozen.except allows 190 changes
   PASS  drc          3 of 3 items passed, 4145 s
   figures: ... power_mw=93.473 period_ns=7.8125 setup_slack_ns=0.40404 hold_slack_ns=0.043022 ...
   SIGNOFF PASS ketch_tsd-base: 30 passed; not applicable: rebuilt, levels, faults, record

Its own checks followed in the same call: ``check_layout: 0 failed``, ``check_floorplan: 613 passed, 0
failed``, ``SCAN PASS`` (32 chains, 19,756 flops) and ``XPROP PASS``, with the rest below. The frozen check
counted 365 cells added (271 by the patch, 18 by the timing rounds, 76 by the closing round), 190 removed, none
moved or resized, and 1,788 nets changed or gone; 1,607 nets differ from release 1.0's final DEF (1,242
changed, 365 new), 586 of them routed by the ECO and 1,026 moved by the router, all in ``7_close_rerouted.txt``.
The read clock-gate check (``GATING PASS 13 gates, 79786 edges``) took 43 minutes, 42 of them compiling the
bench's largest generated file. Compiled without optimization (commit ``3a1c9e6``), the same check took 119 s
on the working build with the same result, which brings the one-call run to about five hours. Revision B's
sign-off then started in the same call (15:04 UTC), and had not ended at this record's commit: by 16:01 UTC
25 of its checks had passed (among them slack, electrical, frozen, equiv, routing and lvs), none had failed,
and ir, gatesim, mutants and drc were still running.

The project's own checks
------------------------

Revision B's own checks, run by ``make derot-signoff`` after its sign-off, all passed on the same layout
(``check_layout: 0 failed``, ``check_floorplan: 613 passed, 0 failed``, the strap current, no shape on
TopMetal2, no clock-slew limit set, ``SCAN PASS``, ``XPROP PASS``, ``EQUIVALENT`` with 4,390 compare points
and ``GATING PASS 13 gates, 79946 edges``). That run rebuilt revision B's ECO with the scripts of commit
``10a1765`` first, since they had changed after its layout was built, and the final DEF came out
byte-identical to the signed-off one (MD5 ``cda451d52292801863f802eef6c7b267``).

The base block's own checks were run on its layout beside its sign-off: ``check_layout: 0 failed``,
``check_floorplan: 613 passed, 0 failed``, strap current (worst 5.1% of the TopMetal1 limit), no shape on
TopMetal2, no clock-slew limit set, ``SCAN PASS`` (32 chains), ``XPROP PASS`` and ``EQUIVALENT`` (4,390
compare points) and ``GATING PASS 13 gates, 79786 edges``. The copy of these checks that ``make
signoff-revision`` starts after the sign-off was stopped, since it built the same simulation in the same
folder at the same time.

Continuous integration
----------------------

``.ci/run`` on a clean clone of commit ``7f42b6f`` with an empty HOME passed in 80 minutes; its base DEF was
byte-identical to the working build's (MD5 ``807e1af8dfe9c30f59da88cc23b48952``). ``.ci/run`` on a clean
clone of commit ``10a1765`` with an empty HOME passed in 78 minutes. It rebuilt release 1.0's base layout byte
for byte, built release 1.1's base layout by the second try's ECO, and its final DEF was byte-identical to
the working build's (MD5 ``49e28281cc51f706ccf02558a527ce9d``); scan shift, four-state reset simulation and
equivalence passed.

What was not run
----------------

- Revision B's sign-off and own checks in the one-call run had not ended at this record's commit. Its final
  DEF there is byte-identical to the layout that passed on the working build.
- The ``--release`` runs and ``make handoff`` for release 1.1, so release 1.1 is not released.
- ``signoff/pending`` lists these items, the moved nets and the reset-path constraint under the project's own
  keys; no sign-off check fails.
- The timing views (``flow/views.tcl``) and release 1.0's flow extract with the platform's via resistance,
  a tenth of the technology LEF's, so their timing reports read via-heavy nets fast. The hand-off's SPEF is
  the sign-off's.
- The minimum reset length rests on two path delays that the constraints bound only at 7.8125 ns each. On the
  one-call run's base layout ``make probe-reset-paths`` gave 3.73 and 0.42 ns at the slow corner, as on the
  second try's, which meets it with 3.2 ns to spare; a constraint for the two paths is open.
