Mythen-GDC plan
===============

Mythen-GDC is the mesh-warp alignment engine of a phone camera ISP. At a wide-to-tele
zoom switchover the ISP warps the secondary camera's frame onto the primary's. The
block fits one homography per mesh cell from the correspondences that the
block-matching engine streams in, turns the fitted mesh into a source position for
every output pixel, and resamples the secondary frame with a bicubic filter. It is one
flat level, ``mythen_gdc``, in ASAP7, with ``core_clk`` at 1.1 GHz (909 ps),
``fabric_clk`` at 800 MHz for AXI, about 50,000 placed cells and 13 SRAM macros.

What is seen at the ports is specified in *Mythen-GDC interface*, and the fit's
arithmetic in *Mythen-GDC fit arithmetic*.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
     - Macros
     - Planned cells
   * - Ingress
     - ``gdc_ingress``
     - Packet parser, fit-side configuration, map of received cells, correspondence
       double buffer, warp queue, status
     - 2 x 64x64 two-port
     - 2,000
   * - Fit engine
     - ``gdc_fit``
     - Three-pass Huber-weighted least-squares homography per cell, corner evaluation
     - 1 x 64x64 two-port
     - 8,000
   * - Vertex table
     - ``gdc_vertex_table``
     - Double-buffered vertex sums, back-table accumulation and clearing
     - 2 x 256x64
     - 1,000
   * - Coordinate generator
     - ``gdc_coord_gen``
     - Warp control, strip walk, row footprints, per-lane source positions, row
       allocation and fetch requests
     - none
     - 31,000
   * - Tile cache
     - ``gdc_tile_cache``
     - Eight banks, conflict and miss stall, fill staging, bank and sample select,
       window registers
     - 8 x 256x64
     - 16,700
   * - Refill
     - ``gdc_refill``
     - AXI4 read master on ``fabric_clk``, request and data FIFOs across the clock
       domains, reset handshake
     - none
     - 2,500
   * - Lane
     - ``gdc_bicubic_lane``
     - Phase coefficient ROM, separable 4x4 bicubic filter, rounding and clamp
     - none
     - 4,700 each
   * - Pixel output
     - ``gdc_pixel_out``
     - Beat reassembly, output FIFO, credits, valid/ready
     - none
     - 850
   * - Buffers
     -
     - Hold, clock tree and repair buffers added by the layout flow
     -
     - 3,000

The lane count ``LANES`` (1 to 3) comes from ``GDC_LANES`` in ``design.json``.
Release 1.0.1 was built with one lane, whose placed count of about 61,000 cells came
nearest the specification's 50,000 (run r07, *Lane count*). One lane sustains 0.954
samples a cycle on the reference warp, about 1.05 Gsample/s, which is below the 1.49
Gsample/s that 4K 4:2:0 video at 120 frames/s needs, so release 2.0 is built with two
lanes (section *Two-lane build*).

The planned cells of the coordinate generator, the tile cache, the lanes and the pixel
output were corrected for release 2.0. The first estimates (2,500, 12,000, 11,000 a
lane and 500) left out the coordinate generator's exact 48-bit positions and its table
of 64 row bases, and the tile cache's per-lane queue fields, windows and select. The
corrected figures are the synthesized counts of runs r06 (two lanes) and r10 (one lane)
times 1.12, the ratio of placed to synthesized cells in release 1.0.1.

Planned size
------------

The specification's estimate of about 50,000 placed cells holds the units with two
lanes at their first estimates. With the corrected figures of the unit table the plan
comes to 74,450 placed cells at two lanes, and the final layout of run r44, the first
full pass of release 2.0, has 79,390 placed standard cells besides taps, fill and the
13 macros. ``scripts/unit_counts.py`` counts each unit's placed cells in the final DEF
and writes the table below. It gives each clock, hold and repair buffer that the
layout flow added to the unit of the cells that it drives, or else of those that drive
it, and counts the rest in rows of their own.

