Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it. Each row gives the failing case that was shown, its severity, the
fix that the specification now carries, and the test or run that covers it.
Rows R1 to R13 come from the first review of the plan. Rows S1 to S5 come
from a second review. Its fixes changed the elastic-buffer depth, the
deskew's rejoin rules and the pixel-state fields, and row S6 records the
field budget that the last change had to meet. Rows SG1 to SG5 come from a
review of the plan for the 126.5 MHz speed grade, which builds one layout
for both grades. Rows RP1 to RP6 are faults of the release 4.0
RTL, worked at the ports and along its reset paths, and their repairs.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Lane 3 lags by 12 lane cycles and alignment starts 5 words after lane
       0's mark of frame F. Lanes 0 to 2 hunt to F+1 while lane 3 holds F,
       overflows and the lanes leave one frame apart (9.4% of starts at 12
       cycles of skew).
     - serious
     - Pairing window of 20 cycles from the first report. An unpaired mark
       times out after 40 cycles and the lane hunts the next one.
     - bench ``test=deskew`` (start swept over 128 word positions at 12
       cycles of skew, random phases and skews)
   * - R2
     - Pops at 115 M/s against 100 M words/s empty the latest lane in about
       23 cycles, so it slips a word and raises an alignment error each
       frame.
     - serious
     - Registered ``dsk_avail`` at 4 words from each partition. A pop only
       when every member asserts it.
     - bench ``test=workload`` (``ALIGN_ERRORS`` read over the ring, must be
       0)
   * - R3
     - After its reset, a lane 12 cycles behind the others always reports
       its mark after the common boundary, so it never rejoins.
     - serious
     - The set holds at the next frame boundary for at most 20 cycles while
       a lane is joining.
     - bench ``test=rejoin`` (latest lane reset alone in mid-traffic)
   * - R4
     - Lane 2's clock stops with the lane enabled. The pops stop for every
       lane and the other buffers overflow without an error.
     - serious
     - Dropout watchdog takes the lane out of the set and aborts its
       windows.
     - bench ``test=laneclock``
   * - R5
     - A lane reset clears the Gray write pointer by five bits at once, so
       the core can see a false pointer and deliver 10 stale words. A core
       reset alone leaves the lane side seeing a full buffer.
     - serious
     - Each side's reset is synchronized into the other domain and the
       buffer clears as a unit on their OR. Nothing is accepted or counted
       while either side is in reset.
     - bench ``test=resets`` (each reset alone at its minimum length, swept
       over the pointer update, and all together)
   * - R6
     - A core reset clears the slot descriptors but the pixel state keeps
       slot pointer 5, so a later word of tone 90 is written into the
       window of tone 12, which has taken slot 5.
     - serious
     - The pixel state holds no slot reference: the slot manager finds a
       tone's capturing windows by comparing its descriptors. Aborted
       windows enter the ready queue marked aborted, and the dynamic fields
       are swept after every reset and on every exit from ``RUN``.
     - bench ``test=midcapture`` (``SLOTS_FREE`` is 0xFFFF at the end)
   * - R7
     - A ring reset alone after an odd number of transfers flips the request
       toggle, so the core's unreset end performs a phantom write.
     - serious
     - Both ends of every ring-to-core handshake are cleared by either
       reset. The ring side resends its whole configuration after the
       handshake's reset. Memory writes are applied only while processing is
       disabled.
     - bench ``test=resets`` (ring reset in each cycle of a transfer:
       exactly zero or one write of the intended data)
   * - R8
     - Two retrigger jobs granted four cycles apart read the single-port
       template macro at the same time and get wrong energies.
     - serious
     - Each retrigger job copies its 6 or 7 template words in its first 7
       cycles, and retrigger jobs start at least 7 cycles apart.
     - bench ``test=collision`` (two jobs one cycle apart, checked
       bit-exact)
   * - R9
     - With independent random phases about 11% of lanes need more than 16
       windows somewhere in the period, and Poisson arrivals lose about 0.2%
       of pulses.
     - serious
     - None. The requirement of 2,000 counts/s on every pixel at once
       without drops is missed, because a lane has 16 window slots, one
       16-word page each of the window macro. The slots hold the rate only
       for pulses spread evenly. A pair's first slot is released after its
       own job, which shortens the hold but does not close the miss.
     - bench ``test=workload`` (2,133 counts/s spread evenly, none dropped)
       and ``test=stress`` (1.515% of triggers dropped with random phases)
   * - R10
     - A pair needs 72 products, at least 36 cycles on two single-product
       units, where 32 are allowed.
     - serious
     - A two-sample template scaler in each fitter, so a retrigger job
       takes 16 cycles.
     - bench ``test=workload`` (``pair_cycles``, at most 32)
   * - R11
     - All 372 signal pins of the two-port SRAM are on one edge. With R0 or
       MY only, the south macro faces the core edge and about 150 nets have
       no way out.
     - serious
     - R0, MX, MY and R180 are allowed. The south pixel-state macro is MX and
       the coefficient macros stand in face-to-face pairs.
     - floorplan check in CI (pin edges face the core, no 90-degree
       rotation) and global route without overflow
   * - R12
     - The first outline gives the top 44.5% utilization, not 50%.
     - moderate
     - The top's figure is its own cells and macros over the notched core
       less partitions and channels, and the outline is derived from the
       first synthesis.
     - floorplan check in CI (both levels' utilization)
   * - R13
     - The 512x64 macro's read data arrives 6.4 to 6.6 ns after the clock,
       which leaves about 1.5 ns of the cycle.
     - minor
     - Coefficient and template read data are registered beside each macro.
     - placed timing at the slow corner
   * - S1
     - All lanes are aligned and lane 3's clock stops with 2 words in its
       buffer and no pop in flight. ``dsk_avail`` stays low, the buffer
       never empties, so a watchdog that waits for an empty buffer never
       fires and every lane stalls.
     - serious
     - The watchdog fires when fewer than 4 words are buffered and the
       synchronized write pointer has not moved for 16 cycles.
     - bench ``test=laneclock`` (stop with 1 and 2 words left)
   * - S2
     - ``core_rst_n`` falls just before a clock edge while the pipeline
       accesses the pixel state. Address and enable flops clear between
       edges, inside the macro's setup window, and a row that the reset must
       keep can be damaged. A lane reset likewise clears the core-side read
       pointer between edges.
     - serious
     - Core-domain resets, the lane-reset copy among them, are asserted and
       released on clock edges, and the elastic buffer's words, which the
       core side reads directly, have no reset (row RP6), so every change at
       an SRAM pin is timed.
     - recovery and removal timing at sign-off, bench ``test=resets``, and
       ``make reset-edges``
   * - S3
     - A joining lane misses its mark by a few words, so the set holds the
       full 20 cycles. Lane 0, 12 words ahead, then holds 36 words in a
       32-word buffer and loses its alignment. If a lane's marks never come,
       each frame takes 148 cycles against 147.2, so the backlog never
       drains.
     - serious
     - The elastic buffer is 64 words deep, and after a failed attempt the
       next boundary is not held.
     - bench ``test=rejoin`` (failed attempt, no word lost on the healthy
       lanes)
   * - S4
     - After a dropout the tone keeps its capture flag and slot pointer, so
       a later word of tone 5 is written into the window that tone 9 has
       taken. A kept last sample can also fire a false trigger after a gap.
     - serious
     - Every exit from ``RUN`` aborts the lane's windows and sweeps its
       pixel state, which keeps no slot reference. The sweep clears
       ``last_valid``, which blocks a trigger on each tone's first word.
     - bench ``test=laneclock`` and ``test=midcapture``
   * - S5
     - A rejoining lane finds its mark n just after the set passed boundary
       n, holds it for a whole frame, overflows and joins at n+1 with tones
       shifted.
     - serious
     - A mark held for 40 cycles without a join is dropped and the lane
       hunts again.
     - bench ``test=rejoin`` (late mark)
   * - S6
     - The plan's pixel state (baseline, threshold, last sample, holdoff,
       capture count and two slot pointers) needs 73 bits where the two
       macros give 64, and a flag for a pulse whose first trigger was
       dropped needs more.
     - serious
     - Capturing windows are found by tone in the descriptors, and the
       holdoff counter is replaced by ``since`` (words since the last fire)
       and ``dropped``, which together give the holdoff and the dropped
       pulse's window. The fields fill exactly 64 bits.
     - bench ``test=workload`` and ``test=backpressure`` (every event
       matches the testbench's model bit for bit), and the reference
       model's unit tests
   * - SG1
     - The grade's bench, throughput goals and power workload would run at
       8.695 ns from the 115 MHz design files, so nothing would test the
       function at 7.905 ns.
     - serious
     - Each grade has its own design files, written by the generator with
       the grade as an option; the 126.5 MHz ones give ``core_clk``
       7.905 ns as period and target.
     - sign-off runs of ``pep_lane_126`` and ``dipper_pep_126`` (bench,
       gate simulation, mutants, goals and power at 7.905 ns)
   * - SG2
     - The top's hierarchy check and power would take whichever partition
       run was last, of either grade.
     - serious
     - Each top configuration names the partition run of its own grade as
       the ``report`` of its ``pep_lane`` macro.
     - sign-off runs of ``dipper_pep`` and ``dipper_pep_126`` (check
       levels)
   * - SG3
     - One layout under four configurations could carry two typed periods,
       silent changes to the 115 MHz configurations and figures recorded
       for only two of them.
     - moderate
     - The core period comes from the mode variable ``CORE_PERIOD_NS`` of
       each configuration; the 115 MHz configurations change only in that
       variable, the partition report and file paths; figures are recorded
       for all four.
     - the recorded sign-off runs of the four configurations
   * - SG4
     - Two fetch-leg splits, one per grade, would need two partition
       layouts.
     - serious
     - The partition keeps 2.445 ns of each leg in both grades and the top
       the rest (6.0 ns at 115 MHz, 5.21 ns at 126.5 MHz).
     - flat timing of both grades on the one layout (``make flat-timing``)
   * - SG5
     - The locked pending row matches every configuration, so a failing
       115 MHz item could be parked as pending.
     - serious
     - The 115 MHz configurations are never listed as pending; they run
       and pass at every landing.
     - sign-off runs of ``pep_lane`` and ``dipper_pep`` at each landing

Metal-only change of release 2.1
--------------------------------

Release 2.1 adds the *drop before* bit of the event word as a metal-only
change, made with spare cells on the release 2.0 layout. Its plan was
reviewed by reading it against the requirements on metal-only changes and
the checks of release 2.0. Rows ECO1 to ECO5 give the failing cases found,
and each names the check or run that covers its fix. The make targets named
below stand at commit ``e126612``, the release 2.1 commit; release 3.0
moved the change into the RTL and left them out of the build.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ECO1
     - The start check compares the routed DEF alone with release 2.0. A
       kit cell GDS, a macro GDS or the partition GDS that has drifted since
       then passes it, so the mask XOR would compare release 2.1 with a base
       other than release 2.0.
     - serious
     - The change is refused at its start unless both routed DEFs, the
       partition GDS and the kit's cell and macro GDS match the figures
       recorded for release 2.0 in the run records.
     - the start check of ``make eco-start``, which refused one substituted kit cell GDS
       while both DEFs still matched (run record of the ECO)
   * - ECO2
     - Incremental routing on the routed top also moves nets that the change
       does not touch, and the clock trunks with them, because neither a
       fixed wire type nor ``dont_touch`` holds them. The core clock's skew
       (0.702 ns of 0.8 ns at 126.5 MHz) and the masks from Metal2 to
       TopMetal1 would change.
     - serious
     - The changed nets are routed in a scratch session read from the DEF,
       with every other net held as special wiring, and spliced back into
       the routed layout.
     - a goal on the frozen figure ``nets_rerouted`` at the number of
       touched nets, and the XOR area of each layer in the mask record
   * - ECO3
     - The top's testbench already has twelve runs, the most that the
       sign-off bench takes, so a thirteenth run for the mark fails the
       bench check. The goals of the workload run forbid drops.
     - moderate
     - The case that stalls the stream until results are dropped rides on
       the collision run behind ``+queue_drops``, and all runs together
       should stay under 40 s. They take 40 s at 115 MHz and 42 s at
       126.5 MHz under the sign-off command, a listed miss.
     - the bench at both grades, which catches hand-made mutants of
       ``drop_mark_q`` (stuck at 0 and 1, clear lost, reset lost) in the
       top's case and in the event queue bench
   * - ECO4
     - Renaming the spare flip-flop after the RTL register removes a cell
       of the starting placement, so the frozen placement check fails. The
       hand-off's spare list stops on a spare whose output drives a net.
     - serious
     - The spare keeps its name, and equivalence checking pairs it with
       ``drop_mark_q`` by function. The spare list takes the spares in use
       from a list committed with the change's script.
     - the frozen check of sign-off and ``make handoff`` on the layout of
       the change
   * - ECO5
     - The floorplan check reads release 2.0's placement and synthesized
       netlist, so it reports release 2.0's spare and chain figures
       whatever the change did. A spare put to use but left off the scan
       chains fails the scan order check and the rule that every register
       shifts.
     - serious
     - The new register is stitched into one of the top's core-clock
       chains, and the floorplan, scan and spare checks read the layout of
       the change.
     - ``make eco-scan-miss``, in which each of these checks fails on a
       layout of the change with the used spare left off the chains

Power recovery of release 3.0
-----------------------------

Release 3.0 lowers the workload power of the top by at least 10% against
release 2.1 at both grades, on a new layout (revision 3) with the function
unchanged. Its plan was reviewed by reading it against the requirements on
open items, the locked limits and the sign-off power check. Rows PW1 to PW5
give the failing cases found, and each names the check or run that covers
its fix.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PW1
     - A pending row ``*`` that admits only the power goals forbids the
       timing and layout misses that a new layout meets on its way, against
       the rule that each miss stands listed while work lands.
     - serious
     - While revision 3 closes, each miss stands in its own narrowed row
       (``NAME:CHECK:ITEM``) with its figure and cause. At the release runs
       nothing is open.
     - ``signoff run --release`` of the four configurations, which refuses
       any open item
   * - PW2
     - The ``[power]`` section, the partition report and ``macro_mw`` stood
       in files that are not locked. Pointing the 115 MHz top at the
       126.5 MHz partition run lowers its figure by 4 x (24.72 - 24.11) =
       2.46 mW with no saving at all.
     - serious
     - The workload, window, mode and corner are locked limits, each top
       names its own grade's partition report, and no configuration sets
       ``macro_mw`` or ``volts``. The record recomputes each top's figure
       as its own power plus four times its grade's partition figure.
     - ``signoff lock`` and the recomputed figures of the power record
   * - PW3
     - The sign-off power check on a layout before routing has no extracted
       wires, so a trial reads low against the routed figure of release
       2.1.
     - serious
     - A trial before routing is judged only by its difference against
       release 2.1 taken through the same stage with the same estimate. The
       goals are compared with routed sign-off runs alone.
     - the power record, whose measured savings all come from routed
       sign-off runs of both levels
   * - PW4
     - With the bench locked, a stuck-on enable that a proof cannot settle
       stays a surviving mutant that no bench change may answer, and a gate
       whose enable is held true passes every functional test.
     - moderate
     - The sign-off mutant bars apply, survivors in changed RTL stay listed
       with place and reason, and an own check holds each clock gate's open
       cycles in the workload to a bound that the specification derives
       from the function.
     - ``make gate-activity``, and ``make gate-activity-miss``, in which one
       new gate with its enable tied true fails it
   * - PW5
     - Keeping release 2.1 as the release on a missed goal contradicts the
       rule that hand-off and release go on from the best routed database.
     - moderate
     - On a miss after three well-founded attempts, hand-off and release 3.0
       go on from the best revision 3 layout, stated as not signed off at
       the power goal.
     - the README's release statement and the run records of release 3.0

Compact outline of release 4.0
------------------------------

Release 4.0 adds the compact outline, the same design on a die at least
20% smaller at the partition and 15% smaller at the top, beside the
standard outline, from one commit. Its plan was reviewed by reading it
against the requirements on the floorplan, the build and CI, and the
figures of release 3.0. Rows CO1 to CO5 give the failing cases found, and
each names the check or run that covers its fix.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CO1
     - The plan sized the top from the west stack and the coefficient
       column, but the standard top's half-height is set by its southeast
       corner (18.90 + 793.80 + 30.24 + 443.16 + 10 + 18.90 = 1,315.0 um
       against 1,315.44 um). With the partition at 80% as 1,121.8 x
       828.8 um, the third coefficient pair would reach 32.6 um into the
       notch, and the smallest top is about 8.36 mm2, over a goal of 20%.
     - serious
     - The top's goal is 15% (8,801,872 um2) and the partition's 20%. The
       two outlines are derived together, and the floorplan stage fails
       when any macro or its halo reaches into the notch.
     - the compact floorplan stage failing on a plan with the third pair
       in the notch, and the die area goal of the compact top's sign-off
       runs
   * - CO2
     - A compact change to a file that both outlines read (constraints,
       flow library, RTL) rebuilds the standard outline differently, and
       nothing shows it until the release's clean rebuild.
     - serious
     - RTL and constraints stay as at 3.0. Compact settings stand in their
       own files, which ``OUTLINE`` chooses, and a change to a shared file
       lands with a run that rebuilds the standard's placed partition and
       routed layouts unchanged.
     - the standard rebuilds recorded with the compact floorplans, and the
       routed DEF hashes of the standard's clean run at the release
   * - CO3
     - A flow-only rebuild of the standard outline in a fresh clone leaves
       no partition sign-off report for the top's hierarchy check, and the
       own checks that the outlines share are not rerun for the standard.
       Two clean runs in a row take about 350 of a session's 480 minutes,
       which leaves no room for a retry.
     - moderate
     - Both outlines get a clean ``make signoff``, in two clones side by
       side.
     - the release record of both clean runs and the eight release runs
   * - CO4
     - CI already takes 21 minutes against its aim of 20, and placing the
       compact top would need a second full partition flow, while early
       runs on the synthesized netlist judge nothing new.
     - moderate
     - The compact build takes the standard's synthesized netlists. CI
       places the compact partition only, with its early run and floorplan
       check, and the compact top's floorplan check runs in
       ``make signoff``.
     - the CI time at the release commit in the README
   * - CO5
     - The plan put the partition's cells at 48% of the core outside the
       macros' halos, but at 929,699 um2 it is 52% (3.0: 37%). In a
       partition about 964 um wide the window macro lies over 98% of the
       pixel-state macros' width (3.0: 27%) and cuts the trigger band in
       two, with Metal1 to Metal4 blocked and Metal5 running east and west.
     - serious
     - The figure is corrected, and the partition's macro arrangement is
       derived again for its width and judged at global route.
     - the compact partition's global route overflow and congestion map in
       the run record of the compact floorplans
   * - RP1
     - A core reset, with the lanes disabled, follows a ``SNAPSHOT`` write
       refused while a lane node's configuration copy crosses.
       ``RING_REFUSED`` of that node still reads 1 after the reset, because
       only a ring reset clears the lane nodes' counter.
     - minor
     - Every node's ``RING_REFUSED`` is cleared when its handshake restarts,
       which follows every ring or core reset.
     - bench ``test=resets +refused_reset``
   * - RP2
     - ``core_rst_n`` falls 200 to 300 ns before the status byte of a
       ``MEM_DATA_HI``, ``PIXEL_DATA`` or ``SNAPSHOT`` write passes its
       node. The core reset holds the ring end of the handshake, whose busy
       flag then reads 0, so the node reports the write done, but its
       request never crosses and the write is lost. The same loss follows
       when the status byte passes the node in the two ring cycles after
       the fall, or just before it while the request is still crossing,
       since the core end is reset two core edges after the fall and the
       ring end sees the reset only on the third ring edge.
     - serious
     - The ring end refuses every write that needs the core domain while it
       sees the core side in reset, from at most three ring cycles after
       ``core_rst_n`` falls until two or three after it rises. A request
       that it took on the five ring edges before then is passed across
       again once the core side is back, so a write reported done is always
       applied (specification, *Resets*).
     - bench ``test=reset_sweep +reset_writes +write_sweep``
   * - RP3
     - A lane clock stops right after the edge that samples the frame mark
       and starts again about 2.6 us later. The capture register still holds
       that mark and writes it at the first edge after the restart, so the
       lane rejoins on a mark sent before the stop, takes the next words as
       the wrong tones and raises an alignment error.
     - serious
     - The first word after a stop is discarded (specification, *Deskew
       handshake*).
     - bench ``test=rejoin +mark_stops``
   * - RP4
     - At 115 MHz the clocks of three lanes stop within 24 core cycles of
       each other while lane 0, 11 to 12 words ahead, runs on. The dropout
       count of a stopped lane started only once its buffer held fewer than
       4 words, so the lanes dropped out one after another, the set paused
       for about 20 cycles each, and lane 0 overflowed.
     - serious
     - The count runs whatever the fill, and a lane drops out in the first
       cycle in which it has counted 16 still cycles and holds fewer than 4
       words, so such lanes drop out together.
     - bench ``test=deskew +three_stops`` at 8.695 ns
   * - RP5
     - ``core_rst_n`` falls between ring edges. The ring end of each
       handshake took the core reset at once, so its busy flag changed
       between ring edges into ring registers that the core reset does not
       clear (``PIXEL_ADDR``, ``MEM_ADDR`` and their increments, the
       configuration copy's flag, ``RING_REFUSED`` and the snapshot flags),
       and the two toggles cleared with skew. A core reset also cleared a
       snapshot bank that the ring side could still read.
     - serious
     - The ring end takes the core reset through a synchronizer of its own
       and acts on it at ring edges only. The snapshot banks have no reset,
       and the ring side hides them until the next snapshot.
     - ``make reset-edges``, which fails on the release 4.0 RTL
   * - RP6
     - A lane or core reset falls between core edges while the core side
       pops a frame mark. The reset cleared the elastic buffer's words at
       once, so the head's mark, and with it the read enables of the
       pixel-state macros, changed between core edges.
     - serious
     - The buffer's words have no reset. A word is read only once the
       synchronized write pointer covers it, and no reset moves the pointer
       on the core side between edges.
     - ``make reset-edges``, which fails on the release 4.0 RTL
