r09: SLVT for the paths that LVT cannot close
=============================================

With RVT and LVT alone, placement of the committed RTL ended 80.7 ps short of core_clk
(r08). The failing paths are logic, not wire: the worst one runs through 27 LVT gates of
about 33 ps each, from ``u_coord_gen.u_walk.row_active`` to the beat positions, and its
wires add under 10 ps.

.. code-block:: text

   -80.7 ps   27 stages  u_coord_gen.u_walk.row_active$_SDFFE_PP0P_/QN -> u_coord_gen.u_walk.beat_position_x[39]$_DFFE_PP_/D
   -78.4 ps   27 stages  u_coord_gen.u_walk.row_active$_SDFFE_PP0P_/QN -> u_coord_gen.u_walk.beat_position_y[45]$_DFFE_PP_/D

The placement now repairs setup twice. The first pass has RVT and LVT, as synthesis
has. Then the SLVT cells are freed and a second pass works on the paths that still
fail. ``REPAIR_SLVT = 0`` in ``flow/config.mk`` turns the second pass off.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - SLVT cells
     - Area (um2)
   * - r08, RVT and LVT
     - -80.7
     - -17,029
     - 0
     - 19,482
   * - r09, then SLVT
     - -0.5
     - -0.5
     - 6,366 of 82,005 (7.8%)
     - 19,494

Freeing SLVT in the first and only pass gave 7,131 SLVT cells for +1.3 ps, so the
second pass saves about a tenth of them. The share stays well under the specification's
25%.

SLVT leaks most, so these cells raise idle power, which the idle and fit-only power
ratios count. The lasting fix is a pipeline stage in the coordinate generator's walk,
after which the flow should be run again with ``REPAIR_SLVT = 0``. Hold, which the tree
and the fast corner decide, was not looked at here.
