Closure of both revisions
=========================

This record covers the work that takes both signed-off revisions to a release: the locked outline, one ECO
recipe for both, the release bars, the surviving mutants and the kit's extra DRC rules. The runs were made on
the working build, each with its commit named. ``make signoff`` for both revisions in one call on a clean clone
was not run yet (see the last section).

Locked outline
--------------

The locked limits bound ``die_area_um2`` at 5,404,000 um2, the outline fixed at RTL freeze. The project's copy
now equals the lock (``signoff lock``: LOCK PASS, commit ``7e89623``). Both revisions keep the die of
2,847.84 x 1,897.56 um (5,403,947 um2 as the sign-off measures it), and every later sign-off passed the goal.

One ECO recipe
--------------

Revision B's ECO ended with a slow functional session at the sign-off's maximum RC and fast sessions at its
minimum RC, because the first sign-off of revision B read an accumulator read path 0.30 ns worse than the
flow's nominal extraction. The base block's ECO timed nominal RC only. Both now run the same seven sessions
(``ECO_RUNS``, commit ``9606f25``): functional and shift fast, shift and functional slow at nominal RC, then
functional slow at maximum RC and functional and shift fast at minimum RC. Revision B's list was already this
one, so its layout is unchanged. The base block was rebuilt and signed off again with
``make signoff-revision SIGNOFF_FLAGS=--record`` (commit ``c35cd2a`` with the bench of commit ``af1cfc8``, which
was in the working tree):

::

   SIGNOFF PASS ketch_tsd-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   base: ... own checks failed: none
   drop/VDD 0.078667 % (at most 3), 0.944 mV at clkbuf_leaf_25_clk (1692.44, 967.227)
   mutants all 26 of 30 caught, control 19 of 20

.. csv-table:: Base block, nominal recipe against common recipe (sign-off figures)
   :header: "Figure", "Nominal recipe", "Common recipe"
   :widths: 50 25 25

   "Setup slack, worst (functional, slow)", "+0.303 ns", "+0.440 ns"
   "Hold slack, worst (fast)", "+0.039 ns", "+0.043 ns"
   "Placed cells", "114,771", "117,690"
   "Standard-cell area", "2.172 mm2", "2.200 mm2"
   "Utilization of the final layout", "63.64%", "64.46%"
   "Power at the workload", "92.97 mW", "93.37 mW"
   "Static drop, VDD and VSS", "0.080% and 0.064%", "0.079% and 0.065%"

The common recipe gains 0.137 ns of setup and 4 ps of hold at the sign-off, for 2,919 more cells (repair
buffers of the maximum-RC session) and 0.4 mW. It is kept. The nominal-recipe figures are those of the record
Fourth full sign-off of the base block: make signoff in one call. The same layout was then signed off with
``--release`` (see below).

Correlation of the flow with the sign-off
-----------------------------------------

The flow's last timing is that of its views stage. The views now scale the capacitance as the sign-off's
corners do (x1.12 slow, x0.88 fast, commit ``f3ef68c``); before, they timed the nominal extraction at every
corner. The difference is the sign-off's slack less the flow's, so a negative figure means that the flow saw
more slack than the sign-off.

.. csv-table:: Base block (flow and sign-off slack in ns)
   :header: "Mode and corner", "Nominal recipe: setup flow", "sign-off", "diff.", "hold flow", "sign-off", "diff.", "Common recipe: setup flow", "sign-off", "diff.", "hold flow", "sign-off", "diff."

   "func slow", "+0.370", "+0.303", "-0.067", "+0.127", "+0.171", "+0.044", "+0.435", "+0.440", "+0.005", "+0.120", "+0.175", "+0.055"
   "func typ", "+1.577", "+1.698", "+0.121", "+0.121", "+0.138", "+0.017", "+1.577", "+1.696", "+0.119", "+0.124", "+0.139", "+0.015"
   "func fast", "+1.836", "+1.960", "+0.124", "+0.101", "+0.039", "-0.062", "+1.847", "+1.960", "+0.113", "+0.101", "+0.043", "-0.058"
   "shift slow", "+27.923", "+27.583", "-0.340", "+0.127", "+0.171", "+0.044", "+27.802", "+27.593", "-0.209", "+0.120", "+0.175", "+0.055"
   "shift typ", "+28.723", "+28.874", "+0.151", "+0.121", "+0.128", "+0.007", "+28.730", "+28.880", "+0.150", "+0.124", "+0.123", "-0.001"
   "shift fast", "+29.413", "+29.602", "+0.189", "+0.101", "+0.039", "-0.062", "+29.483", "+29.606", "+0.123", "+0.101", "+0.043", "-0.058"

