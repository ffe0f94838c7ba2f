Speed grade 126.5 MHz
=====================

The block's faster grade runs the core clock at 7.905 ns instead of
8.695 ns, with the same function, outline and pins. The partition met the
new period with the released floorplan. The top missed it on the fitter's
coefficient paths and the coefficient macros' reads, and was closed by a
new macro arrangement (layout revision 2), registers pinned beside the
memory pins, a reset tree of its own and a shift register in place of the
fitter's 12-way coefficient select. This record follows the runs that
decided each change. All were made with ``GRADE=126`` builds beside the
released layout, at four threads, and all figures are flat timing of both
levels at the slow corner (setup) and the fast corner (hold) without metal
fill, from the flow's own extraction scaled to the sign-off corners (the
finish stage's critical-net step), unless a row says otherwise.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 6 40 18 36

   * - Run
     - Change
     - Result
     - Limiter
   * - 0
     - the released floorplan, constraints at 7.905 ns; the partition keeps
       2.445 ns of each fetch leg
     - partition +1.126 ns (flow), top -0.563 ns
     - pair select -0.563 ns (3.10 mm), multiply -0.346 ns (2.55 mm),
       coefficient read -0.251 ns (1.13 mm), event read -0.133 ns
       (1.19 mm)
   * - 1
     - revision 2, first form: two coefficient pairs at the top of the arm
       level with the third at the bay's east end, template and event
       memories at the foot, memory read registers pinned in front of
       their pins, repair priced lower for area
     - -0.927 ns (global route +0.300 ns)
     - the formatter's ``evt_data`` output registers followed the event
       memory to the foot, 1.08 mm from their pins
   * - 2
     - a 60 um channel under the notch edge above the arm's pairs, and the
       event stream's registers pinned beside their pins
     - +0.073 ns; sign-off timing alone: setup +0.110 ns, hold +0.114 ns,
       electrical checks failed
     - core reset recovery, through chains of up to 45 buffers; two nets
       over 300 fF and one memory data pin over its slew limit after the
       hold buffers and the router's detours
   * - 3
     - a location-built reset tree (584 buffers, fan-out 8), a second limit
       repair on the routed nets, spare cells
     - +0.266 ns, but core clock skew 0.826 ns against 0.8 ns
     - skew between the gated coefficient copy and a partition's memory
       clock; the pair select fell to -1.42 ns at global route
   * - 4
     - the pair select as a registered one-hot word
     - global route failed
     - 929 nets across the line 576 um above the south edge against 762
       tracks: the foot's memories and the lower pair, whose channel could
       leave only westwards
   * - 4a, 4b
     - the same netlist to global route in scratch folders: the template
       and event memories between the two arm pairs (4a), the column
       centred in the arm (4b)
     - 4a: -0.136 ns at global route, no congestion warning; 4b: -2.247 ns
     - 4a: the one-hot pair select; 4b: the event ready register, pinned at
       its pin, far from the skid registers that it enables
   * - 5
     - the arrangement of 4a; the coefficient copy shifts down a pair after
       each pair phase, so no select gathers bits from the six macros; only
       the event stream's outputs pinned
     - -0.272 ns (global route +0.250 ns), skew 0.779 ns
     - the copy's load select, one register with 384 loads over 2.69 mm
   * - 6
     - one copy of the load select for each coefficient macro; the one
       layout, built in ``build/`` at commit ``879c776``
     - setup +0.438 ns, hold +0.205 ns, core skew 0.765 ns, insertion
       2.467 ns; the first whole sign-off of ``dipper_pep`` failed only its
       electrical checks
     - the reset tree's top level, eight buffers across the die driven by
       the synchronizer's bypass mux: 812.6 fF on the mux (600 fF allowed)
       and 2.93 ns of slew at the buffers (2.507 ns allowed)
   * - 7
     - a root buffer (``sg13g2_buf_16``) beside the bypass mux drives the
       tree's top level
     - setup +0.345 ns, hold +0.205 ns, core skew 0.702 ns, insertion
       2.406 ns; sign-off timing and electrical checks of
       ``dipper_pep_126`` pass (setup +0.426 ns, hold +0.111 ns)
     - \-

The flat figures of runs 0 to 5 read the layouts in ``build/grade126``,
those of runs 6 and 7 the layout in ``build/``. The sign-off run of run 6
was part of a clean ``make signoff`` at commit ``4213442``, stopped after
that failure; every other check of that run had passed up to then. Runs 4a and 4b stopped at global
route. Every run repeated exactly from the same inputs: run 6's stages up
to global route gave the same summaries as run 5's scratch copy.

Causes and fixes
----------------

The released top had its third coefficient pair at the west end of the bay,
0.4 mm above the arm's upper pair, and the template and event memories at
the top of the arm. At 7.905 ns the placer's spread of the fitter showed in
every failing class: the coefficient read registers sat up to 0.9 mm from
their memory pins, the pair select ran from ``phase_q`` at the arm's west
side to the bay and back, and the multiply path started at window registers
2.55 mm from its products.

Pinning each read register in the row in front of the pin that drives it
removed the read class at once, and it pinned the memories' neighbours with
it. The event memory at the foot then drew the formatter's output registers
1 mm away from the ``evt_*`` pins (run 1), so those registers are pinned
beside their pins too. The ready register is not, since pinning it drew its
skid enables' paths across the arm (run 4b).

The core reset after its synchronizer reaches about 4,700 registers. The
repair built its buffering as chains along the spread, 45 buffers deep on
the worst recovery path. The tree of run 3 is built from the sinks'
locations after global placement and kept from repair, and the recovery
checks left the worst paths.

The coefficient select was the one path class whose length moved from run
to run, from +0.053 ns to -1.42 ns at global route, because its 384 inputs
follow the six memories' read registers. Registering it as a one-hot word
(run 4) shortened the path by the decode only. The shift register of run 5
takes the pair in use from the lowest 32 bits, and each bit moves one step
in a cycle. Its load select then had the same reach as the old select, and
one copy for each macro ended that.

Sign-off checks
---------------

Run 2 was the first layout put to the sign-off command, with ``--only
timing``. Its electrical failures were::

   fail capacitance/func/slow_1p08V_125C: 2 pins over; worst load_slew14549/X 370.6 fF (at most 300), input14420/X 317.5 fF (at most 300)
   fail slew/func/typ_1p20V_25C: 1 pins over; worst u_fitters.u_coef_store.g_macro[1].u_ram.u_ram/A_DIN[33] 0.4924 ns (at most 0.476)

The ECO stage now extracts the routed nets once more after its first
detailed route and repairs slew and load with 30% margins before routing
again.

Not checked
-----------

The scratch runs 4a and 4b were judged at global route only. The choice of
``-area_per_period 20`` was not compared with other values.
