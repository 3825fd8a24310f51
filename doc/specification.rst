Ketch-TSD specification
=======================

Ketch-TSD is the transmitter signature detector of the DVB-T2 single-frequency
network analyzer. It captures the 2,048-sample signature window of each
future-extension frame (FEF), correlates it against the stored signatures of
up to 16 transmitters over 512 delays, picks the strongest transmitter, removes
its rebuilt contribution from the window and correlates the remaining
transmitters again. The requirements are those of the Ketch-TSD block
implementation specification. Ports, registers, resets as seen from outside
and the bit-exact arithmetic are defined in the Ketch-TSD interface and are not
repeated here.

The block is one flat level, ``ketch_tsd``, in IHP SG13G2 at 128 MHz. It holds
about 105,000 cells (estimate) and 13 single-port SRAM macros. We deliver two
revisions in the same outline, pins and macro placement:

- revision A (``base``), the first field units
- revision B (``derot``), which adds the carrier-offset derotator

Processing
----------

A window is processed in stages. Each stage runs one pass for each remaining
transmitter, picks the strongest, reports its eight taps and cancels it from
the window. Stage 0 also integrates each transmitter's delay profile into the
accumulators.

Pass
~~~~

``L`` is the number of lag engines (parameter ``LAG_ENGINES``). The 512 delays
of a pass fall into G = 512 / L groups, and a group takes 2,048 cycles at one
sample a cycle. In group g, engine j (0 to L - 1) computes delay
d = g L + (L - 1 - j).

The samples move through a shift register. A new sample enters position 0, and
position j feeds engine j. In cycle k of a group, engine j therefore sees sample
(k - j) mod 2,048. All engines see the same chip, (k - (g L + L - 1)) mod 2,048
of the transmitter's signature, and add or subtract their sample according to
it. The capture half is read cyclically, so group g + 1 starts from the same
register contents as group g and only the chip address moves back by L.

Before the first group of a stage the register is primed. Positions 1 to L - 1
receive samples 2,048 - (L - 1) to 2,047, which takes L - 1 cycles plus the
read latency. The stream then runs on without a break through all groups and
passes of the stage, because in revision A the samples do not depend on the
transmitter. Passes therefore follow each other with no gap.

Engines are 27-bit signed complex accumulators. At the end of a group each
engine copies its sum into a hold register and restarts in the same cycle.

Drain
~~~~~

The hold registers form four drain chains of L/4 engines, one per engine row.
Chain k holds engines k L/4 to (k + 1) L/4 - 1 and shifts one value a cycle
into squaring unit k. A chain empties in L/4 cycles, far inside the 2,048
cycles of the next group, and the drain does not hold up the passes.

Within a lane, values arrive in pairs on consecutive cycles, with delays 2w and
2w + 1, at most one pair every two cycles. Lane k always carries the delays of
engine row k, which keeps each squaring unit on its two accumulator banks.

Power and accumulation
~~~~~~~~~~~~~~~~~~~~~~

Squaring unit k forms the power of each delay, scales it by the power shift and
passes it, with its delay and complex value, to the tap tracker. In stage 0 it
also adds the power into the accumulator of that transmitter and delay.

Unit k owns banks 2k and 2k + 1. A 64-bit word holds two adjacent delays of one
transmitter, and consecutive words of a unit alternate between its two banks.
Each unit stores 16 transmitters of 128 delays, which is 1,024 words, exactly
its two banks. A bank then sees at most one read and one write every four
cycles, and never more than two accesses in consecutive cycles (a word's
write and the next word's read). An APB read therefore waits at most two
cycles for its bank.

The first window of an accumulation period writes without reading. The active
set and the accumulation settings are taken up only at the start of a period,
and a transmitter enabled in mid-period cannot add onto stale bank contents.

Ordering
~~~~~~~~

The tap tracker keeps the eight strongest taps of the pass and merges the up
to four new powers of each cycle in one cycle. Each update depends on the one
before, so this path cannot be pipelined and is the hardest one-cycle path of
the block. At the end of a pass its strength is compared with the best of the
stage so far. Because passes run in ascending transmitter order, keeping the
first strict maximum gives the lower transmitter on equal strength.

Cancellation
~~~~~~~~~~~~

The cancellation rebuilds each sample of the active half from the picked
pass's eight taps and the transmitter's chips, and subtracts it in place at one
sample a cycle. A 64-bit word holds two samples, so the 2,048 samples take
1,024 reads and 1,024 writes over the two macros of the half. Chips come from
the replica store in 64-chip windows. Each tap needs two replica words per
block of 64 samples, because its chip offset is not word aligned. These 16
words are loaded ahead of the block.

Sequence
~~~~~~~~

A stage correlates all remaining active transmitters. With 16 transmitters a
window takes at most 16 stages, 136 passes and 15 cancellations. The window
ends when a pick leaves no transmitter, or when the strongest transmitter of a
stage lies below the detection threshold. The report stream can stall the
sequencer only at a pick, never inside a pass or a cancellation. A window that
arrives while both capture halves are busy is dropped and counted.

Throughput
----------

Pass time
~~~~~~~~~

A pass takes G groups of 2,048 cycles::

   pass (revision A) = (512 / L) x 2,048 cycles
   pass (revision B) = (512 / L) x 2,048 + L cycles

Revision B primes the shift register before each pass (see the section on
revision B), which adds L cycles.

Sequence time
~~~~~~~~~~~~~

The stage gap is the time from the end of one stage's last pass to the start
of the next stage's first pass. It holds the drain of the last group (L/4
cycles), the squaring and tracker pipeline, the pick and its eight report
beats, the cancellation (2,048 cycles and the chip and read latencies) and,
in revision A, the priming of the next stage (L - 1 cycles and the read
latency). We estimate it at about 2,300 cycles. A full sequence then takes::

   sequence = (136 x pass + 15 x gap) x 7.8125 ns
            = (136 x 8,192 + 15 x 2,300) x 7.8125 ns = 8.97 ms

at 128 engines in revision A. The FEF spacing that the analyzer supports is
at least 50 ms.

