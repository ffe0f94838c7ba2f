Timing closure by path class
============================

Both levels close timing with their least margin in a few groups of paths.
This record sorts the worst setup and hold paths of every clock and mode
into those groups, gives the margin that each keeps, and shows which of them
would limit a core clock raised by 10%.

The figures come from ``make closure-report`` on the sign-off runs in
``build/signoff``: the partition's run that finished at 09:49 UTC and the
top's at 10:27 UTC on 2026-12-24, both SIGNOFF PASS, on the routed layouts
whose DEFs hash to ``b23b2398`` (``pep_lane``) and ``eee42104``
(``dipper_pep``). The parasitics are the sign-off extraction without metal
fill. The same target on a copy of the
top's previous run (07:00 UTC, same layout) gave the same figures to the
picosecond.

Method
------

``scripts/closure_report.tcl`` runs in the router once per level, mode and
corner (eight runs). It reads the sign-off run's ``layout/final.v``,
``layout/final.def`` and ``parasitics/<corner>.spef`` with
``constraints/<level>.<mode>.sdc``. The top is timed flat with its four
partitions, loaded as the flat timing loads them (the record on flat timing
across the levels), so a fetch leg runs from a register at the top to a
register in the partition or back. Setup and hold are both reported at both
corners, and the tables below take the worse corner.

Every path belongs to the first class in this order that claims it.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Class
     - Paths
   * - bounded crossings
     - launched and captured by unrelated clocks (lane and core, ring and
       core), or started at a raw reset port, each bounded by
       ``set_max_delay``
   * - scan
     - ending at a scan data pin (``SCD``), or starting at ``scan_in`` or
       ending at ``scan_out``
   * - ring
     - launched and captured by ``ring_clk``
   * - slot fetch legs
     - at the top, core paths between a top register and a partition
       register, which pass the ``slot_*``, ``win_*`` and ``dsk_*`` pins;
       in the partition alone, paths from or to those ports
   * - SRAM access
     - starting or ending at a macro pin
   * - multiply-accumulate
     - starting or ending in the fitter's datapath
       (``u_fitters.g_fitter[*].u_engine``), top only
   * - other
     - the rest, which includes the recovery and removal checks of the
       synchronized resets

Each class is searched with ``find_timing_paths`` and its own
``-from``/``-through``/``-to`` filter, and the five worst endpoints of the
class are kept. The worst path of each is printed with ``report_checks``
between its two ends, and the run stops when that report's slack differs
from the search's. Other paths are searched only between registers and ports
of one level that no other class claims, so that the fitter's and the SRAMs'
paths cannot crowd them out. Each run writes its text report (``.rpt``), one
line per kept path (``.classes``), and every pin of those paths with its
instance, cell, delay, arrival and location in the DEF (``.points``). It
fails on a missing or empty input, on parasitics missing on a driver with
loads, on a class with no path where its logic is timed (the crossings have
no hold check, and the partition has no fitter), and when the worst path of a
clock, or any core endpoint below the faster clock's cut, is worse than the
worst found for its class.

``scripts/closure_summary.py`` reads the 32 files, names the runs from their
``report.json``, writes ``closure.rpt`` and draws the pictures. The whole
target took 37 s, with router runs of 1 to 2 s for the partition and 5 to
9 s for the flat top, on four threads.

Margins
-------

Worst slack of each class, ns, setup at the slow corner and hold at the
fast corner, which was the worse one in every case.

.. list-table:: ``pep_lane`` alone
   :header-rows: 1

   * - Class
     - Setup, func
     - Setup, shift
     - Hold, func
     - Hold, shift
   * - slot fetch legs
     - +1.274
     - +32.579
     - +0.111
     - +0.111
   * - SRAM access
     - +1.766
     - +33.071
     - +0.059
     - +0.059
   * - ring
     - +27.661
     - +17.661
     - +0.118
     - +0.118
   * - scan
     - +3.161
     - +17.365
     - +0.104
     - +0.104
   * - bounded crossings
     - +1.455
     - +1.455
     - \-
     - \-
   * - other
     - +1.833
     - +33.138
     - +0.107
     - +0.107

.. list-table:: ``dipper_pep`` with its four partitions, flat
   :header-rows: 1

   * - Class
     - Setup, func
     - Setup, shift
     - Hold, func
     - Hold, shift
   * - slot fetch legs
     - +3.037
     - +34.342
     - +0.269
     - +0.269
   * - multiply-accumulate
     - +0.144
     - +31.449
     - +0.141
     - +0.141
   * - SRAM access
     - +0.329
     - +31.634
     - +0.059
     - +0.059
   * - ring
     - +26.811
     - +16.811
     - +0.052
     - +0.052
   * - scan
     - +3.766
     - +26.494
     - +0.104
     - +0.104
   * - bounded crossings
     - +1.455
     - +1.455
     - \-
     - \-
   * - other
     - +0.755
     - +32.060
     - +0.106
     - +0.106

