Mythen-GDC reference model
==========================

The reference model is a Python description of Mythen-GDC that gives, for a stream of
packet words and the contents of system memory, exactly what the block must show at
its ports: every pixel beat with its ``pix_keep`` and ``pix_last`` for one, two and
three lanes, the final ``status_error``, the number of AXI read beats, and the vertex
table that each warp used. It is written from *Mythen-GDC interface* and *Mythen-GDC
fit arithmetic*, never from the RTL, and it uses integers and exact fractions only, so
its results do not depend on the host. The testbench compares every output beat with
it.

The model handles one packet at a time, in stream order, and completes all the work
that a packet starts before it takes the next. This gives the same results as the
block because every rule of the interface that decides a sample or a status bit is
independent of timing. Where the block would stall the packet port for good, for
example a mesh packet held back with no warp queued to swap the complete mesh, the
model raises an error and the case generator refuses the stream.

Modules
-------

The package ``model/gdc_model`` holds the following modules.

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``engine``
     - Packet parser with every drop rule, the fit-side configuration, the map of
       received cells, back-table sums, the warp queue and the swap, and the sticky
       error bit
   * - ``fit``
     - ``fit_cell``, the three-pass fit of one cell as in *Mythen-GDC fit arithmetic*
   * - ``warp``
     - Vertex means, source positions, window taps with the edge clamp, the cache
       window rules of each strip, AXI read beats and the output beat order
   * - ``bicubic``
     - The Catmull-Rom coefficient table and the 4x4 filter with its rounding and clamp
   * - ``packets``
     - Packet word layouts and a ``Stream`` of words with their ``pkt_last`` flags
   * - ``source``
     - Memory as 64-bit words, the packing of six samples a word, and the test image
   * - ``scenes``
     - The synthetic mappings and the correspondences taken from them
   * - ``casefiles``
     - Writers for the case files described in *Test cases*

A minimal use looks like this::

    from gdc_model.engine import Engine
    engine = Engine(memory).run(stream.words)
    engine.warps[0].rows      # output samples, one list per strip row
    engine.error              # final status_error

Generating the cases
--------------------

You regenerate every case folder under ``tests/cases`` with::

    python3 model/gen_cases.py

Name one or more cases to write only those, add ``--log`` to print the model's events
(drops, fallbacks, swaps, warps and window clamps), or give ``--output`` to write
elsewhere. All thirteen cases take about 7 seconds. The generator prints one line per
case with its packet words, beats, read beats, final status and the worst vertex error
against the true mapping, and one line per warp with the source rows and base columns
of each strip and the three clamp counts.

