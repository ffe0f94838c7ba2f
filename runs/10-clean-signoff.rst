Sign-off from a clean checkout
==============================

``make signoff`` ran from a fresh clone of commit ``5a0a837`` with an empty
build folder. It rebuilt both levels to their filled GDS, wrote the views and
the hand-off folder, ran the whole sign-off of the partition and then of the
top, and then the project's own checks, in 53 minutes. The routed DEFs of
both levels came out byte for byte the same as those of the earlier builds.

Sign-off, with the seconds left out::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  placement    3 of 3 items passed
   PASS  structure    6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  antenna      1 of 1 items passed
   PASS  crossings    9 of 9 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  corners      12 of 12 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  macros       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       22 of 22 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          24 of 24 items passed
   PASS  routing      6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  bench        17 of 17 items passed
   PASS  lvs          10 of 10 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       27 of 27 items passed
   SIGNOFF PASS pep_lane: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  structure    6 of 6 items passed
   PASS  placement    3 of 3 items passed
   PASS  antenna      1 of 1 items passed
   PASS  grid         7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  corners      12 of 12 items passed
   PASS  crossings    7 of 7 items passed
   PASS  slack        42 of 42 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          27 of 27 items passed
   PASS  bench        20 of 20 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  macros       19 of 19 items passed
   PASS  power        8 of 8 items passed
   PASS  routing      6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          13 of 13 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        5 of 5 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       27 of 27 items passed
   SIGNOFF PASS dipper_pep: 30 passed; not applicable: lock, frozen, rebuilt, faults

The ``lock`` lines are left out: the check is not applicable in the clone,
which has no copy of the locked limits beside it. The same runs in the
working checkout passed ``lock`` with the same figures.

The project's own checks::

   GRAY BUSES PASS       0.567 ns worst datapath, 0.155 ns worst spread
   FLAT TIMING PASS      slow func, slow shift, fast func, fast shift
   SCAN SHIFT PASS       26 of 26 chains
   POWER GRID PASS       drops 0.172% (VDD) and 0.152% (VSS) added over the levels
   ANTENNA PASS          0 markers
   XCHECK PASS
   FLOORPLAN pep_lane PASS
   FLOORPLAN dipper_pep PASS

Nothing failed. The kit's density rules are not part of this run (see the
fill record).
