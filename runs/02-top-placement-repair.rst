Top placement timing
====================

The first placement of the top with the real partition, then with two
fitters (23,966 cells), missed the core clock at the slow corner:

.. code-block:: text

   setup  slow  core_clk  wns -0.914  tns -16.67

All 22 endpoints under -0.3 ns were the product and sum registers of the
fitter's multiply-accumulate units, on paths of 46 cells from the lane
input register through the 16 x 16 product, with an ``a221oi_1`` driving
0.05 pF at 0.98 ns of slew. The placement stage ran only ``repair_design``,
which fixes slew and capacitance but not slack.

``repair_timing -setup`` was added after ``repair_design`` in both levels'
placement stages. A later run showed one endpoint at -0.477 ns after
detailed placement had moved repaired cells, so a second round of parasitic
estimation, setup repair and detailed placement follows.

.. list-table::
   :header-rows: 1

   * - Run
     - Core WNS
     - Core TNS
   * - repair_design only
     - -0.914
     - -16.67
   * - with repair_timing
     - -0.287
     - -4.31
   * - with the second round
     - +0.285
     - 0

The partition went from +0.914 to +1.616 ns with the same change, because
repair also removed 190 buffers and sized 353 cells down.