.. list-table::
   :header-rows: 1

   * - Unit
     - Planned cells
     - Placed cells
   * - Ingress
     - 2,000
     - 2,827
   * - Fit engine
     - 8,000
     - 12,118
   * - Vertex table
     - 1,000
     - 929
   * - Coordinate generator
     - 31,000
     - 32,114
   * - Tile cache
     - 16,700
     - 16,609
   * - Refill
     - 2,500
     - 3,187
   * - Lane 0
     - 4,700
     - 4,911
   * - Lane 1
     - 4,700
     - 4,971
   * - Pixel output
     - 850
     - 988
   * - Top level
     -
     - 337
   * - Clock tree of no single unit
     -
     - 25
   * - Hold buffers of no single unit
     -
     - 10
   * - Repair buffers of no single unit
     -
     - 364
   * - Buffers (plan), all added cells, counted in the rows above
     - 3,000
     - 9,824
   * - Total
     - 74,450
     - 79,390

Runs r07 (*Lane count*), r25 (*Paths and counts named by the design review*) and r29
(*Hold buffers by path class*) found the causes of the growth over the first estimates:

* The coordinate generator keeps an exact 48-bit source position for each lane and a
  table of 64 row bases. Nearly all of the second lane's 4,850 synthesized cells work
  on that lane's own position, and its rounding, clamps, divide by 6, span checks and
  bank addresses stay per lane, so the estimate was corrected rather than met. It has
  29,648 cells after synthesis and 32,114 placed.
* The kit's scan flops have only an inverted output, and synthesis keeps every
  register's polarity for the equivalence proof, so an inverter follows a flop's output
  wherever the logic needs the true value.
* The layout flow adds 9,824 cells against the 3,000 planned: clock tree buffers, hold
  buffers, most of them on scan shift paths, and repair cells.

The design is neither padded nor cut to meet the old figure, because every counted
cell serves a function and a narrower position or a smaller row table would change the
exact arithmetic that *Mythen-GDC interface* specifies.

Wrappers stand around every macro (``gdc_sram_sp256x64``, ``gdc_sram_2p64x64``),
every clock gate (``gdc_clock_gate``) and every synchronizer (``gdc_sync``).

Internal interfaces
-------------------

All of these run on ``core_clk`` except the AXI side of the refill unit. A
valid/ready pair follows the same rules as the ports.

Every unit module takes the ungated ``core_clk`` as ``clk``, the core reset as
``rst_n``, ``scan_en``, and a ``wake`` input from the top level, and drives ``busy``
(work queued or in progress) and ``error`` (a one-cycle pulse for each event that sets
``status_error``). The unit holds its own root clock gate, described under Clock
gating. Vectors that carry one field per lane are packed with lane 0 in the low bits.
The refill unit takes both clocks and both resets by their port names.

Ingress to fit engine
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Width
     - Function
   * - ``cell_valid``
     - ingress
     - 1
     - A received cell waits in a buffer; held until ``cell_done``
   * - ``cell_index``
     - ingress
     - 8
     - Linear cell index
   * - ``cell_count``
     - ingress
     - 5
     - Correspondences in the cell, 0 to 16
   * - ``cell_buffer``
     - ingress
     - 1
     - Buffer that holds the cell
   * - ``fit_read_enable``
     - fit
     - 1
     - Read correspondence ``fit_read_address`` of the current cell
   * - ``fit_read_address``
     - fit
     - 4
     - Correspondence number
   * - ``fit_read_data``
     - ingress
     - 64
     - The word, one cycle after ``fit_read_enable``
   * - ``cell_done``
     - fit
     - 1
     - One-cycle pulse: the cell's four corner additions have landed in the back
       table, and the buffer is free
   * - ``cfg_cols_m1``, ``cfg_rows_m1``, ``cfg_log2``, ``cfg_huber``
     - ingress
     - 4, 4, 4, 16
     - Fit-side configuration

Fit engine to vertex table
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Width
     - Function
   * - ``add_valid``, ``add_ready``
     - fit, table
     - 1, 1
     - Add one corner evaluation to the back table
   * - ``add_index``
     - fit
     - 8
     - Vertex index ``17*j + i``
   * - ``add_x``, ``add_y``
     - fit
     - 32, 32
     - Corner evaluation, 1/256 pixel, signed
   * - ``add_idle``
     - table
     - 1
     - No accepted addition is still in flight

