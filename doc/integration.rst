Integration notes
=================

``dipper_pep`` is delivered as a hard block with a notched outline. Its
northeast quarter is left free for the host-link block, which meets it on
the notch's two edges. The block holds four placed copies of the hardened
partition ``pep_lane``. It comes in two speed grades on one layout, 115 MHz
and 126.5 MHz (see *Speed grades*). Release 3.0 has the function of
release 2.1 on a new layout (revision 3), with less power in the workload
(see *Power*), and it is signed off at both grades. The figures below
come from the routed and filled layout of revision 3 that ``make signoff``
built from a clean checkout of commit ``a704738`` (run records *Power
recovery of release 3.0*, *Bench cases for release 3.0* and *Release 3.0
signed off*), the same routed DEFs as the first attempt at ``ced6c9d``,
unless a figure names another run. Release 2.1 can be
rebuilt from commit ``e126612``, release 2.0 from ``9198db8`` and release
1.0 from ``6e1b3ea``. Release 1.0, with its own layout, is described by
these notes as of commit ``caf194e``.
Release 4.0, at commit ``1342c7c``, adds the compact outline (see *Compact
outline*) and rebuilds the standard outline unchanged, so the figures of
the other sections hold for the standard outline of release 4.0.
Coordinates are in um, with the lower-left corner of each level at (0, 0).

Outline and partitions
----------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die of ``dipper_pep``, bounding box
     - 3,936.00 x 2,630.88
   * - notch
     - the northeast quarter, from (1,968.00, 1,315.44) to the corner
   * - core of ``dipper_pep``
     - the die inset by 20.16 (x) and 18.90 (y)
   * - die of ``pep_lane``
     - 1,464.00 x 793.80, core inset by 9.60 and 7.56
   * - channels between stacked partitions
     - 26.46

The outline is the DEF's ``DIEAREA`` polygon, and the GDS holds the same
polygon on the boundary layer (189/0 and 189/4). The filled GDS has no shape
inside the notch on any layer.

.. list-table:: Partitions, as placed in the routed DEF
   :header-rows: 1

   * - Instance
     - Orientation
     - Lower-left corner
     - Position
   * - ``u_lane1``
     - R0
     - (20.16, 18.90)
     - southwest corner
   * - ``u_lane2``
     - R0
     - (20.16, 839.16)
     - above ``u_lane1``
   * - ``u_lane3``
     - R0
     - (20.16, 1,659.42)
     - above ``u_lane2``, northwest corner
   * - ``u_lane0``
     - MY
     - (2,451.84, 18.90)
     - southeast corner, mirrored so that its interface edge faces the
       top's logic

Pins
----

Every signal pin lies on the die edge, with its shape reaching the edge
from inside. Every pin shape is 0.72 um long at right angles to its edge
and 0.20 um wide. Lanes 0 and 1 enter on the south edge beside their
partitions' lane corners, lanes 2 and 3 on the west edge beside ``u_lane2``
and ``u_lane3``, and the core clock, the event stream, the ring and the test
ports on the notch's two edges. The north edge and the east edge carry no signal pin. The
top's only supply pins are its TopMetal2 straps and the partition's its
TopMetal1 straps (see the supply section).

The tables give pin centres along the edge, and each bus with its bits in
the order in which they lie along the edge. They are written by
``scripts/pin_table.py`` from each level's routed DEF (``python3
scripts/pin_table.py build/dipper_pep/6_final.def``). The pin order on the
notch's edges, pin by pin, is in the hand-off folder's ``notch_pins.txt`` table.

.. list-table:: South edge (y = 0.00 um), Metal2, pins west to east
   :header-rows: 1

   * - Pins
     - Count
     - First x
     - Last x
     - Pitch
   * - ``lane1_clk``, ``lane1_rst_n``, ``lane1_frame``, ``lane1_data[0:15]``
     - 19
     - 1.92
     - 19.20
     - 0.96
   * - ``lane0_data[15:0]``, ``lane0_frame``, ``lane0_rst_n``, ``lane0_clk``
     - 19
     - 3,916.80
     - 3,934.08
     - 0.96

.. list-table:: West edge (x = 0.00 um), Metal3, pins south to north
   :header-rows: 1

   * - Pins
     - Count
     - First y
     - Last y
     - Pitch
   * - ``lane2_clk``, ``lane2_rst_n``
     - 2
     - 876.96
     - 879.48
     - 2.52
   * - ``lane2_frame``, ``lane2_data[0:15]``
     - 17
     - 892.08
     - 932.40
     - 2.52
   * - ``lane3_clk``, ``lane3_rst_n``
     - 2
     - 1,697.22
     - 1,699.74
     - 2.52
   * - ``lane3_frame``, ``lane3_data[0:15]``
     - 17
     - 1,712.34
     - 1,752.66
     - 2.52

