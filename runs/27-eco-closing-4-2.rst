Top ECO closing of release 4.2
==============================

Release 4.1 missed two items at the top of its clean sign-off, both made in
the top's ECO stage after its hold repair. The standard outline's flat
timing with the metal fill missed hold by 0.005 ns, and the compact top
failed the sign-off command's slew limit on three memory data pins of one
net. Release 4.2 changes only the ECO and finish stages. The RTL, the
netlists and both partitions' layouts are those of release 4.1.

Causes
------

The hold miss ran from ``u_fitters.u_template_store.read_data[37]`` into
the scan data pin of ``u_fitters.g_fitter[0].u_engine.coefficient_q[146]``
at the fast corner. Timed on the flow's own extraction of the routed top,
before and after the ECO stage of release 4.1::

   stage       output net load   clock to output   hold slack
   5_2_route   0.193 pF          0.382 ns          +0.276 ns
   5_3_eco     0.032 pF          0.187 ns          +0.011 ns

One of the stage's capacitance repairs put a buffer (``max_cap29110``)
beside the register, and the register's output net then carried only that
buffer and the nearby scan data pin. The stage repaired hold once, with a
margin of 0.1 ns, and then ran a second limit repair on the routed nets
that nothing judged for hold. Its log reported +0.124 ns after the hold
repair, on estimates for the nets that the repair had changed.

The slew miss had the same shape. The extraction after the stage's first
detailed route showed no slew violator on the compact top. The second limit
repair and the route after it left the ``A_DIN[41]`` net of coefficient
macros 0 and 1 and the template macro at 0.64 ns against 0.38 ns at the
fast corner. The finish stage listed it in ``6_final.limits.rpt`` and did
not fail.

Repair
------

The ECO stage now ends in rounds. Each round extracts the routed top,
lists the slew, capacitance and fanout violators and reads the worst hold,
then repairs the limits and hold (margin 0.1 ns) and routes again. The
first round always repairs, as the second limit repair did before. The
stage ends after a later round that shows no violator and a worst hold of
at least 0.05 ns at the fast corner, which leaves room for the 0.02 ns that
the fill cost the miss above, and fails after four rounds. Both levels'
finish stages now fail on any violator in their final limit report. The
memories' data outputs are left out of that list, because their Liberty
gives each a capacitance limit of 6.4e-14 pF, which no wire meets.

The check failed on the release 4.1 compact top, read from its
``6_final.odb`` in the working build::

   FAIL: 3 slew, capacitance or fanout violators (see .../compact_limits.rpt):
   max slew: u_fitters.u_coef_store.g_macro[1].u_ram.u_ram/A_DIN[41]
   max slew: u_fitters.u_coef_store.g_macro[0].u_ram.u_ram/A_DIN[41]
   max slew: u_fitters.u_template_store.u_ram.u_ram/A_DIN[41]

and passed on the release 4.1 standard top.

In the working build at commit ``2f8b2ff`` both tops ended after two
rounds::

   standard   eco round 1: 0 limit violators, hold 0.125 ns   (640 hold buffers before it)
              eco round 2: 0 limit violators, hold 0.139 ns   (47 more)
   compact    eco round 1: 0 limit violators, hold 0.139 ns   (819 hold buffers before it)
              eco round 2: 0 limit violators, hold 0.139 ns   (92 more)

The partitions' routed DEFs kept their release 4.1 checksums (``011e22cf``
and ``c7bc3c6f``, SHA-256), and the tops' changed (``badbbd81`` standard,
``28361cba`` compact). Sign-off runs of the working build with ``--only
timing,electrical`` at 126.5 MHz passed on both tops: setup +0.233 ns and
hold +0.127 ns (standard), setup +0.482 ns and hold +0.113 ns (compact),
with no slew item failed. ``make fill-timing`` on the standard run stopped
on its own input check, because a partial run does not list the GDS
among its inputs, after its flat timing had read core clock hold at the fast
corner as +0.051 ns without the fill and +0.077 ns with it.

Clean sign-off at ``475ae42``
-----------------------------

