Dipper-PEP specification
========================

Dipper-PEP is the photon event processor of an MKID spectrometer readout
chip. It takes the tone phases of four feedlines, finds photon pulses in
them, fits each pulse's energy with the pixel's optimal filter and sends one
64-bit event per pulse to the host-link block. One chip serves 512 pixels,
128 tones on each of four lanes. Each lane's channelizer board sends one
16-bit phase word per lane clock, tone by tone, so every tone is sampled at
781 kS/s (one sample per 1.28 us frame).

The block is built in IHP SG13G2 as the top level ``dipper_pep`` with four
copies of the hardened partition ``pep_lane`` (``u_lane0`` to ``u_lane3``).
Ports, registers, the ring protocol and the outcome of every conflict are
given in the interface description. This document gives the behaviour and
the arithmetic. The Python reference model (``model/pep_model.py``) follows
it bit for bit.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Reaches
   * - ``core_clk``
     - 8.695 ns (115 MHz)
     - chip pad
     - every level
   * - ``laneK_clk``
     - 10 ns (100 MHz)
     - forwarded with lane K's data, locked to the instrument reference,
       phase unknown
     - capture and elastic-buffer write side of ``u_laneK``
   * - ``ring_clk``
     - 50 ns (20 MHz)
     - chip pad
     - the five ring nodes

The lane clocks are asynchronous to the core clock, to the ring clock and to
each other. The functional mode holds ``scan_en`` and ``test_mode`` at 0.
The scan shift mode runs every clock pin at 25 MHz from the tester, with
``scan_en`` and ``test_mode`` at 1. Every flip-flop is a scan flip-flop, and
clock gates (``sg13g2_slgcp_1``) take their test enable from ``scan_en`` or
``test_mode``.

Resets
------

Each domain has its own active-low reset pin. Each level synchronizes the
resets that it uses itself.

.. list-table::
   :header-rows: 1

   * - Reset
     - Assertion
     - Release
     - Minimum low time
   * - ``core_rst_n``
     - two core edges after the pin falls
     - two core edges after the pin rises
     - 200 ns (four ring cycles)
   * - ``laneK_rst_n``
     - at once in the lane domain, two core edges later in the core domain
     - two edges of each clock after the pin rises
     - 40 ns (four lane cycles)
   * - ``ring_rst_n``
     - at once in the ring domain, two core edges later in the core domain
     - two edges of each clock after the pin rises
     - 200 ns (four ring cycles)

In the core domain a reset is asserted and released on clock edges, because
core registers drive SRAM pins and a reset that changed them between edges
could corrupt a row that the reset must keep. Lane and ring registers take
their reset at once, and none that a reset clears reaches an SRAM pin. The
elastic buffer's words, which the core side reads directly, have no reset
for that reason. In ``test_mode`` every synchronizer is bypassed and the pins
drive the resets directly.

Every crossing resets as a unit. Each side's reset is synchronized into the
other domain, and the OR of the two clears both ends of the crossing (both
pointers, both synchronizer chains and the flags of an elastic buffer, or
both ends of a handshake). While either side is in reset nothing is accepted
and nothing is counted. The ring end of each ring-to-core handshake takes a
core reset through a synchronizer of its own and acts on it only at ring
edges, because ring registers that the core reset does not clear sample the
handshake's busy flag. It is held from at most three ring cycles after
``core_rst_n`` falls until two or three ring cycles after it rises, and
refuses every write that needs the core domain in that time. The core end
is already in reset two core edges after the fall, so a request that the
ring end took on one of the three ring edges before the fall or the two
after it may never have crossed. The ring end keeps that request's word
and passes it across again as soon as the core side is back, ahead of any
other request. Such a write is applied after the reset and counted in
``MEM_WRITES`` after the reset. It may also have been applied before the
reset, with the same data. A write taken earlier is applied before the
reset. A write reported done is therefore always applied, and a refused
one changes nothing.

.. list-table:: What a reset of one domain alone does
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - core
     - Clears every core pipeline, slot descriptor, ready queue, fitter,
       event queue and counter of both levels, ``RING_REFUSED`` of every
       node, and the core copy of the configuration. The ring side then
       sends the whole configuration again, so each enabled lane sweeps its
       pixel state and the deskew aligns the lanes again. SRAM contents are
       kept. A write to ``SNAPSHOT``, ``MEM_DATA_HI`` or ``PIXEL_DATA``
       that a node took in the last five ring edges before its ring end
       was held is applied after the reset.
   * - lane K
     - Flushes lane K's elastic buffer and takes the lane out of the aligned
       set. Its capturing windows are aborted, and its ``OVERFLOWS`` count
       is cleared. After the release the lane sweeps and rejoins the set
       while the other lanes run on.
   * - ring
     - Returns every ring-side register to its reset value, and with it the
       core copy, so every lane is disabled. A memory write or snapshot that
       has not been applied is cancelled.

A reset must stay low for at least its minimum low time, which covers the
synchronizer of the slowest clock that it reaches. The first word of a lane
is taken into the set only after the sweep (128 core cycles) that follows a
core or lane reset. The ring accepts a packet whose header arrives at the
third rising edge of ``ring_clk`` after ``ring_rst_n`` rises, or later. A
byte that arrives earlier is ignored. At power-up the pixel state is
undefined, and the host must write every pixel's baseline and threshold
before it enables a lane.

Lane partition
--------------

Capture and elastic buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~

``lane_data`` and ``lane_frame`` are registered on the rising edge of
``lane_clk``. A 64-word by 17-bit elastic buffer carries each word and its
frame mark into the core clock, with 7-bit Gray-coded write and read
pointers through two-flop synchronizers. The core side reads the word at
the head directly, and only once the synchronized write pointer covers it.
A word that finds the buffer full is dropped and counted in ``OVERFLOWS``.
The lane side counts overflows in a 16-bit Gray-coded counter, which the
core side synchronizes.

The depth follows from the deskew. In steady state the earliest lane holds
up to 12 words of board skew plus about 8 of synchronizer latency and pops
in flight. A boundary hold for a joining lane (below) adds at most 18 words
(20 core cycles at 100 MHz in), so the earliest lane holds about 38 words at
worst. A lane in ``AT_FRAME`` holds at most 40 core cycles, or 35 words.

Deskew handshake
~~~~~~~~~~~~~~~~