.. list-table:: South edge of the notch (y = 1,315.44 um), Metal2, pins west to east
   :header-rows: 1

   * - Pins
     - Count
     - First x
     - Last x
     - Pitch
   * - ``core_clk``
     - 1
     - 1,972.80
     - \-
     - \-
   * - ``core_rst_n``
     - 1
     - 1,977.60
     - \-
     - \-
   * - ``evt_valid``, ``evt_ready``, ``evt_data[0:63]``
     - 66
     - 1,987.20
     - 2,112.00
     - 1.92

.. list-table:: West edge of the notch (x = 1,968.00 um), Metal3, pins south to north
   :header-rows: 1

   * - Pins
     - Count
     - First y
     - Last y
     - Pitch
   * - ``ring_clk``, ``ring_rst_n``, ``ring_din[0:7]``, ``ring_dout[0:7]``, ``scan_en``, ``test_mode``, ``scan_in[0:21]``, ``scan_out[0:21]``
     - 64
     - 1,323.84
     - 1,482.60
     - 2.52

The partition's lane pins are on its west edge and its interface pins on
its east edge, in the partition's own coordinates.

.. list-table:: West edge (x = 0.00 um), Metal3, pins south to north
   :header-rows: 1

   * - Pins
     - Count
     - First y
     - Last y
     - Pitch
   * - ``lane_clk``, ``lane_rst_n``
     - 2
     - 37.80
     - 40.32
     - 2.52
   * - ``lane_frame``, ``lane_data[0:15]``
     - 17
     - 52.92
     - 93.24
     - 2.52

.. list-table:: East edge (x = 1,464.00 um), Metal3, pins south to north
   :header-rows: 1

   * - Pins
     - Count
     - First y
     - Last y
     - Pitch
   * - ``dsk_at_frame``, ``dsk_avail``, ``dsk_joining``, ``dsk_lane_up``, ``dsk_pop``, ``dsk_frame_index[0:19]``, ``dsk_tone[0:6]``, buses interleaved bit by bit
     - 32
     - 178.92
     - 257.04
     - 2.52
   * - ``win_aborted``, ``win_partner_valid``, ``win_retrig``, ``win_take``, ``win_valid``, ``win_frame[0:19]``, ``win_offset[0:4]``, ``win_partner[0:3]``, ``win_slot[0:3]``, ``win_tone[0:6]``, buses interleaved bit by bit
     - 45
     - 269.64
     - 380.52
     - 2.52
   * - ``slot_free``, ``slot_rd_en``, ``slot_free_id[0:3]``, ``slot_rd_addr[0:7]``, ``slot_rd_data[0:31]``, buses interleaved bit by bit
     - 46
     - 393.12
     - 506.52
     - 2.52
   * - ``core_clk``, ``core_rst_n``
     - 2
     - 519.12
     - 521.64
     - 2.52
   * - ``ring_clk``, ``ring_rst_n``, ``ring_din[0:7]``, ``ring_dout[0:7]``, buses interleaved bit by bit
     - 18
     - 534.24
     - 577.08
     - 2.52
   * - ``scan_en``, ``test_mode``, ``scan_in[0:3]``, ``scan_out[0:3]``
     - 10
     - 589.68
     - 612.36
     - 2.52

Port timing
-----------

Each lane's data and frame mark must arrive between 1.0 and 4.5 ns after the
rising edge of its lane clock at the block's pin. The event stream is given
3.5 ns outside the block on ``evt_data`` and ``evt_valid`` and 3.5 ns on
``evt_ready``, and the ring 20 ns on ``ring_din`` and ``ring_dout``. These
budgets count from the mean arrival of the port's clock at the block's
registers. The sign-off run of the top gives the mean arrival at the top's
registers as 2.388 ns (slow), 1.520 ns (typical) and 1.016 ns (fast) for
``core_clk`` and 1.741, 1.086 and 0.714 ns for ``ring_clk``, the same in
both grades.
The host link must also meet the stream's ready latency of one cycle
(interface description, "Event stream"). The scan ports have 2.0 ns outside
the block in the functional mode and 10.0 ns in the scan shift mode.

Drop mark in the event word
---------------------------

