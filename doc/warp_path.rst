Mythen-GDC warp path
====================

The warp path turns the front vertex table into windows of source samples for the
bicubic lanes. It is built from two units. The coordinate generator
(``gdc_coord_gen``) runs the warp command, walks the output region, plans which
source rows the cache holds, and computes for every lane the bank addresses of its
4x4 window. The tile cache (``gdc_tile_cache``) holds the source rows in eight
256x64 banks, fetches them through the refill unit, checks each beat for lane
conflicts and missing rows, reads the banks and hands one window per lane to the
lanes. Every sample that leaves follows *Mythen-GDC interface*, sections "Warp
arithmetic" and "Cache window rules", whatever the memory latency, back-pressure or
conflicts. The timing of a warp changes only how fast it runs.

This document describes both units as built. The ports and packets are specified in
*Mythen-GDC interface* and the unit conventions in *Mythen-GDC plan*.

Data flow
---------

A warp runs through five steps, each one a pipeline of its own, joined by small
queues:

#. The mesh pass reads vertex sums from the front table and computes, for one
   output row of one strip, the numerator of the source position at both ends of
   every cell segment of the row (``num`` of "Source position", x and y).
#. The row planner takes these end points up to four output rows ahead of the
   lanes, finds the row footprint, advances the release line, allocates source rows to
   ring slots and requests their fetches.
#. The pixel walk steps every lane along its segments, one pixel a cycle, adding
   a per-lane step within a cell and loading new cell parameters where the lane
   crosses into the next cell.
#. The window address stages round each lane's position, clamp the tap rows and
   columns, look up the base column of each tap row's slot and form the eight bank
   addresses of the lane (stage C0).
#. The tile cache issues the beat to the banks once no lane conflicts and every
   row is present (C1), reads the banks (C2) and selects the samples into the
   window registers (C3).

Pipeline
--------

The table gives every register stage from the vertex read to the window register.
Stages W0 to W5 advance together on one enable, ``request_ready`` from the tile
cache, which depends on registers only.

.. list-table::
   :header-rows: 1

   * - Stage
     - Unit
     - Work
   * - M0 to M8
     - coordinate generator
     - Vertex reads, mean shift, edge values and cell numerators (see Mesh pass)
   * - W0
     - coordinate generator
     - Pixel walk: segment choice of each lane, keep bits, last beat, release line
   * - W1
     - coordinate generator
     - Per-lane numerators
   * - W2
     - coordinate generator
     - Rounding to 1/64 sample (``P``)
   * - W3
     - coordinate generator
     - Saturation, tap rows clamped to the source and the release line, tap columns
       clamped to the source
   * - W4
     - coordinate generator
     - First word and sample of the tap columns, base columns of the four slots
   * - W5 (C0 input)
     - coordinate generator
     - Span check, bank address and use bit of every bank, slots that must be valid
   * - C0
     - tile cache
     - Three-entry beat queue, row miss flag of each entry and lane
   * - C1
     - tile cache
     - Lane order, conflict, miss, credit and forced fill check, issue of the lanes
       that go, fill word selection, bank address multiplexer
   * - C2
     - tile cache
     - Bank enable, write and address registers drive the macros
   * - C3
     - tile cache
     - Macro read, bank rotation, row and tap select, window register
   * - C4 to C7
     - lane
     - Filter, as planned

C1 is the stage that sets the clock. Its inputs are the registered bank addresses
and use bits of the queue entries, each lane's one-hot entry pointer, the registered
miss flags, the registered forced flag and the credit count. The pointer is kept in
three equal copies (one for each half of the banks and one for the miss flags and C2
fields), so that each copy drives few loads. The path, counted in gate stages, is:

.. list-table::
   :header-rows: 1

   * - Step
     - Stages
   * - Entry multiplexer of each lane (three entries, one-hot select from a register)
     - 1
   * - Address compare, XOR and 8-bit OR
     - 3
   * - AND with both use bits, OR over the eight banks
     - 2
   * - OR over the lanes that go first, AND with the lane's own ready bit
     - 2
   * - Bank read enable, or beat done and the queue pointer
     - 1 to 2
   * - Fan-out to the queue pointer, lane pointers, credit count, bank enables and
       read flags
     - 1 to 2