The core side of each partition is in one of five states.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - State
     - Behaviour
   * - ``OFF``
     - The lane is disabled or a reset holds it. Words are discarded
       without being counted. Pixel-state writes from the ring are applied
       only in this state.
   * - ``SWEEP``
     - Entered when the lane is enabled and no reset holds it. Writes the
       dynamic fields of all 128 pixel-state entries to their cleared
       values, one entry a cycle, and discards words.
   * - ``HUNT``
     - Discards words until the head of the buffer is a frame mark, then
       goes to ``AT_FRAME``. The first word after a stop of the lane's
       clock (below) is discarded whatever its mark.
   * - ``AT_FRAME``
     - Holds the mark at the head. A pop with ``dsk_tone`` 0 takes the mark
       as tone 0 of frame ``dsk_frame_index`` and the lane goes to ``RUN``.
       After 40 cycles in this state without such a pop the buffer is
       flushed, mark and all, and the lane goes back to ``HUNT``. No mark is
       lost by the flush, because the next one is 128 words behind the
       dropped one. Without the flush the lane would keep up to 35 words of
       backlog and report its next mark too late for the pairing window.
       The lane is flushed back to ``HUNT`` in the same way when its clock
       stops.
   * - ``RUN``
     - Each pop takes one word, with the tone and frame index that the pop
       carries, into the trigger pipeline.

``dsk_lane_up`` is high in ``RUN``, ``dsk_joining`` in ``HUNT`` and
``AT_FRAME``, ``dsk_at_frame`` in ``AT_FRAME``, and ``dsk_avail`` when at
least 4 words are buffered. Four words cover the pops in flight, because a
pop reaches the partition four cycles after the ``dsk_avail`` that allowed
it left.

A lane leaves ``RUN`` for ``OFF`` when it is disabled or reset, and for
``SWEEP`` on one of these faults:

* alignment error: a popped word whose frame mark differs from
  (``dsk_tone`` = 0), or a pop that finds the buffer empty. Counted in
  ``ALIGN_ERRORS``, but only if no lane or core reset reaches the core side
  within the next three cycles, because such a reset clears the lane side's
  write pointer at once and is seen by the core side two or three cycles
  later.
* dropout: the lane's clock has stopped and fewer than 4 words are
  buffered. Counted in ``DROPOUTS``. The rule does not wait for an empty
  buffer, because a lane whose clock stops with 1 to 3 words left would
  otherwise hold ``dsk_avail`` low and stall every lane.

A lane's clock counts as stopped in every cycle that ends 16 or more
consecutive core cycles without a change of the synchronized write pointer,
whatever the number of words buffered. A lane in ``RUN`` therefore drops out
in the first cycle in which its clock counts as stopped and fewer than 4
words are buffered. Because the count runs while the set still pops the
lane's last words, lanes whose clocks stop within a few cycles of each other
drop out together, and the earliest lane's buffer stays within its depth.
The first word that a lane writes after its clock starts again was sampled
before the stop, and the words sent during the stop are missing behind it.
Outside ``RUN`` that word is discarded, by the flush of ``OFF`` or
``SWEEP`` or by ``HUNT``, so the lane rejoins on a frame mark sent after the
restart. A lane in ``RUN`` whose clock starts again before it has dropped
out takes that word, and the gap behind it then counts as an alignment
error.

A reset reaches the core side of a lane two or three core cycles after its
pin falls, and in that time the buffer's pointers may already have been
cleared on the lane side. When a lane reset reaches the core domain, every
word of that lane still in the trigger pipeline is therefore cancelled
before its write-back, so no word popped while the reset was crossing ever
updates the pixel state. A core reset clears the pipeline in the same way.

Whenever a lane leaves ``RUN`` its capturing windows are aborted. Because
every exit from ``RUN`` passes through ``SWEEP`` before the lane can rejoin,
no last sample or holdoff of the old run survives into the next one, and the
first word of each tone after a sweep never fires.

Trigger pipeline
~~~~~~~~~~~~~~~~

The pipeline takes one word per core cycle. For each word it reads the
tone's pixel state on port A of the two pixel-state macros, computes the
rules below and writes the state back on port B four or five cycles later.
Consecutive words of one tone are at least 128 cycles apart, so a read never
meets the write of the same tone.

.. list-table:: Pixel state, per tone
   :header-rows: 1

   * - Field
     - Width
     - Meaning
     - Cleared by the sweep
   * - ``baseline``
     - s24 (16.8 fixed point)
     - running baseline of the phase
     - no
   * - ``threshold``
     - s16
     - trigger threshold on the baseline-subtracted phase
     - no
   * - ``last``
     - s16
     - previous phase word
     - no
   * - ``last_valid``
     - 1
     - ``last`` holds a word of the current run
     - yes
   * - ``since``
     - u6
     - words of this tone since its last ``fire``, held at 63
     - set to 63
   * - ``dropped``
     - 1
     - the last ``fire`` of this tone was dropped
     - yes

The 64 bits of the two macros hold exactly these fields. Which windows of a
tone are capturing is not kept in the pixel state. The slot manager finds
them by comparing the tone with its descriptors, so a reset can leave no
stale slot reference in the SRAM.

The lane's configuration supplies ``shift`` (baseline time constant, 1 to
15), ``slope_threshold`` (s16) and ``holdoff_length`` (u6). For a word
``p`` (s16) of tone ``t`` the pipeline computes, with ``>>>`` an arithmetic
shift right and ``sat16`` saturation to the signed 16-bit range:

.. code-block:: text

   x      = sat16(p - (baseline >>> 8))
   x0     = sat16(last - (baseline >>> 8))
   slope  = p - last                                  (17 bits)
   quiet  = since >= holdoff_length
   armed  = last_valid and quiet
   fire   = armed and x > threshold and slope > slope_threshold

   since'    = 0                  if fire
               min(since + 1, 63) otherwise
   dropped'  = 1 if fire and the trigger is dropped, 0 if fire and it is
               not, dropped otherwise
   baseline' = baseline + (((p << 8) - baseline) >>> shift)
                                  if not fire and quiet and no window of
                                  the tone is capturing before this word
               baseline           otherwise             (25-bit intermediate)
   last'       = p
   last_valid' = 1

A ``fire`` therefore blocks the next ``holdoff_length`` words of its tone.
A shift of 0 in the configuration register is taken as 1. Because the
baseline is frozen while a tone captures, every sample of a window is
subtracted from the same baseline.

Slot manager
~~~~~~~~~~~~