Bit 7 of the event word (*drop before*) is set in the first word that
enters the event queue after results were dropped at the full queue
(interface description, "Event stream"). ``EVENTS_DROPPED`` shows that
results were lost, and the mark shows where in the stream. Release 2.1
added the mark to the release 2.0 layout, and since release 3.0 it is part
of the RTL, with the same function. Release 2.0 sends bits 7:0 as zero. The
other fields, the event order, the counters, the ports and the pins are the
same in every release since 2.0, so a host link that ignores bit 7 sees no
difference between them.

Clocks
------

``core_clk`` enters on the notch's south edge 4.80 um from the notch's inner
corner and ``ring_clk`` at the foot of the notch's west edge. Each lane clock
enters beside its data and reaches only its own partition (1,152 flip-flops
each). ``core_clk`` reaches 4,558 flip-flops and 8 memories at the top and
2,825 flip-flops and 3 memories in each partition, and ``ring_clk`` 253
flip-flops at the top and 198 in each partition. Registers that load on
only some cycles take their clock through a clock gate, 100 at the top and
113 in each partition, and the scan shift mode holds every gate open.

The insertion delay and skew against the specification's limits were
measured in the flat timing check on the routed layouts of both levels
with the sign-off extraction, in the functional mode at the slow corner,
over every register and memory clock pin of both levels and with the 5%
derates (``make flat-timing``), with the same figures in both grades.
That check measures the clocks at the slow corner only. The arrival ranges at both corners come
from the routed top's clock report (``reports/6_final.flat_clocks``), which
takes the mean of the early and late arrival at each pin, without derates,
from the flow's own extraction, and adds the partition's arrivals from its
own routed run.

.. list-table::
   :header-rows: 1

   * - Clock
     - Flat check, slow: insertion / skew
     - Limit
     - Arrival, slow
     - Arrival, fast
   * - ``core_clk``
     - 2.711 / 0.635
     - 5.1 / 0.8
     - 2.058 to 2.406
     - 0.890 to 1.086
   * - ``lane0_clk``
     - 1.172 / 0.155
     - 2.7 / 0.5
     - 1.036 to 1.102
     - 0.452 to 0.481
   * - ``lane1_clk``
     - 1.173 / 0.155
     - 2.7 / 0.5
     - 1.037 to 1.103
     - 0.453 to 0.482
   * - ``lane2_clk``
     - 1.159 / 0.154
     - 2.7 / 0.5
     - 1.027 to 1.093
     - 0.448 to 0.477
   * - ``lane3_clk``
     - 1.157 / 0.153
     - 2.7 / 0.5
     - 1.026 to 1.092
     - 0.448 to 0.477
   * - ``ring_clk``
     - not measured
     - none
     - 1.577 to 1.721
     - 0.668 to 0.730

All figures are in ns from the clock pin of ``dipper_pep``. The chip's clock
tree must allow for these insertion delays when it balances the block
against the host link.

Resets
------

Each domain has its own active-low reset pin, which the block synchronizes
itself. The resets may be asserted at any time and in any order, alone or
together, and each reset alone has the effect that the specification gives
(specification, "Resets"). A reset must stay low for at least its minimum
low time with the clocks that it reaches running, the ring clock included
for ``core_rst_n``.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - After the release
   * - ``core_rst_n``
     - 200 ns (four ring cycles)
     - ``evt_valid`` stays low for two core cycles (interface description,
       "Event stream"). Ring writes that need the core domain are refused
       until two or three ring cycles after the release, then while a write
       that the node took just before the reset crosses again, and at a
       lane node until its configuration copy has crossed. Every write
       reported done before the reset is applied (interface description,
       "Control ring")
   * - ``laneK_rst_n``
     - 40 ns (four lane cycles)
     - the two lane words that follow the release are not taken (interface
       description, "Lane input")
   * - ``ring_rst_n``
     - 200 ns (four ring cycles)
     - the ring takes a packet whose header arrives at the third rising edge
       of ``ring_clk`` or later

After a core or lane reset a lane takes words again only after its sweep of
128 core cycles. At power-up the pixel state is undefined, so the host must
write every pixel's baseline and threshold, and the coefficients and
templates, before it enables a lane (specification, "Resets" and
"Configuration"). In ``test_mode`` the reset synchronizers are bypassed and
the pins drive the resets directly.

Scan
----