The sources of ``widest`` and ``downscale`` are wide, so their ``source.memh`` holds only
the words that the warps fetch (the 32 words from each taken row's base column). Every
other word reads as zero, and the model's results are the same, because no window reads
outside the rows and spans that it takes.

The unit checks run in under a second::

    python3 -m unittest discover -s model -t model

They cover the coefficient table, the filter's rounding and clamp, positions at cell
corners, vertex means, each window rule on hand-made meshes, the parser's drop rules,
the mesh life cycle with a simple translation fit, the case file formats, and that
the committed short cases match the generator. After you change the model or
``fit.py``, run the generator and then the checks.

Every random choice comes from a generator seeded with the case name, and the
mappings use rational rotation coefficients, so a run gives the same files on any
host.

Synthetic scenes
----------------

The source image of every case is a smooth pattern of value noise at three scales
with diagonal stripes, plus small blocks at 0 and at 1023, so the full 10-bit range and
the filter's clamp both occur. Correspondences are taken from the true mapping at
their output positions, rounded to 1/16 pixel. With 16 per cell they lie on a 4 x 4
grid at the centres of the cell's sixteenths, and with fewer there is one in each
quarter of the cell and the rest anywhere. The Huber threshold is 8 (half a pixel).

.. list-table::
   :header-rows: 1

   * - Case
     - Stream
     - Mapping
   * - ``workload``
     - Mesh A of 8 x 4 cells of 32, 16 correspondences each with noise up to 1/8
       pixel and one or two outliers of 3 to 6 pixels in cells 3, 12, 21 and 30.
       Warp A of 256 x 128 at (0, 0). Mesh B of the same size, 8 correspondences a
       cell, sent during warp A, and warp B of 136 x 24 at (64, 40)
     - A: rotation by 2 degrees about (128, 64) and a vertical shift rising from 0 to 24
       rows across the region, offset by (16, 12) into a 288 x 184 source.
       B: rotation by -1 degree and a 12-row rise
   * - ``mirror``
     - As mesh A and warp A of ``workload``, outliers in cells 5, 10, 19 and 28
     - As A with a rotation of -2 degrees
   * - ``fit_only``
     - One configuration and mesh A's layout with outliers in cells 2, 9, 23 and 31,
       cells in random order, no warp
     - As A
   * - ``largest``
     - 16 x 12 cells of 16, 4 to 6 correspondences a cell, cells 1 to 191 in order
       with an empty second copy of each right after it or after the next cell,
       indices 192 and 255, then cell 0. A warp of 255 x 192 at (1, 0), so the
       second strip is 127 columns wide
     - A homography with about 1% perspective across the region, 300 x 232 source
   * - ``malformed``
     - A cell before any configuration, a clear, an unknown type, packets one word
       short and one word long, two configurations out of range, a mesh of 3 cells
       abandoned by a new configuration, a 6 x 4 mesh of 16-pixel cells with 0 to 3
       correspondences in four corner, four edge and four interior cells and one
       cell of eight equal points, a duplicate, indices 24 and 200, a cell with
       n = 17, positions at or above ``16*C``, ignored bits set in headers, an empty
       second copy of cell 0, and cell 20 sent after its warp. Then a 2 x 1 mesh of 64-pixel cells sent while that
       warp runs, its warp, and a ``reuse`` warp outside the mesh
     - Rotation by 1 degree with a small offset, then -1 degree
   * - ``outside``
     - 4 x 6 cells of 16, 6 correspondences, cell row 2 empty, one warp of the whole
       mesh
     - A translation per cell row: (40, 40) above the empty row and (-24, 40) below
       it, with cell 19 at (-24, 200), in a 240 x 240 source
   * - ``tall``
     - 2 x 12 cells of 64, 8 correspondences, a warp of the whole 128 x 768 mesh
     - Rotation by 2 degrees about the centre and a horizontal shift falling by 48
       columns from top to bottom, 300 x 800 source
   * - ``small``
     - 2 x 2 cells of 32 with 16 correspondences, warp A of 64 x 64 right behind the
       last cell, mesh B (5 correspondences) right behind warp A, and warp B of
       63 x 32 at (1, 16). Then mesh C, one cell of 64 with 16 correspondences,
       sent while mesh B waits for its swap behind warp A, warp C of 64 x 40 at
       (0, 8), and a ``reuse`` warp of 48 x 48 at (8, 8) on mesh C
     - A: rotation by 1.5 degrees with a 6-row rise. B: rotation by -2 degrees.
       C: rotation by 1 degree, offset by (66, 44) into the 120 x 96 source, so
       that warp C reaches past its right edge and the ``reuse`` warp past its
       right and bottom edges
   * - ``dropped_warp``
     - 2 x 2 cells of 16, a warp of 33 x 32, one column wider than the mesh, which
       swaps mesh A in and is dropped, a ``reuse`` warp of 32 x 16 at (0, 8) on mesh A,
       then mesh B (6 correspondences a cell) and its warp of 32 x 32
     - A: rotation by 1 degree. B: rotation by -2 degrees, in a 120 x 96 source
   * - ``right_edge``
     - One cell of 16 with 16 correspondences and three warps of 16 x 4 on sources 256,
       203 and 193 samples wide, each with a stride of 512 bytes
     - A translation by 240 columns, so that the taps reach the last source column,
       which only a base column rounded up holds
   * - ``widest``
     - 16 x 1 cells of 256, a warp of 4096 x 1 at (0, 100) in 32 strips, and a
       ``reuse`` warp of 16 x 2 at (4080, 100)
     - A translation by (2, 1) in a source of 4116 x 270 samples, 16 rows of it written
   * - ``downscale``
     - 4 x 2 cells of 128, a warp of 244 x 1 at (171, 237) and 15 ``reuse`` warps 129
       to 300 columns wide and 1 to 3 rows high at random places, each on a source
       width of ``192 + 12m`` that reaches its right columns
     - A horizontal scale of 2 with the source row rising along x (``sx = 2x``,
       ``sy = 0.05x + 0.6y + 100``) in a 1032 x 288 source
   * - ``short_warps``
     - 2 x 2 cells of 16 with 16 correspondences, a warp of 32 x 32, a ``reuse`` warp
       of 8 x 4 at (12, 10), whose 16 beats at two lanes fit the output FIFO, and a
       ``reuse`` warp of 16 x 8 at (4, 20)
     - Rotation by 1.5 degrees with a 3-row rise, in a 96 x 80 source

In ``outside`` the empty row makes the source rows run backwards between output rows
16 and 32, so windows there are clamped to the release line. Below the empty row the
source columns also move left by 52 samples within 32 output rows, while rows taken
earlier keep their base, so some window rows fall outside their base span and read
zero. Cell 19 spreads one
output row over more than 60 source rows, and windows left of column 0 repeat the
edge. In ``tall`` the tap columns of the strip run from 7 to 212, wider than one ring
row, so only the base column of each source row keeps the warp free of errors.

Results
-------

.. list-table::
   :header-rows: 1

   * - Case
     - Packet words
     - Warps
     - Beats at 1, 2, 3 lanes
     - First warp at 2 lanes
     - Read beats
     - ``status_error``
   * - ``workload``
     - 840
     - 2
     - 36032, 18016, 12112
     - 16384
     - 5648
     - 0
   * - ``mirror``
     - 548
     - 1
     - 32768, 16384, 11008
     - 16384
     - 4432
     - 0
   * - ``fit_only``
     - 545
     - 0
     - 0, 0, 0
     - 0
     - 0
     - 0
   * - ``largest``
     - 1349
     - 1
     - 48960, 24576, 16512
     - 24576
     - 6176
     - 1
   * - ``malformed``
     - 199
     - 2
     - 10944, 5472, 3648
     - 3072
     - 1888
     - 1
   * - ``outside``
     - 148
     - 1
     - 6144, 3072, 2112
     - 3072
     - 2304
     - 1
   * - ``tall``
     - 220
     - 1
     - 98304, 49152, 33024
     - 49152
     - 12416
     - 0
   * - ``small``
     - 124
     - 4
     - 10976, 5504, 3728
     - 2048
     - 3232
     - 0
   * - ``dropped_warp``
     - 107
     - 2
     - 1536, 768, 528
     - 256
     - 896
     - 1
   * - ``right_edge``
     - 27
     - 3
     - 192, 96, 72
     - 32
     - 288
     - 0
   * - ``widest``
     - 279
     - 2
     - 4128, 2064, 1388
     - 2048
     - 2128
     - 0
   * - ``downscale``
     - 185
     - 16
     - 4591, 2300, 1550
     - 122
     - 5024
     - 1
   * - ``short_warps``
     - 78
     - 3
     - 1184, 592, 412
     - 512
     - 928
     - 0

In ``outside`` warp 1 clamps 2944 tap rows to the release line and 680 to the 60-row
limit, and 30 window rows miss their base span. In ``downscale`` a strip of 128
pixels covers about 256 source columns, so every warp reads zeros in the right part of
each strip (184 to 576 window rows a warp miss their span). No other warp clamps a
window. Tap columns are clamped to the left edge of the source in ``outside`` and
``malformed``, to the right edge in warp C and the ``reuse`` warp of ``small`` and in
every warp of ``right_edge``, tap rows to the top edge in ``malformed`` and to the
bottom edge in that ``reuse`` warp.

On ``workload`` the fit gives vertices within 0.54 pixel of the true mapping for mesh
A (median 0.07 pixel). The worst vertices border the cells with outliers, and away
from them the worst is 0.31 pixel. Mesh B, with 8 correspondences a cell, is within
0.61 pixel. On cells built like those of mesh A, the worst corner of a cell with outliers is off
by about 6 pixels with the Huber passes turned off (threshold 0) and by 1.8 pixels
with a threshold of 8. As a check of
the whole warp, the model's output differs from a bilinear sample of the source at
the true position by a median of 2 codes on ``workload``. The same comparison with
the position moved by one pixel gives 22.

Readings of the interface
-------------------------

The model settles the following points, where the interface leaves a choice.

* The next configuration or cell packet is held from the moment that every cell of
  the mesh has been received, not only once the last fit has finished, so a packet
  that arrives while the last cell is still being fitted neither abandons the mesh nor
  joins it. ``workload``, ``malformed`` and ``small`` send the next configuration
  right behind the last cell or its warp packet and depend on this.
* A configuration abandons the previous mesh, with the error bit, only when at least
  one cell of that mesh has been received and some cell is still missing. A
  configuration after a swap, or after a configuration with no cells, replaces the
  fit-side configuration and sets no error. ``workload`` and ``small`` depend on this.
* The fit-side configuration stays after a swap, so cells sent without a new
  configuration start a new mesh with the same size. No case sends such cells.
* A warp command is checked against the mesh it would use when it reaches the head
  of the queue. A command without ``reuse`` whose region lies outside the back mesh
  swaps that mesh in as any warp does, and is then dropped with no pixel and no read.
  A ``reuse`` command outside the front mesh is dropped and leaves both tables as they
  are. ``dropped_warp`` depends on this.
* Vertex sums are held as 32-bit two's complement values, as in the vertex table,
  and wrap. The generator logs any wrap, and no case has one.
* The highest base column rounds up (``top_base`` in the interface), so the last
  column of a source of any width lies in reach of some ring row.
* ``status_error`` at the end of a case is exact only if no clear packet is sent while
  earlier work can still set the error bit. The cases send their clear packet only
  right after a dropped packet.
