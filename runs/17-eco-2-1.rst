Metal-only ECO: drop mark in event word bit 7
=============================================

Release 2.1 sets bit 7 of an event word (*drop before*) on the first word
written after results were dropped at the full event queue. The change was
made in metal only on the release 2.0 top, from spare cells that 2.0 placed
for the purpose. The partition is not touched. This record covers the
start, the spares and nets, the routing, the masks and what failed on the
way.

Start
-----

``make eco-layout`` builds the 2.0 layout of both levels with the targets of
the frozen flow, then ``scripts/eco_start_check.py`` compares it with the
figures of ``runs/release-2.0-layout.txt``: the sha256 of both routed DEFs,
and a content hash of the partition's filled GDS, the kit's cell GDS, the
four memory GDS and the top's GDS without and with fill. A clean folder
built from commit ``c8b94235`` gave the same DEFs and a byte-identical
filled GDS in 7 min 45 s, before the ECO existed.

With one shape of ``sg13g2_inv_1`` moved in a copy of the kit's cell GDS,
the start is refused while both DEFs still match::

   match     pep_lane_def def 308242b530ce build/pep_lane/6_final.def
   match     dipper_pep_def def eacb55e7be92 build/dipper_pep/6_final.def
   DIFFERS   kit_cells gds recorded c16241d848b4, found 993bf302edb0 build/scratch/xor/sg13g2_stdcell_inv_moved.gds
   ECO START FAIL

Spares and nets
---------------

The mark takes six cells of the formatter's first spare group, which lies
beside the driver of the event macro's read enable and 240 um from its data
pin 7. The RTL register ``drop_mark_q`` is the spare flip-flop under its own
name, and equivalence pairs it by function.

.. list-table::
   :header-rows: 1

   * - Spare
     - Cell
     - Use
   * - ``spare_formatter_0_0``
     - ``sg13g2_sdfrbpq_1``
     - ``drop_mark_q``, on clock leaf ``clknet_leaf_213_core_clk`` and reset
       leaf ``core_reset_tree_0_272_net``, ahead of
       ``u_events.data_q[29]`` on core chain 16
   * - ``spare_formatter_0_4``, ``spare_formatter_0_3``
     - ``sg13g2_a21oi_2``, ``sg13g2_inv_2``
     - next state, drop or (mark and read enable)
   * - ``spare_formatter_0_1``, ``spare_formatter_0_5``
     - ``sg13g2_nand2_2``, ``sg13g2_o21ai_1``
     - hold delay to the data pin, each with its inputs joined
   * - ``spare_formatter_0_9``
     - ``sg13g2_buf_2``
     - drives data pin 7 of the event macro

Seventeen nets change. Three gain a pin and keep their wiring, with a
branch to the new pin: the drop net ``_13333_``, the clock leaf and the
reset leaf, each with wire up to Metal5 or TopMetal1. Fourteen are drawn
again whole, all of them on Metal1 to Metal3 before and after: the six new
nets of the mark and its delay, the read enable ``net5594``, the chain's
scan enable ``net2805``, the scan link ``u_events.tail_q[2]``, four tie nets
of the group, and ``net11058``, which fed the data pin from the merge buffer
and now ends at its hold buffer. The clock leaf, the reset leaf and the read
enable stay within the fanout limit of 8.

Routing
-------

Every other net is held as special wiring in a session read from the DEF,
the changed nets are routed there on Metal2 and Metal3, and their wiring is
spliced into the edited DEF. A branch is routed as a net of its own from a
pin of its net, with that net's wiring on the pin let go, one branch at a
time. The reset leaf's first five pins gave a cut beside the leaf's own cut
on the pin, and its sixth pin gave a clean branch. The finish step checks
that extraction joins each changed net whole.

Attempts that failed:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - spares of the event queue's group beside the drop register (a21oi,
       inverter, flip-flop), mark straight to the data pin
     - slew at data pin 7 1.836 ns (limit 0.595) and at the read enable
       0.903 ns at the slow corner
   * - touched nets drawn again whole on Metal2 and Metal3
     - clean, but the XOR showed ten masks changed (Via1 to TopMetal1),
       since the drop, clock and reset nets' upper wiring went with them
   * - kept wiring with the level's layers open
     - branches on Metal4 and Metal5, 26 spacing faults, and the drop net's
       TopMetal1 moved in repair
   * - branch to a pin under the held wiring
     - no access point (DRT-0073)
   * - branches routed together, each pin let go
     - a short between the clock and reset branches, each crossing the
       other's let-go wiring
   * - data pin behind the buffer alone
     - hold -0.028 ns at the fast corner; on the macro's own clock leaf
       -0.122 ns
   * - drop branch from the drop register's pin
     - antenna fault on Metal2 (gates only up to TopMetal1); from the
       driver's pin it passed
   * - write enable in place of the read enable (nor2 and a21oi)
     - its branch ran along its own Metal2 into its cut, and extraction
       lost it (parasitics check, one net partial)

