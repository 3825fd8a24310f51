Ketch-TSD interface
===================

Ketch-TSD takes a stream of complex baseband samples, captures one 2,048-sample
signature window per future-extension frame (FEF), and measures each enabled
transmitter of the single-frequency network in it. For each window it reports,
transmitter by transmitter in order of strength, the eight strongest taps of
the delay profile, and it integrates the delay profile of every enabled
transmitter over a programmed number of FEFs. This note gives what is seen at
the ports and registers, fully enough to verify the block from. The
arithmetic in the section on processing is bit-exact, and the reference model
follows it.

Revision A (``base``) and revision B (``derot``) have the same ports and
register map. Revision B adds the carrier-offset derotator, and its
differences are marked where they occur.

Ports
-----

All ports are synchronous to ``clk`` except the APB port and ``presetn``,
which are synchronous to ``pclk``. The two clocks are asynchronous.
``pclk`` runs without a stop at 50 MHz, with a period of 20 ns to 23 ns.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     -
     - Core clock, 128 MHz
   * - ``rst_n``
     - in
     - async
     - Core reset, active low
   * - ``pclk``
     - in
     -
     - APB clock, 50 MHz
   * - ``presetn``
     - in
     - async
     - APB reset, active low
   * - ``s_axis_tdata[31:0]``
     - in
     - clk
     - Sample: I in [15:0], Q in [31:16], two's complement
   * - ``s_axis_tvalid``
     - in
     - clk
     - Sample valid
   * - ``s_axis_tuser``
     - in
     - clk
     - FEF start, set on the first sample of a signature window
   * - ``s_axis_tready``
     - out
     - clk
     - Ready, from a register
   * - ``m_axis_tdata[63:0]``
     - out
     - clk
     - Report beat
   * - ``m_axis_tvalid``
     - out
     - clk
     - Report beat valid
   * - ``m_axis_tlast``
     - out
     - clk
     - Last beat of a pick
   * - ``m_axis_tready``
     - in
     - clk
     - Report ready
   * - ``apb_paddr[11:0]``
     - in
     - pclk
     - Byte address, bits [1:0] ignored
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - pclk
     - APB3 control
   * - ``apb_pwdata[31:0]``
     - in
     - pclk
     - Write data
   * - ``apb_prdata[31:0]``
     - out
     - pclk
     - Read data, valid with ``apb_pready``
   * - ``apb_pready``
     - out
     - pclk
     - Transfer done
   * - ``apb_pslverr``
     - out
     - pclk
     - Transfer refused, valid with ``apb_pready``
   * - ``scan_en``
     - in
     -
     - Scan shift enable, 0 in functional operation
   * - ``test_mode``
     - in
     -
     - Test mode, 0 in functional operation
   * - ``scan_in[31:0]``
     - in
     -
     - Scan chain inputs
   * - ``scan_out[31:0]``
     - out
     -
     - Scan chain outputs, 0 in functional operation

Every output is driven from a register, except ``scan_out`` in test mode.

Sample stream
-------------

A beat is transferred when ``s_axis_tvalid`` and ``s_axis_tready`` are both
high at a rising edge of ``clk``. ``s_axis_tready`` is 0 while the core
domain is in reset, and 1 at all other times, so the block never stalls the
demodulator. Beats may arrive in every cycle or with any gaps. The nominal
rate is 64/7 MS/s, one beat in 14 cycles.

A window starts with a beat that has ``s_axis_tuser`` = 1 while no window is
being captured. A dropped or ignored window is not captured, so a beat with
``s_axis_tuser`` = 1 inside its span starts a window again. The window is that beat (sample 0) and the next 2,047 beats.
``s_axis_tuser`` on a beat inside a window is ignored. Beats outside windows
are accepted and discarded.

When a window starts, one of three things happens:

- The window is captured into a free half of the capture buffer, if the core
  is enabled (``CTRL.ENABLE`` as last received by the core domain) and a
  free half exists.
- The window is dropped if the core is enabled and no half is free. This
  happens only when windows arrive faster than they are processed.
  ``DROP_COUNT`` increments and ``EVENTS.WINDOW_DROPPED`` is set.
- The window is ignored, and nothing is counted, if the core is not enabled
  or has not yet received the settings after its reset.

A captured window is processed once it is complete and the processing of
the window before it has finished, unless it is discarded (see Settings).
Windows are processed in the order they were captured. The buffer has two
halves, so one window can be captured while another is processed.

Processing
----------

