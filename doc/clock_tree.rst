Mythen-GDC clock tree
=====================

Each clock enters at one pin: ``core_clk`` on the south edge beside the pixel pins and
``fabric_clk`` on the west edge beside the refill unit. Every unit takes its clock
through its own root clock gate, so the tree is built as one short ungated trunk at
each pin that feeds the root gates, and a gated subtree below each root gate that
spreads over its unit. The clock tree stage (``make cts``, ``flow/cts.tcl``) builds it
on the placed layout and repairs setup and hold at both corners on it. Its settings
stand in ``flow/config.mk``.

Structure
---------

The data flow decides where each subtree goes. The ingress and fit subtrees climb the
arm, the vertex table subtree stays at the arm's south end, and the tile cache,
coordinate generator, lane and pixel output subtrees spread along the south band,
where the pixel pin also lies. The fabric subtree stays at the west end of the
band with the refill unit.

.. list-table::
   :header-rows: 1

   * - Root gate
     - Clock
     - Flops below it (r10)
     - Region
   * - ``u_coord_gen.u_root_gate``
     - ``core_clk``
     - 4,668
     - South band, west of the banks and under the arm
   * - ``u_fit.u_root_gate``
     - ``core_clk``
     - 1,436
     - Arm
   * - ``u_tile_cache.u_root_gate``
     - ``core_clk``
     - 1,406
     - South band, along the banks
   * - ``u_ingress.u_root_gate``
     - ``core_clk``
     - 700, besides the packet parser
     - Arm, beside the packet pins
   * - ``g_lane[0].u_lane.u_root_gate``
     - ``core_clk``
     - 575
     - South band, below the banks
   * - ``u_pixel_out.u_root_gate``
     - ``core_clk``
     - 207
     - South band, above the pixel pins
   * - ``u_vertex_table.u_root_gate``
     - ``core_clk``
     - 156
     - Arm's south end
   * - ``u_beat_delay.u_root_gate``
     - ``core_clk``
     - 16
     - South band
   * - ``u_refill.u_core_gate``
     - ``core_clk``
     - Core side of both FIFOs
     - West end of the south band
   * - ``u_refill.u_fabric_gate``
     - ``fabric_clk``
     - Fabric side of both FIFOs
     - West end of the south band

Below the root gates, synthesis puts about 1,700 leaf gates from the pipeline enables.
They stay among their registers. With no traffic, only the packet parser, the status
register, the root gates' enable flops and the synchronizers see a clock.

Root gates at the root
----------------------

Before the tree is built, the script finds each wrapped clock gate (``*.u_gate``) whose
clock comes straight from a port, and moves it beside that port, 4 um inside the core,
together with the flop that drives its enable and the inverter between them. Two
reasons govern this:

* A root gate at the pin stops its whole subtree, buffers included, when its unit idles.
  A gate left among its unit's registers would leave the long wire from the pin
  buffered and running.
* The gate's enable is timed against the gate's own clock pin, which sits about 250 ps
  (SS) ahead of the registers. The enable flop is clocked at full latency, so the path
  from it to the gate has only the period less that difference. With the flop beside
  the gate that path is a short wire, and the long wire from the unit's logic lies on
  the flop's input instead, which has the full period.