The partition has 16 window slots, each with a descriptor in flip-flops
(state, tone, trigger frame index, fill count, retrigger flag, offset,
partner slot) and 24 samples of 16 bits in the window macro. Slot ``s``
occupies macro words ``{s, w}`` for ``w`` = 0 to 11, and word ``w`` holds
sample ``2w`` in bits 15:0 and sample ``2w+1`` in bits 31:16.

For each word the slot manager first appends ``x`` to every window of the
tone that is still capturing before this word, as sample ``fill`` with a
16-bit masked write, and increments ``fill``. A window whose sample 23 is
written is complete, and it enters the ready queue once its last write has
reached the macro.

If ``fire`` is set the trigger is then handled as follows.

* With two windows capturing before this word, the trigger is a third window
  on one tone and is dropped.
* With no free slot the trigger is dropped.
* Otherwise the lowest-numbered free slot is taken. Samples 0 (``x0``) and 1
  (``x``) are written as one 32-bit word, ``fill`` becomes 2, and the
  descriptor records the tone and the word's frame index (the trigger frame
  index). If one window was capturing before this word, the new window is a
  retrigger with the offset ``d = F - 1``, where ``F`` is the fill count of
  that window before this word, and that window records the new slot as its
  partner. If no window was capturing but ``dropped`` is set and ``since``
  is at most 21, the dropped pulse's window would still be capturing, so the
  new window is a retrigger with ``d = since + 1`` and no partner. The top
  then fits it alone and flags it. ``d`` lies between 1 and 22.

Every ``fire`` counts in ``TRIGGERS``. A ``fire`` with a window capturing
before the word, or with a dropped pulse's window still capturing, counts in
``RETRIGGERS``. A dropped trigger counts in
``PULSES_DROPPED``. A word makes at most two window writes, because a
trigger's own write is a single 32-bit word and a tone with two windows
capturing takes no new slot. A write queue of 8 entries absorbs the second
write. The queue cannot overflow, because at most 8 tones can have two
windows capturing at once.

When a lane leaves ``RUN`` every capturing window is aborted. Aborted
windows enter the ready queue in slot order, marked aborted, and each counts
in ``PULSES_DROPPED``. The ready queue holds 16 slots in order of
completion, so a first pulse is always served before its retrigger.

.. list-table:: Slot states
   :header-rows: 1

   * - State
     - Entered when
     - Left when
   * - free
     - reset, or ``slot_free`` for a taken slot
     - a trigger takes it
   * - capturing
     - a trigger takes it
     - sample 23 is written, or the window is aborted
   * - ready
     - it enters the ready queue
     - ``win_take`` removes it from the queue head
   * - taken
     - ``win_take``
     - ``slot_free`` names it

A ``slot_free`` for a slot that is not taken, and a ``win_take`` with an
empty queue, are ignored.

Slot read port
~~~~~~~~~~~~~~

The top reads a window as 12 words of 32 bits on port A of the window
macro. A request registered at the partition's input on edge ``n`` returns
its word on ``slot_rd_data`` after edge ``n + 2``, and the data stays there
until the next request's word replaces it.

Lane counters
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Counter
     - Counts
   * - ``WORDS``
     - words popped in ``RUN``, including the join
   * - ``FRAMES``
     - frame marks popped in ``RUN``, including the join
   * - ``TRIGGERS``
     - ``fire`` events
   * - ``RETRIGGERS``
     - ``fire`` events with a window capturing before the word, or with a
       dropped pulse's window still capturing, kept or dropped
   * - ``PULSES_DROPPED``
     - dropped triggers and aborted windows
   * - ``OVERFLOWS``
     - words dropped at a full elastic buffer (16 bits)
   * - ``ALIGN_ERRORS``
     - alignment errors
   * - ``DROPOUTS``
     - dropouts

Every counter is 32 bits wide unless stated and wraps. A counter does not
count while its domain or the other side of its crossing is in reset.
Windows aborted by a lane reset count like any other aborted window.

Top
---

Deskew
~~~~~~

The deskew keeps the set of aligned lanes and issues ``dsk_pop`` to all four
partitions with the tone and frame index of the word that each pop takes.
Only lanes in ``RUN`` pop, so every lane in the set leaves with the same
frame index. All rules below use the partitions' outputs as registered at
the top. A lane is *ready to join* when its ``dsk_joining``,
``dsk_at_frame`` and ``dsk_avail`` are all high.

With no lane in the set the deskew aligns:

1. It waits until some joining lane is ready to join, and opens a pairing
   window of 20 cycles.
2. As soon as every joining lane is ready to join, or at the end of the
   window if they all are then, it issues a pop with tone 0 and the next
   frame index. Every lane in ``AT_FRAME`` joins on it.
3. Otherwise the attempt fails and counts in ``ALIGN_FAILS``. The deskew
   waits 48 cycles, by which time every partition has dropped its mark, and
   starts again at step 1. After two failed attempts in a row it starts the
   set with the lanes that are ready to join.

All marks of one frame lie within 12 lane words (13.8 core cycles) of each
other, so a window of 20 cycles pairs them, and a lane that found its mark
first in a failed window finds the next mark in step with the others.

While the set runs, a pop is issued in every cycle in which every lane in
the set asserts ``dsk_avail``. A lane that joined is counted as a member for
8 cycles before its ``dsk_lane_up`` is seen, so its ``dsk_avail`` paces the
pops from its join. At each frame boundary (the next pop would take tone 0)
the deskew holds the pops, if a lane is joining, until every joining lane is
ready to join, for at most 20 cycles. It then issues the tone-0 pop, which
joins every lane in ``AT_FRAME``. If a joining lane was not ready, the
attempt counts in ``ALIGN_FAILS`` and the next boundary is not held, so the
backlog of the running lanes drains before the next attempt. The set is
empty again when no member asserts ``dsk_lane_up`` and no join is pending.

The frame index is 20 bits. It is 0 for the first frame after a core reset
and counts every frame of the set, so a realignment continues the count.

Arbiter
~~~~~~~

The arbiter serves the four ready queues round robin. In each cycle it
grants at most one window. A window is granted when these hold:

* its lane's head is valid and was not taken in the last 4 cycles (the
  head's update takes that long to arrive),
* no fitter is reading that partition,
* a fitter is free (the lowest-numbered free fitter takes it),
* for a retrigger window, no other retrigger job started in the last 7
  cycles, and the first pulse's energy is not still being computed.

An aborted window needs no fitter. The arbiter takes it, frees its slot and
counts it in ``WINDOWS_ABORTED``. For an aborted retrigger window it first
waits while its partner's energy is still being computed, and then drops any
energy filed for it. Aborted windows enter the ready queue in slot order, so
an aborted retrigger window can come before its aborted partner, whose job
never runs.

