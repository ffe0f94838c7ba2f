Interface
=========

Dipper-PEP is seen by the chip through the ports of ``dipper_pep``. Inside
it, four copies of the hardened partition ``pep_lane`` (``u_lane0`` to
``u_lane3``) talk to the top logic through the partition ports listed
further down. Every time is given at the block pins. A bus is written
``name[msb:lsb]`` and every bus is little-endian.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 6 10 62

   * - Port
     - Dir
     - Clock
     - Function
   * - ``core_clk``
     - in
     - \-
     - Core clock, 115 MHz (8.695 ns)
   * - ``core_rst_n``
     - in
     - async
     - Core reset, active low
   * - ``laneK_clk`` (K = 0 to 3)
     - in
     - \-
     - Forwarded lane clock, 100 MHz, unknown phase
   * - ``laneK_rst_n``
     - in
     - async
     - Lane reset, active low
   * - ``laneK_data[15:0]``
     - in
     - ``laneK_clk``
     - Tone phase, signed two's complement, sampled on the rising edge
   * - ``laneK_frame``
     - in
     - ``laneK_clk``
     - High with tone 0 of each 128-word frame
   * - ``evt_data[63:0]``
     - out
     - ``core_clk``
     - Event word, valid while ``evt_valid`` is high
   * - ``evt_valid``
     - out
     - ``core_clk``
     - Event word present
   * - ``evt_ready``
     - in
     - ``core_clk``
     - Host link can take a word. A word transfers at a rising edge
       where ``evt_valid`` is high if ``evt_ready`` was high at the edge
       before (ready latency of one cycle, see *Event stream*)
   * - ``ring_clk``
     - in
     - \-
     - Control ring clock, 20 MHz (50 ns)
   * - ``ring_rst_n``
     - in
     - async
     - Ring reset, active low
   * - ``ring_din[7:0]``
     - in
     - ``ring_clk``
     - Ring byte from the host
   * - ``ring_dout[7:0]``
     - out
     - ``ring_clk``
     - Ring byte to the host
   * - ``scan_en``
     - in
     - \-
     - Scan shift enable, 0 in the functional mode
   * - ``test_mode``
     - in
     - \-
     - Test mode: bypasses the reset synchronizers, 0 in the functional mode
   * - ``scan_in[21:0]``
     - in
     - per chain
     - Scan chain inputs
   * - ``scan_out[21:0]``
     - out
     - per chain
     - Scan chain outputs

Scan chain ``4K + i`` (K = 0 to 3, i = 0 to 3) is chain ``i`` of ``u_laneK``.
Chains 16 to 20 are the top's core-clock chains and chain 21 is the top's
ring-clock chain.

.. list-table:: Partition scan chains
   :header-rows: 1

   * - Chain
     - Clock
   * - 0, 1
     - ``core_clk``
   * - 2
     - ``lane_clk``
   * - 3
     - ``ring_clk``

Partition ports
---------------

Every partition input is captured in a flip-flop next to its pin and every
partition output comes from a flip-flop, so each leg between the top and a
partition is one core cycle (register to register). The top likewise
registers what it sends and receives next to its own logic.

The cycle of each leg is split between the levels, and the partition's
share is the same in both speed grades, so that one partition layout serves
both. The partition keeps 2.445 ns after the 0.25 ns setup uncertainty for
its pin buffer and the flip-flop beside the pin. The top keeps the rest,
which its constraints give as the partition's port delay.

