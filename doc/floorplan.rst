Mythen-GDC floorplan
====================

The block is an L: a 1.6:1 rectangle whose north-east quarter is left to the
block-matching engine's SRAMs. The south band runs the full width and holds the tile
cache, the lanes, the pixel output and the refill unit. The north-west arm holds the
ingress buffers, the fit engine and the vertex tables. Data enter at the notch, go down
the arm and leave on the south edge, and source rows come in from the west. The
floorplan script (``flow/floorplan.tcl`` with ``flow/macros.tcl``, ``flow/pins.tcl``
and ``flow/power_grid.tcl``) finds every macro and port by name, so you rebuild it
unchanged after any RTL change with ``make floorplan``. Its settings stand in
``flow/config.mk``.

Outline
-------

The die is the polygon (0, 0), (W, 0), (W, H/2), (W/2, H/2), (W/2, H), (0, H) with
W = 275.40 um and H = 171.72 um. The core is the die inset by a margin m of 2.16 um
(8 rows, 40 sites). Both polygons are fixed with the RTL (*Mythen-GDC plan*, RTL
freeze) and stand in ``flow/config.mk`` as ``DIE_AREA`` and ``CORE_AREA``, each a list
of x y corners in um. The floorplan script takes them as they are, so a change of the
netlist moves no edge, macro, pin, strap or bump. The script stops if the core is not
the die inset by ``CORE_MARGIN``, because the macro rows, the bump sources and the
offsets of the grid's straps are counted from that margin.

The outline is sized for the specification's starting utilization of 54%, which is the
area of the standard cells and macros of the synthesized netlist over the L-shaped
core. The core area is

.. math::

   A_{core} = (W - 2m)(H/2 - 2m) + (W/2 - 2m)\,H/2

``scripts/outline.py size`` solves this formula for H with W = 1.6 H and rounds W/2
and H/2 up to a multiple of 0.54 um, which is two rows and ten sites, so that both arms
hold whole rows and the notch corner lies on the placement grid. Of that size and the
sizes one grid step smaller in W/2, in H/2 or in both, it takes the smallest core that
still holds the needed area, because rounding both halves up can overshoot by most of
a step. The outline of 1.0.1 is the same by either rule. It reads the cell and
macro areas from the ``outline.txt`` that the floorplan writes, and prints the polygons
and the bump offsets (see Power grid) as lines for ``flow/config.mk``. You run it on a
floorplan of the netlist that the outline is frozen with::

   make floorplan
   python3 scripts/outline.py size --allowance-cells 0

