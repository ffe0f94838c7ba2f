Bench cases for release 3.0
===========================

The revision 3 RTL moved the partition's mutant draw onto a mutant that no
run of the 2.1 bench could reach: the overflow count's Gray to binary step
stuck at 1 (``rtl/lane/pep_lane_elastic_buffer.sv`` line 35). The draw
caught 25 of 30 against the bar of 26 (*Release 3.0*, first attempt). The
bench now has three more cases, written from the specification and the
interface description, and the draw of the unchanged revision 3 RTL catches
27 of 30 at the partition and 30 of 30 at the top.

New cases
---------

The sign-off list holds twelve runs at most, so each case is a step behind
a plusarg of its own that follows an existing run once that run has been
judged, after a second power-up and with a new model. Each can also run
alone as ``+test=NAME``. The existing runs, their plusargs, stimulus and
checks, and the workload's stimulus, seed and window are unchanged. Against
the 2.1 bench (commit ``0ebbeab``), ``git diff 0ebbeab -- tb`` removes no
line of a bench file; the only removed line in ``tb/`` is the pending row of
the partition's mutant bar, which the bar's pass drops.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Step
     - What it checks
     - Mutants it catches
   * - ``+overflow`` after ``backpressure``
     - One core clock pulse in twelve reaches the chip for about 12 us, so
       the elastic buffers of lanes 0 and 2 fill. Between two snapshots in
       one stretch in ``RUN`` with a full buffer, the rise of ``OVERFLOWS``
       is the rise of ``WORDS`` times (slow period / 10 ns - 1), within 2
       words. ``OVERFLOWS`` reaches 128 and stays below the words that
       arrived while slow. ``ALIGN_ERRORS`` counts the misalignment, both
       lanes rejoin, and after a new enable their events match the model.
       Lanes 1 and 3, never enabled, read 0.
     - partition: the Gray to binary step stuck at 1; top: bit 3 of lane
       2's read pointer synchronizer stuck at 0
   * - ``+aborts`` after ``laneclock``
     - Lane 0's ``WORDS``, ``FRAMES`` and ``TRIGGERS`` against its join
       and the model. Five windows in slots 0 to 4 aborted by a disable and
       by a held lane reset, then twelve windows in slots 1 to 12 aborted by
       a disable with slot 0 free: ``PULSES_DROPPED``, ``WINDOWS_ABORTED``,
       ``SLOTS_FREE`` and ``STATE`` while the lane stays out. Lane 3's clock
       stopped in its sweep: ``DROPOUTS`` stays 0 and the lane joins.
     - partition: the slot search stuck at 1 for slot 12 in ``push_slot``,
       the window's ``write_idle`` inverted
   * - ``+ring_rules`` after ``ring``
     - Ring resets at every byte of a packet to node 1 and node 0, then a
       read on the third rising edge after the release. The register map
       of both nodes after each write. At 4 ns per byte, 24 back-to-back
       ``PIXEL_DATA`` writes against the refused bits, ``RING_REFUSED``,
       ``MEM_WRITES`` and ``PIXEL_ADDR``, and ``PIXEL_DATA`` right behind
       ``PIXEL_ADDR`` never refused.
     - partition: the configuration write decoded for every address; top:
       ``write_refused`` stuck at 0 in lane 0's ``RING_REFUSED``

Survivors
---------

Before is the clean run of *Release 3.0* at commit ``ced6c9d``. After is
``signoff run --only design,bench,mutants,coverage`` on the working tree
with the bench of commit ``a704738``, and the clean run at that commit gave
the same counts at both grades.

.. list-table::
   :header-rows: 1

   * - Level, draw
     - Before
     - After
   * - partition, all (bar 26)
     - 25 of 30
     - 27 of 30
   * - partition, control (bar 14)
     - 17 of 20
     - 19 of 20
   * - top, all (bar 26)
     - 28 of 30
     - 30 of 30
   * - top, control (bar 14)
     - 19 of 20
     - 19 of 20

Coverage after: lines 100% and branches 99.6% at the partition, lines
99.8% and branches 99.6% at the top.

Each remaining survivor, and why no port or register shows it:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Place
     - Reason
   * - ``pep_ring_node.sv:47``, byte position never reset (partition)
     - The position counts on through the reset from where the packet left
       it and stops at 0. From position 1 it needs seven ring edges to
       reach 0. The shortest ring reset (four ring cycles, specification
       *Resets*) and the three edges before the first header that the ring
       accepts give exactly seven, so the first accepted header always finds
       the node at position 0. The ``ring_rules`` step resets the ring at
       every byte and still passes under this mutant.
   * - ``pep_sync2.sv:14``, first stage of the ring request synchronizer
       never reset (partition)
     - The stage keeps sampling the request toggle during a core reset, so
       after the release the toggle reaches the core side one core cycle
       earlier than from a cleared stage. The handshake acts on the toggle's
       change, which is the same in both cases, and no documented timing
       depends on that cycle.
   * - ``pep_ring_snapshot.sv:47``, ``sent`` stuck at 1 in the pending
       flag (partition)
     - The pending flag stays set, so the bank becomes readable whenever no
       request is in flight, also after a restart of the handshake. Every
       restart comes from a core or ring reset, which clears the bank too,
       so the early reads return the zeros that the specified reads before
       the first snapshot return.
   * - ``pep_lane_elastic_buffer.sv:76``, entry 14's gate also open on a
       dropped word (partition, control)
     - Only entry 14 differs, and only while the buffer is full with the
       write pointer on it: the dropped words then overwrite the oldest
       unread word before it is popped. The ``overflow`` step places one
       pulse in the buffer as it fills, but not in a known entry, and the
       words around it carry only noise, so the replaced word does not show.
       A case with a pulse in every word of a full buffer could show it. It
       was not written, because the model would then have to place the end
       of the first stretch in ``RUN`` to the word.
   * - ``pep_lane_deskew.sv:136``, the dropout rule's quiet count in every
       state (top, lane 3, control)
     - The count is acted on only in ``RUN``. A lane joins with at least 4
       words buffered, so a count carried into ``RUN`` can only bring a
       dropout that happens anyway forward by up to 16 cycles. No counter
       or event shows the difference. The ``aborts`` step stops lane 3's
       clock outside ``RUN`` and passes under this mutant.

