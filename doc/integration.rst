Mythen-GDC integration notes
============================

Mythen-GDC is delivered as one flat hard block, ``mythen_gdc``, in the ASAP7 kit. It
is an L-shaped block whose north-east quarter is left free for the block-matching
engine's SRAMs. It runs on two asynchronous clocks, ``core_clk`` at 1.1 GHz and
``fabric_clk`` at 800 MHz, has one supply pair on M9 fed straight from the chip's
bumps, and carries full scan in eight chains. It is built with one lane. What is
seen at the ports is specified in *Mythen-GDC interface*, and the outline, grid and
clock tree are derived in *Mythen-GDC floorplan* and *Mythen-GDC clock tree*.

These notes describe release 1.0.1, the signed-off release at tag ``v1.0.1``, and every
figure in them comes from its closing run r38. The two-lane build of release 2.0 on the
main line has a larger outline (275.40 x 171.72 um), a bump grid offset to (18 + 50i,
11.5 + 50j) um and 20 bits of ``pix_data`` with 2 of ``pix_keep``. *Mythen-GDC plan*,
section *Two-lane build*, gives its outline and bumps, and these notes follow it once
release 2.0 is signed off.

Outline and notch
-----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value (um)
   * - Die polygon
     - (0, 0), (257.04, 0), (257.04, 80.46), (128.52, 80.46), (128.52, 160.92),
       (0, 160.92)
   * - Bounding box
     - 257.04 x 160.92 (41,362.9 um2)
   * - Notch left to the block-matching engine
     - x from 128.52 to 257.04, y from 80.46 to 160.92 (128.52 x 80.46)
   * - Die area
     - 31,022.2 um2
   * - Core inset from every die edge
     - 2.16

The die is a true polygon. The notch lies outside it, so the block has no cells, pins,
wires or obstructions there, and you can place the SRAMs of the block-matching engine
in it up to the notch edges. The outline is fixed at RTL freeze.

The block must be placed unrotated (R0), with its origin 25 um west and 25 um south of
a VDD bump of the chip's 50 um bump grid. Only then does every bump land on straps of
its own net, as described under Power grid and bumps. A mirrored or rotated block would
put the 257.04 um width off the bump grid.

Pins
----

Pins are spread evenly along their stretch of edge in bus order, from the lowest index
and in alphabetical order of the names, starting at the south end of a vertical edge
and at the west end of the south edge. Each pin is a 0.384 x 0.024 um shape on a
routing track. Positions are pin centres from the final DEF, in block coordinates.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Pins
     - Edge and layer
     - Span (um)
   * - Packet (block-matching engine)
     - ``pkt_data[63:0]``, ``pkt_last``, ``pkt_ready``, ``pkt_valid``
     - 67
     - Notch inner vertical edge (x = 128.52), M4
     - y = 83.052 to 158.364, pitch 1.104 or 1.152
   * - Pixel output, status, core clock and reset
     - ``core_clk``, ``core_rst_n``, ``pix_data[9:0]``, ``pix_keep``, ``pix_last``,
       ``pix_ready``, ``pix_valid``, ``status_busy``, ``status_error``
     - 18
     - South edge (y = 0), M5
     - x = 79.980 to 177.084, pitch 5.712
   * - AXI4 read master, fabric clock and reset
     - ``axi_ar*``, ``axi_r*``, ``fabric_clk``, ``fabric_rst_n``
     - 198
     - West edge (x = 0), south band, M4
     - y = 2.172 to 78.252, pitch 0.384 or 0.432
   * - Scan
     - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 17
     - West edge (x = 0), arm, M4
     - y = 84.732 to 156.684, pitch 4.464 or 4.512

The clock pins are ``core_clk`` at (79.980, 0) and ``fabric_clk`` at (0, 77.868). The
packet pins stand 0.096 um (two M4 pitches) inside the notch edge, because the router
treats the notch as wide metal and flags a pin that touches it. A wire of the top level
therefore crosses that gap on M4 to reach each packet pin. Route it inside the notch,
between the engine's SRAMs and the edge.

Some AXI pins carry constants or are not read, and you can leave them unconnected or
tie the inputs to either level:

