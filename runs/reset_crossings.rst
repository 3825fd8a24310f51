Release 1.1: reset state taken at clock edges
=============================================

Each clock domain saw the other's reset through a two-flop synchronizer that the other reset pin cleared
asynchronously. In the core that view (``block``) fed the take of the memory request and of the settings set:
the D input of ``valid`` and the enable of the clock gate that loads the 80-bit request (70 or 454 settings
bits). An APB reset whose edge fell near a ``clk`` edge could let the two resolve differently, or give a runt
pulse from the gate, so part of a request could load the new word and part the old, and the core could then
execute an access that no transfer named. The APB domain's view of the core reset fed its state machine, the
start and abort of a transfer, the settings resend, the event mute and the count mask in the same way. No
edge-based simulation and no timing check shows this. The fix went into release 1.1's ECO of both revisions,
which has not been released.

Check, before and after
-----------------------

``make check-reset-crossings`` (``scripts/check_reset_crossings.py``) follows each reset pin, and every register
output that the pin clears asynchronously, through the logic that depends on it with ``test_mode`` and
``scan_en`` held at 0, and fails if it reaches a register, clock gate or macro of the other domain other than
the first flop of a synchronizer. On release 1.0's synthesized netlists (``build/start/synth`` and
``build/start/derot/synth``) it fails with 104 crossings in each revision, among them::

   FAIL presetn state reaches u_ctrl.u_request_cdc.valid$_DFFE_PN0P_/D in the clk domain, through presetn >
     u_apb_reset_clk_sync.stage2$_DFF_PN0_ > _2327_ > u_ctrl._03595_ > u_ctrl._06080_
   FAIL presetn state reaches u_ctrl.u_request_cdc.u_take_gate.u_cell/GATE in the clk domain, through presetn >
     u_apb_reset_clk_sync.stage2$_DFF_PN0_ > _2327_ > u_ctrl._03595_ > u_ctrl._03596_
   FAIL rst_n state reaches u_ctrl.u_apb.state[0]$_DFFE_PN0P_/D in the pclk domain, through rst_n >
     u_core_reset_pclk_sync.stage2$_DFF_PN0_ > _2335_ > u_ctrl._03567_ > u_ctrl._04180_ > u_ctrl._04211_
   FAIL 104 reset crossing(s) outside a synchronizer

On the fixed RTL of both revisions it passes (``rst_n`` reaches only its own net, ``presetn`` 1,304 nets of the
APB domain and the first flops of the two request synchronizers in the core).

The sign-off's reset crossing entry now lists the registers that each reset pin may reach. With it, the
crossing check on release 1.0's base layout (``--only crossings``, variant ``start_base``) fails::

   FAIL  crossings    6 of 7 items passed, 58 s
         fail unlisted/func: 3 crossings with no [[crossing]] entry: presetn (asynchronous) to
         u_apb_reset_clk_sync.stage2 (clk), rst_n (asynchronous) to u_core_reset_pclk_sync.stage2 (pclk), ...

The third crossing of that line is release 1.0's drop event toggle, which release 1.1 had already removed. On
release 1.1's base layout the check passes (7 of 7 items).

Fix
---

- The two views assert and release at the receiving clock's edges (no asynchronous clear), two or three
  cycles after the pin falls.
- The APB domain now sees a core reset later than the core enters it, so the core's counts and event toggles,
  which cross to the APB domain, are reset by a copy of the core reset that two more ``clk`` flops delay. They
  change no earlier than 23.4 ns after ``rst_n`` falls, while the pin reaches the APB domain's synchronizer
  within 7.8125 ns.
- An answer of the memory crossing raises no acknowledge after the request has fallen or while the core sees
  the APB reset. Without this the core would stop taking requests up to two ``clk`` cycles later than before,
  and the derivation of the 100 ns minimum reset length would need 99.7 ns plus two path delays. With it the
  reset must last 91.9 ns plus a setup time, and the only path delay in the sum, ``presetn`` to the core's
  synchronizer, is a port-to-register path under the reset ports' ``set_max_delay`` of 7.8125 ns (the Ketch-TSD
  specification, section Resets).

Both revisions' benches pass on the fixed RTL (16 of 16 runs each, ``--only lock,design,bench``).

The ECO
-------

The change joins release 1.1's patch (``make function-patch``), and ``make signoff-layouts`` put it into both
release 1.0 layouts, rebuilt byte for byte (base ``9f21adf7...``, revision B ``0c0a8462...``).

.. csv-table:: The patch of each revision with the reset change (7_function_patch.rpt, 7_function_change.rpt)
   :header: "", "Revision A (base)", "Revision B (derot)"
   :widths: 44 28 28

   "Endpoints changed (60 of them release 1.1's first change)", "165", "165"
   "Registers added, removed", "20, 4", "20, 4"
   "Cells in the patch, layout nets reused", "247, 167", "252, 187"
   "Cells added in the layout by the patch", "350", "361"
   "Start cells removed", "198", "238"
   "Nets that the patch routed, other nets that the router moved", "1,189, 599", "765, 135"

The 105 changed clear pins (the counts' and toggles' registers, and the four flops of the two views) are joined
to their new nets like data pins; the patch script refused them before. Two runs failed on the way:

- The base block's first ECO stopped in the routing session on ``eco_route: a violation without a box``. The
  router writes dead-end and open violations as ``( x, y ) - ( x, y )``, which the session did not read. With
  the spaces read (commit ``ac5ba42``) the route closed.
