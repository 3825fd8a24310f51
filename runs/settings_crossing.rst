Release 1.1: held words kept over an APB reset
==============================================

Release 1.1's reset change made the core take the APB domain's reset state at ``clk`` edges, two or three
cycles after ``presetn`` falls. The core could therefore still take a settings request for up to 23.4 ns
after the fall, while ``presetn`` cleared the request and the acknowledge synchronizer in the APB domain at
once. The load of the held settings word (``load = dirty & ~request & ~acknowledge_sync & ~hold``) then rose
between clock edges, and the first ``pclk`` edge in reset reloaded the word with the registers' reset values.
Where that edge came before or with the core's take, the core loaded the reset values, and in silicon the 70
flops of ``destination_data`` (454 in revision B) could take some bits of each set. The same crossing also
left ``STATUS.SETTINGS_PENDING`` one edge behind ``STATUS.CORE_RESET``: ``pending = dirty | request`` took the
core reset only through ``dirty``, which is set at the edge after the APB domain sees the reset.

Tests, before and after
-----------------------

The sign-off's bench may not look inside the block, and a settings set taken wrongly changes no port, because
the reset values are sent again after the APB reset. ``make check-crossings`` therefore builds the bench with a
monitor bound into both handshake crossings (``tb/crossing``). It records the word that the APB side holds when
it raises a request, checks the core's register after every take, and fails if the held word changes at a
take edge. Its settings run cuts a ``THRESHOLD`` write by a 100 ns APB reset at 16 points half a ``clk`` cycle
apart around the write's completing edge, at 12 ``pclk`` phases (192 trials), and it also runs ``+test=resets``.
``+test=resets`` now starts a ``STATUS`` read in each of the first four ``pclk`` cycles after ``rst_n`` falls.

