r10: placement with one lane
============================

Commit f3d7286 builds the block with one lane. The same flow as r09 took it through
synthesis, floorplan, scan and placement, and the equivalence check, the early sign-off
and the floorplan check passed on the result.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Clock gates
   * - Coordinate generator
     - 23,754
     - 4,668
     - 775
   * - Fit engine
     - 10,934
     - 1,436
     - 261
   * - Tile cache
     - 8,990
     - 1,406
     - 219
   * - Lane
     - 4,466
     - 575
     - 98
   * - Refill
     - 2,479
     - 1,375
     - 232
   * - Ingress
     - 2,111
     - 700
     - 86
   * - Vertex table
     - 743
     - 156
     - 28
   * - Pixel output
     - 451
     - 207
     - 36
   * - Top level and beat delay
     - 302
     - 16
     - 1
   * - Total
     - 54,230
     - 10,539
     - 1,736

.. code-block:: text

   outline: 257.04 x 160.92 um, notch 128.52 x 80.46 um
   cells 8029.5 um2, macros 7724.6 um2, L-shaped core 29235.2 um2, utilization 53.9%
   worst slack max 21.3
   worst slack min -1.7
   tns max 0.0
   Design area 16995 um^2 43% utilization.
   cells 63134: RVT 39740, LVT 23394, SLVT 0 (0.0%)

Placement holds 58,478 standard cells besides 4,656 taps. Of the 10,539 flops, 10,472
(99.4%) sit behind a clock gate, counting the units' root gates. Setup repair moved
17,618 cells to LVT and found nothing left for the SLVT pass. The global route estimate
ends with 7 tracks of overflow on 7 gcell edges, all with free tracks.

.. code-block:: text

    21.3 ps   26 stages  u_coord_gen.g_window[0].u_window.point_y[18]$_DFFE_PP_/QN -> u_coord_gen.g_window[0].u_window.clamped2$_DFFE_PP_/D
    25.4 ps   12 stages  u_coord_gen.g_window[0].u_window.row0[5]$_DFFE_PP_/QN -> u_coord_gen.g_window[0].u_window.base3[0][5]$_DFFE_PP_/D
    25.5 ps   18 stages  u_fit.u_equations.u_macro/rdata_out[3] -> u_fit.u_divider.partial[12]$_DFFE_PP_/D

The worst path still has 26 stages, so it meets only with LVT cells. The clock tree,
which adds skew and the fast-corner hold, is the next test of it.

``signoff run --early`` passed lock, taps, sdc, constrained and exceptions. The bench of
that commit failed one run (``test=fabric_reset,seed=3``), so CI failed there.
