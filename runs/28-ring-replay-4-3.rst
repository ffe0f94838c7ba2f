Ring writes across a core reset, release 4.3
============================================

Release 4.2 lost a ``MEM_DATA_HI``, ``PIXEL_DATA`` or ``SNAPSHOT`` write
that reached its node shortly before or after ``core_rst_n`` fell. The
node reported it done, and the core domain never applied it. Release 4.3
changes the ring end of the five ring-to-core handshakes and the snapshot
logic beside them, and both outlines are laid out again from that RTL.

Cause
-----

The core end of each handshake takes ``core_rst_n`` through a two-flop
synchronizer on ``core_clk``, so it is in reset two core edges after the
fall. The ring end takes it through its own two-flop synchronizer on
``ring_clk`` and refuses from the third ring edge after the fall. In
between, the busy flag still read 0, the node took the write and flipped
its request toggle, and the core end, held in reset, never sampled the
toggle. The next ring edge that saw the reset cleared the toggle, and the
request was gone. A request that the node took just before the fall was
cut off in the same way while it was crossing. The snapshot logic also
cleared a pending snapshot on the restart, so its bank stayed hidden.

Repair
------

The ring end keeps a record of the requests that it took on its last five
ring edges. When it first sees the core reset, a request among them may
not have crossed, so it marks its held word for a second pass. Once the
core side is back, on the first ring edge at which the ring end sees the
reset released, it passes that word across again before it takes any other
request, and the busy flag covers the pass. A snapshot request so passed is
waited for again, and its bank becomes readable once its acknowledge has
returned. A request taken earlier than the five edges was applied before
the core end's reset: it crosses and is applied within six core cycles,
and the core end is reset at least 150 ns after it was taken. The word
passed twice is the same, so a write that the core domain had applied
before the reset is applied again with the same data. Such a write is
counted in ``MEM_WRITES`` after the reset.

Test
----

The bench's ``write_sweep`` step, on the ``reset_sweep`` run after
``reset_writes``, sweeps the fall of ``core_rst_n`` in 10 ns steps from
150 ns before to 50 ns after the ring edge at which a node takes the status
byte, for ``MEM_DATA_HI`` at node 0, ``PIXEL_DATA`` at node 2 and
``SNAPSHOT`` at nodes 0 and 2. Every write reported done must be applied,
judged by ``MEM_WRITES``, ``MEM_ADDR`` and ``PIXEL_ADDR``, the snapshot
banks and the energies and triggers of pulses on the swept tones, and
every refused one must change nothing.

On the release 4.2 RTL the step failed at both grades. At 8.695 ns, seed
1::

   MEM_DATA_HI node 0   15 done, 13 lost (falls from -91.6 to +28.4 ns)
   PIXEL_DATA node 2    15 done, 14 lost
   SNAPSHOT node 0      15 done, 15 with an empty bank
   SNAPSHOT node 2      15 done, 15 with an empty bank

On the repaired RTL it passed at both grades and several seeds, with 15
done and 5 refused writes of each kind::

   write sweep: MEM_DATA_HI node 0 done 15 refused 5 (refused up to -101.6 ns, done from -91.6 ns),
   PIXEL_DATA node 2 done 15 refused 5 (refused up to -108.6 ns, done from -98.6 ns), ...

The other eleven runs, the reset edge check and the four-state check passed
on the repaired RTL before it was laid out. The sweep does not reach a
write taken more than three ring cycles before the fall, which the repair
applies before the reset, nor the rise of the reset, which ``reset_writes``
covers.

Layout
------

Two fresh clones of commit ``5f35995`` built their outlines side by side
from empty build folders in 14 minutes. Both partitions and both tops were
laid out again from the repaired netlists, and the tops' ECO stage ended
after two rounds (compact) and three (standard)::

   standard   eco round 1: 2 limit violators, hold 0.137 ns
              eco round 2: 1 limit violators, hold 0.137 ns
              eco round 3: 0 limit violators, hold 0.137 ns
   compact    eco round 1: 0 limit violators, hold 0.136 ns
              eco round 2: 0 limit violators, hold 0.139 ns

