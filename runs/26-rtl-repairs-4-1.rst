RTL repairs of release 4.1
==========================

Six faults of the release 4.0 RTL were worked through at the block's ports
and along its reset paths (design review rows RP1 to RP6). Four show at the
ports in simulation, and two are reset paths that change registers or
SRAM pins between clock edges, which zero-delay simulation shows only
where a check watches for it. Release 4.1 repairs all six, adds a bench
case for each of the first four and ``make reset-edges`` for the other two,
and lays out both outlines again from synthesis.

Faults and repairs
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Row
     - Cause at release 4.0
     - Repair
   * - RP1
     - The lane nodes' ``RING_REFUSED`` counter was reset by the ring reset
       alone.
     - The counter clears when the node's handshake restarts, as the top
       node's already did (``pep_lane_counter`` has a clear input).
   * - RP2
     - A core reset held the ring end of the handshake in reset, so its busy
       flag read 0, the node took the write as done, and the toggle could
       not carry it across.
     - The ring end sees the core reset through a ring-clock reset
       synchronizer (``u_core_seen``) and holds the busy flag high while it
       does, so the node refuses the write.
   * - RP3
     - The capture register kept the word sampled at the last edge before a
       stop and wrote it into the buffer at the first edge after the
       restart, after the sweep had ended.
     - A lane's clock counts as stopped after 16 cycles without a change of
       the write pointer. The first word after a stop is discarded in
       ``HUNT``, and ``AT_FRAME`` flushes back to ``HUNT`` on a stop.
   * - RP4
     - The dropout count ran only while fewer than 4 words were buffered, so
       stopped lanes that still held words counted one after another.
     - The count runs whatever the fill, and a lane in ``RUN`` drops out in
       the first cycle in which it is stopped and holds fewer than 4 words.
   * - RP5
     - The ring end took ``core_rst_n`` at once through an asynchronous
       assertion, so the busy flag changed between ring edges. A core reset
       cleared a snapshot bank on a core edge while the ring side could
       still read it.
     - The synchronizer of RP2 acts at ring edges only. The snapshot banks
       have no reset.
   * - RP6
     - The 64 elastic buffer entries had an asynchronous clear on the lane
       side's reset, which the core side reads directly at the head.
     - The entries have no reset.

A first form of the RP3 repair kept a stopped lane in ``SWEEP`` until its
words moved again. The existing ``laneclock`` run with ``+aborts`` then
failed on its own check::

   CHECK FAILED: lane 3 STATE 1 with its clock stopped since its sweep, expected HUNT

The specification has a lane with a stopped clock reach ``HUNT`` after its
sweep, and the bench checks that, so the repair moved into ``HUNT``, which
drops the first word after the stop whatever its mark.

Tests before and after
----------------------

Each new bench case follows an existing run's own checks behind a plusarg
of its own, so that every existing run's stimulus, checks and output stay
as they were. All four fail on the release 4.0 RTL and pass on the repaired
RTL at seed 1 and 8.695 ns, and at seeds 2 to 5 at 8.695 and 7.905 ns,
except ``three_stops`` at 7.905 ns, which passes on both RTLs because the
earliest lane drains faster there. The first failed check of each on the
release 4.0 RTL::

   resets +refused_reset       node 1 RING_REFUSED 1 after a core reset, expected 0
   reset_sweep +reset_writes   SNAPSHOT to node 0 taken (status 0x01) with core_rst_n low from 192 ns
                               before to 33 ns after its status byte entered the chip
   rejoin +mark_stops          lane 0 ALIGN_ERRORS 1 and DROPOUTS 1 after a stop on its mark 12 words
                               ahead of the next, expected 0 and 1
   deskew +three_stops         lane 0 OVERFLOWS 1 and ALIGN_ERRORS 1 after round 0 of three stopped
                               clocks, 0 and 0 before

At seed 1 on the release 4.0 RTL ``mark_stops`` failed 6 of its 8 stops and
``three_stops`` 6 to 7 of its 20 rounds. The four cases add 104 to 217 us of
simulated time to their runs.

