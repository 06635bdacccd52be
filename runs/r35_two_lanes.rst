r35: the testbench at two and three lanes
==========================================

The lane count now has one setting, ``GDC_LANES`` in the defines of ``design.json``,
which the RTL, the testbench, synthesis and the equivalence step all read. This run
checks that the unchanged testbench judges the RTL correctly when it is built with
2 and with 3 lanes, ahead of the two-lane build. The RTL was not changed.

Each lane count was run with ``make bench-lanes BENCH_LANES=N`` on the files of the
commit that adds this record: the lane setting of commit c091d5a and this testbench.
The target copies the tracked files, sets ``GDC_LANES`` in the copy's
``design.json`` and runs sign-off's design and bench checks there. The figures at 1
lane are from ``make bench`` on the same tree.

.. code-block:: text

   LANES 2:
   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        16 of 16 items passed, 18 s
   LANES 3:
   PASS  design       14 of 14 items passed, 5 s
   FAIL  bench        14 of 16 items passed, 18 s
         fail run/test=workload: BENCH FAIL at 88188.907 ns: lane rate 0.7088 below 0.80
         fail run/test=mirror: BENCH FAIL at 86466.352 ns: lane rate 0.7986 below 0.80

Results
-------

Each cell gives the verdict and the ``core_clk`` cycle at which the stream ended.
Every beat of every run matched the reference model at all three counts. The cases
hold 224 partial beats at 2 lanes (largest and small) and 1,912 at 3 lanes, in each
case with a warp except malformed, and the beats at the odd cell boundaries of largest
and small span two cells.

.. list-table::
   :header-rows: 1

   * - Run
     - 1 lane
     - 2 lanes
     - 3 lanes
   * - workload
     - pass, 136,364
     - pass, 134,861
     - **fail** (lane rate), 134,397
   * - mirror
     - pass, 115,573
     - pass, 100,235
     - **fail** (lane rate), 95,125
   * - fit_only
     - pass, 78,007
     - pass, 78,007
     - pass, 78,007
   * - idle
     - pass
     - pass
     - pass
   * - largest
     - pass, 317,664
     - pass, 293,606
     - pass, 285,632
   * - malformed
     - pass, 33,105
     - pass, 27,880
     - pass, 26,068
   * - outside
     - pass, 36,917
     - pass, 34,804
     - pass, 34,334
   * - tall
     - pass, 139,932
     - pass, 92,903
     - pass, 76,407
   * - backpressure, seed 7
     - pass, 41,254
     - pass, 29,873
     - pass, 28,455
   * - core_reset, seed 2
     - pass, 38,599
     - pass, 36,016
     - pass, 35,661
   * - fabric_reset, seed 3
     - pass, 25,662
     - pass, 23,115
     - pass, 22,839
   * - axi_error, seed 5
     - pass, 128,529
     - pass, 115,791
     - pass, 114,419

.. list-table::
   :header-rows: 1

   * - Figure, reference warp
     - 1 lane
     - 2 lanes
     - 3 lanes
   * - ``lane_rate`` (minimum 0.8)
     - 0.9539
     - 0.8063
     - **0.7088**
   * - ``samples_per_cycle``
     - 0.9539
     - 1.6126
     - 2.1265
   * - ``mirror_lane_rate`` (minimum 0.8)
     - 0.9602
     - 0.8720
     - **0.7986**
   * - ``mirror_samples_per_cycle``
     - 0.9602
     - 1.7441
     - 2.3957

At 2 lanes the reference warp gives 1.6126 samples per cycle, 19% above the 1.357
that 4K 4:2:0 at 120 frames/s needs at 1.1 GHz. Its lane rate of 0.8063 clears the
specification's 0.8 by less than 1%, so any loss of throughput in the two-lane
build will show first in this figure. The rates agree with those of run r07 (0.806
and 0.872).

Miss at three lanes
-------------------

The workload and mirror runs fail at 3 lanes on the lane rate alone. This is the
RTL's throughput, not the bench. With 3 lanes a strip row of 128 columns takes 43
beats, the last with 2 samples, so even one beat a cycle gives 0.992, and the rate
counts samples from ``pix_keep``. An instrumented copy of the RTL, kept outside the
repository, counted why the cache's head beat did not issue over the whole workload
run. Bank conflicts between lanes grow with the lane count, as the specification's
contention rule says they must (the higher lane waits a cycle):

.. list-table::
   :header-rows: 1

   * - Cycles, whole workload run
     - 1 lane
     - 2 lanes
     - 3 lanes
   * - Beats issued
     - 36,032
     - 18,016
     - 12,112
   * - Waiting on a bank conflict
     - 0
     - 2,311
     - 2,832
   * - Waiting on a row miss
     - 778
     - 1,004
     - 1,118
   * - Forced fill
     - 1,199
     - 1,143
     - 1,038
   * - No beat from the coordinate generator
     - 830
     - 831
     - 830

The 3-lane figure matches the 0.70 that r07 took from the warp path's unit bench.
The miss stays listed for any build at 3 lanes, and the RTL was left as it is.

Not run
-------

Only the RTL was run at 2 and 3 lanes, and only sign-off's design and bench checks.
Coverage and mutants were not run at either count, and the gate-level runs need a
netlist of each count, which was not made. Synthesis, layout and the equivalence
proof were not run at either count.