Two fresh clones of commit ``475ae42``, each with its ``build`` linked to an
empty folder, built their outline side by side from 16:13 UTC. The standard
clone then ran ``make signoff SIGNOFF_FLAGS=--record``, and the compact one
``make OUTLINE=compact signoff SIGNOFF_FLAGS=--record`` once the standard's
last sign-off run had ended, so that only one sign-off run was in memory
at a time. CI ran beside the builds and the first sign-off run. Both clones'
routed DEFs and top GDS files were equal to the working build's.

The standard outline's make passed in 138 minutes::

   SIGNOFF PASS pep_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dipper_pep: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS pep_lane_126: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dipper_pep_126: 30 passed; not applicable: frozen, rebuilt, faults, record

and every own check passed at both grades. ``make fill-timing`` at
8.695 ns::

   hold   core_clk   func   fast      0.051    0.077   +0.026
   hold   core_clk   shift  fast      0.051    0.077   +0.026
   setup  core_clk   func   slow      1.021    1.032   +0.011

The worst flat hold of the core clock is now inside the partitions
(+0.051 ns, as in the partition's own run). The top's own worst hold rose
from +0.014 to +0.127 ns, and its power did not move at the third decimal.

The compact outline's sign-off runs started at 17:55, and its make passed
in 111 minutes with every stage of its build up to date::

   SIGNOFF PASS pep_lane_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dipper_pep_compact: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS pep_lane_compact_126: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dipper_pep_compact_126: 30 passed; not applicable: frozen, rebuilt, faults, record

Every own check passed at both grades, those that read the layout among
them: flat timing (setup +1.101 and +0.481 ns, hold +0.073 ns), fill
timing (with the fill, setup +0.854 and +0.464 ns, hold +0.076 ns), fill
power, the power grid, the Gray-bus report, the scan shift through all 26
chains, the strict antenna check (no marker) and the floorplan checks of
both placed levels. CI at ``475ae42`` passed in 1,883 s with an empty home
folder, beside the clean builds and the first sign-off run.

.. list-table:: Release 4.1 and 4.2, clean runs
   :header-rows: 1

   * - Figure
     - 4.1
     - 4.2
   * - Standard top setup, 115 and 126.5 MHz (ns)
     - +1.022 and +0.232
     - +1.023 and +0.233
   * - Standard top hold (ns)
     - +0.014
     - +0.127
   * - Standard flat hold with the fill (ns)
     - -0.005
     - +0.077
   * - Standard top power, 115 and 126.5 MHz (mW)
     - 92.125 and 90.151
     - 92.125 and 90.151
   * - Compact top setup, 115 and 126.5 MHz (ns)
     - +1.306 and +0.516
     - +1.272 and +0.482
   * - Compact top hold (ns)
     - +0.049
     - +0.113
   * - Compact top slew items failed
     - 5 pins (worst 2.243 ns against 0.595 ns)
     - none
   * - Compact top power, 115 and 126.5 MHz (mW)
     - 93.217 and 91.279
     - 93.218 and 91.279
   * - Top cell area, standard and compact (um2)
     - 536,211 and 542,551
     - 536,573 and 543,220

The second round's repairs cost the compact top 0.034 ns of setup at both
grades and added 362 and 669 um2 of cell area to the two tops.

Release runs
------------

The release runs (``signoff run --release``) followed in the clean clones,
one at a time, once the compact outline's last clean sign-off run had ended.
The standard outline's four passed from 19:15 to 20:29 UTC, in 17 to 19
minutes each::

   SIGNOFF PASS pep_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dipper_pep: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS pep_lane_126: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dipper_pep_126: 31 passed; not applicable: frozen, rebuilt, faults

Each left about 6.5 GB in its output folder, and with both clean builds on
the disk the first compact run, ``pep_lane_compact``, stopped when the disk
filled. Its mutants and bench checks ended in errors and the command in a
Python traceback, after 22 checks had passed. The standard runs' folders
were removed, their reports kept, and the release runs of the two compact
tops followed, each folder removed after its run::

   SIGNOFF PASS dipper_pep_compact: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS dipper_pep_compact_126: 31 passed; not applicable: frozen, rebuilt, faults

The release runs of ``pep_lane_compact`` and ``pep_lane_compact_126`` were
not made again. Their clean sign-off runs passed on the same layout.
