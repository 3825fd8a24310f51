Runs
====

One row per run that decided something. Slack figures are at the slow corner (1.08 V, 125 C) with 5% OCV and
the specification's uncertainty, ideal clocks before the clock tree. Area is standard-cell area without the 13
macros (1.951 mm2). Each row's record is named by its title in the last column. Routed rows give the sign-off's
slack on extracted wires where it ran.

The pictures ``routed.png`` (base block) and ``routed_derot.png`` (revision B) are the final layouts, written
here by ``make run-pictures``.

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 8 8 8 8 8 10 14

   * - Run
     - Engines
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (mm2)
     - Record
   * - tracker alone
     - n/a
     - synthesis
     - +0.46
     - 0
     - not run
     - n/a
     - n/a
     - 0.145
     - Tap tracker synthesized alone
   * - trial, 128 engines
     - 128
     - placement
     - +0.49
     - 0
     - not run
     - not run
     - not run
     - 2.805 (scan)
     - Trial synthesis and the lag-engine count
   * - trial, 64 engines
     - 64
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1.657
     - Trial synthesis and the lag-engine count
   * - trial, 32 engines
     - 32
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1.293
     - Trial synthesis and the lag-engine count
   * - placed base, 64 engines
     - 64
     - placement
     - +0.44
     - 0
     - not run
     - not run
     - not run
     - 2.035 (scan)
     - Placement of the base block at 64 lag engines
   * - bench and mutants on the RTL
     - 64
     - RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Testbench and mutants on the RTL
   * - first routing
     - 64
     - GDS
     - +0.652
     - 0
     - -0.339 (a timing session without parasitics)
     - 0 after removing core Metal5 straps
     - 0
     - not recorded
     - First routing of the base block
   * - first full sign-off
     - 64
     - sign-off
     - -0.857
     - -8.77
     - -0.308
     - 0
     - 3,052 (NW.b1)
     - not recorded
     - First full sign-off of the base block
   * - bench second round
     - 64
     - RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Testbench and mutants on the RTL
   * - RTL freeze
     - 64
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1.657 (1.946 scan)
     - RTL freeze
   * - second full sign-off, commit 44b09f1
     - 64
     - sign-off
     - +0.577
     - 0
     - +0.017
     - 0
     - 0
     - 2.194
     - Second full sign-off of the base block
   * - clock fix, clocks, slack and electrical only
     - 64
     - sign-off, three checks
     - +0.303
     - 0
     - +0.039
     - 0
     - not run
     - 2.19
     - Second full sign-off of the base block
   * - macro halo 4 um, bank gap 7.56 um
     - 64
     - detailed route
     - n/a
     - n/a
     - n/a
     - 17 edges (51 after repair)
     - 50
     - n/a
     - Macro spacing against NW.b1
   * - third full sign-off, commit 6365474
     - 64
     - sign-off, SIGNOFF PASS
     - +0.303
     - 0
     - +0.039
     - 0
     - 0
     - 2.172
     - Third full sign-off of the base block
   * - fourth full sign-off, make signoff from a clean clone of b79404d
     - 64
     - sign-off, SIGNOFF PASS
     - +0.303
     - 0
     - +0.039
     - 0
     - 0
     - 2.172
     - Fourth full sign-off of the base block: make signoff in one call
   * - revision B, first layout attempts
     - 64
     - placement (stitch), then global route
     - -1.173 at global route
     - n/a
     - -0.484 at global route
     - 0
     - not run
     - n/a
     - First layout of revision B
   * - revision B, commit 45683ed (flow's own extraction)
     - 64
     - GDS
     - +0.298
     - 0
     - +0.101
     - 0
     - 0
     - 2.386
     - First layout of revision B
   * - revision B sign-off, commit 45683ed
     - 64
     - sign-off, SIGNOFF FAIL (slack, mutants, record)
     - -0.005
     - -0.005
     - +0.037
     - 0
     - 0
     - 2.386
     - Sign-off of revision B
   * - revision B sign-off, commit d4bfaa5
     - 64
     - sign-off, SIGNOFF PASS
     - +0.286
     - 0
     - +0.036
     - 0
     - 0
     - 2.386
     - Sign-off of revision B
   * - DRC alone with the kit's extra rules, base block's GDS
     - 64
     - sign-off, drc only (ERROR, time-out)
     - n/a
     - n/a
     - n/a
     - n/a
     - no verdict after 180 minutes
     - n/a
     - Fourth full sign-off of the base block: make signoff in one call
   * - base block, common ECO recipe, commit c35cd2a, --record
     - 64
     - sign-off, SIGNOFF PASS
     - +0.440
     - 0
     - +0.043
     - 0
     - 0
     - 2.200
     - Closure of both revisions
   * - base block, common ECO recipe, commit 9606f25, --record (first try)
     - 64
     - sign-off, ended by the kernel (out of memory) after 34 minutes
     - n/a
     - n/a
     - n/a
     - n/a
     - not reached
     - 2.200
     - Closure of both revisions
   * - revision B, commit 2b4e08d (layout of d4bfaa5), --release
     - 64
     - sign-off, SIGNOFF PASS
     - +0.286
     - 0
     - +0.036
     - 0
     - 0
     - 2.386
     - Closure of both revisions
   * - base block, commit 2b4e08d (layout of c35cd2a), --release
     - 64
     - sign-off, SIGNOFF PASS
     - +0.440
     - 0
     - +0.043
     - 0
     - 0
     - 2.200
     - Closure of both revisions
   * - DRC alone with the extra rules, base GDS of b79404d, patience 4
     - 64
     - sign-off, drc only, stopped after 42 minutes (memory)
     - n/a
     - n/a
     - n/a
     - n/a
     - no part finished
     - n/a
     - Closure of both revisions
   * - DRC alone with the extra rules, revision B GDS of d4bfaa5, patience 4
     - 64
     - sign-off, drc only, stopped after 92 minutes (memory)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 markers in 3 of 6 parts
     - n/a
     - Closure of both revisions
   * - release 1.0, base block, make signoff in one call on a clean clone of 5ce480c, --record
     - 64
     - sign-off, SIGNOFF PASS, own checks pass
     - +0.440
     - 0
     - +0.043
     - 0
     - 0
     - 2.200
     - Release 1.0
   * - release 1.0, revision B, the same call
     - 64
     - sign-off, SIGNOFF PASS, own checks pass
     - +0.286
     - 0
     - +0.036
     - 0
     - 0
     - 2.386
     - Release 1.0
   * - DRC alone with the extra rules, base layout of release 1.0, patience 4 (make extra-drc)
     - 64
     - sign-off, drc only, PASS in 134 minutes
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 markers, 862 rules
     - n/a
     - Release 1.0
   * - DRC alone with the extra rules, revision B layout of release 1.0, patience 4 (make derot-extra-drc)
     - 64
     - sign-off, drc only, PASS in 131 minutes
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 markers, 862 rules
     - n/a
     - Release 1.0
   * - release 1.1, start layouts rebuilt from release 1.0's RTL (make check-start)
     - 64
     - final, byte-identical to release 1.0 (base 9f21adf7, revision B 0c0a8462)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - Release 1.1: functional ECO of release 1.0
   * - release 1.1, base block, functional ECO and timing rounds, make signoff-revision --record on the working build
     - 64
     - sign-off, FAIL on electrical (one pin 331.9 fF of 300), own checks pass
     - +0.273
     - 0
     - +0.043
     - 0
     - 0
     - 2.203
     - Release 1.1: functional ECO of release 1.0
   * - release 1.1, revision B, functional ECO and timing rounds, make derot-signoff on the working build
     - 64
     - sign-off, all checks pass but record (one figure moved, renewed)
     - +0.286
     - 0
     - +0.036
     - 0
     - 0
     - 2.388
     - Release 1.1: functional ECO of release 1.0
   * - release 1.1, base block, first sign-off try (unbiased patch patterns), working build, stopped after equiv
     - 64
     - sign-off, FAIL on equiv (5 registers), run stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - n/a
     - Release 1.1: functional ECO of release 1.0
   * - release 1.1, .ci/run on a clean clone of 7f42b6f, empty HOME
     - 64
     - CI passed in 80 minutes, base DEF equal to the working build's
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (router)
     - n/a
     - Release 1.1: functional ECO of release 1.0
   * - release 1.1 second try, revision B, ECO routed around held wires, make derot-signoff --record on the working build (layout of 10a1765)
     - 64
     - sign-off PASS, own checks pass; 670 nets differ from release 1.0, all listed
     - +0.286
     - 0
     - +0.035
     - 0
     - 0
     - 2.388
     - Release 1.1: functional ECO of release 1.0
   * - release 1.1 second try, base block, ECO routed in its own session where the held route left violations, make signoff-revision --record on the working build (layout of 10a1765)
     - 64
     - sign-off, FAIL on slack (2 endpoints), electrical now passes
     - -0.037
     - -0.051
     - +0.043
     - 0
     - 0
     - 2.202
     - Release 1.1: functional ECO of release 1.0
   * - release 1.1, .ci/run on a clean clone of 10a1765, empty HOME
     - 64
     - CI passed in 78 minutes, base DEF equal to the working build's
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (router)
     - n/a
     - Release 1.1: functional ECO of release 1.0
   * - release 1.1 closing rounds, base block, on a copy of the working build's ECO layout (commit fa1dc18), then the sign-off's electrical and slack checks alone on its final DEF
     - 64
     - sign-off electrical and slack PASS; flow read -0.037 before and +0.383 after one round of 96 cells
     - +0.404
     - 0
     - +0.043
     - 0
     - 0
     - n/a
     - Release 1.1: functional ECO of release 1.0
   * - release 1.1, .ci/run on a clean clone of 9e5576a, empty HOME, beside the one-call sign-off run
     - 64
     - CI passed in 117 minutes, base DEF equal to the one-call run's
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (router)
     - n/a
     - Release 1.1: functional ECO of release 1.0
   * - release 1.1, make signoff SIGNOFF_FLAGS=--record in one call on a clean clone of 9e5576a, base block
     - 64
     - sign-off PASS (30 checks), own checks pass
     - +0.404
     - 0
     - +0.043
     - 0
     - 0
     - 2.203
     - Release 1.1: functional ECO of release 1.0
   * - release 1.1, make signoff in one call on a clean clone of ee8e302
     - 64
     - stopped at once: the file-list rule's temporary name differed between two shells (fixed in 9e5576a)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Release 1.1: functional ECO of release 1.0
   * - release 1.1, the same one-call run of 9e5576a, revision B
     - 64
     - sign-off running at this commit: 25 checks passed, none failed; final DEF equal to the signed-off one
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 2.388
     - Release 1.1: functional ECO of release 1.0
   * - release 1.1 with the reset change, base ECO, first try
     - 64
     - ECO routing session stopped on an unread violation box
     - n/a
     - n/a
     - n/a
     - n/a
     - 80 in the first routing attempt
     - n/a
     - Release 1.1: reset state taken at clock edges
   * - release 1.1 with the reset change, base ECO, second try
     - 64
     - closing rounds, one capacitance violation left (rebuffer9452, 0.34 pF on 0.30)
     - +0.106 (flow)
     - 0
     - +0.177 (flow)
     - n/a
     - 0
     - n/a
     - Release 1.1: reset state taken at clock edges
   * - release 1.1 with the reset change, base, working build of bf9413b
     - 64
     - sign-off: SIGNOFF PASS, own checks all pass
     - +0.085
     - 0
     - +0.043
     - n/a
     - 0
     - 2.204
     - Release 1.1: reset state taken at clock edges
   * - release 1.1 with the reset change, revision B, working build of bf9413b
     - 64
     - sign-off: SIGNOFF PASS, own checks all pass
     - +0.275
     - 0
     - +0.029
     - n/a
     - 0
     - 2.389
     - Release 1.1: reset state taken at clock edges
   * - release 1.1 with the reset change, make signoff in one call on a clean clone of bf9413b, base
     - 64
     - sign-off: SIGNOFF PASS, own checks all pass; then --release: SIGNOFF PASS
     - +0.085
     - 0
     - +0.043
     - n/a
     - 0
     - 2.204
     - Release 1.1: reset state taken at clock edges
   * - release 1.1 with the reset change, the same one-call run, revision B
     - 64
     - sign-off: SIGNOFF PASS, own checks all pass; then --release: SIGNOFF PASS
     - +0.275
     - 0
     - +0.029
     - n/a
     - 0
     - 2.389
     - Release 1.1: reset state taken at clock edges
   * - release 1.1 with the crossing fix, first ECO, revision B, working build
     - 64
     - sign-off: SIGNOFF FAIL (equiv, rtl, gatesim: ``u_ctrl.u_apb.apb_prdata[1]`` kept its release 1.0 fan-in)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - Release 1.1: held words kept over an APB reset
   * - release 1.1 with the crossing fix, forced endpoint with its whole fan-in rebuilt, base
     - 64
     - ECO route: 9 violations left at accumulator bank 2's south-east corner, a second call 18 to 28; stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - 9
     - n/a
     - Release 1.1: held words kept over an APB reset
   * - release 1.1 with the crossing fix, base, working build of 00fd3d8
     - 64
     - sign-off: SIGNOFF PASS, own checks all pass
     - +0.151
     - 0
     - +0.033
     - n/a
     - 0
     - 2.205
     - Release 1.1: held words kept over an APB reset
   * - release 1.1 with the crossing fix, revision B, working build of 00fd3d8
     - 64
     - sign-off: SIGNOFF PASS, own checks all pass
     - +0.188
     - 0
     - +0.031
     - n/a
     - 0
     - 2.391
     - Release 1.1: held words kept over an APB reset
   * - release 1.1 with the crossing fix, --release on the working build of 00fd3d8, both revisions
     - 64
     - sign-off --release: SIGNOFF PASS (31 checks each), own checks all pass
     - +0.151 / +0.188
     - 0
     - +0.033 / +0.031
     - n/a
     - 0
     - 2.205 / 2.391
     - Release 1.1: held words kept over an APB reset