The base block's nominal-recipe flow figures are from its views at nominal RC; the common-recipe ones from its
views at the sign-off's RC.

.. csv-table:: Revision B (flow and sign-off slack in ns)
   :header: "Mode and corner", "Views at nominal RC: setup flow", "sign-off", "diff.", "hold flow", "sign-off", "diff.", "Views at sign-off RC: setup flow", "sign-off", "diff.", "hold flow", "sign-off", "diff."

   "func slow", "+0.344", "+0.286", "-0.058", "+0.263", "+0.220", "-0.043", "+0.219", "+0.286", "+0.067", "+0.237", "+0.220", "-0.017"
   "func typ", "+1.275", "+1.170", "-0.105", "+0.176", "+0.117", "-0.059", "+1.275", "+1.170", "-0.105", "+0.176", "+0.117", "-0.059"
   "func fast", "+1.684", "+1.621", "-0.063", "+0.102", "+0.036", "-0.066", "+1.696", "+1.621", "-0.075", "+0.103", "+0.036", "-0.067"
   "shift slow", "+27.354", "+27.266", "-0.088", "+0.181", "+0.186", "+0.005", "+27.128", "+27.266", "+0.138", "+0.126", "+0.186", "+0.060"
   "shift typ", "+28.764", "+28.729", "-0.035", "+0.128", "+0.117", "-0.011", "+28.764", "+28.729", "-0.035", "+0.128", "+0.117", "-0.011"
   "shift fast", "+29.472", "+29.547", "+0.075", "+0.102", "+0.036", "-0.066", "+29.555", "+29.547", "-0.008", "+0.103", "+0.036", "-0.067"

Before the RC sessions, revision B's flow read its functional slow setup at +0.298 ns and the sign-off at
-0.0045 ns (-0.30 ns of difference, record Sign-off of revision B); the flow's other figures of that layout
were not kept. With the RC sessions and the views at the sign-off's RC, the functional slow setup differs by
+0.005 ns (base) and +0.067 ns (revision B), on the safe side in both. Hold at the fast corner stays 58 to 67 ps
better in the flow than at the sign-off in both revisions and both recipes. The sign-off's worst fast hold
path is a scan hop between lag engines (for example ``g_engine[4].sum_i[14]`` to ``g_engine[2].sum_i[15]/SCD``
in the base block) where the flow's is elsewhere. The ECO's hold sessions keep about 0.1 ns in the flow, which
leaves +0.036 to +0.043 ns at the sign-off, so a derivative should keep that margin.

The cause is the resistance of the clock nets. ``make probe-clock-rc`` on the working build (base layout of
commit ``c35cd2a``; shift mode, fast corner, the flow's extraction at minimum RC, the scan enable first under
case analysis and then left free, with the same result) timed the sign-off's worst shift hold path,
``u_settings_cdc.held_data[34]`` (``pclk``) to ``destination_data[34]/D`` (``clk``), at +0.129 ns against the
sign-off's +0.0445 ns. Capacitances and the data path's cell delays agree within 2% and 1 ps; the clock
arrivals do not: 0.675 against 0.792 ns at the launching register and 1.025 against 1.226 ns at the capturing
one. The sign-off's parasitics of the net into ``clkbuf_4_1_0_clk`` hold 907 ohm in 20 segments at every
corner, the flow's 509 ohm in 15, at 0.139 and 0.137 pF (typical): the sign-off counts about 40 ohm for each
via stack at a pin, where the flow's extraction counts 4 to 6. Clock nets are long and driven hard, so the
longer insertion shows there, and a hold check between two unequal branches loses the difference in skew: the
two clock roots of a crossing in shift mode, or two gated lag-engine subtrees in functional mode. A derivative
can time its ECO hold sessions on the sign-off's own parasitics (``parasitics/CORNER.spef`` in its output
folder), or give the flow's extraction the via resistance that the sign-off uses; neither is in this
release.