.. list-table:: Pass and sequence time by engine count (gap estimated at 2,300 cycles)
   :header-rows: 1

   * - L
     - G
     - Pass A (cycles)
     - Pass B (cycles)
     - Sequence A (ms)
     - Sequence B (ms)
   * - 128
     - 4
     - 8,192
     - 8,320
     - 8.97
     - 9.11
   * - 64
     - 8
     - 16,384
     - 16,448
     - 17.68
     - 17.75
   * - 32
     - 16
     - 32,768
     - 32,800
     - 35.09
     - 35.12

Even at 32 engines a sequence ends inside 50 ms. A window is complete
224 us after it starts (2,048 beats at 64/7 MS/s), so at the minimum FEF
spacing each new window finds a free half. The gap has a wide margin. At
128 engines it could grow to about 350,000 cycles before the sequence reached
50 ms. The workload run of the testbench measures the pass and the gap.

Engine count
~~~~~~~~~~~~

``LAG_ENGINES`` takes only 32, 64 or 128, and elaboration stops on any other
value. These are the divisors of 512 within the range that the Ketch-TSD block
implementation specification allows. A count that does not divide 512 leaves
a partial last group, whose delays run past 511 and alias onto the first
delays, and it breaks the bank ownership above. With 96 engines, for example,
squaring unit 0 would receive 1,152 words for the 1,024 of its two banks. L/4
is even at each legal count, and the delay pairs of a lane do not straddle two
rows.

We plan 128 engines. The count changes only timing, area and the ``ID``
register, never a result.

Units
-----

Each unit receives ``clk``, ``rst_n`` (the synchronized core reset) and
``test_enable`` (``scan_en`` or ``test_mode``). All signals between units are
in the core domain. Pulses are active high and last one cycle. Each signal is
listed once, under the unit that drives it. The latencies ``SAMPLE_LATENCY``,
``CHIP_LATENCY``, ``CANCEL_READ_LATENCY`` and ``ROTATE_LATENCY`` are constants
of the package ``ketch_pkg``.

.. list-table:: Unit instances
   :header-rows: 1

   * - Instance
     - Module
     - Contents
   * - ``u_capture``
     - ``ketch_capture``
     - input register slice, window writer, ping-pong buffer (``u_buf_0`` to ``u_buf_3``), cyclic read stream
   * - ``u_corr``
     - ``ketch_corr``
     - replica store (``u_replica``), chip serializer and broadcast tree, sample shift register, lag engines, four drain chains
   * - ``u_power``
     - ``ketch_power``
     - four squaring units, read-modify-write of the accumulator banks (``u_bank_0`` to ``u_bank_7``)
   * - ``u_order``
     - ``ketch_order``
     - tap tracker, per-stage pick
   * - ``u_cancel``
     - ``ketch_cancel``
     - chip windows, tap rebuild, read-modify-write of the active capture half
   * - ``u_ctrl``
     - ``ketch_ctrl``
     - sequencer, APB3 slave and register file, clock-domain crossings, report FIFO
   * - ``u_derot``
     - (revision B)
     - phase accumulator, quarter-wave table, complex multiplier

Capture unit
~~~~~~~~~~~~

The capture unit registers the sample stream at the west pins and writes each
window into a free half of the ping-pong buffer. Half 0 is ``u_buf_0``
(samples 0 to 1,023) and ``u_buf_1`` (samples 1,024 to 2,047). Half 1 is
``u_buf_2`` and ``u_buf_3`` in the same way. Word w of a half holds sample 2w in
bits [31:0] and sample 2w + 1 in bits [63:32].

The read stream reads one word of the active half every two cycles and
delivers one sample a cycle. The read path has two named pipeline registers,
``rotate_in_q`` and ``rotate_out_q``. Revision A keeps both, with
``rotate_out_q`` a plain copy of ``rotate_in_q``, so that revision B can place
the derotator between them. During a cancellation the rebuilt value of each
sample passes through the same two registers, which lets revision B rotate it
back with the same multiplier. ``s_axis_tready`` is a register, 0 in reset and
1 otherwise.

.. list-table:: Outputs of ``u_capture``
   :header-rows: 1

   * - Signal
     - To
     - Meaning
   * - ``window_ready``
     - ``u_ctrl``
     - Level. A complete window waits.
   * - ``window_dropped``
     - ``u_ctrl``
     - Pulse. A window started with no free half.
   * - ``active_number[11:0]``
     - ``u_ctrl``
     - Window number of the active half (windows captured since reset, the first being 0, modulo 4,096).
   * - ``sample_valid``, ``sample[31:0]``
     - ``u_corr``
     - The requested sample, ``SAMPLE_LATENCY`` cycles after its request.
   * - ``cancel_read_data[63:0]``
     - ``u_cancel``
     - Word of the active half, ``CANCEL_READ_LATENCY`` cycles after ``cancel_read``.
   * - ``cancel_rotated[31:0]``
     - ``u_cancel``
     - Rebuilt value after the rotation slot, ``ROTATE_LATENCY`` cycles after ``cancel_rebuilt``.
   * - ``s_axis_tready``
     - port
     - Ready, from a register.

Correlator array
~~~~~~~~~~~~~~~~

The correlator runs the passes of a stage. It primes the shift register once
at the stage start, runs the passes back to back in the order of
``stage_set`` and drains each group into the four lanes. The replica store
serves, in order of priority, the passes' chip reads, the cancellation's
chip reads and APB accesses. Passes and cancellations do not overlap. A pass
reads two words in consecutive cycles when it opens a group, and one word
every 64 cycles after that. A cancellation reads 16 words in consecutive
cycles at its start, two for each tap, and later at most eight in a row, when
all eight taps refill together. An APB access therefore waits at most 16
cycles for the store. With one cycle to register the request before the wait
and three from the access to the done pulse (macro address register, macro,
read register), the core answers it within the 20 cycles that the Ketch-TSD
interface gives (section Core accesses). Revision B has the same reads.

