Release 2.0
===========

Release 2.0 is the routed and filled layout of revision 2, as built from
commit ``9198db8``, signed off at both speed grades by the release runs of
the sign-off command at commit ``c8b9423``. The two commits differ only in
``runs/signoff.csv``, which ``c8b9423`` renews with the figures that the
clean run below recorded for all four configurations. Nothing is on the
pending list.

Clean build and sign-off
------------------------

A fresh clone of commit ``9198db8`` in a folder beside the project, with its
``build`` linked to an empty folder, ran::

   make signoff SIGNOFF_FLAGS=--record

from 23:45:16 UTC on 2026-12-24. It took 108 minutes 10 seconds of wall
time at the pinned four threads (662 CPU minutes): the flow of both levels,
the hand-off with the constraints of both grades, the whole sign-off of
``pep_lane``, ``dipper_pep``, ``pep_lane_126`` and ``dipper_pep_126`` in that
order, then the project's own checks for each grade. It exited 0. The
summary lines::

   SIGNOFF PASS pep_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dipper_pep: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS pep_lane_126: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dipper_pep_126: 30 passed; not applicable: frozen, rebuilt, faults, record

The record check is not applicable in a run that records. Every own check
passed: flat timing, fill timing, fill power, power grid and the bench seeds
for each grade, and the Gray-bus report, scan shift, strict antenna check
(0 markers), four-state check and the floorplan checks once. The routed DEFs
hash to ``308242b5`` (``pep_lane``) and ``eacb55e7`` (``dipper_pep``), the
same as the working build's.

An earlier clean run at commit ``4213442`` had failed ``dipper_pep`` on
electrical checks alone, at the reset tree's top level (run record *Speed
grade 126.5 MHz*, run 6), and was stopped.

Release runs
------------

In the same clone, moved to commit ``c8b9423``, each configuration ran with
``signoff run signoff/NAME.toml --release --out build/release/NAME``, one
at a time. The output folder kept the runs of ``make signoff``, which the
top's configurations name as their partition's report, in place.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Start (UTC, 2026-12-25)
     - Wall time
     - Verdict
   * - ``pep_lane``
     - 01:16:35
     - 10 min 47 s
     - SIGNOFF PASS
   * - ``dipper_pep``
     - 01:27:22
     - 13 min 29 s
     - SIGNOFF PASS
   * - ``pep_lane_126``
     - 01:40:51
     - 11 min 13 s
     - SIGNOFF PASS
   * - ``dipper_pep_126``
     - 01:52:04
     - 14 min 31 s
     - SIGNOFF PASS

The summary lines::

   SIGNOFF PASS pep_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dipper_pep: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS pep_lane_126: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dipper_pep_126: 31 passed; not applicable: frozen, rebuilt, faults

Hand-off
--------

The hand-off of the clean run holds, for each level, the filled GDS, the
LEF, Liberty at three corners, the synthesized, final and supply-connected
netlists, the DEF, SPEF with fill at three corners, the plain constraints
of both modes for each grade (``<level>.<mode>.sdc`` and
``<level>_126.<mode>.sdc``), the scan chain order, the list of spare cells
and a manifest. The cross-check of views and GDS passed.