The worst figures of each level agree with the sign-off runs and the flat
timing: +1.274 ns setup (+1.273 ns in the sign-off run) and +0.059 ns hold
in the partition, and +0.144 ns setup and +0.052 ns hold flat. Hold is the
same in both modes, since no hold check depends on the period. In the shift
mode the crossings keep their functional bounds and are the tightest setup
class. The ring and scan classes follow, because their ports keep 10 to
20 ns of the 40 ns cycle outside.

Per capture clock, the worst path of the flat top falls in these classes.

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup, func
     - Setup, shift
     - Hold (both modes)
   * - ``core_clk``
     - +0.144 multiply-accumulate
     - +1.455 crossing
     - +0.059 SRAM access
   * - ``lane0_clk`` to ``lane3_clk``
     - +3.664 to +4.247, crossing or lane capture (other)
     - +4.247 crossing
     - +0.135 scan
   * - ``ring_clk``
     - +2.744 crossing
     - +2.744 crossing
     - +0.052 ring

In the partition alone ``core_clk`` is limited by the fetch legs (+1.274 ns
setup) and the SRAMs (+0.059 ns hold), ``lane_clk`` by the crossings
(+3.056 ns) and ``ring_clk`` by the crossings (+2.948 ns) and the ring
(+0.118 ns hold).

Worst paths
-----------

Flat top, func, slow corner, from ``closure.rpt``. Latencies are the clock
network delays of launch and capture, and skew is capture less launch. The
distance is the sum of the Manhattan steps between the path's cells in the
DEF.

.. code-block:: text

   multiply-accumulate  setup +0.144 ns
     from u_fitters.g_fitter[0].u_engine.phase_q[2]$_DFF_PP0_/Q
     to   u_fitters.g_fitter[0].u_engine.coefficient_pair_q[10]$_DFF_PP0_/D
     data path 7.780 ns (cells 7.026, pin to pin wires 0.751), about 3.86 mm between its cells
     clock latency 2.028 ns launch, 1.836 ns capture, skew -0.192 ns, reconvergence 0.155 ns
     largest steps: 1.237 _14616_ (sg13g2_or2_1); 0.938 rebuffer5006 (sg13g2_buf_2); 0.922 rebuffer7874 (sg13g2_buf_2)

   SRAM access  setup +0.329 ns
     from u_fitters.u_coef_store.g_macro[2].u_ram.u_ram/A_DOUT[58]
     to   u_fitters.u_coef_store.g_macro[2].data_q[58]$_DFF_PP0_/D
     data path 7.701 ns (cells 7.630, pin to pin wires 0.071), about 1.39 mm between its cells
     clock latency 1.828 ns launch, 1.920 ns capture, skew +0.092 ns, reconvergence 0.069 ns
     largest steps: 6.774 u_ram (RM_IHPSG13_1P_512x64_c2_bm_bist); 0.856 max_cap10006 (sg13g2_buf_1)

   other  setup +0.755 ns
     from u_fitters.head_slot_q[4]$_DFF_PP0_/Q
     to   u_fitters.u_coef_store.addr_q[4]$_DFF_PP0_/D
     data path 7.196 ns (cells 6.788, pin to pin wires 0.407), about 3.89 mm between its cells
     clock latency 1.943 ns launch, 1.816 ns capture, skew -0.127 ns, reconvergence 0.023 ns
     largest steps: 1.555 _18610_ (sg13g2_nand2_1); 0.622 head_slot_q[4] (sg13g2_sdfrbpq_2); 0.563 rebuffer7188 (sg13g2_buf_2)

   slot fetch legs  setup +3.037 ns
     from u_deskew.tone_q[5]$_DFFE_PP1P_/Q
     to   u_lane0/tone_q[5]$_DFF_PP0_/D
     data path 4.922 ns (cells 4.604, pin to pin wires 0.318), about 3.11 mm between its cells
     clock latency 1.969 ns launch, 1.795 ns capture, skew -0.174 ns, reconvergence 0.023 ns
     largest steps: 1.225 rebuffer2891 (sg13g2_inv_1); 1.189 rebuffer2892 (sg13g2_inv_1); 0.947 tone_q[5] (sg13g2_sdfrbpq_1)

The fitter's worst path is the coefficient pair select. ``phase_q`` drives
the select about 1.2 mm east, past the eastern coefficient macros, to the
fitter's ``coefficient_q`` registers, which were placed there beside the
coefficient store's data registers, and the selected pair comes back the
same distance to ``coefficient_pair_q``. No multiplier is on the path. The
SRAM class is limited by the coefficient macros' 6.77 ns access at the slow
corner (78% of the period), after which one buffer drives about 0.9 mm of
wire east to the same group of data registers. The worst other path is the
arbiter's head slot into the coefficient address. It runs down the top's
central column from 2.2 mm to 0.4 mm above the south edge and back up to
1.1 mm. The longest fetch leg is the deskew's tone to ``u_lane0``, about
3.1 mm through three inverters, and keeps 3.0 ns, so the fetch legs are not
where the top is tight.

