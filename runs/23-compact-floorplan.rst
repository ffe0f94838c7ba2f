Compact floorplans
==================

The compact outline puts the design of release 3.0 on a partition die at
most 929,699 um2 (80% of 1,162,124 um2) and a top whose bounding box is at
most 8,801,872 um2 (85% of 10,355,144 um2). The derivation of both outlines
is in the specification (*Compact outline*). This record gives the
floorplans that were tried, judged at global route, and what failed on the
way. Every run here took the synthesized netlists of the standard build,
with four threads, in the working folder at the commits named below.
Slacks are at 7.905 ns, the layout's period, with estimated parasitics
after the clock tree. "Overflow" is the global router's count of tracks
over its adjusted capacity (Metal2 at 35%, Metal3 at 50% and Metal4 and
Metal5 at 85% of their tracks), and in every run here all of those edges
still had free tracks.

Outline
-------

For a partition of area A and height Hp, the top needs 3 Hp + 90.72 um of
height for its west stack and 2 (Hp + 521.2) um for its southeast corner,
and 2 A / Hp + 885.28 um of width. The area is smallest where the two
heights meet, at Hp = 951.7 um.

.. list-table:: Smallest top by partition shape, at A = 929,400 um2
   :header-rows: 1

   * - Partition (um)
     - Height set by
     - Top (um)
     - Top area (mm2)
   * - 976 x 952
     - both
     - 2,837 x 2,947
     - 8.36
   * - 1,120 x 830
     - southeast corner
     - 3,125 x 2,702
     - 8.45
   * - 1,440 x 645
     - southeast corner
     - 3,765 x 2,332
     - 8.78

The partition came out at 975.84 x 952.56 um (929,546 um2) on the
placement grid and the top at 2,937.60 x 2,948.40 um (8,661,220 um2), with
100.64 um of rows between ``u_lane1`` and the coefficient column. The
partition then starts at 64.9% utilization, 52.6% of the core outside the
macros' halos (3.0: 51.6% and 37%).

Partition
---------

At 956.64 um of core width a 702.83 um macro leaves 254 um beside it. In the
standard arrangement the window macro, at the east end of the trigger band,
would lie over 76% or more of the pixel-state macros' width and split the
band. The first compact arrangement stacked the macros at one x instead:
the pixel-state pair facing across the trigger band in the south (MX under
R0), and the window macro on the north edge (R0) facing the slot band.

.. list-table:: Partition floorplans at global route
   :header-rows: 1

   * - Commit or change
     - West column (um)
     - Overflow (tracks on edges)
     - Tightest area
     - Wire length (um)
     - Setup WNS (ns)
   * - standard, release 3.0
     - \-
     - 19 on 17
     - 87%
     - 1,466,376
     - +1.131
   * - stacked macros, west column 130
     - 130.08
     - 283 on 213
     - 94% at (130, 360)
     - 1,612,604
     - +1.184
   * - west column 165
     - 165.12
     - 228 on 189
     - 91% at (130, 331)
     - 1,601,257
     - +1.090
   * - west column 185
     - 185.28
     - 1,280 on 504
     - 115% at (922, 504)
     - 1,531,343
     - +1.190
   * - west column 165, half density beside the middle macro
     - 165.12
     - 39 on 32
     - 96% at (158, 360)
     - 1,658,254
     - +1.085

In the first run the congestion report's edges over capacity lay almost all
in the west column beside the middle macro (``u_pixel_baseline``, y 385.56
to 522.53), nearly all vertical:

.. list-table:: Overflow of the first run by 100 um square (sum of excess)
   :header-rows: 1

   * - Square (x, y)
     - Vertical
     - Horizontal
   * - (0, 400)
     - 116
     - \-
   * - (100, 400)
     - 61
     - \-
   * - (100, 300)
     - 36
     - 8
   * - (100, 500)
     - 25
     - \-
   * - (0, 300)
     - 25
     - \-
   * - (0, 500)
     - 15
     - \-
   * - (800, 300), (800, 500)
     - 7
     - \-