Notation. ``x[n]``, n = 0 to 2,047, is the captured window, each sample a
pair of 16-bit signed integers (I, Q). ``c_t[m]`` is chip m of transmitter
t's signature, read from the replica store, with chip bit 0 meaning +1 and
chip bit 1 meaning -1. ``>>>`` is an arithmetic shift right. ``sat16(v)``
clamps v to [-32,768, 32,767]. ``L`` is the number of lag engines
(``LAG_ENGINES``, 32, 64 or 128); it changes timing only, never a result.

Settings
~~~~~~~~

The processing of a window uses the working settings: the active set, the
period length, the power shift, the detection threshold and, in revision B,
the 16 frequency words. They are copied from the values last received from
the APB registers ``ACTIVE``, ``PERIOD``, ``SHIFT``, ``THRESHOLD`` and
``FREQ0`` to ``FREQ15`` at the start of an accumulation period, that is, when
the processing of a window begins and no period is in progress. A period
then ends after ``PERIOD`` processed windows (a value of 0 counts as 1). When
it ends, ``PERIOD_COUNT`` increments, ``EVENTS.PERIOD_DONE`` is set and no
period is in progress, so the next window takes up the settings again. A
setting written in mid-period therefore takes effect at the next period.

While no period is in progress the working active set is empty.

A fall of ``CTRL.ENABLE``, as received by the core domain, while a period is
in progress is kept until the window being processed (if any) is finished,
even if ``ENABLE`` is set again before that. The period is then abandoned. It
is not counted, no ``PERIOD_DONE`` is raised, and the working active set
becomes empty. The window that is complete and waiting at that moment, if
any, is discarded. If the window being processed was the last of its period,
the period ends normally and is counted, and the waiting window is still
discarded.

While ``ENABLE`` is 0, every complete window is discarded. A window that
becomes complete after the abandon while ``ENABLE`` is 1 is processed and
starts a new period with the settings received by then. A discarded window is
neither processed nor reported, does not count in ``WINDOW_COUNT`` and raises
no event.

The settings cross as one set (see Settings registers), so a write of 0 to
``CTRL`` followed by a write of 1 may reach the core as 1 alone, and then
abandons nothing. To be sure of the abandon, the host waits for
``STATUS.SETTINGS_PENDING`` to fall before it sets ``ENABLE`` again.

Stages
~~~~~~

The window is processed in stages s = 0, 1, 2 and so on. R is the set of
remaining transmitters, initially the working active set. If R is empty, the
processing of the window ends at once.

1. For every transmitter t in R, in ascending order, one pass computes the
   cyclic correlation for the 512 delays d = 0 to 511::

      C_t[d] = sum over m = 0..2047 of y_t[(m + d) mod 2048] * c_t[m]

   where ``y_t = x`` in revision A. The I and Q parts are computed
   separately in 27-bit two's complement. The sum lies in [-2^26, 2^26],
   so it is exact except for +2^26 (every sample -32,768 against every
   chip -1), which wraps to -2^26 and gives the same power.

2. The power of each delay is::

      P_t[d] = min((I * I + Q * Q) >> SHIFT, 2^32 - 1)

   with I and Q the parts of ``C_t[d]``.

3. In stage 0 only, the power is integrated into the accumulators. In the
   first window of a period ``ACC[t][d] = P_t[d]``; in later windows of the
   period ``ACC[t][d] = min(ACC[t][d] + P_t[d], 2^32 - 1)``. Accumulators of
   transmitters outside the working active set are not changed.

4. The taps of a pass are its eight strongest delays, ranked by power, with
   the lower delay first where powers are equal. The strength of a pass is
   the sum of its eight tap powers (35 bits, no saturation).

5. The picked transmitter t* of the stage is the one of greatest strength,
   the lowest t where strengths are equal. If its strength is below
   ``THRESHOLD`` (compared as unsigned numbers), the processing of the window
   ends and nothing is reported for the stage.

6. Otherwise the pick is reported (eight beats, see the report stream) and
   t* is removed from R. If R is then empty, the processing of the window
   ends.

7. Otherwise t*'s contribution is cancelled from the window in place::

      S[n]  = sum over taps i = 0..7 of s_i[n] * C_i
      r[n]  = sat16((S[n] + 1024) >>> 11)
      x[n] <- sat16(x[n] - r[n])

   for every n, where ``C_i`` is the correlation (I and Q separately) of
   tap i at its delay ``d_i``, and ``s_i[n]`` is +1 or -1 as chip
   ``c_t*[(n - d_i) mod 2048]``. S is kept in 30 bits signed. It is exact
   except for +2^29 (eight taps of the wrapped -2^26 against chips of -1),
   which wraps to -2^29. Then stage s + 1 begins.

