Mythen-GDC verification
=======================

The top-level testbench ``mythen_gdc_tb`` is written from *Mythen-GDC interface*
alone. It sends a case's packet stream into the design, serves the source image from
a memory model on the AXI port, and compares every pixel beat with the beats that the
reference model wrote for the case. It sees only the ports of ``mythen_gdc``, which
stands once as ``dut`` with its built ``LANES`` of 1, and it overrides no parameter.

Structure
---------

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - ``mythen_gdc_tb``
     - Clocks and resets, packet driver, pixel sink and scoreboard, the sequence of
       each run, figures, watchdogs and the verdict
   * - ``gdc_tb_axi_memory``
     - AXI4 read slave on ``fabric_clk`` with 2 MB of memory, latency, stalls and an
       error response set by the run. Its reset is ``fabric_rst_n``, which also drops
       every request in flight, as the interconnect does
   * - ``gdc_tb_axi_monitor``
     - AXI rules on ``fabric_clk`` and the count of requested and returned beats
   * - ``gdc_tb_port_monitor``
     - Packet and pixel port rules on ``core_clk``, the outputs during a core reset
       and the valid/ready rule of the pixel port

``core_clk`` runs at the period given by ``+period_ns`` (0.909 ns, split into whole
picoseconds), and ``fabric_clk`` at 1.25 ns with its first edge 0.2 ns in. Both
resets start low and are released after 4 cycles of their own clock, the minimum
that the specification allows. Every reset changes at a falling edge of its clock,
so that the design and the monitors see it at the same rising edge. ``scan_en`` is
held at 0.

Cases
-----

Every case folder in ``tests/cases/`` is written by the reference model's generator,
in the formats of that folder's README. The bench reads the meta file of its
``LANES`` (``meta_l1.memh``) first, then as many packet words and expected beats as
it gives, and loads ``source.memh`` into the memory model over zeros. A missing file
or a value out of range fails the run.

The packet driver offers the first word from the first edge of the reset on, so the
word is waiting in the first cycle after the reset ends. Later words follow back to
back whenever ``pkt_ready`` is high. The pixel sink is always ready and the memory
answers 80 ``fabric_clk`` cycles after each request with one beat a cycle, except
where a run below says otherwise.

Running the bench
-----------------

Build the bench with Verilator (``--binary --timing``) from the RTL, the macro
models in ``tb/models/`` and the four bench files, and run it from the project's
root. Each run is one set of plusargs:

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Meaning
   * - ``+test=NAME``
     - The run, from the table below. The default is ``workload``
   * - ``+case=NAME``
     - Another case folder for the run
   * - ``+seed=N``
     - Seed of the bench's own random generator (default 1). Runs with the same
       seed repeat exactly, at RTL and at gate level
   * - ``+period_ns=T``
     - Period of ``core_clk`` in ns, always given last

A run passes when its last line is ``BENCH PASS``. Each failed check prints a line
that begins with ``BENCH FAIL`` and the time, and the run stops after 10 of them.
A mismatch names the beat number with the expected and the seen data, keep and last.

Runs
----

