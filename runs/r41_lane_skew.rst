r41: lanes up to one beat apart
===============================

Run r40 found bank conflicts between the two lanes to be the largest loss at two
lanes (11.1% of the reference warp). In the 1.0.1 tile cache the lanes of one beat
read together: when they conflict, the lower lane reads alone and the next beat waits
for the upper lane. This run lets the lanes run up to one beat apart, as the plan's
section *Throughput* and review findings T1 and T6a to T6e ask, and measures the gain
and the cost.

Change
------

* The C0 queue holds three beats. ``request_ready`` still comes from the count
  register.
* Each lane has a registered pointer to the entry it reads next, the head or the beat
  behind it. It is kept one-hot in three equal copies, so that the entry multiplexer
  in front of the compare is one AND-OR gate driven by a lightly loaded flop.
* The lanes that may read are ordered by age: every lane of the head beat before every
  lane of the second beat, and the lower lane first within a beat.
* Row misses are flagged per entry and lane. A miss or a missing credit of the second
  beat holds only the lane that reads it. A lane on the second beat may read, and hold
  banks against the fill, only while every lane of the head beat can read.
* A lane with ``keep`` at 0 reads nothing and takes no part in the conflict check. It
  still delivers a window of zeros, so each lane delivers one window for every beat.
* A beat takes its output credit when its first lane reads. The queue and credit
  counts are formed ahead of the C1 result, which only selects one of them.
* The window registers, the lanes and the beat flag delay lines run on each lane's own
  valid. The pixel output holds one sample per lane and moves a beat into its FIFO
  once its last sample arrives.
* Abort and core reset clear the pointers, the third entry and any held sample.

Results
-------

``make loss-count`` on the locked testbench at two lanes, before (r40) and after:

.. list-table::
   :header-rows: 1

   * - Cycles
     - workload, before
     - workload, after
     - mirror, before
     - mirror, after
   * - Window
     - 20,320
     - 18,686
     - 18,788
     - 18,445
   * - Bank conflict
     - 2,262
     - 635
     - 966
     - 613
   * - Forced fill
     - 1,018
     - 1,001
     - 1,004
     - 1,013
   * - Strip change
     - 433
     - 434
     - 261
     - 260
   * - Row miss
     - 223
     - 232
     - 173
     - 175
   * - Lane rate
     - 0.8063
     - 0.8768
     - 0.8720
     - 0.8883

The loss to conflicts falls by 72% on the reference warp and by 37% on its mirror.
Both rates now clear the aim of 0.84, so the fill fixes of the plan (a deeper staging
buffer, more words written in a forced cycle, an earlier release at the strip change)
were not taken. Forced fill cycles, at 5.4% of the reference warp, are now the
largest loss and the first fix if more margin is wanted.

``make bench`` (lock, design, bench, coverage, mutants) passes at two lanes:

.. code-block:: text

   figures: bench_lane_rate=0.8768 bench_samples_per_cycle=1.7536
            bench_mirror_lane_rate=0.8883 bench_mirror_samples_per_cycle=1.7765

At one lane every run passes with the rates of 1.0.1 (0.9539 and 0.9602). At three
lanes every beat matches, the mirror now passes at 0.8360, and the workload still
misses the lane rate at 0.7586 (0.7088 before). ``make reset-x`` passes.

Deadlock found by the unit testbench
------------------------------------

The first version let a lane on the second beat reserve its banks against the fill
whenever its own rows were present. The warp path unit testbench (``make unit-warp``,
case ``head_row_miss``) stopped on its watchdog at two and three lanes: the upper lane
waited on beat 1 for row 20, the lower lane, waiting on beat 2, held banks 7, 0, 1 and
2, three beats of row 20 stayed in the staging buffer, and no forced fill cycle came
to write them. The locked testbench had passed that version. The fix lets a lane on
the second beat take part in the bank reservation only while every lane of the head
beat can read, which also takes that term out of the conflict OR tree. After the fix
the unit testbench passes at one, two and three lanes in both simulators, and the
locked testbench gives the same rates and loss table.

Cost
----

The C1 path was read at SS with placement parasitics, after synthesis and placement
in the 1.0.1 outline (61.3% and 61.9% utilization at the floorplan, which the
utilization check rejects as expected), with ``report_checks`` to the bank enables,
the bank addresses, the queue and lane pointers, the credit count and ``row_done``.

.. list-table::
   :header-rows: 1

   * - C1 worst path
     - Slack (ps)
     - Stages
     - From, to
   * - 1.0.1 RTL at two lanes
     - 24.0
     - 16
     - ``queue_read``, ``credits[4]`` (adder after the beat result)
   * - Skew, binary lane pointer, credit adder after the result
     - 31.1
     - 19
     - ``lane_entry[0]``, ``credits[5]``
   * - Skew, counts chosen after the result
     - 11.4
     - 16
     - ``lane_entry[2]``, ``bank_enable[6]`` (five buffer stages of pointer fan-out)
   * - Skew, one-hot pointer in three copies, bank reservation fixed (taken)
     - 45.8
     - 11
     - ``compare_pick[6]``, ``bank_enable[0]``

The path taken runs from the pointer copy through a BUFx4 (37 loads), the OA332 entry
multiplexer, the address compare and bank OR, the conflict and go gates and the bank
read OR to the enable register. The other C1 ends have 46 to 169 ps. The bank address
registers are no longer on C1, since their select now comes from registers.

.. list-table::
   :header-rows: 1

   * - Synthesized cells
     - Before
     - After
   * - Tile cache
     - 14,011 (1,886 flops)
     - 15,122 (2,144 flops)
   * - Pixel output
     - 754
     - 824
   * - Lanes with their flag delay lines
     - 9,182
     - 9,247
   * - Total
     - 70,009
     - 71,215
   * - Placed, 1.0.1 outline
     - 78,229
     - 79,550

Not run
-------

Gate-level runs, the equivalence proof and layout on the two-lane outline were not part
of this run; they follow in the first full pass. The fill fixes were not tried.