Fitters
~~~~~~~

The top is built with one fitter (``N_FITTERS`` = 1, where the RTL accepts
1 to 3). A fitter holds two 16 x 16 multiply-accumulate units and a
two-sample template scaler. A job streams
its window's 12 words, two samples a cycle, one sample on each unit,
against the pixel's 24 coefficients. The coefficients ``c_0`` to ``c_23``
(s16) come from the six coefficient macros at address ``{lane, tone}``
(macro ``m`` bits ``16k+15:16k`` hold ``c_{4m+k}``), read once at the start
of the job. Lane templates ``tau_0`` to ``tau_63`` (s16) come from the
template macro at address ``{lane, w}`` (bits ``16k+15:16k`` hold
``tau_{4w+k}``).

For window samples ``x_0`` to ``x_23``:

.. code-block:: text

   isolated window:   y_i = x_i
   retrigger window:  y_i = sat16(x_i - ((g * tau_{i+d}) >>> 7))
                      where g is the partner's filed scale (below)
   acc    = sum over i of c_i * y_i                   (exact, 40 bits)
   energy = acc >>> 15                                (s24)
   g      = energy >>> 8                              (s16, filed for a partner)

Because ``|acc|`` is at most 24 x 2^30, the energy lies within 20 bits and
``g`` within 13, so neither needs saturation. With the template normalized to
a peak of 2^15, the energy is the pulse's peak phase and ``sum c_i tau_i``
is 2^30.

The job of a first window with a partner, a retrigger window included, files
``g`` under the partner's slot and releases its own slot at once. A
retrigger job whose partner's ``g`` was filed uses it and clears the entry.
A retrigger job whose partner was aborted or dropped finds no entry, uses
``y_i = x_i`` and sets the *partner dropped* flag. This happens when the
first pulse's trigger was dropped (see the slot manager). The *saturated*
flag is set when any ``y_i`` saturated. A sample that saturated at capture
is not flagged. ``tau_{i+d}`` has an index of at most ``23 + 22 = 45``.

A retrigger job copies the 6 or 7 template words that it needs into its
fitter during its first 7 cycles, and no other retrigger job starts within 7
cycles of it, so template reads never collide.

A job's length counts from 1 in the cycle in which its grant is registered
to the cycle in which its last product is registered in a
multiply-accumulate unit. An isolated job takes at most 16 cycles: 4 for the
window fetch (request leg, macro access, partition output register, return
leg) and 12 for the stream. A retrigger job takes the same, since the
template scaling runs ahead of the stream. A piled-up pair takes at most 32
cycles over both jobs. Two single-product units alone would need 36 cycles
for the 72 products of a pair, which is why each fitter has the scaler.

The fitter count was chosen by trial synthesis against the estimate of
17,000 cells for the top's own logic. With two fitters the top came to
23,966 cells (run record *Top placement timing*), and with one it comes to
16,772 (size check of the top's sign-off run at commit ``5a0a837``, run
record *Sign-off from a clean checkout*). One fitter holds the stated rate.
The four lanes bring 1.02 M pulses/s at 2,000 counts/s per pixel, and at
16 cycles each they need 16.3 M of the 115 M core cycles/s, or 14%. A
piled-up pair takes 32 cycles for its two pulses, which is the same 16
cycles per pulse.

Event queue and formatter
~~~~~~~~~~~~~~~~~~~~~~~~~

Fitter results are merged into a 256-entry queue in the event macro, which
is read by the formatter. The macro makes one access per cycle, and a write
from the merge goes before a read. A result that finds the queue full is
dropped and counted in ``EVENTS_DROPPED``. Results that fitters deliver in one
cycle enter the queue in fitter order. A fitter delivers at most one result
in 12 cycles and the merge buffer passes one result a cycle, so two entries
(four with three fitters) are enough. With the stream stalled, the queue and
the formatter's two-word skid buffer hold 258 results before one is dropped.

.. list-table:: Event word
   :header-rows: 1

   * - Bits
     - Field
   * - 63:62
     - lane
   * - 61:55
     - tone
   * - 54:35
     - trigger frame index
   * - 34:11
     - energy (s24)
   * - 10
     - retrigger
   * - 9
     - partner dropped
   * - 8
     - saturated
   * - 7
     - drop before
   * - 6:0
     - zero

The order of events is the order in which their jobs end. Events of
different pixels can leave in any order relative to their trigger times.

The *drop before* bit marks the place in the stream where results were
lost. The result at the head of the merge buffer leaves the buffer in every
cycle in which the buffer holds one, and is either written into the queue or
dropped, never both in one cycle. A mark register (``drop_mark_q``) is set by
a drop and cleared by a write, and each word takes the register's value into
bit 7 as it is written. Bit 7 is therefore 1 in the first word written after
one or more results were dropped since the previous write, and 0 in every
other word. A core reset clears the register together with the queue, so a
drop that no write follows before the reset leaves no mark. The rule gives
these outcomes:

* A drop in one cycle and a write in the next give the mark to that word.
* Several drops and then a write give a single mark, on that word, while
  ``EVENTS_DROPPED`` counts every drop.
* With two fitters delivering in one cycle (``N_FITTERS`` of 2 or 3) and
  the queue one entry from full, the first result is written, with bit 7
  set only if an earlier drop is still unmarked, and the second is dropped.
  The next word written carries the mark.

Words leave the queue in the order in which they entered it, so the lost
results lie between a marked word and the word before it in the stream.

Release 2.1 adds the *drop before* bit as a metal-only change, made with
spare cells on the release 2.0 layout. In release 2.0 bits 7:0 are zero.
Fields, event order, cycle counts, counters, ports and pins are the same in
both releases.

Fitter statistics
~~~~~~~~~~~~~~~~~