.. list-table::
   :header-rows: 1

   * - Plusargs
     - Case
     - What it does and checks
   * - ``+test=workload``
     - workload
     - The reference warp (A), with the next mesh fitted during it and a second
       warp. Prints the lane rate of warp A and fails below 0.8
   * - ``+test=mirror``
     - mirror
     - The reference warp with the rotation's other sense. Prints its lane rate
       and fails below 0.8
   * - ``+test=fit_only``
     - fit_only
     - One mesh fitted with no warp. Prints the cycles from the first packet word to
       the fall of ``status_busy``. No pixel beat and no AXI request may appear
   * - ``+test=idle``
     - none
     - Clocks running and no traffic for 4,000 ``core_clk`` cycles after the resets.
       No output may change, and ``pix_valid``, ``status_busy``,
       ``status_error`` and ``axi_arvalid`` stay low
   * - ``+test=largest``
     - largest
     - A 16 x 12 mesh of 16-pixel cells with 4 to 6 correspondences each. Every
       cell but the last one sent also comes a second time as an empty packet,
       and cells 192 and 255 are sent, so every bit of the map of received cells
       must drop a duplicate. The warp of 255 x 192 starts at column 1, so cell
       boundaries fall at odd columns of each strip and the second strip is 127
       columns wide
   * - ``+test=malformed``
     - malformed
     - Unknown types, wrong lengths, fields out of range, a duplicate, a missing and
       out-of-range cells, a cell of 17, a clear packet, an abandoned mesh, cells
       with 0 to 3 correspondences and a singular cell, a second copy of cell 0, a
       warp waiting for its last cell, and a mesh with another cell size sent while
       warp A runs
   * - ``+test=outside``
     - outside
     - Source positions outside the image, an empty cell row inside the mesh that
       makes source rows run backwards, and a cell far below its neighbours
   * - ``+test=tall``
     - tall
     - A 128 x 768 region whose source columns drift by 48 samples, so that every
       ring row needs its own base column
   * - ``+test=backpressure +seed=7``
     - small
     - ``pix_ready`` high in 70% of cycles and held low for 200 to 1,000 cycles
       about once in 1,000 cycles, memory latency 20 to 200 cycles per request,
       ``axi_arready`` low in 30% of cycles, gaps in 20% of read beats and in 20%
       of packet words. The output must not depend on any of them
   * - ``+test=core_reset +seed=2``
     - small
     - Early in warp A the memory holds ``axi_arready`` low until a request
       waits, then ``core_rst_n`` falls for 24 to 40 cycles. The memory takes the
       waiting request 10 ``fabric_clk`` cycles into the reset. The whole stream is
       sent again from the first cycle after the reset, and all of its beats must
       follow exactly. From the third cycle after the reset, ``status_busy`` must
       be high while beats requested before it are still outstanding
   * - ``+test=fabric_reset +seed=3``
     - small
     - In the middle of warp A the packet stream is held after the word on offer,
       and ``fabric_rst_n`` falls at a random ``fabric_clk`` cycle for 4 to 12
       cycles. The stream resumes in the first ``core_clk`` cycle after the reset,
       and the warps that follow must match the model exactly, with their own read
       beats and no more
   * - ``+test=axi_error +seed=5``
     - small
     - The stream is sent five times, with a core reset of 4 to 7 cycles between
       passes. In each pass one read beat carries SLVERR, as described under
       Error response

Sign-off runs all twelve. Their run time together must stay under 40 seconds.

Checks in every run
-------------------

Pixel beats
~~~~~~~~~~~

Every beat that is transferred (``pix_valid`` and ``pix_ready`` high at a rising
edge) is compared with the next expected beat on ``pix_data``, ``pix_keep`` and
``pix_last``, with the data of lanes that carry no pixel included. A beat beyond the
expected count fails.

End of the run
~~~~~~~~~~~~~~

A run ends when every packet word has been taken, every expected beat has been seen
and ``status_busy`` is low. The bench then watches 64 more cycles and checks:

* ``status_busy`` stays low and no further beat appears.
* ``status_error`` equals the case's final value, or 1 in the fabric_reset and
  axi_error runs.
* No AXI beat is still outstanding.
* The number of AXI read beats requested since the last reset equals the case's
  count, so each source row is read once per strip. The fabric_reset run counts
  from the reset instead, as described under Fabric reset abort.

While every packet word has been taken and expected beats remain, ``status_busy``
must be high.

Packet and pixel ports
~~~~~~~~~~~~~~~~~~~~~~

* From the third edge that samples ``core_rst_n`` low until the edge that samples it
  high, ``pkt_ready``, ``pix_valid``, ``status_busy`` and ``status_error`` are low,
  since the interface lets the reset act from its second edge. No beat is taken at an
  edge that samples ``core_rst_n`` low.
* The first packet word, offered while the reset is low, is taken at the latest at
  the second edge that samples ``core_rst_n`` high.
* After a reset no control output is unknown, and no pixel field is unknown while
  ``pix_valid`` is high.
* Once ``pix_valid`` is high without ``pix_ready``, it stays high with the same data,
  keep and last until the transfer. A core reset and a fabric reset abort are the
  exceptions.

AXI port
~~~~~~~~

* While ``fabric_rst_n`` is low, ``axi_arvalid`` and ``axi_rready`` are low.
* Once ``axi_arvalid`` is high without ``axi_arready``, it stays high with the same
  ID, address, length, size and burst until the handshake, across a core reset too.
* Every request has ID 0, a 16-byte aligned address, ``axi_arlen`` of 0 to 15, size 4
  and burst INCR, and does not cross a 4 KB boundary.
* No read beat arrives while no request is outstanding.
* A new request (``axi_arvalid`` rising, not one already waiting) is never first seen
  more than 4 ``fabric_clk`` edges after ``core_rst_n`` falls while it stays low.
  The 4 edges cover the two-flop synchronizer into the fabric side.
* During that part of a core reset ``axi_rready`` is high while beats are
  outstanding, and the first new request after the reset comes only once every
  outstanding beat has been returned.

