Mythen-GDC control and refill
=============================

This document describes the control units of Mythen-GDC as they are built: the
packet ingress (``gdc_ingress``), the vertex table (``gdc_vertex_table``), the refill
unit (``gdc_refill``) and the top level (``mythen_gdc``). What is seen at the ports
is specified in *Mythen-GDC interface*, and the internal interfaces in *Mythen-GDC
plan*, section "Internal interfaces". This document adds what those leave open.

Ingress
-------

Input buffer and ``pkt_ready``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Packet words enter a buffer of two words. ``pkt_ready`` comes straight from a
register and is 1 whenever the buffer will have a free word in the next cycle. The
buffer shifts, so the word at its head always comes from a register.

After a configuration or cell header is accepted, ``pkt_ready`` stays low until the
parser has taken that header. A header that is held for a swap (see "Mesh
bookkeeping") is therefore the last word accepted, and ``pkt_ready`` stays low until
the swap. Because ``pkt_ready`` is registered, the header itself is always accepted,
so you see ``pkt_ready`` fall in the cycle after the held header is transferred. The
parser spends one cycle more than its length on each packet, so a stream loses one
cycle a packet and up to two more after each configuration or cell header.

``pkt_ready`` is 0 while ``core_rst_n`` is low and rises at the first clock edge that
samples ``core_rst_n`` high.

Parser
~~~~~~

The parser takes one word a cycle from the head of the buffer. A header is checked
in the cycle after it reaches the head, and the checks are registered. The parser
acts on them in the next cycle at the earliest, so every packet costs one cycle more
than its length. Between the check and the action only ``cell_done`` and a warp
taken from the queue can change the state, and both only release a wait.

.. list-table::
   :header-rows: 1

   * - State
     - Function
   * - ``PARSE_HEADER``
     - Check the header at the head, wait while it must be held, then act on it
   * - ``PARSE_CELL``
     - Write each correspondence into the fill buffer at its number (0 to 15)
   * - ``PARSE_WARP``
     - Take words 1 and 2 of a warp packet into the free queue entry
   * - ``PARSE_SKIP``
     - Drop words until ``pkt_last``

A header waits in ``PARSE_HEADER`` while:

* it is a configuration or cell header and every cell of the mesh has been received,
  until ``swap_done``;
* it is a valid configuration that abandons a mesh and a received cell is still
  waiting for the fit or being fitted;
* it is a cell header and both correspondence buffers are full;
* it is a warp header and the warp queue holds two commands.

Each dropped packet raises one error event. A packet that is too short ends at its
``pkt_last`` and the next word is a header. A packet that is too long goes to
``PARSE_SKIP`` at the word where ``pkt_last`` was due.

Mesh bookkeeping
~~~~~~~~~~~~~~~~

A configuration packet loads the fit-side configuration (``cfg_cols_m1``,
``cfg_rows_m1``, ``cfg_log2``, ``cfg_huber``), the cell count
``(cols_m1+1)*(rows_m1+1)``, and clears the map of received cells. The configuration
stays loaded after the swap, so you can send the cells of a next mesh with the same
configuration without a new configuration packet.

.. list-table::
   :header-rows: 1

   * - Register
     - Width
     - Function
   * - Received map
     - 192
     - One bit for each cell received whole for the mesh being fitted
   * - Received count
     - 8
     - Number of bits set in the map
   * - ``mesh_complete``
     - 1
     - Every cell received and fitted: the count equals the cell count and both
       correspondence buffers are empty, so ``cell_done`` has been seen for every
       cell
   * - Front flag
     - 1
     - A warp without ``reuse`` has been taken by the warp side since reset

A cell is entered in the map, and offered to the fit, only when its last word has
arrived with ``pkt_last`` where its count puts it. A malformed cell leaves the map
unchanged, so you can send it again. A cell header is dropped when there is no
configuration, when its index is at or above the cell count, when its map bit is set,
or when its count is above 16.

``swap_done`` clears the map, the count and ``mesh_complete``.

A valid configuration packet abandons the current mesh only when at least one of its
cells has been received and not all of them have. It then waits until both buffers
are empty, pulses ``clear_back``, clears the map and raises an error event. A
configuration packet that arrives before any cell of the current mesh replaces the
configuration without an error.

Correspondence buffers
~~~~~~~~~~~~~~~~~~~~~~

Each of the two ``gdc_sram_2p64x64`` macros holds one cell at addresses 0 to 15.
Words are written as they arrive into the fill buffer. Received cells are offered to
the fit in arrival order: ``cell_valid`` is 1 while a buffer holds a cell, and
``cell_buffer``, ``cell_index`` and ``cell_count`` describe the oldest one.
``fit_read_data`` is the read port of the buffer named by ``cell_buffer`` at the
time of ``fit_read_enable``, one cycle later. The fill buffer is never the buffer
being read, so a macro is never read and written in one cycle.

Warp queue
~~~~~~~~~~

The queue holds two commands. A warp packet is assembled in the free entry as its
words arrive and counted only when its last word has passed these checks:

* ``pkt_last`` on word 2 and on no earlier word;
* ``src_width`` and ``src_height`` not zero;
* ``src_base`` and ``src_stride`` multiples of 16;
* for ``reuse``, the front flag set or a command without ``reuse`` ahead in the queue.

The coordinate generator checks the region against the mesh when it takes the
command, and drops it there. A command without ``reuse`` swaps its mesh in first,
also when its region fails, so its ``swap_done`` always releases a held header.
``warp_valid`` is 1 while the queue holds a command, and the ``warp_*`` outputs show
the oldest one.

Status
~~~~~~

Both status outputs come from registers.

.. list-table::
   :header-rows: 1

   * - Output
     - Set by
     - Cleared by
   * - ``status_busy``
     - A packet word transferred, a word in the input buffer, a packet whose last word
       has not been transferred, a cell in a buffer, a command in the queue, or the
       busy output of any other unit, each seen in the cycle before
     - None of these
   * - ``status_error``
     - An ingress error event or the error pulse of any other unit
     - A clear packet or ``core_rst_n``

When an error event and a clear packet meet in one cycle, the error wins. A complete
mesh that waits for its warp is not counted as busy.

Vertex table
------------

The table holds the vertex sums in two ``gdc_sram_sp256x64`` macros, x in bits 31:0
and y in bits 63:32 of word ``17*j + i``. One macro is the front table, read by the
coordinate generator, and the other is the back table, which takes additions.

Accumulation
~~~~~~~~~~~~

An addition is accepted with ``add_valid`` and ``add_ready`` and then takes three
cycles: read the back table, register the read word, and write the sum. ``add_ready``
is 1 only while no addition is in flight or in the write cycle of the previous one, so
every read sees the previous write to that vertex. Additions to one vertex may
therefore follow each other at the full rate of one every three cycles, and each
lands. ``add_idle`` is 1 when no accepted addition is in flight.

Front reads
~~~~~~~~~~~

``vertex_read_enable`` drives the front macro's enable in the same cycle, and
``vertex_read_x`` and ``vertex_read_y`` come from its output in the next cycle. A
front read never meets a back access because they use different macros.

Swap and clearing
~~~~~~~~~~~~~~~~~

``swap`` flips the tables at the clock edge that samples it. The new back table, and
the back table after ``clear_back`` or a core reset, is cleared by a sweep of 221
writes of zero (vertices 0 to 220). ``add_ready`` stays 0 until the sweep has ended.
The sweep is not counted in the table's busy output, so the block reads idle soon
after a reset. ``swap`` and ``clear_back`` must come with ``add_idle`` at 1, which an
assertion checks.

The back-side enables, write strobe and address are registered one cycle ahead, so
the macro inputs see only the choice between the back side and the front read. Every
macro enable is 0 in a cycle without an access.

Refill
------

The refill unit has a request FIFO from ``core_clk`` to ``fabric_clk`` and a data
FIFO back. Both FIFOs pass Gray-coded pointers through ``gdc_sync``.

.. list-table::
   :header-rows: 1

   * - FIFO
     - Entries
     - Entry
     - Written on
     - Read on
   * - Request
     - 4
     - Byte address bits 39:4 and ``fetch_length_m1``
     - ``core_clk``
     - ``fabric_clk``
   * - Data
     - 8
     - ``axi_rdata`` and one bit for a nonzero ``axi_rresp``
     - ``fabric_clk``
     - ``core_clk``

The entries are read across the clock domains with the pointer of the reading side.
An entry is stable for at least two cycles of the reading clock before that side sees
the pointer that covers it. The paths from the entry registers, and from every Gray
pointer register into its first synchronizer stage, must be held below one
``core_clk`` period.

Core side
~~~~~~~~~

``fetch_ready`` is 1 while the core side runs, ``refill_down`` is 0 and the request
FIFO has room. Beats leave the data FIFO through an output register, so
``fill_valid``, ``fill_data`` and ``fill_error`` come from registers. ``fill_valid``
is gated with ``refill_down``, so no beat is offered while it is 1. The unit's error
pulse follows each transferred beat with ``fill_error`` set by one cycle.

Fabric side
~~~~~~~~~~~

The fabric side takes one request from the FIFO into the address registers when
``axi_arvalid`` is 0, so a new request can be offered every second cycle. It counts
the beats still owed for accepted bursts and issues no request while 224 or more are
owed. ``axi_rready`` is 1 while the side is out of reset and the data FIFO has a free
entry, and always while it drains. ``axi_rlast`` and ``axi_rid`` are not used. A beat
that arrives with no beat owed is dropped.

``axi_arvalid`` is reset only by ``fabric_rst_n`` and cleared only by
``axi_arready``. ``axi_araddr`` and ``axi_arlen`` change only when a new request is
taken, so an offered request stays steady until it is accepted, also across a core
reset.

Reset handshake
~~~~~~~~~~~~~~~

Each side holds its FIFO pointers while the other side may still read them, and
clears them only after the other side has stopped looking. The handshake runs
between two small state machines.

.. list-table::
   :header-rows: 1

   * - Core state
     - Outputs
     - Leaves when
   * - Run
     - Request 0
     - ``core_rst_n`` is low or a fabric event is seen: to Request
   * - Request
     - Request 1. No fetch is taken and no beat offered
     - The fabric acknowledge is seen: to Wait
   * - Wait
     - Request 0. The core pointers are cleared
     - ``core_rst_n`` is high, the fabric hold has read 0 for two cycles and the
       fabric pointers read 0: to Run, or to Request when a fabric event is seen
       then

.. list-table::
   :header-rows: 1

   * - Fabric state
     - Outputs
     - Leaves when
   * - Run
     - Hold 0, acknowledge 0
     - ``fabric_rst_n`` is low (acknowledge 0, event 1) or the core request is seen
       (acknowledge 1): to Hold
   * - Hold
     - Hold 1. No request is issued. Owed beats are taken and dropped while
       ``fabric_rst_n`` is high. Once the acknowledge is 1 the fabric pointers are
       cleared
     - The acknowledge is 1, the core request reads 0, no beat is owed, no request
       is offered, and the core pointers read 0: to Run

The fabric event is set by ``fabric_rst_n`` and cleared when the core request is
seen, so even a one-cycle fabric reset is carried through. The core request is held
until it is acknowledged, so a one-cycle core reset is carried through too. A fabric
reset seen on the core side moves it to Request from any state.

``refill_down`` is 1 in Request and Wait and whenever the synchronized fabric reset or
the fabric event is seen. ``abort`` is 1 whenever the synchronized fabric reset or
the fabric event is seen. The synchronized ``fabric_rst_n`` rises on the core side
at the second ``core_clk`` edge after ``fabric_rst_n`` falls, so the pixel output can
stop within the specification's 3 cycles.

A request that the fabric side takes from the FIFO before it sees the core request
is still issued. This can happen up to three ``fabric_clk`` cycles and one
``core_clk`` cycle after ``core_rst_n`` falls. It is then drained like any other.

The state flops of the core side reach a known state only through a reset seen from
the fabric side, so you must assert ``fabric_rst_n`` with ``core_rst_n`` at power-up.

Clock gating
------------

Every unit holds its own root gate (``gdc_clock_gate``) with an enable flop on the
ungated clock. The flop's input is the reset, the unit's ``wake`` input or its own
next busy state. The busy state of the ingress includes a packet whose last word has
not been transferred, so its gate stays open from a header to the packet's last word.
A unit takes a handshake only while its enable flop is 1, so a request that wakes a
closed unit is taken one cycle later. The ingress keeps its
input buffer, parser check registers, ``pkt_ready`` and status on the ungated clock.
The vertex table keeps its table select and the clear request on the ungated clock,
because ``swap`` and ``clear_back`` are pulses, and clocks its macros from the
ungated clock, because front reads come without notice. The refill unit has one
root gate on each clock. Its handshake flops and synchronizers are ungated.

The top level wires the ``wake`` inputs as follows.

.. list-table::
   :header-rows: 1

   * - Unit
     - ``wake``
   * - Ingress
     - ``swap_done``
   * - Fit engine
     - ``cell_valid``
   * - Vertex table
     - ``add_valid``, ``vertex_read_enable``, ``swap`` or ``clear_back``
   * - Coordinate generator
     - ``warp_valid``
   * - Tile cache
     - Coordinate generator busy, ``alloc_valid``, ``request_valid`` or ``fill_valid``
   * - Refill (core side)
     - ``fetch_valid``, and inside the unit the synchronized non-empty data FIFO
   * - Lanes
     - Tile cache busy or ``window_valid``
   * - Beat flag delay line
     - Tile cache busy
   * - Pixel output
     - Busy of any lane

The lanes and the pixel output take ``window_valid`` and ``lane_valid`` without a
ready, so their gates must be open in the cycle of the first valid. The busy output
of the unit before them rises at least one cycle earlier and opens them in time.

Beat flags
~~~~~~~~~~

The tile cache presents ``beat_keep`` and ``beat_last`` with ``window_valid``, and
every lane gives ``lane_valid`` exactly 5 cycles later. The top level delays the flags
by 5 cycles in ``gdc_beat_delay``, which shifts every cycle as the lanes do, and
passes them to the pixel output as ``in_keep`` and ``in_last`` with
``in_valid = lane_valid`` of lane 0. An assertion checks that the delayed valid
equals every lane's ``lane_valid``.

The top level ORs the busy outputs of every unit into the ingress status, and the
error pulses of the fit engine, vertex table, coordinate generator, tile cache and
refill unit. The lanes have no error events. The abort of a running warp by a fabric
reset is reported by the coordinate generator. Beats that an abort drops after their
warp has finished there are reported by a top-level term, described in *Mythen-GDC
lanes and pixel output*, "Abort".

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Ingress and vertex table
     - Refill
   * - ``core_rst_n``
     - Input buffer, parser, map, configuration, buffers, queue and status are
       emptied. The front flag is cleared. The back table is swept to zero after the
       reset
     - The core side goes to Request at the first edge, or stays in Wait if it is
       there, and stays down until the fabric side has drained every accepted burst
       and left its hold
   * - ``fabric_rst_n``
     - Not affected
     - ``axi_arvalid``, ``axi_rready`` and the owed-beat count are cleared at the
       first edge. The core side sees the reset within two ``core_clk`` edges, drops
       any beat it holds, and stays down until both sides have left the handshake

After either reset the first fetch is taken only when ``refill_down`` is 0, and no
beat of a burst requested before the reset is delivered after ``refill_down`` rises.