The standard clone's ``make signoff SIGNOFF_FLAGS=--record`` passed
``pep_lane``, and the top failed one item::

   SIGNOFF FAIL dipper_pep (not signed off): 29 passed; failed: electrical
   slew/func/slow_1p08V_125C: 2 pins over; worst u_fitters.u_coef_store.g_macro[0].u_ram.u_ram/A_DIN[27]
       0.6286 ns (at most 0.5952), u_fitters.u_coef_store.g_macro[1].u_ram.u_ram/A_DIN[27] 0.6272 ns (at most 0.5952)

The same two pins were over at the typical and fast corners (0.445 ns
against 0.38 ns at the fast corner), in both modes. The stage's own
extraction of the routed top had shown no violator.

The net runs 540 um from a ``sg13g2_buf_16`` down the coefficient column to
macros 0 and 1 and the template macro. Read from the same ``6_final.odb``
with the constraints at 7.905 ns::

   extraction                        net resistance   capacitance   slew at macro 0 (slow)
   the stage's own                   798 ohm          0.327 pF      0.306 ns
   the stage's, LEF cut resistance   \-               \-            0.577 ns
   sign-off                          2,017 ohm        0.315 pF      0.629 ns (C unit 1.12)

The database holds the resistance of Via1 to Via4, TopVia1 and TopVia2 at a
tenth of the technology LEF's figures (2.0 ohm against 20 for Via1), so
every via stack of the net counted almost nothing. With the LEF's figures
set on the cut layers, the stage's limit check lists both pins over their
fast-corner limit (0.51 ns against 0.38 ns). The top's ECO and finish
stages now extract with the LEF's cut resistance, and judge the limits on a
copy of the extraction whose capacitance unit carries the slow corner's
factor of 1.12, as sign-off's slow extraction does. The partitions' flow
was not changed: their sign-off runs passed every slew, capacitance and
fanout item.

Clean sign-off at ``bec8268``
-----------------------------

The standard clone's ``make signoff`` was stopped once ``pep_lane_126`` had
its verdict, and both clones were brought to ``bec8268``. Only the tops'
stages from the ECO stage on ran again, and the partitions' routed DEFs kept
their checksums (``eaca86e3`` standard, ``7cc2fbc6`` compact, SHA-256). The
tops' ECO stages now found and repaired violators in their first round::

   standard   eco round 1: 5 limit violators, hold 0.136 ns
              eco round 2: 0 limit violators, hold 0.137 ns
   compact    eco round 1: 4 limit violators, hold 0.138 ns
              eco round 2: 0 limit violators, hold 0.138 ns

and the tops' routed DEFs are ``d6e085ad`` (standard) and ``f9973959``
(compact). The standard top's two runs followed with ``--record``, one at a
time, then the compact clone's ``make OUTLINE=compact signoff
SIGNOFF_FLAGS=--record`` beside the standard outline's own checks (``make
signoff SIGNOFF=true``, which skips the sign-off runs already made). The
standard partition's runs at ``5f35995`` stand for ``bec8268``, since no
input of the partition changed::

   SIGNOFF PASS pep_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record          (5f35995)
   SIGNOFF PASS pep_lane_126: 29 passed; not applicable: frozen, rebuilt, levels, faults, record      (5f35995)
   SIGNOFF PASS dipper_pep: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS dipper_pep_126: 30 passed; not applicable: frozen, rebuilt, faults, record

Each top run took 28 to 29 minutes, against 17 to 19 at release 4.2; the
bench's runs took 79 to 88 s under the command, against 66 to 80 s.