Watchdogs
~~~~~~~~~

A run fails when no packet word, pixel beat, AXI request or read beat has moved for
100,000 ``core_clk`` cycles, and when it runs past a limit set from the case:
50,000 cycles, plus 5,000 for each cell packet, 40 for each expected beat and each
AXI beat, and 8 for each packet word, times the number of passes.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Line
     - Run
     - Meaning
   * - ``FIGURE lane_rate R``
     - workload
     - Samples of warp A over ``LANES`` times the cycles from its first beat to its
       last, both counted. The specification's minimum is 0.8
   * - ``FIGURE warp_start_ns T``, ``FIGURE warp_end_ns T``
     - workload
     - Times of warp A's first and last beat, the window of the full-load power
   * - ``FIGURE mirror_lane_rate R``
     - mirror
     - As ``lane_rate``, for the other sense of rotation, with the same minimum
   * - ``FIGURE fit_cycles N``
     - fit_only
     - ``core_clk`` cycles from the first packet word to the fall of
       ``status_busy``
   * - ``FIGURE fit_start_ns T``, ``FIGURE fit_end_ns T``
     - fit_only
     - The same interval as times, the window of the fit-only power
   * - ``FIGURE idle_start_ns T``, ``FIGURE idle_end_ns T``
     - idle
     - The quiet interval, the window of the idle power

Fabric reset abort
------------------

The fabric_reset run counts the beats transferred at ``core_clk`` edges after
``fabric_rst_n`` falls, and fails if there are more than 3. At edges more than 4
``core_clk`` periods after the fall, until the reset ends, ``pix_valid`` must be
low. The scoreboard then moves on to the first beat of the second warp, so every
beat of the warps that follow is checked exactly.

The aborted warp may not read more than its own rows, so the read beats requested
before ``fabric_rst_n`` falls must not exceed the case's count for the first warp
(the seventh meta value). No beat of the aborted warp may be requested after the
reset, so the beats requested from the fall to the end of the run must equal the
case's total less that count.

Error response
--------------

The axi_error run sends the stream of small five times. Before each pass after the
first, ``core_rst_n`` is low for 4 to 7 cycles, which clears ``status_error``. In
each pass exactly one read beat carries SLVERR, and the bench checks the following:

* ``status_error`` is 0 from the end of the reset until that beat is transferred on
  the AXI port, so the error comes from the beat and not from earlier work.
* The beats are unchanged, because the data is used as returned.
* The monitor counts exactly one beat with an error response.
* ``status_error`` is 1 at the end of the pass.

The first pass puts the error on one of read beats 3 to 15, while the cache is still
empty. The other four put it on four consecutive beats from about a quarter of warp A
on, where the cache fill often holds a beat back because its staging buffer is full.
A full buffer repeats every fourth beat, so one of the four beats waits in the
refill's output register while the fill is stalled. The bench cannot see the fill,
so this rests on the fill's timing, and the mutant run is what shows that it still
holds.

Assertions in the RTL
---------------------

The bench cannot see inside the design, so the rules on the macros are immediate
assertions in the RTL, and they fire in every run: every macro enable is low in each
cycle in which its macro is not accessed, and a two-port macro is never read and
written at one address in one cycle. So are the cache's internal rules, such as no
read of a released row. The bench does not count the cache's conflict, miss and
forced-fill cycles, because they are not visible at the ports.

Gate-level runs
---------------

The same runs are repeated on netlists that start every flop and memory at random
values. The bench judges no output before the first edge that samples each reset
low, and its own state is set before time 0 passes, so the runs behave the same.

A root clock gate whose enable flop starts at 0 is closed at the first edge of the
power-up reset, so ``pix_valid`` can keep a random 1 until the second edge clears
it. Before the outputs were judged from the third edge, every run on the
synthesized netlist failed from one of the three random starts (seed 3) for this
reason, and the scoreboard took a beat during the reset, which put every later beat
off by one.

Design review coverage
----------------------

