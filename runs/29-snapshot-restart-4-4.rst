Snapshots at the crossing's restart and the core clock balance, release 4.4
===========================================================================

Release 4.3 left two faults where the ring end of a ring-to-core handshake
restarts after a core reset, and its layouts missed the core clock skew of
0.8 ns in the fill-aware flat timing (0.866 ns on the standard outline,
0.820 ns on the compact one). Release 4.4 changes the ring end of the
handshakes, balances the core clock at both levels, makes the top's ECO
stage judge setup on the slow corner's capacitance, and lays both outlines
out again.

Cause
-----

The ring end raised its restart pulse one ring edge after the first edge at
which it saw the core side back. On that first edge it could already take a
write. A ``SNAPSHOT`` that a node took there set its pending flag, and on the
next edge the restart cleared the flag again, so the packet came back done
and the bank never became readable. A write refused on that edge was
counted in ``RING_REFUSED`` and then cleared with the rest of the count.

A ``SNAPSHOT`` request carries the node's ``RING_REFUSED`` in its low word.
When the ring end passed a held ``SNAPSHOT`` across again after a core
reset, it sent the word as the node had built it before the reset, so the
bank showed the count from before the reset although every other word of
the bank was taken after it.

Repair
------

The restart now marks the first ring edge at which the core side is back
(``core_up`` high and the ring end not yet running), which is also the edge
that passes a held word across again. Every register that the restart
clears takes what the node takes or counts on that edge: the snapshot's
pending flag follows a snapshot sent on it, and ``RING_REFUSED`` starts at 1
if a write is refused on it. The bridge hands its held word to the node
and loads back the node's version of it for the second pass; a node renews
the count field of a held ``SNAPSHOT`` with its count after the restart and
leaves every other word unchanged. A ``SNAPSHOT`` taken on the restart edge
carries that count too.

Tests
-----

Two bench steps ride on the ``reset_sweep`` run after ``write_sweep``, and
were written from the interface description by a different author from the
RTL's. ``snapshot_restart`` sweeps the rise of ``core_rst_n`` in 10 ns steps
from 200 ns before to 50 ns after the ring edge at which nodes 0, 1 and 2
take a ``SNAPSHOT``'s status byte; a done snapshot must show its bank 16 and
56 ring cycles after its packet returned, and a refused one must leave it
empty. ``replay_count`` makes ``RING_REFUSED`` and ``MEM_WRITES`` non-zero at
nodes 1 and 0, then sends a ``SNAPSHOT`` that the node takes on the last
ring edge before the fall, and requires the bank to read both counts after
the reset (0).

On the release 4.3 RTL (``6202fba``) the run fails at both grades and seeds
2 and 3 with 34 failed checks each::

   node 0 0x001c reads 0x00000000 after a done SNAPSHOT ... rising -141.9 ns
   RING_REFUSED after the reset: node 1 reads 1, node 0 reads 2

On the repaired RTL (``eb97fdf``) it passes at both grades and seeds; every
node gave 10 done and 15 refused snapshots, and every take on the restart
edge was done. Every existing run passed under ``make bench-seeds`` (seeds
2 to 5, 126.5 MHz) before the new steps were added.

Core clock balance
------------------

Timed flat, the release 4.3 layout clocked the event memory first (1.86 ns
with the fill) and the partitions' registers last (2.57 ns). With the delay
of the buffer in front of each partition's clock pin set to zero in the
same flat timing, the skew with the fill fell from 0.866 to 0.659 ns, so the
first layout from the repaired RTL left the buffers out. It came out the
other way round: the flow's flat timing at 7.905 ns read 0.852 ns without
the fill, from ``u_lane3``'s memories (2.07 ns) to the fitters' registers
(2.51 ns). The partition's own tree clocks its memories about 0.2 ns ahead
of its registers, and the top's tree had landed ``u_lane3``'s pin 0.13 ns
ahead of the other partitions'.

The partition now has a ``sg13g2_buf_2`` in front of each memory's clock
pins, the top a ``sg13g2_buf_8`` in front of each partition's clock pin, and
the top adds further buffers in front of a partition pin that its tree
lands more than 0.05 ns ahead of the latest one, by the flow's own timing
after the tree.

.. list-table:: Flat core clock skew in the flow's timing, slow corner, 7.905 ns
   :header-rows: 1

   * - Layout
     - Standard
     - Compact
   * - no partition buffers
     - 0.852 ns
     - \-
   * - memory buffers, one buffer at each partition pin
     - 0.704 ns
     - 0.647 ns
   * - and a further buffer at ``u_lane3``'s pin (standard)
     - 0.617 ns
     - 0.676 ns (after the ECO change below)

Top ECO
-------

The first standard top from the repaired RTL stopped in its ECO stage after
four rounds on the slew at ``A_DIN[38]`` of coefficient memories 0 and 1
(0.39 ns against 0.38 ns at the fast corner), fed by one ``sg13g2_buf_16``
over 540 um. The stage now gives the load pins that a round leaves over
their slew limit a buffer of their own beside them.