.. list-table:: Fetch-leg budgets (``dsk_*``, ``win_*`` and ``slot_*``)
   :header-rows: 1

   * - Grade
     - Core period
     - Top (port delay in the partition's constraints)
     - Partition, after uncertainty
   * - 115 MHz
     - 8.695 ns
     - 6.0 ns
     - 2.445 ns
   * - 126.5 MHz
     - 7.905 ns
     - 5.21 ns
     - 2.445 ns

In the scan shift mode the legs keep the 115 MHz budget of 6.0 ns at the
top in both grades. The sign-off of each level does not compare the two
sides, so flat timing of both levels checks that each leg's sum holds.

.. list-table::
   :header-rows: 1
   :widths: 24 6 10 60

   * - Port
     - Dir
     - Clock
     - Function
   * - ``core_clk``, ``core_rst_n``
     - in
     - \-
     - Core clock and the raw core reset
   * - ``lane_clk``, ``lane_rst_n``
     - in
     - \-
     - Lane clock and the raw lane reset
   * - ``lane_data[15:0]``, ``lane_frame``
     - in
     - ``lane_clk``
     - Lane word and frame mark
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - \-
     - Ring clock and the raw ring reset
   * - ``ring_din[7:0]``
     - in
     - ``ring_clk``
     - Ring byte from the previous node
   * - ``ring_dout[7:0]``
     - out
     - ``ring_clk``
     - Ring byte to the next node
   * - ``dsk_lane_up``
     - out
     - ``core_clk``
     - The lane is in the aligned set (state RUN)
   * - ``dsk_joining``
     - out
     - ``core_clk``
     - The lane is enabled and looking for a frame mark (HUNT or AT_FRAME)
   * - ``dsk_at_frame``
     - out
     - ``core_clk``
     - The head of the elastic buffer is a frame mark and the lane holds it
   * - ``dsk_avail``
     - out
     - ``core_clk``
     - At least 4 words are in the elastic buffer
   * - ``dsk_pop``
     - in
     - ``core_clk``
     - Take one word; a lane in RUN pops, a lane in AT_FRAME joins if
       ``dsk_tone`` is 0
   * - ``dsk_tone[6:0]``
     - in
     - ``core_clk``
     - Tone number of the word that this pop takes
   * - ``dsk_frame_index[19:0]``
     - in
     - ``core_clk``
     - Common frame index of the word that this pop takes
   * - ``win_valid``
     - out
     - ``core_clk``
     - A ready window is at the head of the ready queue
   * - ``win_slot[3:0]``
     - out
     - ``core_clk``
     - Its slot
   * - ``win_tone[6:0]``
     - out
     - ``core_clk``
     - Its tone
   * - ``win_frame[19:0]``
     - out
     - ``core_clk``
     - Frame index of its trigger sample (window sample 1)
   * - ``win_retrig``
     - out
     - ``core_clk``
     - It is a retrigger window
   * - ``win_offset[4:0]``
     - out
     - ``core_clk``
     - For a retrigger, samples from the partner's window start to its own
       (1 to 22)
   * - ``win_partner_valid``, ``win_partner[3:0]``
     - out
     - ``core_clk``
     - For a first window, the slot of its retrigger window
   * - ``win_aborted``
     - out
     - ``core_clk``
     - The window was aborted and holds no valid samples
   * - ``win_take``
     - in
     - ``core_clk``
     - Remove the head from the ready queue
   * - ``slot_rd_en``, ``slot_rd_addr[7:0]``
     - in
     - ``core_clk``
     - Window read, address ``{slot, word}``, word 0 to 11
   * - ``slot_rd_data[31:0]``
     - out
     - ``core_clk``
     - Read data, samples ``2w`` (bits 15:0) and ``2w+1`` (bits 31:16)
   * - ``slot_free``, ``slot_free_id[3:0]``
     - in
     - ``core_clk``
     - Release a slot
   * - ``scan_en``, ``test_mode``
     - in
     - \-
     - As at the top
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - per chain
     - Partition scan chains

Event stream
------------

``evt_valid`` and ``evt_data`` come straight from flip-flops and
``evt_ready`` goes straight into a flip-flop, so the stream has a ready
latency of one cycle. A word transfers at a rising edge of ``core_clk`` at
which ``evt_valid`` is high, if ``evt_ready`` was high at the edge before.
The host link must therefore raise ``evt_ready`` one cycle ahead of the
first word that it can take, and must take every word that is valid one
edge after an edge at which it held ``evt_ready`` high. With ``evt_ready``
held high the stream carries one word per cycle. While ``evt_ready`` is low
``evt_valid`` and ``evt_data`` may change only at an edge that followed a
high ``evt_ready``, so a word that was not taken stays on the port. A skid
buffer inside the formatter absorbs the words that its pipeline has in
flight when ``evt_ready`` falls. During a core reset and for two cycles
after it ``evt_valid`` is low.

Each word is one event. Events leave in the order in which they entered the
event queue (specification, "Event queue and formatter").

.. list-table:: Event word
   :header-rows: 1
   :widths: 10 22 68

   * - Bits
     - Field
     - Content
   * - 63:62
     - lane
     - lane of the pixel, 0 to 3
   * - 61:55
     - tone
     - tone of the pixel, 0 to 127
   * - 54:35
     - trigger frame index
     - frame index of the window's trigger sample (sample 1)
   * - 34:11
     - energy
     - s24
   * - 10
     - retrigger
     - the window is a retrigger window
   * - 9
     - partner dropped
     - a retrigger fitted without its partner's energy
   * - 8
     - saturated
     - a term of the retrigger's fit saturated
   * - 7
     - drop before
     - results were dropped at the full event queue between the previous
       word and this one
   * - 6:0
     - zero
     - \-

A fitter result that finds the 256-entry event queue full is dropped and
counted in ``EVENTS_DROPPED``. Bit 7 is 1 in the first word that enters the
queue after one or more results were dropped since the previous word entered
it, and 0 in every other word. A word with bit 7 set therefore tells the host
link where in the stream results were lost, and ``EVENTS_DROPPED`` tells how
many were lost in all. The number of words with bit 7 set never exceeds the
increase of ``EVENTS_DROPPED``. A core reset empties the queue and clears
the counter and a pending mark, so the first word after a core reset has bit
7 set only if a result was dropped after the reset. Bit 7 is new in release
2.1, and release 2.0 sends bits 7:0 as zero.

.. list-table:: Drop mark in particular cases
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Words sent
   * - no result dropped
     - bit 7 is 0 in every word
   * - a result dropped in one cycle and the next result written in the
       following cycle
     - that word has bit 7 set
   * - several results dropped, then one written
     - that word alone has bit 7 set, and ``EVENTS_DROPPED`` rises by the
       number dropped
   * - a result dropped, then a core reset before the next write
     - no word carries a mark for that drop, and the reset clears
       ``EVENTS_DROPPED``
   * - stream throttled so that the queue stays at the full boundary
     - every word written after a run of drops has bit 7 set, one mark for
       each run. Marked words can follow one another, each after its own gap,
       and no result was lost between a word without the mark and the word
       before it
   * - two results in one cycle (``N_FITTERS`` of 2 or 3) with the queue one
       entry from full
     - the first, from the lower-numbered fitter, is written and has bit 7
       set only if an earlier drop is still unmarked. The second is dropped,
       and the next word written has bit 7 set

Lane input
----------

A lane word and its frame mark are sampled on every rising edge of
``laneK_clk`` while the lane is out of reset. The two words that follow the
rising edge of ``laneK_rst_n`` are not taken. The channelizer sends the 128
tones of a frame in order, tone 0 with ``laneK_frame`` high. Lanes may arrive
up to 12 lane cycles apart.

Control ring
------------

The ring is a chain of 8-bit stages on ``ring_clk``: ``ring_din``, the top's
input register, the top node, ``u_lane0`` to ``u_lane3`` and the top's
output register to ``ring_dout``. Each node delays the stream by a fixed
number of cycles, and a byte appears on ``ring_dout`` at most 16 cycles after
it was on ``ring_din``, so the host finds a returning packet by its start
bit. Between packets the host sends idle bytes (0x00).

A node acts on a byte, for example takes a write and sets the status bits
of byte 7, two ring edges after the byte enters it. Counted from the rising
edge of ``ring_clk`` at which the top's input register samples the byte off
``ring_din``, the top node acts on the second ring edge, and ``u_lane0`` to
``u_lane3`` on the fourth, sixth, eighth and tenth.

A packet is 8 bytes long.

.. list-table:: Ring packet
   :header-rows: 1

   * - Byte
     - Bits
     - Content
   * - 0
     - 7
     - 1 (start of packet; a node that is not inside a packet treats any
       byte with bit 7 low as idle)
   * - 0
     - 6
     - 1 for a write, 0 for a read
   * - 0
     - 5:3
     - node: 0 the top, 1 to 4 ``u_lane0`` to ``u_lane3``
   * - 0
     - 2:0
     - 0 from the host. Inside the chip these bits carry the number of the
       next node: the top node sends 1, each lane node takes its own number
       from them and sends the next, and ``u_lane3`` puts 0 back. The four
       partitions are identical and have no other way to know their number
   * - 1, 2
     - \-
     - register address, high byte first
   * - 3 to 6
     - \-
     - data, high byte first; for a read the addressed node replaces them
       with the register's value
   * - 7
     - 0
     - done: set by the addressed node in every packet addressed to it,
       also beside bit 1 or 2
   * - 7
     - 1
     - unknown address: set by the addressed node
   * - 7
     - 2
     - refused: set by the addressed node when the write needs the core
       domain and the node's previous request is still pending or the core
       side is in reset; a refused write changes nothing

The host sends byte 7 as 0. A write to a ring-side register takes effect at
the end of the packet. A write that needs the core domain (memory data and
``SNAPSHOT``) is passed to it by a request/acknowledge handshake, which
takes about 4 ring cycles at 20 MHz. Back-to-back packets leave 8 ring
cycles per request, so a node refuses a write only when the ring runs
faster than about 40 ns per byte. A ring write to a configuration register
is never refused. The ring side copies its whole configuration to the core
domain after every such write and after the end of any reset of the
handshake. The copy is a request of the same handshake, so a memory data or
``SNAPSHOT`` write that reaches the node while the copy is in flight is
refused like one that meets a pending memory request. A node also refuses
such a write from the third ring edge after ``core_rst_n`` falls until two
or three ring cycles after it rises. One that it took on the three ring
edges before the fall or the two after it is passed to the core domain
again once the reset ends, so it is applied and counted in ``MEM_WRITES``
after the reset, and a ``SNAPSHOT`` is taken after the reset (specification,
*Resets*). Until then later writes that need the core domain are refused
as pending. A write reported done is always applied.

``MEM_ADDR``, ``MEM_DATA_LO``, ``PIXEL_ADDR`` and the configuration registers
are ring-side registers and are never refused. A write that the status byte
marks refused leaves ``MEM_ADDR`` or ``PIXEL_ADDR`` unchanged. One that the
core refuses and counts in ``MEM_REFUSED`` advances it. ``RING_REFUSED`` is
cleared by a ring reset and by a core reset, as the handshake restarts, so
it does not keep the writes refused during the reset.

Counters and status are read from a snapshot. A write to ``SNAPSHOT`` makes
the core domain copy every counter and status word of that node into a held
bank, and a read returns the bank's value. A read returns 0 while a snapshot
is pending, and the bank is readable once the ``SNAPSHOT`` packet has come
back round the ring and 16 more ring cycles have passed. A counter reads 0
before the first snapshot after a core or ring reset.

Top node registers (node 0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 62

   * - Address
     - Name
     - Access
     - Content
   * - 0x0000
     - ``ID``
     - R
     - 0x50455000
   * - 0x0004
     - ``SNAPSHOT``
     - W
     - any value: take a snapshot of the registers 0x0010 to 0x001F
   * - 0x0005
     - ``MEM_ADDR``
     - RW
     - bit 31: 0 coefficients, 1 templates. Coefficients: bits 11:3 pixel
       ``{lane, tone}``, bits 2:0 macro ``m`` (0 to 5). Templates: bits 5:0
       word ``{lane, w}``. Reset 0
   * - 0x0006
     - ``MEM_DATA_LO``
     - RW
     - bits 31:0 of the next memory word. Reset 0
   * - 0x0007
     - ``MEM_DATA_HI``
     - W
     - bits 63:32 of the memory word. The write sends ``{MEM_DATA_HI,
       MEM_DATA_LO}`` to ``MEM_ADDR`` and then advances ``MEM_ADDR``
       (coefficients: ``m`` + 1, after ``m`` = 5, 6 or 7 the next pixel
       with ``m`` = 0; templates: word + 1)
   * - 0x0010
     - ``JOBS_ISOLATED``
     - R
     - isolated jobs
   * - 0x0011
     - ``JOBS_RETRIG``
     - R
     - retrigger jobs
   * - 0x0012
     - ``FIT_CYCLES_MAX``
     - R
     - longest isolated job, cycles
   * - 0x0013
     - ``RETRIG_CYCLES_MAX``
     - R
     - longest retrigger job, cycles
   * - 0x0014
     - ``PAIR_CYCLES_MAX``
     - R
     - longest pair, cycles over both jobs
   * - 0x0015
     - ``EVENTS_SENT``
     - R
     - words transferred on the event stream
   * - 0x0016
     - ``EVENTS_DROPPED``
     - R
     - results dropped at a full event queue
   * - 0x0017
     - ``WINDOWS_ABORTED``
     - R
     - aborted windows taken
   * - 0x0018
     - ``PARTNER_DROPPED``
     - R
     - retrigger jobs without a partner energy
   * - 0x0019
     - ``ALIGN_ATTEMPTS``
     - R
     - pairing windows and boundary holds
   * - 0x001A
     - ``ALIGN_FAILS``
     - R
     - failed ones
   * - 0x001B
     - ``FRAME_INDEX``
     - R
     - bits 19:0 the frame index of the next pop
   * - 0x001C
     - ``STATUS``
     - R
     - bit 0 processing disabled, bits 7:4 lanes in the set (lane K in bit
       4 + K), bit 8 the deskew is aligning
   * - 0x001D
     - ``MEM_WRITES``
     - R
     - coefficient and template writes applied
   * - 0x001E
     - ``MEM_REFUSED``
     - R
     - coefficient and template writes refused
   * - 0x001F
     - ``RING_REFUSED``
     - R
     - ring writes refused for a pending request

A memory write with ``m`` of 6 or 7 is refused. Coefficients and templates
cannot be read back.

Lane node registers (nodes 1 to 4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 62

   * - Address
     - Name
     - Access
     - Content
   * - 0x0000
     - ``ID``
     - R
     - 0x50455010 + lane number
   * - 0x0001
     - ``CONTROL``
     - RW
     - bit 0 enable, bits 11:8 ``shift`` (0 is taken as 1). Reset 0x00000400
   * - 0x0002
     - ``SLOPE_THRESHOLD``
     - RW
     - bits 15:0 ``slope_threshold`` (s16). Reset 0
   * - 0x0003
     - ``HOLDOFF``
     - RW
     - bits 5:0 ``holdoff_length``. Reset 0
   * - 0x0004
     - ``SNAPSHOT``
     - W
     - any value: take a snapshot of the registers 0x0010 to 0x001F
   * - 0x0005
     - ``PIXEL_ADDR``
     - RW
     - bits 6:0 tone. Reset 0
   * - 0x0006
     - ``PIXEL_DATA``
     - W
     - bits 31:16 baseline (integer phase), bits 15:0 threshold (s16). Writes
       the tone at ``PIXEL_ADDR`` with ``baseline = data[31:16] << 8``, the
       threshold, ``last`` 0 and the dynamic fields as the sweep leaves
       them (``since`` 63), then advances
       ``PIXEL_ADDR`` (127 wraps to 0)
   * - 0x0010
     - ``WORDS``
     - R
     - lane counter
   * - 0x0011
     - ``FRAMES``
     - R
     - lane counter
   * - 0x0012
     - ``TRIGGERS``
     - R
     - lane counter
   * - 0x0013
     - ``RETRIGGERS``
     - R
     - lane counter
   * - 0x0014
     - ``PULSES_DROPPED``
     - R
     - lane counter
   * - 0x0015
     - ``OVERFLOWS``
     - R
     - lane counter, bits 15:0
   * - 0x0016
     - ``ALIGN_ERRORS``
     - R
     - lane counter
   * - 0x0017
     - ``DROPOUTS``
     - R
     - lane counter
   * - 0x0018
     - ``STATE``
     - R
     - bits 2:0: 0 ``OFF``, 1 ``SWEEP``, 2 ``HUNT``, 3 ``AT_FRAME``, 4
       ``RUN``
   * - 0x0019
     - ``SLOTS_FREE``
     - R
     - bits 15:0, one bit per free slot
   * - 0x001A
     - ``MEM_WRITES``
     - R
     - pixel-state writes applied
   * - 0x001B
     - ``MEM_REFUSED``
     - R
     - pixel-state writes refused
   * - 0x001C
     - ``RING_REFUSED``
     - R
     - ring writes refused for a pending request

A read of an address that a node does not have, or of a write-only
register, returns 0 and sets the packet's unknown-address bit. So does a
write to a read-only register, which changes nothing.

Conflicts and their outcome
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Where requests meet
     - Outcome
   * - pixel-state macros, port A read and port B write
     - The trigger pipeline reads a tone 128 or more cycles after its last
       write, so the two ports never meet on one address. The sweep and
       ring writes use port B only while the pipeline is idle.
   * - window macro, capture write and fitter read
     - Capture writes only capturing slots and the top reads only taken
       slots, so the ports never meet on one address. A window enters the
       ready queue only after its last write has reached the macro.
   * - window macro, two writes from one word
     - The second goes through the write queue, in order.
   * - coefficient macros, fitter read and ring write
     - A ring write is applied only while processing is disabled and is
       refused otherwise.
   * - coefficient macros, two job starts
     - The arbiter grants at most one job per cycle, so two jobs never read
       in the same cycle.
   * - template macro, two retrigger jobs
     - No retrigger job starts within 7 cycles of another.
   * - event macro, merge write and formatter read
     - The write goes first. The read waits a cycle.
   * - event queue, two results in one cycle
     - Both are kept, in fitter order, by the merge buffer.
   * - event queue, a result and a full queue
     - The result is dropped and counted in ``EVENTS_DROPPED``, and the next
       word written into the queue has bit 7 set (see *Event stream*).
   * - arbiter, several ready lanes
     - Round robin from the lane after the last one granted.
   * - fitters, several free
     - The lowest-numbered free fitter takes the job.
   * - slots, several free
     - The lowest-numbered free slot takes the trigger.
   * - deskew, joining lane and running lanes
     - The set holds at the next frame boundary for at most 20 cycles. A
       failed attempt skips the hold at the boundary after it.
   * - ring write and core traffic
     - Configuration registers apply at once in the ring domain and in the
       core domain a few cycles later. The few words in the trigger pipeline
       when the core copy changes, at a ring reset too, may use the old or
       the new value of each field. Memory writes follow the rules above.
   * - ring write and a pending request of the same node
     - The write is refused and flagged in the packet's status byte.
