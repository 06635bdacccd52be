r17 and r19: the bump mesh on M8 and M9
=======================================

The sign-off run of r14 found 19% of static drop, against the specification's 2.4% at
full load. The drop rose smoothly with the distance from the nine bumps, up to 18% among
the cells at the arm's north-east corner, so the top mesh was the bottleneck: one
1.6 um strap of each net under each row and column of bumps, on layers of 0.4 ohm a
square, carried 155 mA per rail.

Run r17 made the M8 and M9 straps repeat every 5 um (0.96 um wide, VDD and VSS 2 um
apart, each bump still on a strap of its own net) and fed every bump whose centre lies
inside the L (7 VDD and 6 VSS, against 5 and 4). The drop fell to 4.2% on VDD and 5.7% on
VSS (``signoff run --only ir``, 19 minutes):

.. code-block:: text

   fail drop/VDD: 4.1569 % (at most 2.4), 29.1 mV at u_ingress.g_buffer[0].u_buffer.u_macro (81.42, 144.672)
   fail drop/VSS: 5.7236 % (at most 2.4), 40.1 mV at u_fit.u_equations.u_macro (6.34, 144.672)

Cells near the bumps still dropped 0.7 to 1.5%, and the arm's north edge, 35 um or more
from the nearest row of bumps, up to 4.6%. Run r19 therefore widened the straps to
1.44 um, the widest that the M8 and M9 spacing allows at a 5 um pitch once VDD and VSS
alternate 2.5 um apart (each 6.25 um from the bump centre), so that each 16 um pad covers
three straps of its own net and feeds all three. It also halved the M7 strap pitch to
5.4 um. M7 carries 5% of the signal wire, and routing stayed clean.

.. list-table::
   :header-rows: 1

   * - Run
     - M8 and M9 straps
     - Bumps (VDD, VSS)
     - Feed points
     - Drop VDD / VSS
   * - r14
     - 1.6 um, one pair a bump row
     - 5, 4
     - 45
     - 19.0% / 19.3%
   * - r17
     - 0.96 um, every 5 um
     - 7, 6
     - 59
     - 4.2% / 5.7%
   * - r19
     - 1.44 um, every 5 um, M7 every 5.4 um
     - 7, 6
     - 176
     - in the whole run of r20

The macros draw 90 of the 108 mW in these runs, because sign-off adds the
specification's 3.5 and 2.0 mW to each macro's own Liberty power rather than using them
in its place. The drop is an estimate, since it rests on the stated macro power and on
typical-only macro views.