The block has 22 scan chains, each in one clock domain. Chain ``4K + i`` is
chain ``i`` of ``u_laneK``, and chains 16 to 21 are the top's own. In the
scan shift mode the tester runs every clock pin at 25 MHz, holds
``scan_en`` and ``test_mode`` high and holds every reset released. The
lengths come from each level's chain report after placement
(``reports/3_place.chains``), and the scan shift check measured the same
lengths through every chain on the final netlists (26 chains, the
partition's 4 alone and the top's 22).

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops in each
   * - ``4K`` and ``4K + 1`` (K = 0 to 3)
     - ``core_clk``
     - 1,412 and 1,413
   * - ``4K + 2``
     - ``laneK_clk``
     - 1,152
   * - ``4K + 3``
     - ``ring_clk``
     - 198
   * - 16 to 20
     - ``core_clk``
     - 911 or 912
   * - 21
     - ``ring_clk``
     - 253

Chain ``c`` runs from ``scan_in[c]`` to ``scan_out[c]``. The longest chain
has 1,413 flip-flops. In the partition the chains are ``scan_in[3:0]`` to
``scan_out[3:0]``.

The order of every chain is in ``scan_chains.txt`` in the hand-off of each
level. ``scripts/scan_order.py`` writes it while the hand-off is built, by
following each chain in the final netlist from ``scan_in[c]`` through the
scan data input of every flip-flop to ``scan_out[c]``. The file first gives
one line for each chain, with its clock, length and first and last
flip-flop. The order follows with one row for each cell on the way, giving
its position, cell, kind and instance name as the timer prints it. A
flip-flop's row also gives its bit, numbered from the scan input, and its
clock port and clock net. In the top's file a partition chain is a single
row with the partition's chain number and length, and the partition's own
file gives its order, with the flip-flops under the instance name
(``u_lane0/...``).

The hand-off stops if a chain's length, first or last flip-flop or clock
differs from the chain report of placement, or if its order differs from the
netlist after placement. It also stops if a scan flip-flop is on no chain, or
if a chain branches, loops or ends on a synchronizer's first stage. The
figures below come from the final netlists of this release.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Flip-flops in each
     - Other cells on the scan path
   * - ``pep_lane``
     - 4
     - 1,412, 1,413, 1,152 and 198, 4,175 in all
     - 96 buffers and 32 inverters
   * - ``dipper_pep``
     - 22
     - chains 0 to 15 are the partitions' chains, 16 to 20 have 911 or 912
       (4,558) and 21 has 253, 21,511 in all
     - 718 buffers and 90 inverters outside the partitions

No chain has a lockup latch, and every chain stays in one clock domain. Some
scan paths pass through two or four inverters between neighbouring
flip-flops, most of them added by timing repair, so every flip-flop still
receives its scan data uninverted. Of the 765 cells on the top's own chains
16 to 21, 606 are hold buffers. The spare flip-flops are on no chain (see
*Spare cells*).

Spare cells
-----------

Both levels carry spare cells for later metal-only changes: groups of eight
gates (``sg13g2_nand2_2``, ``nor2_2``, ``inv_2``, ``a21oi_2``,
``o21ai_1``, ``xor2_1``, ``mux2_2`` and ``buf_2``) and two scan flip-flops
(``sg13g2_sdfrbpq_1``), about 1% of each level's cells. Two of the top's
deskew groups also hold an ``sg13g2_and2_2``. Every input is tied
through tie cells of the group, the flip-flops' ``CLK`` low and ``RESET_B``
high, so that they join no clock tree and no scan chain, and every output
is open. The groups stand among the control logic that a change is most
likely to touch.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Cells
   * - ``pep_lane``
     - trigger 6, slot manager 6, counters 3, ring node 1
     - 128 gates, 32 flip-flops, 80 tie cells
   * - ``dipper_pep``
     - deskew 3, arbiter 1, fitter control 7, event queue 3, formatter 6,
       ring node 2
     - 178 gates, 44 flip-flops, 110 tie cells

``spare_cells.txt`` in each level's hand-off lists every spare with its
group, cell, role, location and orientation, from the final DEF. The
hand-off stops if a spare of the placed layout is missing, unplaced or has
an input that is not tied, or if a spare's output drives anything. Release
2.1 used six of the top's spares in its metal-only change. Release 3.0 uses
none, so every spare of both levels is free.

Speed grades
------------

The block has two speed grades on the one layout: 115 MHz (``core_clk`` at
8.695 ns) and 126.5 MHz (7.905 ns). Everything else is the same in both
grades, including every port budget in ns. The hand-off holds the plain
constraints of each grade, ``<level>.<mode>.sdc`` for 115 MHz and
``<level>_126.<mode>.sdc`` for 126.5 MHz, each with the grade's core period
written as a number, and one set of LEF, Liberty, netlists and parasitics.
The partition's own constraints give it 2.445 ns of each fetch leg after
uncertainty in both grades (interface description, "Partition ports").