That is about 11 gate stages of logic and the fan-out. The queue count and the credit
count are both formed ahead of the C1 result for either outcome, which then only
selects one, so no adder follows the OR tree. The bank address registers take their
select from registers only. The stall does not hold the
W stages: they stop only on ``request_ready``, which is taken from the queue count
register, so the C1 result reaches a few dozen flops instead of every C0 register.
No stall signal drives a clock gate.

Mesh pass
---------

For output row ``y`` in cell row ``j`` with ``b = y - j*C``, the edge value of
vertex column ``i`` is ``E_i = C*V[i][j] + b*(V[i][j+1] - V[i][j])``. Along the row
inside cell ``i`` the numerator is linear in ``a``::

    num(a) = C*E_i + a*(E_{i+1} - E_i)

The pass reads the two vertex sums of each vertex column of the strip, left to
right, and emits one segment for each cell: ``num`` at its first and last pixel,
the step ``D = E_{i+1} - E_i``, and the segment's first and last pixel relative to
the strip. Each sum is shifted right by the number of sharing cells (``V = sum >>
log2(n)``) as it arrives. The numerator keeps its full 48 bits, so positions are
exact for any 32-bit vertex.

A column takes two reads, so it takes two cycles, and new columns start on even
cycles only. One 41 x 8 bit multiplier per coordinate serves the column: the edge
product ``b*(V1 - V0)`` three cycles after the first read (an odd cycle) and the
cell product six cycles after it (an even cycle). Only the first segment of a strip
row needs a product at its start, and only the last needs one at its end. Middle
segments end at ``C*E_i + (C-1)*D``, which is a shift and a subtraction. A strip row
that lies inside one cell needs both products. The pass then skips the next column
slot and takes the second product two cycles later, in the cell slot that the
skipped column leaves free. An assertion checks that the multiplier never gets two
products in one cycle.

Two passes share the vertex port: the lane pass, whose segments go to the pixel
walk, and the planner pass, whose segments go to the row planner. Both walk the
same strips and rows in output order. A lane column is issued only while the
segment queue of the walk (4 entries) has room for it and for every segment in
flight, and a planner row is started only while the planner's footprint queue
(2 entries) has room. Lane columns go first. On the reference warp (four 32-pixel
cells per strip row) a row costs 20 cycles of vertex reads for both passes, against
64 cycles of pixels at two lanes. Regions with 16-pixel cells need 40 cycles per row.

Row planner
-----------

The planner rounds each segment end to a sample position, ``X = (num +
2**(2k+1)) >> (2k+8)`` and likewise ``Y``, one end point per cycle. Because the
rounded position is monotonic along a segment, the extremes of a row lie at the
segment ends. At the end of the row it clamps ``min(Y) - 1``, ``max(Y) + 2`` and
``min(X) - 1`` to the source, which gives ``top``, ``bottom`` and ``left``.

For each footprint the planner then works through these steps in order:

#. The release line becomes ``max(line, top)``, or ``top`` on the strip's first row.
#. The rows from the old line up to the new line (and no further than the highest
   row taken) are queued for release. On a strip's first row the whole ring of the
   previous strip is queued, from its last line to its highest row.
