r20: make signoff from a clean build
====================================

Run r20 was ``make signoff`` in an empty build folder: synthesis, the whole layout flow
of r19, the routed picture, the whole sign-off with ``--record``, then the project's own
checks and the four-state reset check. The layout came out the same as r19's, cell for
cell. The sign-off took 37 minutes and passed 26 checks, among them functional timing
at every corner, gate-level simulation, equivalence, crossings, electrical limits, clocks,
routing, DRC and LVS. Two failed:

.. code-block:: text

   fail setup/shift/SS: -3.5344 ns (at least 0), fabric_rst_n to u_refill.u_sync_fabric_state.stage1[0]$_DFF_P_/D
   fail drop/VDD: 2.4074 % (at most 2.4), 16.9 mV at u_ingress.g_buffer[0].u_buffer.u_macro (81.42, 144.672)
   fail drop/VSS: 3.0271 % (at most 2.4), 21.2 mV at u_fit.u_equations.u_macro (6.34, 144.672)

* **Shift setup.** The crossing bound of one ``core_clk`` period, added to the shift
  constraints in r16, also took in the path from the ``fabric_rst_n`` port to its
  synchronizer in the core domain, whose input delay in shift mode is the tester's 4 ns.
  The bound now starts at the registers of each clock, and the reset ports keep the
  shift period.
* **IR drop.** Every standard cell now stays within 2.23% (VDD) and 2.20% (VSS). The
  three macros at the arm's north edge exceed the bar, 35 um or more from the nearest
  row of bumps: the fit engine's two-port macro drops 1.2 points more than the cells
  around it. Its current reaches the grid through M5 macro straps of 0.12 um and one
  V4 cut (11.8 ohm) at each crossing of a pin. Run r21 widens the macro straps to
  0.408 um and the M7 straps to 0.816 um.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - r14
     - r20
   * - Setup func SS / TT / FF (ps)
     - +19.0 / +151.5 / +223.5
     - +16.2 / +181.9 / +251.5
   * - Hold func SS / TT / FF (ps)
     - +26.2 / +16.3 / +7.9
     - +34.5 / +19.0 / +12.6
   * - Hold shift FF (ps)
     - -20.9
     - +12.6
   * - IR drop VDD / VSS
     - 19.0% / 19.3%
     - 2.41% / 3.03%
   * - Power (mW)
     - 108.4
     - 108.3
   * - Clock latency, skew, port skew, slew
     - 302 ps, 18.8 ps, 11.9 ps, 32.7 ps
     - 300 ps, 19.8 ps, 10.0 ps, 33.6 ps
   * - Placed cells
     - 62,052
     - 64,182
