Power grid across the levels
============================

The top's sign-off fed its grid over its 43 TopMetal2 pin shapes per rail,
which are whole straps, so every point of every strap was held at the
supply and the drop shown was nearly ideal. The specification joins the
chip grid at the strap ends on the outline. The configuration now lists
those ends as the sources, 86 points per rail (every west end, the notch
edge for the straps above the notch and the east edge for those below),
written by ``scripts/power_sources.py`` from the routed DEF. The partition
keeps its TopMetal1 pins as sources, because the top's TopMetal2 straps
feed it there.

``scripts/check_power_grid.py`` reads both levels' sign-off reports and the
current of every supply segment that the sign-off's drop analysis wrote,
adds the two levels' worst drop per rail, and holds every wire and via to
the technology LEF's DC current density. A cut layer's figure is judged both
per cut and per um2 of cut area, and the stricter reading counts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Whole straps as sources
     - Strap ends as sources
     - Limit
   * - top drop, VDD / VSS
     - 0.049% / 0.039%
     - 0.140% / 0.109%
     - 2.0%
   * - partition drop, VDD / VSS
     - 0.032% / 0.042%
     - unchanged
     - 1.0%
   * - sum per rail, VDD / VSS
     - 0.081% / 0.082%
     - 0.172% / 0.152%
     - 3.0%
   * - worst current density (top, Metal1)
     - 0.21 of the limit
     - 0.20 of the limit
     - 1.0
   * - worst via (Via1 to Via3, per um2 of cut)
     - 0.40 of the limit
     - 0.41 of the limit
     - 1.0

The figures with strap-end sources come from a sign-off run of the ``ir``
check alone on the same layout and power, and the whole sign-off run of the
filled layout gave the same drops. The top's worst point is on the
south edge about 1.5 mm from the west feed. The script was seen to fail on
currents scaled by 1000, on a drop raised over its share, on an unparsed
line, on a segment that matches no wire or via, on a cut layer without a
limit and on a missing report item.

Not checked: RMS and peak current limits, and the temperature dependence
of the DC limit. The sum of the two levels' worst drops is conservative,
because the two worst points need not lie above each other.