The top counts isolated and retrigger jobs and keeps the longest isolated
job, the longest retrigger job and the longest pair (a retrigger job plus
its partner's job), in cycles.

Configuration
~~~~~~~~~~~~~

Processing is *disabled* when every lane is out of the set and not joining,
no lane shows a ready window, and every fitter and the arbiter are idle.
Coefficient and template writes are applied only in that state, and refused
otherwise. A lane's pixel-state writes are applied only while that lane is
in ``OFF``. A refused write counts in ``MEM_REFUSED`` of its node, so it
never meets a fitter's or the pipeline's access.

Throughput
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - words per lane
     - 100 M/s against 115 M core cycles/s (13% spare)
   * - pulses per lane at 2,000 counts/s per pixel
     - 256,000/s
   * - slot occupancy, pulses spread evenly
     - 28.2 us from trigger to sample 23, plus wait and fit, 7.3 of 16
       slots on average
   * - fitter load, one fitter
     - 1.02 M pulses/s x 16 cycles = 16.3 M cycles/s against 115 M cycles/s
       (14%)
   * - isolated job
     - at most 16 cycles
   * - piled-up pair
     - at most 32 cycles over both jobs
   * - event stream
     - one word a core cycle while the host link is ready, less one cycle for
       each result written into the queue

The requirement of 2,000 counts/s on every pixel at once without drops is
missed, because a lane has only 16 window slots (one 16-word page each of
the 256-word window macro). They hold the rate for pulses spread evenly,
with each pixel's phase staggered across the 500 us period and a small
random jitter, where at most 8 windows are in use at once and the
``workload`` run offers 2,133 counts/s with none dropped. Photon arrivals
are random, and then the slots run out. With independent random phases
about 11% of lanes need more than 16 windows at some point in the period,
and Poisson arrivals on 16 slots lose about 0.2% of pulses
(``model/throughput.py``, seed 2000, 20,000 lanes per case, with 32 cycles
allowed for the wait and the fit). The bench's ``stress`` run, one period
long, drops 1.515% of the triggers on its lane of random phases and none
on its lane of Poisson arrivals (``bench_stress_random_drop_pct`` and
``bench_stress_poisson_drop_pct`` of every sign-off configuration). A
pulse that finds no free slot is dropped and counted in
``PULSES_DROPPED``.

Floorplan
---------

The outline is a rectangle with its northeast quarter notched out for the
host-link block. ``u_lane1`` sits in the southwest corner, ``u_lane2`` and
``u_lane3`` are stacked above it on the west edge, and ``u_lane0`` (mirrored
about the vertical axis) sits in the southeast corner. Plain channels
between partitions are at most 30 um wide. The top's own logic fills the
region between the partitions and the notch: the south arm between
``u_lane1`` and ``u_lane0``, the bay above ``u_lane0`` under the notch, and
the strip beside ``u_lane2`` and ``u_lane3``. The longest fetch legs (to
``u_lane3`` and ``u_lane0``) are about 1.5 mm. ``evt_*``, ``ring_*`` and
``core_clk`` are on the notch's inner edges. Lanes 2 and 3 enter on the west
edge beside their partitions. Lanes 0 and 1 enter on the south edge beside
their partitions' lane corners.

Macros and partitions are placed in R0, MX, MY or R180 only. A 90-degree
rotation would turn the Metal5, TopMetal1 and TopMetal2 directions, so that
a partition's TopMetal1 straps would no longer cross the top's TopMetal2
straps. Every SRAM has all its signal pins on one long edge (372 on the
256x32 two-port macro), and each is oriented so that this edge faces logic
and never a core edge.

Inside the partition data flows west to east. Capture and the elastic buffer
sit at the lane pins on the west edge near the south end. The pixel-state
macros lie along the north edge (R0) and the south edge (MX) with their pins
facing the trigger pipeline between them. The window macro sits at the east
end near the interface pins, which are on the east edge.

The top's macros are arranged for the fitter. Each job copies a 384-bit
coefficient set from all six coefficient macros at once and then multiplies
32 bits of it in each of 12 cycles, so the six macros stand close together.
They form three face-to-face pairs (MX under R0) with one channel of logic
between the two pin edges of each pair, in a column on the arm's east side
and at the bay's east end. From the foot of the arm up, the column holds the
first coefficient pair, the template macro (MX) facing the event macro (R0),
and the second coefficient pair, which stops a 60 um channel short of the
notch, whose edge carries the event stream's pins. The third pair stands at
the east end of the bay, level with the second, which leaves 690 um of rows
between their pin edges under the notch.

Window words enter from the partitions' slot read ports on the arm's west
side (``u_lane1`` to ``u_lane3``) and its east side (``u_lane0``). Each
coefficient macro's read data is registered in its pair's face channel, and
the fitter copies the set into its own registers. That copy moves down by
one pair after each pair phase, so the multiply-accumulate units always
take its lowest 32 bits and no select reaches across the six macros.
Template words come from the template's read registers in the middle of
the arm, and results go to the event macro beside them. The formatter's
output registers stand under the notch's edge beside the ``evt_data`` and
``evt_valid`` pins. Registers that take a memory's read data directly are
placed in the row in front of the pin that drives them before global
placement, and so are the event stream's output registers beside their
pins. Both are released after the first legal placement.
The rest of the fitter, the arbiter, the deskew and the ring registers are
placed by timing in the arm, the bay and the strip.

.. image:: images/dipper_pep_floorplan.png
   :width: 700
   :alt: placed top with its partitions, the coefficient pairs in the arm and the bay, and the template and event macros between the arm's pairs

The picture shows the placed top of commit ``9198db8``, drawn by ``make
doc-pictures``.

This arrangement is the top's layout revision 2, which both speed grades
use. Release 1.0 (revision 1) kept the template and event macros at the top
of the arm and the third pair at the west end of the bay, 0.4 mm above the
arm's upper pair, and its placer pulled the read registers towards their
loads. The table gives the cause of each of its tightest path classes that
revision 2 removes. With the template and event macros at the foot of the
arm instead, the first pair's channel could leave only westwards, and
global routing overflowed there (run record *Speed grade 126.5 MHz*).

.. list-table:: Tightest top classes of release 1.0 and revision 2
   :header-rows: 1

   * - Class (release 1.0 endpoint)
     - Cause in release 1.0
     - Revision 2
   * - multiply-accumulate (``coefficient_pair_q``, +0.144 ns at
       8.695 ns)
     - ``phase_q`` drove the pair select about 1.2 mm east to
       ``coefficient_q`` beside the bay pair's read registers, and the pair
       came back, 3.9 mm in all
     - the copy shifts down a pair a cycle and the pair in use is its
       lowest 32 bits, so each bit moves one step in a cycle
   * - SRAM access (coefficient ``data_q``, +0.329 ns)
     - read registers up to 0.9 mm from the pin after the 6.77 ns access
     - read registers in the row in front of their pin
   * - other (arbiter ``head_slot_q`` into the coefficient address,
       +0.755 ns)
     - 1.8 mm down the central column to the address register and back
     - the address register drives six macros that stand together
   * - bay macros
     - two coefficient macros 0.4 mm above and beside the other four
     - the second and third pairs level, with the fitter's rows between
       their pin edges

At 7.905 ns the signed-off layout keeps +0.426 ns on the multiply-accumulate
class (now the multiplier itself), +0.519 ns on the coefficient reads and
+0.456 ns on the other class (run record *Timing closure by path class at
126.5 MHz*).

.. list-table:: Sizes
   :header-rows: 1

   * - Item
     - Figure
   * - 256x32 two-port macro
     - 702.83 x 136.97 um (96,268 um2), three per partition
   * - 512x64, 64x64 and 256x64 single-port macros
     - 784.48 um wide, 191.34, 64.36 and 118.78 um high
   * - partition macros
     - 288,800 um2
   * - top macros
     - 1,044,300 um2 (six coefficient, one template, one event macro)

The partition's utilization is its cells and macros over its core, and it
starts at 52%. The top's utilization is its own cells and macros over the
notched core less the partition outlines and the channels between them, and
it starts at 50%. Both outlines were derived from the first full synthesis
and are fixed at RTL freeze, as follows.

.. list-table:: Outlines at RTL freeze
   :header-rows: 1

   * - Level
     - Die
     - Core
     - Utilization at the start
   * - ``pep_lane``
     - 1464.00 x 793.80 um
     - 1444.80 x 778.68 um, margins of 9.60 and 7.56 um
     - 51.6% (291,839 um2 of cells, 288,800 um2 of macros)
   * - ``dipper_pep``
     - 3936.00 x 2630.88 um, notched from (1968.00, 1315.44)
     - the die inset by 20.16 and 18.90 um
     - 50.0% (349,196 um2 of own cells, 1,044,284 um2 of own macros)

The RTL is frozen with these outlines. From then on an RTL change needs a
reason from a report, a review finding or a failing test, and it must fit
the fixed outline.

Partitions route signals on Metal1 to Metal5 and have their grid on Metal5
and TopMetal1. The top routes signals up to TopMetal1, and TopMetal2 is the
chip's power.

Clock structure
---------------

``core_clk`` enters at the notch's inner corner. The top builds a balanced
trunk to the four partitions' ``core_clk`` pins (each 1.3 to 1.5 mm away),
its own registers and its eight macros, and allows for the latency that the
partition's timing views give. After the tree, a buffer in front of each
partition's ``core_clk`` pin moves the partition about 0.1 ns later, and a
pin that the tree lands more than 0.05 ns ahead of the latest partition pin
gets one or more further buffers. The partition's own tree clocks its
memories about 0.2 ns ahead of its registers, so a buffer in front of each
memory's clock pins moves it about 0.1 ns later. Insertion delay must not exceed 5.1 ns and
skew must not exceed 0.8 ns over every core register and macro clock pin of
both levels, measured flat. Each lane clock reaches only its partition's
capture registers and the write side of the elastic buffer (about 1,150
sinks), with at most 2.7 ns of insertion delay and 0.5 ns of skew. The ring
clock reaches the five ring nodes.

The core clock runs at 8.695 ns (115 MHz) or 7.905 ns (126.5 MHz), the two
speed grades of the block. Both grades use the same layout, which is built
with the 7.905 ns constraints, and only the core clock differs between
them. The top's core reset, after its synchronizer and test bypass, reaches
about 4,700 registers across the arm, the bay and the strip. In revision 2
it has a buffer tree of its own, built by location after global placement
with a fan-out of at most 8, and kept from later repair. The repair had
grown it into chains of up to 45 buffers, which left its recovery checks
the tightest setup paths of the top.

Every crossing is bounded in both directions by a maximum data-path delay of
5.0 ns, which covers the two-flop synchronizers, the held data of the
handshakes and the elastic-buffer words. Across each Gray-coded pointer bus
the arrival spread between bits must not exceed 1.0 ns in the functional
mode, so that a synchronizer never samples a mix of two pointer values.

Timing targets are met at the slow corner (1.08 V, 125 C) with 5% on-chip
variation, and hold also at the fast corner. Setup uncertainty is 0.25 ns
on the core clock, 0.3 ns on the lane clocks and 1.5 ns on the ring clock,
and hold uncertainty is 50 ps.

Clock gates in the workload
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Registers that load on only some cycles take their clock through a clock
gate (``pep_clock_gate``). A gate's duty is the number of rising edges of
its gated clock over those of its clock. In the sustained window of the
workload (one pulse per pixel in 500 us, or 2,000 counts/s per pixel, with
every clock at its nominal period) no gate may exceed the bound of its row
in the table below. Each bound is the duty that the gate's work needs at
115 MHz, where the core-clock gates have their higher duty, with a margin of
about 30%, or less where the lane clock fixes the rate. The needed duty is
given in parentheses in the last column. At 2,000 counts/s a pixel's next pulse
falls within the 30.7 us of a 24-sample window for about 6% of pulses, so
retrigger jobs are taken as at most 12% of all jobs.

Gates are named by their instance path below the top, where ``*`` stands
for any part of one instance name. Every gate must match exactly one row,
and every name in the table at least one gate. ``make gate-activity``
counts the edges of every gate in the workload and checks them against the
table.

.. list-table:: Clock gate bounds in the workload
   :header-rows: 1
   :widths: 38 22 8 32

   * - Gates
     - Opened by
     - Bound
     - Derivation
   * - ``u_lane*.u_buffer.g_entry[*].u_gate``
     - a lane word written into the entry
     - 2%
     - Each of the 64 entries takes every 64th lane word (1.6%).
   * - ``u_lane*.u_trigger.u_stage*_gate``,
       ``u_lane*.u_trigger.u_write_gate``,
       ``u_lane*.u_counters.g_counter[8].u_counter.u_gate``
     - a word popped in ``RUN``, its pixel-state write-back and its count
       in ``WORDS``
     - 90%
     - Words arrive at 100 M/s against 115 M core cycles/s (87%).
   * - ``u_lane*.u_counters.g_counter[7].u_counter.u_gate``
     - a count in ``FRAMES``
     - 1%
     - One frame mark in 128 words (0.68%).
   * - ``u_lane*.u_counters.g_counter[4].u_counter.u_gate``,
       ``u_lane*.u_counters.g_counter[5].u_counter.u_gate``,
       ``u_lane*.u_counters.g_counter[6].u_counter.u_gate``,
       ``u_lane*.u_slots.u_queue_gate``
     - a count in ``PULSES_DROPPED``, ``RETRIGGERS`` or ``TRIGGERS``, or a
       window entering the ready queue
     - 0.3%
     - At most once per pulse, at 256,000 pulses/s per lane (0.22%).
   * - ``u_lane*.u_counters.g_counter[0].u_counter.u_gate``,
       ``u_lane*.u_counters.g_counter[1].u_counter.u_gate``,
       ``u_lane*.u_counters.g_counter[2].u_counter.u_gate``,
       ``u_lane*.u_counters.g_counter[3].u_counter.u_gate``
     - a pixel-state write or refusal, a dropout or an alignment error
     - 0.1%
     - None of these occurs in the sustained window.
   * - ``u_lane*.u_registers.u_ring_gate``,
       ``u_lane*.u_registers.u_config_gate``,
       ``u_lane*.u_registers.u_ring_refused.u_gate``,
       ``u_lane*.u_registers.u_snapshot.u_bank_gate``,
       ``u_lane*.u_registers.u_bridge.u_*_hold_gate``,
       ``u_regs.u_bridge.u_*_hold_gate``,
       ``u_regs.u_snapshot.u_bank_gate``
     - a ring write, its request to the core domain or a snapshot
     - 0.1%
     - The host sends no ring packet in the sustained window.
   * - ``u_lane*.u_slots.g_slot[*].u_gate``
     - a window's trigger, its 22 appended samples, and its ready, take
       and free steps
     - 1%
     - 26 cycles per window, whose slot is held for at least the 28.2 us
       from trigger to sample 23, or 3,240 core cycles (0.80%).
   * - ``u_lane*.u_window.u_port_gate``,
       ``u_lane*.u_slots.u_write_a_gate``
     - a write into the window macro
     - 7%
     - 23 writes per window (the trigger's 32-bit word and 22 appended
       samples) at 256,000 windows/s per lane (5.1%).
   * - ``u_lane*.u_slots.u_write_b_gate``
     - the second write of a word whose tone has two windows
     - 0.8%
     - At most 23 per retrigger window, for at most 12% of windows
       (0.61%).
   * - ``u_lane*.u_window.g_entry[*].u_gate``
     - a window write queued behind a second write
     - 0.8%
     - The 8 entries take the queued writes in turn, at most an eighth of
       the window writes (0.64%).
   * - ``u_lane*.u_window.u_read_gate``,
       ``u_fitters.g_window[*].u_window_gate``
     - a window word read for a fitter, and its arrival at the top
     - 3.5%
     - 12 words per window at 256,000 windows/s per lane (2.7%).
   * - ``u_fitters.g_fitter[*].u_engine.u_active_gate``
     - a job from its grant to its result
     - 22%
     - 19 cycles per job at 1.02 M jobs/s (16.9%).
   * - ``u_fitters.g_fitter[*].u_engine.u_coefficient_gate``
     - the coefficient copy and its 12 pair shifts
     - 15%
     - 13 cycles per job (11.6%).
   * - ``u_fitters.g_fitter[*].u_engine.u_job_gate``,
       ``u_fitters.u_coef_store.g_macro[*].u_capture_gate``,
       ``u_fitters.u_stats.g_counter[*].u_count_gate``
     - a job's start, its coefficient read and its count
     - 1.2%
     - One cycle per job (0.89%).
   * - ``u_events.g_merge[*].u_gate``,
       ``u_events.u_data_gate``,
       ``u_events.u_sent_gate``,
       ``u_events.u_dropped_gate``
     - a result entering the merge buffer, its word read from the event
       macro, and its count in ``EVENTS_SENT`` or ``EVENTS_DROPPED``
     - 1.2%
     - One cycle per result, at 1.02 M results/s (0.89%).
   * - ``u_events.u_skid_front_gate``,
       ``u_events.u_skid_back_gate``
     - a word held while the host link is not ready
     - 2.4%
     - A word enters and leaves the skid buffer at most once, two loads
       per event (1.8%).
   * - ``u_fitters.u_template_store.u_capture_gate``,
       ``u_fitters.g_fitter[*].u_engine.g_queue[*].u_template_gate``
     - the template words of a retrigger job
     - 1%
     - At most 7 cycles per retrigger job, for at most 12% of jobs
       (0.75%).
   * - ``u_fitters.u_energy_table.g_lane[*].u_flags_gate``
     - a grant to the lane, or an energy filed for it
     - 0.6%
     - At most two cycles per window at 256,000 windows/s per lane
       (0.45%).
   * - ``u_fitters.u_energy_table.g_lane[*].g_slot[*].u_entry_gate``
     - a first window's energy filed for its partner
     - 0.05%
     - At most once in the 3,240 core cycles that a retrigger window
       holds its slot (0.03%).

Power grid
----------

Partitions have Metal1 rails, Metal5 straps (which also cross their SRAMs'
Metal4 supply pins) and TopMetal1 straps, which are the partition's supply
pins. The top adds its own Metal5 and TopMetal1 straps in its regions, and
TopMetal2 straps, the chip's power, across everything. The chip grid joins at
the TopMetal2 strap ends on the outline. The static IR-drop limit of 3% per
rail is shared as 1.0% in the partition and 2.0% at the top, because the two
drops add. Current density in the grid must stay within the DC limits of the
technology LEF.

Compact outline
---------------

The block is built on two outlines from the same netlists. The standard
outline is the one above (releases 1.0 to 3.0). The compact outline, of
release 4.0, puts the same design on a die at least 20% smaller at the
partition and 15% smaller at the top, for a cheaper chip. Clocks, modes,
ports, pin order along each edge, the 20 macros, the grid layers and every
timing and power target are the same on both. ``make OUTLINE=compact``
builds it under ``build/compact``.

.. list-table:: Outlines
   :header-rows: 1

   * - Level
     - Standard
     - Compact
   * - ``pep_lane`` die
     - 1464.00 x 793.80 um (1,162,124 um2)
     - 975.84 x 952.56 um (929,546 um2, 80.0%)
   * - ``pep_lane`` core
     - 1444.80 x 778.68 um
     - 956.64 x 937.44 um, margins of 9.60 and 7.56 um
   * - ``pep_lane`` utilization at the start
     - 51.6%
     - 64.9% (52.6% of the core outside the macros' halos)
   * - ``dipper_pep`` die
     - 3936.00 x 2630.88 um (10,355,144 um2)
     - 2937.60 x 2948.40 um (8,661,220 um2, 83.6%)
   * - notch
     - 1968.00 x 1315.44 um
     - 1468.80 x 1474.20 um
   * - ``dipper_pep`` own utilization at the start
     - 50.0%
     - 55.8%

Sizing
~~~~~~

The two outlines are derived together, because the partition's shape sets
the top's. The top keeps the standard arrangement of its partitions and
the column of coefficient pairs in the arm, for the reasons given under
Floorplan. Its height is then set twice. The west stack needs margin,
three partitions, two 26.46 um channels and margin, or 3 Hp + 90.72 um for
a partition height Hp. The southeast corner needs margin, ``u_lane0``, the
30.24 um clearance, the third coefficient pair (443.16 um with its face
channel), its 10 um halo and the notch's 18.90 um inset below the notch, or
Hp + 521.2 um for the half-height. The width is two partitions with their
margins and clearances and an arm that holds the 784.48 um column, or
2 A / Hp + 885.28 um for a partition of area A. With A fixed, the top's area
is smallest where the two heights are equal, at Hp = 951.7 um. At that
height a square-like partition of 976 x 952 um gives a top of about
8.36 mm2. A flatter partition of 1,120 x 830 um gives 8.45 mm2, and one of
1,440 x 645 um 8.78 mm2, just under the goal.

The compact partition is therefore 975.84 x 952.56 um on the placement
grid, 929,546 um2 against the goal of 929,699 um2. The top's height is
18.90 + 3 x 952.56 + 2 x 26.46 + 18.90 = 2948.40 um, and its southeast
corner needs 1473.76 um of the 1474.20 um half-height. The arm is 885.12 um
wide, the column and 100.64 um of rows between it and ``u_lane1``'s
interface edge, which makes the die 2937.60 um wide and 8,661,220 um2, 1.6%
under the goal. The floorplan stage fails when a macro or its halo reaches
into the notch.

Partition
~~~~~~~~~

The compact partition is 956.64 um wide inside, so a 702.83 um macro leaves
only 254 um beside it. In the standard arrangement the window macro would
then lie over most of the pixel-state macros' width, in the middle of the
trigger band. The compact partition stacks its three macros instead, all at
the same x and all with their pins on a band of logic:

.. list-table:: Compact partition, from south to north
   :header-rows: 1

   * - Row
     - y (um)
     - Contents
   * - pixel-state macro ``u_pixel_threshold`` (MX)
     - 7.56 to 144.53
     - pins facing north
   * - trigger band
     - 144.53 to 427.14
     - trigger pipeline, counters, ring registers
   * - pixel-state macro ``u_pixel_baseline`` (R0)
     - 427.14 to 564.11
     - pins facing south
   * - slot band
     - 564.11 to 805.14
     - slot manager, window port
   * - window macro (R0)
     - 805.14 to 942.11
     - pins facing south

Every word reads both halves of its tone's state, so the pixel-state pair
faces across the trigger band. The macros start 174.72 um from the west
edge, which leaves a 155 um column of rows for the capture logic and the
elastic buffer at the lane pins and a 79 um column on the east side for the
interface registers at the east pins. Metal1 to Metal4 are blocked over the
macros and Metal5 runs east and west, so every net between the trigger band
and the slot band passes the middle macro in one of these two columns.
Cells there are held to 70% density beside the middle macro and its halos,
because the elastic buffer otherwise filled the west column from end to end
and took the tracks that these nets need. The trigger band is the taller of
the two bands, so that the whole trigger pipeline, which reads and writes
both pixel-state macros every cycle, lies between their pins. With a
240 um trigger band a third of it was placed in the slot band, and the
routed wire was 12% longer (run record *Compact floorplans*). Pins are placed as in the
standard partition.

.. image:: images/pep_lane_compact_routed.png
   :width: 400
   :alt: routed compact partition with the three macros stacked, the trigger band between the pixel-state macros and the slot band under the window macro

Top
~~~

The compact top keeps the macro plan of the standard top, recomputed for its
size. The column on the arm's east side holds the first pair at its foot
(y 28.90 um), the template and event macros facing each other above it
(492.22 um) and the second pair (941.66 um), whose top is 60.48 um below
the notch. The third pair stands at the bay's east end above ``u_lane0`` at
1001.70 um, level with the second, and its halo ends 0.44 um below the
notch's inset. The rows between the column and the third pair are
181 um wide. The read registers of each memory and the event stream's
output registers are pinned in front of their pins as in the standard top.

.. image:: images/dipper_pep_compact_floorplan.png
   :width: 500
   :alt: placed compact top with its partitions, the coefficient column in the arm and the third pair above u_lane0

The pictures of the compact partition and top show the layouts of commit
``8ff5a80``, drawn by ``make OUTLINE=compact doc-pictures``.

Each partition's slot read data is registered in the top (``window_data_q``)
in the cycle after it leaves the partition's output register, and the
placer puts those registers near the partition. From the pin band of each
partition to its registers the routed compact top places 826, 223, 57 and
705 um (``u_lane0`` to ``u_lane3``, between centres), against 1,457, 808,
132 and 498 um on the standard outline. The longest legs are those to
``u_lane0`` across the arm and to ``u_lane3`` at the top of the stack.
Lanes 2 and 3 enter on the west edge beside their partitions, lanes 0 and 1
on the south edge, and the notch's edges carry the same pins in the same
order as on the standard outline, at 1,468.80 um and 1,474.20 um.

The channels between the stacked partitions are 26.46 um, as on the
standard outline. The grid keeps its layers and pitches (TopMetal1 straps
every 50 um and TopMetal2 straps every 60 um at the top, Metal5 and
TopMetal1 in the partition), and the chip grid joins at the TopMetal2 strap
ends: 48 VDD and 49 VSS straps, with their ends on the west edge, on the
east edge below the notch and on the notch's west edge above it. The core
clock's trunk, the buffers in front of the partitions' clock pins and the
core reset tree are built by the same stages as on the standard outline.
The compact partition's tree builder keeps each leaf within 100 um, as the
top's does, because one leaf reached across a memory there.

Scan
----

Every flip-flop is a scan flip-flop. Chains stay within one clock domain and
one level, hold at most 1,600 flip-flops, are stitched by location and never
end on a synchronizer's first stage. The partition has four chains (0 and 1
on ``core_clk``, 2 on ``lane_clk``, 3 on ``ring_clk``), and the top connects
them to ``scan_in[4K+i]`` and ``scan_out[4K+i]``. The top's own chains are
16 to 20 on ``core_clk`` and 21 on ``ring_clk``. ``scan_en`` has its own
buffer tree. Clock gates take ``scan_en`` or ``test_mode`` as their test
enable, so every register shifts in the scan shift mode.