.. list-table::
   :header-rows: 1

   * - Pins
     - State
     - Reason
   * - ``axi_arid``, ``axi_araddr[3:0]``, ``axi_arlen[7:4]``, ``axi_arsize``,
       ``axi_arburst``
     - Constant outputs
     - One ID, 16-byte INCR beats from 16-byte aligned addresses, at most 16 beats
   * - ``axi_rid``, ``axi_rlast``, ``axi_rdata[63:60]``, ``axi_rdata[127:124]``
     - Inputs not read
     - Data returns in order, beats are counted inside, and a word carries six
       10-bit samples in bits 59:0

Power grid and bumps
--------------------

The chip's bumps sit on a 50 um grid. In block coordinates their centres are at
(25 + 50i, 25 + 50j) um, VDD where i + j is even and VSS where it is odd. Thirteen
bumps have their centres inside the L and feed the block:

.. list-table::
   :header-rows: 1

   * - Net
     - Bump centres (um)
   * - VDD
     - (25, 25), (125, 25), (225, 25), (75, 75), (175, 75), (25, 125), (125, 125)
   * - VSS
     - (75, 25), (175, 25), (25, 75), (125, 75), (225, 75), (75, 125)

The pads of the bumps at (125, 75), (175, 75), (225, 75) and (125, 125) overhang the
notch edge, because the bumps follow the chip's grid. These four serve the block, so
the chip must not assign them to the SRAMs in the notch.

The block's top two layers carry nothing but the bump straps. M8 runs horizontally and
M9 vertically, both 1.44 um wide and repeating every 5 um. Each column (or row) of bump
centres has VDD straps 6.25 um to its west (or south) and VSS straps 6.25 um to its east
(or north), so VDD and VSS alternate 2.5 um apart, and every 16 um pad covers three
straps of its own net. The M9 straps are the block's ``VDD`` and ``VSS`` pins. Below
them, straps on M7, M6 and M5 every 5.4 um reach the M1 rails.

What the top level must connect:

* A bump of the chip's grid on every one of the 13 positions above, landed on the M9
  straps of its net.
* Nothing else on M8 and M9 over the block. The abstract LEF blocks every layer that
  the block uses, M1 to M9, so no top-level wire crosses the block.
* Both clocks, both resets, the packet, pixel and AXI pins, and the scan pins or the
  ties given under Scan chains.

The block has one supply, no power switch and no level shifter.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Shift mode
     - Setup uncertainty
     - Hold uncertainty
   * - ``core_clk``
     - 1.1 GHz (909 ps)
     - 100 MHz
     - 27.3 ps (300 ps in shift)
     - 8 ps
   * - ``fabric_clk``
     - 800 MHz (1250 ps)
     - 100 MHz
     - 37.5 ps (300 ps in shift)
     - 8 ps

The two clocks are asynchronous, and you need no phase or frequency relation between
them. They meet only in the refill unit's two FIFOs, whose Gray pointers and reset
handshake cross through two-flop synchronizers. The constraints bound every path
between the two clocks to one ``core_clk`` period and drop hold between them, so the
top level needs no balancing of one clock against the other.

In shift mode the tester drives both clock ports at 100 MHz with no fixed phase
between them. Every chain holds flops of one clock, so no shift path crosses from one
clock to the other.

Each clock has its own tree inside the block, built from its pin. The unit root clock
gates sit next to the pins, so with no traffic most of the tree is stopped. The Liberty
views carry the insertion delay of each tree, and you balance the top level's clock
tree against those arrivals. The closing run's latency and skew are given under
Figures of the closing run.

Resets
------

``core_rst_n`` and ``fabric_rst_n`` are active low and synchronous to their own clocks,
and each must stay low for at least 4 cycles of its clock while that clock runs. The
first rising edge that samples a reset low opens the root clock gates, and the effects
of the reset hold from the second. Each reset pin is timed as data on its own clock
(360 ps of input delay), so drive it from a reset synchronizer of that clock.

At power-up, hold both resets low together for at least 4 cycles of the slower clock
(5 ns of ``fabric_clk``), with both clocks running, so that both sides of the refill
FIFOs start from a known state. They may then be released in either order.