.. list-table:: Outputs of ``u_corr``
   :header-rows: 1

   * - Signal
     - To
     - Meaning
   * - ``stream_restart``
     - ``u_capture``
     - Pulse. The next requested sample is 2,048 - (L - 1), and the stream is cyclic from there.
   * - ``sample_req``
     - ``u_capture``
     - Level. Request the next sample in stream order in this cycle.
   * - ``drain_valid[k]``, ``drain_i[k][26:0]``, ``drain_q[k][26:0]``, ``drain_delay[k][8:0]``
     - ``u_power``
     - Lane k, k = 0 to 3. Pairs of delays 2w and 2w + 1 on consecutive cycles. Every delay appears once per pass over the four lanes.
   * - ``drain_tx[3:0]``
     - ``u_power``
     - Transmitter of the values now draining.
   * - ``drain_pass_end``
     - ``u_power``
     - Pulse, the cycle after the last drained value of a pass.
   * - ``drain_stage_end``
     - ``u_power``
     - Pulse, with the ``drain_pass_end`` of the stage's last pass.
   * - ``replica_done``, ``replica_rdata[63:0]``
     - ``u_ctrl``
     - Pulse ending an APB replica access, with the read word.
   * - ``chip_data[63:0]``
     - ``u_cancel``
     - Replica word, ``CHIP_LATENCY`` cycles after ``chip_read``.

Power unit
~~~~~~~~~~

Each squaring unit is pipelined over several cycles. Unit k reads and writes
banks 2k and 2k + 1 during stage 0 and passes each value on to the tracker in
all stages. An APB read of an accumulator waits for a free bank cycle, at most
two cycles (see Power and accumulation). With one cycle to register the request and four
from the grant to the done pulse (macro address register, macro, read
register, value register), the core answers it within 7 cycles.

.. list-table:: Outputs of ``u_power``
   :header-rows: 1

   * - Signal
     - To
     - Meaning
   * - ``tap_valid[k]``, ``tap_power[k][31:0]``, ``tap_delay[k][8:0]``, ``tap_i[k][26:0]``, ``tap_q[k][26:0]``
     - ``u_order``
     - Lane k, k = 0 to 3.
   * - ``tap_tx[3:0]``
     - ``u_order``
     - Transmitter of the values on the lanes.
   * - ``tap_pass_end``, ``tap_stage_end``
     - ``u_order``
     - The drain's pass and stage ends, delayed through the squaring pipeline.
   * - ``acc_done``, ``acc_rdata[31:0]``
     - ``u_ctrl``
     - Pulse ending an APB accumulator read, with the value.

Ordering unit
~~~~~~~~~~~~~

.. list-table:: Outputs of ``u_order``
   :header-rows: 1

   * - Signal
     - To
     - Meaning
   * - ``stage_result``
     - ``u_ctrl``, ``u_cancel``
     - Pulse, once after ``tap_stage_end``.
   * - ``best_tx[3:0]``, ``best_strength[34:0]``
     - ``u_ctrl``
     - Picked transmitter and its strength.
   * - ``pick_power[8][31:0]``, ``pick_delay[8][8:0]``, ``pick_i[8][26:0]``, ``pick_q[8][26:0]``
     - ``u_ctrl``, ``u_cancel``
     - Taps of the picked pass in rank order, rank 0 strongest. Held from ``stage_result`` to the next ``stage_start``.

Cancellation unit
~~~~~~~~~~~~~~~~~

The cancellation reads the picked taps from the ordering unit's outputs and
the chips from the replica store, and rewrites the active half through the
capture unit. A read and a write may be issued in the same cycle only when
they go to different macros of the half, that is, when their word addresses
differ in bit 9.

.. list-table:: Outputs of ``u_cancel``
   :header-rows: 1

   * - Signal
     - To
     - Meaning
   * - ``cancel_read``, ``cancel_read_addr[9:0]``
     - ``u_capture``
     - Pulse. Read word ``cancel_read_addr`` of the active half.
   * - ``cancel_write``, ``cancel_write_addr[9:0]``, ``cancel_write_data[63:0]``
     - ``u_capture``
     - Pulse. Write a word of the active half.
   * - ``cancel_rebuilt[31:0]``
     - ``u_capture``
     - Rebuilt value of one sample, sent through the rotation slot.
   * - ``chip_read``, ``chip_addr[8:0]``
     - ``u_corr``
     - Pulse. Read a replica word.
   * - ``cancel_done``
     - ``u_ctrl``
     - Pulse. The last word is written.

Control unit
~~~~~~~~~~~~

The control unit holds the APB3 slave (registered both ways, at least one wait
state), the settings registers, the crossings, the sequencer and the report
FIFO of 16 x 64 bits with a registered output slice on ``m_axis``. The
sequencer takes complete windows, runs the periods and stages, compares each
stage's strength with the threshold, pushes the eight beats of a pick once the
FIFO has room for all of them, and starts the cancellations. A fall of
``ENABLE`` during a period is kept in a flag until the sequencer is idle
again. The period is then abandoned even if ``ENABLE`` has returned, and the
window waiting at that moment is discarded.

.. list-table:: Outputs of ``u_ctrl``
   :header-rows: 1

   * - Signal
     - To
     - Meaning
   * - ``capture_enable``
     - ``u_capture``
     - Level. ``CTRL.ENABLE`` as received, and settings received since reset.
   * - ``window_take``
     - ``u_capture``
     - Pulse. The oldest complete half becomes the active half.
   * - ``window_release``
     - ``u_capture``
     - Pulse. The active half becomes free.
   * - ``stage_start``, ``stage_set[15:0]``
     - ``u_corr``
     - Pulse, with the transmitters of the stage (never empty).
   * - ``accumulate``
     - ``u_power``
     - Level during stage 0 of a window.
   * - ``period_first``
     - ``u_power``
     - Level. The window is the first of its period, so banks are written without reading.
   * - ``power_shift[4:0]``
     - ``u_power``
     - Working power shift.
   * - ``cancel_start``, ``cancel_tx[3:0]``
     - ``u_cancel``
     - Pulse, with the transmitter to cancel.
   * - ``replica_req``, ``replica_write``, ``replica_addr[8:0]``, ``replica_wdata[63:0]``
     - ``u_corr``
     - APB replica access. The request is a level held until ``replica_done``.
   * - ``acc_req``, ``acc_addr[12:0]``
     - ``u_power``
     - APB accumulator read of index 512 t + d. The request is a level held until ``acc_done``.