Power
-----

The sign-off power check gives the power of the workload
(``test=workload +ring_load_ns=50``) over its sustained window of 500 us, in
the functional mode at the typical corner (1.20 V, 25 C), from the sign-off
extraction without the fill. The top's figure holds its four partitions.
Release 3.0 takes the clock of registers that load on only some cycles
through clock gates (specification, "Clock gates in the workload") and
keeps the data pins of the elastic buffer's idle entries still. This lowers
the top's power against release 2.1 by 16.1% at 115 MHz and 16.7% at
126.5 MHz (run record *Power recovery of release 3.0*).

.. list-table:: Workload power in mW
   :header-rows: 1

   * - Level
     - 115 MHz, 3.0
     - 115 MHz, 2.1
     - 126.5 MHz, 3.0
     - 126.5 MHz, 2.1
   * - ``pep_lane``
     - 21.033
     - 24.722
     - 20.398
     - 24.107
   * - ``dipper_pep``, partitions included
     - 94.433
     - 112.586
     - 92.602
     - 111.179

The partition's two pixel-state memories take about half of its power
(10.6 of 21.0 mW at 115 MHz). Every access to them is one that the function
needs, so release 3.0 leaves them as they were. The figures at 126.5 MHz
are the lower ones because the power check credits the memories with fewer
accesses at the faster clock, for the same simulated traffic. The fill
power check (``make fill-power``) estimates that the fill adds 1.36% at the
top and at most 1.74% in a partition, which puts the top at 95.72 mW
(115 MHz) and 93.86 mW (126.5 MHz).

Supply
------

The block's supply pins are its TopMetal2 straps, which are also the chip's
power grid over the block. They run east to west, 6.0 um wide, with VDD and
VSS alternating every 30 um, so each rail has a pitch of 60 um
(``flow/dipper_pep/pdn.tcl``). Each rail has 43 straps, VDD centred from
y = 78.90 to 2,598.90 and VSS from 48.90 to 2,568.90. Below the notch the
straps run from x = 20.16 to 3,915.84, and above it from x = 20.16 to
1,966.00. Under them the top has TopMetal1 straps in its own regions, 4.0 um
wide with each rail at a 50 um pitch. Each partition joins the TopMetal2
straps through its own TopMetal1 straps, which are the partition's supply
pins.

The chip joins its grid to the ends of the straps, which are the block's
supply sources, 86 points per rail: every west end at x = 20.16, and the
east ends at x = 3,915.84 below the notch (21 VDD and 22 VSS) and at
x = 1,966.00 on the notch's west edge above it (22 VDD and 21 VSS). The
points are listed in the top's sign-off configuration (``[power]``
sources, written by ``scripts/power_sources.py`` from the routed DEF). The
TopMetal2 fill keeps 25 um from every edge of the die, so a chip strap can
be brought in across any edge to the strap ends without meeting fill.

The top was analyzed with the supply held ideal at these points and the
partition at its TopMetal1 pins, so the drop of the chip's grid up to the
strap ends adds to the block's. The
specification's limit of 3% per rail is shared as 1.0% in the partition and
2.0% at the top (specification, "Power grid"). The power-grid check added
the two levels' worst drops from the sign-off runs of each grade (``make
power-grid``).

.. list-table::
   :header-rows: 1

   * - Drop
     - VDD, 115 MHz
     - VSS, 115 MHz
     - VDD, 126.5 MHz
     - VSS, 126.5 MHz
     - Share
   * - partition
     - 0.029%
     - 0.028%
     - 0.032%
     - 0.028%
     - 1.0%
   * - top, fed at the strap ends
     - 0.128%
     - 0.095%
     - 0.127%
     - 0.094%
     - 2.0%
   * - sum
     - 0.157%
     - 0.123%
     - 0.159%
     - 0.122%
     - 3.0%

A chip that holds 3% per rail at every cell can let its own grid drop up to
2.84% (VDD) and 2.87% (VSS) at the strap ends, provided that every strap
end of both rails is fed. The top's worst point is on the south edge near
the arm's foot, about 1.5 mm from the west feed. The same check finds the
current density of every supply wire and via of both levels within the
technology LEF's DC limits in both grades, at most 0.40 of the limit (the
top's Via1 to Via4).

Routing layers and blockages
----------------------------

