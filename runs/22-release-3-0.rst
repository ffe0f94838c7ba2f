Release 3.0 signed off
======================

Release 3.0 is layout revision 3, with the function of release 2.1, the
power measures of *Power recovery of release 3.0* and the bench of *Bench
cases for release 3.0*. The RTL, constraints, flow and layout are those of
the first attempt (*Release 3.0*), whose only miss was the partition's
mutant bar. With the new bench steps, a clean ``make signoff`` gave SIGNOFF
PASS under all four configurations, and the four release runs passed.

Clean build and sign-off
------------------------

A fresh clone of commit ``a704738`` in a folder beside the project, with its
``build`` linked to an empty folder, ran::

   make signoff SIGNOFF_FLAGS=--record

from 15:49:13 to 17:50:27 UTC on 2026-12-25, 121 minutes of wall time at the
pinned four threads, with CI beside it for its first 21 minutes. It built
both levels from the sources, the hand-off with the constraints of both
grades, the whole sign-off of ``pep_lane``, ``dipper_pep``,
``pep_lane_126`` and ``dipper_pep_126`` in that order, then the project's
own checks for each grade. The summary lines::

   SIGNOFF PASS pep_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dipper_pep: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS pep_lane_126: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dipper_pep_126: 30 passed; not applicable: frozen, rebuilt, faults, record

The mutant bars, from the partition's run at 115 MHz::

   PASS  mutants      2 of 2 items passed
           all 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
           control 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

Every own check passed: flat timing, fill timing, fill power, power grid,
bench seeds (now with the three steps at seeds 2 to 5) and clock gate
activity for each grade, and the Gray-bus report, scan shift, strict
antenna check, four-state check, the floorplan checks and the gate
activity miss once. ``make signoff`` exited 0. The routed DEFs hash to
``3bfccafb`` (``pep_lane``) and ``dfbb004d`` (``dipper_pep``) in SHA-256,
the same as at ``ced6c9d``, so the layout, the power figures (21.03 and
20.40 mW per partition, 94.43 and 92.60 mW at the top) and every timing
figure of *Release 3.0* stand. ``--record`` left ``runs/signoff.csv``
unchanged, since every recorded figure came out the same.

Release runs
------------

In the same clone, still at commit ``a704738``, each configuration ran with
``signoff run signoff/NAME.toml --release --out build/release/NAME``, one at
a time, starting while the clean run's strict antenna check was still
running.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Start (UTC, 2026-12-25)
     - Wall time
     - Verdict
   * - ``pep_lane``
     - 17:41:12
     - 13 min 24 s
     - SIGNOFF PASS
   * - ``dipper_pep``
     - 17:54:36
     - 13 min 59 s
     - SIGNOFF PASS
   * - ``pep_lane_126``
     - 18:08:35
     - 13 min 0 s
     - SIGNOFF PASS
   * - ``dipper_pep_126``
     - 18:21:35
     - 13 min 33 s
     - SIGNOFF PASS

The summary lines::

   SIGNOFF PASS pep_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dipper_pep: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS pep_lane_126: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dipper_pep_126: 31 passed; not applicable: frozen, rebuilt, faults

The record of the clean run's figures (27 of 27 at each level) and the power
goals (7 of 7 at the top) passed in every run, and the bench took 63 to 69 s
in the four runs.

Not checked
-----------

The surviving mutants and the reasons that no port or register shows them
are in *Bench cases for release 3.0*; one of them (an elastic buffer
entry that a dropped word also loads) could be shown by a case that was not
written. The bench's runs take 68 to 80 s under the sign-off command,
against its aim of less than 40 s. The density rules and the fill's
parasitics stay outside the sign-off configurations, as the README states.