``make reset-edges`` resets each lane twice and the core eight times between
clock edges, with words buffered in every lane and a configuration copy in
flight at each core reset, and once more with every snapshot bank readable.
On the release 4.0 RTL it failed 57 checks::

   failed 11 times: lane 0 buffer head changed between core edges with words buffered
   failed 1 times: lane 0 snapshot bank changed while readable
   failed 8 times: ring handshake busy flag changed between ring edges
   failed 1 times: top snapshot bank changed while readable

(one line of each kind shown). On the repaired RTL it passes, with 16
resets that met buffered words and 8 that met a request in flight. None of
its resets happened to change a pixel-state read enable on the release 4.0
RTL, because that needs a tone-0 pop in the cycle of the reset. The head's
mark, which feeds that enable, changed in every lane.

Every existing run passed on the repaired RTL at seed 1 and 8.695 ns before
the new cases were added.

Layout
------

Synthesis, both outlines' layouts and their hand-offs were built again from
the repaired RTL with the flow of release 4.0. In a working build, and then
in two fresh clones of commit ``4fb3c4e`` with empty build folders, the
routed DEFs came out alike: ``011e22cf`` and ``f13ad48d`` (standard
partition and top), ``c7bc3c6f`` and ``e165ba57`` (compact), against
``3bfccafb``, ``dfbb004d``, ``08b5b9ab`` and ``66d1cf12`` at release 4.0.
The partition has 13,455 cells after synthesis (13,414 at release 4.0) and
the top 16,781 (16,914). The buffer's 1,088 entry flops and the snapshot
banks lost their reset pins, so the partition times 20,280 endpoints
(21,717).

.. list-table:: Working build, 115 MHz configurations
   :header-rows: 1

   * - Configuration
     - Setup (ns), 4.0 and 4.1
     - Hold (ns), 4.0 and 4.1
     - Power (mW), 4.0 and 4.1
   * - ``pep_lane``
     - +1.008, +1.290
     - +0.060, +0.051
     - 21.033, 20.491
   * - ``dipper_pep``
     - +1.284, +1.022
     - +0.113, +0.014
     - 94.433, 92.125
   * - ``pep_lane_compact``
     - +1.195, +1.101
     - +0.070, +0.073
     - 20.748, 20.782

The top's worst hold is now a shift-mode path at the fast corner, from the
fitter's ``coefficient_pair_q[14]`` into ``coefficient_q[5]`` (+0.014 ns);
in the functional mode the worst is +0.255 ns. Every check of these runs
passed but ``record``, whose figures had moved with the RTL, and the top's
``levels``, which follows the partition's verdict.

The working build's mutant run of the partition with the new bench
(``--only bench,mutants``) killed the two control mutants of the
``AT_FRAME`` hold count that had survived the release 4.0 bench on the
repaired RTL, and left the survivors of release 4.0: the ring node's
packet position and the request synchronizer's first stage, which no reset
clears, and one elastic buffer entry that a dropped word also loads.

Clean sign-off at ``4fb3c4e``
-----------------------------

Two fresh clones of commit ``4fb3c4e``, each with its ``build`` linked to an
empty folder, started at 11:09:59 UTC side by side::

   make signoff SIGNOFF_FLAGS=--record                 (standard outline)
   make OUTLINE=compact signoff SIGNOFF_FLAGS=--record

CI ran beside them, and so did a mutant run of the working build. Both
clones built and handed off both levels of their outline, with routed DEFs
and GDS equal to the working build's. In the first sign-off run of each,
``pep_lane`` and ``pep_lane_compact``, the out-of-memory killer ended
Verilator builds, and coverage, power and IR drop stopped with::

   error run: the bench does not build: %Error: Verilator threw signal 9.

A sign-off run of this design needs up to 28.5 GB for about two minutes
while it builds its simulations, so two runs at once can exceed the
machine's 47 GB, and four did. Both makes were stopped and started again in
the same clones at 12:17:58, where every stage was up to date and the
sign-off runs began at once. With only the two clean runs side by side,
Verilator builds were killed again in both, and both makes were stopped.
From 12:27:19 the sign-off ran one configuration at a time: ``make
signoff`` of the standard outline in its clone, and the compact outline's
once the standard's last sign-off run had ended, beside the standard's own
checks. These makes reused the built stages, so every layout is the one
that the first make built from the empty folder.

The standard outline's four sign-off runs passed, one after the other from
12:27:19::

   SIGNOFF PASS pep_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dipper_pep: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS pep_lane_126: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dipper_pep_126: 30 passed; not applicable: frozen, rebuilt, faults, record

