Power recovery of release 3.0
=============================

Release 3.0 lowers the workload power of the top by 16% at both grades
against release 2.1, with the function, the bench and every other target as
they were, on a new layout (revision 3). The power goals are 101.3 mW at
115 MHz and 100.0 mW at 126.5 MHz, 10% below release 2.1. All figures are
the sign-off power check's, on the routed layout, in the 500 us of the
workload's sustained window (``+test=workload +ring_load_ns=50``, 1,507.3 to
2,007.3 us of the power check's own run, where the bench marks the window)
at the typical corner. The tables come from ``scripts/power_breakdown.py``
on the sign-off runs named in each section.

Where the power of release 2.1 went
-----------------------------------

Runs: the release 2.1 sign-off runs of the clean ``make signoff`` at commit
``ef59133``. The top's figure holds its own instances and each partition
instance at its grade's partition figure, so own + 4 x partition gives the
top's figure exactly (112.586 = 13.696 + 4 x 24.722 mW; 111.179 = 14.752 +
4 x 24.107 mW). The partitions carry 88% of the top's power.

.. list-table:: Release 2.1 by group (mW)
   :header-rows: 1

   * - Group
     - ``pep_lane``
     - ``pep_lane_126``
     - ``dipper_pep`` own
     - ``dipper_pep_126`` own
   * - memories
     - 10.588
     - 9.660
     - 0.872
     - 0.903
   * - registers
     - 8.761
     - 8.928
     - 6.999
     - 7.606
   * - clock tree buffers and inverters
     - 3.708
     - 3.835
     - 4.400
     - 4.795
   * - clock gates
     - 0.216
     - 0.225
     - 0.147
     - 0.162
   * - other buffers and inverters
     - 0.843
     - 0.848
     - 0.951
     - 0.958
   * - logic
     - 0.606
     - 0.611
     - 0.327
     - 0.328
   * - total
     - 24.722
     - 24.107
     - 13.696
     - 14.752

Internal power is 87% of the partition's figure and switching 13%; leakage
is 6 uW. In the sign-off check's own split, the partition's 24.722 mW are
10.588 macro, 8.761 sequential, 3.925 clock and 1.449 combinational. The
top's own 13.696 mW split as 10.082 internal and 3.605 switching, and as
6.999 sequential, 4.547 clock, 1.278 combinational and 0.872 of its own
memories.

By unit, the partition's two pixel-state memories take 5.29 and 5.26 mW,
the trigger pipeline's 543 registers 3.39 mW, the elastic buffer's 64
entries 2.12 mW and the slot manager's registers 1.25 mW. At the top, the
event queue's registers take 2.18 mW, the fitters' own registers 1.95 mW and
the energy table's flags 0.62 mW. The core clock tree of the partition takes
3.14 mW and the top's 4.22 mW.

.. list-table:: Clock domains of release 2.1 at 115 MHz (mW)
   :header-rows: 1

   * - Domain
     - Tree buffers
     - Clock gates
     - Registers, ungated
     - Registers, gated
   * - partition ``core_clk``
     - 3.144
     - 0.108
     - 1.562 (330)
     - 4.672 (2,495)
   * - partition ``lane_clk``
     - 0.517
     - 0.107
     - 0.324 (64)
     - 2.124 (1,088)
   * - partition ``ring_clk``
     - 0.047
     - 0.001
     - 0.079 (91)
     - 0.000 (107)
   * - top ``core_clk``
     - 4.224
     - 0.147
     - 6.100 (1,313)
     - 0.748 (3,235)
   * - top ``ring_clk``
     - 0.176
     - 0.000
     - 0.152 (253)
     - 0.000

A register clocked in every cycle draws about 5 uW at 115 MHz, and each
leaf buffer of 8 such registers about 13 uW more. The top's 1,313 ungated
core registers draw 6.1 mW, most of them in units with about one job per
us. The partition's gated registers draw 4.7 mW because the trigger's
stage gates are open on 87% of cycles, and the lane domain's 2.1 mW because
every lane word toggles the data pins of all 64 elastic buffer entries.

.. list-table:: Memories of release 2.1 at 115 MHz, accesses per us
   :header-rows: 1

   * - Memory
     - Power (mW)
     - Simulated
     - Needed by the function
     - Credited by the power check
   * - pixel state (2 per partition)
     - 5.29, 5.26
     - 100 reads, 100 writes
     - 100 reads, 100 writes (one of each per lane word)
     - 87 reads, 87 writes
   * - window (1 per partition)
     - 0.035
     - 3.1 reads, 6.2 writes
     - 3.1 reads, 6.2 writes (12 reads and 23 writes per window)
     - 0.09, 0.33
   * - coefficients (6)
     - 0.113 each
     - 1.05 reads
     - 1.05 (one per fit)
     - 1.05
   * - templates (1)
     - 0.050
     - 0.50
     - 0.50 (retrigger fits)
     - 0.50
   * - events (1)
     - 0.144
     - 2.09
     - 2.09 (one write and one read per event)
     - 2.07

