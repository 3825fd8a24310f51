Ketch-TSD design review
=======================

The plan was reviewed before the design work by reviewers who had no part in
it and worked only from the Ketch-TSD block implementation specification and
the plan. Each finding is a fault shown by a concrete case. The review looked
in three passes at ordinary operation (O), at limits, errors and mode changes
(L) and at budgets (B). A second review (C) covered the reset, crossing and
register access design, and a reading review of release 1.0 (R) its function.
No requirement was eased. The fixes are part of the
Ketch-TSD specification, and the port behaviour they imply is in the Ketch-TSD
interface.

A finding is high when it gives a wrong result, a hang or a failed sign-off
check, and medium when it needs a rare sequence or removes a margin. The
status names the run that covered each finding.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 28 20 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - O1
     - In revision B a pass that follows another transmitter's pass starts with L - 1 register positions rotated for the previous frequency word and with priming phases counted from 0, so engine L - 1 loses about 8% of amplitude for a 1 kHz offset difference and the results depend on the pass order.
     - high
     - Revision B primes before every pass, with the phase preloaded to (2,048 - (L - 1)) times the word. A pass takes 8,192 + L cycles (8,320 at 128 engines).
     - ``+case=derot`` (two transmitters of different offsets, compared with the model in any pass order), ``+case=workload`` on revision B for the pass time
     - passed: ``+case=derot`` and ``+case=workload_b`` in the revision B testbench (pass of 16,448 cycles at 64 engines)
   * - O2
     - With 96 engines, squaring unit 0 receives 144 delays per transmitter for the 128 that its bank pair holds.
     - medium
     - As L3.
     - ``make check-lag-engines``
     - passed: ``make check-lag-engines`` in CI
   * - L1
     - The revision B priming fault of O1 seen at the limit, where engine 127 reaches a correlation of 1,806 instead of 2,048 for a clean tap, and the cancellation leaves about 12% of the tap behind.
     - high
     - As O1.
     - ``+case=derot``
     - passed: ``+case=derot`` in the revision B testbench
   * - L2
     - A replica load while ``rst_n`` is held low waits for an acknowledge from a core domain in reset, so ``apb_pready`` stays low and the host bus hangs.
     - high
     - The core reset state is synchronized into the ``pclk`` domain. Core accesses during a core reset, and one already waiting when it asserts, complete with ``apb_pslverr`` as soon as the APB domain sees the core reset, two or three ``pclk`` cycles after ``rst_n`` falls.
     - ``+test=resets`` (core reset alone in mid-traffic with an access waiting, an access in the first cycle after release), ``+case=core_reset``
     - passed: ``+test=resets`` and ``+case=core_reset`` in the sign-off's bench check
   * - L3
     - 96 engines give 5.33 groups per pass, and the partial last group computes delays 512 to 575, which alias onto 0 to 63 and give unit 0 1,152 words for its 1,024.
     - high
     - ``LAG_ENGINES`` takes only 32, 64 or 128, and elaboration stops on any other value.
     - ``make check-lag-engines`` (must fail at 96), every testbench run at the chosen count
     - passed: ``make check-lag-engines`` in CI, every run at 64 engines
   * - L4
     - A transmitter enabled in the third window of an eight-window period adds its powers onto bank contents left from an earlier period.
     - medium
     - The active set and the accumulation settings are taken up only at the start of a period.
     - ``+case=midperiod`` (enable in mid-period, accumulators compared with the model)
     - passed: ``+case=midperiod`` in the sign-off's bench check
   * - L5
     - A count read through plain synchronizers can be caught between 7 and 8 and read as 15 or 0, and a one-cycle core event is missed by the 50 MHz sampler in about 61% of cases.
     - medium
     - Counts cross as Gray codes, other multi-bit values under a handshake, and events as toggles.
     - ``+test=crossings`` (counts and events at random clock phases), ``+case=drop``, the sign-off's crossings check
     - passed: ``+test=crossings`` and ``+case=drop``; the sign-off's crossings check passed
   * - B1
     - With only the capture unit in the capture strip and an empty area kept for the derotator, the middle and control zone carry 2.21 mm2 of cells in 3.51 mm2, 63% in revision A and 69% in revision B.
     - high
     - Capture and cancellation logic go into the capture strip (about 43%), and no area is held empty. The middle runs about 59% (A) and 65% (B).
     - Floorplan report (density per region at every placement), ``scripts/check_floorplan.py``
     - measured: capture strip 46.5%, engine array 64.8%, accumulator strip 33.7%, control zone 64.4% at 64 engines; the engine array runs above the plan's 59% and routes without overflow. Revision B placed at 49.0%, 70.4%, 39.1% and 70.7% (first layout of revision B), above the plan's 65% in the middle, and routes without overflow or router violation
   * - B2
     - Turned R90 or R270, a capture macro's Metal4 supply strips run east to west beside the Metal5 straps, which can miss every strip and leave the four macros unconnected.
     - high
     - Each capture macro gets a macro grid of Metal5 straps running north to south, tied into the core grid.
     - The sign-off's grid and macros checks
     - passed: the sign-off's grid and macros checks
   * - B3
     - With 0.7 ns of macro clock advance, a register at the pin gives 0.95 ns against the 1.10 ns that ``A_DIN`` hold and uncertainty need at the slow corner, a slack of -0.15 ns.
     - medium
     - The macro clock pins are planned about 1.0 ns ahead of the register tree (+0.14 ns by estimate), and hold is repaired at the slow and the fast corner.
     - The sign-off's slack check, hold at the slow and the fast corner on every macro input
     - passed: the sign-off's slack check, hold +0.039 ns at worst over both modes and every corner (third and fourth full sign-off), +0.036 ns in revision B (sign-off of revision B); each SRAM clock pin 0.85 to 1.17 ns ahead of its own registers
   * - B4
     - Straps sized for exactly 3% from ideal feed points leave nothing for the error of the activity estimate, and the chip's drop to the block's pins comes on top.
     - medium
     - No change to the limit, which is the block's own drop from its TopMetal1 pins. The straps are sized for about 2%, and the integration notes state the assumed feed points and that the chip's drop is outside the budget.
     - The sign-off's ir check at the workload's activity
     - passed: the sign-off's ir check, 0.08% (VDD) and 0.06% (VSS) at 93.0 mW (third and fourth full sign-off), 0.06% and 0.14% at 98.4 mW in revision B (sign-off of revision B)
   * - B5
     - ``A_DOUT`` drives at most 64 fF (about 340 um), and with full channel blockages about 36 of a north capture macro's 64 outputs, and the middle 100 um of each bank's pin edge, lie further than that from any free site.
     - medium
     - Partial blockages of about 40 to 50% density in the channels, and the read registers placed at their pins by script.
     - The sign-off's electrical check (capacitance on every ``A_DOUT`` net), register-to-pin distances in the floorplan report
     - passed: the sign-off's electrical check on the routed block, read registers within 17 um of their pins