Seen to fail
------------

Each step failed on a mutant that it catches, run through the sign-off
command's repeat line (``mutants/runs/NUMBER.log.cmd`` of the runs above,
the bench binary path shortened)::

   .../bench0/test=backpressure,overflow.sh +verilator+seed+1 +verilator+rand+reset+1 +test=backpressure +overflow +period_ns=8.695 +signoff_mutant=28
   [561055744] CHECK FAILED: lane 0 OVERFLOWS rose by 27648 while WORDS rose by 30, expected 283.0 +- 2
   [712365000] CHECK FAILED: lane 0 OVERFLOWS 47104, above the 1200 words that arrived while the core was slow

   .../bench0/test=laneclock,aborts.sh +verilator+seed+1 +verilator+rand+reset+1 +test=laneclock +aborts +period_ns=8.695 +signoff_mutant=22
   [679190000] CHECK FAILED: lane 0 SLOTS_FREE 0xc001 after twelve windows were aborted
   [679190000] CHECK FAILED: lane 0 PULSES_DROPPED rose by 408 when 12 windows were aborted

   .../bench0/test=laneclock,aborts.sh +verilator+seed+1 +verilator+rand+reset+1 +test=laneclock +aborts +period_ns=8.695 +signoff_mutant=94
   [507710000] CHECK FAILED: lane 0 SLOTS_FREE 0xffe0 after five windows were aborted by a disable

   .../bench0/test=ring,ring_rules.sh +verilator+seed+1 +verilator+rand+reset+1 +test=ring +ring_rules +period_ns=8.695 +signoff_mutant=106
   [600851000] CHECK FAILED: PIXEL_DATA right behind a PIXEL_ADDR write after an idle ring: status 0x05

and at the top::

   .../bench0/test=ring,ring_rules.sh +verilator+seed+1 +verilator+rand+reset+1 +test=ring +ring_rules +period_ns=8.695 +signoff_mutant=9
   [596399000] CHECK FAILED: RING_REFUSED of node 1 rose by 0 over 12 refused PIXEL_DATA writes

   .../bench0/test=backpressure,overflow.sh +verilator+seed+1 +verilator+rand+reset+1 +test=backpressure +overflow +period_ns=8.695 +signoff_mutant=14
   [635195000] CHECK FAILED: lane 2: no two readings in one stretch in RUN with a full buffer in 3 slow spells

The other new checks were seen to fail on deliberately broken expectations
in the simulator while the cases were written, for example::

   CHECK FAILED: node 1 0x0002 read 0x00000000 with status 0x01 after a ring reset 7 cycles into a packet, expected 0x00000000 and 0x01
   CHECK FAILED: lane 0 WORDS 4555, expected 4495 to 4608 from its join at frame 98
   CHECK FAILED: lane 3 DROPOUTS 0 with its clock stopped outside RUN
   CHECK FAILED: lane 1 STATE 0, expected OFF

Failures on the way
-------------------

* The first sign-off function run took the three cases as steps and left
  slot 12's search mutant alive: the five aborted windows sat in slots 0 to
  4, so the lowest aborted slot was always 0 and the wrong result named a
  slot of the set. The twelve-window round, with slot 0 free, catches it.
* ``+overflow`` behind ``backpressure`` failed at seed 4 with ``stimulus
  plan (overflow rejoined): tone 1 fires after an exit that left its
  baseline open``. The first stretch in ``RUN`` ends at a time known only to
  a range, and a probe had moved the baseline of tone 1 of lane 2, which
  then kept changing inside that range. The step now disables both lanes,
  writes their pixel state again and enables them before its closing
  traffic. Seeds 1 to 5 pass at both grades, as steps and alone.
* As first joined, the steps evaluated the model twice (``event matched
  twice``), and the clock-slowing process of ``overflow`` ran only under
  ``+test=overflow`` (``OVERFLOWS still 0 with the core slow``). Both were
  faults of the bench's step handling, mended before any run above.

Bench time
----------

The sign-off command noted these times for all twelve runs together,
against its aim of less than 40 s. Both rows come from clean ``make
signoff`` runs of the same layout, with CI beside part of each.

.. list-table::
   :header-rows: 1

   * - Bench
     - pep_lane
     - dipper_pep
     - pep_lane_126
     - dipper_pep_126
   * - 2.1 bench, clean run at ``ced6c9d``
     - 59 s
     - 69 s
     - 61 s
     - 49 s
   * - with the new steps, clean run at ``a704738``
     - 68 s
     - 74 s
     - 80 s
     - 70 s

With the step's power-up, memory loads and joins, ``overflow`` simulates
296 us after ``backpressure``, ``aborts`` 452 us after ``laneclock`` and
``ring_rules`` about 220 us after ``ring`` (seed 1, 115 MHz). The slow spell
of ``overflow`` lasts about 12 us (1,380 core periods), and each abort round
about 40 us. The aim stays missed, as it was before these cases.