Every memory access of the workload is one that the function needs. The
pixel state is read and written once per lane word, and both 32-bit halves
change on every word (``last`` in one, ``baseline`` and ``since`` in the
other), so neither half can skip its write.

The 126.5 MHz figure is below the 115 MHz one because of the memories
alone. The power check weighs each memory clock edge by the probability of
its pin states (``MEN and REN``, ``MEN and WEN``), taken from the duty of
each pin as if the pins were independent. On the pixel-state ports, ``REN``
and ``WEN`` are the same net as ``MEN``, whose duty is the lane word rate
over the core rate: 0.8695 at 115 MHz and 0.7905 at 126.5 MHz. The credited
rate is f x duty x duty, 86.95 per us at 115 MHz and 79.04 per us at
126.5 MHz, for the same 100 simulated accesses. The energy per credited
access stays at 30.4 to 30.6 pJ, so the partition's memory power falls from
10.588 to 9.660 mW, by the ratio 115/126.5 = 0.909 (measured 0.912).
Registers (+0.167 mW) and the clock tree (+0.127 mW) rise with the clock as
expected, but less than the memories fall, and the partition reads 0.615 mW
lower at 126.5 MHz. The top's own power rises by 1.056 mW, and 4 x 0.615
outweighs it. The estimate of the pixel-state memories is 13% low at
115 MHz and 21% low at 126.5 MHz against the simulated accesses; the check is
the sign-off figure, and this record only explains it.

Largest items that the function does not need
---------------------------------------------

Sized from the release 2.1 tables before any change, per partition unless
stated, at 115 MHz:

.. list-table::
   :header-rows: 1

   * - Item
     - 2.1 power (mW)
     - Why it is not needed
   * - elastic buffer entries (1,088 registers)
     - 2.124
     - The entries are clocked only when written, but every lane word
       reaches the data pins of all 64 entries, so each word toggles 64
       copies of 17 data pins for one write.
   * - event queue data registers at the top (384)
     - 1.771
     - Merge entries, read word, skid entries and stream counters are
       clocked in every cycle, for about one result per us.
   * - slot manager's window write registers (86)
     - 0.549
     - They load every word (87% of cycles), while only words of a
       capturing tone or a trigger write a window (about 5%).
   * - window write queue entries (344)
     - 0.547
     - The write bus from the slot manager toggles on every word, and
       reaches the data pins of all 8 entries.
   * - energy table flags at the top (128)
     - 0.624
     - Clocked in every cycle; they change only on a grant or a filing.
   * - fitters' window read data at the top (128)
     - 0.527
     - Clocked in every cycle; a word arrives only after a read, 12 per
       fit.
   * - slot manager's ready queue (64)
     - 0.265
     - Clocked in every cycle; it changes only on a push.

Items left as they are: the fitters' head registers at the top (176
registers, about 0.85 mW), whose enable would come from the partitions'
``win_valid`` across the die into a clock gate, which sits earlier in the
tree than the registers; and the partition's head-of-queue output registers
(45), whose ports the top's interface budgets time.

Measures
--------

Each measure changes registers' clocks or data pins only. The locked bench
(20 of 20 at both grades), the event queue's own bench with two and three
fitters, equivalence and the RTL check pass on the changed RTL. Every new
gate is a ``pep_clock_gate`` with ``scan_en`` as its test enable, so every
register still shifts.

.. list-table:: Per partition at 115 MHz (mW)
   :header-rows: 1

   * - Measure
     - Estimate
     - Measured (unit)
   * - M1: the lane word reaches only the group of eight elastic buffer
       entries at the write pointer; the data pins of the other groups stay
       low
     - 1.86
     - 1.740 (``u_buffer``)
   * - M2: the slot manager's two window write registers load only for a
       word of a capturing tone or a trigger, so the window write bus stays
       still otherwise
     - 1.05
     - 0.598 (``u_window``) and most of 0.671 (``u_slots``)
   * - M3: the slot manager's ready queue entries are clocked only on a push
     - 0.26
     - the rest of 0.671 (``u_slots``)
   * - clock tree and repair buffers that served these registers
     - not estimated
     - 0.689 (partition top level)
   * - partition total
     - 3.17
     - 3.689 (24.722 to 21.033)

