Mythen-GDC integration notes
============================

Mythen-GDC is delivered as one flat hard block, ``mythen_gdc``, in the ASAP7 kit. It
is an L-shaped block whose north-east quarter is left free for the block-matching
engine's SRAMs. It runs on two asynchronous clocks, ``core_clk`` at 1.1 GHz and
``fabric_clk`` at 800 MHz, has one supply pair on M9 fed straight from the chip's
bumps, and carries full scan in eight chains. It is built with two bicubic lanes
(``GDC_LANES`` = 2 in ``design.json``), so each pixel beat carries up to two samples.
What is seen at the ports is specified in *Mythen-GDC interface*, and the outline,
grid and clock tree are derived in *Mythen-GDC floorplan* and *Mythen-GDC clock tree*.

These notes describe release 2.4, a new layout built by the flow from synthesis with
the outline, scripts and settings of the earlier releases (*Mythen-GDC plan*, section
"Release 2.4"). Its RTL mends six faults seen at the ports of release 2.3 and holds the
macro clock gates that releases 2.1 and 2.2 added as ECOs. The flow places 82 clusters
of spare cells on the routed layout before fill, for a functional fix in metal alone
(section "Spare cells"). The outline, pins, bumps and port budgets below are those of
releases 2.0 to 2.3, but the placement, the wiring and the scan chains are new. The
notes of release 2.3 stand at the tag ``v2.3``.

