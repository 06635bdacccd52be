r56: the vertex table macro clock gate's cell and tap
======================================================

The ECO of release 2.1 puts a clock gate in place of the BUFx6f and BUFx12f that clocked
each vertex table macro alone in release 2.0, and takes the gate's clock from the net
above them (the tap, ``clknet_leaf_8_core_clk`` for ``g_table[0]`` and
``clknet_leaf_10_core_clk`` for ``g_table[1]``). The gate must bring the clock to the
macro no later at FF than the chain did, since the worst hold of release 2.0 is +6.0 ps,
and at SS no later than the macro's read path allows (325 ps of slack). Run r56 built the
ECO four times on the same start, the routed layout of release 2.0 before fill (working
tree on 53ff863), one build for each strong gate that the kit offers, and timed each with
``make eco-arrivals`` (one corner a session, the ECO layout's own extraction).

Results
-------

Clock arrival at the macro clock pins and the macros' own path slack, in ps, against
release 2.0 (``g_table[0]`` / ``g_table[1]``):

.. list-table::
   :header-rows: 1

   * - Gate
     - Arrival at SS (or change)
     - Arrival at FF (or change)
     - Read setup at SS
     - Write setup at SS
     - Input hold at FF
     - Arrival check
   * - Release 2.0 (chain)
     - 357.6 / 356.6
     - 207.8 / 206.8
     - 325.4 / 330.3
     - 69.3 / 67.5
     - 19.8 / 21.7
     -
   * - ICGx4
     - +7.6 / +7.8
     - +1.8 / +1.6
     - 317.8 / 322.5
     - 76.6 / 75.2
     - 19.9 / 20.1
     - fails at FF
   * - ICGx5
     - +4.3 / +4.6
     - +0.9 / +0.8
     - 321.1 / 325.7
     - 73.5 / 72.2
     - 20.8 / 21.0
     - fails at FF
   * - ICGx6p67DC
     - -10.2 / -9.6
     - -5.9 / -6.2
     - 335.6 / 339.9
     - 59.4 / 58.6
     - 27.6 / 27.9
     - passes
   * - ICGx8DC
     - -12.8 / -12.2
     - -6.9 / -7.2
     - 338.2 / 342.5
     - 57.0 / 56.2
     - 28.6 / 29.0
     - passes

.. code-block:: text

   FAIL eco_arrivals: u_vertex_table.g_table[0].u_table.u_macro/clk is clocked 1.8 ps later at FF
   FAIL eco_arrivals: u_vertex_table.g_table[1].u_table.u_macro/clk is clocked 1.6 ps later at FF

The ICGx4 and ICGx5 are as strong as the chain but start from the tap, which lies 0.7 ps
later than the old chain's input once the gate's pin is on it, so they miss at FF by a
picosecond or two. Tapping one level higher would put a 6 fF pin on a single-sink net of a
BUFx4 and move all nine sinks of the leaf buffer below it. The two larger gates bring the clock 6 to 7 ps early at FF, which gives
the macro inputs 6 to 8 ps more hold and costs the write paths into the macros 10 ps of
their 68 ps at SS.

Choice
------

The ECO uses ``ICGx6p67DC_ASAP7_75t_L`` (``GATE_ECO_CELL``), the smaller of the two that
pass; the larger one gains a picosecond for the same area. Its 6.2 fF clock pin, against
2.3 fF for the ICGx4, makes the other sinks of the two tapped nets up to 2.7 ps later at
SS and 2.3 ps at FF (ingress clock gates and three other tree buffers). Hold repair after the
change found no end below its margin in any build, and the flow's own timing of each build
kept a worst setup of +27.8 ps and a worst hold of +6.4 ps at the two corners loaded
together, as release 2.0. The whole ECO, from the start database to the merged GDS, takes
about a minute at 8 threads.

Not checked here: sign-off of the chosen build, which is run r57.
