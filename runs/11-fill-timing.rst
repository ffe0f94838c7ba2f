Timing with the metal fill
==========================

The metal fill is drawn in the GDS alone, so the sign-off extraction, the
flat timing and the flow's own SPEF had none of it. Fill raises Metal2 to
Metal5 from 15 to 35% to about 40 to 47%, with boxes 0.42 um from the
wires, and the slacks that close the design were small (flat setup +0.144
ns at slow). The fill's effect was measured instead of assumed.

Method
------

``scripts/fill_shapes.py`` lists every fill box of a level's filled GDS,
the blocks' boxes included (for the top, the four partitions' fill).
``scripts/fill_extraction.tcl`` reads the routed database in the router,
adds the boxes as special wires of one grounded net and extracts with the
kit's rules, once without and once with that net. The router's extractor
reads special wires as neighbours, so each wire sees the fill on its own
layer and on the layers above and below. Drawing the fill as ground gives
a wire the most that floating fill can add, and shields neighbours from
each other as grounded metal would. The coupling between two signals
through a floating box, which can be larger, is left out.

``scripts/fill_parasitics.py patch`` takes each net's increment (total
capacitance with fill less without, same extractor) and adds it to the
sign-off SPEF of the corner, spread over the net's grounded capacitances in
proportion to them, so the corner factor (1.12 slow, 0.88 fast) applies to
it as well. The flat timing script (``scripts/flat_timing.tcl``) then runs
with the sign-off parasitics and with the patched ones, in both modes at
both corners. ``make fill-timing`` does all of this on the sign-off run's
files and fails on a negative slack, on a report line that it does not
understand, on a missing report or parasitic, or when the sign-off run read
another DEF or GDS than the one that was filled.

Capacitance added
-----------------

.. list-table:: Total capacitance of signal and clock nets, nominal corner
   :header-rows: 1

   * - Level
     - Nets
     - Without fill, pF
     - Added, pF
     - Added
   * - pep_lane
     - 17,903
     - 155.8
     - 17.8
     - +11.5%
   * - dipper_pep
     - 27,163
     - 488.6
     - 30.2
     - +6.2%

.. list-table:: Nets that gained the most, top level, with the keep-away
   :header-rows: 1

   * - Net
     - Without, fF
     - Added, fF
   * - ``lane1_data[6]``
     - 129.7
     - 117.5
   * - ``lane2_data[11]``
     - 198.1
     - 96.8
   * - ``net14019``
     - 176.6
     - 93.0
   * - ``net14020``
     - 200.4
     - 91.4
   * - ``lane1_data[9]``
     - 156.4
     - 80.6
   * - ``lane1_data[4]``
     - 151.3
     - 76.4
   * - ``lane2_data[4]``
     - 194.6
     - 76.2
   * - ``lane1_data[11]``
     - 191.2
     - 75.5
   * - ``net13994``
     - 198.3
     - 70.6
   * - ``net14134``
     - 113.9
     - 70.1

The lane inputs run along the die edge from their pins to the partitions'
capture flops, through the widest fill. They are timed against the lane
clock with more than 3.6 ns to spare. In the partition the most added is
55 fF (``net5380``, +28%), and ``lane_clk`` gains 37 fF (+72%).

First fill: a setup miss
------------------------

With the fill as it was signed off, core setup at slow went from +0.144 to
-0.224 ns. The path runs from the fitter's ``phase_q[0]`` through the
decode of the coefficient pair select to ``coefficient_pair_q[17]``. Weak
cells drive long wires on it (``sg13g2_a22oi_1`` 1.28 ns,
``sg13g2_and4_1`` 1.53 ns, three buffers of 0.33 to 0.88 ns), and the fill
on and beside those wires added a third to their load.

Fix
---

The fill keeps away from the wires of the nets that can least afford it.
A stage of the top's flow (``6_2_critical``) times both levels flat at slow
in the functional mode, from the flow's own netlists and extraction without
fill, and lists every net on a setup path with less than 0.8 ns. That
threshold is the largest loss seen on one path (0.37 ns) twice over. It
gives 902 nets, all of them top-level (no partition net is on such a path).
``scripts/net_wires.py`` takes their wires from the routed DEF, and the fill
then stays 2 um from them on their own layer and 1 um on the layers above
and below. That clears about 1.0 mm2 of fill room over all metals. Every
layer still meets the kit's global and 800 um window limits, with the same
patterns as before. Global densities fell by at most 0.8 points, such as Metal4
from 45.2 to 44.4%, and the lowest in-die window on Metal2 went from 28.3
to 28.0%. The partition's fill is unchanged.

The same change keeps TopMetal2 fill 25 um from the die edge, since the
chip's TopMetal2 joins the straps at their ends, 20.16 um inside the
outline. TopMetal2 density went from 37.7 to 36.2%.

.. list-table:: Worst slack in ns, flat, both levels, core clock unless named (``make fill-timing``)
   :header-rows: 1

   * - Check, mode, corner
     - Without fill
     - First fill
     - Fill with keep-away
   * - setup, func, slow
     - +0.144
     - -0.224
     - +0.100
   * - setup, shift, slow
     - +1.455
     - +1.351
     - +1.351
   * - setup, func, fast
     - +3.602
     - +3.582
     - +3.582
   * - hold, func, slow
     - +0.168
     - +0.194
     - +0.194
   * - hold, func, fast
     - +0.059
     - +0.084
     - +0.084
   * - hold, ring_clk, fast
     - +0.052
     - +0.056
     - +0.056

Hold improves, since the extra load slows the early paths too. The lane
clocks lose at most 0.05 ns of setup and keep more than 3.6 ns. Flat core
clock insertion at slow rises from 2.181 to 2.246 ns and skew goes from
0.564 to 0.542 ns. Lane clock insertion rises from 1.124 to 1.228 ns (skew
0.151), all within their limits.

The target was seen to fail twice. Pointed at the extraction of the first
fill (``FILL_TIMING_TOP`` set to a folder holding it), it printed
``FAIL setup core_clk func slow: slack -0.224 ns with fill``. Run after the
fill was redrawn but before the sign-off runs were repeated, it printed
``FAIL build/dipper_pep/final.gds has changed since the sign-off run of
dipper_pep``. The figures of the last column come from that run on the
redrawn fill and the unchanged routing and sign-off parasitics. The
figures of the whole sign-off on this fill are in the clean sign-off
record.

Not covered
-----------

The coupling through floating fill between two signal wires is left out,
and so is the effect of the top's TopMetal2 fill on the partitions' own
wires below it (partition signals stop at Metal5, with the partition's own
TopMetal1 straps between). The sign-off extraction and the sign-off timing
figures still exclude the fill. Only this target, the Gray-bus report, the
top's Liberty views and the hand-off SPEFs include it.
