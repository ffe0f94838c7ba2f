Top outline
===========

The first top outline kept the proportions of the plan's first outline
(3,950 x 2,600 um) and grew both sides until the three stacked partitions
and the macro plan fitted. With one fitter the top's own cells and macros
then filled 48.1% of the free core, against the specification's starting
figure of 50%, and the floorplan check failed::

   utilization 0.480 (logic 349196 um2, macros 1044284 um2, over 2905068 um2)
   FAIL utilization 0.480 is not within 0.02 of 0.50

The height is set by the partition stack and the width by the area, so the
two are now derived apart: the height holds the three partitions and their
channels, and the width is the narrowest that gives 50%, grown further only
if the macro plan needs it. A first version of the new search grew the
width before the height and ended at 42.6%. It was replaced by a search
that fixes each height in turn and takes its narrowest width.

.. list-table::
   :header-rows: 1

   * - Outline
     - Die
     - Own utilization
     - Core WNS
   * - plan proportions
     - 3,993.60 x 2,630.88 um
     - 48.1%
     - +0.197
   * - height from the stack
     - 3,936.00 x 2,630.88 um
     - 50.0%
     - +0.333

The floorplan check passed on the new outline, and its own core area now
insets the outline by each margin exactly.