Top
~~~

``ketch_tsd`` instantiates the six units and the two reset synchronizers,
drives ``test_enable`` from ``scan_en`` or ``test_mode``, and ties
``scan_out`` low until the chains are stitched in the layout. It stops
elaboration for an illegal ``LAG_ENGINES``.

Memories
--------

All 13 macros are ``RM_IHPSG13_1P_512x64_c2_bm_bist`` behind the wrapper
``ketch_sram``, with the BIST port off, ``A_DLY`` tied high and ``A_BM`` tied
high. Each macro read lands in a register with no logic in front of it, and
only then may logic follow. The registers that drive a macro's enable, write,
address and data inputs have no reset, or a synchronous one. Their values come
from state that is reset, so the enable is 0 at the first edge after reset.

.. list-table:: Macros
   :header-rows: 1

   * - Instances
     - Role
     - Word
   * - ``u_capture/u_buf_0`` to ``u_buf_3``
     - ping-pong halves of two macros
     - two samples
   * - ``u_corr/u_replica``
     - replica store
     - 64 chips of one signature
   * - ``u_power/u_bank_0`` to ``u_bank_7``
     - accumulator banks
     - two delays of one transmitter

Read path
~~~~~~~~~

The slow-corner Liberty gives 6.48 ns from the clock to ``A_DOUT`` at a
typical clock slew and load, and 6.80 ns with the 5% late derate. The budget
to a register at the pin is::

   7.8125 - 0.234 (uncertainty) - 6.80 - about 0.15 (register setup)
       = about 0.6 ns for the wire, plus the macro clock advance

This leaves no room for logic in front of the read register, which is placed
at the macro's pin edge.

``A_DOUT`` may drive at most 64 fF. A Metal2 or Metal3 wire carries about
0.17 to 0.18 fF/um in the kit's extraction rules, so after the register's
input a read wire may run about 340 um. Each read register must be placed
within that distance of its pin.

Input hold and clock advance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the slow corner the macro needs about 1.05 ns of hold on ``A_DIN`` and
0.97 ns on ``A_ADDR``. ``A_BM`` is tied high in the wrapper and needs none.
With a register at the pin (about 0.30 ns from clock to output) and the macro
clock advanced by a against the register clock, the hold slack is about::

   0.95 x (a + 0.30) - (hold + 0.05)

With a = 0.7 ns this is 0.95 - 1.10 = -0.15 ns on ``A_DIN``. We therefore plan
the macro clock pins about 1.0 ns ahead of the register tree, which gives
1.235 - 1.10 = +0.14 ns on ``A_DIN`` and +0.22 ns on ``A_ADDR``. Hold is also
repaired at the slow corner, not only at the fast one.

The advance costs setup on the paths into the macros. ``A_MEN`` and ``A_WEN``
need about 0.36 ns of setup, which leaves
7.8125 - 0.234 - 1.0 - 0.36 - 0.30 = 5.9 ns for their logic and wire. The
data and address pins have negative setup and more room. On the read path
the advance adds about 1.0 ns to the 0.6 ns above.

APB access to the replica and the accumulators is indirect, through address
and data registers, and waits in the core domain for a free macro cycle.

Clocks, resets and crossings
----------------------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period
     - Setup uncertainty
     - Domain
   * - ``clk``
     - 7.8125 ns (128 MHz)
     - 0.234 ns
     - core, all units
   * - ``pclk``
     - 20 ns (50 MHz)
     - 0.6 ns
     - APB slave, settings registers, the APB side of the crossings

The clocks are asynchronous. Hold uncertainty is 0.05 ns on both. The clock
root is at the middle of the south edge, and the macro clock pins are
advanced as described under Memories.

Resets
~~~~~~

The core reset is synchronized to ``clk`` on assertion as well as release.
``rst_n`` feeds two ``clk`` flops with no asynchronous clear, and their output
is the ``rst_n`` of all units. The core therefore enters reset two cycles
after the pin falls and leaves it two cycles after the pin rises. All
asynchronous clears in the core come from a ``clk`` register, which makes
their recovery and removal timed paths, and the registers that drive the
macros change only at clock edges. An asynchronous clear taken straight from
the pin could change a macro's address or control inside its hold window and
corrupt a stored word, which neither an edge-based simulation nor static
timing would show.

The APB reset asserts at once and releases after two ``pclk`` flops. In test
mode both synchronizers are bypassed and the resets come from the pins.

Each domain sees the other's reset through a synchronizer of its own clock
that samples the other reset pin with no asynchronous clear, so the view
asserts and releases two edges of the receiving clock after the pin. The
other domain's reset state decides what crossing registers load: the take of
a memory request and of the settings set in the core, and the start, abort
and resend of a transfer in the APB domain. If it changed between clock
edges, a clock gate could close on a changing enable and load part of a
request or settings set, and a register could go one way while the gate
went the other. Taken at clock edges, a request or settings set is loaded
whole or not at all. ``make check-reset-crossings`` holds this on the
synthesized netlist of each revision. It follows each reset pin, and every
register output that the pin clears asynchronously, through the logic that
depends on it, and fails if it reaches a register, clock gate or macro of
the other domain other than the first flop of a synchronizer.

Two bounds follow from the pins and the clocks. The constraints bound the
delay of each reset pin to every register that it reaches at one core
period, 7.8125 ns (``set_max_delay`` from the reset ports), and ``pclk`` has a
period of 20 ns to 23 ns (Ketch-TSD interface, section Ports). On the base
block's release 1.1 layout (working build at commit ``00fd3d8``, ``make
probe-reset-paths`` on the sign-off's slow extraction) ``presetn`` reaches the
core's synchronizer in 0.79 ns and ``rst_n`` the APB domain's in 1.42 ns.

