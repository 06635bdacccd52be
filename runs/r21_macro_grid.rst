r21 and r22: macro straps, M7 width and the last IR drop
========================================================

Run r21 took the shift constraints' crossing bound off the reset ports, widened the M5
straps over each macro from 0.12 to 0.408 um, and widened the M7 straps from 0.544 to
0.816 um. Its whole sign-off (``make signoff``) passed setup and hold in both modes at
every corner, and the VDD drop, but failed two items:

.. code-block:: text

   fail drop/VSS: 2.5524 % (at most 2.4), 17.9 mV at u_fit.u_equations.u_macro (6.34, 144.672)
   fail rule/M7.W.2: 88 of 'Max. horizontal width of M7 : 640nm' at (181.36, 40.47) ...

The kit's deck allows M7 at most 0.64 um wide, which the router's LEF does not say. Run
r22 set the M7 straps to 0.624 um and kept the macro straps. Its whole sign-off passed
27 checks and failed only the VSS drop:

.. code-block:: text

   fail drop/VSS: 2.7126 % (at most 2.4), 19 mV at u_fit.u_equations.u_macro (6.34, 144.672)
   SIGNOFF FAIL mythen_gdc (not signed off): 27 passed; failed: ir

Run r23 tried M5 macro straps every 1.08 um in place of 2.16 um, with the drop alone
signed off: 2.59% on VSS. The macro's own connection is therefore no longer the main
part, and the change was not adopted. What remains is the distance from the arm's
north-west corner to the bumps. Moving the fit engine's macro, or feeding that corner
from a bump that the chip's grid does not give, are the choices left, and both change
the plan.

The fit engine's macro sits in the arm's north-west corner, about 75 um from the nearest
VSS bumps. The cells around it drop 1.68% on average and 2.01% at most, and the macro
itself 2.55%, so 0.9 points of its drop lie in its own connection to the grid.

.. list-table::
   :header-rows: 1

   * - Run
     - Macro M5 straps
     - M7 straps
     - Drop VDD (worst cell, worst macro)
     - Drop VSS (worst cell, worst macro)
     - DRC
   * - r20
     - 0.12 um every 2.16 um
     - 0.544 um
     - 2.23%, 2.41%
     - 2.20%, 3.03%
     - pass
   * - r21
     - 0.408 um every 2.16 um
     - 0.816 um
     - 2.13%, 1.95%
     - 2.04%, 2.55%
     - 88 M7.W.2
   * - r22
     - 0.408 um every 2.16 um
     - 0.624 um
     - 1.89%, 2.06%
     - 2.33%, 2.71%
     - pass
   * - r23
     - 0.408 um every 1.08 um
     - 0.624 um
     - not read
     - 2.59% at the macro
     - not run