.. list-table::
   :header-rows: 1

   * - Finding
     - Covered by
   * - R1 root gates neither wake nor reset their unit
     - Every run: the minimum reset, and the first packet word taken in the first
       cycle after it. The idle run. Gate-level runs from random starts
   * - R2 refill pointers reset on one side only
     - core_reset and fabric_reset runs with the AXI monitor, then warps compared
       exactly
   * - R3 row release thrashes or deadlocks the ring
     - AXI read beats against the model in every run; workload lane rate
   * - R4 one window per strip fails tall regions
     - tall run
   * - R5 mesh bookkeeping on malformed packets
     - malformed run
   * - R6 partial beats and beats across two cells
     - ``pix_keep`` and data checked on every beat of every run. The largest run
       and warp B of small start at an odd column with an odd width, so cell
       boundaries and strip ends fall at odd columns. At the built ``LANES`` of 1
       no beat is partial and none spans two cells (see Known gaps)
   * - R9 queued beats after a fabric reset
     - fabric_reset run
   * - R12 cache fill rate
     - workload and mirror lane rates
   * - R13 cells with 0 to 3 correspondences
     - malformed and outside runs
   * - R14 swap before the last cell is fitted
     - Every run with a warp: the warp packet follows the last cell at once
   * - R15 mesh sent before the previous swap
     - The runs on small. Mesh C's configuration is taken while mesh B waits for
       its swap behind warp A, and its cells wait until the swap. A configuration
       that replaced mesh B's would change the cell size of warp B, which is
       compared exactly. The bench prints the cycle and beat at which each
       configuration and the word after it are taken
   * - R16 source rows running backwards
     - outside run
   * - R17 request withdrawn by a core reset
     - core_reset run
   * - R18 base column fixed too early
     - workload, mirror and tall runs exactly, and the backpressure run with random
       latency
   * - R19 forced fill writing one bank twice
     - Every warp compared exactly, with bursty fill in the backpressure run

R7, R8, R10 and R11 concern timing, scan and cell counts and are covered in the
flow, as *Mythen-GDC design review* says.

Mutants
-------

Sign-off draws 30 mutants of the RTL for its main score and 20 for its control score,
and runs the twelve runs on each until one fails. On the current RTL the bench
catches 28 of the 30 (the bar is 85%) and 18 of the 20 control mutants, 2 of which
sign-off proves equivalent. The four survivors change nothing at the ports in any run,
and every run gives the same cycle counts with and without them.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Reason it survives
   * - ``planner_room`` in ``gdc_cg_mesh`` sees ``footprint_count`` bit 0 stuck at 1
     - Performance only. At the first column of a strip it holds back the planner
       pass for a few cycles when one read is in flight and no footprint waits. The
       planner runs ahead of the walk, so the delay never reaches the pixel port,
       and no check that the specification supports can see it
   * - ``round_row_last`` in ``gdc_cg_planner`` is not cleared by ``core_rst_n``
     - Equivalent. The flop is loaded in every cycle from ``point_second``, which the
       reset clears at its first edge, so from the second edge of the 4-cycle reset
       it holds 0 either way. Every warp also starts with ``clear``
   * - The root gate enable of ``gdc_beat_delay`` loses ``|stage_valid``
     - Equivalent. A beat in the delay line holds one of the cache's output credits,
       and the cache reports busy, which is the gate's wake input, until every
       credit has returned
   * - ``record_push`` in ``gdc_cg_planner`` ignores ``record_full``
     - Not reached. Whenever the record queue is full, the planner waits in its
       release state with the release queue, also four entries deep, full. A count
       of such cycles in the planner stayed at 0 in the workload run, in the
       backpressure run with seeds 7 to 10, and with a 400-cycle output stall after
       every 67th beat, which stops the walk at every position of a row. This is
       not proven

The earlier survivors are now caught as follows. An error response whose beat the
fill holds back was lost when the refill's error flag did not hold its value, which
the four error beats of the axi_error run now meet. A duplicate of cell 127 went
unnoticed with one bit of the map of received cells stuck, which the empty copies in
largest now meet for every bit. A source height that was never loaded went unnoticed
because no tap row reached the bottom of a source, which small now does. A walk
mutant on the last column of a segment was equivalent at 2 lanes, because lane 0
only ever held even columns, and the odd left column of largest now meets it at 1
lane.

Known gaps
----------

* At the built ``LANES`` of 1 every beat carries one pixel, so ``pix_keep`` is always
  1 and no beat spans two cells. The cases hold the expected beats at 2 and 3 lanes,
  with partial beats at the end of odd strips, but the bench runs only the built
  ``LANES``.
* Each reset run resets once in mid-traffic, at one random phase given by its seed,
  and never for less than the specification's 4 cycles. The axi_error run adds four
  core resets while the design is idle.
* In the small runs, configuration C is taken during warp A only because the fit of
  mesh B is shorter than warp A. The bench prints the beat at which it is taken
  (2,288 of 4,096 in the axi_error run) but does not require it.
* The bench does not count taps clamped to the edges of the source, which set no
  status bit. *Mythen-GDC reference model* lists the warps that reach each edge.
* The error responses rest on the fill's timing, as described under Error response.
