Release 2.1
===========

Release 2.1 is release 2.0 with the metal-only change of the drop mark
(run record *Metal-only ECO: drop mark in event word bit 7*), built from
commit ``ef59133`` and signed off at both speed grades by the release runs
of the sign-off command at commit ``e126612``. That commit differs from
``ef59133`` in ``runs/signoff.csv``, which it renews with the figures that
the clean run below recorded, and in one hand-off step: the top's hand-off
also carries the mask record, which ``make handoff`` writes first. Nothing
is on the pending list.

Clean build and sign-off
------------------------

A fresh clone of commit ``ef59133`` in a folder beside the project, with its
``build`` linked to an empty folder, ran::

   make signoff SIGNOFF_FLAGS=--record

from 07:09:21 UTC on 2026-12-25. It took 89 minutes 19 seconds of wall
time at the pinned four threads (515 CPU minutes): both levels of release
2.0 from the frozen sources, the start check against the figures of
release 2.0 (``ECO START PASS``), the change, its GDS and views, the
hand-off with the constraints of both grades, the whole sign-off of
``pep_lane``, ``dipper_pep``, ``pep_lane_126`` and ``dipper_pep_126`` in that
order, then the project's own checks for each grade. It exited 0. The
summary lines::

   SIGNOFF PASS pep_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dipper_pep: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF PASS pep_lane_126: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dipper_pep_126: 31 passed; not applicable: rebuilt, faults, record

Every own check passed: flat timing, fill timing, fill power, power grid
and the bench seeds for each grade, and the Gray-bus report, scan shift,
strict antenna check (0 markers), four-state check, the floorplan checks,
the mask record and ``eco-scan-miss`` once. The routed DEFs hash to
``308242b5`` (``pep_lane``), ``eacb55e7`` (the 2.0 top) and ``c9fb7276``
(the 2.1 top), the same as the working build's.

The sign-off command noted the bench's twelve runs at 40 s in all for the
top at 115 MHz and 42 s at 126.5 MHz, and at 45 s and 42 s in the
partition's runs, against an aim of less than 40 s.

Release runs
------------

In the same clone, moved to commit ``e126612``, ``make handoff`` wrote the
top's hand-off again with the mask record (3 min 46 s, ``MASK RECORD PASS``
and ``HANDOFF CROSS-CHECK PASS``, no layout stage rebuilt). Then each
configuration ran with ``signoff run signoff/NAME.toml --release --out
build/release/NAME``, one at a time. The output folder kept the runs of
``make signoff``, which the top's configurations name as their partition's
report, in place. CI ran alongside the first two runs.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Start (UTC, 2026-12-25)
     - Wall time
     - Verdict
   * - ``pep_lane``
     - 08:43:35
     - 12 min 6 s
     - SIGNOFF PASS
   * - ``dipper_pep``
     - 08:55:41
     - 13 min 33 s
     - SIGNOFF PASS
   * - ``pep_lane_126``
     - 09:09:14
     - 10 min 48 s
     - SIGNOFF PASS
   * - ``dipper_pep_126``
     - 09:20:02
     - 14 min 19 s
     - SIGNOFF PASS

The summary lines::

   SIGNOFF PASS pep_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dipper_pep: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS pep_lane_126: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dipper_pep_126: 32 passed; not applicable: rebuilt, faults

The top's runs count one more check than at 2.0, the frozen check, which
passed with no cell added, removed, moved or resized and 17 nets
rerouted.

.. list-table:: Top figures, release 2.0 against 2.1
   :header-rows: 1

   * - Figure
     - 2.0
     - 2.1
   * - setup slack at 115 MHz / 126.5 MHz, ns
     - +1.216 / +0.426
     - +1.216 / +0.426
   * - hold slack (top's own run), ns
     - +0.111
     - +0.082
   * - hold slack (flat, both levels), ns
     - +0.059
     - +0.045
   * - synthesized cells
     - 17,433
     - 17,426
   * - timed endpoints
     - 25,922
     - 25,927
   * - power at 115 MHz, mW
     - 112.58
     - 112.59
   * - wire length, um
     - 2,802,400
     - 2,802,940

The lower hold slacks are those of the new register's path into the event
macro's data pin 7.
