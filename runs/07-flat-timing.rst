Flat timing across the levels
=============================

The first flat run of both levels read the top's and the partition's
routed netlists into OpenROAD, linked them with ``-hier`` and
read the flow's own SPEF of each level. It reported a hold miss into the
coefficient memories' data inputs that neither level's sign-off showed::

   hold   core_clk   slack   -0.559
   u_fitters.write_data_q[62] -> u_fitters.u_coef_store.g_macro[4].u_ram.u_ram/A_DIN[62]
   0.294  clock to output (sg13g2_sdfrbpq_1, slow corner)
   0.998  library hold time

A clock-to-output delay of 0.29 ns at the slow corner was the clue. In the
hierarchical link the SPEF names did not match the nets, and
``report_parasitic_annotation`` found 80,690 drivers without parasitics,
so every wire had its pin load alone. The same path timed in the top alone
had 0.98 ns clock to output and 0.74 ns of slack.

The script now links the partition's netlist under the top's in a timer
that keeps the hierarchy, reads the top's parasitics and then each
partition's with ``-path u_laneK``, and takes both from the sign-off runs'
own extraction at the corner being timed. It runs in the layout tool's
timer (``tools/README.rst``) in 4 s a corner and mode, and OpenSTA
(``sta``) gave the same slacks within 3 ps in about a minute. It fails when a
driver that has a load is left without parasitics (outputs that drive
nothing, such as unused memory ports, are left out), when a report line
can't be read, or when a file is missing. It also adds the partition's own
crossing bounds in both modes and bounds each raw reset over both levels
at the sum of the two levels' 5 ns, because the top's bound on the
partition's reset pins has no meaning once the hierarchy is flat.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup (slow)
     - Hold (fast)
     - Core clock insertion / skew
     - Unannotated drivers
   * - hierarchical link, flow SPEF
     - +1.189
     - -0.232 (slow -0.559)
     - 1.556 / 0.698
     - 80,690
   * - hierarchy kept, sign-off SPEF, func
     - +0.144
     - +0.052
     - 2.181 / 0.564
     - 0
   * - hierarchy kept, sign-off SPEF, shift
     - +1.455
     - +0.052
     - \-
     - 0

The lane clocks measured flat have 1.106 to 1.124 ns of insertion and 0.145
to 0.147 ns of skew. The script was seen to fail on a partition SPEF with
its first 500 nets taken out (1,312 drivers without parasitics, 2,937 in
OpenSTA), and in
shift mode before the partition's crossing bounds were added (hold -0.534 ns
into the first stage of a Gray-pointer synchronizer).