Coordinate generator to vertex table and ingress
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Width
     - Function
   * - ``vertex_read_enable``, ``vertex_read_index``
     - coord_gen
     - 1, 8
     - Read a vertex sum from the front table
   * - ``vertex_read_x``, ``vertex_read_y``
     - table
     - 32, 32
     - The sums, one cycle after the read enable
   * - ``swap``
     - coord_gen
     - 1
     - One-cycle pulse: front and back tables change places, and the new back
       table is cleared before it takes additions
   * - ``clear_back``
     - ingress
     - 1
     - One-cycle pulse: clear the back table (abandoned mesh)
   * - ``warp_valid``, ``warp_ready``
     - ingress, coord_gen
     - 1, 1
     - Head of the warp queue
   * - ``warp_*``
     - ingress
     -
     - ``reuse``, ``x0``, ``y0``, ``width_m1``, ``height_m1``, ``src_base``,
       ``src_stride``, ``src_width``, ``src_height`` as in the warp packet
   * - ``mesh_complete``
     - ingress
     - 1
     - The back mesh is complete and waits for its swap
   * - ``swap_done``
     - coord_gen
     - 1
     - One-cycle pulse with ``swap``: ingress clears ``mesh_complete`` and its map,
       and the warp side has taken the ``cfg_*`` values

The coordinate generator validates a warp command against the mesh when it starts it.

Coordinate generator and tile cache to refill
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Width
     - Function
   * - ``fetch_valid``, ``fetch_ready``
     - cache, refill
     - 1, 1
     - One burst request
   * - ``fetch_address``
     - cache
     - 40
     - Byte address, a multiple of 16. The requester splits at 4 KB
   * - ``fetch_length_m1``
     - cache
     - 4
     - Beats minus one
   * - ``fill_valid``, ``fill_ready``
     - refill, cache
     - 1, 1
     - One returned beat, in request order
   * - ``fill_data``
     - refill
     - 128
     - Two source words
   * - ``fill_error``
     - refill
     - 1
     - The beat had a nonzero response
   * - ``refill_down``
     - refill
     - 1
     - A fabric reset is seen, or the FIFOs are not both out of reset. While it is 1
       the warp aborts or waits, and no fill of an earlier request arrives after it

Tile cache to lanes and pixel output
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Width
     - Function
   * - ``window_valid``
     - cache
     - LANES
     - Bit ``l``: lane ``l``'s window for its next beat is present
   * - ``window``
     - cache
     - 160 per lane
     - Sample ``S[r][t]`` in bits ``10*(4r+t)+9 : 10*(4r+t)``
   * - ``phase_h``, ``phase_v``
     - cache
     - 6, 6 per lane
     - Filter phases
   * - ``beat_keep``, ``beat_last``
     - cache
     - LANES, LANES
     - Lane ``l``'s bit of ``pix_keep`` and its beat's ``pix_last``
   * - ``lane_valid``, ``lane_sample``
     - lane
     - 1, 10
     - Filtered sample, a fixed number of cycles after ``window_valid``
   * - ``credit``
     - pixel output
     - 1
     - One-cycle pulse for each beat that leaves the output FIFO
   * - ``abort``
     - refill
     - 1
     - The synchronized fabric reset: the pixel FIFO and the warp pipeline drop
       their beats at once

The lanes of one beat can reach the pixel output in different cycles, up to one beat
apart, and the pixel output rebuilds each beat before its FIFO. The coordinate
generator starts a beat only with a credit in hand. The output FIFO
holds ``OUT_DEPTH`` = 16 beats, more than the pipeline from C0 to the FIFO can hold,
so ``pix_ready`` never reaches the pipeline.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Work (core_clk, 909 ps)
   * - C0
     - Position update for every lane, kept as row, word column, sample within the
       word and phase, so that no divide by 6 is needed. The eight bank addresses and
       use bits of each lane are registered at the end of C0
   * - C1
     - Lane conflict and row miss check (compare, AND, OR tree) and the stall
   * - C2
     - Bank address register drives the macros
   * - C3
     - Macro read, bank and sample select, window register (16 samples per lane)
   * - C4 to C8
     - Phase coefficient ROM and tap differences, four horizontal 4-tap filters, one
       vertical 4-tap filter, round and clamp (five stages, because the ROM read and
       the first multiply do not fit one cycle together)
   * - Out
     - Output FIFO and the ``pix_ready`` handshake

The stall from C1 drives hold multiplexers, never a clock gate. It is replicated by
register group.

Tile cache organization
~~~~~~~~~~~~~~~~~~~~~~~