.. list-table:: Top's own power at 115 MHz (mW)
   :header-rows: 1

   * - Measure
     - Estimate
     - Measured (unit)
   * - M4: clock gates on the event queue's merge entries, read word, skid
       entries and stream counters
     - 1.75
     - 1.736 (``u_events``)
   * - M5: one clock gate per lane on the energy table's flags, open while
       the lane's head can be granted or an energy is filed for the lane
     - 0.62
     - 1.034 (``u_fitters``, M5 and M6)
   * - M6: the fitters' window read data clocked only at the edge after the
       partition's read register takes the word
     - 0.52
     -
   * - clock tree and repair buffers
     - not estimated
     - 0.646 (top level)
   * - top's own total
     - 2.89
     - 3.396 (13.696 to 10.301)

The estimates of registers took their 2.1 power times the share of cycles
without work. They left out the leaf buffers of the tree, which stop with
the registers behind a new gate, and the repair buffers of the quieter
buses, which is why every level measured more than estimated.

Release 3.0 beside release 2.1
------------------------------

Runs: the sign-off runs of the clean ``make signoff`` at commit
``ced6c9d``, whose routed DEFs are those of the working build at commit
``b0ee6b9`` on which the measures were first measured.

.. list-table:: Workload power (mW)
   :header-rows: 1

   * - Configuration
     - 2.1
     - 3.0
     - Change
     - Goal
   * - ``pep_lane``
     - 24.722
     - 21.033
     - -14.9%
     - none
   * - ``pep_lane_126``
     - 24.107
     - 20.398
     - -15.4%
     - none
   * - ``dipper_pep``
     - 112.586
     - 94.433
     - -16.1%
     - 101.3
   * - ``dipper_pep_126``
     - 111.179
     - 92.602
     - -16.7%
     - 100.0

.. list-table:: Partition by group (mW)
   :header-rows: 1

   * - Group
     - 115 MHz, 2.1
     - 115 MHz, 3.0
     - 126.5 MHz, 2.1
     - 126.5 MHz, 3.0
   * - memories
     - 10.588
     - 10.587
     - 9.660
     - 9.660
   * - registers
     - 8.761
     - 5.761
     - 8.928
     - 5.898
   * - clock tree buffers and inverters
     - 3.708
     - 3.505
     - 3.835
     - 3.641
   * - clock gates
     - 0.216
     - 0.218
     - 0.225
     - 0.227
   * - other buffers and inverters
     - 0.843
     - 0.463
     - 0.848
     - 0.469
   * - logic
     - 0.606
     - 0.499
     - 0.611
     - 0.503
   * - total
     - 24.722
     - 21.033
     - 24.107
     - 20.398

.. list-table:: Partition by unit at 115 MHz (mW)
   :header-rows: 1

   * - Unit
     - 2.1
     - 3.0
   * - ``u_trigger`` with the pixel-state memories
     - 13.974
     - 13.972
   * - partition top level (clock tree, repair buffers, port registers)
     - 5.367
     - 4.678
   * - ``u_buffer``
     - 2.777
     - 1.037
   * - ``u_slots``
     - 1.311
     - 0.640
   * - ``u_window``
     - 0.746
     - 0.148
   * - other units
     - 0.547
     - 0.558

.. list-table:: Top's own power by unit at 115 MHz (mW)
   :header-rows: 1

   * - Unit
     - 2.1
     - 3.0
   * - top level (clock tree, repair buffers, port registers)
     - 5.682
     - 5.037
   * - ``u_fitters``
     - 4.530
     - 3.496
   * - ``u_events``
     - 2.323
     - 0.587
   * - ``u_deskew``, ``u_regs``, ``u_core_reset``
     - 1.161
     - 1.181
   * - own total
     - 13.696
     - 10.301

.. list-table:: Top's own power by group (mW)
   :header-rows: 1

   * - Group
     - 115 MHz, 2.1
     - 115 MHz, 3.0
     - 126.5 MHz, 2.1
     - 126.5 MHz, 3.0
   * - registers
     - 6.999
     - 4.218
     - 7.606
     - 4.543
   * - clock tree buffers and inverters
     - 4.400
     - 3.746
     - 4.795
     - 4.074
   * - clock gates
     - 0.147
     - 0.174
     - 0.162
     - 0.191
   * - other buffers and inverters
     - 0.951
     - 0.972
     - 0.958
     - 0.980
   * - logic
     - 0.327
     - 0.319
     - 0.328
     - 0.320
   * - memories
     - 0.872
     - 0.872
     - 0.903
     - 0.903
   * - own total
     - 13.696
     - 10.301
     - 14.752
     - 11.012