A window with k transmitters in R takes at most k stages, k(k + 1)/2 passes
and k - 1 cancellations (136 passes and 15 cancellations for 16).

Revision B: derotation
~~~~~~~~~~~~~~~~~~~~~~

In revision B the pass for transmitter t correlates the derotated window
``y_t[n] = rot(x[n], -phase_t(n))`` and the cancellation rotates the
rebuilt contribution back, ``x[n] <- sat16(x[n] - rot(r[n], +phase_t*(n)))``.
The phase of sample n is ``phase_t(n) = (n * FREQ[t]) mod 2^24`` with the
24-bit frequency word ``FREQ[t]``, and its angle is
``theta = 2 * pi * (p + 0.5) / 256`` with p the top eight bits of the phase.
Sine and cosine come from a 64-entry quarter-wave table::

   QW[i] = round(32767 * sin(2 * pi * (i + 0.5) / 256)),  i = 0..63
   sn(p) = QW[p mod 64]       for p in 0..63
           QW[63 - p mod 64]  for p in 64..127
           -QW[p mod 64]      for p in 128..191
           -QW[63 - p mod 64] for p in 192..255
   cs(p) = sn((p + 64) mod 256)

and the rotations, with ``rnd(v) = sat16((v + 2^14) >>> 15)``, are::

   rot(x, -phase) = ( rnd(xI * cs + xQ * sn), rnd(xQ * cs - xI * sn) )
   rot(r, +phase) = ( rnd(rI * cs - rQ * sn), rnd(rQ * cs + rI * sn) )

Report stream
-------------

Each pick is reported as eight beats, one for each tap in rank order
(strongest first), with ``m_axis_tlast`` on the eighth. A beat is
transferred when ``m_axis_tvalid`` and ``m_axis_tready`` are both high; a
beat once valid stays valid and unchanged until it is transferred.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [63:32]
     - Tap power ``P_t*[d]``
   * - [31:28]
     - Transmitter t*
   * - [27:24]
     - Stage s
   * - [23:21]
     - Tap rank, 0 (strongest) to 7
   * - [20:12]
     - Delay d
   * - [11:0]
     - Window number modulo 4,096 (windows captured since the core reset ended, the first being 0)

The reports of a window follow its stages in order, and all of a window's
beats come before the next window's. The report buffer holds 16 beats. At a
pick the processing waits until the buffer has room for all eight beats, so
a stalled report stream stops the processing only at a pick, never inside a
pass or a cancellation. A window that starts meanwhile is captured if a half
is free, or dropped.

Registers
---------

The register port is APB3 on ``pclk``. Addresses are byte addresses of
32-bit registers, and ``apb_paddr[1:0]`` is ignored. Every transfer takes at
least one wait state. A transfer starts on the registered ``apb_psel``, so
``apb_penable`` is not read; a compliant master holds it high by the time
``apb_pready`` rises. ``apb_pslverr`` is 1 for an unmapped address, a write
to a read-only register, and the refused accesses described below; a refused
access changes nothing. Reads of unmapped addresses return 0.

.. list-table::
   :header-rows: 1
   :widths: 9 18 8 11 54

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - see text
     - [31:16] 0x4B54, [15:8] ``LAG_ENGINES``, [7:0] revision (1 = A, 2 = B)
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [0] ``ENABLE``
   * - 0x008
     - ``ACTIVE``
     - RW
     - 0
     - [15:0] active transmitter set, bit t for transmitter t
   * - 0x00C
     - ``PERIOD``
     - RW
     - 1
     - [15:0] windows per accumulation period, 0 counts as 1
   * - 0x010
     - ``SHIFT``
     - RW
     - 0
     - [4:0] power shift
   * - 0x014
     - ``THRESHOLD``
     - RW
     - 0
     - [31:0] detection threshold on a pass strength
   * - 0x018
     - ``STATUS``
     - RO
     - see text
     - [0] ``CORE_RESET``, [1] ``SETTINGS_PENDING``, [2] ``BUSY``
   * - 0x01C
     - ``EVENTS``
     - RW1C
     - 0
     - [0] ``PERIOD_DONE``, [1] ``WINDOW_DROPPED``, [2] ``WINDOW_DONE``
   * - 0x020
     - ``WINDOW_COUNT``
     - RO
     - 0
     - [15:0] windows processed since the core reset ended
   * - 0x024
     - ``DROP_COUNT``
     - RO
     - 0
     - [15:0] windows dropped since the core reset ended
   * - 0x028
     - ``PERIOD_COUNT``
     - RO
     - 0
     - [15:0] periods completed since the core reset ended
   * - 0x02C
     - ``CORE_ACTIVE``
     - RO, core
     - 0
     - [15:0] working active set of the period in progress
   * - 0x040
     - ``REPLICA_ADDR``
     - RW
     - 0
     - [8:0] replica word address
   * - 0x044
     - ``REPLICA_DATA0``
     - RW, core on read
     - 0
     - [31:0] chips 0 to 31 of the word
   * - 0x048
     - ``REPLICA_DATA1``
     - RW, core on write
     - 0
     - [31:0] chips 32 to 63 of the word
   * - 0x050
     - ``ACC_ADDR``
     - RW
     - 0
     - [12:0] accumulator index, 512 t + d
   * - 0x054
     - ``ACC_DATA``
     - RO, core
     - 0
     - [31:0] ``ACC[t][d]``
   * - 0x080 to 0x0BC
     - ``FREQ0`` to ``FREQ15``
     - RW (B), reserved (A)
     - 0
     - [23:0] frequency word of transmitter t at 0x080 + 4 t