#. The rows from ``max(high + 1, line)`` to ``min(bottom, line + 59)`` are taken in
   order (from ``line`` on a strip's first row). Each waits until its slot
   ``r mod 64`` is free, gets the base ``min(floor(max(left - 24, 0) / 12),
   ceil(max(src_width - 192, 0) / 12))`` in units of 12 samples, and is sent to the tile cache with its byte
   address ``src_base + r*src_stride + 16*base``. The product ``r*src_stride`` is
   formed one bit a cycle when a row does not follow the previous one, and by adding
   the stride otherwise.
#. The release line is queued for the pixel walk (4 rows deep).

This is exactly the rule of "Cache window rules". The rows of the ring are always
``[line, high]`` with ``high <= line + 59``, so no two of them share a slot.

Slot release
~~~~~~~~~~~~

A slot keeps its row until every beat that may read the row has been issued.
The planner marks a slot occupied when it allocates it. The release queued with
output row ``n`` is carried out only after the tile cache has issued the last beat
of output row ``n - 1`` (the ``row_done`` pulse), one row a cycle. An allocation
waits for its slot to be free. The fill of a new row can therefore never overwrite
a row that a beat in flight still needs, and the next strip's first rows go into
the slots freed during the current strip's last rows without waiting for the strip
to end. The release queue holds 4 rows, and ``row_done`` pulses that arrive
before their release is queued are counted.

No beat waits for a row that only zeroed windows touch, so its slot can be released
while its fill is still outstanding. The tile cache therefore keeps a
pending bit per slot (``row_pending``), set at the allocation and cleared when the
row becomes valid, and an allocation also waits while the bit of its slot is set.
Otherwise the old fill would mark the new row valid before the new row has arrived.

Pixel walk
----------

Each lane holds its current numerator pair and its step ``LANES*D``. The walk first
chooses, for each lane, the segment of its pixel (W0), and forms the numerators from
that choice in the next cycle (W1), so the segment compare and the 48-bit add lie in
different cycles. Segments that the choice in W0 has popped stay reserved until W1 has
read them. In every beat,
lane ``l`` takes pixel ``x + l`` of the strip row. If the pixel is still in the
lane's segment, the lane adds its step. Otherwise it loads the next segment that
holds the pixel, ``num = start + (pixel - first)*D``, where the offset is below
``LANES``. Lanes therefore carry their own cell parameters and a beat may span two
cells. A beat at the start of a row takes the next release line from the planner.
Segments leave the queue when no lane needs them any more, and all segments of a row
leave with its last beat. Lanes past the end of a strip row carry ``keep = 0``.

Window address
--------------

W2 rounds both coordinates, ``P = (num + 2**(2k+1)) >> (2k+2)``. W3 saturates
``X = Px >> 6`` and ``Y = Py >> 6`` to -4 .. 8196, which changes no clamped tap,
and clamps the four tap rows to the source and then to ``line .. line + 59``. A
changed tap row raises the error pulse. The tap columns are clamped to the source.
Tap rows and columns are both consecutive or repeated, so W3 keeps only the first
tap row and column and the distance of the others from them (0 to 3).

W4 divides the first tap column by 6 (a multiply by 10923 and a shift) into word
``w0`` and sample ``s0``. Tap ``t`` is sample ``s0 + d_t`` of the twelve samples of
words ``w0`` and ``w0 + 1``, and the second word is needed when ``s0 + d_3`` is 6 or
more. The bases of the four slots ``q0 .. q0 + 3`` are read as two groups of four
from the base table.

W5 checks each window row against its row's span: the row is zero when ``w0`` lies
below the base word or the last word lies above base word + 31. A zero row reads no
bank and raises the error pulse. For the other rows, word ``w`` of slot ``q`` is in
bank ``(2q + w) mod 8`` at address ``4q + ((w - 2*base) >> 3)``, as in *Mythen-GDC
plan*, "Tile cache organization". The eight words of a window lie in eight
different banks. Rows repeated by a clamp read the same words. A lane with
``keep = 0`` reads nothing and gets four zero rows.

Tile cache
----------

Issue
~~~~~

The tile cache keeps up to three beats in its C0 queue. ``request_ready`` is taken
from the queue count register, so a beat is accepted only while fewer than three are
held. The miss flag of each entry and lane is recomputed every cycle from the
registered row valid bits, so a row that becomes valid is seen one cycle later.

The lanes read their windows independently, up to one beat apart. Each lane has a
registered pointer to the entry that it reads next, which is the oldest beat (the
head) or the beat behind it. A lane may read in C1 when its entry is held, none of
its own rows misses, the cycle is not a forced fill cycle, and either its beat has
already taken its credit or a credit is left. The lanes that may read are ordered
by age: every lane of the head beat comes before every lane of the second beat, and
within a beat the lower lane comes first. A lane reads unless an earlier lane that
may read uses one of its banks at another address. Lanes that read one word share
the read. A lane on the second beat may read only while every lane of the head beat
can, so a lane never runs two beats ahead and never passes its own earlier window.
While it waits for the head beat, its banks are not reserved, because the fill may
need them to complete a row that the head beat misses.

A beat leaves C1 in the cycle in which its last lane reads. The queue then moves on,
a lane that read the second beat in that cycle points at the new second beat, and
every other lane points at the new head. A miss or a missing credit of the second
beat holds only the lane that reads it. Holding the head beat's lanes as well could
deadlock, because the head beat's ``row_done`` may be what frees the slot of the
row that the second beat misses.

A lane with ``keep = 0`` has no use bits and no needed rows, as the window address
stage leaves them. It reads no bank, takes no part in the conflict check and moves
on as soon as its entry is held. It still delivers a window of zeros with its beat,
so every lane delivers exactly one window for every beat.

A bank's address register takes the address of the earliest lane that may read the
bank, and the fill address otherwise. The enable of a bank is set only for the lanes
that read it and the fill word written to it in that cycle. An assertion checks the
enable of every bank against these users, and another checks that no bank is read
and written in one cycle.

The window registers are loaded per lane in C3. Word ``2d + c`` of the bank data,
rotated by ``(2*q0 + w0) mod 8``, is word ``c`` of slot ``q0 + d``. Each window row
takes its two words from the rotated set, picks the four samples from ``s0`` on, and
repeats the clamped taps by ``d_t``.

The C2 copies of the select fields are loaded in every cycle from each lane's entry,
and the bank address registers are loaded under an enable taken from registers only.
No register group therefore has an enable that depends on the C1 result, and
synthesis cannot turn the stall into a clock gate enable. The queue pointer, the lane
pointers, the C2 read flags and the credit count are the only flops that the C1
result holds.

Tile cache outputs
~~~~~~~~~~~~~~~~~~

Every output below is a register, except that ``window_valid`` is masked by
``abort`` and ``refill_down``, so that no window reaches the lanes in the cycle in
which an abort arrives. Lane ``l`` reads in C1 in cycle ``n`` and its window is valid
in cycle ``n + 3``. The lanes of one beat can be valid in different cycles, but each
lane delivers its windows in beat order, one window for every beat, and a lane is
never more than one beat ahead of another.

.. list-table::
   :header-rows: 1

   * - Output
     - Width
     - Function
   * - ``window_valid``
     - LANES
     - Bit ``l``: the window of lane ``l`` for its next beat, valid in this cycle only
   * - ``window``
     - 160 x LANES
     - ``S[r][t]`` of lane ``l`` in bits ``160l + 10(4r+t)`` up, held until the lane's
       next window. All zero for a lane with ``keep = 0``
   * - ``phase_h``, ``phase_v``
     - 6 x LANES each
     - Filter phases of each lane's window, held likewise. Arbitrary for a lane with
       ``keep = 0``
   * - ``beat_keep``
     - LANES
     - Bit ``l``: lane ``l`` of this beat carries a pixel (``pix_keep``)
   * - ``beat_last``
     - LANES
     - Bit ``l``: this beat is the last of its strip row (``pix_last``). Every lane of
       one beat carries the same value

The pixel output must therefore collect the samples of each beat from all lanes
before the beat enters its FIFO. It holds one sample per lane for this, since a lane
is at most one beat ahead.

Fill
~~~~

An allocation clears the slot's valid bit and waits in a one-row holding register
until the request can be sent. The row is requested as one burst of 16 beats, or as
two bursts where it crosses a 4 KB boundary. Up to 8 rows are outstanding. Returned
beats go into a staging buffer of four beats, in order, where each beat's words are
destined for banks ``(2q + 2*base + 2j) mod 8`` and the next one, at address
``4q + (j >> 2)`` for beat ``j`` of the row.

In every cycle, each bank that no lane may read in that cycle takes the oldest
waiting word destined for it. The banks that the lanes may read are known from
registers. The banks of a lane whose rows miss are free for the fill, and
so are those of a lane on the second beat while a lane of the head beat cannot read,
so a missing row can always be completed. When each of the four entries holds a
waiting word, the next cycle is a forced cycle: the lanes are held and every bank
writes its oldest waiting word. A bank is never written twice in one cycle. An entry is freed
one cycle after its last word was chosen, because its data drives the bank's write
port during C2. Words written are counted per row (two counters, since the four
entries span at most two rows), and a row becomes valid when all 32 words are
written.

Ring and fill state
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - State
     - Unit
     - Size
     - Cleared at
   * - Slot occupied bits
     - coordinate generator
     - 64
     - warp start, abort
   * - Slot base table (units of 12 samples)
     - coordinate generator
     - 64 x 10
     - written at allocation
   * - Release queue, release line queue
     - coordinate generator
     - 4 each
     - warp start, abort
   * - Row valid bits
     - tile cache
     - 64
     - warp start, abort, allocation of the slot
   * - Row pending bits
     - tile cache
     - 64
     - warp start, abort, row valid
   * - Holding register, outstanding rows
     - tile cache
     - 1, 8
     - warp start, abort
   * - Staging buffer and word counters
     - tile cache
     - 4 beats, 2
     - warp start, abort

Interface between the units
---------------------------

All signals run on ``core_clk``. A valid/ready pair follows the rules of the ports.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Width
     - Function
   * - ``alloc_valid``, ``alloc_ready``
     - coord_gen, cache
     - 1, 1
     - One source row to fetch
   * - ``alloc_slot``
     - coord_gen
     - 6
     - Ring slot, ``row mod 64``
   * - ``alloc_address``
     - coord_gen
     - 40
     - Byte address of the row's base word, a multiple of 16
   * - ``alloc_rotation``
     - coord_gen
     - 2
     - Base in units of 12 samples, mod 4
   * - ``ring_clear``
     - coord_gen
     - 1
     - One-cycle pulse at warp start and at abort: clear all ring and fill state
   * - ``request_valid``, ``request_ready``
     - coord_gen, cache
     - 1, 1
     - One beat. ``request_ready`` is taken from registers of the cache
   * - ``request_last``
     - coord_gen
     - 1
     - Last beat of a strip row
   * - ``request_address``
     - coord_gen
     - 8 x 8 per lane
     - Address of each bank
   * - ``request_use``
     - coord_gen
     - 8 per lane
     - Banks that the lane reads
   * - ``request_slot``, ``request_need``
     - coord_gen
     - 6, 4 per lane
     - First slot of the window and which of the four slots from it must be valid
   * - ``request_rotation``
     - coord_gen
     - 3 per lane
     - ``(2*q0 + w0) mod 8``
   * - ``request_row_select``
     - coord_gen
     - 3 x 2 per lane
     - Slot distance of window rows 1 to 3 from row 0
   * - ``request_sample``
     - coord_gen
     - 3 per lane
     - Sample of the first tap column within word ``w0``
   * - ``request_column_select``
     - coord_gen
     - 3 x 2 per lane
     - Distance of tap columns 1 to 3 from tap column 0 (0 to 3)
   * - ``request_zero``
     - coord_gen
     - 4 per lane
     - Window rows read as zero
   * - ``request_phase_h``, ``request_phase_v``
     - coord_gen
     - 6, 6 per lane
     - Filter phases
   * - ``request_keep``
     - coord_gen
     - 1 per lane
     - Lane carries a pixel
   * - ``row_done``
     - cache
     - 1
     - One-cycle pulse: the last beat of a strip row has issued all its reads
   * - ``cache_idle``
     - cache
     - 1
     - No beat, fetch or fill is held in the cache
   * - ``row_pending``
     - cache
     - 64
     - Slots whose fill has been allocated and whose row is not yet valid

Ports
-----

Both modules take ``LANES`` (1 to 3, default 2). The tile cache also takes
``OUT_DEPTH`` (default 16), which must equal the depth of the output FIFO. Vectors
with one field per lane carry lane 0 in the low bits.

.. list-table:: ``gdc_coord_gen``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``, ``scan_en``, ``wake``
     - in
     - 1 each
     - As in *Mythen-GDC plan*, "Internal interfaces"
   * - ``busy``, ``error``
     - out
     - 1 each
     - Warp in progress or aborting; one-cycle error pulse
   * - ``vertex_read_enable``, ``vertex_read_index``
     - out
     - 1, 8
     - Front table read
   * - ``vertex_read_x``, ``vertex_read_y``
     - in
     - 32, 32
     - Vertex sums, one cycle after the enable
   * - ``swap``, ``swap_done``
     - out
     - 1, 1
     - Same pulse, when a command without ``reuse`` is taken
   * - ``warp_valid``, ``warp_ready``
     - in, out
     - 1, 1
     - Head of the warp queue
   * - ``warp_reuse``, ``warp_x0``, ``warp_y0``, ``warp_width_m1``,
       ``warp_height_m1``
     - in
     - 1, 12, 12, 12, 12
     - Command fields
   * - ``warp_src_base``, ``warp_src_stride``, ``warp_src_width``,
       ``warp_src_height``
     - in
     - 40, 16, 13, 13
     - Command fields
   * - ``mesh_complete``, ``cfg_cols_m1``, ``cfg_rows_m1``, ``cfg_log2``
     - in
     - 1, 4, 4, 4
     - Back mesh state and fit-side configuration
   * - ``refill_down``, ``abort``
     - in
     - 1, 1
     - From the refill unit
   * - ``alloc_*``, ``ring_clear``, ``request_*``, ``row_done``, ``cache_idle``,
       ``row_pending``
     - 
     - 
     - To and from the tile cache, see above

.. list-table:: ``gdc_tile_cache``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``, ``scan_en``, ``wake``
     - in
     - 1 each
     - As in *Mythen-GDC plan*, "Internal interfaces"
   * - ``busy``, ``error``
     - out
     - 1 each
     - Beats, fetches or credits outstanding; pulse for a beat with ``fill_error``
   * - ``alloc_*``, ``ring_clear``, ``request_*``, ``row_done``, ``cache_idle``,
       ``row_pending``
     - 
     - 
     - To and from the coordinate generator, see above
   * - ``fetch_valid``, ``fetch_ready``, ``fetch_address``, ``fetch_length_m1``
     - out, in, out, out
     - 1, 1, 40, 4
     - Burst requests
   * - ``fill_valid``, ``fill_ready``, ``fill_data``, ``fill_error``
     - in, out, in, in
     - 1, 1, 128, 1
     - Returned beats
   * - ``refill_down``, ``abort``
     - in
     - 1, 1
     - From the refill unit
   * - ``window_valid``
     - out
     - 1
     - One beat of windows
   * - ``window``
     - out
     - 160 x LANES
     - ``S[r][t]`` of lane ``l`` in bits ``160l + 10(4r+t)`` up
   * - ``phase_h``, ``phase_v``
     - out
     - 6 x LANES each
     - Filter phases
   * - ``beat_keep``, ``beat_last``
     - out
     - LANES, 1
     - As ``pix_keep`` and ``pix_last``
   * - ``credit``
     - in
     - 1
     - One pulse for each beat that leaves the output FIFO
   * - ``abort_owed_one``, ``abort_owed_more``
     - out
     - 1, 1
     - One-cycle pulse after the first cycle of ``abort``: one beat, or more than one,
       had its credit taken and not returned

Warp start
----------

A command is taken when the coordinate generator is idle, ``refill_down`` and
``abort`` are low and its root clock gate is open. The region check is registered,
so a command is taken at the earliest in the second cycle that ``warp_valid`` is
seen. A command with ``reuse`` is
checked against the warp-side mesh. It is dropped with an error pulse when no mesh
has been swapped in yet. A command without ``reuse`` waits for ``mesh_complete`` and
is then checked against ``cfg_*``. Checking means that the region lies inside the
mesh, ``x0 + width_m1 < (cols_m1 + 1) << log2`` and likewise for rows. A command
raises ``warp_ready``, and without ``reuse`` also ``swap`` and ``swap_done``, in the
same cycle, and the warp-side configuration then takes ``cfg_*`` whether or not the
region passed. A command that fails is dropped with an error pulse, so a failed
command without ``reuse`` leaves its mesh swapped in and a failed ``reuse`` command
changes no table. The source size, base and
stride are checked by the ingress unit. The coordinate generator then clears the
ring for one cycle and starts the passes in the next.

The warp ends when every row has been planned and walked, the W stages are empty and
the tile cache reports ``cache_idle``, so no fetch of the warp is still outstanding.

Credits and abort
-----------------

The tile cache counts credits for the output FIFO. The count starts at
``OUT_DEPTH``, falls by one when the first lane of a beat reads and rises by one
with each ``credit`` pulse. A lane that would be the first of its beat to read waits
in C1 while the count is zero, and the other lanes of a beat that has its credit
never wait for one. Because a beat takes its credit only when it starts, the beats in
the W stages and the C0 queue hold no credit, and a sample held in the pixel output
for a slower lane belongs to a beat that has one.

An abort (``abort`` or ``refill_down`` while a warp runs) raises one error pulse and
clears, in the same cycle, the W stages, the passes, the planner, the C0 queue with
its third entry and the lane pointers, C2, C3, ``window_valid`` and all fill state. While ``abort`` or ``refill_down`` is
high the credit count is held at ``OUT_DEPTH`` and ``credit`` pulses are ignored. So
that no credit is lost or counted twice, the pixel output must flush its FIFO on
abort together with any sample that it holds for a beat not yet complete, must drop
every lane result that arrives while ``abort`` or ``refill_down`` is high, and must send a ``credit`` pulse only for a beat that left through ``pix_valid``
and ``pix_ready``. Once both are low again the FIFO is empty, no beat is in flight,
and the count equals the FIFO's free entries. The coordinate generator returns to
idle when ``refill_down`` and ``abort`` are low, and a queued command can start in
the next cycle.

Clock gating
------------

Each unit has its root gate, ``gdc_clock_gate``, whose enable comes from a flop on
the ungated clock. In the coordinate generator the flop takes ``~rst_n | wake |
busy_next``, where ``busy_next`` includes a pending error pulse. In the tile cache it
takes ``~rst_n | wake | busy``, and ``busy`` includes any credit not yet returned, so
the count sees every ``credit`` pulse. The tile cache takes no request and no
allocation while its gate is closed, and the coordinate generator takes no command.
For the tile cache, ``wake`` must be high whenever the coordinate generator is busy.
For the coordinate generator, ``wake`` is the registered ``warp_valid``. All register
loads below the root gates are written as plain enables, so that synthesis can infer
the leaf gates.

Verification and figures
------------------------

The warp path unit testbench (*Mythen-GDC verification*, section "Warp path unit
testbench") drives the tile cache, the lanes and the pixel output at LANES = 1, 2 and
3, in the simulator and in the four-state simulator, with cases for the lanes a beat
apart: conflicts in a row, tap rows 2 and 3 apart, a newer beat that misses until the
older beat's ``row_done``, abort and core reset with the lanes apart, partial beats and
back-pressure. The coordinate generator is exercised by the block's own testbench,
which compares every output beat with the reference model.

.. list-table:: Lane rate on the reference warp, block testbench
   :header-rows: 1

   * - Run
     - LANES
     - Rotation
     - Rate
   * - ``workload``
     - 2
     - +2 degrees
     - 0.8768
   * - ``mirror``
     - 2
     - -2 degrees
     - 0.8883
   * - ``workload``
     - 3
     - +2 degrees
     - 0.7586
   * - ``mirror``
     - 3
     - -2 degrees
     - 0.8360

The figures at two lanes are those of the frozen RTL (run r44), and those at three
lanes come from ``make bench-lanes`` (run r41). In the ``workload`` run at two lanes,
the cycles in which no beat leaves C1 are lost, in order of size, to forced fill cycles
(5.4% of the cycles between the first and last beat of the warp), bank conflicts
(3.4%), the change of strip (2.3%) and row misses (1.2%), as ``make loss-count``
counts them (run r41). Before the lanes could run a beat apart, conflicts took 11.1%
(run r40). The strip change costs about 430 cycles because the next strip's first rows
share slots with the current strip's last rows and can be fetched only after these
are released.

.. list-table:: Synthesis of each unit alone (SS corner, 909 ps, inferred leaf gates)
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Worst path
   * - ``gdc_coord_gen``
     - 29,022
     - 5,193
     - Rounding shift of a window stage, met by the estimate
   * - ``gdc_tile_cache`` (8 banks)
     - 15,482
     - 1,890
     - Fill word count to a row valid bit, met by the estimate

The coordinate generator divides into the mesh pass (10,100 cells), the row planner
(6,100), the pixel walk (4,600) and one window address stage per lane (4,450 each).
These figures come from synthesis alone, with input and output delays of 200 ps on
every port, and carry no placement.

Known limits
------------

The two units are far larger than planned, about 44,500 cells against 14,500. Most of
the coordinate generator is the 48-bit arithmetic that exact positions need for any
32-bit vertex (the multipliers, the per-lane accumulators and the segment queue), the
64-entry base table with its read ports, and about 5,200 flops, each with the
inverter that the kit's flop needs. The C1 and C3 paths meet the clock by the
synthesis estimate only.