Metal1 to Metal4 are blocked over the macros and Metal5 runs east and west,
so every net between the trigger band and the slot band climbs past the
middle macro in the west or the east column. The nets named in those edges
were the trigger pipeline's stage registers, the ring bridge's data and
the elastic buffer's entries, whose cells the placer had spread along the
whole west column. A wider west column (165 um) helped a little. At 185 um
the east column, 64 um of rows, overflowed beside the interface pins. The
fix that followed was to hold the cells in both columns beside the middle
macro and its halos to 50% density, which left their tracks to the nets
that must pass there: 39 tracks on 32 edges, all in a few squares at the
middle macro's west corners. That floorplan (commit ``4297e79``) routed
with no router marker and no antenna violation, setup +1.236 ns and hold
+0.066 ns.

Its sign-off run at 115 MHz passed every check but the record, which had
no row yet, and gave 21.475 mW of workload power against 21.033 mW on the
standard outline. With the compact top's own 9.987 mW that made the top
95.889 mW, over the goal of 95.4 mW. The sign-off power breakdown put the
whole rise in switching power (+0.472 mW), in the trigger pipeline
(+0.22 mW) and in the logic that synthesis left at the partition's top
(+0.21 mW). The routed wire was 16% longer than the standard's
(1,233,813 against 1,060,789 um), and 418 nets with pins both south and
north of the middle macro carried 288,000 um of it, 110 of them scan links.
The longest new nets were the trigger's write-back and stage registers
(``write_low_q[15]`` 1,375 um against 134 um, ``s4_fire_q`` 1,455 um against
2 um). A third of the trigger pipeline's cells had been placed north of the
middle macro, with the ring registers and counters, while the slot manager
sat in the trigger band.

The next runs were judged by routed wire and by the sign-off power check
alone (``signoff run --only power``) on scratch copies of the configuration
that read the scratch build. Power recovery on the global routes
(``repair_timing -recover_power 100``, which removed 372 buffers and resized
533 cells) took 0.02 mW and three quarters of the slack, and was dropped.
A taller trigger band was the change that counted: at 280 um (pixel-state
macro ``u_pixel_baseline`` at y = 427.14 um) 91% of the trigger pipeline's
cells and all the counters and ring registers lie south of the middle
macro, and the slot manager and window port north of it, with the window.

.. list-table:: Partition floorplans routed and powered (115 MHz workload)
   :header-rows: 1

   * - Trigger band (um), column density
     - Overflow at global route
     - Routed wire (um)
     - Setup WNS, routed (ns)
     - Power (mW)
   * - standard, release 3.0
     - 19 on 17
     - 1,060,789
     - +1.046
     - 21.033
   * - 240, 50%
     - 39 on 32
     - 1,233,813
     - +1.236
     - 21.475
   * - 240, 70%
     - 74 on 58
     - 1,227,966
     - +0.503
     - 21.356
   * - 240, 70%, power recovery
     - 74 on 58
     - 1,213,758
     - +0.259
     - 21.335
   * - 320, 70%
     - 503 on 310
     - 1,150,555
     - +1.202
     - 20.818
   * - 280, 70%
     - 4 on 4
     - 1,099,700
     - +1.220
     - 20.748

