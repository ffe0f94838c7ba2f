Timing closure by path class at 126.5 MHz
=========================================

This record sorts the worst paths of the one layout at 7.905 ns into the
path classes of the release 1.0 closure record (*Timing closure by path
class*), gives the margin of each class at both levels and shows which
classes would limit a core clock raised by a further 10%, to 7.187 ns.

The figures come from ``make GRADE=126 closure-report`` on the sign-off runs
of ``pep_lane_126`` (finished 00:51 UTC on 2026-12-25) and
``dipper_pep_126`` (01:12 UTC), both SIGNOFF PASS, made by the clean ``make
signoff SIGNOFF_FLAGS=--record`` at commit ``9198db8``. Their routed DEFs
hash to ``308242b5`` (``pep_lane``) and ``eacb55e7`` (``dipper_pep``). The
parasitics are the sign-off extraction without metal fill. The method and
the classes are those of the release 1.0 record, with the faster period
derived from the grade's own.

Margins
-------

Worst slack of each class, ns, setup at the slow corner and hold at the
fast corner.

.. list-table:: ``pep_lane`` alone, 7.905 ns
   :header-rows: 1

   * - Class
     - Setup, func
     - Setup, shift
     - Hold
   * - slot fetch legs
     - +1.065
     - +32.370
     - +0.104
   * - SRAM access
     - +1.508
     - +33.603
     - +0.067
   * - ring
     - +27.570
     - +17.570
     - +0.110
   * - scan
     - +2.174
     - +17.584
     - +0.077
   * - bounded crossings
     - +1.287
     - +1.286
     - \-
   * - other
     - +1.188
     - +33.283
     - +0.105

.. list-table:: ``dipper_pep`` with its four partitions, flat, 7.905 ns
   :header-rows: 1

   * - Class
     - Setup, func
     - Setup, shift
     - Hold
     - Release 1.0 at 8.695 ns (setup, func)
   * - slot fetch legs
     - +2.943
     - +35.038
     - +0.192
     - +3.037
   * - multiply-accumulate
     - +0.426
     - +32.521
     - +0.120
     - +0.144
   * - SRAM access
     - +0.519
     - +32.614
     - +0.067
     - +0.329
   * - ring
     - +27.137
     - +17.137
     - +0.059
     - +26.811
   * - scan
     - +1.699
     - +25.794
     - +0.074
     - +3.766
   * - bounded crossings
     - +1.287
     - +1.286
     - \-
     - +1.455
   * - other
     - +0.456
     - +32.551
     - +0.105
     - +0.755

At a period 0.79 ns shorter, the multiply-accumulate and SRAM classes of
the top keep more setup margin than at release 1.0, and the other class
0.30 ns less, which is less than the 0.79 ns cut. The partition keeps
+1.065 ns on its fetch legs with the same 2.445 ns share as at 115 MHz.

Worst paths
-----------

Flat top, func, slow corner, from ``closure.rpt``.

.. code-block:: text

   multiply-accumulate  setup +0.426 ns
     from u_fitters.g_fitter[0].u_engine.lane_q[1]$_DFF_PP0_/Q
     to   u_fitters.g_fitter[0].u_engine.u_mac_odd.product_q[27]$_DFF_PP0_/D
     data path 6.749 ns (cells 6.679, pin to pin wires 0.063), about 1.27 mm between its cells
     clock latency 2.227 ns launch, 1.993 ns capture, skew -0.234 ns

   SRAM access  setup +0.519 ns
     from u_fitters.u_coef_store.g_macro[0].u_ram.u_ram/A_DOUT[52]
     to   u_fitters.u_coef_store.g_macro[0].data_q[52]$_DFF_PP0_/D
     data path 6.893 ns (cells 6.893), about 0.29 mm between its cells
     largest steps: 6.776 u_ram (RM_IHPSG13_1P_512x64_c2_bm_bist); 0.117 rebuffer3121 (sg13g2_buf_1)

   other  setup +0.456 ns
     from u_fitters.head_slot_q[13]$_DFF_PP0_/Q
     to   u_fitters.slot_rd_addr[1]$_DFF_PP0_/D
     data path 6.542 ns (cells 6.397, pin to pin wires 0.141), about 2.25 mm between its cells
     largest steps: 1.136 _15744_ (sg13g2_nor2_1); 0.531 head_slot_q[13] (sg13g2_sdfrbpq_2)

The multiply-accumulate class is now the multiplier itself: the lane
select, the template subtraction, the clip and the 16 by 16 product in one
cycle, 6.68 ns of cells over 1.27 mm. The pair select of release 1.0 is
gone (the coefficient copy shifts). The coefficient read keeps only the
macro's 6.78 ns access and one buffer, since its register stands in front
of the pin. The arbiter's worst path now ends at the slot read address
rather than the coefficient address, and still crosses 2.25 mm.

A further 10%
-------------

At 7.187 ns, with the setup uncertainty kept at 0.25 ns, every core setup
slack in the functional mode drops by 0.718 ns.

.. list-table::
   :header-rows: 1

   * - Level
     - Class
     - At 7.905 ns
     - At 7.187 ns
     - Endpoints below 0.718 ns
   * - ``dipper_pep``
     - multiply-accumulate
     - +0.426
     - -0.292
     - 25
   * - ``dipper_pep``
     - other
     - +0.456
     - -0.262
     - 1
   * - ``dipper_pep``
     - SRAM access
     - +0.519
     - -0.199
     - 384
   * - ``dipper_pep``
     - slot fetch legs
     - +2.943
     - +2.225
     - 0
   * - ``dipper_pep``
     - scan
     - +1.699
     - +0.981
     - 0
   * - ``pep_lane``
     - slot fetch legs
     - +1.065
     - +0.347
     - 0
   * - ``pep_lane``
     - other
     - +1.188
     - +0.470
     - 0
   * - ``pep_lane``
     - SRAM access
     - +1.508
     - +0.790
     - 0

The limiter of a further 10% is the coefficient macros' read: all 384 read
registers would miss by up to 0.199 ns, and no placement can mend that,
because the 512x64 macro's access at the slow corner (6.78 ns) with its
library setup time and the uncertainty leaves too little of 7.187 ns. A
faster grade would need a registered read one cycle later or a faster
memory. The multiplier (-0.292 ns) would need a pipeline stage, and the
arbiter's path (-0.262 ns, one endpoint) a shorter placement. The partition
would still pass.

Pictures
--------

Each picture shows the placement of the run's DEF with the worst setup path
of the level's worst class in red, the next four endpoints of that class in
orange and its worst hold path in blue. Both were made by ``make
GRADE=126 closure-report`` from the runs named above.

.. image:: ../doc/images/dipper_pep_closure_126.png
   :width: 800
   :alt: flat top with the multiply-accumulate paths drawn over its placement

.. image:: ../doc/images/pep_lane_closure_126.png
   :width: 800
   :alt: partition with its slot fetch paths drawn over its placement
