Partition power grid
====================

The first floorplan of the partition, on a stand-in netlist of about 6,800
cells, stopped in the grid generator::

   PDN-0179 Unable to repair all channels.
   PDN-0178 Remaining channel ... Metal1 ... VSS

The core grid had Metal5 straps running in the same direction as the Metal1
rails, so the rails had no via path to the lowest strap layer and every
region of the core was reported as an unrepaired channel. Adding a direct
Metal1 to Metal5 connection left channels beside the window macro.

The core grid was changed to Metal1 rails with TopMetal1 straps, joined by
via stacks. Metal5 straps remain only in the macro grids, across the SRAMs'
Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``), and join TopMetal1.
The grid check then reported every shape of ``VDD`` and ``VSS`` connected,
and the stand-in placed with +1.321 ns of setup slack on ``core_clk``. This
departs from the specification's grid, which also has Metal5 straps over
plain logic. The static IR drop of this grid has not been analysed yet.

The placement stage's own supply check failed once on a real fault in the
same run: the eight buffers that the scan stitch adds in front of
``scan_out`` had no supply connection. A ``global_connect`` after stitching
fixed it.
