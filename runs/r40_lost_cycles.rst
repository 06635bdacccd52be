r40: lost cycles by cause at two lanes, before the lane change
===============================================================

Release 1.0.1 is built with one lane. Its RTL, built with ``GDC_LANES`` at 2, passes
the locked testbench at a lane rate of 0.8063 on the reference warp and 0.8720 on its
mirror (run r35), against a bar of 0.8. Before any RTL change for the two-lane build,
this run counts the ``core_clk`` cycles in which no beat leaves the tile cache's C1
stage, by cause, so that the fixes can be taken in order of gain.

The count comes from ``make loss-count LOSS_LEVEL=1`` on the tree of commit 176a504
(``GDC_LANES`` 2, RTL of 1.0.1) with the probe added. The target builds the locked testbench unchanged with a probe
module (``tests/perf/gdc_loss_probe.sv``) that a ``bind`` statement places in the top
level, runs ``+test=workload`` and ``+test=mirror``, and prints the table. Neither the
RTL nor the testbench changes for it. The window runs from the cycle in which the
first beat of warp A leaves C1 to the cycle in which its last beat leaves. Its length
equals the testbench's own cycle count for the lane rate (20,320 and 18,788), so the
latency from C1 to the port is constant in both runs.

Each cycle is given the first cause that applies, in this order: a beat issued; the
strip change (from the C1 issue of a strip's last beat to the next strip's first
beat); the vertex pass (C0 queue empty); a forced fill cycle; a row miss of the head
beat; no output credit; a bank conflict between the lanes (every other cycle).

.. code-block:: text

   loss-count: run workload
   FIGURE lane_rate 0.8063
   loss-count: run mirror
   FIGURE mirror_lane_rate 0.8720

.. list-table::
   :header-rows: 1

   * - Cause
     - workload
     - share
     - mirror
     - share
   * - Beats issued
     - 16,384
     - 80.6%
     - 16,384
     - 87.2%
   * - Strip change
     - 433
     - 2.1%
     - 261
     - 1.4%
   * - Vertex pass
     - 0
     - 0.0%
     - 0
     - 0.0%
   * - Forced fill
     - 1,018
     - 5.0%
     - 1,004
     - 5.3%
   * - Row miss
     - 223
     - 1.1%
     - 173
     - 0.9%
   * - No output credit
     - 0
     - 0.0%
     - 0
     - 0.0%
   * - Bank conflict
     - 2,262
     - 11.1%
     - 966
     - 5.1%
   * - Window
     - 20,320
     -
     - 18,788
     -

Bank conflicts cost the most, as the plan expected (11% of the reference warp), then
forced fill cycles (5%) and the strip change (2%). The coordinate generator never
leaves the queue empty inside the window and the output never runs out of credits,
since the sink is always ready. Halving the conflict loss alone would give about 0.84
on the reference warp, so the lane skew of the plan's section *Throughput* comes
first (run r41), and the fill fixes are taken only if it falls short.

The probe reads the tile cache's internal signals by name. Its head-miss and credit
terms follow the lane pointers of run r41 by default, and ``LOSS_LEVEL=1`` selects the
terms of the 1.0.1 tile cache, whose lanes move together. ``make loss-count`` has no
bad input of its own. It fails only when a run does not pass or prints no table.