The next layouts met the skew but read setup slacks of +0.078 ns
(standard) and +0.040 ns (compact) in the flow's flat timing at 7.905 ns,
against +0.479 and +0.304 ns at release 4.3 in sign-off. The ECO had
repaired setup on the nominal capacitance, with a margin meant to cover the
slow corner's factor of 1.12, and one round's limit repair later left a
``sg13g2_buf_1`` on a long detour at -0.101 ns, which no later repair
looked at. The stage now repairs on the slow corner's capacitance, repairs
setup in every round, and stops only with 0.1 ns of setup besides the
limits and hold. Its own reading then equals the flow's flat timing:
+0.203 ns (standard) and +0.297 ns (compact).

Compact partition's clock tree
------------------------------

The compact partition's first record run failed one item of the clock
check::

   FAIL  clocks       20 of 22 items passed
         fail slew/func/typ_1p20V_25C: 158.37 ps (at most 150),
         u_trigger.write_low_q[31]$_DFF_PP0_/CLK; 1 of 4182 pins over

The register sat 160 um from the other six sinks of its leaf, on the other
side of the pixel-baseline memory (702.83 x 136.97 um), and the routed leaf
wire came to 1,481 um. The partition's tree builder had no bound on a
leaf's diameter; the top's has had 100 um since it met the same detour. The
compact outline now passes that bound to the partition's tree builder as
well (``44d6739``). The worst clock slew at a register of the rebuilt
compact partition is 92 ps in the flow's extraction at the slow corner,
against 96 ps on the standard partition, which sign-off reads as 60 ps at
the typical corner. The standard partition keeps its tree: its clock stage,
run again with the change, writes the same database byte for byte, and
every later stage stays up to date.

Builds
------

Both outlines were built in clean clones, and each flow change was run
again from the stage that it reached. Rebuilt from empty build folders at
``23da5c5``, both outlines gave the same routed DEFs as those builds
(SHA-256 ``37da8e1d`` and ``d532fa0d`` for the standard partition and top,
``40ce4e7b`` and ``f9abd5fe`` for the compact ones before the compact
partition's clock change). Rebuilt from empty folders at ``44d6739``, the
compact outline gave ``ca11eff8`` and ``384470d3``, the DEFs of its sign-off
runs.

That bound cost power. The compact top's record run at ``44d6739`` passed
every check but its power goal::

   FAIL  goals        6 of 7 items passed
         fail power_mw: 96.24 (at most 95.4)

Each compact partition now draws 21.524 mW in the workload (20.800 mW at
release 4.3), with 3.842 mW of clock power against the standard
partition's 3.346 mW. The item stands in ``signoff/pending``. A bound on
only the leaves that reach across a memory was not tried.

Sign-off
--------

Record runs, one at a time (the standard partition's early Verilator
builds alone took 37 GB of the 47 GB)::

   run                      commit   minutes  verdict
   pep_lane                 4c27b04  27       SIGNOFF PASS
   dipper_pep               4c27b04  36       SIGNOFF PASS
   pep_lane_126             4c27b04  29       SIGNOFF PASS
   dipper_pep_126           23da5c5  33       SIGNOFF PASS
   pep_lane_compact         23da5c5  30       SIGNOFF FAIL (clock slew)
   pep_lane_compact         44d6739  30       SIGNOFF PASS
   dipper_pep_compact       44d6739  34       SIGNOFF FAIL (power goal)

Release run: ``pep_lane`` at ``23da5c5``, SIGNOFF PASS in 31 minutes, with
28 of 30 mutants caught; the held-word gate's mutant that outlived the
record runs is caught by ``snapshot_count``.

.. list-table:: Release 4.3 against 4.4, standard outline
   :header-rows: 1

   * - Figure
     - 4.3
     - 4.4
   * - top setup, 115 and 126.5 MHz
     - +1.269 and +0.479 ns
     - +1.048 and +0.258 ns
   * - top hold
     - +0.121 ns
     - +0.090 ns
   * - partition setup and hold
     - +1.025 ns, +0.062 ns
     - +1.225 and +1.090 ns, +0.041 ns
   * - top workload power
     - 92.366 and 90.400 mW
     - 92.735 and 90.809 mW
   * - flat core clock skew, without and with fill
     - 0.782 and 0.866 ns
     - 0.591 and 0.617 ns

Every own check of the standard outline passed at both grades, among them
flat timing (setup +1.047 and +0.257 ns, hold +0.041 ns) and fill-aware
timing (setup +1.024 and +0.234 ns, hold +0.049 ns, core skew 0.617 ns).
The compact outline's own checks passed at 115 MHz (fill-aware setup
+1.023 ns, hold +0.093 ns, core skew 0.638 ns) together with its layout
checks and both grades' bench seeds and gate activity.

Not made: the record runs of ``pep_lane_compact_126`` and
``dipper_pep_compact_126``, the compact outline's 126.5 MHz checks that read
its sign-off runs, the release runs of every configuration but
``pep_lane``, and a timing of CI.
