r14: first routed layout and its whole sign-off run
===================================================

Run r14 took the RTL of f3d7286 from synthesis to a merged GDS with the clock tree of
r12 and the packet pins moved back from the notch (r13). The whole flow took about six
minutes on 8 threads. The router left no marker, and the flow's own timing on the
extracted wires met at both corners:

.. code-block:: text

   slow   setup  core_clk        11.1 ps
   fast   hold   core_clk        10.1 ps
   route: 0 router markers, 0 antenna violations

The whole ``signoff run`` of this layout took 30 minutes. Functional timing passed at
SS, TT and FF, and so did the clock, routing, placement, grid, DRC, LVS, equivalence
and power checks. These items failed:

.. code-block:: text

   fail drop/VDD: 19.03 % (at most 2.4), 133 mV at u_ingress.g_buffer[1].u_buffer.u_macro
   fail hold/shift/FF: -0.020868 ns, fabric_rst_n to u_refill.u_sync_fabric_state.stage1[0]$_DFF_P_/D
   fail slew/func/SS: 3 pins over; worst hold11401/Y 0.3275 ns (at most 0.32)
   fail port_buffers: 32 ports meet logic with no buffer or pad between
   fail constant_output: 17 constant outputs not listed under [[allow]]
   fail unread_input: 13 unread inputs not listed under [[allow]]
   fail unlisted/func: 1147 crossings with no [[crossing]] entry
   fail synth/test=workload: BENCH FAIL ports at 1.363 ns: pix_valid not low while core_rst_n is low

Causes and fixes
----------------

* **IR drop.** The bump straps were one VDD and one VSS strap of 1.6 um under each row
  and column of bumps, on M8 and M9, whose sheet resistance in sign-off is 0.4 ohm a
  square, and only the nine bumps whose whole pad lay inside the L fed the grid. The
  drop rose smoothly with the distance from the bumps, to 18% among the cells at the
  arm's north-east corner, so the top mesh was the bottleneck. The straps now repeat
  every 5 um (0.96 um wide, VDD and VSS 2 um apart), which keeps every bump on a strap of
  its own net, and every bump whose centre lies inside the L feeds the grid (13 in
  place of 9). Macros draw 90 of the 108 mW, because sign-off adds the specification's
  3.5 and 2.0 mW to each macro's own Liberty power.
* **Shift hold.** The shift constraints had no exceptions between the two clocks, which
  the tester drives at the same period, so the refill FIFOs' crossings were timed for
  hold. They now carry the functional mode's bound and reason.
* **Slew.** Three ``HB1xp67`` delay cells from hold repair drove 327 ps against 320 ps
  on extracted wires. Slew repair now keeps 10% of each limit in hand, and runs after
  hold repair, followed by a second hold repair.
* **Port buffers.** Placement now puts a buffer on every port that switches.
* **Structure and crossings.** The constant AXI outputs, the unread AXI inputs and the
  four crossings of the refill unit are listed in the sign-off configuration with their
  reasons.
* **Gate-level simulation.** Every test fails at 1.363 ns, in the second cycle of the
  reset, from a random start: ``pix_valid`` is a flop behind the pixel output's root
  gate, whose enable flop comes up closed, so it sees its first edge only in the third
  cycle. The specification asks ``pix_valid`` low for the whole reset. This is an RTL
  matter (``rtl/gdc_pixel_out.sv``), left open.

.. list-table::
   :header-rows: 1

   * - Figure
     - r14 sign-off
   * - Setup, func SS / TT / FF (ps)
     - +19.0 / +151.5 / +223.5
   * - Hold, func SS / TT / FF (ps)
     - +26.2 / +16.3 / +7.9
   * - Hold, shift SS / TT / FF (ps)
     - -22.8 / -18.2 / -20.9
   * - Clock latency, skew, port skew (ps)
     - 302, 18.8, 11.9
   * - Power (mW)
     - 108.4, of which macros 90.2 and clock 9.6
   * - IR drop
     - 19.3% (135 mV)
   * - Router markers, DRC, LVS
     - 0, pass, pass
   * - Placed cells, wire length
     - 62,052, 425,337 um