Reset and crossing review
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 28 20 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - C1
     - A host that clears a transmitter in ``ACTIVE`` and reloads its signature at once writes the replica while the core, which takes up the active set only at a period start, still uses it, so the accumulators mix old and new signatures or a cancellation applies gains measured with the old chips to the new ones.
     - high
     - The working active set is readable as ``CORE_ACTIVE``, and a replica write to a transmitter in it is refused with ``apb_pslverr``. Revision B takes up its frequency words at a period start too.
     - ``+test=registers``
     - passed: ``+test=registers``, including a replica write swept across a window's end
   * - C2
     - After a core reset alone the core runs on reset values while the APB registers read back the programmed settings, and nothing sends them again.
     - high
     - The settings are sent after either reset ends, and the core accepts no window until it has them.
     - ``+test=crossings``, ``+case=core_reset``
     - passed: ``+test=crossings`` and ``+case=core_reset``
   * - C3
     - An asynchronous assertion of ``rst_n`` can clear an SRAM address or control register inside the macro's hold window and corrupt a stored word, which neither an edge-sampled model nor static timing shows.
     - high
     - The core reset is synchronized on assertion as well as release, so every register that drives a macro changes only at a clock edge and its reset paths are timed for recovery and removal. Those registers have no asynchronous reset from a raw input. Each domain takes the other's reset state through a synchronizer of its own clock with no asynchronous clear, so that no load decision or clock-gate enable of a crossing changes between clock edges.
     - ``scripts/check_sram_inputs.py`` on the netlist (to be written), the sign-off's slack check (recovery and removal), ``make check-reset-crossings`` on each revision's netlist
     - passed: ``scripts/check_sram_inputs.py`` on the netlist (988 input bits) and the sign-off's slack check (recovery and removal); ``make check-reset-crossings`` passes on both revisions' netlists and fails on release 1.0's (104 crossings)
   * - C4
     - ``presetn`` during a replica write can clear the APB-side address and data registers while the core still sees the request, and write zeros to word 0 or to a mixed address.
     - high
     - The crossing's address, data and direction registers have no reset and load only while request and acknowledge are both low.
     - ``+test=resets`` (reset swept over every cycle of a replica write, no other word changes)
     - passed: ``+test=resets``
   * - C5
     - A reset of one domain alone returns its toggle to 0, or clears the receiving flops while the source stays at 1, and the other side sees an event that never happened.
     - medium
     - Receivers are reloaded from the synchronized toggle without an event during and just after the other domain's reset, and the APB domain sees the core reset asynchronously, before any toggle can change.
     - ``+test=crossings``
     - passed: ``+test=crossings``
   * - C6
     - With the APB domain's reset taken by the core at ``clk`` edges, ``presetn`` falling a few ns after the settings request rises clears the request and reopens the load of the held settings word at once, while the core still takes the request for up to 23.4 ns. The core can take the word at the same ``pclk`` edge at which it is reloaded with the reset values, and load a mixture of the two sets, and a runt pulse of the load's clock gate can corrupt it further.
     - high
     - The load stays closed for the whole APB reset and reads the request from a copy that the reset clears only at a clock edge, in the settings and the memory request crossings alike (Ketch-TSD specification, section Crossings).
     - ``make check-crossings`` (a monitor bound into both crossings checks every take against the word held at the request, under APB resets falling in each ``clk`` cycle after the request rises)
     - failed on the RTL of commit ``bf9413b`` in both revisions (25 takes of the reset values or at a reload), passes on the fixed RTL in both
   * - C7
     - ``rst_n`` falls just after a ``pclk`` edge with the settings idle. A ``STATUS`` read whose select is registered at the edge at which the APB domain sees the core reset returns ``CORE_RESET`` 1 with ``SETTINGS_PENDING`` 0, because the settings are marked to be sent again only at that edge.
     - low
     - ``SETTINGS_PENDING`` includes the APB domain's view of the core reset.
     - ``+test=resets`` (``STATUS`` reads started in each of the first ``pclk`` cycles after ``rst_n`` falls)
     - failed on the RTL of commit ``bf9413b`` (``STATUS`` = 0x1 in four reads), passes on the fixed RTL and on both revisions' final netlists (the sign-off's gate-level bench)