At 320 um the slot band was too narrow for the slot manager and window
port, and its overflow sat at the east column beside the interface pins
(97% at (850, 605)). The compact partition uses 280 um and 70%: 4 tracks of
overflow, its tightest area at 88% (the standard's 87%), 310 crossing nets
with 154,000 um of wire, and 0.29 mW less power than the standard
partition.

Top
---

The top keeps the macro plan of the standard top for the reasons given in
the specification (the third pair level with the second, the template and
event macros between the column's pairs). At global route it compared with
release 3.0 as follows.

.. list-table:: Top at global route
   :header-rows: 1

   * - Outline
     - Overflow (tracks on edges)
     - Tightest area, share of the die above 100%
     - Wire length (um)
     - Setup WNS (ns)
   * - standard, release 3.0
     - 3,275 on 2,590
     - 138%, 1.0%
     - 3,453,636
     - +0.488
   * - compact
     - 3,491 on 2,756
     - 135%, 1.6%
     - 3,588,033
     - -0.394

The first compact top, built on the first compact partition, had the
overflow of the standard top, which routed clean at 3.0. Two
core paths failed at global route, both from the fitter's ``phase_q[2]``,
into the coefficient address register ``addr_q[3]`` (-0.39 ns) and into
``tone_q[3]`` (-0.21 ns). One ``nand2_1`` in the 100 um strip west of the
column at (1,109, 699) drove the address register in the second pair's face
channel at (1,235, 1,168) and took 2.03 ns. The routing stage repairs
with the extracted routes, so detailed routing went ahead: the routed top
had setup +0.482 ns and hold +0.124 ns at 7.905 ns, no router marker
besides the 132 port pins on the notch's edges that every top has, and no
antenna violation.

With the final partition (280 um trigger band) the top's placement moved
and global route read 6,266 tracks over on 4,690 edges, 148% at (1,253,
691) in the 100 um strip west of the column and 2.1% of the die above 100%,
with setup +0.448 ns and hold +0.039 ns. Detailed routing went ahead, since
the standard top routes clean from 3,275 tracks and the excess lay in one
strip of rows: the routed top (3,017,200 um of wire against 2,844,142 um on
the standard outline) has no router marker besides the 132 notch port
pins, setup +0.363 ns and hold +0.120 ns at 7.905 ns.

A copy of the compact floorplan stage with the die two rows lower (2,940.84
um) failed as it must::

   FAIL: coefficient macro 5 at (2122.56, 1253.52) to (2907.04, 1444.86) reaches into the notch

Fill
----

The first compact partition stopped at its fill: Metal2 reached 30.31% and
Metal3 32.76% over the die, against the kit's global minimum of 35%, though
every 800 um window was over its 25% minimum (28.8% and 30.5% at the
least). The compact partition has 52.6% of its free core in cells, and
little room between its wires takes a fill box of at least 1.2 um. The
global minimum is a rule of the whole chip, which the top measures with its
partitions in it, so a partition is now held to the window limits and takes
the densest pattern when it cannot reach the global figure. The top then
failed on Metal2 at 34.81%. A fourth fill pattern with the kit's smallest
filler (1.0 um boxes 0.42 um apart) brought the partition to 30.93% and
33.90% and the top to 35.79% (Metal2) and 37.52% (Metal3). The standard
levels stop at the third pattern or earlier with two points to spare in
every limit, so they draw the same fill as before.

Standard outline unchanged
--------------------------

The outline variable changed the Makefile, and the fill and floorplan check
scripts, which both outlines read. A fresh clone of commit ``c98a043``
with an empty build folder ran ``make finish-top`` for the standard outline
(5.5 minutes), and the same clone at commit ``8ff5a80``, with the fourth
fill pattern and the final compact floorplans, ran it again (4.4 minutes;
only the fill and what follows it ran again). Its layouts hash as at
release 3.0 (SHA-256, first eight digits):

.. list-table::
   :header-rows: 1

   * - File
     - Release 3.0 (``a704738``)
     - ``c98a043``
     - ``8ff5a80``
   * - ``pep_lane/3_place.def``
     - ``4eb00aa6``
     - ``4eb00aa6``
     - ``4eb00aa6``
   * - ``pep_lane/6_final.def``
     - ``3bfccafb``
     - ``3bfccafb``
     - ``3bfccafb``
   * - ``dipper_pep/6_final.def``
     - ``dfbb004d``
     - ``dfbb004d``
     - ``dfbb004d``
   * - ``pep_lane/final.gds`` (filled)
     - ``6fc2f6ae``
     - not hashed
     - ``6fc2f6ae``
   * - ``dipper_pep/final.gds`` (filled)
     - ``faa3a905``
     - not hashed
     - ``faa3a905``