The worst paths, port slacks and this correlation for each mode and corner are generated into the records
Timing of the base block and Timing of revision B (``make timing-records``).

What limits the core clock
--------------------------

In the base block with the common recipe the worst functional slow path is the APB read of an accumulator
bank (``u_ctrl.u_request_cdc.destination_request[64]`` to ``u_power.acc_rdata[5]``, +0.440 ns). It has only six
logic stages, but it runs 2.7 mm from the control zone to the bank pairs and back, and one ``sg13g2_buf_1``
driving 238 fF takes 1.42 ns of it; buffers take 39% of the data path, and the capture clock arrives 0.40 ns
early. This is floorplan distance, on a path that carries one indirect APB access at a time. The next two are
limited by logic depth and by the broadcast distance: squaring unit 0 (``input_q`` to ``square_sum``,
+0.529 ns, 32 logic stages, 91% of the path in logic) and a chip broadcast leaf to lag engine 4 (+0.544 ns,
26 logic stages, ends 0.92 mm apart). In revision B the worst path runs from a chip broadcast leaf
(``u_corr.leaf_chip[3]``) to lag engine 25's sum register (+0.286 ns): 28 logic stages, ends 0.64 mm apart,
and one unbuffered 269 um net that takes about 1.55 ns (22% of the path). The next two start in the
cancellation unit (``chip_q`` to ``group_i_q`` and ``group_q_q``) and span 0.64 and 0.81 mm. A faster grade
would start from the accumulator read path's distance, the squaring unit's depth and the broadcast tree's
reach. The tap tracker, which the specification fixes to one cycle, was the worst path of the nominal-recipe base layout
(+0.303 ns, 35 logic stages) and now lies behind these.

Release bars
------------

``signoff run --release`` refuses ``--record`` (the release compares figures with the record, which must be
written in a run of its own), so each revision was recorded first and then run with ``--release`` through
``make signoff-revision`` or ``make derot-signoff`` with ``SIGNOFF_FLAGS=--release``.

- Revision B, commit ``2b4e08d`` in the working tree, layout unchanged since commit ``d4bfaa5``:
  ``SIGNOFF PASS ketch_tsd-derot: 31 passed; not applicable: rebuilt, levels, faults``, with the record check
  against ``runs/signoff.csv`` and the frozen check against the base block's new layout, in 70 minutes. Every
  own check passed (the read clock-gate check was added to them after this run started, and was run alone).
- Base block, commit ``2b4e08d`` in the working tree, the layout of the run above:
  ``SIGNOFF PASS ketch_tsd-base: 30 passed; not applicable: frozen, rebuilt, levels, faults``, with the record
  check (20 of 20 figures) against ``runs/signoff.csv``, in 71 minutes. Every own check that followed passed, the
  read clock-gate check among them (``GATING PASS 13 gates, 79786 edges``, after a 30-minute build)::

     base: SIGNOFF PASS ketch_tsd-base: 30 passed; not applicable: frozen, rebuilt, levels, faults; own checks failed: none

``make handoff`` then built both hand-off folders from these two runs on the working build (commit ``5e6255b``,
clean tree)::

   handoff base: PASS, sign-off ketch_tsd-base PASS, WNS setup +0.4398 ns hold +0.0430 ns, TNS 0.0000 ns,
     IR VDD 0.079% VSS 0.065%, DRC 0 counted (516 markers, 516 inside SRAMs), LVS pass (444787 instances),
     33 files, 0.67 GB in build/handoff/base
   handoff derot: PASS, sign-off ketch_tsd-derot PASS, WNS setup +0.2863 ns hold +0.0357 ns, TNS 0.0000 ns,
     IR VDD 0.057% VSS 0.138%, DRC 0 counted (516 markers, 516 inside SRAMs), LVS pass (400601 instances),
     33 files, 0.70 GB in build/handoff/derot

