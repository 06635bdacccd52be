Mythen-GDC interface
====================

Mythen-GDC takes configuration and correspondence packets from the block-matching
engine, fits one homography per mesh cell, and resamples a source frame held in
system memory onto the output grid. This document gives everything that is seen at
the ports: the ports themselves, the packet formats, the arithmetic that decides every
output sample, the status bits, and the outcome wherever two requests meet on one
address or resource. The arithmetic of the fit itself is in *Mythen-GDC fit
arithmetic*, and the structure behind the ports is in *Mythen-GDC plan*.

Ports
-----

``LANES`` is the number of output samples per beat (1 or 2, built with 2).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 1.1 GHz
   * - ``core_rst_n``
     - in
     - 1
     - core_clk
     - Core reset, active low, synchronous, at least 4 cycles
   * - ``fabric_clk``
     - in
     - 1
     -
     - AXI clock, 800 MHz, asynchronous to ``core_clk``
   * - ``fabric_rst_n``
     - in
     - 1
     - fabric_clk
     - AXI port reset, active low, synchronous, at least 4 cycles and 5 ``core_clk``
       cycles
   * - ``scan_en``
     - in
     - 1
     - both
     - Scan shift enable, 0 in functional mode
   * - ``pkt_valid``, ``pkt_ready``
     - in, out
     - 1, 1
     - core_clk
     - Packet word handshake
   * - ``pkt_data``
     - in
     - 64
     - core_clk
     - Packet word
   * - ``pkt_last``
     - in
     - 1
     - core_clk
     - Last word of a packet
   * - ``pix_valid``, ``pix_ready``
     - out, in
     - 1, 1
     - core_clk
     - Pixel beat handshake
   * - ``pix_data``
     - out
     - 10 x LANES
     - core_clk
     - Lane ``l`` in bits ``10l+9:10l``, lane 0 leftmost
   * - ``pix_keep``
     - out
     - LANES
     - core_clk
     - Lanes that carry a sample
   * - ``pix_last``
     - out
     - 1
     - core_clk
     - Last beat of a strip row
   * - ``status_busy``
     - out
     - 1
     - core_clk
     - Work is queued or in progress
   * - ``status_error``
     - out
     - 1
     - core_clk
     - Sticky error, cleared by a clear packet or ``core_rst_n``
   * - ``axi_ar*``
     - out, in
     - see below
     - fabric_clk
     - AXI4 read address channel
   * - ``axi_r*``
     - in, out
     - see below
     - fabric_clk
     - AXI4 read data channel
   * - ``scan_in``, ``scan_out``
     - in, out
     - chains
     - both
     - Scan chains, added with scan insertion

Both streams follow the usual valid/ready rules: a transfer happens on a rising edge
of ``core_clk`` with valid and ready both high, and a source that raised valid keeps
valid and its data until the transfer. The one exception is the abort of a warp after
a fabric reset, described under Resets.

AXI4 read master
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Value
   * - ``axi_arid``, ``axi_rid``
     - 4
     - Always 0. ``axi_rid`` is not checked
   * - ``axi_araddr``
     - 40
     - Byte address, a multiple of 16
   * - ``axi_arlen``
     - 8
     - Beats minus one, 0 to 15
   * - ``axi_arsize``
     - 3
     - 4 (16 bytes a beat)
   * - ``axi_arburst``
     - 2
     - 1 (INCR)
   * - ``axi_rdata``
     - 128
     - Two source words, the lower address in bits 63:0
   * - ``axi_rresp``
     - 2
     - A nonzero response sets ``status_error``. The data is used as returned
   * - ``axi_rlast``
     - 1
     - Not used. The master counts beats itself

A burst never crosses a 4 KB boundary. Only reads are issued. Data returns in order
because one ID is used. ``axi_rready`` is high whenever the fabric side is out of
reset and has room for a beat, and ``axi_arvalid`` and ``axi_araddr`` hold steady from
the cycle that ``axi_arvalid`` rises until ``axi_arready`` is seen, even across a core
reset.