The APB domain sees the core reset two or three ``pclk`` edges after the pin
has reached its synchronizer, so at most 7.8125 + 2 x 23 = 53.8 ns after
``rst_n`` falls. The counts and event toggles that cross to the APB domain
must not change before that synchronizer has sampled the fall, or a Gray
count could be read as a mixture of its old value and 0 and a toggle could
raise an event that did not happen. A change that the APB domain samples at
the same edge as the reset, or later, reaches the output of its two-flop
synchronizer no earlier than the reset does, and from then on the counts
are masked and the events muted. The counts and toggles are therefore reset
by a copy of the core reset that two more ``clk`` flops delay. They change no
earlier than 3 x 7.8125 = 23.4 ns after the fall (one ``clk`` cycle in the
core's synchronizer at the earliest and two in the delay), while the pin
reaches the APB domain's synchronizer within 7.8125 ns. They leave reset two
``clk`` cycles after the rest of the core, before any event can occur, since
every event needs a window.

On release the two ``pclk`` edges take at least 20 ns, while the core leaves
reset at most 2 x 7.8125 = 15.6 ns after the pin rises. The APB side thus
does not treat the core as running before it is, with a margin of about
4.4 ns.

After either reset ends, the APB domain sends the whole settings bundle to the
core again, and the core accepts no window until it has received it. Without
this a core reset alone would leave the core on its reset values while the
registers read back the programmed ones. The APB domain's view of the core
reset releases at most 7.8125 + 2 x 23 = 53.8 ns after ``rst_n`` rises. The
settings are loaded and the request raised at the next ``pclk`` edge, 76.8 ns
after the rise. The request reaches the core's synchronizer within 7.8125 ns,
is sampled at the next ``clk`` edge or the one after, shows at the
synchronizer's output one edge later and is taken at the next edge, at most
76.8 + 7.8125 + 4 x 7.8125 = 115.6 ns after the rise. A window whose first
beat arrives at or after that edge is accepted, because the beat is
registered before the capture unit tests ``CTRL.ENABLE``. The interface
rounds this to 120 ns.

The minimum reset length of 100 ns (five ``pclk`` cycles, given in the
Ketch-TSD interface, section Resets) must cover the two-edge synchronizers in
both domains and the return of every handshake to idle. After a reset of one
domain, a handshake is idle once the other domain has seen the request fall
and the first domain has seen the acknowledge fall. With a synchronizer and a
register on each side this takes about three cycles of each clock,
3 x 20 + 3 x 7.8125 = 83 ns, while no core access is waiting.

After a core reset the wait of a core access for its memory does not enter
this. The core domain drops the access when it enters reset, at most three
``clk`` cycles after ``rst_n`` falls, which clears the request synchronizer,
the access that it holds and its acknowledge. The APB domain sees the core
reset at most 53.8 ns after the fall, answers a waiting access with
``apb_pslverr`` and lowers its request at the next edge, 76.8 ns after the
fall and inside the 100 ns.

After an APB reset the wait does enter. The core stops taking requests once
its own view of the APB reset has asserted. The pin reaches that
synchronizer within 7.8125 ns and is sampled cleanly at most one ``clk``
cycle later (plus the setup time), and the view asserts at the next edge.
The last request can be taken at that edge, at most
7.8125 + 2 x 7.8125 = 23.4 ns after ``presetn`` falls. The core finishes an access that it has already taken and
answers it at most 20 ``clk`` cycles after taking it (the bound in the
Ketch-TSD interface, section Core accesses). An answer that comes after the
request has fallen, or while the core sees the APB reset, raises no
acknowledge, so no stale acknowledge is left behind for the next access. The
answer must still come before the core can see the next request, or it would
raise the acknowledge of that one. The APB domain raises the request of its
first new access no earlier than the fifth ``pclk`` edge after ``presetn``
rises, at least 4 x 20 = 80 ns after the rise, and the core's synchronizer
shows it one ``clk`` edge after it arrives at the earliest. The reset must
therefore last at least::

   23.4 + 20 x 7.8125 - 7.8125 - 4 x 20 = 171.9 - 80 = 91.9 ns

plus the setup time, which 100 ns covers with 8.1 ns to spare. The only path
delay in this sum is that of ``presetn`` to the core's synchronizer, which the
constraints bound. An acknowledge raised before the core saw the APB reset
falls one ``clk`` cycle after the request synchronizer does, at most about
60 ns after ``presetn`` falls with every path at its constrained bound, long
before the APB domain samples it again.

Crossings
~~~~~~~~~

.. list-table:: Crossings between ``pclk`` and ``clk``
   :header-rows: 1

   * - Data
     - Direction
     - Scheme
   * - Settings bundle (``CTRL``, ``ACTIVE``, ``PERIOD``, ``SHIFT``, ``THRESHOLD``, ``FREQ``)
     - APB to core
     - Held data under a four-phase handshake
   * - Replica and accumulator accesses, ``CORE_ACTIVE`` read
     - both
     - Held address, data and direction under a four-phase handshake, ``apb_pready`` low until the acknowledge
   * - ``WINDOW_COUNT``, ``DROP_COUNT``, ``PERIOD_COUNT``
     - core to APB
     - Gray-coded counts
   * - ``PERIOD_DONE``, ``WINDOW_DONE``
     - core to APB
     - Toggles (events at least four ``clk`` cycles apart)
   * - ``WINDOW_DROPPED``
     - core to APB
     - Raised in the APB domain on a change of the synchronized ``DROP_COUNT`` (a drop can come in every ``clk`` cycle)
   * - ``BUSY``
     - core to APB
     - Two-flop synchronizer
   * - Core reset state, APB reset state
     - both
     - Two-flop synchronizer of the receiving clock, asserting and releasing at its edges

The data registers of the handshakes have no reset. The APB side loads the
settings word or the memory request only while no request is out, at the
same edge at which it raises the request, and the word then stays as it is
until the acknowledge has come and gone. A reset of the sending domain
during a transfer therefore cannot clear an address or data word that the
other domain is still using.

The core sees an APB reset two or three ``clk`` cycles late and may take the
request in flight until then, up to 23.4 ns after ``presetn`` falls (see
Resets), while the APB domain's request and acknowledge synchronizer are
cleared at once. Two rules keep the word whole over that time:

- The load stays closed from the moment the APB domain enters reset until
  the first ``pclk`` edge after it has left reset. The settings are then
  loaded and sent again at the fourth ``pclk`` edge after ``presetn`` rises,
  long after the core has stopped taking.
- The load reads the request from a copy that the reset clears only at a
  ``pclk`` edge. While a request is out, no reset can therefore raise the
  enable of the load's clock gate between edges, which could load part of a
  word or cut the clock gate's pulse while the core takes it. The request
  that goes to the core falls at once, so that no request is raised at an
  edge at which the reset may have cut the load.

Between clock edges the reset can change the enable only while no request is
out. A load cut there leaves a word that nobody takes and that is loaded
again before the next request: the reset marks the settings to be sent
again, and every memory request loads its own word. A settings set or a
memory request is thus taken whole or not at all. A replica write cut by an
APB reset either completes with the words that were sent or does not
happen, and no other word changes.

The response of a memory access is loaded at the core's answer, which needs a
taken request, and the APB side uses it only on the synchronized acknowledge
of that request. It does not change in between, because a new answer needs a
new request. A core reset can cut the load of an answer, but it also clears
the acknowledge, and the APB domain samples the ``rst_n`` pin itself, so it
sees the core reset no later than any change of the acknowledge that the
reset causes and then ignores the acknowledge.

``STATUS.SETTINGS_PENDING`` is the settings' own state (a write not yet sent,
or a request out) or the core reset as the APB domain sees it. The core
reset is part of it because the APB domain marks the settings to be sent
again only at the next ``pclk`` edge, and a read taken at that edge would
otherwise show the core in reset with no settings pending.

