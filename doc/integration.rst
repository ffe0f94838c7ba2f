Integration notes
=================

``dipper_pep`` is delivered as a hard block with a notched outline. Its
northeast quarter is left free for the host-link block, which meets it on
the two inner edges of the notch. The figures below come from the routed
layout of the current flow (``make finish-top``). They will move with the
outline only if the RTL changes before freeze.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die, bounding box
     - 3,936.00 x 2,630.88 um
   * - notch (northeast quarter)
     - x from 1,968.00 um, y from 1,315.44 um
   * - partitions
     - ``u_lane1`` (R0) southwest, ``u_lane2`` and ``u_lane3`` (R0) above it,
       ``u_lane0`` (MY) southeast, each 1,464.00 x 793.80 um
   * - channels between partitions
     - 26.46 um

Pins on the notch edges
-----------------------

Every pin lies on the die edge, with the lower-left corner of the die at
(0, 0). Each pin shape is set 0.36 um inside the edge, so that none of it lies
in the notch. The pitch is given for each run of pins.

.. list-table:: South-facing edge of the notch (y = 1,315.44 um, Metal2, pin centres at 1,315.08 um)
   :header-rows: 1

   * - Pins, west to east
     - x
   * - ``core_clk``
     - 1,972.80
   * - ``core_rst_n``
     - 1,977.60
   * - ``evt_valid``, ``evt_ready``
     - 1,987.20 and 1,989.12
   * - ``evt_data[0]`` to ``evt_data[63]``
     - 1,991.04 to 2,112.00, pitch 1.92

.. list-table:: West-facing edge of the notch (x = 1,968.00 um, Metal3, pin centres at 1,967.64 um)
   :header-rows: 1

   * - Pins, south to north
     - y
   * - ``ring_clk``, ``ring_rst_n``
     - 1,323.84 and 1,326.36
   * - ``ring_din[0]`` to ``ring_din[7]``
     - 1,328.88 to 1,346.52, pitch 2.52
   * - ``ring_dout[0]`` to ``ring_dout[7]``
     - 1,349.04 to 1,366.68
   * - ``scan_en``, ``test_mode``
     - 1,369.20 and 1,371.72
   * - ``scan_in[0]`` to ``scan_in[21]``
     - 1,374.24 to 1,427.16
   * - ``scan_out[0]`` to ``scan_out[21]``
     - 1,429.68 to 1,482.60

Lanes 0 and 1 enter on the south edge beside their partitions' lane corners
(``lane1_*`` from x = 1.92 um eastward, ``lane0_*`` from x = 3,934.08 um
westward), and lanes 2 and 3 on the west edge beside ``u_lane2`` and
``u_lane3``.

Clocks, resets and the stream
-----------------------------

The host link must meet the event stream's ready latency of one cycle
(interface description, "Event stream"). Its budgets are 3.5 ns of output
delay on ``evt_data`` and ``evt_valid`` and 3.5 ns of input delay on
``evt_ready``, counted from the mean arrival of ``core_clk`` at the block's
registers. Each lane's data and frame mark must arrive between 1.0 and 4.5
ns after the rising edge of its forwarded clock at the pin. Resets may be
asserted at any time and must stay low for their minimum low time
(specification, "Resets").

Scan
----

The block has 22 chains, each in one clock domain. Chains ``4K`` to ``4K+3``
belong to ``u_laneK`` (two on ``core_clk``, one on ``laneK_clk``, one on
``ring_clk``), chains 16 to 20 to the top's core logic and chain 21 to its
ring logic. In the scan shift mode every clock pin runs at 25 MHz from the
tester with ``scan_en`` and ``test_mode`` high.

Views
-----

``make handoff`` builds the hand-off views and gathers them under
``build/handoff/<level>/`` for ``dipper_pep`` and ``pep_lane``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``final.gds``
     - the merged layout, the partition's cells included at the top
   * - ``<level>.lef``
     - the abstract, with its pins and obstructions
   * - ``<level>_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing views written from the routed database with its extracted
       parasitics, one corner per run, from constraints without the
       ports' driving cell
   * - ``1_synth.v``, ``6_final.v``
     - the synthesized netlist and the final netlist with scan, clock
       trees and repairs
   * - ``6_final.def``, ``6_final.spef``
     - the final layout and its extracted parasitics
   * - ``<level>.func.sdc``, ``<level>.shift.sdc``
     - the constraints of the functional and the scan shift mode

The top's timing views hold the paths between its ports and its registers.
The partitions are timed inside them through the partition's own views, so
a path that lies wholly inside a partition is not in them. The partition's
folder also holds its Gray-bus report (``gray_buses.rpt``), with the
datapath delay and the arrival spread of each bus. The README lists what is
closed and what is open.
