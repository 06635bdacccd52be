r24: the fit engine's macro beside a ground bump
================================================

Run r22 left one sign-off miss, the static drop on VSS at the fit engine's macro in the
arm's north-west corner:

.. code-block:: text

   fail drop/VSS: 2.7126 % (at most 2.4), 19 mV at u_fit.u_equations.u_macro (6.34, 144.672)

Denser straps over the macros (r23) took it only to 2.59%, so most of the drop lay in
the 75 um of grid between that corner and the nearest VSS bumps at (75, 125) and
(25, 75) um. The macro's position in the arm is free in the plan, so this run placed it
in the row of the ingress buffers under the arm's north edge, one channel west of
them, about 25 um from the VSS bump at (75, 125). Nothing else changed
(``flow/macros.tcl``). The flow ran from the floorplan to the GDS (``make FLOW=build/r24
final``), then the whole sign-off on it.

.. code-block:: text

   fail drop/VDD: 2.4524 % (at most 2.4), 17.2 mV at clkbuf_leaf_49_u_fit__01276_ (62.748, 156.33)
   VSS: Percentage drop  : 2.17 %

.. list-table::
   :header-rows: 1

   * - Run
     - Fit macro
     - Drop VDD
     - Drop VSS
     - Setup SS
     - Hold FF
     - Cells
   * - r22
     - (6.34, 130.7), north-west corner
     - 2.06%
     - 2.71%
     - +13.4 ps
     - +12.8 ps
     - 64,067
   * - r24
     - In the ingress row, west of the ingress buffers
     - 2.45%
     - 2.17%
     - see ``runs/runs.csv``
     - see ``runs/runs.csv``
     - 64,534

The VSS drop now passes. The fit engine's cells moved with its macro towards the arm's
north edge, where the worst VDD point is now a clock buffer between the VDD bumps at
x = 25 and x = 125 um, 0.05 points over the bar. The layout was adopted, since its worst
rail is 0.26 points nearer the bar than r22's. The next change to try is to keep the
fit engine's clock subtree and densest logic west of x = 50 um, under the VDD bump at
(25, 125), by a placement region for the fit engine.