Either reset may later be asserted alone. The block then keeps the other domain
consistent through a handshake:

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``core_rst_n``
     - ``pkt_ready``, ``pix_valid``, ``status_busy`` and ``status_error`` are 0 while
       it is low, and the mesh state, vertex tables and warp queue are emptied. The
       fabric side stops issuing requests, holds ``axi_rready`` high and drains every
       outstanding burst. Packets are accepted from the first cycle after the reset
       ends, and a warp waits until the drain is over
   * - ``fabric_rst_n``
     - ``axi_arvalid`` and ``axi_rready`` are 0 while it is low. A running warp is
       aborted within 3 ``core_clk`` cycles and sets ``status_error``. The fit and the
       packet port carry on. Once both sides of the FIFOs are out of reset, the next
       queued warp starts, and no beat of a burst requested before the reset is used

The exact cycle bounds are in *Mythen-GDC interface*, section Resets. At a fabric
reset the block clears its count of owed beats and later drops a beat that arrives
with none owed. It relies on the interconnect dropping every request in flight at the
same reset, as the testbench's memory model does, so reset the interconnect's side of
the AXI port with ``fabric_rst_n``.

Scan chains
-----------

Every flop is a scan flop. The chains are stitched again after the clock tree is built,
in the order of a walk down each domain's tree, so that neighbours in a chain share
most of their clock path. The chain lengths below are from that stitch in the final
layout.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Output polarity
   * - 0 to 5
     - ``core_clk``
     - 1,356 each
     - As shifted in
   * - 6
     - ``core_clk``
     - 1,351
     - Inverted
   * - 7
     - ``fabric_clk``
     - 1,052
     - As shifted in
   * - Total
     -
     - 10,539
     -

The kit's scan flops have only an inverted output, so every stage inverts. A bit
therefore leaves a chain of odd length inverted, and your test program must expect
that on chain 6. The longest chain takes 13.56 us to load at 100 MHz.

``scan_en`` drives the scan enable of every flop and the test input of every clock
gate, through a buffer tree inside the block. While it is 1, every clock gate is open,
every flop shifts, and every SRAM enable is held low. In functional mode it must be 0.
Its switching is timed in neither mode, so change it only while both clocks are
stopped. Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``. If the chip does not
use the chains, tie ``scan_en`` and every ``scan_in`` low and leave ``scan_out`` open.

The project checks the chains by a shift simulation of the routed netlist (*Mythen-GDC
own checks*, Scan shift). No capture test patterns have been generated for the block.

Port budgets, drivers and loads
-------------------------------

The block's constraints (``flow/constraints/func.sdc`` and ``shift.sdc``) set the budget
of every port as an external delay against its clock. They count each budget from the
mean clock arrival at the block's registers, through the sign-off command's SDC procedure
(``at_mean_arrival``), which after the clock tree takes a register near the mean
arrival as the reference pin. A budget is therefore the time the top level may use
outside the pin, measured from the clock edge as it reaches the block's registers. The
hand-off SDC files state the same budgets from the clock edge at the port, with each
corner's mean arrival added to every input delay and taken from every output delay.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max / min (ps)
     - Output delay, max / min (ps)
     - Load
   * - ``pkt_valid``, ``pkt_data``, ``pkt_last``, ``pkt_ready``
     - ``core_clk``
     - 360 / 0
     - 360 / 0
     - 5 fF
   * - ``pix_ready``, ``pix_valid``, ``pix_data``, ``pix_keep``, ``pix_last``
     - ``core_clk``
     - 450 / 0
     - 450 / 0
     - 10 fF
   * - ``status_busy``, ``status_error``, ``core_rst_n``
     - ``core_clk``
     - 360 / 0
     - 360 / 0
     - 5 fF
   * - ``axi_*``
     - ``fabric_clk``
     - 560 / 0
     - 560 / 0
     - 5 fF
   * - ``fabric_rst_n``
     - ``fabric_clk``
     - 360 / 0
     -
     -
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``core_clk``
     - 360 / 0
     - 360 / 0
     - 5 fF
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``fabric_clk``
     - 360 / 0
     - 360 / 0
     - 5 fF
   * - Every port, shift mode
     - Its clock at 100 MHz
     - 4000 / 0
     - 4000 / 0
     - 5 fF

The constraints drive every input with a ``BUFx2_ASAP7_75t_R`` in both modes. Inside
the block every pin that is used meets exactly one cell: a port buffer, a hold buffer
on some inputs, or the root buffer of a clock tree. The pixel outputs come straight
from the output FIFO's registers through their port buffers.