``WINDOW_DONE`` and ``PERIOD_DONE`` are one-cycle pulses of the sequencer's
last step for a window. They come closest when a window with an empty working
active set is taken right after another window ends. The sequencer then
spends one cycle ending the first window, one while the capture unit frees
its half, one taking the waiting window and one finding no stage to run, so
the next pulse follows four cycles (31.25 ns) after the first.
``PERIOD_DONE`` comes at the same rate when ``PERIOD`` is 0 or 1. A third
pulse needs a newly captured window, at least 2,048 beats later. Revision B
has the same sequencer steps and the same spacing.

A toggle carries every event if each of its levels lasts longer than one
``pclk`` period plus the setup time of the synchronizer's first flop. Even if
one edge of the toggle reached the synchronizer after the full 7.8125 ns that
the crossing constraints allow and the next edge with no delay, a level would
last 31.25 - 7.8125 = 23.4 ns. This holds for a ``pclk`` period of up to 23 ns
with a setup time well below 0.4 ns, and gives the upper end of the period
range in the Ketch-TSD interface, section Ports. The lower end, 20 ns, is the
one that the reset release order and the minimum reset length (see Resets) assume.

A window start that finds both halves busy is a drop, and this can happen on
every beat, so up to three drops can fall between two ``pclk`` edges. Two of
them would flip a toggle back before it is sampled. ``WINDOW_DROPPED`` is
therefore raised in the APB domain whenever the synchronized ``DROP_COUNT``
differs from its value one ``pclk`` cycle earlier. The Gray code changes one
bit per drop, and the crossing constraints make each change reach its
synchronizer within one ``clk`` period, before the next change can leave.
Every ``pclk`` sample is then a value that the count held, and it has advanced
by the number of drops since the previous sample. A change would be missed
only if a multiple of 2^16 drops fell between two samples.

Event receivers, and the comparison of the drop count with its previous
value, follow their inputs without raising an event while the APB domain
sees the core in reset and for three ``pclk`` cycles after an APB reset. A
reset of one domain alone returns its toggles and counts to 0, and this must
not look like an event on the other side. For a core reset the toggles and
counts are therefore reset after the APB domain has seen it (see Resets).

A core access is refused with ``apb_pslverr`` while the core is in reset, and
so is one that is waiting when the core reset asserts. A replica write to a
transmitter in the working active set is refused too, because the working set
is only updated at a period start and the core could otherwise mix old and
new chips within a period. ``CORE_ACTIVE`` lets the host read that
set. Revision B takes up the frequency words at a period start for the same
reason.

Scan and clock gating
---------------------

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - Clocks
     - ``scan_en``
     - ``test_mode``
   * - ``func``
     - ``clk`` 7.8125 ns, ``pclk`` 20 ns
     - 0
     - 0
   * - ``shift``
     - both at 40 ns (25 MHz)
     - 1
     - 1

Full scan uses mux-D flops in 32 chains, split by clock domain. The flops are
swapped for scan flops after the floorplan, and the chains are stitched by
location after a first global placement. With about 24,600 flops (estimate) a
chain holds about 770 flops, and one load takes about 31 us at 25 MHz. In
test mode the reset synchronizers are bypassed and the clock gates are open.

Clock gates are instantiated through the wrapper ``ketch_clock_gate`` on the
kit's latch-based gating cell, with ``test_enable`` on its scan input. We gate
large register groups whose load enable is known a cycle ahead, chiefly the
engines' hold registers, which load once per group of 2,048 cycles
(6,912 flops at 128 engines). A gate sits earlier in the clock tree than its
registers, so its enable must come from a register and has less of the cycle
than a data input.

Port budgets
------------

Port delays are taken from the mean clock arrival at the port registers. The
budget left inside the block at the slow corner is:

.. list-table:: Port budgets
   :header-rows: 1

   * - Interface
     - Outside delay
     - Inside budget
     - Design
   * - Sample stream (``s_axis``)
     - 5.08 ns
     - 7.8125 - 5.08 - 0.234 = 2.50 ns
     - registers at the west pins, ``s_axis_tready`` from a register with no logic after it
   * - Report stream (``m_axis``)
     - 3.5 ns
     - 7.8125 - 3.5 - 0.234 = 4.08 ns
     - registered both ways, ``m_axis_tready`` steers only the output slice
   * - APB
     - 8 ns
     - 20 - 8 - 0.6 = 11.4 ns
     - registered both ways in the ``pclk`` domain