Register bits not listed read 0 and ignore writes. In revision A the
``FREQ`` registers are reserved. They read 0, and a write is ignored without
an error.

Settings registers
~~~~~~~~~~~~~~~~~~

``CTRL``, ``ACTIVE``, ``PERIOD``, ``SHIFT``, ``THRESHOLD`` and the ``FREQ``
registers are held in the APB domain and read back at once. After each
write to one of them, and after either reset ends, the whole set is sent to
the core domain. ``STATUS.SETTINGS_PENDING`` is 1 from such a write, or from
either reset, until the core holds the values sent. ``CTRL.ENABLE`` takes effect in the core
as soon as it arrives (for windows that start after that), the others at
the next period start. After its own reset the core accepts no window until
it has received the settings once. The core accepts windows that start
120 ns or more after ``rst_n`` rises.

Status, counts and events
~~~~~~~~~~~~~~~~~~~~~~~~~

``STATUS.CORE_RESET`` is 1 while the core domain is in reset, as seen from
the APB domain. ``STATUS.BUSY`` is 1 while a period is in progress or a
window is being processed. The three counts are kept in the core domain,
wrap at 2^16, and read as a consistent value at any time (they cross as
Gray codes).

``PERIOD_DONE`` is raised when a period ends, ``WINDOW_DROPPED`` when a
window is dropped and ``WINDOW_DONE`` when the processing of a window ends.
An event bit in ``EVENTS`` is set for every event, however close together
the events come, and stays set until the host writes 1 to it. An event is
never seen twice, so a bit that the host has cleared is set again only by a
new event. Drops can come in consecutive ``clk`` cycles. A burst of drops
sets ``WINDOW_DROPPED`` and steps ``DROP_COUNT`` by the number of drops, and
once ``WINDOW_DROPPED`` reads 1, ``DROP_COUNT`` already includes the drops
that set it. A reset of either domain raises no event.

Replica store
~~~~~~~~~~~~~

The replica store holds 16 signatures of 2,048 chips in 512 words of 64
chips. Word a holds chips 64 (a mod 32) to 64 (a mod 32) + 63 of
transmitter a / 32 (integer division), chip 64 (a mod 32) + b in bit b.

- A write to ``REPLICA_DATA0`` stores bits [31:0] of the next word in a
  holding register.
- A write to ``REPLICA_DATA1`` writes the word {``REPLICA_DATA1`` data,
  holding register} to address ``REPLICA_ADDR`` in the core domain, and then
  increments ``REPLICA_ADDR`` (modulo 512).
- A read of ``REPLICA_DATA0`` reads word ``REPLICA_ADDR`` in the core
  domain, returns bits [31:0] and keeps bits [63:32] for the next read of
  ``REPLICA_DATA1``.
- A read of ``REPLICA_DATA1`` returns the kept bits and increments
  ``REPLICA_ADDR``.

A replica write to a transmitter in the working active set of the period in
progress is refused with ``apb_pslverr``, because that signature is in use.
To change the signature of an enabled transmitter, the host clears its bit
in ``ACTIVE`` and waits for the next period, or clears ``CTRL.ENABLE`` and
waits for ``STATUS.BUSY`` to fall.

Accumulators
~~~~~~~~~~~~

A read of ``ACC_DATA`` returns ``ACC[t][d]`` for the index in ``ACC_ADDR``
and then increments ``ACC_ADDR`` (modulo 8,192). Accumulator contents are
unknown after power-up until a period's first window writes them.

Core accesses
~~~~~~~~~~~~~