Sign-off holds the registers on port paths within 5% of the period or 30 ps of the
mean arrival, whichever is tighter.

Hand-off views
--------------

``make views`` builds the views from the final layout into ``build/flow/views`` (or the
folder that ``FLOW`` names), then reads each of them back. It runs ``make final``
first if the layout is not up to date.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
     - Corners
   * - GDS
     - ``mythen_gdc.gds``
     - The layout, merged from the final DEF and the kit's cell layouts
     -
   * - Abstract LEF
     - ``mythen_gdc.lef``
     - Outline, pins and obstructions of every layer that the block uses
     -
   * - Liberty
     - ``mythen_gdc_CORNER.lib``
     - Timing model of the ports, written in a session of its own for each corner
       from the functional constraints without the input driving cell
     - ``slow`` (SS, 0.63 V, 100 C), ``typical`` (TT, 0.70 V, 25 C), ``fast`` (FF,
       0.77 V, 0 C)
   * - Netlist
     - ``mythen_gdc.v``
     - Flat Verilog of the final layout, without fill and tap cells
     -
   * - SPEF
     - ``mythen_gdc.spef``
     - Parasitics of the routed wires, extracted as sign-off extracts them
     - One set of extraction rules serves every corner
   * - SDC
     - ``mythen_gdc_MODE_CORNER.sdc``
     - Constraints of the functional (``func``) and the shift (``shift``) mode. They
       stand alone, with every port delay counted from the clock edge at the port
     - ``slow``, ``typical``, ``fast``

The macros have only a typical timing view. Every corner's Liberty view of the block
therefore carries the macros' typical delays, with a 10% derate in place of the 5% of
the cells. The macros have no layout in the kit, so the GDS holds them as empty cells,
and the chip's GDS merge must supply their layouts.

Power
-----

Standard-cell power is measured at the typical corner (TT, 0.70 V, 25 C), the corner
of sign-off's power check, for three activities of the testbench on the routed netlist
with its extracted parasitics, each over its own window (*Mythen-GDC own checks*, Power
ratios). Full load is the reference warp on the one lane, with the next mesh fitted
during it. Fit-only runs the fit of a mesh with no warp, and idle keeps both clocks
running with no traffic. The table comes from the closing run r38.

.. Generated by scripts/power_ratios.py (make check-power) in run r38 from the final netlist, its SPEF, constraints flow/constraints/func.sdc, corner TT

.. list-table:: Power by activity at TT, run r38
   :header-rows: 1
   :stub-columns: 1

   * - Figure
     - Full load (workload)
     - Fit-only (fit_only)
     - Idle (idle)
   * - Window (ns)
     - 74183.0 to 105408.1
     - 5.0 to 70908.8
     - 22.3 to 3658.3
   * - Pins with activity (%)
     - 100.0
     - 100.0
     - 100.0
   * - Clock network, dynamic (mW)
     - 9.767
     - 2.236
     - 0.508
   * - Sequential, dynamic (mW)
     - 4.759
     - 0.882
     - 0.088
   * - Combinational, dynamic (mW)
     - 4.129
     - 1.008
     - 0.001
   * - Standard-cell leakage (mW)
     - 0.049
     - 0.057
     - 0.060
   * - Standard cells (mW)
     - 18.705
     - 4.182
     - 0.657
   * - Standard cells over full load
     - 1.000
     - 0.224 (at most 0.35)
     - 0.035 (at most 0.15)
   * - fakeram_256x64 (10), Liberty view (mW)
     - 30.985
     - 7.208
     - 7.208
   * - fakeram_256x64 (10), added 0.41 mW each (mW)
     - 4.100
     - 4.100
     - 4.100
   * - fakeregfile_64x64 (3), Liberty view (mW)
     - 18.182
     - 18.183
     - 0.387
   * - Macros as sign-off counts them (mW)
     - 53.267
     - 29.491
     - 11.694
   * - Block as sign-off counts it (mW)
     - 71.972
     - 33.673
     - 12.351