Source row ``r`` of a strip lives in ring slot ``q = r mod 64``. Its 32 words, word
offset ``o`` from the row's base word ``base/6``, go to bank
``(2*q + base/6 + o) mod 8`` at address ``4*q + (o >> 3)``. The eight words of a
window (four consecutive slots, two consecutive absolute words) then lie in eight
different banks, and so do any eight consecutive words of one row. A bank word holds
six samples in bits 59:0, as in memory.

Refill beats wait in a staging buffer of four beats. In every cycle each waiting word
whose bank no lane reads is written. When the buffer is full, a forced cycle writes
the oldest waiting word of every bank and stalls the lanes. A row becomes valid once
all its 32 words are written.

Clocks, resets and clock gating
-------------------------------

Each unit has a root clock gate near the clock root. Its enable comes from a flop on
the ungated clock whose input is the reset, OR the valid of a request registered by
the upstream unit, OR the unit's own next busy state. A request is held until it is
taken, so the gate is open by the time the unit must act on it, and the reset reaches
every flop. Below the root gates, register groups have leaf gates from their pipeline
enables. With no traffic only the packet parser, the status register, the enable
flops and the synchronizers see a clock.

The vertex table's two 256x64 macros stay on the ungated clock in release 2.0, because
the coordinate generator reads the front table while the table's root gate is closed.
From release 2.1 each has a clock gate of its own whose enable is the macro's chip
enable (the back side's access register, or a read of the front table) and whose test
enable is ``scan_en``. It passes an edge exactly in the cycles in which the macro is
accessed, and every edge in shift, when the wrapper holds the chip enable low. The
macro keeps its read data while its chip enable is low, so no removed edge changes a
read.

Each domain's reset is used as it arrives, synchronous and active low, and reaches
the other domain through a ``gdc_sync``. Both sides of both refill FIFOs are reset
together: each side combines its own reset with the other side's synchronized reset,
and neither side leaves reset until the other acknowledges.

Budgets
-------

Cycle
~~~~~

At the SS corner (0.63 V, 100 C) the setup uncertainty is 3% of each period, 27 ps of
``core_clk`` and 38 ps of ``fabric_clk``, and every cell and net carries a 5% late
derate. The macros have only a typical view, so they carry 10% in its place. That
leaves about 880 ps of ``core_clk`` for logic, wire and the capturing register.

The one-cycle read from the cache banks sets the tightest budget in the block:

.. list-table::
   :header-rows: 1

   * - Part of the C3 path
     - Budget (ps)
   * - Bank clock to output, 218 x 1.10 x 1.05
     - 252
   * - Route from a bank at the far end of the channel to the lanes, about 220 um
     - 120
   * - Bank select (8 to 1 per window word) and sample select (6 to 1)
     - 260
   * - Window register setup and clock skew
     - 90
   * - Uncertainty
     - 27
   * - Left for placement
     - 160

The C1 stall (compare, AND, OR tree across the lanes' use bits, then the fan-out of
the replicated enables to the hold multiplexers) is planned at about 11 gate stages
and 100 ps of fan-out buffering, about 500 ps in all.

Ports
~~~~~

The port budgets count from the mean clock arrival at the registers. Inputs arrive
360 ps after the clock at the packet port, so a packet word must reach its first
register within about 520 ps, which the pins on the arm's east edge next to the
ingress buffers allow. Pixel outputs must leave their registers 450 ps before the
next edge and drive 10 fF, so every pixel output comes straight from a register in
the output FIFO, placed near the south edge. The AXI ports have 560 ps each way
against a 1250 ps period, so their registers sit at the west end of the south band
with the refill unit.

Power
~~~~~

With no traffic only the packet parser, the status register, the enable flops of
the root gates and the synchronizers see a clock, a few hundred flops against about
15,000, so the clock tree below the root gates and every gated flop are quiet. The
idle figure is then set by leakage and the ungated part of the clock tree, which
keeps it well under the specification's 15% of full load. The fit-only load
clocks the ingress, the fit engine and the vertex table, about a fifth of the
flops, against the 35% bar.

Static IR drop is linear in the load currents, so the specification's 3% at 1.25
times full-load power is 2.4% at full load, which is the bar that sign-off applies.
The specification states that target for the reference warp on two lanes, which is
the full load of release 2.0: both lanes' warp with the next mesh fitted concurrently,
as the workload run measures it. Release 1.0.1 was judged on its one lane.

Sign-off counts each macro as its Liberty view's power at 1.1 GHz plus an added part
from the specification's limits. For a 256x64 bank the view gives 3.09 mW (2.69 pJ a
cycle on its clock pin and 0.13 mW of leakage), and the added 0.41 mW brings it to the
specification's 3.5 mW. For a two-port macro the view already gives about 6 mW from its
two clock pins, above the specification's 2.0 mW, so nothing is added and that figure
stays pessimistic. A macro behind a clock gate of its own counts only the cycles in
which it is enabled, so since release 2.1 the vertex table pair counts 1.90 mW together
rather than 3.5 mW each (*Mythen-GDC integration notes*, section "Power", gives each
macro's figure and a bound that counts every 256x64 macro at 3.5 mW or more). These
figures rest on stated macro power and a typical-only macro view, so the drop is an
estimate.

Verification
------------

A bit-accurate Python model of the fit and the warp (*Mythen-GDC reference model*)
produces the packet streams, the source images and the expected output beats of
every case. The self-checking top-level testbench (*Mythen-GDC verification*)
compares every output beat with the model's, and its workload run measures the
lane rate on the reference warp: a 256 x 128 output region with an 8 x 4 mesh of
32 x 32 pixel cells, whose source is the output rotated by 2 degrees about the
region's centre plus a vertical shift rising by 24 rows from the left edge to the
right edge, with the next mesh fitted during the warp, the sink always ready and
the memory answering 80 ``fabric_clk`` cycles after each request.

Two-lane build
--------------

Release 2.0 is release 1.0.1 built with ``LANES`` = 2, so that ``pix_data`` is 20 bits
and ``pix_keep`` 2 bits. Two lanes at the specification's 0.8 give 1.6 samples a cycle,
1.76 Gsample/s at 1.1 GHz, which covers the 1.49 Gsample/s of 4K 4:2:0 video at 120
frames/s. Nothing at the ports changes beyond the lane count. The testbench and its
cases, as released in 1.0.1, are part of the specification and are run unchanged.

Throughput
~~~~~~~~~~

The lanes take pixels x and x+1, so their windows span five source columns in at most
two words of each row. When both windows start on the same source row, the lanes read
the same eight words. When the upper lane's window starts one row lower, the union is
ten words in eight banks and the lanes conflict, in about one beat in eight on the
reference warp. Run r40 counted the cycles in which no beat leaves C1 at two lanes on
the 1.0.1 RTL: bank conflicts took 11.1% of the reference warp, forced fill cycles
5.0%, the strip change 2.1% and row misses 1.1%, for a lane rate of 0.8063 against the
bar of 0.8.

The first fix lets the lanes run up to one beat apart (run r41). When the upper lane of
beat n loses a conflict, the lower lane of beat n+1 reads in the same cycle as its
retry, and these two windows nearly always share their words. The C0 queue holds three
beats, with ``request_ready`` still taken from the count register, and each lane has a
registered pointer to the entry it reads next. The upper lane of the older beat reads
before the lower lane of the newer one. A miss or a missing credit of the newer beat
holds only the lane that reads it, because the older beat's ``row_done`` may be what
frees the newer beat's slot, and a lane on the newer beat claims banks only while every
lane of the older beat can read. A lane with ``keep`` at 0 reads nothing and meets no
other lane. Each lane's window register and filter run on its own valid, and the pixel
output rebuilds the beats in order before its FIFO.

.. list-table::
   :header-rows: 1

   * - Figure (testbench, two lanes)
     - 1.0.1 RTL (r40)
     - Lanes a beat apart (r41)
   * - ``lane_rate``, reference warp
     - 0.8063
     - 0.8768
   * - ``mirror_lane_rate``
     - 0.8720
     - 0.8883
   * - ``samples_per_cycle``, reference warp
     - 1.6126
     - 1.7536
   * - Cycles lost to bank conflicts, reference warp
     - 2,262
     - 635
   * - Synthesized cells
     - 70,009
     - 71,215
   * - C1 slack at placement, SS
     - 24.0 ps, 16 stages
     - 45.8 ps, 11 stages

Synthesized at two lanes, the frozen RTL comes close to the plan's table of runs r06
and r10 in every unit:

.. list-table::
   :header-rows: 1

   * - Unit, synthesized cells
     - Plan (r06, two lanes)
     - Frozen RTL (r44)
   * - Coordinate generator
     - 28,610
     - 29,648
   * - Tile cache
     - 14,913
     - 15,316
   * - Lanes, with their flag delay lines
     - 8,434
     - 9,472
   * - Pixel output
     - 753
     - 825
   * - Every other unit
     - 16,626
     - 16,946
   * - Total
     - 69,336
     - 72,207

Both warps cleared the aim of 0.84 with this fix alone, so the staging buffer's depth,
the words that a forced cycle writes and the release of the finished strip's rows were
left as they are. Forced fill cycles, now 5.4% of the reference warp, are the next fix
if more margin is wanted. At three lanes every beat matches, but the reference warp
still reaches only 0.7586, so three lanes remain outside the accepted range.

Outline and bumps
~~~~~~~~~~~~~~~~~

The two-lane netlist without the lane-skew change (70,009 cells, 10,194.7 um2 of
standard cells) fills the outline of 1.0.1 to 61.3% with the same 7,724.6 um2 of
macros, outside the 52% to 56% in which that outline could have been kept. Release 2.0
therefore has its own outline at 54%: the same 1.6:1 L with the north-east quarter cut
out, with packets on the notch's inner vertical edge, pixels on the south edge and AXI
on the west edge. ``scripts/outline.py size`` solves the core area for the height at
a width of 1.6 times the height, rounds both halves up to the 0.54 um grid, and keeps
the smallest of that L and its neighbours one grid step narrower or lower that still
holds the cells and macros at 54%. From the netlist with the lanes a beat apart
(commit a45cc8e, 10,371.5 um2 of cells) it gives a die of 275.40 x 171.72 um, whose
core that netlist fills to 53.9%. The frozen RTL adds a one-line fix that the
equivalence step asked for (commit 08d9f73), and synthesis then gives 986 more cells
(10,457.9 um2), which fill the same core to 54.2%. The script would now take the L one
grid step taller, at 53.8%. The outline was kept, because both lie within one grid
step of 54% and the layout and drop had been judged on it.

The bumps keep their 50 um checkerboard, VDD and VSS alternating, but their offset is
chosen with the outline. On the grid of 1.0.1 the arm's north edge would lie 44.6 um
beyond the last bump row, and lateral drop grows about with the square of that
distance. ``scripts/outline.py`` tries every offset on a 0.5 um step, keeps those that
leave no core edge more than 35 um from a bump row and a bump column of both nets, and
takes the one whose farthest core point lies nearest a bump of each net. The bumps then
sit at (18 + 50i, 11.5 + 50j) um, VDD where i + j is even. Eighteen of them feed the
core, every core edge lies within 22.2 um of a bump row and column of both nets (the
band's north edge under the notch), and every macro lies within 6.7 um of a bump. The
M8 and M9 straps and sign-off's feed points follow the same offset, and the floorplan
check compares the feed points with the floorplan's bump list.

Floorplan and timing
~~~~~~~~~~~~~~~~~~~~

The eight banks stay in one row along the top of the south band, flush with the east
edge from x = 74.7 um, so no bank pair lies in the arm and no select stage is needed at
its foot. The lanes are placed below the bank row, in the order of their pins, with
no placement guide or region. The placer puts lane 0's window register at about
x = 201 um and lane 1's at 237 um, east of the middle of the bank row at 174 um,
because the tile cache's select and issue logic takes the rows under the middle. Each
filter lies below and east of its window register, 80 to 100 um east of its pixel pins,
and the pixel output stands between the filters and the pins, so lane 1's output passes
over lane 0 (``doc/lanes.png``). Regions that put both window registers under the
middle of the bank row and each filter above its own pins pushed that logic aside: the
wires grew by 14%, the C3 read lost 28 ps and C1 64 ps (run r47), so they are not
used.

.. list-table::
   :header-rows: 1

   * - Path at SS, run r44
     - Synthesis (no wires, ideal clock)
     - Final layout (extracted, propagated clock)
   * - C1: lane pointer copy through the entry multiplexer, compare, bank OR, conflict
       and go to a register that the result holds
     - 168.5 ps, 10 cells, to the credit count
     - 105.5 ps, 12 cells, to a bank enable
   * - C3: bank clock through the read, bank and sample select to a window register
     - 149.8 ps, 12 cells after the macro
     - 52.7 ps, 11 cells after the macro

The final figures come from ``flow/report_review.tcl`` on the final database and its
SPEF. The synthesis figures come from a copy of that script, run by hand, without the
SPEF and the propagated clocks and with paths from registers only, on the floorplan's
database (the synthesized netlist with its scan flops, before placement).

Placed timing at SS, with scan flops, clock gates, OCV and uncertainty in, met the
period with 5.6 ps to spare on this outline (run r44), within the 5% that the plan allows, so no
long path needed an RTL change before the freeze.

RTL freeze
----------

Release 2.0
~~~~~~~~~~~

The RTL of release 2.0 is frozen with ``LANES`` = 2 as it stands for its first full
pass (run r44, commit 08d9f73). Later RTL changes need a reason from a report, a review
finding or a failing test. The outline that 54% starting utilization gives (standard
cells of the synthesized netlist, 10,457.9 um2, and the 13 macros, 7,724.6 um2, over
the L-shaped core, measured by the floorplan of run r44 as 54.2%) is fixed with it:

.. list-table::
   :header-rows: 1

   * - Item
     - Value (um)
   * - Die polygon
     - (0, 0), (275.4, 0), (275.4, 85.86), (137.7, 85.86), (137.7, 171.72),
       (0, 171.72)
   * - Core polygon
     - (2.16, 2.16), (273.24, 2.16), (273.24, 83.7), (135.54, 83.7),
       (135.54, 169.56), (2.16, 169.56)
   * - Bounding box
     - 275.4 x 171.72, 47,291.7 um2
   * - Die area
     - 35,468.8 um2
   * - Core area
     - 33,555.9 um2
   * - Bump centres
     - (18 + 50i, 11.5 + 50j), VDD where i + j is even

The specification's outline goal (``die_area_um2``) still holds the bounding box of the
one-lane outline, 41,363 um2, so it stands as an open item with the figure above until
the limits follow the new outline.

Release 2.1
~~~~~~~~~~~

Release 2.1 changes only the vertex table's macro clocks, as a functional ECO on the
routed layout of release 2.0, so that its placement, clock tree and routing are kept.
The RTL of release 2.0 stays frozen in ``rtl/``, and the change stands as a patch in
``eco/``. ``make eco-rtl`` applies it to a copy under ``build/eco/src`` and ``make
eco-synth`` synthesizes that copy as the equivalence reference of the ECO layout. The
layout stages (``flow/gate_eco``) start from the flow's routed database before fill,
which make rebuilds unchanged, and are described in *Mythen-GDC clock tree*, section
"Vertex table macro gates", at the tag ``v2.3``.

Release 2.2
~~~~~~~~~~~

Release 2.2 gives each port of the three two-port macros a clock gate of its own, as a
second functional ECO on the routed layout of release 2.1, so that the placement, clock
tree and routing of both earlier releases are kept. Its reason is the per-macro count of
run r57: at full load the ingress buffers were clocked in 132,176 cycles with both
enables low in 130,544, and the equation macro in 132,139 with both low in 70,607, at
2.96 mW a clock pin. The change stands as a second patch in ``eco/``. ``make ports-rtl``
applies the vertex table patch and then the two-port patch, in the order of
``eco/release_2.2.patches``, to a copy under ``build/ports/src``, and ``make
ports-synth`` synthesizes that copy as the reference of the release 2.2 layout. Release
2.1 applies its own list, which names the vertex table patch alone, so its reference and
layout are unchanged. The layout stages (``flow/port_eco``) start from release 2.1's
repair stage and are described in *Mythen-GDC clock tree*, section "Two-port macro port
gates", at the tag ``v2.3``.

The limits now add 1.87 mW to each two-port macro in sign-off's power and drop, so that
none counts less than the specification's 2.0 mW once its clocks are gated. Release 2.2's
full-load goal is at most 70.0 mW with that addition. The configurations of releases 2.0
and 2.1 stay in ``signoff/`` and are signed off at their tags, but with the addition
their power figures on the main line rise by 5.6 mW, so ``make signoff`` runs only that of
release 2.2.

The tile cache banks stay on their unit's root gate. They are clocked only while the
warp runs (run r57), so they draw no clock power at idle or fit-only. At full load their
enable is low in about 22% of clocked cycles, and the kit's macro view charges 2.69 pJ a
cycle on the clock pin whatever the enable, so port gates would lower the view's figure
by about 0.65 mW a bank (5.2 mW in all). A compiled SRAM of this size gates its own clock
with its chip enable, so on silicon the saving would be the 25 fF clock pin and the wire
to it, a few microwatts a bank. The bank gate job is therefore closed without a release.
The banks' read paths keep 78.7 to 117.0 ps at SS and their chip enables over 500 ps
(run r61).

Release 2.3
~~~~~~~~~~~

Release 2.3 adds spare cells for metal-only fixes, as a third ECO on the routed database
of release 2.2 before fill, with no RTL change. Clusters of spare gates, a spare scan flop
and, in every second cluster, a spare clock gate stand on a regular grid over the
standard-cell area, each input tied low through a tie cell of its cluster and each output
open. Only the new cells are legalized and only the tie nets are routed, with every wire of
release 2.2 held. *Mythen-GDC floorplan*, section "Spare cells", derives the grid and the
mix, and *Mythen-GDC integration notes* give the spare map and the rules of a metal-only
change. Release 2.3 has its own sign-off configuration, ``signoff/mythen_gdc_spares.toml``,
with the same limits and a ``[frozen]`` table against release 2.2 that keeps ports, pins,
pin order, outline, placement and netlist, with the spare prefix ``spare_`` as the only
exception.

Release 2.4
~~~~~~~~~~~

Release 2.4 mends six faults of the RTL that were seen at the ports of release 2.3: wrong
pixels when a ring slot was taken again while the fill of its previous row was still
outstanding, a hang after a warp of 32 strips, wrong pixels at the right edge of a source
whose width is not 192 plus a multiple of 12, a packet port held for good after a dropped
warp, a fabric reset that discarded the last beats of a warp without setting the error bit,
and a one-cycle dip of ``status_busy`` inside a packet. *Mythen-GDC warp path*, *control
and refill* and *lanes and pixel output* describe the mended logic, and *Mythen-GDC
verification* the tests that fail without each mend.

The mends add 64 pending flops and change the planner, the pixel walk, the coordinate
generator, the tile cache, the pixel output and the ingress, which is more than an ECO on
the routed database can carry. The RTL is therefore frozen again with the clock gates of
releases 2.1 and 2.2 taken into ``rtl/`` from their patches, and the layout is a new run of
the flow from synthesis with the same outline, scripts and settings. The spare cells of
release 2.3 are now a stage of the flow on its routed layout before fill (*Mythen-GDC
floorplan*, section "Spare cells"). The sign-off configuration,
``signoff/mythen_gdc_spares.toml``, keeps the frozen table of release 2.3, now against the
flow's routed layout before the spares. The stages and patches of the release 2.1 and 2.2
ECOs stay in ``flow/eco.mk``, ``flow/ports.mk``, ``flow/gate_eco``, ``flow/port_eco`` and
``eco/``, outside the build, and run as they are at the tag ``v2.3`` (commit 4447d23).

Release 1.0.1
~~~~~~~~~~~~~

The RTL of release 1.0.1 was frozen as it stood for the first whole sign-off run
(r20), with ``LANES`` = 1, and its outline stays buildable from its tag. The outline
that 54% starting utilization gave (standard cells of the synthesized netlist,
8,029.5 um2, and the 13 macros, 7,724.6 um2, over the L-shaped core, measured by
``scripts/check_utilization.py`` on the floorplan of run r10 as 53.89%) was fixed with
it:

.. list-table::
   :header-rows: 1

   * - Item
     - Value (um)
   * - Die polygon
     - (0, 0), (257.04, 0), (257.04, 80.46), (128.52, 80.46), (128.52, 160.92),
       (0, 160.92)
   * - Core polygon
     - (2.16, 2.16), (254.88, 2.16), (254.88, 78.30), (126.36, 78.30),
       (126.36, 158.76), (2.16, 158.76)
   * - Bounding box
     - 257.04 x 160.92, 41,362.9 um2
   * - Die area
     - 31,022.2 um2
   * - Core area
     - 29,235.2 um2

In each release both polygons are fixed settings of the floorplan (``DIE_AREA`` and
``CORE_AREA``), and the floorplan check fails on any other die.

A review finding after the freeze asked for the reads past the end of an array in the
row planner and the window select to be removed, so that the equivalence proof could
run without letting the netlist take any value where the reference holds an x. Both
reads had already gone with the narrower window select, before the freeze, so the
frozen RTL stands unchanged. The proof now runs in its strict form and passes on the
placed netlist, and the equivalence step refuses RTL that reads past an array.
