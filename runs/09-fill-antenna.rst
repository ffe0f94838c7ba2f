Fill, density and antennas
==========================

Both levels were streamed with filler cells alone, and the kit's density
rules had never run. ``scripts/metal_fill.py`` now fills Activ and Metal1 to
TopMetal2 in the GDS, in the design's top cell on the fill datatype, with the
kit's fill sizes and spacings, keeping each macro and partition out only on
the layers that it draws. Each layer gets the lightest of a few patterns
that lands two points inside its global and 800 um window limits. The
partition leaves TopMetal2 to the top, because the top's TopMetal2 straps
cross the three stacked partitions at three different offsets and no one
pattern clears all of them.

.. list-table:: Density in %, from the fill script's own count
   :header-rows: 1

   * - Layer
     - Partition before
     - Partition after
     - Top before, partitions filled
     - Top after
   * - Activ
     - 34.6
     - 37.4
     - 33.6
     - 37.5
   * - Metal1
     - 28.0
     - 38.9
     - 32.8
     - 40.1
   * - Metal2
     - 15.2
     - 38.3
     - 29.6
     - 39.4
   * - Metal3
     - 18.1
     - 38.3
     - 30.7
     - 39.6
   * - Metal4
     - 15.4
     - 44.0
     - 34.6
     - 45.2
   * - Metal5
     - 8.8
     - 47.3
     - 32.8
     - 47.1
   * - TopMetal1
     - 15.3
     - 36.8
     - 30.5
     - 30.5
   * - TopMetal2
     - 0
     - 0
     - 19.4
     - 37.7

The top's figures count its partitions' fill. The kit's deck with its
density rules was run on copies of the sign-off configurations with
``[decks] density = true``::

   pep_lane    FAIL rule/TM2.c  Min. global TopMetal2 density 25.00 (0 in the partition)
   dipper_pep  FAIL rule/AFil.g2, M1Fil.h to M5Fil.h  7 to 11 windows of 800 x 800 um each

Every global rule of the top passed. Every failing window of the top
overlaps the notch, which the deck counts as empty area. The deck's own
marker text gives their ratios inside the die as 28.3 to 55.6%, over the
25% limit. A small L-shaped test layout at a uniform 30% gave the same three
kinds of marker. The partition's only miss is the TopMetal2 that it leaves
to the top. The sign-off configurations keep the density rules off, and the
fill is judged by the script's count and the run above. The rest of the
deck and LVS passed on both filled layouts.

Antennas across the partition edge
----------------------------------

The kit's antenna deck takes a gate as protected by any diode on its net,
even one that only a higher metal joins, so a net that crosses a
partition's edge can break the rule while the deck passes. ``make
antenna-strict`` runs a run-time copy of the deck that counts a diode only
on the layers that already join it. On the top's GDS it found 0 markers in
14 minutes. With the 632 antenna diodes of the top's GDS taken out it found
516, so the check sees the fault that it is meant to see.

Not checked: GatPoly is not filled (it is at 21.5%, over its 15% minimum),
and the parasitics do not include the fill, which extraction from the DEF
does not see.