Masks
-----

``make mask-record`` XORs the filled GDS of 2.0 and 2.1 layer by layer,
47 layers in 138 s. The fill of 2.0 is kept, and fill boxes nearer than
0.42 um to new wiring are taken out on that wiring's layer (four Metal2
boxes). From the clean run of release 2.1::

   layer     name                   class         xor um2
   10/0      Metal2.drawing         metal       39.041325
   10/22     Metal2.filler          metal       25.600000
   19/0      Via1.drawing           metal        0.505400
   29/0      Via2.drawing           metal        3.501700
   30/0      Metal3.drawing         metal      139.819000
   metal layers changed: 10/0 Metal2.drawing, 10/22 Metal2.filler, 19/0 Via1.drawing, 29/0 Via2.drawing, 30/0 Metal3.drawing
   MASK RECORD PASS

Every other layer, Metal1 and all base layers with their fill included,
shows an XOR area of 0. Via1 is needed to reach the cells' pins, Metal2 and
Metal3 carry the new wiring, and Via2 joins them. On a copy of 2.0's
filled GDS with one ``sg13g2_nand2_1`` moved by 0.48 um, the script
failed, naming Activ, GatPoly, Cont and pSD as changed base layers and
Metal1 as a changed metal.

Timing of the new paths
-----------------------

Worst slack through each output of the used spares, from ``make
flat-timing`` of the clean run (both levels flat, sign-off parasitics,
functional mode), in ns:

.. list-table::
   :header-rows: 1

   * - Output
     - 115 MHz slow, setup / hold
     - 115 MHz fast
     - 126.5 MHz slow
     - 126.5 MHz fast
   * - ``spare_formatter_0_0/Q`` (mark)
     - 7.392 / 0.211
     - 8.028 / 0.045
     - 6.602 / 0.211
     - 7.238 / 0.045
   * - ``spare_formatter_0_4/Y``, ``_3/Y`` (next state)
     - 4.598 / 0.782
     - 7.055 / 0.286
     - 3.808 / 0.782
     - 6.265 / 0.286
   * - ``spare_formatter_0_1/Y``, ``_5/Y``, ``_9/X`` (delay, data pin)
     - 7.589 / 0.211
     - 8.058 / 0.045
     - 6.799 / 0.211
     - 7.268 / 0.045

The data pin's hold at the fast corner, +0.045 ns, is now the worst flat
hold of the core clock (+0.059 ns at 2.0). The worst setup paths, the flat
core clock insertion (2.428 ns) and skew (0.701 ns) are as at 2.0.

Frozen figures
--------------

Both top configurations carry ``[frozen]`` with the 2.0 top as start,
keeping ports, placement, base layers, pins, pin order and outline, and the
masks that the change leaves alone (Via3 to TopMetal2). The sign-off
command checks that what ``[frozen]`` names is unchanged, so ``layers``
names the unchanged masks. Its figures in every top run of the clean
build: ``cells_added`` 0, ``cells_removed`` 0, ``cells_moved`` 0,
``cells_resized`` 0, ``nets_rerouted`` 17, each within its goal.
Density
-------

The kit's deck with its density rules ran on copies of the 126.5 MHz
configurations with ``[decks] density = true`` (``--only drc``), on the 2.1
GDS of both levels::

   pep_lane_126    FAIL rule/TM2.c  Min. global TopMetal2 density 25.00 (the top fills TopMetal2)
   dipper_pep_126  FAIL rule/AFil.g2 (10), M1Fil.h to M3Fil.h (8 each), M4Fil.h and M5Fil.h (7 each)

All 48 window markers of the top lie on windows that overlap the notch.
Their own marker text gives the ratio over the window's part inside the
die as 30.1 to 61.0%, against the minimum of 25%. Every global rule of the
top passed. The result is that of release 1.0's run (*Fill, density and
antennas*), and the sign-off configurations keep the density rules off.

