Alignment errors at a lane reset
================================

The testbench's deskew run, which realigns the four lanes 128 times with
the start swept over every word position, failed at 4 of the 128
alignments::

   BENCH FAIL ALIGN_ERRORS of lane 0 rose to 1 over the alignments at
   words 1 25 125 21 124 22 126 24

At each of them every lane counted one error. The errors came from the
resets between alignments, not from the alignments. A lane reset clears
the elastic buffer's entries, frame marks included, at once on the lane
side, while the core side sees the reset two or three cycles later. A pop
with tone 0 in that gap read a cleared mark, and the lane counted an
alignment error while its crossing was in reset, which the specification
forbids.

The lane now counts an alignment error only if no lane or core reset
reaches its core side within the next three cycles, and the specification
says so. The run then passed, with the same 16 cleared-mark pops seen and
none counted.

Three other misses of the first bench were not design faults. A check of
``ring_dout`` sampled in the same time step as the asynchronous reset, a
slot check read ``SLOTS_FREE`` while a late pair was still capturing, and
the event-stream check did not allow the cycle that each merged result
takes from the queue. The bench was corrected on each, and the
specification now states the last rule.

.. list-table::
   :header-rows: 1

   * - Bench
     - Runs passing
     - Time of all runs
     - Mutants caught (partition, top)
   * - first version
     - 9 of 12
     - 53 s
     - 60% and 50% (partition only)
   * - after the fixes
     - 12 of 12
     - 36.8 s
     - 26/30 and 17/20; 27/30 and 19/20