Size
----

The cell counts below are estimates from the architecture. Trial synthesis
replaces them, and the outline is fixed from the frozen base netlist. A scan
flop with reset is about 65 um2 in the kit (63.5 to 69 um2). The remaining
cells average about 11 um2 (estimate).

.. list-table:: Size by unit at 128 engines (estimate)
   :header-rows: 1

   * - Unit
     - Flops
     - Cells
     - Area (mm2)
   * - Correlator array
     - 18,100
     - 64,000
     - 1.69
   * - Power and accumulation
     - 1,200
     - 14,000
     - 0.22
   * - Ordering
     - 1,800
     - 9,000
     - 0.20
   * - Cancellation
     - 1,400
     - 6,000
     - 0.14
   * - Capture
     - 600
     - 3,000
     - 0.07
   * - Control
     - 1,500
     - 9,000
     - 0.18
   * - Total
     - 24,600
     - 105,000
     - 2.50

An engine holds 140 flops in two 27-bit accumulators, two 27-bit hold
registers and a 32-bit shift register position. At 128 engines that is 17,920
flops, and the chip tree and pass control add about 180. The correlator scales
with L, so at 64 engines it would hold about 9,100 flops and at 32 about
4,700.

Floorplan
---------

Outline
~~~~~~~

We define utilization as standard-cell area over core area less macro area.
Each macro is 784.48 x 191.34 um = 0.150 mm2, so the 13 macros take
1.9513 mm2. The outline was fixed at RTL freeze from the base netlist at 64
lag engines, the accepted count that comes nearest the estimate of 105,000
cells (trial synthesis gave 71,739 cells at 32 engines, 90,904 at 64 and
128,500 at 128). Synthesis gives 1.657 mm2 of cells, and the 19,742 flops add
14.6 um2 each as scan flops, 1.946 mm2 in all. At 57%::

   core = 1.9513 + 1.946 / 0.57 = 5.365 mm2

At 1.5:1 this is taken as 500 rows of 5,913 sites, a core of
2,838.24 x 1,890.00 um (5.364 mm2). The die adds one row and ten sites on
each side for the pins:

.. list-table:: Outline at RTL freeze
   :header-rows: 1

   * - Item
     - Value
   * - Core
     - 2,838.24 x 1,890.00 um
   * - Die
     - 2,847.84 x 1,897.56 um
   * - Aspect ratio
     - 1.50
   * - Die area
     - 5.404 mm2 (within 7 mm2)
   * - Utilization of the base netlist with scan flops
     - 57%

Revision B adds about 8% of logic in the same core. Its trial synthesis gave
100,014 cells, which place at 62.5%, in line with the 62% of the Ketch-TSD
block implementation specification.

Regions
~~~~~~~

.. code-block:: text

   north +-----------------+--------[replica]--------+--------------+---------+
         | cap0 |ch| cap2  |  engine row 0 ->        | acc0         |         |
         |      |  |       |                         | ch0  sq0     |         |
         |      |  |       |  <- engine row 1        | acc1 / acc2  | control |
   west  |  sample pins,   |                         | ch1  sq1     | tracker | east
   pins  |  capture and    |  engine row 2 ->        | acc3 / acc4  | report  | pins
         |  cancellation   |                         | ch2  sq2     | APB     |
         | cap1 |ch| cap3  |  <- engine row 3        | acc5 / acc6  | CDC     |
         |      |  |       |                         | ch3  sq3     |         |
   south +-----------------+--clk, resets, scan------+-acc7---------+---------+

- **Capture strip (west).** The four capture macros are turned upright (R90 or
  R270) in two columns that face each other across a logic channel of
  150 um, so the strip is 2 x 191.34 + 150 = 533 um wide. Each column has one
  macro at the north edge and one at the south edge, which takes
  2 x 784.48 = 1,569 um of the 1,890 um height. The gap of about 320 um at
  mid-height holds the sample pins, the input registers, the exit of the read
  stream and, with the channel, the capture and cancellation logic.
- **Engine array (centre).** Four rows of L/4 engines. The shift register
  snakes from engine 0 at the north-west corner east along row 0, back along
  row 1 and so on. Row k drains east into squaring unit k. The replica macro
  sits on the north edge over the array with its pins facing south, and the
  chip broadcast tree starts under it.
- **Accumulator strip (east of the array, one macro wide).** Four bank pairs
  stacked north to south. Bank 2k faces bank 2k + 1 across channel k, which holds unit k's read-modify-write logic, and squaring unit k
  sits at the channel's west mouth, level with engine row k. At the frozen
  core height of 1,890 um the four pairs still fit one column, with channels
  of (1,890 - 4 x 382.68) / 4 = 89 um.
- **Control zone (east edge).** Tracker, sequencer, report FIFO, APB slave and
  crossings, 360 um wide, reached through the channels' east mouths.
  Each channel carries its lane's tap bus (about 95 bits) east on Metal3 and
  Metal5, which have about 210 tracks each across 89 um.

The channels beside the macros get partial placement blockages of about 40 to
50% density, halos and routing derates from the start, not full blockages. A
full blockage in the capture channel would leave about 36 of a north macro's
64 data outputs more than 340 um from a free site. The read registers are
placed at their pins by script.

Densities by region
~~~~~~~~~~~~~~~~~~~

At 57% overall the regions do not fill evenly. The capture and cancellation
logic goes into the capture strip so that the middle of the core is not
crowded, and no area is held empty for the derotator.

The plan's figures below were estimated at 128 engines in a
3.10 x 2.05 mm core. At the frozen 64 engines the placed base design (the
placement record at 64 engines) gave 46.5% in the capture strip, 63.9% in the
engine array, 37.1% in the accumulator strip and 64.0% in the control zone,
59.6% over the core, once placement had added its buffers. The accumulator
strip holds less logic than planned because the squaring units sit at the
channel mouths on the engine side.