Every macro is counted as sign-off counts it: its Liberty view's power at the run's
activity, plus the specification's added 0.41 mW for each 256x64 bank whatever the
activity. The vertex table's two banks are clocked without a gate, so they draw their
full Liberty power in every activity, idle included. That is macro power and lies
outside the standard-cell ratios.

Static IR drop is linear in the load currents, so the specification's 3% at 1.25 times
full-load power is a bar of 2.4% at full load. The drop is measured from ideal sources
at the bumps, and the block takes that whole bar at its own level. Drops add from level
to level, so any drop in the chip's bumps, package and supply network comes on top of
the block's and must be budgeted by the chip.

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst static drop at full load
     - Where
     - Bar
   * - VDD
     - 2.02% (14.1 mV)
     - Clock buffer of the ingress unit (``clkbuf_leaf_35_u_ingress__0373_``) at
       (111.8, 156.3) um, on the arm's north edge between the VDD bumps at x = 25 and
       x = 125 um
     - 2.4%
   * - VSS
     - 1.71% (12.0 mV)
     - The same buffer, at (111.8, 156.6) um
     - 2.4%

The drop figures are sign-off's (``ir`` check, ``ir_drop_pct`` and ``ir_drop_mv``) in
the closing run r38, static with ideal sources at the bumps' points on the M9 straps.
In the same run sign-off's power check reads 71.67 mW for the whole block at TT over
the workload window, of which the macros take 53.26 mW (74%). The own check above
reads 71.97 mW on the same window, within 0.5%.

These power and drop figures are estimates. They rest on stated macro power and on
typical-only macro views. Each macro counts as enabled, with its Liberty view's power
at 1.1 GHz plus an added part from the specification. A 256x64 bank's view gives
3.09 mW, and the added 0.41 mW brings it to the specification's 3.5 mW. A two-port
macro's view gives about 6 mW, above the specification's 2.0 mW, so nothing is added
and its figure stays pessimistic.

Figures of the closing run
--------------------------

Timing is measured by the sign-off command on the extracted wires with 5% OCV, one
corner at a time, in the closing run r38.

.. list-table::
   :header-rows: 1

   * - Worst slack (ps)
     - SS
     - TT
     - FF
   * - Setup, functional mode
     - +14.1
     - +191.8
     - +251.2
   * - Hold, functional mode
     - +24.7
     - +14.2
     - +7.0
   * - Setup, shift mode
     - +564.0
     - +683.8
     - +746.9
   * - Hold, shift mode
     - +24.7
     - +14.2
     - +7.0

.. list-table::
   :header-rows: 1

   * - Clock figure
     - Value
   * - Mean clock arrival at the registers, ``core_clk``, SS / TT / FF
     - 305.6 / 225.1 / 180.1 ps
   * - Mean clock arrival at the registers, ``fabric_clk``, SS / TT / FF
     - 283.4 / 207.6 / 165.1 ps
   * - Clock skew (sign-off's figure)
     - 20.8 ps
   * - Port skew, worst register against the mean arrival
     - 10.0 ps
   * - Clock slew, worst clock pin at TT
     - 34.8 ps

The block's own hold margin at FF is +7.0 ps. Flat timing of the chip with the
block's netlist and SPEF has not been run, so check hold across the boundary there.

Known limits
------------

* One lane sustains 0.954 samples a cycle on the reference warp, about
  1.05 Gsample/s at 1.1 GHz. That is below the 1.49 Gsample/s that 4K 4:2:0 video at
  120 frames/s needs (1.357 samples a cycle). The RTL built with two lanes gives
  1.6126 samples a cycle, about 1.77 Gsample/s, and passes the whole testbench (run
  r35), but the block was built with one to stay near its planned size (run r07,
  *Lane count*).
* The block has 60,738 placed standard cells against the plan's first estimate of
  50,000 (*Mythen-GDC plan*, Planned size).
* Power, macro power and IR drop are estimates, for the reasons under Power.
* Every corner's timing uses the macros' typical view with a doubled derate.
* The GDS holds the macros as empty cells.
* No capture test patterns exist, and ``scan_en`` switching is not timed.
* A fabric reset aborts a running warp, which is not resumed. The host sends its warp
  packet again if it needs that output.
* The block is handed off from the routed database of release 1.0.1, which the closing
  run r38 and the release run r39 sign off (SIGNOFF PASS, nothing pending).
