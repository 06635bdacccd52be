r07: lane count
===============

The plan sets ``LANES`` after the first synthesis, from 1 to 3, so that the placed
cell count (synthesized cells plus the buffer growth of the first placement, taps
left out) comes nearest 50,000, and takes three lanes only if the reference warp
still sustains 0.8.

Each count was synthesized from the RTL of commit c06c095 with the flow's synthesis
script, changing only the default of ``LANES``. The growth from synthesis to the
first placement is the 8,700 cells that r06 showed at two lanes (69,336 synthesized,
78,041 placed), scaled by the synthesized count.

.. list-table::
   :header-rows: 1

   * - LANES
     - Synthesized cells
     - Placed cells (estimate)
     - Distance from 50,000
     - Lane rate, reference warp
   * - 1
     - 54,230
     - 61,000
     - 11,000
     - 0.954 (mirror 0.960)
   * - 2
     - 70,009
     - 78,800
     - 28,800
     - 0.806 (mirror 0.872)
   * - 3
     - 87,545
     - 98,500
     - 48,500
     - 0.70 (unit bench of the warp path)

``LANES`` = 1 comes nearest, so the block is built with one lane. The lane rates at 1
and 2 lanes are from the top-level testbench's workload and mirror runs; the
figure at 3 lanes is from the warp path's own unit bench and already rules that count
out.

The cause of the overrun is the coordinate generator, at 28,600 cells against the
plan's 2,500 at two lanes. It keeps exact positions of 48 bits for every lane and a
table of 64 row bases, and about a third of its cells grow with the lane count. Every
flop also costs an inverter, because the kit's flops have only an inverted output and
synthesis keeps each register's polarity for equivalence checking.

Note that one lane at a rate of 0.954 gives about 1.05 Gsample/s at 1.1 GHz, below
the 1.49 Gsample/s that 4K 4:2:0 video at 120 frames/s needs; two lanes give about
1.77 Gsample/s. This is the price of the cell budget, and it stands as an open item
for the block's users.