Its own checks passed but one: flat timing, fill power, the power grid, the
bench seeds and the clock gate activity at both grades, the Gray-bus
report, the scan shift through all 26 chains, the strict antenna check
(no marker), the four-state check, the reset edge check, the floorplan
checks of both placed levels and the gate activity miss. The make ended at
14:33:31 after 126 minutes, with exit status 2 for that one check.
``make fill-timing`` failed at both grades on the hold of ``core_clk`` at
the fast corner::

   hold   core_clk   func   fast      0.014   -0.005   -0.019
   hold   core_clk   shift  fast      0.014   -0.005   -0.019

The path runs from ``u_fitters.u_template_store.read_data[37]`` to
``u_fitters.g_fitter[0].u_engine.coefficient_q[146]`` at the top. Without
the fill it holds by +0.014 ns, where release 4.0's top held by +0.113 ns.
The top's ECO stage repairs hold with a margin of 0.1 ns on the flow's own
extraction, whose worst hold read +0.124 ns after the repair, while the
sign-off extraction reads +0.014 ns on this path at the fast corner. The
miss stands in ``signoff/pending``. A repair needs the top's ECO stage to
judge hold with the sign-off extraction's fast-corner RC, or a larger
margin on the paths into the fitters' coefficient registers, and then the
top's sign-off runs and own checks of both outlines again.

The compact outline's sign-off runs started at 13:53:52, once the
standard's last one had ended::

   SIGNOFF PASS pep_lane_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL dipper_pep_compact (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS pep_lane_compact_126: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL dipper_pep_compact_126 (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, faults, record

The compact top fails the slew limit on five macro data pins::

   fail slew/func/slow_1p08V_125C: 5 pins over; worst u_fitters.u_coef_store.g_macro[1].u_ram.u_ram/A_DIN[41]
        2.243 ns (at most 0.5952)

Three of them, ``A_DIN[41]`` of coefficient macros 0 and 1 and of the
template macro, hang on one net from ``load_slew25977`` (``sg13g2_buf_8``),
which spans about 530 by 570 um. The other two are ``A_DIN[27]`` of
macros 0 and 1 at 0.697 ns. The flow's own final report listed the first
three at 0.64 ns against 0.38 ns at the fast corner, but the stage does not
fail on it. The miss stands in ``signoff/pending``. A repair needs the
top's ECO stage to buffer such nets and the finish stage to fail on a limit
report that is not empty.

Beside these runs, the compact outline's own checks that read its layout
or its 115 MHz runs were run by hand in the clone with the same make
targets: flat timing (setup +1.101 ns, hold +0.050 ns), fill timing (with
the fill, setup +0.854 ns and hold +0.075 ns), fill power, the power grid
(drop sums 0.130% on VDD and 0.137% on VSS), the Gray-bus report, the scan
shift through all 26 chains, the strict antenna check and the floorplan
checks of both placed levels all passed. The compact make was stopped at
15:20, after its last sign-off run, so that the checks at 126.5 MHz could
run by hand before the session's end: flat timing (setup +0.516 ns, hold
+0.050 ns), fill timing (setup +0.492 ns and hold +0.075 ns with the
fill), fill power and the power grid (0.132% and 0.136%) passed. The
checks that read only the RTL and the bench ran in the standard outline's
make.

.. list-table:: Release 4.0 and 4.1, standard outline
   :header-rows: 1

   * - Figure
     - 4.0
     - 4.1
   * - Top power, 115 and 126.5 MHz (mW)
     - 94.433 and 92.602
     - 92.125 and 90.151
   * - Partition power (mW)
     - 21.033 and 20.398
     - 20.491 and 19.823
   * - Top setup, 115 and 126.5 MHz (ns)
     - +1.284 and +0.494
     - +1.022 and +0.232
   * - Top hold (ns)
     - +0.113
     - +0.014
   * - Flat core clock insertion and skew (ns)
     - 2.711 and 0.635
     - 2.657 and 0.731
   * - Flat hold with the fill (ns)
     - +0.079
     - -0.005
   * - Partition mutants caught, all and control
     - 27 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - Bench wall time under the sign-off command, 115 MHz (s)
     - 68 and 74
     - 86 and 81