The 516 markers are the kit's NW.b1 inside the SRAM macros' outlines, which the sign-off does not count.

``.ci/run`` passed on a clean clone of commit ``2b4e08d`` with an empty HOME in 45 minutes (alongside the base
block's release run), and its routed base layout was byte-identical to the one signed off here.

At a release of this size the sign-off leaves out the kit's extra DRC rules, as the configuration does.

Surviving mutants
-----------------

The same five mutants survive in both revisions. Each now has a test or a written argument.

- ``read_issued`` stuck at 1 at bank 5's read clock gate and in bank 2's logic hold a read-register clock open.
  The macro's output changes only on a read (the wrapper drives ``A_REN`` as the inverse of ``A_WEN``), so an
  extra gated edge loads the value already held, and no port shows it; the sign-off's bench may not look inside
  the block. ``make check-read-gating`` binds a monitor that counts each of the 13 gated read clocks' edges
  against the reads at the macro pins over the workload: ``GATING PASS 13 gates, 79786 edges`` (base) and
  ``79946 edges`` (revision B). With bank 5's gate tied open (``tests/faults/read_gate_stuck.patch``) it fails
  (``163399 cycles wrong (edges 163521, reads 122)``) while the bench passes. The bank 2 mutant has the same
  effect and was not run separately.
- ``square_valid``, ``pass_end_delay`` and ``drain_tag`` without their reset. The new run ``+test=pass_end``
  places a 100 ns core reset in each of 23 cycles around a pass end and checks the report beats, counters,
  status, events and accumulators after each. It does not catch them, and no legal stimulus can: each
  register loads from a register that the reset clears, and the clock runs for at least twelve edges of any
  reset of the specified minimum length, so the stale value is replaced within one or two edges while the
  readers are themselves in reset or gated by a cleared valid. A copy that keeps the accumulator's word pipeline
  through reset fails the run. The sign-off's subsets (lock, design, bench, coverage, mutants) with the new run
  gave 26 of 30 and 19 of 20 in both revisions, the same survivors.

The new run takes 6 s, and the bench's runs now take 51 s together on the loaded machine, over the 40 s that the
sign-off advises; it notes this and passes.

The kit's extra DRC rules
-------------------------

Both revisions' signed-off GDS files (base block of commit ``b79404d``, revision B of commit ``d4bfaa5``) were
run at the start of the session with a copy of the configuration that turns the extra rules on and sets
``patience = 4``, each with its own ``--out``. The sign-off splits the extra deck into six parts and runs four at
a time, each in one KLayout process of 2 to 5 GB, so the two runs took about 20 GB and eight cores together.

- The base block's run was stopped after 42 minutes, when the machine's memory ran out and the kernel ended a
  sign-off run of the base block beside it. No part had finished.
- Revision B's run was stopped after 92 minutes for the same reason, after a second sign-off of the base block
  was ended by the kernel. Three of the six parts had finished, each a latch-up rule, with 0 markers (LU.a and
  two others). The parts with 179, 88 and 2 rules had run for 75 minutes and not finished.

They ran again through ``make extra-drc`` and ``make derot-extra-drc`` (the same copy of the
configuration, written by the target) on the layouts of release 1.0, beside the one-call run of release 1.0,
with their processes marked as the first that the kernel ends when memory runs out (none was ended). The base
block passed: ``PASS drc 3 of 3 items passed, 8060 s``, 862 KLayout rules, no marker. Revision B passed
too: ``PASS drc 3 of 3 items passed, 7831 s``, 862 rules, no marker (record Release 1.0). The item is closed. The released configuration keeps them off, as the sign-off's release bar
does at this size.

One call and the hand-off on a clean clone
------------------------------------------

``make signoff`` for both revisions in one call on a clean clone with an empty build folder, and ``make
handoff`` on that clone, ran for release 1.0 (record Release 1.0).