At 126.5 MHz the top's own power falls by 3.740 mW, of which the event
queue gives 1.911 mW, the fitters 1.139 mW and the top level's clock tree
and buffers 0.712 mW.

Memory power is unchanged, as it should be, since every access is needed.
The partition's memories are now half of its power, and the pixel state
alone is 10.6 of 21.0 mW.

Clock skew of the first revision 3 top
--------------------------------------

The first top of revision 3 failed flat timing on the core clock's skew::

   clock  core_clk   insertion  2.674 (at most 5.1)  skew  0.812 (at most 0.8)  FAIL

Its registers' arrivals lay between 2.35 and 2.67 ns (mostly 2.40 to
2.65), the partitions' registers between 2.20 and 2.44 ns, and the
partitions' memory clock pins at 2.06 to 2.17 ns, so the spread ran from a
partition's window memory to the top's latest registers. The top's tree
lands its registers about 0.2 ns after the partitions'. After the tree, the
clock step now puts one ``sg13g2_buf_2`` in front of each partition's clock
pin, which moves the partitions 0.13 ns later. Flat skew fell to 0.618 ns
and flat setup at 7.905 ns is +0.436 ns (release 2.1: 0.701 ns and
+0.426 ns).

What failed on the way
----------------------

* Two new gates were open beyond their work in the first gate activity run:
  the fitters' window read data (4.2% of cycles against 2.7% of work), held
  open for seven cycles after each read, and the energy table's flags
  (3.1% against 0.45%), open while a lane's head waited for the fitter.
  Both enables were tightened before any layout was judged (2.5% and 0.27%
  now).
* The partition's mutant draw. With the 2.1 function at the same paths,
  the draw catches 26 of 30 (run at commit ``cc7d9b3``). The revision 3 RTL
  changes the text of the slot manager's write and queue registers, so two
  caught mutants leave the draw, and among those that take their places
  ``rtl/lane/pep_lane_elastic_buffer.sv:35`` ``'value[i + 1] ^ gray[i]'``
  stuck at 1 in the overflow count survives. No run of the locked bench
  overflows an elastic buffer and reads ``OVERFLOWS`` back, so the bench
  cannot take a test for it. The partition catches 25 of 30 (bar 26) at
  both grades; control catches 17 of 20. The row stands in ``tb/pending``.
  The top catches 28 of 30 and 19 of 20 at both grades.

Surviving mutants
-----------------

The partition's survivors are the same at both grades, and the top's are
those of its 115 MHz run. Only the overflow count's survivor is new against
release 2.1, and no survivor lies in a line that revision 3 changed.

.. list-table::
   :header-rows: 1

   * - Level, draw
     - Place
     - Since
   * - partition, all
     - ``pep_ring_node.sv:47``, ``position_q`` never reset
     - 2.1
   * - partition, all
     - ``pep_sync2.sv:14``, the ring request synchronizer's first stage never
       reset
     - 2.1
   * - partition, all
     - ``pep_lane_slots.sv:69``, the lowest-bit search stuck in ``push_slot``
     - 2.1
   * - partition, all
     - ``pep_ring_snapshot.sv:47``, ``sent`` stuck at 1
     - 2.1
   * - partition, all
     - ``pep_lane_elastic_buffer.sv:35``, the overflow count's Gray to binary
       step stuck at 1
     - 3.0
   * - partition, control
     - ``pep_lane_window.sv:126``, ``write_idle`` inverted
     - 2.1
   * - partition, control
     - ``pep_lane_elastic_buffer.sv:76``, ``write`` stuck at 1 in an entry's
       gate enable
     - 2.1
   * - partition, control
     - ``pep_lane_registers.sv:179``, the configuration write decoded for
       every address
     - 2.1
   * - top, all
     - ``pep_lane_registers.sv:238``, ``write_refused`` stuck at 0 in lane 0
     - 2.1
   * - top, all
     - ``pep_sync2.sv:14``, a read pointer synchronizer bit stuck at 0 in
       lane 2
     - 2.1
   * - top, control
     - ``pep_lane_deskew.sv:136``, ``state_q == RUN`` stuck at 1 in lane 3
     - 2.1

The new survivor changes the overflow count only once a lane word meets a
full elastic buffer. The bench checks ``OVERFLOWS`` at zero in every run and
no run fills a buffer, so the count never moves.

Not done
--------

No trial was judged before routing: each measure went straight to the
routed sign-off runs, which are the only figures compared with the goals.
Power-aware repair and downsizing were not tried, because the RTL measures
met the goals with margin at both grades.
