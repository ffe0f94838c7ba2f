Release 3.0
===========

Release 3.0 is layout revision 3 with the function of release 2.1 and the
power measures of the run record *Power recovery of release 3.0*. It was
built from commit ``ced6c9d`` and run under the release bars of the
sign-off command at commit ``bae11f3``, which differs from ``ced6c9d`` in
``runs/signoff.csv``, renewed with the figures that the clean run below
recorded, and in documents only. The power goals are met at both grades.
The partition's mutant bar is missed by one mutant, so the partition's
runs are open, the tops are open on the partition's verdict, and release
3.0 is not signed off. Release 2.1 is the last release with SIGNOFF PASS.

Clean build and sign-off
------------------------

A fresh clone of commit ``ced6c9d`` in a folder beside the project, with its
``build`` linked to an empty folder, ran::

   make signoff SIGNOFF_FLAGS=--record

from 11:43:46 UTC on 2026-12-25. It took 107 minutes 44 seconds of wall time (653 CPU minutes) at the pinned
four threads: both levels from the sources, the hand-off with the
constraints of both grades, the whole sign-off of ``pep_lane``,
``dipper_pep``, ``pep_lane_126`` and ``dipper_pep_126`` in that order, then
the project's own checks for each grade. CI ran alongside for its first 19
minutes. The summary lines::

   SIGNOFF OPEN pep_lane (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN dipper_pep (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record
   SIGNOFF OPEN pep_lane_126 (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN dipper_pep_126 (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record

The partition's open item is its row in ``tb/pending``::

   OPEN  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

and the tops' is the partition's verdict::

   OPEN  levels       0 of 1 items passed

Every other check passed at both levels and grades, the power goals
(``goals``, 7 of 7 at the top) included. Every own check passed: flat timing, fill timing,
fill power, power grid, bench seeds and clock gate activity for each grade,
and the Gray-bus report, scan shift (26 chains), strict antenna check (0
markers), four-state check, the floorplan checks and the gate activity miss
once. ``make signoff`` exited 0, since open items do not fail it. The routed DEFs hash to
``3bfccafb`` (``pep_lane``) and ``dfbb004d`` (``dipper_pep``), the same as
the working build's at commit ``b0ee6b9``.

The sign-off command noted the bench's twelve runs at 59 s and 69 s at 115
MHz and 61 s and 49 s at 126.5 MHz (partition and top), against an aim of
less than 40 s, with CI running beside the first two.

Release runs
------------

In the same clone, moved to commit ``bae11f3``, each configuration ran
with ``signoff run signoff/NAME.toml --release --out build/release/NAME``,
one at a time, while the clean run's last own checks were still running.
The output folder kept the runs of ``make signoff``, which the top's
configurations name as their partition's report, in place.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Start (UTC, 2026-12-25)
     - Wall time
     - Verdict
   * - ``pep_lane``
     - 13:23:26
     - 10 min 29 s
     - SIGNOFF FAIL, mutants
   * - ``dipper_pep``
     - 13:33:55
     - 13 min 23 s
     - SIGNOFF FAIL, levels
   * - ``pep_lane_126``
     - 13:47:18
     - 11 min 18 s
     - SIGNOFF FAIL, mutants
   * - ``dipper_pep_126``
     - 13:58:36
     - 12 min 45 s
     - SIGNOFF FAIL, levels

The summary lines::

   SIGNOFF FAIL pep_lane (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL dipper_pep (not signed off): 30 passed; failed: levels; not applicable: frozen, rebuilt, faults
   SIGNOFF FAIL pep_lane_126 (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL dipper_pep_126 (not signed off): 30 passed; failed: levels; not applicable: frozen, rebuilt, faults

A release run admits no open item, so the pending row of the mutant bar
fails the partition, and the tops fail on the partition's open verdict::

   FAIL  levels       0 of 1 items passed, 0 s
           fail pep_lane: build/signoff/pep_lane/report.json says OPEN [open: listed at the block's level]

Every other check of the four runs passed, the power goals and the record
of the clean run's figures (27 of 27) included.

Top figures, release 2.1 against 3.0
------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.1
     - 3.0
   * - workload power at 115 MHz / 126.5 MHz, mW
     - 112.59 / 111.18
     - 94.43 / 92.60
   * - setup slack at 115 MHz / 126.5 MHz, ns
     - +1.216 / +0.426
     - +1.284 / +0.494
   * - hold slack (top's own run), ns
     - +0.082
     - +0.113
   * - hold slack (flat, both levels), ns
     - +0.045
     - +0.059
   * - flat core clock insertion / skew, ns
     - 2.428 / 0.701
     - 2.711 / 0.635
   * - synthesized cells
     - 17,426
     - 16,914
   * - placed cells
     - 28,150
     - 26,093
   * - standard cell area, um2
     - 537,523
     - 524,400
   * - timed endpoints
     - 25,927
     - 25,979
   * - wire length, um
     - 2,802,935
     - 2,849,628

The top's insertion delay grew by 0.28 ns: its tree lands later than at
2.1, and the partitions follow it through their clock pin buffers
(*Power recovery of release 3.0*, "Clock skew of the first revision 3
top").

Limiter of a further 10%
------------------------

``make GRADE=126 closure-report`` on the clean run's sign-off runs of
``pep_lane_126`` and ``dipper_pep_126``, with the method and classes of the
closure records of release 1.0 and of the 126.5 MHz grade, asks which path
classes would fail with the core clock at 7.187 ns::

   Core clock at 7.187 ns (func, slow corner, uncertainty kept at 0.25 ns)
   dipper_pep
     slot fetch legs      +3.193 -> +2.475 ns, 0 endpoints below 0.718 ns, keeps 2.475 ns
     multiply-accumulate  +0.520 -> -0.198 ns, 25 endpoints below 0.718 ns, fails by 0.198 ns
     SRAM access          +0.493 -> -0.225 ns, 384 endpoints below 0.718 ns, fails by 0.225 ns
     scan                 +3.465 -> +2.747 ns, 0 endpoints below 0.718 ns, keeps 2.747 ns
     other                +0.546 -> -0.172 ns, 4 endpoints below 0.718 ns, fails by 0.172 ns

The partition keeps every class (its fetch legs keep 0.262 ns). The limiter
is still the coefficient memories' read, as at release 2.0: the macro's
access of 6.778 ns at the slow corner alone leaves 0.225 ns too little at
7.187 ns (0.199 ns at 2.0, with 0.069 ns more clock skew against it now).
The multiply-accumulate paths (25 endpoints) and the deskew's tone select
(4) would fail by less, and would need repair that the memory's read does
not allow.
