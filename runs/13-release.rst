Release 1.0
===========

Release 1.0 is the routed and filled layout of both levels as built from
commit ``6e1b3ea``, signed off by the release runs of the sign-off command at
commit ``caf194e``. The two commits differ only in ``signoff/pending``,
which ``caf194e`` removes: its one row, the fill-aware timing check, passed
in the ``make signoff`` below, so nothing is open for the release.

Clean build and sign-off
------------------------

``make signoff`` ran at commit ``6e1b3ea`` in a new checkout with an empty
build folder. It rebuilt both levels from the RTL to the filled GDS, wrote the
views and the hand-off folder, ran the whole sign-off of the partition and
then of the top, and then every own check. It took 69 minutes 26 seconds of
wall time at the pinned four threads (346 CPU minutes): about 35 minutes for
the flow, the hand-off and the own checks, 12 minutes for the partition's
sign-off run and 23 minutes for the top's, of which the top's DRC took most.

The routed DEFs came out byte for byte equal to those of the closure record
(SHA-256 beginning ``b23b2398`` for ``pep_lane`` and ``eee42104`` for
``dipper_pep``), and every sign-off figure equals ``runs/signoff.csv`` to
its recorded digits, so the file was not rewritten. The filled GDS, the
first one with the keep-away around critical nets and the TopMetal2 edge
band, passed DRC with the kit's extra rules and LVS at both levels.

Own checks of that run, each ending in its PASS line:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Result
   * - ``flat-timing``
     - both modes at slow and fast, setup +0.144 ns, hold +0.052 ns (ring
       clock, fast); core insertion 2.181 ns and skew 0.564 ns, lanes at
       most 1.124 ns and 0.147 ns (slow)
   * - ``fill-timing``
     - with each net's fill increment, setup +0.100 ns (core clock, slow),
       hold +0.056 ns (ring clock, fast), core hold +0.084 ns; fill adds
       11.5% of net capacitance in the partition and 6.2% at the top
   * - ``gray-report-lane``
     - largest Gray-bus delay 0.588 ns, spread 0.157 ns (with fill)
   * - ``scan-shift``
     - all 26 chains shift their length
   * - ``power-grid``
     - IR drop sums 0.172% (VDD) and 0.152% (VSS) against 3.0%; current
       density at most 0.414 of the limit (Via1 to Via4 at the top)
   * - ``antenna-strict``
     - 0 markers in the top's GDS
   * - ``xcheck``
     - no control output unknown after reset
   * - ``check-floorplan-lane``, ``check-floorplan-top``
     - both pass
   * - hand-off cross-check (part of ``make handoff``)
     - LEF, DEF and Liberty pins and outlines agree; the partition's cell in
       the top's GDS equals the partition's own GDS

Sign-off lines of that run, seconds left out::

   SIGNOFF PASS pep_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dipper_pep: 31 passed; not applicable: frozen, rebuilt, faults

Release runs
------------

At commit ``caf194e``, on the same build folder, ``signoff run
signoff/pep_lane.toml --release`` and then ``signoff run
signoff/dipper_pep.toml --release``. The partition's run took 10 minutes 8
seconds and the top's 14 minutes 4 seconds. Both gave SIGNOFF PASS.

Partition, seconds left out::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  placement    3 of 3 items passed
   PASS  grid         7 of 7 items passed
   PASS  antenna      1 of 1 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  crossings    9 of 9 items passed
   PASS  corners      12 of 12 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  macros       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       22 of 22 items passed
   PASS  sdc          24 of 24 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  bench        17 of 17 items passed
   PASS  coverage     3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       27 of 27 items passed
   SIGNOFF PASS pep_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