The gates that synthesis infers on the ungated clock (the packet parser's) are leaf
gates of the ungated part and are not moved.

Macro clock pins
----------------

The 13 macros stay on the tree as ordinary sinks while it is built. The tree builder
balances them with the registers around them, so their clock arrives within about
70 ps of the registers at SS. Hold repair at the fast corner then finds about 940
endpoints short of its margin, close to the number of macro inputs (934), which need
50 ps of hold, and adds about 1,300 buffers.

A first run (r11) took the macro clock pins off before the build and hung each one on
the input of the nearest leaf buffer of its own gated clock afterwards, which would
have clocked it one buffer ahead of its registers. The tile cache's root-gated net,
which clocks all eight banks, has few registers of its own near the banks, so its
nearest leaf buffers stood 15 to 78 um away. The banks were then clocked up to
200 ps late, and hold repair needed 1,932 buffers and stopped at its buffer limit.
That scheme is therefore not used.

Vertex table macro gates
------------------------

In release 2.0 the tree gave each vertex table macro a chain of its own below a leaf
buffer of the ungated trunk: a ``BUFx6f`` and a ``BUFx12f`` beside the macro's clock pin
(``clkbuf_7_1__f_core_clk`` and ``clkbuf_leaf_15_core_clk`` for ``g_table[0]``,
``clkbuf_7_7__f_core_clk`` and ``clkbuf_leaf_24_core_clk`` for ``g_table[1]``). Release
2.1 puts a clock gate in place of each chain as an ECO on the routed database, in three
stages that each save a database under ``build/eco/layout``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Work
   * - Gate
     - ``flow/gate_eco/gate.tcl``
     - From the flow's ECO stage (routed, before fill), fixes every cell in place,
       finds each macro's chain and tap by walking up from its clock pin, removes the
       chain, adds the gate at the chain's place and legalizes only the gates, then
       routes the touched nets again (``1_gate.odb``, ``2_route.odb``)
   * - Repair
     - ``flow/gate_eco/repair.tcl``
     - Extracts and times both corners, and repairs slew, setup and hold misses by
       added buffers and cells of the same footprint only, with every start cell fixed
       (``3_repair.odb``)
   * - Final
     - ``flow/final.tcl``
     - Fill, extraction, the final reports and the merged GDS, as in the flow

The gate takes its clock from the net above the chain (the tap, ``GATE_ECO_TAP_LEVEL``
buffers up from the macro), which also clocks seven or eleven ingress clock gates and
one or two other tree buffers. A gate must clock its macro no later at FF than the chain
did, since release 2.0 holds only 6 ps of hold at FF, and at SS no later than the
macro's read path allows. The wrapper's ``ICGx1`` cannot drive the 25 fF macro pin
within the slew limit, and the resizer leaves cells that drive clock nets alone, so the
gate's cell is set by ``GATE_ECO_CELL``. Run r56 tried the kit's four strong gates:
``ICGx4`` and ``ICGx5`` came 0.8 to 1.8 ps late at FF, and ``ICGx6p67DC``, which the ECO
uses, comes 6 ps early at FF and 10 ps early at SS. Its 6 fF clock pin makes the other
sinks of the two taps up to 2.7 ps later at SS and 2.3 ps at FF. ``make eco-arrivals``
times each corner in a session of its own on both layouts, lists every macro and tap
sink before and after, and fails on a macro clocked later at FF or later at SS than
its read path's slack.

Two-port macro port gates
-------------------------

The two ingress buffers and the fit engine's equation macro are two-port macros, with a
clock pin for each port (``rclk`` and ``wclk``, 0.1 um apart on the macro's east edge).
In release 2.1 the tree gave each pin a ``BUFx12f`` leaf of its own, and the equation
macro's two leaves share a ``BUFx6f``. Release 2.2 gives each pin a clock gate of its own
(``u_read_gate`` and ``u_write_gate`` in the wrapper), as a second ECO on the routed
database of release 2.1, in three stages that each save a database under
``build/ports/layout``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Work
   * - Gate
     - ``flow/port_eco/gate.tcl``
     - From release 2.1's repair stage (routed, before fill), fixes every cell in place,
       finds the three macros by their master and, from each clock pin, the buffers
       whose every leaf is that macro's pin and the net above them; removes those
       buffers, adds the gate at the place of the buffer nearest the pin, legalizes only
       the gates and routes the touched nets again (``1_gate.odb``, ``2_route.odb``)
   * - Repair
     - ``flow/port_eco/repair.tcl``
     - As release 2.1's repair, but timed in the functional mode with ``scan_en`` held
       low (``3_repair.odb``)
   * - Final
     - ``flow/final.tcl``
     - Fill, extraction, the final reports and the merged GDS, as in the flow

Each gate takes its enable from the net of the chip enable pin that it copies (the
wrapper's strobe, the port's enable with ``scan_en`` low), and ``scan_en`` on its test
enable, which gives the clock of the patched RTL. The flow's own constraints leave
``scan_en`` free and would time its rise through the strobe into the gate enables, a
change that neither sign-off mode times, so the repair stage holds it low. The gate cell
(``PORT_ECO_CELL``) and the tap (``PORT_ECO_TAP_UP``, buffers above the first net that
clocks other cells) come from the arrival table of run r61. An ``ICGx8DC`` is the only
strong gate that clocks no pin later at FF than release 2.1. The ingress gates take their
clock one buffer higher, since a gate in place of a single ``BUFx12f`` is slower than the
buffer, and the ``BUFx12f`` that they pass and that then clocks nothing is removed too.

.. list-table::
   :header-rows: 1

   * - Macro
     - Tap of the read gate
     - Tap of the write gate
     - Removed buffers
   * - ``u_fit.u_equations``
     - ``clknet_leaf_37_u_fit__01276_``
     - the same
     - 2 ``BUFx12f``, 1 ``BUFx6f``
   * - ``u_ingress.g_buffer[0]``
     - ``clknet_leaf_12_u_ingress__0373_``
     - the same
     - 2 ``BUFx12f``, and the shared ``BUFx12f`` above them
   * - ``u_ingress.g_buffer[1]``
     - ``clknet_3_0_0_u_ingress__0373_``
     - ``clknet_leaf_12_u_ingress__0373_``
     - 2 ``BUFx12f``

``make ports-arrivals`` times each corner in a session of its own on both layouts and
lists, for each pin, the arrival at SS and FF, the macro's read path and input pin slack,
each gate's enable slack against the chip enable pin that it copies, and the arrival at
every other sink of each tap. It fails on a pin clocked later at FF than in release 2.1,
and on a gate enable, read path or input pin setup below the ECO's floor of +31.1 ps at
SS (``PORT_ECO_SETUP_FLOOR``). It also lists the tile cache banks' read path and enable
slack, which a bank gate would have needed (*Mythen-GDC plan*, section "Release 2.2",
says why that job is closed).

Each ECO release is rebuilt from its own patch list (``eco/release_2.1.patches``,
``eco/release_2.2.patches``), applied in the list's order to a copy of ``rtl/`` in its own
build folder (``build/eco``, ``build/ports``). The stages of release 2.1 and of the flow
are left as they were, so make rebuilds their layouts unchanged, and ``make
release-layouts`` compares both final DEFs with those that a build of the tag ``v2.1``
writes.

Wires, buffers and skew bound
-----------------------------

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Reason
   * - Clock routing layers
     - M4 to M7
     - Wide tracks and low resistance, clear of the M1 to M3 pin access
   * - Wire estimate for the build
     - M5 (19 ohm/um)
     - The platform's average for clock wires is 51 ohm/um, which overstates the
       insertion delay of a tree that routes on M4 to M7
   * - Tree buffers
     - ``BUFx4`` to ``BUFx12f``, LVT; root ``BUFx16f``
     - LVT buffers give a shorter tree, so the 5% derate on its unshared part is smaller
   * - Skew bound (``CTS_MAX_SKEW``)
     - 30 ps
     - Sign-off holds registers on port paths within 5% of the period (45 ps) or 30 ps
       of the mean arrival. A 30 ps bound on the whole tree, routing reserve included,
       keeps every register inside the tighter of the two

The builder keeps part of the bound in reserve for legalizing and routing. It reports
what the tree of run r19 reached as follows, and the timer then sees the registers of
``core_clk`` spread by 72 ps with the 5% early and late derates included.

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Buffers
     - Levels
     - Latency at SS (ps)
     - Skew (ps)
   * - ``core_clk``
     - 9,505
     - 1,679
     - 11
     - 314 to 331
     - 16
   * - ``fabric_clk``
     - 1,052
     - 220
     - 8
     - 289 to 298
     - 8

Most leaf gates drive 3 to 6 registers, so the builder puts about one buffer behind
every leaf gate. The gated subtrees are quiet when their units idle, but these buffers
make up much of the clock power at full load.

Port budgets count from the tree's mean arrival. After the build the stage sets
``::clock_tree_built`` and reads the constraints again, so that every port delay takes
a register near the mean arrival as its reference pin. The later stages set the same
flag before they read the constraints.

Repair after the tree
---------------------

The stage repairs slew and setup at the SS corner, then hold at both corners, using the
delay cells (``HB*``) that synthesis bars. Each stage keeps its own hold margin, sized
to the error of its wires against the extracted ones, which run r29 measured endpoint
by endpoint at FF:

.. list-table::
   :header-rows: 1

   * - Stage
     - Wires
     - Worst error against extraction
     - Hold margin
   * - Clock tree (``CTS_HOLD_MARGIN``)
     - Placement estimates
     - 6.6 ps, 1% of endpoints beyond 2.1 ps
     - 4 ps
   * - Global route (``ROUTE_HOLD_MARGIN``)
     - Global routes
     - 2.8 ps
     - -0.01 ps
   * - ECO (``HOLD_MARGIN``)
     - Extracted
     - 0.02 ps
     - 2 ps

The global route stage repairs only real misses. With a margin of 0 or more, the
layout tool's hold repair also pads endpoints that already meet it, and those buffers
were 70% of the 4,169 in run r27. The ECO, which times extracted wires, takes up what
the global route stage leaves, and its 2 ps cover the nets that it routes again.
It times both the SS and FF libraries in one session, with the macros' typical view at
both corners. The worst slacks after each stage are recorded in ``runs/runs.csv``.

Shift mode
----------

The shift mode runs on the same tree. ``scan_en`` is held at 1, which opens the test
input of every clock gate, root and leaf alike, and both clock ports are driven at
100 MHz. Every chain holds flops of one clock, so no shift path crosses between the
two trees. The clock tree stage stitches the chains again right after the tree is
built (``flow/scan_restitch.tcl``), in the order of a walk down each domain's tree, so
that a shift hop joins flops that share all but the last levels of their clock paths.
Chains stitched by location before the tree crossed branches, and their hops took the
derates of the unshared clock paths: 547 hops had less than 10 ps of hold before repair
in run r27, and 23 in run r29. The flow leaves ``scan_en`` free while it repairs, so the hold repair covers
the scan paths from each flop's output to the next flop's scan input, and the final
stage times the shift mode's own constraints on the extracted wires
(``reports/shift.rpt``).
