r06: placement of the committed RTL
===================================

This run took the RTL of commit 6c6027e through synthesis, floorplan, scan and
placement with the flow of r05.

Cells by unit
-------------

Synthesis gave 69,336 cells and 12,204 flops, 11,357 of them behind the 2,013 clock
gates that synthesis inferred, beside the units' own root gates (93.1% before the root
gates are counted). No SLVT cell is used.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Clock gates
     - Plan
   * - Coordinate generator
     - 28,610
     - 5,075
     - 844
     - 2,500
   * - Tile cache
     - 14,913
     - 1,942
     - 314
     - 12,000
   * - Fit engine
     - 10,804
     - 1,402
     - 255
     - 8,000
   * - Lanes (2)
     - 8,434
     - 1,150
     - 196
     - 22,000
   * - Refill
     - 2,591
     - 1,375
     - 232
     - 2,500
   * - Ingress
     - 1,920
     - 700
     - 86
     - 2,000
   * - Pixel output
     - 753
     - 383
     - 68
     - 500
   * - Vertex table
     - 698
     - 156
     - 28
     - 1,000
   * - Top level and beat delay
     - 613
     - 21
     - 1
     -
   * - Total
     - 69,336
     - 12,204
     - 2,024
     - 50,500

The coordinate generator is eleven times its plan and the lanes are a third of theirs,
so the total is set by the coordinate generator rather than by LANES.

Layout
------

.. code-block:: text

   outline: 274.32 x 171.72 um, notch 137.16 x 85.86 um
   cells 10163.2 um2, macros 7724.6 um2, L-shaped core 33421.4 um2, utilization 53.5%
   scan stitch: chain 0 has 1604 flops (chains 0 to 6 core_clk), chain 7 has 1052 flops (fabric_clk)
   worst slack max -105.0
   worst slack min -3.2
   tns max -25288.8
   Design area 19289 um^2 43% utilization.

Placement holds 78,041 standard cells besides 4,890 taps. Setup repair added 3,225
buffers, removed 1,542 and moved 6,896 cells to LVT. The global route estimate ends with
8 tracks of overflow on 8 gcell edges, all with free tracks.

.. code-block:: text

   -105.0 ps   29 stages  u_coord_gen.u_walk.row_active$_SDFFE_PP0P_/QN -> u_coord_gen.u_walk.beat_position_x[46]$_DFFE_PP_/D
   -102.7 ps   29 stages  u_coord_gen.u_walk.row_active$_SDFFE_PP0P_/QN -> u_coord_gen.u_walk.beat_position_x[38]$_DFFE_PP_/D
    -99.7 ps   29 stages  u_coord_gen.u_walk.row_active$_SDFFE_PP0P_/QN -> u_coord_gen.u_walk.beat_position_y[46]$_DFFE_PP_/D

Every failing path of the top 20 starts in ``u_coord_gen.u_walk`` and has 28 to 30
stages. The fix is a pipeline stage in the walk, between ``row_active`` and the beat
positions.

Checks
------

``signoff run --early`` on the placed DEF passed lock, taps, sdc, constrained and
exceptions (54,818 timed endpoints, 6 exceptions). The floorplan check passed all seven
of its checks. The placed netlist is equivalent to the synthesized one, register by
register with ``scan_en`` at 0, and the synthesized netlist to the RTL.

Not run here: clock tree, routing, hold at the fast corner, and the scan shift
simulation.
