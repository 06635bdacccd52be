r05: timing repair at placement
===============================

The first placements of the full netlist missed core_clk by far (r03, r04):

.. code-block:: text

   worst slack max -250.3
   -250.3 ps   28 stages  u_coord_gen.u_mesh.vertex1_y[3]$_DFFE_PP_/QN -> u_coord_gen.u_mesh.product_y[47]$_DFFE_PP_/D

The placement then ran timing-driven global placement, slew and capacitance repair and
legalization, but no setup repair, so every path kept the cells that synthesis had
chosen for an estimated layout. The flow now runs setup repair (sizing, buffering,
pin swaps and moves from RVT to LVT) between the design repair and legalization. It
added 1,960 buffers and removed 1,062, and resized 27,021 cells, 13,628 of them by
threshold voltage. SLVT libraries are not loaded, so no SLVT cell is used.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Area (um2)
   * - r04, no setup repair
     - -189.2
     - -42,204
     - 19,508
   * - r05, setup repair
     - -46.1
     - -5,207
     - 19,542

The paths that remain have 25 to 31 stages of logic (the plan allows about 20), and
most start at ``u_coord_gen.u_walk.row_active``. They need another pipeline stage in
the RTL, because no repair shortens that many stages into 909 ps at SS.

The RTL was the uncommitted working tree at 06:06, so the figures are not tied to a
commit. r06 repeats the flow on the committed RTL.
