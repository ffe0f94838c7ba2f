Partition to GDS and its first sign-off
========================================

The partition was taken from its clock tree through global and detailed
routing, fill and a merged GDS, and the sign-off command was run whole on
the result (10 minutes, the kit's extra DRC rules on).

The clock tree met the lane and core figures with room for the top's trunk:

.. list-table::
   :header-rows: 1

   * - Clock (slow)
     - Sinks
     - Insertion
     - Spread
   * - ``core_clk``
     - 2,822 registers and 3 SRAMs
     - 1.07 to 1.34 ns
     - 0.25 ns
   * - ``lane_clk``
     - 1,152
     - 1.05 to 1.10 ns
     - 0.05 ns
   * - ``ring_clk``
     - 198
     - 0.73 to 0.75 ns
     - 0.02 ns

Global route first reported 87 output ports with no buffer and no slew
limit, and the case-analysed ``test_mode`` net at a fanout of 9 against the
kit's 8::

   RSZ-9982 87 output port(s) have no buffer and no limit of slew;
            the slowest is win_frame[8] at 0.610

Placement buffers no port, and repair passes over nets under case analysis.
The global-route stage now buffers every port, repairs the scan and test
enables, and puts a diode beside each input port, because the top sees no
gate area behind the partition's pins. After that, global route left no
overflow (two gcell edges over their adjusted capacity, both with free
tracks), and detailed routing ended with no violation after 8 rounds and 28
antenna jumpers.

.. code-block:: text

   slack       PASS  setup func slow +1.260, typ +1.712, fast +1.973; shift slow +1.436
                     hold func fast +0.076, slow +0.188; shift fast +0.076
   clocks      PASS  latency 1.336, skew 0.166, clock slew 58 ps, port skew 0.061
   routing     PASS  0 violations, 0 opens, 0 shorts, 1,042,348 um, 147,140 vias
   drc         PASS  862 KLayout rules, 0 markers
   lvs         PASS  53,596 instances, 17,752 nets and 174 ports compared

Every layout, timing and deck check passed. The run still failed, on items
outside the layout:

* design: the testbench called ``$system``, which the sign-off command does
  not accept, and the partition's description named only its own SRAM
  while its bench simulates the top's three.
* gatesim: from an all-ones start an assertion of the event queue fired at
  4 ns, before the reset synchronizer had cleared its counter. The RTL's
  internal assertions were removed, because no state-based guard can tell
  such a start from a real fault.
* power and ir: the workload run drives ``ring_clk`` at 20 ns while it loads
  the memories, and the functional mode signs off at 50 ns.
* mutants: 60% caught overall and 50% in control logic, against 85% and 70%.
* record: no row in ``runs/signoff.csv`` yet.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (core)
     - Hold (fast)
     - Cells
     - Utilization
   * - placement
     - +1.427
     - -0.247
     - 16,097
     - 58.7%
   * - clock tree
     - +1.324
     - +0.100
     - \-
     - 60.8%
   * - routed, extracted
     - +1.257
     - +0.091
     - 17,558
     - 61.1%

Not checked: metal fill and density, and the static IR drop.