Accesses marked "core" cross to the core domain by a four-phase handshake,
and ``apb_pready`` stays low until the core domain answers. The core
domain waits for a cycle in which the addressed memory is free, and the
block's own use of the memory comes first. It answers a replica access at
most 20 cycles of ``clk`` after it takes the request, and an accumulator
read at most 7 cycles after. A read of ``CORE_ACTIVE``, and a replica write
that is refused, are answered in the cycle in which the request is taken.
These bounds hold in both revisions and for every lag-engine count.

While ``STATUS.CORE_RESET`` is 1, a core access completes at once with
``apb_pslverr`` = 1. An access that is waiting for the core domain when the
core reset asserts completes the same way once ``STATUS.CORE_RESET`` is 1; a write then may or may not have
taken place, but no other word is changed.

Requests on one resource
------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Replica read and a pass or cancellation reading the store
     - The block's read comes first; the APB read waits and returns the stored word.
   * - Replica write and the processing
     - Refused if the transmitter is in the working active set, otherwise written in a free cycle; the word used by a later pass is the written one.
   * - Accumulator read and stage 0 writing the same index
     - The order is free: the read returns the value before or after that window's update, never a mixture.
   * - Accumulator read in a period's first window
     - Returns the previous value or the new one, as above.
   * - Report stall at a pick
     - The processing waits at the pick; passes and cancellations are never stalled.
   * - Window start with both halves busy
     - Dropped and counted (``DROP_COUNT``, ``EVENTS.WINDOW_DROPPED``); the window being processed is not affected.
   * - Settings written in mid-period
     - Read back at once and used from the next period start. A fall of ``CTRL.ENABLE`` differs. The core keeps it and abandons the period once the window being processed is finished, even if ``ENABLE`` is set again meanwhile (see Settings).
   * - Settings written during a core reset
     - Held in the APB domain and sent when the core reset ends.

Resets
------

The resets may be applied alone or together, in any order, and each must
stay low for at least 100 ns (five ``pclk`` cycles) with both clocks
running. That is long enough for the reset state of each domain to reach
the other and for every handshake between them to clear.

The APB domain enters reset as soon as ``presetn`` falls. The core domain
enters reset two ``clk`` cycles after ``rst_n`` falls, because its reset is
synchronized to ``clk`` on assertion as well as on release: the registers
that drive the SRAM macros then change only at clock edges, and a reset
never disturbs a memory access in mid-cycle. Each domain sees the other's
reset two or three cycles of its own clock after the other reset input
falls (``STATUS.CORE_RESET`` in the APB domain). Each domain leaves reset two
cycles of its own clock after its reset input rises, and ``s_axis_tready``
rises at the third ``clk`` edge after ``rst_n`` rises.

No port accepts a transfer while the logic behind it is in reset:
``s_axis_tready`` and ``m_axis_tvalid`` are 0 while the core domain is in
reset, and ``apb_pready`` is 0 while the APB domain is in reset. A transfer
that is presented in the first cycle after a reset input rises is accepted
once the domain has left reset (APB: the transfer is extended by wait
states).

Core reset alone (``rst_n``):

- The window being captured and the window being processed are lost, both
  capture halves become free, and the report buffer is emptied.
  ``m_axis_tvalid`` falls when the core domain enters reset, even in the
  middle of a pick.
- The counts, the working settings and the window number return to 0, and no
  period is in progress.
- The APB registers keep their values and read normally. ``STATUS.CORE_RESET``
  is 1 and core accesses are refused as described above. After the core
  reset ends the settings are sent to the core again, and the core accepts
  windows once they have arrived.
- The replica store and the accumulators keep their contents. A write in
  progress when the reset asserts may or may not take place, but no other
  word changes.
- No event is raised.

APB reset alone (``presetn``):

- The APB registers return to their reset values and ``EVENTS`` is cleared.
  A transfer in progress is abandoned without a response.
- After the APB reset ends, the settings (now the reset values, so
  ``ENABLE`` = 0) are sent to the core again.
- The core domain keeps running: the window being processed is finished, the
  counts keep their values and read normally afterwards, and events that
  occur during the APB reset, or before the fifth ``pclk`` edge after
  ``presetn`` rises, may not be recorded.
- A replica write that had already crossed to the core may or may not take
  place; no other word changes.

Test mode
---------

``scan_en`` and ``test_mode`` are 0 in functional operation. With
``test_mode`` = 1 the reset synchronizers are bypassed and the clock gates
are open. The scan chains (32, split by clock domain) run from
``scan_in[i]`` to ``scan_out[i]`` and are stitched in the layout.
