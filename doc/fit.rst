Mythen-GDC fit arithmetic
=========================

The fit engine turns the correspondences of one mesh cell into the source positions
of the cell's four corners. It fits a homography by three passes of weighted least
squares, the first unweighted and the next two weighted by the Huber function of each
correspondence's residual from the pass before. Every step below is an integer
operation, so the reference model (``model/gdc_model/fit.py``, function ``fit_cell``)
and the engine agree bit for bit. If you change a step here, change both.

Notation
--------

All values are integers. ``>>`` is an arithmetic shift, which rounds towards minus
infinity, and ``<<`` never loses bits. Three functions are used throughout:

.. list-table::
   :header-rows: 1

   * - Function
     - Value
   * - ``sat(v, b)``
     - ``v`` clamped to the signed ``b``-bit range ``-2**(b-1) .. 2**(b-1)-1``
   * - ``shift(v, s)``
     - ``v << s`` for ``s >= 0``, else ``v >> -s``
   * - ``div(N, D, b)``
     - For ``D > 0``: ``q = min(|N| // D, 2**b - 1)`` and ``r = |N| - q*D``. The
       result is ``q`` for ``N >= 0`` and ``-q - (r != 0)`` otherwise, a floor with
       a saturated quotient

``div`` is what a restoring divider gives after ``b`` steps, so the engine runs it
without a range check.

Cell-local coordinates
----------------------

A cell of size ``C = 2**k`` pixels is mapped onto the unit square, and every
coordinate is held in Q12 (4096 is one cell width). A correspondence ``(x, y, dx,
dy)`` from the cell packet is used as follows, with ``up = 8 - k``:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Definition
     - Range
   * - ``x``, ``y``
     - Packet field modulo ``16*C``
     - ``0 .. 16*C-1``
   * - ``u``, ``v``
     - ``x << up``, ``y << up``
     - ``0 .. 4095``
   * - ``Sx``, ``Sy``
     - Sum of ``dx``, of ``dy`` over the ``n`` correspondences
     - 20 bits signed
   * - ``Mx``, ``My``
     - ``div(16*Sx, n, 24)``, ``div(16*Sy, n, 24)``: mean displacement in 1/256 pixel
     - 24 bits signed
   * - ``cx``, ``cy``
     - ``Mx >> 4``, ``My >> 4``: mean displacement in 1/16 pixel
     - 20 bits signed
   * - ``tx``, ``ty``
     - ``sat((x + dx - cx) << up, 16)``, ``sat((y + dy - cy) << up, 16)``
     - 16 bits signed
   * - ``T``
     - ``huber << up``, the Huber threshold in Q12
     - 21 bits unsigned

The targets ``tx`` and ``ty`` are the source position relative to the cell origin,
less the mean displacement, so they stay near the unit square and every term below has
a fixed bound. A target more than 8 cell widths from the mean is clamped to it. Such a
correspondence is an outlier and is weighted down by the later passes.

Fallbacks
---------

The fit gives up and returns a translation in the following cases, each with the error
flag:

* ``n = 0``: the corners are not moved (``Mx = My = 0``).
* ``n`` from 1 to 3: the corners are moved by ``(Mx, My)``.
* ``n`` of 4 or more and a singular pass (a pivot at or below ``PIVOT_MIN``, see
  Elimination) or a corner denominator at or below ``DEN_MIN`` (see Corners): the
  corners are moved by ``(Mx, My)``.

With ``G = 256*C``, the four corners of cell ``(i, j)`` are then, in the order of the
corner list::

    (sat(i*G + Mx, 32), sat(j*G + My, 32))
    (sat((i+1)*G + Mx, 32), sat(j*G + My, 32))
    (sat(i*G + Mx, 32), sat((j+1)*G + My, 32))
    (sat((i+1)*G + Mx, 32), sat((j+1)*G + My, 32))

Design rows
-----------

The homography ``t = (h0*u + h1*v + h2) / (1 + h6*u + h7*v)`` for x, and with
``h3``, ``h4``, ``h5`` for y, is fitted in its linear form. Each correspondence gives
two rows of nine Q12 values, the last being the target::

    px = (u*tx) >> 12     qx = (v*tx) >> 12
    py = (u*ty) >> 12     qy = (v*ty) >> 12
    ax = [u, v, 4096, 0, 0, 0, -px, -qx, tx]
    ay = [0, 0, 0, u, v, 4096, -py, -qy, ty]

Every entry fits 16 bits signed.

Weights
-------

Each correspondence has a weight ``W`` in 1/256, 256 in pass 1. Passes 2 and 3 take
it from the residuals of the coefficients ``h`` (Q24, see Back substitution) of the
pass before:

.. code-block:: text

    ex = (sum over m < 8 of h[m]*ax[m] - (ax[8] << 24)) >> 24
    ey = (sum over m < 8 of h[m]*ay[m] - (ay[8] << 24)) >> 24
    E  = max(|ex|, |ey|) + (min(|ex|, |ey|) >> 1)
    W  = 256                    if T = 0 or E <= T
    W  = div(T << 8, E, 8)      otherwise

``ex`` and ``ey`` are the algebraic residuals of the linear form, which differ from
the distance in the source by the factor ``1 + h6*u + h7*v``, close to 1 within a
cell. ``E`` approximates their Euclidean length to within 12% without a square root.
A threshold of 0 turns the weighting off, so the three passes give one result.

Normal equations
----------------

Pass ``p`` sums, over the correspondences, the augmented system of both rows::

    N[r][c] = sum of W * (ax[r]*ax[c] + ay[r]*ay[c])      0 <= r <= c <= 8

Only 36 terms are kept. The 9 terms with ``r`` in 0 to 2 and ``c`` in 3 to 5 are
zero, and the block ``r, c`` in 3 to 5 equals the block ``r, c`` in 0 to 2, so it is
copied rather than summed. The sums are exact: a term of one correspondence is below
``2**39``, and 16 of them stay far inside the 64-bit words of the engine's macro. The
terms have fixed addresses in that macro:

.. list-table::
   :header-rows: 1

   * - Row ``r``
     - Columns ``c``
     - Addresses
   * - 0
     - 0, 1, 2, 6, 7, 8
     - 0 to 5
   * - 1
     - 1, 2, 6, 7, 8
     - 6 to 10
   * - 2
     - 2, 6, 7, 8
     - 11 to 14
   * - 3
     - 3, 4, 5, 6, 7, 8
     - 15 to 20
   * - 4
     - 4, 5, 6, 7, 8
     - 21 to 25
   * - 5
     - 5, 6, 7, 8
     - 26 to 29
   * - 6
     - 6, 7, 8
     - 30 to 32
   * - 7
     - 7, 8
     - 33, 34
   * - 8
     - 8
     - 35

Scaling
-------

Every term is brought to Q30 by a power of two per row and column, so that the
diagonal lies in ``[2**28, 2**30)``. With ``L(v)`` the bit length of ``v``::

    e[m]    = (L(N[m][m]) - 29) >> 1          m = 0 .. 8
    A[r][c] = shift(N[r][c], -(e[r] + e[c]))

Because the system is a sum of weighted outer products with ``W >= 0``, every
off-diagonal term obeys ``N[r][c]**2 <= N[r][r]*N[c][c]``, and every ``A[r][c]`` fits
32 bits signed without a clamp.

Elimination
-----------

The scaled system is factored in place, without pivoting, for ``k`` from 0 to 7. A
multiplier replaces the term it was taken from, in Q22:

.. code-block:: text

    d = A[k][k]
    singular if d <= PIVOT_MIN
    L = L(d)
    R = div(2**62, d << (32 - L), 31)
    for r = k+1 .. 8, except r in 3..5 when k <= 2:
        l = sat((A[k][r] * R) >> (8 + L), 32)
        if r < 8:
            for c = r .. 8, except c in 3..5 when r <= 2:
                A[r][c] = sat(A[r][c] - ((l * A[k][c]) >> 22), 32)
        A[k][r] = l

``R`` is the reciprocal of ``d`` with 31 significant bits, so ``l`` is ``A[k][r]/d``
in Q22. The update of row ``r`` in step ``k`` reads only terms of row ``k`` and of row
``r``, so the order of rows and columns within a step does not change the result. The
last term ``A[8][8]`` is never updated, because it is not needed.

Back substitution
-----------------

The scaled solution ``g`` (Q22) is found from row 7 up, with the columns of each row
taken in rising order, skipping the zero block:

.. code-block:: text

    for k = 7 .. 0:
        g[k] = A[k][8]
        for c = k+1 .. 7, except c in 3..5 when k <= 2:
            g[k] = sat(g[k] - ((A[k][c] * g[c]) >> 22), 32)

and the coefficients in Q24 (``2**24`` is 1) are::

    h[m] = sat(shift(g[m], e[8] - e[m] + 2), 32)      m = 0 .. 7

A coefficient is thus limited to magnitudes below 128, which no fit of a cell that the
block can warp reaches.

Corners
-------

After pass 3 each corner ``(U, V)``, taken as (0, 0), (1, 0), (0, 1), (1, 1), is
evaluated as::

    nx  = h0*U + h1*V + h2
    ny  = h3*U + h4*V + h5
    den = 2**24 + h6*U + h7*V
    fallback if den <= DEN_MIN for any corner
    X   = sat(i*G + 16*cx + div(nx << (k + 8), den, 31), 32)
    Y   = sat(j*G + 16*cy + div(ny << (k + 8), den, 31), 32)

with ``G = 256*C``. ``X`` and ``Y`` are absolute source positions in 1/256 pixel, and
``16*cx`` adds back the mean that was taken out of the targets. A denominator at or
below 1/16 means that the homography folds the cell or sends a corner towards
infinity, so the fit is treated as singular.

Constants
---------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``PIVOT_MIN``
     - ``2**14``
     - Pivot bound in Q30, ``2**-16`` of a scaled diagonal
   * - ``DEN_MIN``
     - ``2**20``
     - Corner denominator bound in Q24, 1/16
   * - ``PASSES``
     - 3
     - Least-squares passes, the first unweighted

Fit engine
----------

The fit engine (``gdc_fit``) runs the steps above for one cell at a time. It has one
pipelined 32 x 17 multiplier, a serial divider that gives one quotient bit per cycle,
and one 64x64 two-port macro that holds the normal equations, the coefficients and the
weights:

.. list-table::
   :header-rows: 1

   * - Addresses
     - Contents
   * - 0 to 35
     - The 36 terms of the system, as in the table above. They hold the exact sums
       during accumulation, Q30 terms after scaling, and multipliers after elimination
   * - 36 to 43
     - ``g[0]`` to ``g[7]`` during back substitution, then the coefficients ``h``
   * - 44 to 59
     - The weight of each correspondence for the next accumulation
   * - 60 to 62
     - ``R`` and ``L`` of pivots 0 to 2, reused for pivots 3 to 5

The multiplier has three stages. Every product of the accumulation and the residuals
has one factor of 17 bits or fewer. The 32 x 32 products of the solver are issued as a
low and a high half in consecutive cycles, and the second stage adds the two. Operands
are registered, and every result that changes a term is written back exactly four
cycles after its operands (the high half) were issued, so two results never meet at
the write port. An accumulation reads its term two cycles after issue and adds the
product to it. The first correspondence of each pass writes the product without a
read, so the macro needs no clearing. Correspondence ``c`` of a pass visits every term
once, and ``c + 1`` reads a term at least 30 cycles after ``c`` wrote it.

The factorization reads the pivot only after the writes of the previous step have
landed, which the sequencer checks by waiting for an empty pipeline. Within a step,
the update of row ``r`` reads row ``k`` and writes row ``r``, so the updates follow one
another without a wait. Each multiplier is written over its term only after the last
update that reads that term has been issued. The pivots of steps 3 to 5 equal those of
steps 0 to 2, because the y block is a copy of the x block that steps 0 to 2 leave
unchanged, so their reciprocals are stored and read back rather than divided again.

The divider takes ``nx << 16`` for a corner, and the engine shifts the quotient right
by ``8 - k`` and adds the dropped bits to the remainder test. This gives the same floor
as dividing ``nx << (k + 8)``, and no quotient of a corner reaches the saturation
bound, because ``den`` exceeds ``DEN_MIN``.

Two passes give the same coefficients when their weights are equal, so the engine
compares every new weight with the weight of the pass before. If none has changed,
it skips the remaining passes and evaluates the corners with the coefficients that it
has. A cell whose correspondences all stay within the threshold therefore takes one
accumulation and one residual sweep.

The macro is never read and written at one address in one cycle, and an assertion in
the engine checks it. Its enables are low in every cycle in which it is not accessed.

Timing at the ports
~~~~~~~~~~~~~~~~~~~

The engine follows the contracts in *Mythen-GDC plan*, sections "Ingress to fit
engine" and "Fit engine to vertex table". In addition:

* A cell starts in the first cycle in which ``cell_valid`` is seen high. ``cell_index``,
  ``cell_count`` and the ``cfg_*`` inputs must hold from then until ``cell_done``.
  ``cfg_log2`` is sampled when the cell starts. ``cell_buffer`` and ``cfg_rows_m1`` are
  not used, because the ingress selects the buffer and the row follows from the index.
* ``fit_read_enable`` is asserted for one cycle per word, and the word is taken from
  ``fit_read_data`` in the next cycle. Each correspondence is read once for the mean,
  once for each accumulation and once for each residual sweep.
* The four corners are offered in the order (0, 0), (1, 0), (0, 1), (1, 1) on
  ``add_valid`` with ``add_index`` ``17*j + i`` of the corner's vertex. ``add_valid`` and
  the data hold until ``add_ready``.
* After the fourth addition is accepted, the engine waits for ``add_idle`` from the
  next cycle on. ``cell_done`` is then a one-cycle pulse, and ``error`` pulses in the
  same cycle if the cell fell back. ``cell_valid`` must be low, or show the next cell,
  in the cycle after ``cell_done``.
* ``busy`` is high from the cycle after ``cell_valid`` rises until the cycle after
  ``cell_done``, and while ``cell_valid`` is high.

The time per cell depends on its correspondences and on how many passes are needed.
These figures come from the unit testbench, with ``add_ready`` high about three cycles
in four:

.. list-table::
   :header-rows: 1

   * - Cell
     - Cycles
   * - No correspondence
     - about 30
   * - 1 to 3 correspondences
     - about 90
   * - 4 correspondences, weights unchanged after pass 1
     - about 1,320
   * - 16 correspondences, weights unchanged after pass 1
     - about 2,130
   * - 16 correspondences, three passes
     - about 5,450

Verification
------------

The unit testbench (``tests/unit/gdc_fit_tb.sv``) offers the cells of
``tests/cases/fit_unit`` to the engine one at a time, with ``add_ready`` low about one
cycle in four, and compares every addition (vertex index, x and y) and the error pulse
with the model. It then resets the engine in the middle of a fit and again while an
addition is offered, and offers the cell in the first cycle after each reset. Control
outputs must be low from the first clock edge of a reset. The vectors are written by
``model/gen_fit_vectors.py``, with ``--seed`` for further sets. The engine's own
assertions check the macro addresses and the operand hold of the halves.

To build it, you need the kit's sequential cell models
(``platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v``) as a library, for
the clock-gate cell.

.. list-table::
   :header-rows: 1

   * - Cells
     - Content
   * - 20
     - 0 to 3 correspondences at every cell size
   * - 70
     - Clean homographies with 4 to 16 correspondences, 0.3 pixel noise, 1 to 4 outliers
   * - 45
     - Collinear and nearly collinear points, one repeated point, the four corners,
       random words, Huber threshold 0, 1 and 65535, strong distortion
   * - 120
     - A random mix of the above with random thresholds
   * - 4
     - A last pivot exactly at ``PIVOT_MIN`` and one just above it, and two cells that
       become singular only in pass 3

The 259 cells reach every fallback (counts 0 to 3, a singular pivot in each pass, a
pivot at the bound, a corner denominator) and cells fitted in one and in three passes.
Eight further sets of 255 random cells from seeds 1 to 8 also match, and one of their
cells stops after two passes.

Accuracy
--------

On the model, cells of 16 correspondences from random homographies (scale and shear
up to 30%, perspective up to 10% across the cell, translation up to 40 pixels), with
the displacements rounded to 1/16 pixel, give a worst corner error of about 0.035
pixel (median) and a maximum over 200 cells of about 0.2 pixel (up to 0.26) at every
cell size. With
0.1 pixel of noise and two outliers of 8 to 30 pixels among 16 correspondences, the
Huber passes (threshold 1 pixel) bring the median corner error of 128 and 256 pixel
cells from 26 and 15 pixels to 2.3 and 1.7 pixels. In 16 and 32 pixel cells the same
outliers span a cell or more, the fitted homography folds, and most such cells fall
back to the mean translation.

Four correspondences fix the homography exactly. About a fifth of random layouts of
four fall back at ``PIVOT_MIN``, because three of their points are close to a line.