C6 and C7 were found on release 1.1's candidate (commit ``bf9413b``), C6 by a
simulation of its RTL with APB resets across the settings handshake and C7 by
reading, and both are fixed in release 1.1.

Release 1.0 function review
---------------------------

One reading pass over release 1.0's RTL, interface, specification, model and
testbench looked for functional faults in ordinary operation, at limits, at
errors and at mode changes. It ran nothing. The two faults are fixed in release
1.1, whose RTL change goes into both signed-off layouts as a functional ECO.
The runs named below failed on release 1.0's RTL (commit ``5ce480c``) and pass
on release 1.1's.

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 28 20 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - With one capture half processed and the other holding a complete window, two beats with ``s_axis_tuser`` = 1 in consecutive cycles are two drops. ``DROP_COUNT`` steps by 2, but the event toggle flips twice within one ``pclk`` period and the synchronizer misses the pair in most phases, so ``EVENTS.WINDOW_DROPPED`` stays 0.
     - medium
     - The APB domain raises ``WINDOW_DROPPED`` from any change of the synchronized Gray-coded drop count, which carries any number of drops between two ``pclk`` samples. The specification states the fastest rate of each event source and how its crossing carries it.
     - ``+test=drop_bursts`` (256 bursts of 1 to 4 drops at full rate, one starting in each ``clk`` cycle of 500 ns)
     - failed on release 1.0 (``EVENTS.WINDOW_DROPPED is 0 after a burst of 2 drops in clk phase 0``), passes on release 1.1
   * - R2
     - ``PERIOD`` = 4, ``ACTIVE`` = 0x0001, enable on. While window 0 is processed the host writes ``CTRL`` = 0, ``ACTIVE`` = 0x0002, ``CTRL`` = 1. The sequencer tests ``enable`` only when idle, so it continues the old period for transmitter 0 and does not discard the waiting window.
     - medium
     - The sequencer keeps a fall of ``ENABLE`` in a period until it is idle, then abandons the period and discards the window waiting at that moment. The model takes settings at their arrival in the core.
     - ``+test=settings_arrival`` (the sequence above, each settings register written in mid-capture and mid-processing, ``ENABLE`` pulses at a period's end and with no window waiting, against the model)
     - failed on release 1.0 (time-out waiting for ``STATUS.BUSY`` to fall with window 1 discarded), passes on release 1.1
   * - R3
     - The register table marks ``FREQ0`` to ``FREQ15`` read-only in revision A, which the text makes an error on write, while the same section says that a write is ignored without an error, as the RTL does.
     - low
     - The table and text give them as reserved in revision A: they read 0, and a write is ignored without an error.
     - ``+test=registers`` (writes to the ``FREQ`` block in revision A)
     - document corrected
   * - R4
     - The interface allowed a core access to wait up to 128 ``clk`` cycles, while the minimum reset length was derived as if a handshake cleared in about 83 ns.
     - low
     - The specification derives the worst answer of a core access (20 ``clk`` cycles for a replica access, 7 for an accumulator read), the interface states these bounds, and the reset-length derivation uses them. It rests on one path delay, ``presetn`` to the core's synchronizer, which the reset ports' maximum delay bounds at one core period, and leaves 8.1 ns of the 100 ns beyond it.
     - ``make probe-reset-paths`` on the final layouts
     - document corrected