.. list-table:: Planned density by region (estimate at 128 engines, 3.10 x 2.05 mm core)
   :header-rows: 1

   * - Region
     - Area less macros (mm2)
     - Cells (mm2)
     - Density A
     - Density B
   * - Capture strip (capture, cancellation)
     - 0.49
     - 0.21
     - 43%
     - 43%
   * - Accumulator strip (power and accumulation)
     - 0.41
     - 0.22
     - 54%
     - 54%
   * - Engine array and control zone (correlator, ordering, control, derotator)
     - 3.50
     - 2.07 (A), 2.27 (B)
     - 59%
     - 65%
   * - Core
     - 4.40
     - 2.50 (A), 2.70 (B)
     - 57%
     - 61%

The floorplan report gives these densities at each placement, with the
distance from each ``A_DOUT`` pin to its read register. The check
``scripts/check_floorplan.py`` holds the placed design to the outline,
utilization, pin sides, macro orientations, keep-outs and routing layers.

Pins
~~~~

The sample stream pins are on the west edge in the capture strip's mid-height
gap. Report and APB pins are on the east edge at the control zone. Clocks,
resets and the test pins are on the south edge, with the clock root at its
middle. Pins are placed by script.

Power grid
----------

Metal1 rails follow the rows. TopMetal1 straps of 5 um at a pitch of
50.4 um per net run north to south over the whole core, are the block's
supply pins, and feed the rails through via stacks at every crossing.
TopMetal2 is left to the chip. Signals use Metal1 to Metal5.

Metal5 carries the macro grids. The macros placed R0 or MX have their Metal4
supply pins running north to south, and Metal5 straps running east to west
over each of them cross every pin piece. The capture macros are turned
upright, so their Metal4 supply pins run east to west. They get Metal5 straps
running north to south over each macro instead. Every macro strap lies under
TopMetal1 straps of its own net and is tied up to them. The grid check must
show every macro supply pin connected.

The core has no Metal5 straps. The first routed layout had east-west Metal5
straps tied down to the rails, and each strap then stacked vias on Metal2 to
Metal4 along its whole length. No vertical route could cross those stacks,
and global routing overflowed by about 72,000 tracks (the first routing
record). Fed from TopMetal1 alone, a rail is never more than about 25 um from
a feed, and the drop stays well inside the budget below.

The 3% limit of the Ketch-TSD block implementation specification is the
block's own static drop, measured from its TopMetal1 pins at the workload's
activity. We size the grid for about 2% (24 mV at 1.2 V), which leaves a
margin for the difference between the estimated and the real activity. The
chip's own drop to the block's pins is outside this budget.

A rough estimate shows that the static drop does not set the grid. We take
about 120 mW (estimate), dominated by the clock load of about 24,600 flops
at 128 MHz, which is about 100 mA per rail, or 23 nA/um2 over the 4.4 mm2 of
standard-cell area. Taking twice that in the engine array, a rail serving a
3.78 um row carries about 0.17 uA/um, and a 0.44 um Metal1 rail has
0.31 ohm/um. Fed at every crossing with a TopMetal1 strap of pitch p, its
largest drop is::

   0.17 uA/um x 0.31 ohm/um x p^2 / 8 = 0.07 mV at p = 100 um

The via stack at each crossing then carries about 17 uA. The drop therefore
stays far below 1% at any practical pitch. The strap widths and via counts are set
by the kit's DC current density limits and by the macro connections, and the
pitch by the tracks that the straps take from the signal routing. The
sign-off's static drop at the workload's activity replaces this estimate.

Revision B
----------

Revision B inserts the derotator (``u_derot``) between ``rotate_in_q`` and
``rotate_out_q`` of the capture read path. It multiplies each sample by the
phase of its window index and the transmitter's frequency word, so the
samples in the shift register now depend on the transmitter. The register is
therefore primed before every pass, with the phase accumulator preloaded to
(2,048 - (L - 1)) times the frequency word, because the priming reads start at
that index. Priming only once per stage would leave L - 1 positions rotated
for the previous transmitter. For a 1 kHz difference in offset this is an
amplitude error of about 8% on engine L - 1, and the result would depend on
the pass order.

During cancellation the rebuilt contribution passes through the same
multiplier with the opposite rotation before it is subtracted. The frequency
words are taken up at a period start like the other settings.

Revision B keeps the outline, the pins, the macro placement and the register
map. Its logic, about 8% more, goes between the capture exit and engine 0 in
the engine array, and that region then runs at about 65%. Revision A keeps the two
pipeline registers of the rotation slot, and its ``FREQ`` registers read 0.

Design review
-------------

The plan was reviewed before the design work, the reset, crossing and
register access design again afterwards, and the function of release 1.0
once more. The Ketch-TSD design review lists each finding with its failing
case and the test or run that covers it. The corrections made here are:

- priming at every pass in revision B, with the phase preloaded (O1, L1)
- only 32, 64 or 128 lag engines (O2, L3)
- core accesses refused at once while the core is in reset (L2)
- settings and the active set taken up at a period start (L4)
- counts as Gray codes and events as toggles (L5), with ``WINDOW_DROPPED``
  raised from a change of the synchronized drop count, because drops can come
  in consecutive cycles (R1)
- capture and cancellation logic in the capture strip, densities by region
  (B1)
- a macro grid for the upright capture macros (B2)
- a macro clock advance of about 1.0 ns and hold repair at both corners (B3)
- the grid sized for about 2% from the block's TopMetal1 pins (B4)
- partial channel blockages and read registers at the pins (B5)
- replica writes refused for the working active set, readable as
  ``CORE_ACTIVE`` (C1)
- settings resent after either reset (C2)
- the core reset synchronized on assertion (C3)
- crossing data registers without reset (C4)
- event receivers reloaded without an event around a reset (C5)
- a fall of ``ENABLE`` kept until the window being processed ends, so that the
  period is abandoned and the waiting window discarded even if ``ENABLE``
  returns first (R2)
