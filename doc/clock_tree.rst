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

Root gates
----------

Before the tree is built, the script finds each wrapped clock gate (``*.u_gate``) whose
clock comes straight from a port, and moves it beside that port, 4 um inside the core,
together with the flop that drives its enable and the inverter between them. The aim is
a gate at the pin that stops its whole subtree, buffers included, when its unit idles,
with the enable flop beside it so that the long wire from the unit's logic lies on the
flop's input, which has the full period, and not on the gate's enable, which loses the
tree's insertion delay.

The tree builder does not keep them there. It places each gate again among the sinks
that it drives, so in run r75 every root gate stands beside its unit, from
``u_pixel_out`` at (156.2, 10.5) um to ``u_fit`` at (57.6, 146.1) um, and the wire
from the clock pin to each gate stays buffered and running while its unit idles. The
gates are left as placed with ``PLACED`` status, and the enables meet timing where they
stand (run r75).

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

Each vertex table macro has a clock gate of its own
(``u_vertex_table.g_table[t].u_table_gate``), which passes an edge only in the cycles in
which that macro is accessed. The three two-port macros have one for each port (next
section). A macro keeps its read data and writes nothing while its enable is low, so the
edges that a gate removes change no read and no word. All eight gates are the ``gdc_clock_gate`` wrapper, an ``ICGx1`` with ``scan_en`` on its test
enable, and synthesis builds them from ``rtl/`` like any other gate. Releases 2.1 to 2.3
made them as ECOs on the routed database instead (*Mythen-GDC releases*).

A vertex table gate takes ``core_clk`` straight from the port and its enable from the
table's access logic. The query described under "Root gates" therefore finds it
as a root gate, and the clock tree stage moves it, with the cell that drives its enable,
beside the ``core_clk`` pin before the tree is built. That cell is a logic gate and not an
enable flop, so the stage moves two cells, where a unit's root gate usually takes three.
Run r75 logs both moves::

   clock tree: root gate u_vertex_table.g_table\[0\].u_table_gate.u_gate of core_clk with 2 cells at 89.8 4.0
   clock tree: root gate u_vertex_table.g_table\[1\].u_table_gate.u_gate of core_clk with 2 cells at 91.3 4.0

The tree builder then builds through every gate. It drives the gate's clock pin from the
tree above it and builds a subtree of its own from the gate's output to the macro pin, which
is balanced with the registers like any other sink.

Two-port macro port gates
-------------------------

The two ingress buffers and the fit engine's equation macro are two-port macros, with a
clock pin for each port (``rclk`` and ``wclk``, 0.1 um apart on the macro's east edge). The
wrapper ``gdc_sram_2p64x64`` gates each pin on its own (``u_read_gate`` and
``u_write_gate``), enabled by that port's enable. In shift both gates pass every edge, and
the wrapper holds both ports idle.

These gates take the gated clock of their unit (``u_ingress`` or ``u_fit``), not a clock
port, so the query of root gates leaves them out. They stay where placement puts them,
beside their macro, and the tree builder builds through them as above. A port is therefore
clocked only in the cycles in which both its unit's root gate and its own gate are open.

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