The top routes signals on Metal2 to TopMetal1 and leaves TopMetal2 to the
chip's power, and the partitions route signals on Metal2 to Metal5 with
their grid on Metal5 and TopMetal1 (``flow/*/setup.tcl`` and the
``[routing]`` limits of each level's sign-off configuration). Together with
the fill, the block occupies every metal layer over its whole outline, so
the chip routes nothing over the block and reaches it only at its signal
pins and its strap ends. The notch is free on every layer.

A LEF macro is a rectangle, so the top's LEF gives the bounding box as the
block's size. Its obstructions cover every layer, TopMetal2 included, over
the notched outline only, as two rectangles, and leave the notch free for the
host-link block (``scripts/outline_lef.py`` cuts them from the DEF's
outline). The partition's LEF
obstructs Metal1 to TopMetal1 over its outline and leaves TopMetal2 free for
the top's straps.

Fill and density
----------------

Both GDS files are filled on Activ and Metal1 to TopMetal2 in the level's
top cell, on the fill datatype (22), where a layer needs it. The partition
leaves TopMetal2 to the top, which fills it over the partitions, and the
top's TopMetal1 needed no fill of its own. The chip's own fill must keep
out of the block's outline.

.. list-table:: Density of the top after fill, in %, from the fill step's log (``logs/6_fill.log``)
   :header-rows: 1

   * - Layer
     - Whole die
     - 800 um windows, over their part inside the die
   * - Activ
     - 37.64
     - 34.2 to 40.3
   * - Metal1
     - 40.28
     - 33.9 to 46.5
   * - Metal2
     - 39.59
     - 29.7 to 49.9
   * - Metal3
     - 40.05
     - 28.5 to 49.8
   * - Metal4
     - 44.86
     - 33.1 to 54.7
   * - Metal5
     - 46.92
     - 33.1 to 61.5
   * - TopMetal1
     - 30.22
     - no window rule
   * - TopMetal2
     - 36.41
     - no window rule

Counted over its part inside the die, every 800 um window holds 28.5 to
61.5%. The fill keeps 2 um away from the wires of the top's 1,304 nets that
lie on setup paths with less than 0.8 ns of slack at 7.905 ns, and 1 um on
the layers next to them (``build/dipper_pep/critical_nets.txt``, method in
run record *Timing with the metal fill*).
The kit's deck, run with its density rules on the GDS of release 2.1 (run
record *Metal-only ECO: drop mark in event word bit 7*), passed every global
rule of the top but failed the 800 um windows that overlap the notch (rules
AFil.g2 and M1Fil.h to M5Fil.h, 48 windows in all), because it counts the
notch as empty. It was not run on the GDS of release 3.0. In the chip these
windows also take the host-link block's density, so the chip's own density
run decides them.

Parasitics
----------

The sign-off extraction and the flow's ``6_final.spef`` are extracted from
the routed database, which holds no fill, so they do not include the fill.
The hand-off SPEFs, one per corner, come from a parasitics stage that reads
the fill boxes of the filled GDS and adds them to the routed database as one
grounded net before extraction. Fill is floating metal, and drawing it as
ground gives every wire the most capacitance that the fill can add and
shields neighbouring wires from each other as grounded metal would. The
capacitance of the rules' nominal values is scaled by 1.12 at the slow
corner and 0.88 at the fast one, as in the sign-off extraction, and the
header comment of each SPEF says that the fill is included.

.. list-table:: Parasitics and the fill
   :header-rows: 1

   * - Parasitics
     - Fill
     - Read by
   * - sign-off extraction
     - not included
     - the sign-off timing, power and IR drop, the flat timing check
   * - ``6_final.spef`` of the flow
     - not included
     - the flow's own reports, the partition's timing views
   * - ``parasitics/<level>_<corner>.spef``
     - included
     - the hand-off, the top's timing views, the Gray-bus report
   * - sign-off extraction plus each net's increment from the fill
     - included
     - the fill timing check (``make fill-timing``)

The fill adds 11.3% to the capacitance of the partition's nets and 6.5% to
the top's. Timed flat with it, core setup at slow is +0.894 ns at 115 MHz
(against +1.008 ns without) and +0.494 ns at 126.5 MHz (against +0.493 ns),
core hold at fast +0.079 ns, and the flat core clock insertion 2.865 ns
with 0.679 ns of skew (``make fill-timing``, method in run record *Timing
with the metal fill*). The partition's timing views, which the top's timing reads, are
written from parasitics without the fill.

Compact outline
---------------

Release 4.0 delivers the block on two outlines from one commit. The sections
above describe the standard outline. The compact outline has the same
netlists, ports, pin order along each edge, clocks, modes, supply layers and
port timing, on a smaller die with a smaller notch. ``make OUTLINE=compact
handoff`` writes its hand-off views under ``build/compact/handoff/<level>/``,
with the same files as the standard outline. The figures below come from
the compact layout of commit ``8ff5a80``.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die of ``dipper_pep``, bounding box
     - 2,937.60 x 2,948.40
   * - notch
     - the northeast quarter, from (1,468.80, 1,474.20) to the corner, 1,468.80 x
       1,474.20
   * - core of ``dipper_pep``
     - the die inset by 20.16 (x) and 18.90 (y)
   * - die of ``pep_lane``
     - 975.84 x 952.56, core inset by 9.60 and 7.56
   * - channels between stacked partitions
     - 26.46

.. list-table:: Partitions of the compact outline, as placed in the routed DEF
   :header-rows: 1

   * - Instance
     - Orientation
     - Lower-left corner
   * - ``u_lane1``
     - R0
     - (20.16, 18.90)
   * - ``u_lane2``
     - R0
     - (20.16, 997.92)
   * - ``u_lane3``
     - R0
     - (20.16, 1,976.94)
   * - ``u_lane0``
     - MY
     - (1,941.60, 18.90)

The host-link block meets the compact top on the notch's south edge at
y = 1,474.20 um and its west edge at x = 1,468.80 um. The pin tables are
written by ``python3 scripts/pin_table.py build/compact/dipper_pep/6_final.def``
and the same for the partition. The hand-off folder's ``notch_pins.txt``
gives every pin on the notch's edges with its layer and position.

.. list-table:: South edge (y = 0.00 um), Metal2, pins west to east
   :header-rows: 1

   * - Pins
     - Count
     - First x
     - Last x
     - Pitch
   * - ``lane1_clk``, ``lane1_rst_n``, ``lane1_frame``, ``lane1_data[0:15]``
     - 19
     - 1.92
     - 19.20
     - 0.96
   * - ``lane0_data[15:0]``, ``lane0_frame``, ``lane0_rst_n``, ``lane0_clk``
     - 19
     - 2,918.40
     - 2,935.68
     - 0.96

.. list-table:: West edge (x = 0.00 um), Metal3, pins south to north
   :header-rows: 1

   * - Pins
     - Count
     - First y
     - Last y
     - Pitch
   * - ``lane2_clk``, ``lane2_rst_n``
     - 2
     - 1,035.72
     - 1,038.24
     - 2.52
   * - ``lane2_frame``, ``lane2_data[0:15]``
     - 17
     - 1,050.84
     - 1,091.16
     - 2.52
   * - ``lane3_clk``, ``lane3_rst_n``
     - 2
     - 2,014.74
     - 2,017.26
     - 2.52
   * - ``lane3_frame``, ``lane3_data[0:15]``
     - 17
     - 2,029.86
     - 2,070.18
     - 2.52

.. list-table:: South edge of the notch (y = 1,474.20 um), Metal2, pins west to east
   :header-rows: 1

   * - Pins
     - Count
     - First x
     - Last x
     - Pitch
   * - ``core_clk``
     - 1
     - 1,473.60
     - \-
     - \-
   * - ``core_rst_n``
     - 1
     - 1,478.40
     - \-
     - \-
   * - ``evt_valid``, ``evt_ready``, ``evt_data[0:63]``
     - 66
     - 1,488.00
     - 1,612.80
     - 1.92

.. list-table:: West edge of the notch (x = 1,468.80 um), Metal3, pins south to north
   :header-rows: 1

   * - Pins
     - Count
     - First y
     - Last y
     - Pitch
   * - ``ring_clk``, ``ring_rst_n``, ``ring_din[0:7]``, ``ring_dout[0:7]``, ``scan_en``, ``test_mode``, ``scan_in[0:21]``, ``scan_out[0:21]``
     - 64
     - 1,482.60
     - 1,641.36
     - 2.52

The compact partition keeps its lane pins on its west edge and its interface
pins on its east edge, in its own coordinates:

.. list-table:: West edge (x = 0.00 um), Metal3, pins south to north
   :header-rows: 1

   * - Pins
     - Count
     - First y
     - Last y
     - Pitch
   * - ``lane_clk``, ``lane_rst_n``
     - 2
     - 37.80
     - 40.32
     - 2.52
   * - ``lane_frame``, ``lane_data[0:15]``
     - 17
     - 52.92
     - 93.24
     - 2.52

.. list-table:: East edge (x = 975.84 um), Metal3, pins south to north
   :header-rows: 1

   * - Pins
     - Count
     - First y
     - Last y
     - Pitch
   * - ``dsk_at_frame``, ``dsk_avail``, ``dsk_joining``, ``dsk_lane_up``, ``dsk_pop``, ``dsk_frame_index[0:19]``, ``dsk_tone[0:6]``, buses interleaved bit by bit
     - 32
     - 258.30
     - 336.42
     - 2.52
   * - ``win_aborted``, ``win_partner_valid``, ``win_retrig``, ``win_take``, ``win_valid``, ``win_frame[0:19]``, ``win_offset[0:4]``, ``win_partner[0:3]``, ``win_slot[0:3]``, ``win_tone[0:6]``, buses interleaved bit by bit
     - 45
     - 349.02
     - 459.90
     - 2.52
   * - ``slot_free``, ``slot_rd_en``, ``slot_free_id[0:3]``, ``slot_rd_addr[0:7]``, ``slot_rd_data[0:31]``, buses interleaved bit by bit
     - 46
     - 472.50
     - 585.90
     - 2.52
   * - ``core_clk``, ``core_rst_n``
     - 2
     - 598.50
     - 601.02
     - 2.52
   * - ``ring_clk``, ``ring_rst_n``, ``ring_din[0:7]``, ``ring_dout[0:7]``, buses interleaved bit by bit
     - 18
     - 613.62
     - 656.46
     - 2.52
   * - ``scan_en``, ``test_mode``, ``scan_in[0:3]``, ``scan_out[0:3]``
     - 10
     - 669.06
     - 691.74
     - 2.52

The chip grid joins the compact top at the TopMetal2 strap ends: 48 VDD
straps (y = 78.90 to 2,928.90) and 49 VSS straps (y = 48.90 to 2,898.90),
every 60 um, with their west ends at x = 20.16 and their east ends at
x = 2,917.44 below the notch and at x = 1,466.80 on the notch's west edge
above it.

The compact partition's fill reaches the kit's 800 um window minimum on every
layer but not its global minimum on Metal2 and Metal3 (30.93% and 33.90%
against 35%), since most of its free core holds cells. The global figure is
the chip's, and the compact top reaches it with its partitions in it
(35.79% and 37.52%).

Hand-off files
--------------

``make handoff`` builds the hand-off views of both levels under
``build/handoff/<level>/``, for ``dipper_pep`` and ``pep_lane``.

.. list-table::
   :header-rows: 1

   * - Files
     - Contents
   * - ``final.gds``
     - the filled layout, with the partition's cells included at the top
   * - ``<level>.lef``
     - the abstract, with its pins and obstructions
   * - ``<level>_slow.lib``, ``<level>_typ.lib``, ``<level>_fast.lib``
     - timing views written from the routed database, one corner each, from
       constraints without the ports' driving cell
   * - ``1_synth.v``
     - the synthesized netlist
   * - ``6_final.v``
     - the final netlist, with scan, clock trees and repairs
   * - ``6_final_pg.v``
     - the final netlist with the supply connections of every instance that
       has a signal pin
   * - ``6_final.def``
     - the routed layout, without fill
   * - ``<level>_slow.spef``, ``<level>_typ.spef``, ``<level>_fast.spef``
     - parasitics with the fill (see above)
   * - ``<level>.func.sdc``, ``<level>.shift.sdc``
     - the constraints of the functional and the scan shift mode, as plain
       SDC that reads without the sign-off command's helper (each port
       budget counts from the register pin that the helper chose, given
       with ``-reference_pin``, with its measured arrivals in a comment)
   * - ``gray_buses.rpt`` (``pep_lane``)
     - the datapath delay and arrival spread of each Gray-coded bus at the
       slow corner with the fill, at most 0.627 ns and 0.263 ns
   * - ``notch_pins.txt`` (``dipper_pep``), ``outline_pins.txt``
     - the pin order on the notch's two edges for the host-link block, with
       each pin's layer and position
   * - ``scan_chains.txt``
     - the order of every scan chain, traced from the final netlist (see
       "Scan")
   * - ``manifest.txt``
     - the size, SHA-256 and writing target of every file, and the commit

The top's timing views hold the paths between its ports and its registers.
The partitions are timed inside them through the partition's own views, so a
path that lies wholly inside a partition is not in them. The README lists
what is closed and what is open.
