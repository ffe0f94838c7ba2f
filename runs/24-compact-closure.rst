Compact outline: closure and figures beside release 3.0
=======================================================

This record gives the timing margins of the compact layout by path class at
both grades and its main figures beside those of release 3.0 on the
standard outline. The class figures come from ``make OUTLINE=compact
GRADE=115 closure-report`` on the working build's sign-off runs of
``pep_lane_compact`` (finished 20:47 UTC on 2026-12-25) and
``dipper_pep_compact`` (21:04 UTC), both SIGNOFF PASS at commit
``8ff5a80``'s layout, whose routed DEFs the clean run of release 4.0
rebuilt (*Release 4.0*), and from ``make OUTLINE=compact GRADE=126
closure-report`` on that clean run's 126.5 MHz sign-off runs. The classes
and the method are those of *Timing closure by path class*. Slacks are in
ns, setup at the slow corner and hold at the fast corner, without metal
fill.

Margins at 115 MHz
------------------

.. list-table:: ``pep_lane_compact``, 8.695 ns
   :header-rows: 1

   * - Class
     - Setup, func
     - Setup, shift
     - Hold
   * - slot fetch legs
     - +1.155
     - +32.460
     - +0.123
   * - SRAM access
     - +2.158
     - +33.463
     - +0.070
   * - ring
     - +27.320
     - +17.320
     - +0.097
   * - scan
     - +3.021
     - +17.143
     - +0.092
   * - bounded crossings
     - +1.195
     - +1.195
     - \-
   * - other
     - +2.116
     - +33.278
     - +0.107

.. list-table:: ``dipper_pep_compact``, 8.695 ns, partitions timed through their views
   :header-rows: 1

   * - Class
     - Setup, func
     - Setup, shift
     - Hold
   * - slot fetch legs
     - +3.211
     - +34.516
     - +0.218
   * - multiply-accumulate
     - +1.021
     - +32.326
     - +0.142
   * - SRAM access
     - +1.245
     - +32.550
     - +0.070
   * - ring
     - +26.288
     - +16.288
     - +0.117
   * - scan
     - +3.625
     - +26.194
     - +0.086
   * - bounded crossings
     - +1.195
     - +1.195
     - \-
   * - other
     - +1.270
     - +32.575
     - +0.107

The top's limiter is the multiply-accumulate class, from a window word
register (``window_data_q[38]``) through the multiplier into
``u_mac_even.product_q[25]``, 6.973 ns of data path with 1.84 mm between
its cells. The partition's is its slot fetch leg, from the window read
register to ``slot_rd_data[1]``. Hold is held by an SRAM write pin in
both levels (+0.070 ns, ``u_window.port_data_q[27]`` into the window
macro's ``B_DIN[27]``). The report's projection to 7.905 ns, the
126.5 MHz grade, keeps every class positive: the multiply-accumulate class
keeps +0.231 ns, the SRAM access +0.455 ns and the partition's fetch legs
+0.365 ns.

Margins at 126.5 MHz
--------------------

.. list-table:: ``pep_lane_compact_126``, 7.905 ns
   :header-rows: 1

   * - Class
     - Setup, func
     - Setup, shift
     - Hold
   * - slot fetch legs
     - +1.155
     - +32.460
     - +0.123
   * - SRAM access
     - +1.368
     - +33.463
     - +0.070
   * - ring
     - +27.320
     - +17.320
     - +0.097
   * - scan
     - +2.231
     - +17.143
     - +0.092
   * - bounded crossings
     - +1.195
     - +1.195
     - \-
   * - other
     - +1.326
     - +33.278
     - +0.107

.. list-table:: ``dipper_pep_compact_126``, 7.905 ns
   :header-rows: 1

   * - Class
     - Setup, func
     - Setup, shift
     - Hold
   * - slot fetch legs
     - +2.421
     - +34.516
     - +0.218
   * - multiply-accumulate
     - +0.231
     - +32.326
     - +0.142
   * - SRAM access
     - +0.455
     - +32.550
     - +0.070
   * - ring
     - +26.288
     - +16.288
     - +0.117
   * - scan
     - +2.835
     - +26.194
     - +0.086
   * - bounded crossings
     - +1.195
     - +1.195
     - \-
   * - other
     - +0.480
     - +32.575
     - +0.107

The sign-off runs are those of the clean ``make OUTLINE=compact signoff``
at commit ``1342c7c`` (``pep_lane_compact_126`` and
``dipper_pep_compact_126``, both SIGNOFF PASS). The partition's fetch legs
have the same figure at both grades, since their budget is one figure in
ns. At the top the multiply-accumulate class keeps +0.231 ns, the SRAM
access +0.455 ns and the other class +0.480 ns, against +0.426, +0.519 and
+0.456 ns on the standard outline at release 2.0 (*Timing closure by path
class at 126.5 MHz*); release 3.0's top kept +0.494 ns at 126.5 MHz. The report's projection to a core clock 10% faster again
(7.187 ns) fails these three classes at the top, by 0.487, 0.263 and
0.238 ns (55, 384 and 8 endpoints), and keeps every class of the
partition.

Beside release 3.0
------------------

The 115 MHz figures of the compact outline come from the working build's
sign-off runs named above and from ``make OUTLINE=compact GRADE=115``
``flat-timing power-grid fill-timing fill-power`` on them. The 126.5 MHz
figures come from the clean run of release 4.0. The figures of release 3.0
are those of its clean run at ``a704738``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Standard, release 3.0
     - Compact
   * - partition die (um2)
     - 1,162,124
     - 929,546 (80.0%)
   * - top bounding box (um2)
     - 10,355,144
     - 8,661,220 (83.6%)
   * - partition utilization at the start
     - 51.6%
     - 64.9%
   * - top's own utilization at the start
     - 50.0%
     - 55.8%
   * - partition cell area, routed (um2)
     - 405,885
     - 404,577
   * - top's own cell area, routed (um2)
     - 524,400
     - 534,989
   * - partition workload power, 115 and 126.5 MHz (mW)
     - 21.033, 20.398
     - 20.748, 20.082
   * - top's own workload power (mW)
     - 10.301, 11.010
     - 9.824, 10.495
   * - top workload power, partitions included (mW)
     - 94.433, 92.602
     - 92.815, 90.823
   * - routed wire, partition (um)
     - 1,060,790
     - 1,099,701
   * - routed wire, top without partitions (um)
     - 2,849,630
     - 3,019,990
   * - core clock insertion and skew, flat (ns)
     - 2.711, 0.635
     - 2.368, 0.684
   * - lane clock insertion and skew, flat, worst lane (ns)
     - 1.173, 0.155
     - 1.143, 0.187
   * - static IR drop, partition plus top, VDD, 115 MHz
     - 0.157%
     - 0.139% (0.034% + 0.105%)
   * - static IR drop, partition plus top, VSS, 115 MHz
     - 0.123%
     - 0.136% (0.031% + 0.104%)
   * - flat setup, 115 and 126.5 MHz (ns)
     - +1.008, +0.493
     - +1.021, +0.231
   * - flat hold (ns)
     - +0.059
     - +0.070

The compact partition is 20% smaller and burns 0.29 mW less in the workload
than the standard one, with 3.7% more wire: its trigger pipeline lies
between the pixel-state pins in a band half as tall as the standard's, and
the crossings past the middle macro cost the rest. The compact top's own
logic has 6% more wire, mostly the longer west-east legs around the arm,
but a shorter clock trunk, and 0.48 mW less power. The core clock's flat
insertion is 0.34 ns shorter, and its skew 0.05 ns larger, within the
0.8 ns limit.
