Top to GDS
==========

The top was taken from placement through its clock tree, global and
detailed routing, an ECO on the extracted routes, fill and a merged GDS
that holds the four partitions' layout.

The first global route failed. 687 nets had to pass through a gap of 91 um
beside ``u_lane2``, and the event memory walled in the pins on the notch's
inner edges. The memory column was moved to the east side of the south arm
(a gap of 152.6 um) and now stops 60.48 um short of the notch, with the
outline unchanged. Global route then left no overflow (the tightest edge at
126% of its adjusted capacity, with free tracks). The notch pins, which had
lain half inside the notch, were set in by 0.36 um.

The clock builder first put one buffer on each lane clock 1.7 to 2.8 mm
from the pin, where no rows lie near the die edge, which gave 0.96 ns of
slew at the partition pin. The clock stage removes those buffers, so each
lane clock runs as a plain wire from its port to the partition.

The first routed result missed the core clock at sign-off:

.. code-block:: text

   setup func slow  -0.614 ns (38 endpoints, -10.84 ns in all)
   6 slew and 2 load violations, clock slew 180 ps

Routed wires came out about 0.6 ns slower than the global-route estimate,
and the worst paths ended in ``sg13g2_a22oi_1`` gates driving 72 fF, which
have no stronger twin to size to. The global-route stage now repairs setup
with a 0.6 ns margin, and an ECO stage on the extracted routes repairs slew,
load, setup and hold (0.1 ns margin) and buffers weak drivers of long wires
on the 20 worst core-clock paths.

.. list-table::
   :header-rows: 1

   * - Stage
     - Core setup (flow)
     - Core hold (flow)
     - Own utilization
     - Cells
   * - clock tree
     - +0.353
     - +0.100
     - 55.2%
     - 24,242
   * - global route
     - +0.473
     - +0.100
     - 55.7%
     - 25,802
   * - final, after the ECO
     - +0.336
     - +0.138
     - 56.0%
     - 26,808

At sign-off the routed top passed slack (setup +0.147 ns, hold +0.121 ns),
electrical and clocks, and the whole run passed routing, DRC, LVS, grid,
antennas, equivalence and crossings. Detailed routing left 2.94 m of wire,
227,042 vias and no antenna violation. The router marks a zero-width short
where each of the 132 notch pins touches the notch edge; the route stage
counts these apart from real markers, and sign-off's routing check passes.

The flat core clock, read by the project's flat timing over both levels,
reaches every register and SRAM clock pin between 0.858 and 1.556 ns at the
slow corner (0.698 ns of skew). The same run shows hold at -0.559 ns (slow)
and -0.232 ns (fast) into the coefficient SRAMs' data inputs, which the
top's own sign-off timing does not report. Not checked: metal fill and
density.