Top, seconds left out::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  placement    3 of 3 items passed
   PASS  structure    6 of 6 items passed
   PASS  antenna      1 of 1 items passed
   PASS  grid         7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  crossings    7 of 7 items passed
   PASS  corners      12 of 12 items passed
   PASS  slack        42 of 42 items passed
   PASS  equiv        6 of 6 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          27 of 27 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  bench        20 of 20 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  routing      6 of 6 items passed
   PASS  macros       19 of 19 items passed
   PASS  power        8 of 8 items passed
   PASS  rtl          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        6 of 6 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       27 of 27 items passed
   SIGNOFF PASS dipper_pep: 31 passed; not applicable: frozen, rebuilt, faults

Figures of the release runs
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - pep_lane
     - dipper_pep
   * - Setup slack, worst over clocks, modes and corners
     - +1.273 ns
     - +0.147 ns
   * - Hold slack, worst over clocks, modes and corners
     - +0.059 ns
     - +0.121 ns
   * - Power
     - 24.6 mW
     - 111.5 mW
   * - Synthesized cells
     - 13,221
     - 16,772
   * - Standard-cell area
     - 401,619 um2
     - 515,574 um2
   * - Die area (bounding box of the outline)
     - 1,162,123 um2
     - 10,355,144 um2
   * - Wire length
     - 1,060,295 um
     - 2,943,493 um
   * - Timed endpoints, exceptions (endpoints excepted)
     - 21,713, 23 (654)
     - 25,887, 17 (532)

Density rules on the released layout
------------------------------------

The sign-off configurations leave the kit's density rules out. After the
release runs, the kit's DRC runner ran its density rules alone
(``run_drc.py --density_only``, three threads) on both released GDS files,
the first such run on the fill with the keep-away. The partition took 86 s,
the top 20 minutes::

   pep_lane    Violated rules are : {'TM2.c'}
   dipper_pep  Violated rules are : {'M5Fil.h', 'M2Fil.h', 'M1Fil.h', 'M4Fil.h', 'M3Fil.h', 'AFil.g2'}

The partition misses only the global TopMetal2 minimum, since it leaves
that layer to the top. The top has 51 markers (Activ 11, Metal1 7, Metal2
9, Metal3 8, Metal4 7, Metal5 9), all on 800 um windows that overlap the
notch. The deck divides a window's metal by its whole area, notch included.
Its own marker text gives the area inside the die and the ratio there, 27.3
to 54.8%, all above the 25% minimum. Every global rule of the top passes.
The figures are close to those of the first fill (28.3 to 55.6%), since the
keep-away removed little fill.

After the release
-----------------

``make signoff`` ran again from a clean clone of commit ``8d724bd``, which
holds the checks and documents added after the release, with an empty build
folder. It took 67 minutes 59 seconds and passed at both levels and in
every own check, the new ``fill-power`` and the scan chain order of the
hand-off included. The routed DEFs, the filled GDS files and every file of
the hand-off came out byte for byte equal to those in the release's build
folder, to which ``make handoff`` had added the scan chain table after the
release (manifests equal but for the commit line). The clone lay outside the
project's usual folder, so the lock check had no locked files beside it and
was not applicable (``pep_lane`` 29 checks, ``dipper_pep`` 30). The lock
check passed in both release runs.

The hand-off cross-check was seen to fail on a copy of the partition's LEF
with its ``core_clk`` pin removed: it reported the pin in the DEF and in the
three Liberty views but not in the LEF (4 mismatches) and exited 1.

What the release leaves open
----------------------------

Nothing is on the pending list. At the release these limits of the
evidence stood, and the README lists them. The sign-off extraction, power
and IR drop exclude the metal fill, and the fill-aware check covered timing
only. The kit's density rules are not part of the sign-off configurations.
The whole-chip bench built with two fitters never saw two results in one
cycle. The own checks have the limits that the README names.

Two of them were narrowed after the release, without a change to the RTL
or the layout. ``make fill-power`` estimates power and drop with the fill
(vectorless, +1.50% at the top, +1.85% in a partition, drop sums 0.174% and
0.154%), and ``make bench-event-queue`` runs the event queue alone with two
and three fitters, with several hundred cycles of simultaneous results.