The present outline was derived from the first two-lane synthesis (70,009 cells), with
an allowance of 1,000 cells at the netlist's mean of 0.146 um2 for the RTL still to come
before the freeze (the third C0 queue entry, the lanes' own pointers and valids and the
output's reassembly). Growth of a few hundred to 2,000 cells then fills the core to
53.5% to 54.3%, inside the floorplan check's 1.5 points. At the freeze the script is
run again without the allowance, and its polygons and offsets become the frozen ones.
It gives this outline for 890 to 1,380 added cells. The lane-skew RTL (run r41) adds
1,206 cells (176.8 um2) and fills this core to 53.9%, and the script gives the same
polygons and offsets from it without an allowance. The frozen RTL adds a one-line fix
that the equivalence step asked for, and synthesis then gives another 986 cells
(10,457.9 um2 in all), which fill the core to 54.2% (run r44). From that netlist the
script would take the L one grid step taller, at 53.8%. The outline was kept, because
both lie within one grid step of 54% and the layout and the drop had been judged on it.
The macros take 10 x 16.72 x 42.0 + 3 x 8.36 x 28.0 = 7,724.6 um2.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Standard cells of the synthesized netlist
     - 10,194.7 um2
   * - Allowance
     - 146.0 um2
   * - Macros
     - 7,724.6 um2
   * - Core area needed at 54%
     - 33,454.3 um2
   * - Die width x height (bounding box)
     - 275.40 x 171.72 um, 47,292 um2
   * - Notch
     - 137.70 x 85.86 um
   * - L-shaped core area
     - 33,555.9 um2
   * - Utilization at the floorplan, first two-lane netlist (run r42)
     - 53.4%
   * - Utilization at the floorplan, frozen netlist (run r44)
     - 54.2%

Every run measures its utilization against the fixed core. The floorplan prints
it and records it with the cell, macro and core areas in ``outline.txt`` beside the
floorplan DEF. ``scripts/check_utilization.py`` measures it again from that DEF and the
synthesized netlist, and fails if the rows of the DEF do not fill exactly the core of
``CORE_AREA``. Note that the figure follows the netlist while the outline stays.

The die is a true polygon, which the layout tools accept, rather than a rectangle with
a blockage over the notch. Rows, taps, straps and pins then exist only inside the L, and
nothing has to be kept out of the notch by a blockage that a later step could forget.

Pins
----

Pins are spread evenly along their stretch of edge in bus order, each on a routing
track, 0.384 um long. Pins on the west edge and on the notch edge are on M4, pins on the
south edge on M5. The packet pins stand 0.096 um (two M4 pitches) back from the notch
edge. The router counts the notch as wide metal, which needs 0.072 um of spacing, and
flagged every packet pin that touched the edge (run r12).

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Stretch
   * - ``pkt_*``
     - Notch inner vertical edge (the arm's east edge, x = W/2)
     - H/2 + 2 um to H - 2 um
   * - ``pix_*``, ``status_*``, ``core_clk``, ``core_rst_n``
     - South
     - 0.3 W to 0.7 W, west of the lanes and below the pixel output
   * - ``axi_*``, ``fabric_clk``, ``fabric_rst_n``
     - West, south band
     - 2 um to H/2 - 2 um, beside the refill unit
   * - ``scan_en``, ``scan_in[N-1:0]``, ``scan_out[N-1:0]``
     - West, arm
     - H/2 + 2 um to H - 2 um

The scan ports are made by the scan stitch and placed by the same script.

Macros
------

Every macro has its pins on the left edge on M4, so it stands unrotated (R0, pins west)
or mirrored about the vertical axis (MY, pins east). Each one is flush with a core edge,
abuts another macro back to back, or leaves at least 14 um of rows, because shorter rows
get no tap.

.. list-table::
   :header-rows: 1

   * - Macros
     - Place
     - Orientation
   * - 8 cache banks (``u_tile_cache``)
     - One row along the top of the south band, flush with the notch floor and the east
       edge, in four pairs. Each pair faces a shared channel.
     - West bank of a pair MY, east bank R0
   * - 2 vertex tables (``u_vertex_table``)
     - The arm's south end, 5.4 um (20 rows) above the bank row, the east table one
       channel width from the notch edge
     - R0, pins west towards the coordinate generator at the junction of arm and band
   * - 2 ingress buffers (``u_ingress``)
     - Flush with the arm's north edge, the east buffer one channel width from the
       notch edge
     - MY, pins east towards the packet pins
   * - Fit buffer (``u_fit``)
     - Under the arm's north edge, one channel west of the ingress buffers
     - MY, pins east into the fit engine

The bank row is 4 x (16.72 + 16.2 + 16.72) = 198.56 um long. With W = 275.40 um it
starts at x = 74.68 um, so the west end of the south band keeps 72.5 um for the
refill unit and the coordinate generator. Banks 0 and 1 and the west part of bank 2
lie under the arm, but every bank stands in the south band, so no select stage has to
go into the arm. The bank row must leave at least one channel width at the west edge,
and the arm must be tall enough for the vertex tables below the ingress buffers. The
script stops with an error if either fails.

Every macro lies within 6.7 um of a bump and within 30.2 um of a bump of each net. The
floorplan prints both distances for each macro (lines ``bumps:`` of its log).

The vertex tables stand a few rows above the banks rather than on them. The rails
between the two rows of macros then reach the core straps wherever a bank channel ends,
which they cannot do in a channel that a macro closes from above.

Channels and keep-outs
----------------------

A channel is 16.2 um (300 sites): 14 um of rows that get taps, and a halo of 1.08 um
on each side. The same width separates the east macros of the arm from the notch edge,
which leaves room for the packet parser between the packet pins and the ingress buffers.

.. list-table::
   :header-rows: 1

   * - Keep-out
     - Size
     - Purpose
   * - Row halo around every macro
     - 1.08 um in x and y
     - No cells against the macro edge; pin access from M5
   * - Pin strip beside every macro's pin edge
     - 2.16 um wide, at most 40% density
     - Room for the hold buffers that every macro input needs at the fast corner.
       It holds global placement back and is removed before legalization
   * - Notch
     - Outside the die
     - No cells, pins or wires

Taps
----

``TAPCELL_ASAP7_75t_R`` serves as tap and endcap. Taps repeat every 25 um along each
row, inside the kit's 30 um from any cell, and every row piece beside a macro is at least
14 um long, so each gets one.

Power grid
----------

The grid joins M1 rails to the bumps on M9.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch (pair)
     - Use
   * - M1, M2
     - horizontal
     - 0.018 um
     - 0.54 um
     - Rails along the rows (M2 doubles M1 for the via stack)
   * - M5
     - vertical
     - 0.12 um
     - 2.7 um
     - Core straps, and over each macro its own straps, 0.408 um wide at 2.16 um, which
       cross the macro's M4 supply pins with several cuts each. A rail that ends at a
       macro's halo then reaches a via stack within 2.7 um (run r49)
   * - M6
     - horizontal
     - 0.288 um
     - 5.4 um
     - Core straps
   * - M7
     - vertical
     - 0.624 um
     - 5.4 um
     - Core straps, within the kit's 0.64 um limit of M7 width
   * - M8
     - horizontal
     - 1.44 um
     - 5 um
     - Bump straps
   * - M9
     - vertical
     - 1.44 um
     - 5 um
     - Bump straps, which are also the block's supply pins

The bumps sit on a 50 um grid with centres at (x0 + 50i, y0 + 50j) um, VDD where i + j
is even and VSS where it is odd. The offsets x0 = 18 um and y0 = 11.5 um
(``BUMP_OFFSET_X`` and ``BUMP_OFFSET_Y``) are chosen with the outline. The M8 and M9
straps repeat every 5 um, a tenth of the bump pitch, with VDD 6.25 um west (or south)
of each column (or row) of bump centres and VSS 6.25 um east (or north). VDD and VSS
then alternate 2.5 um apart, so that 1.44 um straps leave the 1.06 um of space that
wide M8 and M9 need, and every 16 um pad covers three straps of its own net. The mesh
is this dense because sign-off takes 0.4 ohm a square for M8 and M9, and the kit allows
them at most 2 um of width. With one pair of 1.6 um straps under each row and column
of bumps the static drop was 19% (run r14).

Lateral drop grows roughly with the square of the distance from a bump, so
``scripts/outline.py size`` picks the offsets, in steps of 0.5 um, that bring every
core edge within 35 um of a bump row (or column) holding bumps of both nets along that
edge, and that then leave the farthest core point nearest to a bump of each net, with
the fewest pads over a core edge. With the grid of 1.0.1, at (25, 25), the arm's north
edge of this outline would lie 44.6 um beyond the last bump row and the east edge
48.2 um beyond the last column.

.. list-table::
   :header-rows: 1

   * - Core edge
     - Distance to the nearest bump row or column of both nets (um)
   * - South
     - 9.3
   * - East
     - 5.2
   * - North edge of the band, under the notch
     - 22.2
   * - Arm's east edge (notch)
     - 17.5
   * - Arm's north edge
     - 8.1
   * - West
     - 15.8

Every bump whose centre lies inside the core feeds the grid, 9 VDD and 9 VSS. The pads
of the east column (x = 268 um) overhang the east edge by 0.6 um, since the bumps
follow the chip's grid. The floorplan writes the bumps to
``build/flow/floorplan/bumps.toml`` in the form of the sign-off configuration's
``[power]`` table, as five points 4 um apart along each strap of the bump's net that its
pad covers, leaving out points outside the core: 135 points on VDD and 130 on VSS. A
single point per bump would overstate the drop on the thin M9. ``python3
scripts/outline.py sources --write`` copies them into ``signoff/mythen_gdc.toml``, and
the floorplan check fails when the two lists differ, so that the bumps that sign-off
feeds are always those of the floorplan.

In release 1.0.1 the fit engine's macro first stood in the arm's north-west corner,
75 um from the nearest VSS bumps, and its drop missed the bar (VSS 2.71%, run r22), so
it stands in the row of the ingress buffers. Sign-off counts each macro at its Liberty
view's power plus what the view lacks from the specification's figures: 0.41 mW for a
bank and nothing for a two-port macro (*Mythen-GDC plan*, Budgets). The bar is 2.4% at
full load, which is the specification's 3% at 1.25 times full load.

.. list-table::
   :header-rows: 1

   * - Layout
     - Power at full load
     - Drop VDD
     - Drop VSS
     - Worst place
   * - 1.0.1, one lane, bumps at (25, 25) (closing run r38)
     - 71.67 mW
     - 2.02% (14.1 mV)
     - 1.71% (12.0 mV)
     - Ingress clock buffer near (111.8, 156.3), 31 um beyond the last bump row
   * - Two lanes, this outline, bumps at (18, 11.5) (run r42)
     - 80.13 mW
     - 1.76% (12.3 mV)
     - 1.35% (9.4 mV)
     - VDD at an ingress clock buffer near (96.5, 167.1) on the arm's north edge, VSS
       at a clock buffer of the fit engine near (60.0, 145.8)
   * - Two lanes, frozen RTL, M5 straps every 5.4 um (run r44)
     - 82.14 mW
     - 2.17% (15.2 mV)
     - 1.45% (10.2 mV)
     - VDD at two ingress clock buffers on a rail end beside the west ingress macro's
       halo (96.5, 167.1), VSS at a clock buffer of the fit engine (60.0, 147.4)
   * - Two lanes, frozen RTL, M5 straps every 2.7 um (run r49)
     - 82.04 mW
     - 1.63% (11.4 mV)
     - 1.32% (9.25 mV)
     - VDD at the east ingress buffer's macro, VSS at the fit engine's macro
   * - Release 2.0, closing run r53
     - 82.24 mW
     - 1.63% (11.4 mV)
     - 1.32% (9.27 mV)
     - VDD at the east ingress buffer's macro, VSS at the fit engine's macro

The figures of run r42 come from ``signoff run --only bench,power,ir`` on the first
routed two-lane layout, with the workload of both lanes. In run r44 two strong clock
buffers stood at the west end of a VDD rail that stops at a macro's halo, 3.8 um from
the first M5 strap, and that piece of rail alone cost 0.7 points. M5 straps at half the
pitch bring every such rail end within 2.7 um of a via stack (run r49). At 1.25 times full load they
are 2.20% on VDD and 1.68% on VSS. All drop figures are estimates, since they rest on
the stated macro power and typical-only macro views.

Vias above M6 use cut pitches of 0.078 um (M6 to M7) and 0.114 um (M7 to M9), which the
kit's via spacing rules need. M8 and M9 have no resistance
in the platform's RC file, so the flow gives them the extraction rules' values (8.4e-3
and 8.9e-3 in the platform's units) before any drop analysis.

Routing layers
--------------

Signals and clocks route on M2 to M7 (clocks from M4, as *Mythen-GDC clock tree*
explains). M8 and M9 carry the bump straps alone. Pins stay on M4 and M5.

The routing stages run in this order, each from the database that the one before it
saved:

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
     - Stops when
   * - ``make grt``
     - Global route, then slew, setup and hold repair on its wires and an incremental
       route of what changed
     - Any gcell edge overflows, or setup is worse than -18 ps (2% of the period)
       or hold is negative after repair
   * - ``make route``
     - Detailed route on M2 to M7, antenna check
     - The router fails
   * - ``make eco``
     - Extraction, repair at both corners on the extracted wires, new routes for the
       nets whose pins changed or moved
     - The router fails
   * - ``make final``
     - Fillers of each threshold flavour, the router's check, extraction, timing of both
       modes at both corners, the final DEF, netlist and SPEF, and the GDS merged from
       the DEF and the kit's cell layouts (the macros have none)
     - A cell other than a macro has no layout

``make signoff`` runs all of these from a clean checkout, then the whole sign-off and
the project's own checks, and goes on past a failing step so that every failure shows.
It runs in ``build/flow`` unless ``FLOW`` names another folder.

Scan chains
-----------

Every flop is swapped for its scan twin (SDFH for rising-edge flops) right after the
floorplan, under its own name, with SE on ``scan_en``. After a first global placement
the flops of each clock domain are ordered along 5.4 um horizontal bands, alternating in
direction, and cut into chains of equal length: chains 0 to N-2 hold the core_clk flops
and chain N-1 the fabric_clk flops, so no lockup latch is needed. N is 8, which gives
core chains of 1,657 to 1,659 flops (16.59 us of shift at 100 MHz) and a fabric chain of
1,052 in run r75. The SDFH cells have only QN, so each chain inverts at every stage. A
synchronizer's first stage is never the last flop of a chain. ``scan_en`` is buffered as
a tree by the placement repair.

Spare cells
-----------

Spare cells let a functional fix found at chip level be made in metal alone. A stage of
their own (``flow/spares.mk``) places them on the flow's routed layout before fill
(``build/flow/eco/eco.odb``), routes their tie nets with every other wire held, and then
finishes the layout as the flow's final stage does, in ``build/spares/final``. You build
it with ``make spares-final``, and ``make spare-map`` lists the clusters. Release 2.3 added
them as an ECO on the routed database of release 2.2 (*Mythen-GDC releases*).

The clusters stand on a regular grid of squares, one cluster a square, laid over the rows
of the L from the lower-left corner of the rows at (2.16, 2.16) um. The pitch is 19.98 um,
which is 74 rows of 0.27 um and 370 sites of 0.054 um, so every square starts on a row and a
site. A cell in the corner of a square lies 14.1 um from its centre, which keeps a standard
cell within about 15 um of a cluster. Pitches of 60 to 84 rows were compared by the largest
distance from a cell to the cluster of its square, and those above about 20.5 um left cells
more than 15 um away. The grid has 14 columns and 9 rows, of which 90 squares hold rows. A
square whose rows cover less than 15% of it (``SPARE_ECO_MIN_ROW_SHARE``) holds only the
edges of a macro channel or the notch corner, and is left to its neighbours. That drops 8
squares and leaves 82 clusters.

Each cluster is packed from the centre of its square's free sites, the widest cell first.
A cell goes where no held wire on M1 or M2 comes within 0.05 um of it
(``SPARE_ECO_WIRE_CLEARANCE``), because the spare flop and clock gate carry M2 shapes of
their own. Where its square has no such place, the cell takes the place that held wires
cover least, and the spare plan (``build/spares/layout/reports/plan.rpt``) lists it. Only
the new cells are legalized. A trial route of the tie nets, with every other net held,
then checks the placement. A cell whose pin that route finds shut in, or whose own shapes
or tie net it finds against a held wire, is kept off that place, and the placement runs
again, for up to 8 passes (``SPARE_ECO_PLACE_PASSES``). A tie net against a held wire
counts against the cells of its cluster that stand under held wires. The tie nets of the
last pass are then routed in a session of their own, in which every other net is special
and its wiring fixed.

.. list-table::
   :header-rows: 1

   * - Spare stage figure
     - Run r75
   * - Share of the placed cells
     - 1.08% of 79,552
   * - Placed cells with the spares
     - 80,413
   * - Placement passes
     - 1, no spare pin shut in
   * - Cells under held wires
     - 1 (``spare_c25_flop_1``), for want of a clear place in its square
   * - Nets held, tie nets routed
     - 83,323 held, 82 routed, no router marker
   * - Largest distance from a standard cell to the centre of a cluster
     - 17.0 um, from ``u_tile_cache._13882_`` at (218.48, 40.36) um to ``spare_c26``

The largest distance exceeds the 15 um aimed for because a cluster stands where its
square has free sites. The cell above lies in square (10, 1), whose own cluster
``spare_c25`` stands about 7 um west of the square's centre.

The mix follows the functions that the synthesized netlist uses most. Inverters lead after
the flops, then AND-OR and OR-AND cells, two-input AND and OR, and XOR and XNOR. A fix is
made of inverting gates, so the AND-OR and OR-AND cells are served by AOI21 and OAI21 with
an inverter, and AND2 and OR2 by NAND2 and NOR2. Every spare is of the R flavour at the
drive that an ECO usually takes.

.. list-table::
   :header-rows: 1

   * - Cell
     - Each cluster
     - In all
   * - ``INVx2``, ``BUFx2``, ``BUFx4``
     - 1 each
     - 82 each
   * - ``NAND2x1``, ``NOR2x1``
     - 1 each
     - 82 each
   * - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - 82 each
   * - ``XOR2x2``
     - 1
     - 82
   * - ``SDFHx1``, the design's scan flop
     - 1
     - 82
   * - ``ICGx1``
     - 1 in each odd-numbered cluster
     - 41
   * - ``TIELOx1``, the cluster's tie cell
     - 1
     - 82
   * - Total
     - 10 or 11
     - 861

Every spare and tie cell is named ``spare_cNN_FUNCTION_K`` (for example
``spare_c07_nand2_1``), the tie cell ``spare_cNN_tie`` and its net ``spare_cNN_tie_lo``,
so that scripts, DEF readers and the sign-off configuration find them by the prefix
``spare_``. Every input of a cluster is on its tie net and every output is open. The
spare flops have their clock, data, scan input and scan enable tied low and stand in no
chain. With them the block stays well inside the limit of 100,000 placed cells.
*Mythen-GDC integration notes*, section "Spare cells", gives the spare map and the
rules of a metal-only change.

Checks
------

``make check-floorplan`` holds the placed layout and these settings to the rules above:
utilization at the floorplan, the frozen die and core, keep-outs, pin edges, macro
orientation and rows, routing layers, the chains (every flop in one chain, each
chain on one clock) and the supply sources of the sign-off configuration, which must
equal the floorplan's ``bumps.toml``. The die of the DEF and both polygons of the settings must equal
the frozen ones corner by corner, in the DEF's database units.
``make check-floorplan-bad`` runs the same check on the faulty layout in
``tests/cases/floorplan_bad`` and passes only if the check fails there.
``make check-floorplan-bad-die`` does the same for a layout in
``tests/cases/floorplan_bad_die`` whose only fault is a larger die, and passes only if
the check reports its moved corner. The floorplan and
placement scripts also stop on an illegal macro, an unconnected supply pin or a broken
grid, and the placement stops on an endpoint without a constraint.