Every own check of the standard outline passed at both grades but the
fill-aware timing, which failed on the core clock's flat skew::

   flat clock insertion and skew with fill, ns
   core_clk   func   slow   insertion  2.690  skew  0.866
   FAIL core_clk func slow: insertion 2.690 or skew 0.866 over limit

Without the fill the flat skew is 0.782 ns against 0.8 ns (``make
flat-timing``), from the event memory's clock pin at 1.731 ns to registers
of ``u_lane1`` at 2.513 ns, with the early and late derates. At release 4.2
it was 0.727 ns. In the flow's own view of the routed top the earliest
arrival fell from 1.956 to 1.835 ns and the spread rose from 0.436 to
0.531 ns. Read at the memories' clock pins, the event memory comes 0.13 to
0.19 ns ahead of the coefficient memories and 0.39 ns ahead of the
partitions' memories.

One attempt was made in a scratch copy of the standard build: a
``sg13g2_buf_2`` in front of the event memory's clock pin, as the
partitions' clock pins have. The flow's spread at the tree fell from 0.601
to 0.523 ns, but the ECO stage did not close: the slew at the event
memory's ``A_REN`` stayed over its fast-corner limit in every round (0.46 ns
against 0.38 ns) and the stage failed after four rounds. The attempt was
not committed. The fill-aware skew stays open in the pending list.

The compact clone's make ran its four sign-off runs from 01:24 to 03:02
UTC::

   SIGNOFF PASS pep_lane_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dipper_pep_compact: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS pep_lane_compact_126: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dipper_pep_compact_126: 30 passed; not applicable: frozen, rebuilt, faults, record

Its fill-aware timing failed in the same way, with a flat core clock skew
of 0.820 ns with the fill and 0.747 ns without it. Its other own checks
passed at both grades: flat timing, fill power, the power grid, the bench
seeds, the clock gate activity, the Gray-bus report and the scan shift
through all 26 chains. The layout checks passed as well: the strict antenna
check (no marker), the four-state check, the reset edge check and the
floorplan checks of both placed compact levels, and the gate activity check
failed on its bad input, as it must. The compact make took 130 minutes.

.. list-table:: Release 4.2 and 4.3, clean runs
   :header-rows: 1

   * - Figure
     - 4.2
     - 4.3
   * - Standard top setup, 115 and 126.5 MHz (ns)
     - +1.023 and +0.233
     - +1.269 and +0.479
   * - Standard top hold (ns)
     - +0.127
     - +0.121
   * - Standard flat core clock skew, without and with the fill (ns)
     - 0.727 and below 0.8
     - 0.782 and 0.866
   * - Standard top power, 115 and 126.5 MHz (mW)
     - 92.125 and 90.151
     - 92.366 and 90.400
   * - Compact top setup, 115 and 126.5 MHz (ns)
     - +1.272 and +0.482
     - +1.094 and +0.304
   * - Compact top hold (ns)
     - +0.113
     - +0.129
   * - Compact flat core clock skew, without and with the fill (ns)
     - 0.610 and below 0.8
     - 0.747 and 0.820
   * - Compact top power, 115 and 126.5 MHz (mW)
     - 93.218 and 91.279
     - 93.478 and 91.514
   * - Cells at synthesis, partition and top
     - 13,455 and 16,781
     - 13,494 and 16,840

Release runs
------------

The release runs (``signoff run --release``) followed in the clean clones,
one at a time, once the compact outline's last sign-off run had ended, the
tops first::

   SIGNOFF PASS dipper_pep: 31 passed; not applicable: frozen, rebuilt, faults          (03:02 UTC, 27 minutes)
   SIGNOFF PASS dipper_pep_126: 31 passed; not applicable: frozen, rebuilt, faults      (03:29 UTC, 26 minutes)

The other six release runs (``pep_lane``, ``pep_lane_126`` and the four
compact configurations) were not made at these commits.

CI was not timed at these commits. Started beside the first sign-off run
of the standard clone, its coverage build was killed for memory (signal 9)
and it was stopped.