In the partition alone the fetch legs are the tightest setup class
(+1.274 ns, ``slot_rd_addr[1]`` through one hold delay cell to
``read_addr_q[1]``), which is the partition's side of the top's 6.0 ns port
budget. The window macro's read (5.61 ns access) keeps +1.766 ns.

Hold is tightest on the top's ring input (``ring_din[5]`` to
``u_regs.ring_in_q[5]``, +0.052 ns at fast through one delay cell) and on
the pixel-state macros' write data in each partition (``write_high_q[5]`` to
``B_DIN[5]``, +0.059 ns against the macro's library hold time).

A 10% faster core clock
-----------------------

At 7.905 ns instead of 8.695 ns, every core setup slack in the functional
mode drops by 0.790 ns, as long as the setup uncertainty stays at 0.25 ns
and the layout, latencies and derates are unchanged. The script counts the
core endpoints that would fall below zero by class.

.. list-table::
   :header-rows: 1

   * - Level
     - Class
     - Slack now
     - At 7.905 ns
     - Endpoints below 0.790 ns
   * - ``dipper_pep``
     - multiply-accumulate
     - +0.144
     - -0.646
     - 61
   * - ``dipper_pep``
     - SRAM access
     - +0.329
     - -0.461
     - 79
   * - ``dipper_pep``
     - other
     - +0.755
     - -0.035
     - 3
   * - ``dipper_pep``
     - slot fetch legs
     - +3.037
     - +2.247
     - 0
   * - ``dipper_pep``
     - scan
     - +3.766
     - +2.976
     - 0
   * - ``pep_lane``
     - slot fetch legs
     - +1.274
     - +0.484
     - 0
   * - ``pep_lane``
     - SRAM access
     - +1.766
     - +0.976
     - 0
   * - ``pep_lane``
     - other
     - +1.833
     - +1.043
     - 0

The top would fail on 143 endpoints, in the fitter's datapath, the
coefficient macros' read and the arbiter's logic, and by 0.646 ns at
worst. The partition would still pass. Scaling the uncertainty with the
period (0.227 ns) would add 0.023 ns to each figure and change no verdict.
The ring and lane clocks, the crossings' 5.0 ns bounds, hold, and the shift
mode's tester clock do not follow the core clock. The partition's fetch
figures assume that the top keeps its 6.0 ns of each leg. The flat figures
carry the real sum of both sides.

Pictures
--------

Each picture shows the placement from the run's DEF (cells in light grey,
SRAMs in dark grey, partition outlines), the worst setup path of the level's
worst class in red, the next four endpoints of that class in orange and its
worst hold path in blue, with a circle at each startpoint and a square at
each endpoint. Both were made by ``make closure-report`` from the runs named
above and copied from ``build/checks/closure/``. Each PNG names the run in
its comment field.

.. image:: ../doc/images/dipper_pep_closure.png
   :width: 800
   :alt: flat top with the multiply-accumulate paths drawn over its placement

.. image:: ../doc/images/pep_lane_closure.png
   :width: 800
   :alt: partition with its slot fetch paths drawn over its placement

Development and checks
----------------------

The first version searched other paths without a filter, among the 20
worst endpoints of each path group, and reported the top's other class at
+1.862 ns (a reset recovery check). The fitter's and the SRAMs' paths had
filled the search of the core group. The count of endpoints below the faster
clock's cut found an other path at +0.755 ns, and the run now fails when
that happens. With the search restricted to unclaimed registers the
partition's other class moved as well:

.. list-table::
   :header-rows: 1

   * - Other class
     - Unfiltered search
     - Unclaimed registers
   * - ``dipper_pep`` setup, func, slow
     - +1.862
     - +0.755
   * - ``pep_lane`` setup, func, slow
     - +2.481
     - +1.833
   * - ``pep_lane`` hold, func, slow
     - +1.010
     - +0.380

The check of each class against the clock's worst path and the count below
the cut cannot see a miss in a class that has neither. The partition's miss
above passed both.

The router's timer gives no point list for a path after the first 1,023 path
objects of a session, so the reports name each path by its two ends, and the
slack comparison guards against a different path between them.

The target was seen to fail on these inputs:

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - top run without ``fast_1p32V_m40C.spef``
     - ``CLOSURE FAIL: no file .../fast_1p32V_m40C.spef``
   * - partition SPEF with its first 500 nets taken out
     - ``parasitics missing on 328 drivers`` alone, ``1312`` flat
   * - fetch class pointed at ``test_mode``, which is constant
     - ``CLOSURE FAIL: no setup path of class fetch`` (top), a timer error
       on the empty port list (partition)
   * - other paths searched unfiltered
     - ``the class search missed a setup path of class other, slack 0.755495``
   * - a missing ``.points`` file, or the fitter's rows taken out of the
       shift reports
     - ``CLOSURE FAIL: no file ...``, ``no setup path of mac in dipper_pep shift``

Not covered: the parasitics carry no metal fill, which the record on timing
with the metal fill measures separately. The faster clock is judged from the
present layout, without the repair that a new target would bring. The
picture draws straight lines between cells, not the routed wires.
