r12 and r13: first routes and the packet pins at the notch
==========================================================

Run r12 took the clock tree of r12 (macros as sinks of the tree) through global and
detailed routing. Global routing ended with no overflow beyond one gcell edge that the
router still counts as having free tracks, and with setup at +6.5 ps (SS) and hold at
+10.2 ps (FF) after repair on its wires. Detailed routing took 10 s on 8 threads and
left 134 markers, all at the packet pins:

.. code-block:: text

   violation type: Lef58SpacingEndOfLine
       srcs: net:pkt_data[0] obstruction:
       bbox = (128.5200, 83.0000) - (128.5200, 83.1040) on Layer M4
   [WARNING DRT-9950] 134 violations lie between ports or fixed metal and a notch of the
   die, which counts as an obstruction (first: pkt_data[0]). No wire mends them.

Each of the 67 packet pins touched the notch edge, and the router takes the area outside
the polygon die for an obstruction: one short and one end-of-line marker a pin. The
pins were moved back from the edge. At 0.064 um (r13) the 67 end-of-line markers became
67 spacing markers, because the M4 spacing table asks 0.072 um next to wide metal, and
the router counts the notch as wide. At 0.096 um, two M4 pitches (r14), detailed routing
is clean. The floorplan check accepts pins within 1 um of their edge.

.. list-table::
   :header-rows: 1

   * - Run
     - Pin inset (um)
     - Router markers
   * - r12
     - 0
     - 134 (67 short, 67 end of line)
   * - r13
     - 0.064
     - 67 (metal spacing)
   * - r14
     - 0.096
     - 0

Whether a neighbour's wire may come that close to the notch edge is a question for the
block-matching engine's floorplan, which is not modelled here.