Packets
-------

A packet is a sequence of 64-bit words that ends with ``pkt_last``. The first word is
the header, and bits 63:60 of the header give its type.

.. list-table::
   :header-rows: 1

   * - Type
     - Name
     - Words
     - Function
   * - 1
     - Configuration
     - 1
     - Starts a new mesh and sets its size and Huber threshold
   * - 2
     - Cell
     - 1 + n
     - Carries the n correspondences of one cell, n from 0 to 16
   * - 3
     - Warp
     - 3
     - Warps one output region with the mesh of the last swap
   * - 4
     - Clear
     - 1
     - Clears ``status_error``

Any other type, or a packet whose ``pkt_last`` comes on another word than its type and
count give, is dropped whole and sets ``status_error``. The parser then waits for the
next ``pkt_last`` before it takes a new header.

Configuration packet
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:60
     - type
     - 1
   * - 59:56
     - ``cols_m1``
     - Mesh columns minus one, 0 to 15
   * - 55:52
     - ``rows_m1``
     - Mesh rows minus one, 0 to 11
   * - 51:48
     - ``cell_log2``
     - Cell size ``C = 2**cell_log2`` pixels, 4 to 8
   * - 47:32
     - ``huber``
     - Huber threshold in 1/16 pixel, unsigned
   * - 31:0
     -
     - Ignored

A ``rows_m1`` above 11 or a ``cell_log2`` outside 4 to 8 drops the packet and sets the
error bit. The mesh covers the output pixels ``0 <= x < (cols_m1+1)*C`` and
``0 <= y < (rows_m1+1)*C``. Cell ``(i, j)`` covers ``i*C <= x < (i+1)*C`` and
``j*C <= y < (j+1)*C``, and its linear index is ``j*(cols_m1+1) + i``.

Cell packet
~~~~~~~~~~~

The header holds the type in 63:60, the cell index in 59:52 and the count n in 51:47.
Bits 46:0 are ignored. Each of the n words that follow is one correspondence:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:48
     - ``x``
     - Output position within the cell, 1/16 pixel, unsigned, below ``16*C``
   * - 47:32
     - ``y``
     - As ``x``, vertically
   * - 31:16
     - ``dx``
     - Source position minus output position, 1/16 pixel, signed
   * - 15:0
     - ``dy``
     - As ``dx``, vertically

A correspondence says that output pixel ``(i*C + x/16, j*C + y/16)`` shows source
position ``(i*C + (x + dx)/16, j*C + (y + dy)/16)``. A cell packet with n above 16, an
index outside the configured mesh, an index already received for this mesh, or no
configuration before it is dropped and sets the error bit. An ``x`` or ``y`` at or
above ``16*C`` is taken modulo ``16*C``. Every cell of the mesh must be sent, even one
with no correspondences.

The fit gives each cell a homography, or falls back as follows, and sets the error
bit in each fallback:

* 1 to 3 correspondences: a translation by the mean displacement.
* No correspondence: zero displacement.
* A singular system: the translation by the mean displacement.

Warp packet
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
     - Meaning
   * - 0
     - 63:60
     - type
     - 3
   * - 0
     - 59
     - ``reuse``
     - 1: warp with the current front mesh, with no swap
   * - 0
     - 47:36
     - ``x0``
     - Output region left column
   * - 0
     - 35:24
     - ``y0``
     - Output region top row
   * - 0
     - 23:12
     - ``width_m1``
     - Region width minus one
   * - 0
     - 11:0
     - ``height_m1``
     - Region height minus one
   * - 1
     - 39:0
     - ``src_base``
     - Byte address of source sample (0, 0), a multiple of 16
   * - 2
     - 63:48
     - ``src_stride``
     - Bytes from one source row to the next, a multiple of 16
   * - 2
     - 28:16
     - ``src_width``
     - Source width in samples, 1 to 8191
   * - 2
     - 12:0
     - ``src_height``
     - Source height in rows, 1 to 8191