Release 2.1 is the last release that is signed off, at tag ``v2.1`` (runs r58 and r59),
and its notes stand at that tag. Releases 2.2, 2.3 and 2.4 are handed off and not signed
off, because sign-off cannot show that their mutant 18 changes no output (section "Known
limits"). Release 2.4 stands at tag ``v2.4``, closed by runs r79 and r80.

The figures of these notes come from run r75, the build of the release 2.4 layout and its
whole sign-off, unless a figure names another run. Run r76 holds the project's own checks
on that layout, run r77 the fabric read latency of its RTL, and run r78 the power bound.
On the reference warp each lane sustains 0.8768 samples a cycle, 1.7536 for the block,
which is 1.93 Gsample/s at 1.1 GHz (mirrored warp 1.7765).

Release 1.0.1 (tag ``v1.0.1``) is the same block with one lane, in a smaller outline
(257.04 x 160.92 um) on another bump offset, and its integration notes stand at that
tag. The ports behave as in release 1.0.1 apart from the width of ``pix_data`` and
``pix_keep``, but the outline, the pin positions and the bumps have all changed.

Outline and notch
-----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value (um)
   * - Die polygon
     - (0, 0), (275.40, 0), (275.40, 85.86), (137.70, 85.86), (137.70, 171.72),
       (0, 171.72)
   * - Bounding box
     - 275.40 x 171.72 (47,291.7 um2)
   * - Notch left to the block-matching engine
     - x from 137.70 to 275.40, y from 85.86 to 171.72 (137.70 x 85.86)
   * - Die area
     - 35,468.8 um2
   * - Core inset from every die edge
     - 2.16

The die is a true polygon. The notch lies outside it, so the block has no cells, pins,
wires or obstructions there, and you can place the SRAMs of the block-matching engine
in it up to the notch edges. The outline is fixed with the RTL of release 2.0
(*Mythen-GDC plan*, section "RTL freeze"). The synthesized netlist of release 2.4 fills
the L-shaped core of 33,555.9 um2 to 54.2% at the floorplan (run r76).

The block must be placed unrotated (R0), with its origin 18 um west and 11.5 um south
of a VDD bump of the chip's 50 um bump grid. Only then does every bump land on straps
of its own net, as described under Power grid and bumps. A mirrored or rotated block
would put its straps off the bump grid.

Pins
----

Pins are spread evenly along their stretch of edge in bus order, from the lowest index
and in alphabetical order of the names, starting at the south end of a vertical edge
and at the west end of the south edge. Each pin is a 0.384 x 0.024 um shape on a
routing track. Their budgets are given under Port budgets, drivers and loads.

Positions are pin centres from the final DEF of run r75, in block coordinates.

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
     - Notch inner vertical edge (x = 137.70), M4
     - y = 88.476 to 169.116, pitch 1.200 or 1.248
   * - Pixel output, status, core clock and reset
     - ``core_clk``, ``core_rst_n``, ``pix_data[19:0]``, ``pix_keep[1:0]``,
       ``pix_last``, ``pix_ready``, ``pix_valid``, ``status_busy``, ``status_error``
     - 29
     - South edge (y = 0), M5
     - x = 84.540 to 190.860, pitch 3.792 or 3.840
   * - AXI4 read master, fabric clock and reset
     - ``axi_ar*``, ``axi_r*``, ``fabric_clk``, ``fabric_rst_n``
     - 198
     - West edge (x = 0), south band, M4
     - y = 2.220 to 83.676, pitch 0.384 or 0.432
   * - Scan
     - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 17
     - West edge (x = 0), arm, M4
     - y = 90.252 to 167.292, pitch 4.800 or 4.848

The clock pins are ``core_clk`` at x = 84.540 on the south edge and ``fabric_clk`` at
y = 83.244 on the west edge.

The packet pins stand 0.096 um (two M4 pitches) inside the notch edge, because the
router treats the notch as wide metal and flags a pin that touches it. A wire of the
top level therefore crosses that gap on M4 to reach each packet pin. Route it inside
the notch, between the engine's SRAMs and the edge.

Lane ``l`` of a pixel beat is in bits ``10l+9:10l`` of ``pix_data`` and carries the
pixel ``l`` columns right of lane 0. ``pix_keep[l]`` is 1 where lane ``l`` carries a
sample. Only the last beat of a strip row of odd width has ``pix_keep`` at 01, with
``pix_data[19:10]`` at 0 (*Mythen-GDC interface*, section "Output order").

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
(18 + 50i, 11.5 + 50j) um, VDD where i + j is even and VSS where it is odd. The offset
is chosen with the outline so that every core edge lies within 22.2 um of a bump row
or column that holds bumps of both nets (*Mythen-GDC floorplan*, section "Power
grid"). Eighteen bumps have their centres inside the core and feed the block:

.. list-table::
   :header-rows: 1

   * - Net
     - Bump centres (um)
   * - VDD
     - (18, 11.5), (118, 11.5), (218, 11.5), (68, 61.5), (168, 61.5), (268, 61.5),
       (18, 111.5), (118, 111.5), (68, 161.5)
   * - VSS
     - (68, 11.5), (168, 11.5), (268, 11.5), (18, 61.5), (118, 61.5), (218, 61.5),
       (68, 111.5), (18, 161.5), (118, 161.5)

The pads of the east column (x = 268 um) overhang the block's east edge by 0.6 um,
because the bumps follow the chip's grid. No pad of these 18 bumps reaches into the
notch, so every bump of the grid that lies in the notch is free for the chip.

The block's top two layers carry nothing but the bump straps. M8 runs horizontally and
M9 vertically, both 1.44 um wide and repeating every 5 um. Each column (or row) of bump
centres has VDD straps 6.25 um to its west (or south) and VSS straps 6.25 um to its east
(or north), so VDD and VSS alternate 2.5 um apart, and every 16 um pad covers three
straps of its own net. The M9 straps are the block's ``VDD`` and ``VSS`` pins. Below
them, straps on M7 and M6 every 5.4 um and on M5 every 2.7 um reach the M1 rails.

What the top level must connect:

* A bump of the chip's grid on every one of the 18 positions above, landed on the M9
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

Each clock has its own tree inside the block, built from its pin. Every unit takes its
clock through a root clock gate of its own, so with no traffic the subtrees below the
root gates are stopped. The vertex table's two SRAMs have a clock gate each, and so has
each port of the three two-port SRAMs. Such a gate opens only in the cycles in which its
SRAM or port is accessed, and in shift. The Liberty views carry the insertion delay of
each tree, and you balance the top level's clock tree against those arrivals. The mean
arrivals and the skew are given under Figures of the sign-off run.

Resets
------

``core_rst_n`` and ``fabric_rst_n`` are active low and synchronous to their own clocks,
and each must stay low for at least 4 cycles of its clock while that clock runs.
``fabric_rst_n`` must also stay low for at least 5 ``core_clk`` cycles. The first rising
edge that samples a reset low opens the root clock gates, and the effects of the reset
may begin there and hold from the second. Each reset pin is timed as data on its own
clock (360 ps of input delay), so drive it from a reset synchronizer of that clock.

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
     - ``axi_arvalid`` and ``axi_rready`` are 0 while it is low. Every warp taken from
       the queue whose last beat has not been transferred is aborted within 3
       ``core_clk`` cycles and sets ``status_error``. The fit and the
       packet port carry on. Once both sides of the FIFOs are out of reset, the next
       queued warp starts, and no beat of a burst requested before the reset is used

The exact cycle bounds are in *Mythen-GDC interface*, section "Resets". A core reset or
an abort also clears a half-assembled output beat, so a sample of one warp never pairs
with one of the next. At a fabric reset the block clears its count of owed beats and
later drops a beat that arrives with none owed. It relies on the interconnect dropping
every request in flight at the same reset, as the testbench's memory model does, so
reset the interconnect's side of the AXI port with ``fabric_rst_n``.

Scan chains
-----------

Every functional flop is a scan flop in a chain. The 82 spare flops stand in no chain,
with their clock, data, scan input and scan enable tied low, and their faults are
untestable until a metal change uses them. The chains are stitched again after the clock
tree is built, in the order of a walk down each domain's tree, so that neighbours in a
chain share most of their clock path. The chain lengths below are from that stitch in
run r75, before the spare cells are placed.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Output polarity
   * - 0 to 5
     - ``core_clk``
     - 1,659 each
     - Inverted
   * - 6
     - ``core_clk``
     - 1,657
     - Inverted
   * - 7
     - ``fabric_clk``
     - 1,052
     - As shifted in
   * - Total
     -
     - 12,663
     -

The kit's scan flops have only an inverted output, so every stage inverts. Chains 0 to 6
have an odd length and deliver each bit inverted, unlike those of release 2.3, and chain
7 has an even length and delivers it as shifted in. The longest chain takes 16.59 us to
load at 100 MHz. The scan check of run r76 shifted every chain of the routed netlist
from unknown flops and compared 14,393 bits, none wrong (*Mythen-GDC own checks*,
section "Scan shift").

``scan_en`` drives the scan enable of every flop and the test input of every clock gate,
through a buffer tree inside the block. While it is 1, every clock gate is open, every
flop shifts, and every SRAM enable is held low. In functional mode it must be 0. Its
switching is timed in neither mode, so change it only while both clocks are stopped.
That holds for its path through each SRAM wrapper into the enables of the macro clock
gates too. Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``. If the chip does not
use the chains, tie ``scan_en`` and every ``scan_in`` low and leave ``scan_out`` open.
No capture test patterns have been generated for the block.

Port budgets, drivers and loads
-------------------------------

The block's constraints (``flow/constraints/func.sdc`` and ``shift.sdc``) set the budget
of every port as an external delay against its clock. They count each budget from the
mean clock arrival at the block's registers, through the sign-off command's SDC
procedure (``at_mean_arrival``), which after the clock tree takes a register near the
mean arrival as the reference pin. A budget is therefore the time the top level may use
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
   * - ``pix_ready``, ``pix_valid``, ``pix_data[19:0]``, ``pix_keep[1:0]``,
       ``pix_last``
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

Sign-off requires the clock of every register on a port path to arrive within 5% of
the period of the mean arrival, which is 45.45 ps on ``core_clk`` and 62.5 ps on
``fabric_clk``.

Spare cells
-----------

The block carries 82 clusters of spare cells for a functional fix in metal alone, placed
by the flow on its routed layout before fill, on a grid of 19.98 um over the rows of the
L (*Mythen-GDC floorplan*, section "Spare cells"). Each cluster holds one each of
``INVx2``, ``BUFx2``, ``BUFx4``, ``NAND2x1``, ``NOR2x1``, ``AOI21x1``, ``OAI21x1``,
``XOR2x2`` and ``SDFHx1``, an ``ICGx1`` in every odd-numbered cluster, and a ``TIELOx1``
tie cell, all of the R flavour: 779 spares and 82 tie cells in all. Every spare input is
on its cluster's tie net, every output is open, and the spare flops have their clock
tied low and stand in no scan chain. ``doc/spare_map.txt``, written by
``scripts/spare_map.py`` from the final DEF of run r75 (``make spare-map``), gives each
cluster's square, the centre and bounding box of its cells, its tie net and its cells.
Its first clusters read:

.. code-block:: text

   # cluster, square (column row), centre of its cells (um), bounding box (um), tie net, cells
   spare_c01   0  0  (  12.15,   11.88)  (11.23, 11.34) (13.07, 12.42)  spare_c01_tie_lo (23 pins)  ...
   spare_c02   1  0  (  32.10,   12.29)  (31.43, 11.61) (32.78, 12.96)  spare_c02_tie_lo (20 pins)  ...

A metal-only change on this layout follows these rules:

* It may change the routing layers and vias, and move spare pins from their tie net to
  functional nets. It may not add, move or resize a cell, fill and tap cells included.
* Its sign-off configuration starts its ``[frozen]`` table from the release 2.4 final
  DEF and keeps ``base_layers`` as well as ``ports``, ``pins``, ``pin_order`` and
  ``outline``.
* Find the spares by the prefix ``spare_``. Neither DEF nor a database written from
  it keeps dont_touch or any property, so a name is all that marks them.
* Clear dont_touch on each spare before rewiring it (``unset_dont_touch``), and set it
  again afterwards. The database refuses to disconnect or connect a pin of a dont_touch
  instance.
* An input of a used spare that the fix does not need stays on its tie net. A spare
  flop that takes a functional clock must be added to the clock's timing and stands in
  no scan chain, which lowers the test coverage by its faults.
* Route the changed nets with every other net held, as the spare stage routed the tie
  nets (``flow/spare_eco/hold_route.tcl``), so that no other wire moves, and compare
  every other net's wiring with the start's (``scripts/compare_held_wires.py``).

No metal-only ECO script has been written. The mends of release 2.4 were more than a
metal change could carry, so they went through the whole flow instead (*Mythen-GDC
plan*, section "Release 2.4").

Fabric read latency
-------------------

The reference warp keeps the specification's 0.8 samples a cycle per lane up to an AXI
read latency of 239 ``fabric_clk`` cycles (298.75 ns). Latency here is counted from the
edge that samples ``axi_arvalid`` and ``axi_arready`` high to the edge that first samples
``axi_rvalid`` high for that burst, on an idle read data channel. The testbench's memory
model holds it at 80 cycles (100 ns), at which every figure of these notes is measured.
Bursts that queue behind earlier ones wait longer, and the slowest first beat of each run
is given in the table.

The table comes from ``make fabric-latency`` in run r77. It runs the reference warp on
the RTL of release 2.4 from copies of the locked testbench whose only change is the
memory model's latency, and requires the copy at 80 cycles to give the locked figures
exactly. Only the reference warp at a fixed latency is run, with no spread,
``axi_arready`` stall or gap between beats.

.. Generated by scripts/fabric_latency.py (make fabric-latency) in run r77 from the workload runs of the release 2.4 RTL, table build/latency/table.txt

.. list-table:: Reference warp by AXI read latency, run r77
   :header-rows: 1

   * - Latency (cycles)
     - Latency (ns)
     - Lane rate
     - Samples a cycle
     - Slowest first beat (cycles)
   * - 80
     - 100.0
     - 0.8768
     - 1.7536
     - 184
   * - 100
     - 125.0
     - 0.8776
     - 1.7551
     - 204
   * - 120
     - 150.0
     - 0.8702
     - 1.7405
     - 224
   * - 140
     - 175.0
     - 0.8658
     - 1.7316
     - 244
   * - 160
     - 200.0
     - 0.8602
     - 1.7205
     - 264
   * - 200
     - 250.0
     - 0.8521
     - 1.7043
     - 304
   * - 208
     - 260.0
     - 0.8486
     - 1.6971
     - 312
   * - 216
     - 270.0
     - 0.8464
     - 1.6927
     - 320
   * - 224
     - 280.0
     - 0.8423
     - 1.6846
     - 328
   * - 232
     - 290.0
     - 0.8222
     - 1.6445
     - 336
   * - 234
     - 292.5
     - 0.8161
     - 1.6323
     - 338
   * - 235
     - 293.8
     - 0.8135
     - 1.6269
     - 339
   * - 237
     - 296.2
     - 0.8075
     - 1.6150
     - 341
   * - 238
     - 297.5
     - 0.8050
     - 1.6101
     - 342
   * - 239
     - 298.8
     - 0.8023
     - 1.6045
     - 343
   * - 240
     - 300.0
     - 0.7991
     - 1.5983
     - 344
   * - 320
     - 400.0
     - 0.6206
     - 1.2412
     - 424

The rate changes little up to about 224 cycles and then falls by about 0.003 a cycle.
Allow margin below 239 cycles for the fabric's own spread.

Hand-off views
--------------

``make views`` builds the views from the release 2.4 layout into ``build/spares/views``
(or the folder that ``SPARES`` names), then reads each of them back. It runs ``make
spares-final`` first if the layout is not up to date.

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
     - Outline, pins, both supply pins on M9, and obstructions of every layer that
       the block uses, cut to the L
     -
   * - Liberty
     - ``mythen_gdc_CORNER.lib``, ``mythen_gdc_shift_CORNER.lib``
     - Timing model of the ports in the functional and the shift mode, from each mode's
       constraints without the input driving cell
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

Each timing view is written in a separate session of the layout tool in which only
the libraries of its corner are loaded, because with several corners loaded in one
session the faster views take the slow corner's clock tree delays. The shift mode's
views differ from the functional ones in the constraints of the scan ports.

The read-back starts a fresh session of the layout tool for the abstract and for each
mode at each corner, seven in all. The abstract is read on the kit's technology LEF
and must be a block whose every pin has a shape on a routing layer inside the outline,
with both supply pins and the same pins and directions as the slow timing view. Each
timing session links the netlist on that corner's libraries, reads the SPEF and
requires parasitics on every net that has a load, compares the mode's timing view's
pins with the netlist's, and reads the mode's SDC. It fails on any object query that
matches nothing and on any finding of ``check_setup``, but for the clock pins of the
spare flops named ``spare_`` whose clock is on a tie net, which it lists. Last, the mean
arc delay of each mode's three timing views must fall from slow to typical to fast. In
run r76 all seven sessions passed, each leaving out the 82 spare flops' clock pins.
``make views-check-bad`` shows the read-back failing on a broken abstract and a broken SDC
(``tests/cases/views_bad``).

The macros have only a typical timing view. Every corner's Liberty view of the block
therefore carries the macros' typical delays, with a 10% derate in place of the 5% of
the cells. The macros have no layout in the kit, so the GDS holds them as empty cells,
and the chip's GDS merge must supply their layouts.

Power
-----

Standard-cell power is measured at the typical corner (TT, 0.70 V, 25 C), the corner
of sign-off's power check, for three activities of the testbench on the routed netlist
with its extracted parasitics, each over its own window (*Mythen-GDC own checks*,
section "Power ratios"). Full load is the reference warp on both lanes, with the next
mesh fitted during it. Fit-only runs the fit of a mesh with no warp, and idle keeps
both clocks running with no traffic. The table comes from run r76.

.. Generated by scripts/power_ratios.py (make check-power-ports) in run r76 from the release 2.4 final netlist, its SPEF, constraints flow/constraints/func.sdc, corner TT

.. list-table:: Power by activity at TT, run r76
   :header-rows: 1
   :stub-columns: 1

   * - Figure
     - Full load (workload)
     - Fit-only (fit_only)
     - Idle (idle)
   * - Window (ns)
     - 74183.0 to 91165.9
     - 5.0 to 70908.8
     - 22.3 to 3658.3
   * - Pins with activity (%)
     - 100.0
     - 100.0
     - 100.0
   * - Clock network, dynamic (mW)
     - 13.249
     - 2.389
     - 0.620
   * - Sequential, dynamic (mW)
     - 7.915
     - 0.903
     - 0.090
   * - Combinational, dynamic (mW)
     - 8.018
     - 0.990
     - 0.001
   * - Standard-cell leakage (mW)
     - 0.064
     - 0.077
     - 0.081
   * - Standard cells (mW)
     - 29.244
     - 4.359
     - 0.792
   * - Standard cells over full load
     - 1.000
     - 0.149 (at most 0.35)
     - 0.027 (at most 0.15)
   * - Macros under u_ingress (2 fakeregfile_64x64), Liberty view (mW)
     - 0.315 (at most 0.6)
     - 0.342 (at most 0.6)
     - 0.258
   * - Macros under u_ingress (2 fakeregfile_64x64), as sign-off counts them (mW)
     - 4.055
     - 4.082
     - 3.998
   * - Macros under u_fit (1 fakeregfile_64x64), Liberty view (mW)
     - 1.912
     - 2.353
     - 0.129
   * - Macros under u_fit (1 fakeregfile_64x64), as sign-off counts them (mW)
     - 3.782
     - 4.223
     - 1.999
   * - Macros under u_vertex_table (2 fakeram_256x64), Liberty view (mW)
     - 1.082
     - 0.276
     - 0.407 (at most 0.45)
   * - Macros under u_vertex_table (2 fakeram_256x64), as sign-off counts them (mW)
     - 1.902
     - 1.096
     - 1.227
   * - Macros under u_tile_cache (8 fakeram_256x64), Liberty view (mW)
     - 24.946
     - 1.031
     - 1.031
   * - Macros under u_tile_cache (8 fakeram_256x64), as sign-off counts them (mW)
     - 28.226
     - 4.311
     - 4.311
   * - Macros as sign-off counts them (mW)
     - 37.965
     - 13.712
     - 11.535
   * - Block as sign-off counts it (mW)
     - 67.210
     - 18.071
     - 12.327

Every macro is counted as sign-off counts it: its Liberty view's power at the run's
activity, plus the limits' added part whatever the activity, 0.41 mW for each 256x64
bank and 1.87 mW for each two-port macro. The view charges 2.69 pJ on a clock pin in each
cycle in which it runs, with the enable high or low, so a macro saves its clock power
only where a gate stops its clock. The vertex table's two macros and each port of the
three two-port macros have a gate of their own. The eight tile cache banks stay on their
unit's root gate.

Static IR drop is linear in the load currents, so the specification's 3% at 1.25 times
full-load power is a bar of 2.4% at full load. The drop is measured from ideal sources
at the bumps, and the block takes that whole bar at its own level. Drops add from level
to level, so any drop in the chip's bumps, package and supply network comes on top of
the block's and must be budgeted by the chip.

.. list-table:: Static drop at full load, run r75
   :header-rows: 1

   * - Rail
     - Worst static drop at full load
     - Where
     - Bar
   * - VDD
     - 0.84% (5.85 mV)
     - Clock buffer of the tile cache (``clkbuf_5_27__f_u_tile_cache__02063_``) at
       (192.2, 82.9) um, 32.3 um from the nearest VDD bump, at (168, 61.5)
     - 2.4%
   * - VSS
     - 0.80% (5.62 mV)
     - Clock buffer of the tile cache (``clkbuf_leaf_143_u_tile_cache__02063_``) at
       (155.5, 82.6) um, 43.1 um from the nearest VSS bump, at (118, 61.5)
     - 2.4%

The drop figures are sign-off's (``ir`` check, ``ir_drop_pct`` and ``ir_drop_mv``) in
run r75, static with ideal sources at 135 points on the VDD straps and 130 on the VSS
straps under the bumps' pads, with the activity of the full-load run and the limits'
additions. Both worst points lie just south of the notch. In the same run sign-off's
power check reads 66.63 mW for the whole block at TT over the workload window, of which
the macros take 37.95 mW (57%) with 9.71 mW of the limits' additions in it. As Liberty
power alone the block draws 56.92 mW, 28.68 mW in standard cells and 28.24 mW in macros.
The own check above reads 67.21 mW for the same activity, 0.9% more.

These power and drop figures are estimates. They rest on the specification's stated
macro power and on typical-only macro views. Sign-off counts each macro as its Liberty
view's power over the workload window plus one added figure for each master, which the
limits give as 0.41 mW for ``fakeram_256x64`` and 1.87 mW for ``fakeregfile_64x64``.
The added figures were set so that a 256x64 bank clocked in every cycle counts the
specification's 3.5 mW (the view gives 3.09 mW at 1.1 GHz) and a two-port macro never
counts less than 2.0 mW. How much each macro counts then depends on how often its clock
pin takes an edge.

.. list-table::
   :header-rows: 1

   * - Macros
     - Clocked
     - Counted at full load (run r75)
   * - Tile cache banks (8 x ``fakeram_256x64``)
     - through their unit's root gate, in every cycle of the full-load window (run r76)
     - 3.51 to 3.54 mW each
   * - Vertex table pair (2 x ``fakeram_256x64``)
     - each by a gate of its own, in 0.5% and 27% of the full-load window's cycles
       (run r76)
     - 0.55 and 1.35 mW, 1.90 mW together
   * - Equation macro (``fakeregfile_64x64``)
     - each port by a gate of its own
     - 3.78 mW
   * - Ingress buffers (2 x ``fakeregfile_64x64``)
     - each port by a gate of its own
     - 2.03 mW each

A gated 256x64 macro therefore counts its leakage and the added 0.41 mW, plus 2.69 pJ
for each cycle in which it is enabled. That is more than 3.5 mW scaled by its share of
enabled cycles, but less than 3.5 mW, so the vertex table pair counts 1.90 mW and not
7.0 mW. To show the drop bar under the strictest reading, in which every 256x64 macro
draws at least 3.5 mW whatever its enable, ``make power-bound`` runs sign-off's power
and drop checks once more on the release 2.4 layout, from copies of the configuration
and of the limits whose only change adds 3.37 mW (3.5 mW less the view's leakage) to the
figure of ``fakeram_256x64``. In run r78 it reads the figures below, beside the locked
ones of run r75 on the same layout. The drop stays within the 2.4% bar on both rails.

.. list-table::
   :header-rows: 1

   * - Figure at full load, TT
     - Locked limits (r75)
     - Every 256x64 macro at 3.5 mW or more (r78)
   * - Power as sign-off counts it
     - 66.63 mW
     - 100.33 mW
   * - Of which the macros
     - 37.95 mW
     - 71.65 mW
   * - Static drop, VDD
     - 0.84% (5.85 mV) at a tile cache clock buffer
     - 1.36% (9.50 mV) at tile cache bank 5
   * - Static drop, VSS
     - 0.80% (5.62 mV) at a tile cache clock buffer
     - 1.35% (9.44 mV) at tile cache bank 7

Figures of the sign-off run
---------------------------

Timing is measured by the sign-off command on the extracted wires with 5% OCV, one
corner at a time, in run r75.

.. list-table::
   :header-rows: 1

   * - Worst slack (ps)
     - SS
     - TT
     - FF
   * - Setup, functional mode
     - +35.5
     - +179.8
     - +241.5
   * - Hold, functional mode
     - +23.9
     - +14.4
     - +7.4
   * - Setup, shift mode
     - +574.4
     - +690.1
     - +752.6
   * - Hold, shift mode
     - +23.9
     - +14.4
     - +7.4

.. list-table::
   :header-rows: 1

   * - Clock figure
     - Value
   * - Mean clock arrival at the registers, ``core_clk``, SS / TT / FF
     - 297.8 / 219.8 / 176.3 ps
   * - Mean clock arrival at the registers, ``fabric_clk``, SS / TT / FF
     - 243.9 / 179.7 / 143.7 ps
   * - Clock skew (sign-off's figure)
     - 21.3 ps
   * - Port skew, worst register against the mean arrival, worst of both clocks
     - 10.6 ps (at most 45.45 ps for ``core_clk``, 62.5 ps for ``fabric_clk``)
   * - Clock slew, worst clock pin at TT
     - 33.7 ps (at most 60 ps)

.. list-table::
   :header-rows: 1

   * - Block figure
     - Value
   * - Placed cells, spares included
     - 80,413
   * - Spare and tie cells
     - 861 (779 spares, 82 tie cells)
   * - Flops in a scan chain, and spare flops on no chain
     - 12,663 and 82
   * - Lane rate on the reference warp (mirrored warp)
     - 0.8768 (0.8883), at least 0.8
   * - Samples a cycle on the reference warp (mirrored warp)
     - 1.7536 (1.7765), 1.93 Gsample/s at 1.1 GHz

Known limits
------------

* The block's hold margin at FF is 7.4 ps in run r75, against 6.0 ps in release 2.3.
  Flat timing of the chip with the block's netlist and SPEF has not been run, so check
  hold across the boundary there.
* The block has 80,413 placed cells in run r75, 861 of them spare and tie cells,
  against the specification's estimate of about 50,000. The second lane and the exact
  arithmetic of the coordinate generator account for most of the difference
  (*Mythen-GDC plan*, section "Two-lane build").
* A standard cell can stand up to 17.0 um from the nearest spare cluster (run r75), a
  little more than the 15 um aimed for, where a cluster had to go off its square's
  centre (*Mythen-GDC floorplan*, section "Spare cells").
* The clock tree builder places the root clock gates again beside their units, so the
  wire from each clock pin to its root gates stays buffered and running while a unit
  idles (*Mythen-GDC clock tree*, section "Root gates").
* Built with three lanes, the block misses the specification's lane rate on the
  reference warp, so three lanes are not offered (*Mythen-GDC plan*, section
  "Throughput").
* Forced fill cycles are the largest remaining loss of throughput on the reference warp
  (*Mythen-GDC plan*, section "Throughput").
* The eight tile cache banks are clocked in every cycle of the full-load window, 18.2
  to 18.6% of them with the enable low (run r76), and the kit's view charges its clock
  power then. A compiled SRAM gates its own clock with its chip enable, so no gate was
  added (see Power).
* Power, macro power and IR drop are estimates, for the reasons under Power.
* Every corner's timing uses the macros' typical view with a doubled derate.
* The GDS holds the macros as empty cells.
* No capture test patterns exist, and ``scan_en`` switching is not timed.
* Sign-off's mutant draw catches 25 of 30 in run r75, one below its bar of 26, so
  release 2.4 is not signed off. The survivors are mutants 1, 9, 18, 22 and 25, and
  mutant 102 of the control draw, which catches 19 of 20 and passes. Mutant 18 adds
  clock edges to the equation macro's read pin while its read enable is low and changes
  no output, which sign-off's proof cannot show. Of the other survivors, mutant 9 is
  proved equivalent at two lanes and mutant 22 is caught by the project's reset check.
  Mutant 25 is proved equivalent by the project's unit proof of the planner, while
  sign-off's own proof of it runs out of time. Mutant 1 changes only when the planner
  starts a row (*Mythen-GDC verification*, section "Mutants").
* A fabric reset aborts a running warp, which is not resumed. If you need that output,
  send it again with ``reuse`` set, since its swap stays.