- The base block's closing rounds then left one capacitance violation: ``rebuffer9452/X`` (buf_1, limit 0.30
  pF) drove 0.34 pF. Its 1,557 um wire is release 1.0's, unchanged, but read 0.3263 pF on the sign-off's slow
  extraction against 0.2215 pF on release 1.0's, because ECO wires now run beside it. The closing rounds held
  every release 1.0 net, so they could not buffer it. They now open such a net to buffering (commit
  ``bf9413b``). One buffer closed it, and the router moved 1,090 held nets to route it and the round's other
  nets; a second round of 18 cells cleared the limits that the moved wires left.

.. csv-table:: Closing rounds of the base block, flow timing on the sign-off's extraction (ns)
   :header: "Session", "Before", "After"

   "func slow", "setup +0.106, hold +0.177, one capacitance violation", "setup +0.222, hold +0.172, none"
   "func fast", "hold +0.013", "hold +0.037"
   "shift fast", "hold -0.004", "hold +0.037"
   "shift slow", "hold +0.172", "nothing to repair"

Revision B's closing rounds repaired hold at func fast (+0.018 to +0.031 ns, 45 cells) and found nothing else.

Sign-off on the working build
-----------------------------

``make signoff-revision SIGNOFF_FLAGS=--record`` and ``make derot-signoff SIGNOFF_FLAGS=--record`` on commit
``bf9413b``, with the power and drop at the slow corner as the locked limits now set:

.. csv-table:: Release 1.1 before and after the reset change (sign-off figures)
   :header: "Figure", "Base, one-call run of 9e5576a", "Base, this run", "Revision B, working build of 10a1765", "Revision B, this run"
   :widths: 28 18 18 18 18

   "Verdict", "SIGNOFF PASS", "SIGNOFF PASS, own checks all pass", "SIGNOFF PASS", "SIGNOFF PASS, own checks all pass"
   "Setup slack, worst (ns)", "+0.404", "+0.085", "+0.286", "+0.275"
   "Hold slack, worst (ns)", "+0.043", "+0.043", "+0.035", "+0.029"
   "Power (mW)", "93.47 (typical corner)", "77.61 (slow corner)", "98.53 (typical corner)", "81.64 (slow corner)"
   "Static drop VDD, VSS", "0.083%, not kept (typical corner)", "0.095%, 0.069% (slow corner)", "not kept (typical corner)", "0.061%, 0.142% (slow corner)"
   "Placed cells", "117,865", "118,006", "not kept", "126,035"
   "Cells added, removed (frozen check)", "365, 190", "514, 198", "318, 232", "406, 238"
   "Nets rerouted (frozen check)", "1,788", "2,172", "not kept", "1,111"

The verdict lines of the two runs::

   base: SIGNOFF PASS ketch_tsd-base: 30 passed; not applicable: rebuilt, levels, faults, record; own checks failed: none
   derot: SIGNOFF PASS ketch_tsd-derot: 30 passed; not applicable: rebuilt, levels, faults, record; own checks failed: none

Revision B's worst setup path is in the cancellation unit (``u_cancel.chip_q[1]`` to ``group_i_q[28]``, +0.275
ns), as before the change. The base block's worst setup path is now the APB accumulator read, from
``u_ctrl.u_request_cdc.destination_request[64]`` to ``u_power.acc_rdata[2]`` (+0.085 ns), over the long
control-to-bank nets that the closing round's router moved. The closing session read it at +0.222 ns, because
it times the nets that it routed again on the flow's extraction with the LEF's cut resistance. Power is lower
than before only because it is now taken at the slow corner.

One call on a clean clone
-------------------------

``make signoff SIGNOFF_FLAGS=--record`` in one call on a clean clone of commit ``bf9413b``, with an empty build
folder and an empty HOME, took 102 minutes. It rebuilt both release 1.0 layouts byte
for byte, built both ECO'd layouts with the same final DEFs as the working build (base ``045d00e5...``,
revision B ``1a05530d...``), wrote the same ``runs/signoff.csv``, and ended::

   base: SIGNOFF PASS ketch_tsd-base: 30 passed; not applicable: rebuilt, levels, faults, record; own checks failed: none
   derot: SIGNOFF PASS ketch_tsd-derot: 30 passed; not applicable: rebuilt, levels, faults, record; own checks failed: none

``.ci/run`` passed again on a clean clone of commit ``e99fb79`` (records and documents only after
``bf9413b``) in 44 minutes with an empty HOME.

Release bars and hand-off
-------------------------

On the same clone, ``signoff run signoff/ketch_tsd.toml --release`` passed on both revisions, one after the other
(``SIGNOFF PASS ketch_tsd-base: 31 passed``, ``SIGNOFF PASS ketch_tsd-derot: 31 passed``, with the record
comparison against the one-call run's ``runs/signoff.csv``), and ``make handoff`` built both folders::

   handoff base: PASS, sign-off ketch_tsd-base PASS, WNS setup +0.0854 ns hold +0.0430 ns, TNS 0.0000 ns,
     IR VDD 0.095% VSS 0.069%, DRC 0 counted (516 markers, 516 inside SRAMs), LVS pass, 33 files
   handoff derot: PASS, sign-off ketch_tsd-derot PASS, WNS setup +0.2753 ns hold +0.0292 ns, TNS 0.0000 ns,
     IR VDD 0.061% VSS 0.142%, DRC 0 counted (516 markers, 516 inside SRAMs), LVS pass, 33 files

What was not run
----------------

The kit's extra DRC rules (``make extra-drc``) did not run on release 1.1's layouts. ``.ci/run`` passed on a clean
clone of commit ``bf9413b`` in 44 minutes with an empty HOME; its base layout's final DEF (``045d00e5...``) is the
working build's.