On the RTL of commit ``bf9413b`` (release 1.1's candidate) both fail, in both revisions::

   CROSSING FAIL settings crossing at 3784.915 ns: take loaded 0x20000, the request raised at 3761.479 ns held
     0x294001568000020000 (source reset at 3775.149 ns, clk cycle 1 after the request)
   CROSSING FAIL 2 crossings, 362 takes (settings 350, requests 12), 12 responses, 25 failures; source resets in
     clk cycles 0 to 7 after a request: 12 24 24 24 24 24 24 12, takes after them: 0 24 24 0 0 0 0 0
   BENCH FAIL at 1188990.471 ns: STATUS reads 0x00000001, core in reset with no settings pending (rst_n fell
     0.3 ns after a pclk edge, read started 1 pclk cycles later)

On the fixed RTL the same runs pass (``CROSSING PASS``, 0 failures, 48 takes after an APB reset had fallen), and
both revisions' twelve bench runs pass. The memory request crossing showed no failure before the fix: there
the APB state machine keeps the load closed during the reset, and the fix only removes the race between clears
at the reset's edge, which an edge-based simulation cannot show.

Fix
---

- The settings and memory request crossings keep the load closed from the moment the APB domain enters reset
  until the first ``pclk`` edge after it leaves (``running``), and read the request from a copy (``sent``) that
  the reset clears only at a clock edge. While a request is out no reset can raise the load's enable between
  edges. The request to the core still falls at once, so that none is raised at an edge at which the reset may
  have cut the load.
- ``pending = dirty | request | hold``.

The specification's Crossings section gives both rules, the response path and ``SETTINGS_PENDING``.

ECO
---

Both revisions were laid out again as release 1.1's functional ECO of release 1.0's layouts, which ``make
signoff`` rebuilds byte for byte (``check-start``: base ``9f21adf7...``, revision B ``0c0a8462...``). Three
layout runs were needed.

- First run: the patch comparison found 170 changed endpoints but not ``u_ctrl.u_apb.apb_prdata[1]/D``. The
  new term of ``SETTINGS_PENDING`` shows only in a ``STATUS`` read with the core in reset and no settings
  pending, which none of the 40,960 random leaf patterns met, so the register kept its release 1.0 fan-in.
  Revision B's sign-off caught it three ways::

     FAIL  equiv    fail registers: 1 of 21632 registers' next states differ from the synthesised netlist:
                    u_ctrl.u_apb.apb_prdata[1]
     FAIL  rtl      fail registers: 1 of 21632 registers' next states differ from the RTL: u_ctrl.u_apb.apb_prdata[1]
     FAIL  gatesim  fail final/test=resets,seed=1,base=single_b: ... BENCH FAIL at 1205210.471 ns: STATUS reads
                    0x00000001, core in reset with no settings pending

  ``scripts/eco_patch.py`` now takes a list of forced endpoints (``eco/function/release_1_1_forced.txt``).
- Second run: the forced endpoint's whole fan-in was rebuilt wherever a net in it had no exact match in the
  layout, which took the whole ``STATUS`` read multiplexer for bit 1 (379 patch cells in the base block instead
  of 302). The base block's route in its own session left 9 violations at the south-east corner of accumulator
  bank 2 (x 2431 to 2485 um, y 1222 to 1229 um), and a second call from those wires went between 18 and 28
  and did not close. Revision B routed.
- Third run: a forced line also names the registers whose outputs reach the endpoint through the changed logic
  (``u_core_reset_pclk_sync.stage2``), and only the nets that they reach are rebuilt. Both revisions routed, and
  both signed off.

.. csv-table:: The third run (working build at commit 00fd3d8) against release 1.1's first candidate (bf9413b), sign-off figures
   :header: "Figure", "Base, bf9413b", "Base, now", "Revision B, bf9413b", "Revision B, now"
   :widths: 32 17 17 17 17

   "Patch cells (change list)", "350", "437", "361", "435"
   "Repair cells (timing and closing rounds)", "164", "163", "45", "249"
   "Start cells removed", "198", "217", "238", "259"
   "Nets that differ from release 1.0 (frozen check)", "2,172", "2,327", "1,111", "1,792"
   "Worst setup slack", "+0.085 ns", "+0.151 ns", "+0.275 ns", "+0.188 ns"
   "Worst hold slack", "+0.043 ns", "+0.033 ns", "+0.029 ns", "+0.031 ns"
   "Power at the workload, slow corner", "77.61 mW", "77.62 mW", "81.64 mW", "81.72 mW"
   "Placed cells", "118,006", "118,073", "126,035", "126,292"
   "Sign-off", "SIGNOFF PASS", "SIGNOFF PASS", "SIGNOFF PASS", "SIGNOFF PASS"

Revision B's closing rounds added 249 cells, against 45 before: the sign-off's extraction of the ECO'd layout
read fast-corner hold at -0.006 ns (TNS -0.026 ns) before the round, and hold buffers closed it to +0.031 ns.
The base block's worst setup path is the same as before, the APB accumulator read from
``u_ctrl.u_request_cdc.destination_request[64]`` to ``u_power.acc_rdata[2]``, now at +0.151 ns.

``make signoff-revision SIGNOFF_FLAGS=--record`` and ``make derot-signoff SIGNOFF_FLAGS=--record`` on the working
build gave::

   SIGNOFF PASS ketch_tsd-base: 30 passed; not applicable: rebuilt, levels, faults, record
   base: ... own checks failed: none
   SIGNOFF PASS ketch_tsd-derot: 30 passed; not applicable: rebuilt, levels, faults, record
   derot: ... own checks failed: none

The own checks include ``make check-crossings`` on each revision's RTL, and the equivalence of each final
netlist with the RTL. Both release 1.0 layouts were rebuilt byte for byte first. ``make probe-reset-paths`` on
the base layout gives 0.79 ns from ``presetn`` to the core's synchronizer and 1.42 ns from ``rst_n`` to the APB
domain's (1.31 ns on the first candidate).

What was not run
----------------

- ``make signoff`` in one call on a clean clone was not run on this candidate; it ran on the first candidate,
  ``bf9413b``. On the working build ``--release`` passed on both revisions (31 checks each) and ``make
  handoff`` built both folders (33 files each). ``.ci/run`` passed on a clean clone of ``00fd3d8`` in 84
  minutes with an empty HOME, with the base layout's final DEF equal to the working build's
  (``b6e498da...``).
- The kit's extra DRC rules have not run on either release 1.1 layout.
- The memory request crossing's change has no failing simulation: its load was already closed during an APB
  reset, and what the change removes is a race between asynchronous clears at the reset's edge.
- No simulation has timing, so a held word changing shortly before a take edge, inside the setup window, is
  left to the structure of the crossings and to the sign-off's crossing check.