Bits not listed are ignored. A region that does not lie inside its mesh, a zero width
or height of the source, or a ``src_base`` or ``src_stride`` that is not a multiple of
16 drops the command and sets the error bit. Otherwise the command waits in a queue of
two. It starts once the warp engine is idle and, unless ``reuse`` is set, the back
mesh is complete. It then swaps the vertex tables and moves the back mesh's
configuration to the warp side, so a later configuration packet never changes a warp
in progress. A command without ``reuse`` whose region lies outside its mesh still
makes this swap before it is dropped, so the mesh no longer holds back the packet port
and a later ``reuse`` command can warp it. A ``reuse`` command with no front mesh is
dropped with the error bit. Send at most two warp packets ahead of the cells of the
mesh that the oldest one waits for.

Source image in memory
~~~~~~~~~~~~~~~~~~~~~~

Source row ``r`` starts at byte ``src_base + r*src_stride``. Each 64-bit word holds
six samples: sample ``6w + k`` of the row lies in bits ``10k+9:10k`` of word ``w``,
at byte ``8w`` from the row start, and bits 63:60 are ignored. A warp may read its
source after its last pixel beat, until it ends, so keep the source in memory until
``status_busy`` is 0 or the next warp's first beat.

Mesh life cycle
---------------

A configuration packet starts a mesh. Its cells may arrive in any order. Once every
cell of the configured mesh has been received, the mesh is closed: until a warp
without ``reuse`` has swapped it in (a warp whose region lies outside the mesh too), it
holds back the next configuration or cell packet
(its header word is taken, and ``pkt_ready`` then stays low until the swap). So send each mesh's warp packet before the
next mesh's packets. Warp packets are never held back this way. The mesh is complete
when the fit engine has also written the corner values of its last cell to the back
vertex table, and only a complete mesh can be swapped in.

A configuration packet that arrives while the previous mesh is open, with at least
one cell received and not all, abandons it: it waits until the fit engine has
finished the cell in progress, clears the back vertex table and the map of received
cells, and sets the error bit. A configuration packet with no cell received since
the last configuration or swap replaces that configuration without an error. The
fit-side configuration stays in place after a swap, so cells of a further mesh of
the same size need no new configuration packet.

Output order
------------

A warp covers the output region in vertical strips of 128 columns, from left to
right, and the last strip takes what remains. Within a strip the rows go from top to
bottom, and each row goes left to right in beats of ``LANES`` adjacent pixels. Lane
``l`` of a beat carries the pixel ``l`` columns right of lane 0. The last beat of a
strip row has ``pix_last`` set. Where the strip width is not a multiple of ``LANES``
that beat carries fewer pixels: ``pix_keep`` bit ``l`` is 1 for each lane that
carries one, and the data of the other lanes is 0. Every other beat has all
``pix_keep`` bits set.

Warp arithmetic
---------------

All arithmetic is on integers. ``>>`` is an arithmetic shift (a floor), and
``floor()`` rounds towards minus infinity.

Vertices
~~~~~~~~

The fit evaluates each cell's homography at its four corners as source positions in
1/256 pixel (signed 32-bit). Vertex ``(i, j)``, at output position ``(i*C, j*C)``,
is the sum of the evaluations of the cells that share it divided by their count
``n`` (1 at a mesh corner, 2 on a mesh edge, 4 inside)::

    V[i][j] = sum >> log2(n)

for the x and y coordinates alike. The sums are 32-bit two's complement values and
wrap.

Source position
~~~~~~~~~~~~~~~

