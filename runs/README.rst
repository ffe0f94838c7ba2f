Runs
====

One row per run that decided something. Slack figures are the worst over
the stated clocks at the slow corner (setup) and the fast corner (hold), in
ns. Figures before routing use estimated parasitics and ideal clocks before
the clock tree. Area is the standard-cell area without fill, in um2.

.. list-table::
   :header-rows: 1
   :widths: 6 12 12 9 9 9 9 8 14 12

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - 1
     - pep_lane
     - floorplan (failed)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `power grid <01-partition-grid.rst>`_
   * - 2
     - pep_lane
     - placement
     - +1.321
     - 0
     - -0.266
     - \-
     - \-
     - stand-in netlist
     - `power grid <01-partition-grid.rst>`_
   * - 3
     - dipper_pep
     - placement
     - -0.914
     - -16.67
     - \-
     - \-
     - \-
     - \-
     - `top repair <02-top-placement-repair.rst>`_
   * - 4
     - dipper_pep
     - placement
     - +0.285
     - 0
     - -0.26
     - \-
     - \-
     - 446,500
     - `top repair <02-top-placement-repair.rst>`_
   * - 5
     - dipper_pep
     - placement
     - +0.333
     - 0
     - -0.277
     - \-
     - \-
     - 468,400
     - `top outline <03-top-outline.rst>`_
   * - 6
     - pep_lane
     - sign-off (GDS)
     - +1.260
     - 0
     - +0.076
     - 0
     - 0
     - 399,000
     - `partition to GDS <04-partition-gds.rst>`_
   * - 7
     - dipper_pep
     - routed (first)
     - -0.614
     - -10.84
     - \-
     - 0
     - \-
     - \-
     - `top to GDS <05-top-gds.rst>`_
   * - 8
     - dipper_pep
     - sign-off (GDS)
     - +0.147
     - 0
     - +0.121
     - 0
     - 0
     - 515,600
     - `top to GDS <05-top-gds.rst>`_
   * - 9
     - dipper_pep
     - testbench
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `deskew reset race <06-deskew-reset-race.rst>`_
   * - 10
     - pep_lane
     - whole sign-off
     - +1.273
     - 0
     - +0.059
     - 0
     - 0
     - 401,620
     - SIGNOFF PASS, 28 checks (``signoff.csv``)
   * - 11
     - dipper_pep
     - whole sign-off
     - +0.147
     - 0
     - +0.121
     - 0
     - 0
     - 515,600
     - SIGNOFF PASS, 30 checks (``signoff.csv``)
   * - 12
     - both levels
     - flat timing (routed)
     - +0.144
     - 0
     - +0.052
     - \-
     - \-
     - \-
     - `flat timing <07-flat-timing.rst>`_
   * - 13
     - both levels
     - whole sign-off from a clean checkout
     - +0.147
     - 0
     - +0.059
     - 0
     - 0
     - 515,600
     - SIGNOFF PASS at both levels, 38 min, same DEFs byte for byte
   * - 14
     - dipper_pep
     - IR drop, strap-end sources
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `power grid across the levels <08-power-grid.rst>`_
   * - 15
     - both levels
     - fill, density rules on
     - \-
     - \-
     - \-
     - \-
     - drc fails on density only
     - \-
     - `fill and antennas <09-fill-antenna.rst>`_
   * - 16
     - pep_lane
     - whole sign-off, filled GDS
     - +1.273
     - 0
     - +0.059
     - 0
     - 0
     - 401,620
     - SIGNOFF PASS, 28 checks (``signoff.csv``)
   * - 17
     - dipper_pep
     - whole sign-off, filled GDS
     - +0.147
     - 0
     - +0.121
     - 0
     - 0
     - 515,600
     - SIGNOFF PASS, 30 checks (``signoff.csv``)
   * - 18
     - both levels
     - ``make signoff`` from a clean checkout
     - +0.147
     - 0
     - +0.059
     - 0
     - 0
     - 515,600
     - `clean sign-off <10-clean-signoff.rst>`_
   * - 19
     - pep_lane
     - whole sign-off, outline goal
     - +1.273
     - 0
     - +0.059
     - 0
     - 0
     - 401,620
     - SIGNOFF PASS, 29 checks (``signoff.csv``)
   * - 20
     - dipper_pep
     - whole sign-off, outline goal
     - +0.147
     - 0
     - +0.121
     - 0
     - 0
     - 515,570
     - SIGNOFF PASS, 30 checks (``signoff.csv``)
   * - 21
     - both levels
     - flat timing with the first fill
     - -0.224
     - \-
     - +0.056
     - \-
     - \-
     - \-
     - `timing with fill <11-fill-timing.rst>`_
   * - 22
     - both levels
     - flat timing, fill kept away from critical nets
     - +0.100
     - 0
     - +0.056
     - \-
     - \-
     - \-
     - `timing with fill <11-fill-timing.rst>`_
   * - 23
     - both levels
     - worst paths by class, sign-off runs 19 and 20
     - +0.144
     - 0
     - +0.052
     - \-
     - \-
     - \-
     - `closure <12-closure.rst>`_
   * - 24
     - both levels
     - ``make signoff`` from a clean checkout, redrawn fill
     - +0.147
     - 0
     - +0.059
     - 0
     - 0
     - 515,570
     - SIGNOFF PASS at both levels, every own check passes, 69 min, same DEFs byte for byte (`release <13-release.rst>`_)
   * - 25
     - pep_lane
     - release run
     - +1.273
     - 0
     - +0.059
     - 0
     - 0
     - 401,620
     - SIGNOFF PASS, 30 checks (`release <13-release.rst>`_)
   * - 26
     - dipper_pep
     - release run
     - +0.147
     - 0
     - +0.121
     - 0
     - 0
     - 515,570
     - SIGNOFF PASS, 31 checks (`release <13-release.rst>`_)
   * - 27
     - both levels
     - ``make signoff`` from a clean clone after the release
     - +0.147
     - 0
     - +0.059
     - 0
     - 0
     - 515,570
     - SIGNOFF PASS at both levels, every own check passes, 68 min, hand-off byte for byte equal (`release <13-release.rst>`_)
   * - 28
     - dipper_pep
     - route, 7.905 ns, release 1.0 floorplan
     - -0.563
     - \-
     - +0.196
     - \-
     - \-
     - \-
     - pair select, multiply and coefficient reads miss (`grade <14-grade-126.rst>`_, run 0)
   * - 29
     - dipper_pep
     - route, revision 2 first form
     - -0.927
     - \-
     - \-
     - \-
     - \-
     - \-
     - event stream registers 1 mm from their pins (run 1)
   * - 30
     - dipper_pep
     - route, notch channel, port registers
     - +0.073
     - 0
     - +0.114
     - 0
     - \-
     - \-
     - reset recovery limits; sign-off electrical fails (run 2)
   * - 31
     - dipper_pep
     - route, reset tree, spares
     - +0.266
     - 0
     - +0.205
     - 0
     - \-
     - \-
     - core skew 0.826 ns over 0.8 (run 3)
   * - 32
     - dipper_pep
     - global route, one-hot select
     - \-
     - \-
     - \-
     - 929 nets over 762 tracks
     - \-
     - \-
     - memories at the arm's foot overflow (run 4)
   * - 33
     - dipper_pep
     - route, shifting coefficient copy
     - -0.272
     - \-
     - +0.205
     - 0
     - \-
     - \-
     - load select over 2.69 mm (run 5)
   * - 34
     - dipper_pep
     - route, load select per macro, root buffer
     - +0.345
     - 0
     - +0.205
     - 0
     - 0
     - \-
     - flat at 7.905 ns, skew 0.702 ns (runs 6 and 7)
   * - 35
     - both levels
     - ``make signoff`` from a clean checkout, four configurations
     - +0.426
     - 0
     - +0.059
     - 0
     - 0
     - 537,523
     - SIGNOFF PASS under all four configurations, every own check of both grades passes (`release 2.0 <16-release-2.rst>`_)
   * - 36
     - pep_lane
     - release run
     - +1.178
     - 0
     - +0.067
     - 0
     - 0
     - 405,997
     - SIGNOFF PASS, 30 checks (`release 2.0 <16-release-2.rst>`_)
   * - 37
     - dipper_pep
     - release run
     - +1.216
     - 0
     - +0.111
     - 0
     - 0
     - 537,523
     - SIGNOFF PASS, 31 checks
   * - 38
     - pep_lane_126
     - release run
     - +1.178
     - 0
     - +0.067
     - 0
     - 0
     - 405,997
     - SIGNOFF PASS, 30 checks
   * - 39
     - dipper_pep_126
     - release run
     - +0.426
     - 0
     - +0.111
     - 0
     - 0
     - 537,523
     - SIGNOFF PASS, 31 checks
   * - 40
     - dipper_pep_126
     - ECO, spares beside the drop register, changed nets drawn again on Metal2 and Metal3
     - +0.426
     - 0
     - \-
     - 0
     - 0
     - 537,523
     - slew 1.836 ns at the event macro's data pin, ten masks change (`release 2.1 ECO <17-eco-2-1.rst>`_)
   * - 41
     - dipper_pep_126
     - ECO, kept wiring with the layers open
     - \-
     - \-
     - \-
     - 0
     - 26
     - 537,523
     - branches on Metal4 and Metal5, the drop net moved
   * - 42
     - dipper_pep_126
     - ECO, formatter group, buffer alone to the data pin
     - +0.426
     - 0
     - -0.028
     - 0
     - 0
     - 537,523
     - hold at the data pin
   * - 43
     - dipper_pep_126
     - ECO, write enable with a branch
     - +0.426
     - 0
     - +0.082
     - 0
     - 0
     - 537,523
     - one net partial in extraction
   * - 44
     - dipper_pep_126
     - ECO, read enable, hold delay, branches one at a time
     - +0.426
     - 0
     - +0.082
     - 0
     - 0
     - 537,523
     - SIGNOFF PASS in the working build
   * - 45
     - both levels
     - ``make signoff`` from a clean checkout, four configurations
     - +0.426
     - 0
     - +0.045
     - 0
     - 0
     - 537,523
     - SIGNOFF PASS under all four configurations, every own check of both grades passes (`release 2.1 <18-release-2-1.rst>`_)
   * - 46
     - pep_lane
     - release run
     - +1.178
     - 0
     - +0.067
     - 0
     - 0
     - 405,997
     - SIGNOFF PASS, 30 checks (`release 2.1 <18-release-2-1.rst>`_)
   * - 47
     - dipper_pep
     - release run
     - +1.216
     - 0
     - +0.082
     - 0
     - 0
     - 537,523
     - SIGNOFF PASS, 32 checks, frozen included
   * - 48
     - pep_lane_126
     - release run
     - +1.178
     - 0
     - +0.067
     - 0
     - 0
     - 405,997
     - SIGNOFF PASS, 30 checks
   * - 49
     - dipper_pep_126
     - release run
     - +0.426
     - 0
     - +0.082
     - 0
     - 0
     - 537,523
     - SIGNOFF PASS, 32 checks, frozen included
   * - 50
     - pep_lane
     - revision 3 sign-off, working build
     - +1.008
     - 0
     - +0.060
     - 0
     - 0
     - 405,885
     - SIGNOFF FAIL: mutants 25 of 30, record; power 21.033 mW (`power recovery <19-power-3-0.rst>`_)
   * - 51
     - dipper_pep
     - revision 3, flat check of the layout stage
     - +0.319
     - 0
     - +0.218
     - 0
     - \-
     - \-
     - flat core clock skew 0.812 ns over 0.8 (`power recovery <19-power-3-0.rst>`_)
   * - 52
     - dipper_pep
     - partition clock pin buffers, sign-off in the working build
     - +1.284
     - 0
     - +0.113
     - 0
     - 0
     - 524,400
     - SIGNOFF FAIL on levels and record only; power 94.433 mW, flat skew 0.635 ns
   * - 53
     - both levels
     - ``make signoff`` from a clean checkout, four configurations
     - +0.494
     - 0
     - +0.059
     - 0
     - 0
     - 524,400
     - SIGNOFF OPEN under all four (partition mutants, tops on levels), every own check of both grades passes (`release 3.0 <20-release-3-0.rst>`_)
   * - 54
     - pep_lane
     - release run
     - +1.008
     - 0
     - +0.060
     - 0
     - 0
     - 405,885
     - SIGNOFF FAIL on mutants (`release 3.0 <20-release-3-0.rst>`_)
   * - 55
     - dipper_pep
     - release run
     - +1.284
     - 0
     - +0.113
     - 0
     - 0
     - 524,400
     - SIGNOFF FAIL on levels; power 94.433 mW
   * - 56
     - pep_lane_126
     - release run
     - +1.008
     - 0
     - +0.060
     - 0
     - 0
     - 405,885
     - SIGNOFF FAIL on mutants
   * - 57
     - dipper_pep_126
     - release run
     - +0.494
     - 0
     - +0.113
     - 0
     - 0
     - 524,400
     - SIGNOFF FAIL on levels; power 92.602 mW
   * - 58
     - pep_lane
     - bench with the three new steps, function checks only
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - mutants 27 of 30 and 19 of 20, coverage 100% and 99.6% (`bench cases <21-bench-3-0.rst>`_)
   * - 59
     - dipper_pep
     - bench with the three new steps, function checks only
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - mutants 30 of 30 and 19 of 20, coverage 99.8% and 99.6%
   * - 60
     - both levels
     - ``make signoff`` from a clean checkout, four configurations
     - +0.494
     - 0
     - +0.059
     - 0
     - 0
     - 524,400
     - SIGNOFF PASS under all four, every own check of both grades passes, same routed DEFs (`release 3.0 signed off <22-release-3-0.rst>`_)
   * - 61
     - pep_lane
     - release run
     - +1.008
     - 0
     - +0.060
     - 0
     - 0
     - 405,885
     - SIGNOFF PASS (`release 3.0 signed off <22-release-3-0.rst>`_)
   * - 62
     - dipper_pep
     - release run
     - +1.284
     - 0
     - +0.113
     - 0
     - 0
     - 524,400
     - SIGNOFF PASS; power 94.433 mW
   * - 63
     - pep_lane_126
     - release run
     - +1.008
     - 0
     - +0.060
     - 0
     - 0
     - 405,885
     - SIGNOFF PASS
   * - 64
     - dipper_pep_126
     - release run
     - +0.494
     - 0
     - +0.113
     - 0
     - 0
     - 524,400
     - SIGNOFF PASS; power 92.602 mW
   * - 65
     - pep_lane_compact
     - global route, macros stacked, west column 130 um
     - +1.184
     - 0
     - +0.100
     - 283
     - \-
     - \-
     - *Compact floorplans*
   * - 66
     - pep_lane_compact
     - routed, west column 165 um, 50% beside the middle macro
     - +1.236
     - 0
     - +0.066
     - 39
     - 0
     - 406,400
     - *Compact floorplans*
   * - 67
     - dipper_pep_compact
     - routed, first compact top
     - +0.482
     - 0
     - +0.124
     - 3,491
     - 0
     - 534,100
     - *Compact floorplans*
   * - 68
     - dipper_pep_compact
     - sign-off run (115 MHz)
     - +1.147
     - 0
     - +0.084
     - \-
     - 0
     - 534,070
     - SIGNOFF FAIL: power 95.889 mW over 95.4; record and levels not yet written
   * - 69
     - pep_lane_compact
     - routed, trigger band 320 um, 70%
     - +1.202
     - 0
     - +0.087
     - 503
     - 0
     - 402,200
     - power 20.818 mW (power check alone)
   * - 70
     - pep_lane_compact
     - routed, trigger band 280 um, 70% (final)
     - +1.220
     - 0
     - +0.079
     - 4
     - 0
     - 404,600
     - power 20.748 mW (power check alone)
   * - 71
     - dipper_pep_compact
     - routed, on the final compact partition
     - +0.363
     - 0
     - +0.120
     - 6,266
     - 0
     - 535,000
     - *Compact floorplans*
   * - 72
     - pep_lane
     - clean run at 1342c7c, sign-off
     - +1.008
     - 0
     - +0.060
     - \-
     - 0
     - 405,885
     - SIGNOFF PASS; power 21.033 mW
   * - 73
     - dipper_pep
     - clean run at 1342c7c, sign-off
     - +1.284
     - 0
     - +0.113
     - \-
     - 0
     - 524,400
     - SIGNOFF PASS; power 94.433 mW
   * - 74
     - pep_lane_126
     - clean run at 1342c7c, sign-off
     - +1.008
     - 0
     - +0.060
     - \-
     - 0
     - 405,885
     - SIGNOFF PASS; power 20.398 mW
   * - 75
     - dipper_pep_126
     - clean run at 1342c7c, sign-off
     - +0.494
     - 0
     - +0.113
     - \-
     - 0
     - 524,400
     - SIGNOFF PASS; power 92.602 mW
   * - 76
     - pep_lane_compact
     - clean run at 1342c7c, sign-off
     - +1.195
     - 0
     - +0.070
     - \-
     - 0
     - 404,577
     - SIGNOFF PASS; power 20.748 mW
   * - 77
     - dipper_pep_compact
     - clean run at 1342c7c, sign-off
     - +1.022
     - 0
     - +0.099
     - \-
     - 0
     - 534,989
     - SIGNOFF PASS; power 92.815 mW
   * - 78
     - pep_lane_compact_126
     - clean run at 1342c7c, sign-off
     - +1.191
     - 0
     - +0.070
     - \-
     - 0
     - 404,577
     - SIGNOFF PASS; power 20.082 mW
   * - 79
     - dipper_pep_compact_126
     - clean run at 1342c7c, sign-off
     - +0.232
     - 0
     - +0.099
     - \-
     - 0
     - 534,989
     - SIGNOFF PASS; power 90.823 mW
   * - 80
     - pep_lane
     - release run at 1342c7c
     - +1.008
     - 0
     - +0.060
     - \-
     - 0
     - 405,885
     - SIGNOFF PASS
   * - 81
     - pep_lane_126
     - release run at 1342c7c
     - +1.008
     - 0
     - +0.060
     - \-
     - 0
     - 405,885
     - SIGNOFF PASS
   * - 82
     - pep_lane_compact
     - release run at 1342c7c
     - +1.195
     - 0
     - +0.070
     - \-
     - 0
     - 404,577
     - SIGNOFF PASS
   * - 83
     - pep_lane_compact_126
     - release run at 1342c7c
     - +1.191
     - 0
     - +0.070
     - \-
     - 0
     - 404,577
     - SIGNOFF PASS
   * - 84
     - dipper_pep_compact
     - release run at 1342c7c
     - +1.022
     - 0
     - +0.099
     - \-
     - 0
     - 534,989
     - SIGNOFF PASS; power 92.815 mW
   * - 85
     - pep_lane
     - sign-off, working build at 38c5c01
     - +1.290
     - 0
     - +0.051
     - \-
     - 0
     - 403,102
     - SIGNOFF FAIL (record)
   * - 86
     - dipper_pep
     - sign-off, working build at 38c5c01
     - +1.022
     - 0
     - +0.014
     - \-
     - 0
     - 536,211
     - SIGNOFF FAIL (levels, record); power 92.125 mW
   * - 87
     - pep_lane_compact
     - sign-off, working build at 38c5c01
     - +1.101
     - 0
     - +0.073
     - \-
     - 0
     - 405,462
     - SIGNOFF FAIL (record)
   * - 88
     - pep_lane and pep_lane_compact
     - clean sign-off at 4fb3c4e, two attempts side by side (stopped)
     - +1.290 and +1.101
     - 0
     - +0.051 and +0.073
     - \-
     - 0
     - \-
     - stopped: the out-of-memory killer ended Verilator builds of
       coverage, power and ir; `RTL repairs <26-rtl-repairs-4-1.rst>`_
   * - 89
     - pep_lane
     - clean sign-off at 4fb3c4e
     - +1.290
     - 0
     - +0.051
     - \-
     - 0
     - 403,102
     - SIGNOFF PASS
   * - 90
     - dipper_pep
     - clean sign-off at 4fb3c4e
     - +1.022
     - 0
     - +0.014
     - \-
     - 0
     - 536,211
     - SIGNOFF PASS; power 92.125 mW
   * - 91
     - pep_lane_126
     - clean sign-off at 4fb3c4e
     - +1.290
     - 0
     - +0.051
     - \-
     - 0
     - 403,102
     - SIGNOFF PASS
   * - 92
     - dipper_pep_126
     - clean sign-off at 4fb3c4e
     - +0.232
     - 0
     - +0.014
     - \-
     - 0
     - 536,211
     - SIGNOFF PASS; power 90.151 mW
   * - 93
     - pep_lane_compact
     - clean sign-off at 4fb3c4e
     - +1.101
     - 0
     - +0.073
     - \-
     - 0
     - 405,462
     - SIGNOFF PASS
   * - 94
     - dipper_pep_compact
     - clean sign-off at 4fb3c4e
     - +1.306
     - 0
     - +0.049
     - \-
     - 0
     - 542,551
     - SIGNOFF FAIL (electrical); power 93.217 mW
   * - 95
     - pep_lane_compact_126
     - clean sign-off at 4fb3c4e
     - +0.840
     - 0
     - +0.073
     - \-
     - 0
     - 405,462
     - SIGNOFF PASS
   * - 96
     - dipper_pep_compact_126
     - clean sign-off at 4fb3c4e
     - +0.516
     - 0
     - +0.049
     - \-
     - 0
     - 542,551
     - SIGNOFF FAIL (electrical); power 91.279 mW
   * - 97
     - dipper_pep_126
     - sign-off ``--only timing,electrical``, working build at 475ae42
     - +0.233
     - 0
     - +0.127
     - \-
     - \-
     - \-
     - SIGNOFF PARTIAL; `ECO closing <27-eco-closing-4-2.rst>`_
   * - 98
     - dipper_pep_compact_126
     - sign-off ``--only timing,electrical``, working build at 475ae42
     - +0.482
     - 0
     - +0.113
     - \-
     - \-
     - \-
     - SIGNOFF PARTIAL, no slew item failed
   * - 99
     - pep_lane
     - clean sign-off at 475ae42
     - +1.290
     - 0
     - +0.051
     - \-
     - 0
     - 403,102
     - SIGNOFF PASS
   * - 100
     - dipper_pep
     - clean sign-off at 475ae42
     - +1.023
     - 0
     - +0.127
     - \-
     - 0
     - 536,573
     - SIGNOFF PASS; power 92.125 mW
   * - 101
     - pep_lane_126
     - clean sign-off at 475ae42
     - +1.290
     - 0
     - +0.051
     - \-
     - 0
     - 403,102
     - SIGNOFF PASS
   * - 102
     - dipper_pep_126
     - clean sign-off at 475ae42
     - +0.233
     - 0
     - +0.127
     - \-
     - 0
     - 536,573
     - SIGNOFF PASS; power 90.151 mW
   * - 103
     - pep_lane_compact
     - clean sign-off at 475ae42
     - +1.101
     - 0
     - +0.073
     - \-
     - 0
     - 405,462
     - SIGNOFF PASS
   * - 104
     - dipper_pep_compact
     - clean sign-off at 475ae42
     - +1.272
     - 0
     - +0.113
     - \-
     - 0
     - 543,220
     - SIGNOFF PASS; power 93.218 mW
   * - 105
     - pep_lane_compact_126
     - clean sign-off at 475ae42
     - +0.840
     - 0
     - +0.073
     - \-
     - 0
     - 405,462
     - SIGNOFF PASS
   * - 106
     - dipper_pep_compact_126
     - clean sign-off at 475ae42
     - +0.482
     - 0
     - +0.113
     - \-
     - 0
     - 543,220
     - SIGNOFF PASS; power 91.279 mW
   * - 107
     - pep_lane
     - release run at 475ae42
     - +1.290
     - 0
     - +0.051
     - \-
     - 0
     - 403,102
     - SIGNOFF PASS
   * - 108
     - dipper_pep
     - release run at 475ae42
     - +1.023
     - 0
     - +0.127
     - \-
     - 0
     - 536,573
     - SIGNOFF PASS; power 92.125 mW
   * - 109
     - pep_lane_126
     - release run at 475ae42
     - +1.290
     - 0
     - +0.051
     - \-
     - 0
     - 403,102
     - SIGNOFF PASS
   * - 110
     - dipper_pep_126
     - release run at 475ae42
     - +0.233
     - 0
     - +0.127
     - \-
     - 0
     - 536,573
     - SIGNOFF PASS; power 90.151 mW
   * - 111
     - pep_lane_compact
     - release run at 475ae42 (stopped)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - stopped: the disk filled; mutants and bench in error
   * - 112
     - dipper_pep_compact
     - release run at 475ae42
     - +1.272
     - 0
     - +0.113
     - \-
     - 0
     - 543,220
     - SIGNOFF PASS; power 93.218 mW
   * - 113
     - dipper_pep_compact_126
     - release run at 475ae42
     - +0.482
     - 0
     - +0.113
     - \-
     - 0
     - 543,220
     - SIGNOFF PASS; power 91.279 mW
   * - 114
     - pep_lane
     - clean sign-off at 5f35995
     - +1.025
     - 0
     - +0.062
     - \-
     - 0
     - 406,783
     - SIGNOFF PASS
   * - 115
     - dipper_pep
     - clean sign-off at 5f35995
     - +1.278
     - 0
     - +0.121
     - \-
     - 0
     - 529,407
     - SIGNOFF FAIL: slew of A_DIN[27] of coefficient macros 0 and 1, 0.629 ns against 0.595 ns; `ring writes across a core reset <28-ring-replay-4-3.rst>`_
   * - 116
     - pep_lane_126
     - clean sign-off at 5f35995
     - +1.025
     - 0
     - +0.062
     - \-
     - 0
     - 406,783
     - SIGNOFF PASS
   * - 117
     - dipper_pep
     - top rebuilt from its ECO stage, sign-off at bec8268
     - +1.269
     - 0
     - +0.121
     - \-
     - 0
     - 533,111
     - SIGNOFF PASS; power 92.366 mW
   * - 118
     - dipper_pep_126
     - top rebuilt from its ECO stage, sign-off at bec8268
     - +0.479
     - 0
     - +0.121
     - \-
     - 0
     - 533,111
     - SIGNOFF PASS; power 90.400 mW
   * - 119
     - pep_lane_compact
     - clean sign-off at bec8268
     - +1.195
     - 0
     - +0.068
     - \-
     - 0
     - 404,221
     - SIGNOFF PASS
   * - 120
     - dipper_pep_compact
     - clean sign-off at bec8268
     - +1.094
     - 0
     - +0.129
     - \-
     - 0
     - 550,705
     - SIGNOFF PASS; power 93.478 mW
   * - 121
     - pep_lane_compact_126
     - clean sign-off at bec8268
     - +1.195
     - 0
     - +0.068
     - \-
     - 0
     - 404,221
     - SIGNOFF PASS
   * - 122
     - dipper_pep_compact_126
     - clean sign-off at bec8268
     - +0.304
     - 0
     - +0.129
     - \-
     - 0
     - 550,705
     - SIGNOFF PASS; power 91.514 mW
   * - 123
     - dipper_pep
     - ECO (failed), scratch copy with a delay buffer at the event memory's clock pin
     - \-
     - \-
     - +0.136
     - \-
     - \-
     - \-
     - four rounds left the event memory's A_REN at 0.46 ns against 0.38 ns (fast); not kept
   * - 124
     - dipper_pep
     - release run at bec8268
     - +1.269
     - 0
     - +0.121
     - \-
     - 0
     - 533,111
     - SIGNOFF PASS; power 92.366 mW
   * - 125
     - dipper_pep_126
     - release run at bec8268
     - +0.479
     - 0
     - +0.121
     - \-
     - 0
     - 533,111
     - SIGNOFF PASS; power 90.400 mW
   * - 126
     - dipper_pep
     - ECO (failed), first layout from the repaired RTL, at 77f371c
     - \-
     - \-
     - +0.132
     - \-
     - \-
     - \-
     - four rounds left A_DIN[38] of coefficient memories 0 and 1 at 0.39 ns against 0.38 ns (fast); `snapshots at the restart <29-snapshot-restart-4-4.rst>`_
   * - 127
     - dipper_pep
     - finish (failed), no partition clock buffers
     - +0.196
     - 0
     - +0.197
     - \-
     - \-
     - \-
     - flow's flat timing at 7.905 ns without fill: core skew 0.852 ns against 0.8 ns
   * - 128
     - dipper_pep
     - finish, memory clock buffers and a sg13g2_buf_8 at each partition pin
     - +0.181
     - 0
     - +0.188
     - \-
     - \-
     - \-
     - core skew 0.704 ns
   * - 129
     - dipper_pep
     - finish, a further buffer at u_lane3's pin
     - +0.078
     - 0
     - +0.188
     - \-
     - \-
     - \-
     - core skew 0.617 ns; setup too thin for the fill
   * - 130
     - dipper_pep_compact
     - finish, as run 129
     - +0.040
     - 0
     - +0.226
     - \-
     - \-
     - \-
     - core skew 0.647 ns
   * - 131
     - dipper_pep
     - finish (failed), ECO on the slow corner's capacitance
     - -0.063
     - \-
     - +0.188
     - \-
     - \-
     - \-
     - a round's limit repair left a sg13g2_buf_1 on a long detour
   * - 132
     - dipper_pep
     - finish at 1d68eb6, setup repaired in every ECO round
     - +0.203
     - 0
     - +0.188
     - \-
     - 0
     - 532,100
     - core skew 0.618 ns; rebuilt from empty folders at 23da5c5 with the same routed DEF
   * - 133
     - dipper_pep_compact
     - finish at 1d68eb6
     - +0.297
     - 0
     - +0.226
     - \-
     - 0
     - \-
     - core skew 0.676 ns
   * - 134
     - pep_lane
     - record run at 4c27b04
     - +1.225
     - 0
     - +0.041
     - \-
     - 0
     - 404,811
     - SIGNOFF PASS; power 20.669 mW
   * - 135
     - dipper_pep
     - record run at 4c27b04
     - +1.048
     - 0
     - +0.090
     - \-
     - 0
     - 532,078
     - SIGNOFF PASS; power 92.735 mW
   * - 136
     - pep_lane_126
     - record run at 4c27b04
     - +1.090
     - 0
     - +0.041
     - \-
     - 0
     - 404,811
     - SIGNOFF PASS; power 20.015 mW
   * - 137
     - dipper_pep_126
     - record run at 23da5c5
     - +0.258
     - 0
     - +0.090
     - \-
     - 0
     - 532,078
     - SIGNOFF PASS; power 90.809 mW
   * - 138
     - pep_lane_compact
     - record run at 23da5c5
     - +1.256
     - 0
     - +0.073
     - \-
     - 0
     - 407,050
     - SIGNOFF FAIL: clock slew 158.37 ps against 150 ps at u_trigger.write_low_q[31] (typical corner); its leaf wire detoured 1,481 um round a memory
   * - 139
     - dipper_pep_compact
     - finish at 44d6739, the partition's leaves at most 100 um across
     - +0.189
     - 0
     - +0.227
     - \-
     - 0
     - 552,600
     - core skew 0.649 ns; the partition's worst clock slew 92 ps in the flow's extraction (slow)
   * - 140
     - pep_lane
     - release run at 23da5c5
     - +1.225
     - 0
     - +0.041
     - \-
     - 0
     - 404,811
     - SIGNOFF PASS; 28 of 30 mutants, the held-word gate's caught by ``snapshot_count``
   * - 141
     - pep_lane_compact
     - record run at 44d6739
     - +1.347
     - 0
     - +0.089
     - \-
     - 0
     - 409,428
     - SIGNOFF PASS; power 21.524 mW; worst clock slew 56.9 ps
   * - 142
     - dipper_pep_compact
     - record run at 44d6739
     - +1.057
     - 0
     - +0.090
     - \-
     - 0
     - 552,557
     - SIGNOFF FAIL: goals, workload power 96.240 mW against 95.4 mW; every other check passed
