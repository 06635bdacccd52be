r02: vertex tables too close to the notch
=========================================

The first floorplan of the full netlist stopped in the macro placement:

.. code-block:: text

   floorplan: the vertex tables reach within 16.2 um of the notch

The vertex tables stood on the westmost pair of cache banks, so that the bank channel
and the vertex channel formed one column. The bank row is right-aligned to the east
edge and is 198.56 um long, so its west end moves east as the die grows. At the first
full synthesis the die came out 277.56 um wide instead of the planned 240 um, the west
pair ended at x = 126.48 um, and the arm's east core edge was at 136.62 um. That left
10.1 um of rows between the east vertex table and the notch, under the 14 um that a row
needs for a tap.

The vertex tables are now placed from the arm's east edge, one channel width (16.2 um)
from it, and stand 5.4 um (20 rows) above the bank row instead of on it. The rows in
that gap join the rails of every bank channel to the core straps, which they could not
do in a channel that a macro closed from above. The ingress buffers use the same 16.2 um strip
at the notch edge, and the script now stops if the arm is too short to hold both rows
of macros.

.. list-table::
   :header-rows: 1

   * - Die width
     - Vertex tables before
     - Vertex tables after
   * - 277.56 um
     - x 76.84 to 126.48 um, 10.1 um from the notch: stopped
     - x 70.24 to 119.88 um (at 276.48 um), 16.2 um from the notch

Not checked here: timing, which the placement runs report.
