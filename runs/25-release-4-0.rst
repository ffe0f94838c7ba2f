Release 4.0
===========

Release 4.0 holds both outlines from one commit: the standard outline of
release 3.0, unchanged, and the compact outline of *Compact floorplans*.
Each was built by a clean ``make signoff`` in a fresh clone of its own, the
two clones side by side, and then each configuration ran
``signoff run signoff/NAME.toml --release --out build/release/NAME``.

First attempt at ``2c0880f``
----------------------------

Both clones of commit ``2c0880f`` started at 21:05:48 UTC on 2026-12-25,
with CI beside them. The compact run built and handed off both compact
levels, and then every one of its four sign-off runs stopped with::

   SIGNOFF ERROR: signoff/.toml: [Errno 2] No such file or directory: 'signoff/.toml'

The loop of ``make signoff`` named its configuration
``$$level$(OUTLINE_SUFFIX)``, which the shell read as the variable
``level_compact``, empty; the standard outline has an empty suffix and did
not show it. The own checks that read the sign-off runs then failed too.
The fix braces the level's name (commit ``1342c7c``). The standard run,
28 minutes in and with its first sign-off run under way, was stopped by
hand, so that both outlines come from one commit. CI at ``2c0880f``
passed in 1,288 s.

Clean build and sign-off at ``1342c7c``
---------------------------------------

Two fresh clones of commit ``1342c7c``, each with its ``build`` linked to an
empty folder, started at 21:34:22 UTC on 2026-12-25, side by side, with CI
beside them for its first 22 minutes::

   make signoff                                      (standard outline)
   make OUTLINE=compact signoff SIGNOFF_FLAGS=--record

The standard run ended at 00:38:36 on 2026-12-26 after 184 minutes (11,054 s)
and the compact run at 00:35:05 after 181 minutes (10,843 s), both with
exit status 0, at the pinned four threads. The two side by side took about
1.6 times as long as one alone (121 minutes at release 3.0). Each built both levels of its outline from the
sources, the hand-off with the constraints of both grades, the whole
sign-off of its four configurations, and then the project's own checks for
each grade. The summary lines::

   SIGNOFF PASS pep_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dipper_pep: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS pep_lane_126: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dipper_pep_126: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS pep_lane_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dipper_pep_compact: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS pep_lane_compact_126: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dipper_pep_compact_126: 30 passed; not applicable: frozen, rebuilt, faults, record

Every own check passed in both runs: for each grade flat timing, fill
timing, fill power, the power grid, the bench seeds and the clock gate
activity, and once the Gray-bus report, scan shift, the strict antenna
check, the four-state check, the floorplan checks of both placed levels
(the compact top's included) and the gate activity miss. The hand-off of
each outline passed its cross-check, scan order and spare list.

The layouts hash (SHA-256, first eight digits) as follows. The standard's
are those of release 3.0, and the compact ones those of the working build
whose runs *Compact floorplans* and *Compact outline: closure and figures
beside release 3.0* describe.

.. list-table::
   :header-rows: 1

   * - File
     - Standard
     - Compact
   * - ``pep_lane/3_place.def``
     - ``4eb00aa6``
     - ``5275d2c7``
   * - ``pep_lane/6_final.def``
     - ``3bfccafb``
     - ``08b5b9ab``
   * - ``dipper_pep/6_final.def``
     - ``dfbb004d``
     - ``66d1cf12``
   * - ``pep_lane/final.gds``
     - ``6fc2f6ae``
     - ``c4252998``
   * - ``dipper_pep/final.gds``
     - ``faa3a905``
     - ``a4ef64ee``

.. list-table:: Main figures of the clean runs
   :header-rows: 1

   * - Configuration
     - Setup (ns)
     - Hold (ns)
     - Power (mW)
     - Die (um2)
   * - ``pep_lane``
     - +1.008
     - +0.060
     - 21.033
     - 1,162,124
   * - ``dipper_pep``
     - +1.284
     - +0.113
     - 94.433 (goal 101.3)
     - 10,355,144
   * - ``pep_lane_126``
     - +1.008
     - +0.060
     - 20.398
     - 1,162,124
   * - ``dipper_pep_126``
     - +0.494
     - +0.113
     - 92.602 (goal 100.0)
     - 10,355,144
   * - ``pep_lane_compact``
     - +1.195
     - +0.070
     - 20.748
     - 929,546 (goal 929,699)
   * - ``dipper_pep_compact``
     - +1.022
     - +0.099
     - 92.815 (goal 95.4)
     - 8,661,220 (goal 8,801,872)
   * - ``pep_lane_compact_126``
     - +1.191
     - +0.070
     - 20.082
     - 929,546 (goal 929,699)
   * - ``dipper_pep_compact_126``
     - +0.232
     - +0.099
     - 90.823 (goal 93.5)
     - 8,661,220 (goal 8,801,872)

The standard's figures and ``runs/signoff.csv`` rows came out as at
release 3.0, and its record check passed in every run. ``--record`` in the
compact run left the rows of ``pep_lane_compact`` and ``dipper_pep_compact``
as the working build had recorded them and added those of the two 126.5 MHz
configurations. The mutant bars and coverage are those of release 3.0 at
both outlines (partition 27 of 30 and 19 of 20, top 30 of 30 and 19 of 20;
lines 100% and 99.8%, branches 99.6%), since RTL and bench are the same.

CI (``.ci/run`` with an empty home folder, in a clone of ``1342c7c``)
passed in 1,305 s.

Release runs
------------

In each clone, still at commit ``1342c7c``, the configurations ran with
``signoff run signoff/NAME.toml --release --out build/release/NAME`` once
the clean run's sign-off runs had ended, partitions first, while the clean
run's own checks went on. The 126.5 MHz tops started at 00:42:13 beside
the 115 MHz tops, to finish before the session's end.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Start (UTC)
     - Minutes
     - Verdict
   * - ``pep_lane``
     - 23:35:05
     - 26.6
     - SIGNOFF PASS, 30 passed
   * - ``pep_lane_126``
     - 00:01:43
     - 27.1
     - SIGNOFF PASS, 30 passed
   * - ``pep_lane_compact``
     - 23:32:35
     - 27.4
     - SIGNOFF PASS, 30 passed
   * - ``pep_lane_compact_126``
     - 23:59:57
     - 26.2
     - SIGNOFF PASS, 30 passed
   * - ``dipper_pep_compact``
     - 00:26:10
     - 37.6
     - SIGNOFF PASS, 31 passed
   * - ``dipper_pep``
     - 00:28:51
     - \-
     - still running when the session ended, not judged
   * - ``dipper_pep_126``
     - 00:42:13
     - \-
     - still running when the session ended, not judged
   * - ``dipper_pep_compact_126``
     - 00:42:13
     - \-
     - still running when the session ended, not judged

Five of the eight release runs passed, the record check included. The
three tops that were still running must run again at commit ``1342c7c``,
in clones whose build folders hold the clean runs, before release 4.0 is
complete. Four sign-off runs side by side took about 1.5 times as long as
two.
