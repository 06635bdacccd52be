r42: the two-lane outline and bump offset
=========================================

The first two-lane synthesis (70,009 cells, 10,194.7 um2 of standard cells) filled the
outline of 1.0.1 to 61.3%, against the specification's 54%:

.. code-block:: text

   cells 10194.7 um2, macros 7724.6 um2, L-shaped core 29235.2 um2, utilization 61.3%
   FAIL core_utilization 61.29% of a 29235.2 um2 core against 54% within 52 to 56%

Placed in that outline it had 78,229 cells and missed setup by 56.8 ps. The run sized a
new L with ``scripts/outline.py size``, with an allowance of 1,000 cells for the
lane-skew RTL, and chose the bump grid's offset with it. On the grid of 1.0.1 the arm's
north edge would have lain 44.6 um beyond the last bump row. With the bumps at
(18 + 50i, 11.5 + 50j) um every core edge lies within 22.2 um of a bump row or column
of both nets, 18 bumps feed the block, and every macro lies within 6.7 um of a bump.
No placement guide or region was used. The layout was taken to GDS with ``make final``
and judged by ``signoff run --only`` bench, power and ir, then slack and electrical, then
placement, grid, macros, routing and drc.

.. code-block:: text

   pass drop/VDD: 1.7581 % (at most 2.4), 12.3 mV at clkbuf_leaf_23_u_ingress__0373_ (96.498, 167.13)
   pass drop/VSS: 1.3469 % (at most 2.4), 9.43 mV at clkbuf_0_u_fit__01276_ (60.048, 145.8)
   figures: period_ns=0.909 setup_slack_ns=0.016564 hold_slack_ns=0.008302

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0.1 outline, two lanes
     - Two-lane outline
   * - Die (bounding box)
     - 257.04 x 160.92 um
     - 275.40 x 171.72 um, 47,292 um2
   * - Utilization at the floorplan, after routing
     - 61.3%, not routed
     - 53.4%, 59.0%
   * - Placed cells, setup at SS after placement
     - 78,229, -56.8 ps
     - 77,968, +5.3 ps
   * - Setup at SS: global route, final, sign-off
     - not run
     - +10.0, +11.3, +16.6 ps
   * - Hold at FF: final, sign-off
     - not run
     - +8.5, +8.3 ps
   * - Overflow, router markers, DRC
     - not run
     - none, 0, 0
   * - Power at full load, drop VDD and VSS
     - not run
     - 80.13 mW, 1.76% and 1.35%

The RTL was that of 176a504, without the lane-skew change, so the C1 path with the
per-lane entry choice is not yet timed. Antennas, LVS, equivalence, the corners check
and the project's own checks were not run on this layout. The DRC deck ran on 101 of
the die's 504 windows.