For output pixel ``(x, y)`` in cell ``(i, j)``, with ``a = x - i*C`` and
``b = y - j*C``, each coordinate of the source position in 1/64 pixel is::

    num = (C-a)*(C-b)*V[i][j] + a*(C-b)*V[i+1][j] + (C-a)*b*V[i][j+1] + a*b*V[i+1][j+1]
    P   = (num + 2**(2*k+1)) >> (2*k+2)          with k = cell_log2

The sample column is ``X = Px >> 6`` and the horizontal phase is ``Px & 63``, and
likewise ``Y`` and the vertical phase from ``Py``.

Window taps
~~~~~~~~~~~

The window is four columns ``X-1`` to ``X+2`` and four rows ``Y-1`` to ``Y+2``. Each
tap column is clamped to ``0 .. src_width-1`` and each tap row to
``0 .. src_height-1``, so that positions outside the source repeat its edge samples.
The cache rules below may change tap rows further or zero a window row.

Filter
~~~~~~

The phase coefficients are Catmull-Rom weights in units of 1/256. For phase ``p``
(0 to 63) and ``f = p/64``, with exact rational arithmetic::

    w(-1) = (-f**3 + 2*f**2 - f) / 2
    w(0)  = (3*f**3 - 5*f**2 + 2) / 2
    w(1)  = (-3*f**3 + 4*f**2 + f) / 2
    w(2)  = (f**3 - f**2) / 2
    c(t)  = floor(256*w(t) + 1/2)   for t = -1, 1, 2
    c(0)  = 256 - c(-1) - c(1) - c(2)

With ``S[r][t]`` the sample of window row ``r`` and tap column ``t`` (0 to 3), the
horizontal phase ``ph`` and the vertical phase ``pv``::

    H[r] = sum over t of c_ph(t-1) * S[r][t]
    V    = sum over r of c_pv(r-1) * H[r]
    out  = min(max((V + 2**15) >> 16, 0), 1023)

Cache window rules
~~~~~~~~~~~~~~~~~~

The tile cache holds at most 64 source rows, each with 192 samples from its own base
column. The rules below decide which rows a window may use. They depend only on the
mesh, the region and the source size, never on timing, so every pixel is exact.

For each strip, the rows of the strip are taken in order. For output row ``y`` of the
strip, with tap rows and columns clamped to the source as above:

* ``top(y)`` and ``bottom(y)`` are the least first tap row and the greatest last tap
  row over the row's pixels, and ``left(y)`` the least first tap column.
* The release line is ``line(y) = max(line(y-1), top(y))``, and ``line = top`` for
  the strip's first row. Rows above the line are never used again in the strip.
* Every tap row below ``line(y)`` becomes ``line(y)``, and every tap row above
  ``line(y) + 59`` becomes ``line(y) + 59``. Either change sets the error bit.
* Source rows from ``max(high + 1, line(y))`` to ``min(bottom(y), line(y) + 59)``,
  where ``high`` is the greatest row taken so far in the strip, are taken now. Each
  gets the base column ``base = min(max(floor((left(y) - 24) / 12) * 12, 0), top_base)``
  with ``top_base = max(ceil((src_width - 192) / 12) * 12, 0)``, so that the last
  source column is always within reach. It holds source samples ``base`` to
  ``base + 191``.
* A window row with any tap column outside its source row's ``base .. base + 191`` is
  read as four zero samples and sets the error bit.

The windows of a strip stay within their rows' spans up to a horizontal scale of about
1.2 source samples a pixel, less with rotation. Beyond it the right part of every strip
reads zeros and sets the error bit.

Each source row taken is read from memory once per strip, as 32 words from sample
``base`` on: 16 beats, split in two bursts where they would cross 4 KB.

Status
------

``status_busy`` is 1 from the header of any packet until all work that it started
has finished: the fit of every received cell, and every queued and running warp with
its last pixel beat transferred. It is also 1 while the fabric side drains after a
core reset.

``status_error`` is sticky. It is set by any of the following and cleared by a clear
packet or ``core_rst_n``:

.. list-table::
   :header-rows: 1

   * - Cause
     - Effect
   * - Unknown packet type or wrong packet length
     - Packet dropped
   * - Configuration field out of range
     - Packet dropped
   * - Cell index out of range, duplicate, no configuration, or n above 16
     - Cell dropped
   * - Cell with 0 to 3 correspondences, or a singular fit
     - Fallback translation
   * - Configuration that abandons an incomplete mesh
     - Mesh discarded
   * - Warp region outside the mesh, bad source size, base or stride; ``reuse`` with
       no front mesh
     - Command dropped, after its swap where the region is outside and ``reuse`` is
       clear
   * - Window row clamped to the release line or to 60 rows, or outside its row's
       base column span
     - Pixel computed from the changed window
   * - Nonzero ``axi_rresp``
     - Data used as returned
   * - Fabric reset while a warp taken from the queue has a beat not yet transferred
     - Warp aborted

Contention
----------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Two lanes on different words of one cache bank
     - The lanes may run up to one beat apart. A lane of the older beat reads first,
       and of two lanes of one beat the lower reads first. The other waits one cycle.
       Lanes on the same word share one read. A lane whose ``pix_keep`` bit will be 0
       reads nothing and meets no other lane. Beats still leave whole and in order
   * - A fill write and a lane read on one bank
     - The lane reads. The fill writes that word in a later cycle, except in a forced
       cycle (four beats waiting), which writes the oldest waiting word of every bank
       and stalls the lanes
   * - Read and write of one address of a two-port macro in one cycle
     - Never happens. The schedules exclude it and a testbench assertion checks it
   * - Neighbouring cells adding to one vertex
     - The additions are applied in cell order, and every addition lands. The sum
       does not depend on the order
   * - Warp packet while a warp is running
     - Queued, up to two; the parser waits while the queue is full
   * - Configuration or cell packet while a complete mesh waits for its swap
     - Held until the swap
   * - Configuration packet while a mesh is incomplete
     - The mesh is abandoned, as above
   * - Fit of the next mesh during a warp
     - Independent: the fit adds into the back table, the warp reads the front table
   * - Swap
     - Only between warps; the queued warp packet performs it

Resets
------

Each clock domain has its own active-low reset, synchronous to its clock and at least
4 cycles long. ``fabric_rst_n`` must also stay low for at least 5 ``core_clk`` cycles.
The effects of a reset below may begin at the first rising edge that samples it low
and hold from the second, because the first edge opens the root clock gates. Either reset reaches the other domain through a synchronizer. At power-up
both resets must be low together for at least 4 cycles of the slower clock, so that
both sides of the refill FIFOs start from a known state.

.. list-table::
   :header-rows: 1

   * - Reset
     - While low
     - After it ends
   * - ``core_rst_n``
     - ``pkt_ready``, ``pix_valid``, ``status_error`` are 0 and ``status_busy`` is 0.
       The fabric side holds ``axi_rready`` high to drain every outstanding burst,
       finishes the address handshake of a request already offered, and issues no new
       request later than 3 ``fabric_clk`` cycles and 1 ``core_clk`` cycle after
       ``core_rst_n`` falls, the time that the reset takes to cross
     - Packets are accepted from the first cycle after the end, while the fabric side
       finishes draining; a warp waits for the drain. The mesh state, both vertex
       tables and the queue are empty
   * - ``fabric_rst_n``
     - ``axi_arvalid`` and ``axi_rready`` are 0. A fabric reset aborts every warp taken
       from the queue whose last beat has not been transferred, and sets the error bit.
       ``pix_valid`` carries no beat of such a warp from 3 ``core_clk`` cycles after
       ``fabric_rst_n`` falls. Commands still in the queue run after it. The fit and
       the packet port carry on
     - The warp engine returns to idle once both sides of the refill FIFOs are out of
       reset, and the next queued warp starts then. No beat of a burst requested
       before the reset is used after it
