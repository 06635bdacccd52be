Mythen-GDC verification
=======================

The top-level testbench ``mythen_gdc_tb`` is written from *Mythen-GDC interface*
alone. It sends a case's packet stream into the design, serves the source image from
a memory model on the AXI port, and compares every pixel beat with the beats that the
reference model wrote for the case. It sees only the ports of ``mythen_gdc``, which
stands once as ``dut`` and whose parameters it never overrides.

The lane count has one setting, ``GDC_LANES`` in the ``defines`` of ``design.json``,
which is 2 in this build. Sign-off passes the design's defines to every read of the RTL
and to the bench build, and synthesis and the equivalence step take them as well. The
design's ``LANES`` and the bench's own ``LANES`` both come from that define, so the
bench always checks the lane count that was built. The checks below hold at 1, 2 and 3
lanes, and run r35 ran all twelve runs at each, though the interface offers 1 or 2.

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
``LANES`` (``meta_lN.memh`` for N lanes) first, then as many packet words and expected beats as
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
models in ``tb/models/`` and the four bench files, with ``-DGDC_LANES=N``, and run it
from the project's root. ``make bench`` builds and runs it through sign-off, with
coverage and mutants. Each run is one set of plusargs:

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
       warp. Prints the lane rate and the samples per cycle of warp A, and fails
       below a lane rate of 0.8
   * - ``+test=mirror``
     - mirror
     - The reference warp with the rotation's other sense. Prints its lane rate
       and samples per cycle, and fails below a lane rate of 0.8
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
     - The second warp packet is held back. In the middle of warp A the packet
       stream is held after the word on offer, and ``fabric_rst_n`` falls at a
       random ``fabric_clk`` cycle for 4 to 12 cycles. The stream resumes in the
       first ``core_clk`` cycle after the reset, up to the second warp packet, and
       ``status_busy`` must then fall. The warps that follow must match the model
       exactly, with their own read beats and no more
   * - ``+test=axi_error +seed=5``
     - small
     - The stream is sent five times, with a core reset of 4 to 7 cycles between
       passes. In each pass one read beat carries SLVERR, as described under
       Error response

Sign-off runs all twelve. Their run time together must stay under 40 seconds. They
take about 6 seconds of simulation at each lane count.

To run the twelve runs on the RTL built with another lane count, use
``make bench-lanes BENCH_LANES=N FLOW=DIR``. It copies the tracked files to
``DIR/lanes_N``, sets ``GDC_LANES`` to N in the copy's ``design.json`` and runs
sign-off's design and bench checks there, without the lock, which the copy does not
have. The copy leaves your working tree and its lane setting alone.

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
50,000 cycles, plus 5,000 for each cell packet, 40 for each expected sample (beats
times ``LANES``) and each AXI beat, and 8 for each packet word, times the number of
passes. The limit counts samples rather than beats because the lanes of one beat that
need different words of one cache bank read in turn, so a beat can take a cycle for
each lane.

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
       last, both counted. The specification's minimum is 0.8. The samples are
       counted from ``pix_keep``, so the partial beat at the end of a strip row
       counts only the pixels that it carries
   * - ``FIGURE samples_per_cycle R``
     - workload
     - Samples of warp A, all lanes together, over the same cycles as
       ``lane_rate``, so it is ``LANES`` times ``lane_rate``
   * - ``FIGURE warp_start_ns T``, ``FIGURE warp_end_ns T``
     - workload
     - Times of warp A's first and last beat, the window of the full-load power
   * - ``FIGURE mirror_lane_rate R``, ``FIGURE mirror_samples_per_cycle R``
     - mirror
     - As ``lane_rate`` and ``samples_per_cycle``, for the other sense of rotation,
       with the same minimum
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

The bench holds the second warp packet back until the abort is over, so that no warp
waits behind the aborted one. After the reset it sends the packet words before that
packet, and ``status_busy`` must then fall within 100,000 cycles, because the only
work left is the fit of the cells already sent. A unit that keeps any state of the
aborted warp would hold ``status_busy`` high here. Once it has fallen, the bench sends
the rest of the stream.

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
       no beat is partial and none spans two cells. Run r35 met both at 2 and 3
       lanes, on the RTL only (see Known gaps)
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
and runs the twelve runs on each until one fails. Assertions are left out of the
mutated RTL, so only the bench's own checks count. At ``LANES`` = 2, ``make bench`` on
commit 08d9f73 gives the following:

.. list-table::
   :header-rows: 1

   * - Score
     - Caught
     - Bar
   * - Main draw
     - 26 of 30 (86.7%)
     - 26 of 30
   * - Control draw
     - 19 of 20 (95.0%)
     - 14 of 20
   * - Line coverage, branch coverage
     - 99.2%, 98.4%
     - 90%, 90%

The same run proves three control mutants equivalent and replaces them (94, 96 and
110 below). Every survivor and every mutant whose proof can run out of time is listed
here, with the test that now catches it or the reason that it cannot be caught. The
numbers are those of the two-lane draw. Mutants 1, 25 and 102 are the survivors of
release 1.0.1, under the same numbers. Their figures at 2 lanes below come from run r50
on the RTL of commit 08d9f73, which later commits leave unchanged. On the patched copy of
release 2.1, whose vertex table has the macro clock gates, the draw takes the same
mutants and the same five survive (runs r57 and r58).

On the twice-patched copy of release 2.2 the draw holds the six new port gates, and
mutant 18 falls on one of them. Mutants 1, 9, 22 and 25 survive again, so the main draw
catches 25 of 30, one below its bar. The control draw catches 19 of 20, or 18 when
sign-off's proof of mutant 110 runs out of time, as in the first sign-off of run r62.
Mutant 18 is listed below. It stands in ``tb/pending`` as a tool row, since the
testbench is locked and no output shows it. Release 2.3 keeps the twice-patched RTL, so
its configuration draws the same mutants with the same survivors (run r69), and the row
stands under its name as well. Its reason adds that a longer ``patience`` does not
lengthen the mutant proofs, whose CPU limits stay fixed (run r65), so mutants 9 and 25,
which the project's own proofs show equivalent, are counted as survivors too. Release 2.4
holds the same gates in ``rtl/`` with the six mends, and its draw takes the same mutants
with the same six survivors (run r75), so the row stands under the names of both its
configurations.

.. list-table::
   :header-rows: 1

   * - Mutant
     - State
     - Reason or test
   * - 9: in ``gdc_cg_walk``, lane 0 reads bit 0 of its segment's last pixel as 1
       when it decides whether to stay in the segment
     - Equivalent at 2 lanes, proved by ``make unit-walk-proof``
     - The mutant would keep lane 0 in a segment for one pixel more when the
       segment's last pixel is even. Lane 0 takes pixel ``x`` of the strip row, and
       ``x`` starts at 0 in every row and steps by ``LANES``, so at 2 lanes lane 0
       only ever takes even pixels, and the compare gives the same answer with bit 0
       set. An odd region start or cell boundary does not change this, because pixels
       and segment ends are both counted from the left edge of the strip. The proof
       shows by induction, from the first core reset, that the pixel of lane 0 is even
       and that the compare is the same with and without the mutant.
       ``make unit-walk-proof-bad`` runs the same proof at 1 lane and requires a
       counterexample from reset. At 1 and 3 lanes the mutant is not equivalent
   * - 22: in lane 1's ``gdc_beat_delay``, the reset input of the root gate enable is
       stuck at 0
     - Caught by ``make reset-x``
     - The enable is then always 1, so lane 1's delay line is clocked in every cycle.
       That costs clock power but changes no value that a bench run compares. The
       four-state reset check requires every root gate to close while the block is
       idle, and fails with "a root clock gate stays open while the block is idle".
       ``make reset-x-bad`` applies the mutant to a copy of the RTL and requires that
       failure. The opposite change, in which the enable loses its ``~rst_n`` term,
       leaves the gate closed through a reset of an empty delay line. No port shows
       that either, so ``make unit-reset-gates`` binds a probe into the root gate of
       every unit of the warp path unit testbench and requires each gate to be open
       from the second edge of every core reset until the first edge after it, as
       *Mythen-GDC interface*, section "Resets" states. ``make unit-reset-gates-bad``
       requires the probe to fail on that change
   * - 25: ``round_row_last`` in ``gdc_cg_planner`` is not cleared by ``core_rst_n``
     - Equivalent, proved by ``make unit-planner-proof``
     - ``round_row_last`` is read only together with ``round_valid``, in
       ``accumulate_open`` and ``extreme_valid``. Both flops load at every edge,
       and at an edge where ``core_rst_n`` is low ``round_valid`` loads 0. So in
       every cycle in which ``round_valid`` is 1, both flops were loaded at an edge
       with ``core_rst_n`` high, where the mutant loads the same value as the
       design. The proof binds the mutant's flag, loaded with the clear alone, beside
       the planner's own, and shows by induction from the first core reset that the
       two flags are equal whenever ``round_valid`` is 1 and that both reads give the
       same next ``accumulate_open`` and ``extreme_valid``. No other logic reads the
       flag, so the mutant's planner follows the design's in every cycle.
       ``make unit-planner-proof-bad`` runs the same proof for a mutant that keeps
       ``round_valid`` through the reset as well, and requires a counterexample from
       reset. Sign-off's own proof of the mutant runs out of time on the whole
       design, so the draw still counts it as a survivor
   * - 1: ``planner_room`` in ``gdc_cg_mesh`` sees ``footprint_count`` bit 0 stuck at 1
     - Survives
     - The mutant lets the planner pass start a row only when no footprint waits
       and none is in flight, so the footprint queue holds one row instead of two.
       It changes when the planner pass starts a row and never a value. Every unit
       behind it takes its input by valid and ready, so the beats, the AXI
       requests and ``status_busy`` follow in the same order with the same values,
       only later, which the backpressure run shows for the design's own stalls.
       At 2 lanes the mutant holds back a row of the planner pass in 12 to 525
       cycles of every run with a warp, and yet each of the twelve runs ends in the
       same cycle with and without it (table below), with the same output. At 1
       lane every run ends in the same cycle too. At 3 lanes the outside run ends 70
       cycles later. The bench judges timing only by the lane rate of the reference
       warp, which the mutant does not change, and the specification gives no other
       latency to test, so no test can catch it
   * - 102: ``record_push`` in ``gdc_cg_planner`` ignores ``record_full``
     - Survives, argued unreachable
     - The mutant acts only in ``PLAN_RECORD`` with four records waiting. Each row
       after a warp's first puts one entry into the release queue before its
       record, and the entry leaves only after the walk has taken the row and the
       cache has issued its last beat. With four records waiting and the release
       queue at most four deep, every row that the walk has taken must then have
       been issued and released, while the walk has not taken the next row
       although its record waits. With the pipeline empty, the walk can only be
       waiting for the first segment of that row from the lane pass of the mesh.
       The lane pass goes first whenever it has room, so the planner pass gains
       on it only while four lane segments wait for the walk, and the walk takes
       those, with the rows that they start, before it can wait again. For rows of
       one segment this keeps the waiting records at three or fewer. For wider
       rows it rests on the walk being slower than the lane pass. No proof by
       induction closed in the 40 minutes of solver time given to it. It took the
       mesh pass, the planner and the walk at 2 lanes, with the tile cache's queue
       of three beats modelled and its beats leaving at any time. Bounded checks
       from reset found no counterexample within 24 cycles, or 20 with the datapath
       cut away, which is too short to plan five rows. The induction step still
       failed at a length of 15 cycles, from states that only invariants across
       the three units would exclude. At 2 lanes, a probe bound into the planner
       of a copy of the RTL saw at most three
       records waiting in ``PLAN_RECORD`` (four only in other states) in the twelve
       runs, in 48 more runs of backpressure, core_reset, fabric_reset and
       axi_error with seeds 1 to 12, and in 21 runs of cases that the reference
       model wrote outside the repository: warps of 1 to 5 columns on cells of 16
       and 32 pixels and last strips of 1 to 5 columns, with and without
       back-pressure. At 1 and 3 lanes, the twelve runs and warps of 1 to 4 columns
       and last strips of 1 to 5 columns under back-pressure never showed more than
       three either. The warp path unit testbench has no planner and cannot add to
       these figures. This is not a proof
   * - 18 (release 2.2): the test enable of the equation macro's read gate inverted
     - Changes no output, shown for the twelve runs by ``make mutant-survivor-18``
     - With ``scan_en`` low the gate then passes every edge, so the macro's read clock
       pin takes edges in cycles in which its read enable is low. The macro keeps its
       read data on such an edge, so no value changes. With ``scan_en`` high the gate
       follows the read enable, and the wrapper holds the macro's read enable low. No
       port shows the extra edges, and the testbench may not look inside the block.
       Sign-off's proof cuts the macro out and counts its clock pin as an output, so it
       finds a difference at once, and its analysis of a RAM's pins while idle does not
       set the mutant aside. ``make mutant-survivor-18`` applies the mutant to a copy of
       the twice-patched RTL and requires every beat, figure and end cycle of the twelve
       runs to equal those without it. ``make mutant-survivor-18-bad`` closes the read
       gate for good instead and requires the comparison to fail. This is a simulation
       of the bench's runs, not a proof. An assertion bound into the two-port macros
       (``tests/cases/port_check_probe``) fails every run with the mutant, but sign-off
       refuses a testbench that reaches inside the design, so it cannot count (run r65)
   * - 110: ``stage3_active`` dropped from the load of ``weighted_a7y`` in ``gdc_fit``
     - Equivalent, proved by sign-off
     - ``weighted_a7y`` loads from a stage-3 operation of ``D_DESIGN`` (flags 3, full
       weight) or ``D_WEIGHTED`` (address 7). While stage 3 is empty its fields and
       the product keep the values of the last operation that passed it, so the
       mutant writes again what that operation wrote. A stage-3 low half has another
       destination. The one difference, ``weight_full`` rising between two
       correspondences, is overwritten by the next ``D_DESIGN`` operation before
       any read. Sign-off's proof of this mutant can run out of time, and it then
       counts as a survivor
   * - 96: the branch of ``gdc_tc_fill`` that issues a second burst is dropped
       from the logic of ``second_burst``
     - Equivalent, proved by sign-off
     - Replaced in the draw
   * - 94: the root gate enable of lane 1's ``gdc_bicubic_lane`` is stuck at 1
     - Equivalent, proved by sign-off
     - Replaced in the draw. The reset check fails it for the same reason as 22

The end cycle of a run below is the ``core_clk`` cycle of the bench's line "stream
done", at which every packet word has been taken, every expected beat has been seen
and ``status_busy`` is low (the last of the five passes of axi_error). The idle run has
no stream and runs the same 4,000 cycles with the same output. Every run passes with
and without mutant 1 at 2 lanes. Held cycles are counted in the mutant's runs, as the
cycles in which the design's rule would let the planner pass start a row and the
mutant's does not.

.. list-table::
   :header-rows: 1

   * - Run
     - End cycle, design
     - End cycle, mutant 1
     - Difference
     - Held cycles
   * - workload
     - 134,836
     - 134,836
     - 0
     - 62
   * - mirror
     - 99,892
     - 99,892
     - 0
     - 15
   * - fit_only
     - 78,007
     - 78,007
     - 0
     - 0
   * - idle
     - none
     - none
     - none
     - 0
   * - largest
     - 293,493
     - 293,493
     - 0
     - 44
   * - malformed
     - 27,800
     - 27,800
     - 0
     - 71
   * - outside
     - 34,797
     - 34,797
     - 0
     - 63
   * - tall
     - 91,820
     - 91,820
     - 0
     - 12
   * - backpressure, seed 7
     - 30,544
     - 30,544
     - 0
     - 105
   * - core_reset, seed 2
     - 35,999
     - 35,999
     - 0
     - 117
   * - fabric_reset, seed 3
     - 23,107
     - 23,107
     - 0
     - 105
   * - axi_error, seed 5
     - 115,757
     - 115,757
     - 0
     - 525

The earlier survivors are caught as follows. An error response whose beat the fill
holds back was lost when the refill's error flag did not hold its value, which the
four error beats of the axi_error run meet. A duplicate of cell 127 went unnoticed
with one bit of the map of received cells stuck, which the empty copies in largest
meet for every bit. A source height that was never loaded went unnoticed because no
tap row reached the bottom of a source, which small now does. In the one-lane draw of
release 1.0.1 (28 of 30 and 19 of 20 caught), a root gate enable of
``gdc_beat_delay`` without ``|stage_valid`` left ``status_busy`` high after an abort,
which the fabric_reset run meets now that it holds the second warp packet back until
``status_busy`` has fallen, as described under Fabric reset abort. Mutant 9 above was
drawn at 1 lane too, where lane 0 takes every pixel, and the odd left column of
largest meets it there.

Known gaps
----------

* The block is built with ``LANES`` = 2, where partial beats end the odd strips of the
  largest and small cases and beats span two cells. At 1 lane every beat carries one
  pixel. ``make bench-lanes`` runs the twelve runs at 1 and 3 lanes (run r41): every
  check passes at 1 lane, and at 3 lanes every beat matches but the workload run fails
  the lane rate bar (0.7586), which is the RTL's throughput at that count. Coverage,
  mutants and the gate-level runs are judged at 2 lanes only.
* Each reset run resets once in mid-traffic, at one random phase given by its seed,
  and never for less than the specification's 4 cycles. The axi_error run adds four
  core resets while the design is idle.
* In the small runs, configuration C is taken during warp A only because the fit of
  mesh B is shorter than warp A. The bench prints the beat at which it is taken
  (2,288 of 4,096 in the axi_error run) but does not require it.
* The bench does not count taps clamped to the edges of the source, which set no
  status bit. *Mythen-GDC reference model* lists the warps that reach each edge.
* The error responses rest on the fill's timing, as described under Error response.
* The cases of the directed testbench are not among sign-off's runs, so coverage,
  mutants and the gate-level runs do not see them, and the directed testbench runs at
  the built lane count only.

Directed testbench
------------------

Some rules of *Mythen-GDC interface* need stimulus that the top-level testbench cannot
give: a packet source that pauses right after a header, a sink that holds
``pix_ready`` low through a fabric reset at a chosen time, and a memory whose latency
changes from one request to the next while the sink is always ready. The directed
testbench ``gdc_directed_tb`` in ``tests/directed/`` gives them. Like the top-level
testbench it is written from the interface alone, holds ``mythen_gdc`` once as
``dut`` with the macro and cell models, and reuses the AXI memory model, both
monitors and the case formats of ``tests/cases``. It compares every transferred beat
with the case's expected beats. At the end of a scenario it checks, as the top-level
testbench does, that ``status_busy`` stays low for 64 cycles, that ``status_error``
has its expected value, that no AXI beat is outstanding and that the AXI read beats
equal the case's count.

In every scenario it also watches ``status_busy`` at every ``core_clk`` edge, by the
rule of *Mythen-GDC interface*, section "Status", that it is 1 from the header of any
packet until the work that the packet started has ended:

* From the edge after a header is transferred until the packet's last word is
  transferred, ``status_busy`` must be 1.
* Once it has fallen, it must stay 0 until the next packet word is transferred. A rise
  with no packet word in between shows that it fell while work was left.

You pick a scenario with ``+test=NAME`` and give ``+case=NAME`` and ``+seed=N`` as for
the top-level testbench. Each run prints lines that begin with ``directed:`` and ends
with ``BENCH PASS`` or ``BENCH FAIL``. It fails when no packet word, pixel beat or AXI
beat has moved for 100,000 cycles, and when it runs past a limit set from the case.

.. list-table::
   :header-rows: 1

   * - Scenario
     - Default case
     - What it does and checks
   * - ``stream``
     - none
     - The whole stream back to back, with the memory answering 80 ``fabric_clk``
       cycles after each request and the sink always ready
   * - ``latency``
     - downscale
     - As ``stream``, with each request answered after 1 to 300 ``fabric_clk``
       cycles, drawn from the seed. Every sample must follow "Warp arithmetic" and
       "Cache window rules" whatever the latency (*Mythen-GDC warp path*)
   * - ``busy_pause``
     - short_warps
     - The configuration packet, then 20 quiet cycles. Each cell packet but the last,
       and the first warp packet, pauses for 20 cycles after its header, and each
       packet is followed by 20 quiet cycles. The last cell packet is sent whole, and
       the later warps back to back
   * - ``abort_held``
     - short_warps
     - Warp A runs to its end. Warp B is sent with ``pix_ready`` held 0. Once no AXI
       beat is outstanding and none has moved for 300 cycles, its first beat must be
       offered, ``status_busy`` must be 1 and ``status_error`` 0. ``fabric_rst_n`` is
       then low for 6 cycles, and from the fourth ``core_clk`` edge after its fall
       ``pix_valid`` must be 0. ``status_busy`` must fall with ``status_error`` set,
       because the reset discarded beats of a warp that were not yet transferred
       (*Mythen-GDC interface*, "Resets"). With ``pix_ready`` 1 again no beat may
       come in 200 cycles. Warp C then runs and is compared exactly, and the read
       beats must equal the case's count, since warp B read all its rows before the
       reset

``make directed`` runs the following, each with seed 1:

.. list-table::
   :header-rows: 1

   * - Scenario
     - Case
     - Rule that the run checks
   * - ``latency``
     - downscale
     - The samples of every warp are exact under any memory latency. At a horizontal
       scale of 2 each strip takes source rows that only its zeroed windows touch, so
       their fills can still be in flight when the strip ends and the next strip
       takes the same ring slots
   * - ``busy_pause``
     - short_warps
     - ``status_busy`` through paused packets and in the quiet cycles after them
   * - ``abort_held``
     - short_warps
     - A fabric reset that discards beats of a warp waiting in the output FIFO sets
       the error bit, and none of its beats is delivered
   * - ``stream``
     - widest
     - A region of 4,096 columns, the widest that ``width_m1`` and the mesh allow, in
       32 strips, and then a ``reuse`` warp, which starts only once the warp engine
       is idle after the first
   * - ``stream``
     - right_edge
     - ``top_base`` rounds up, so the last source column is within reach for source
       widths 4, 11 and 1 samples above a multiple of 12
   * - ``stream``
     - dropped_warp
     - A warp without ``reuse`` whose region is one column wider than its mesh swaps
       the mesh in and is dropped with the error bit. A ``reuse`` warp then runs on
       that mesh, and the next mesh (configuration, four cells and warp) must be taken
       and warped

The top-level testbench reads these cases as well. ``+test=backpressure
+case=downscale`` meets the rule of the latency run, and ``+test=largest
+case=widest``, ``+test=outside +case=right_edge`` and ``+test=malformed
+case=dropped_warp`` run the other three cases as the ``stream`` scenario does. They
pass on the current RTL (the backpressure run with every seed from 1 to 12) and take 0.7
seconds together, against 5.4 seconds for the twelve runs. Sign-off takes at most
twelve runs, so they are not among its runs.

Running the directed testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make directed FLOW=DIR NUM_CORES=N`` builds the testbench with Verilator at the
design's lane count and runs it, and then runs each scenario again in the four-state
simulator, where every register starts unknown. It prints a line per run, and fails
when the build fails, when a run fails and when a run ends without a verdict. The logs
are in ``DIR/directed``. ``DIRECTED_RUNS`` (words of ``scenario:case:seed``) replaces
the list of runs, ``DIRECTED_RTL`` replaces the list of RTL files, for example with a
copy, and ``DIRECTED_FOUR_STATE=0`` leaves out the four-state runs. With 4 threads the
target takes about 18 seconds, of which the build takes 10. Each run takes less than
half a second in Verilator and less than 2 seconds in four states.

``make directed-bad``, which CI runs, applies each patch in ``tests/cases/directed_bad/`` to
a copy of ``rtl/``. Each patch puts one fault back, and the target fails unless the
run that must catch it fails with the line below. Each copy takes about 13 seconds.

.. list-table::
   :header-rows: 1

   * - Patch
     - Change
     - Run
     - Failure
   * - ``slot_reuse``
     - A released ring slot is allocated again while the fill of its previous row is
       outstanding
     - latency, downscale
     - ``beat 64: expected data dc741 keep 11 last 0, seen data d1192``
   * - ``strip_wrap``
     - The pixel walk compares the next strip's left column in 12 bits, which wrap at
       4,096
     - stream, widest
     - ``watchdog: no transfer on any port for 100000 cycles, 279 of 279 packet words
       and 2048 of 2064 beats done, status_busy 1``
   * - ``top_base_floor``
     - ``top_base`` rounds down
     - stream, right_edge
     - ``beat 5: expected data a2a72 keep 11 last 0, seen data 00000``
   * - ``drop_without_swap``
     - A warp without ``reuse`` dropped for its region makes no swap
     - stream, dropped_warp
     - ``watchdog: no transfer on any port for 100000 cycles, 76 of 107 packet words
       and 0 of 768 beats done``
   * - ``abort_no_error``
     - An abort sets the error bit only while the coordinate generator runs the warp
     - abort_held, short_warps
     - ``status_error not set after a fabric reset discarded the beats of warp B``
   * - ``busy_gap``
     - The ingress does not count a packet whose last word has not arrived as work
     - busy_pause, short_warps
     - ``status_busy low inside a packet, 2 words sent``

The RTL of release 2.3 fails the same six runs with the same lines, in Verilator and
in four states. The four top-level runs above fail on it too, the backpressure run on
downscale with every seed from 1 to 12.

Warp path unit testbench
------------------------

The top-level testbench cannot see in which order the lanes read the cache, so the
rules that let the lanes run a beat apart are checked by a unit testbench,
``gdc_warp_tb`` in ``tests/unit/``. It is written from *Mythen-GDC warp path*
(sections "Window address", "Tile cache" and "Interface between the units") and
*Mythen-GDC lanes and pixel output*, and takes ``LANES`` from the ``GDC_LANES``
define, as the design does.

The bench holds one tile cache with ``OUT_DEPTH`` = 16 and, behind it, one lane and
one beat flag delay line per lane and the pixel output, wired as at the top level.
It plays the other units itself:

* The window address stage. The bench drives the request ports directly. A case
  gives each lane's first tap row and column, and the bench clamps the taps, checks
  each window row against the base column span of its row and forms the bank
  addresses, use bits, needed slots and select fields by the bank mapping of
  *Mythen-GDC plan*, section "Tile cache organization". Filter phases are random. A
  lane with ``keep`` = 0 has no use bits, no needed rows and every row zero, and
  random values in all other fields.
* The row planner. Allocations go out in order, each once the run has seen a given
  number of ``row_done`` pulses, and a beat is offered only after the allocation of
  every row that it reads has been taken. Each run starts with a ``ring_clear``
  pulse.
* The refill unit. A memory model returns each burst after a latency, with the gaps
  and the fetch ready rate that the case sets. Each source sample is a hash of its
  row and column, and bits 63:60 of every word carry other bits, which the cache
  must ignore. A case can hold back a row, or its later beats, until a given number
  of ``row_done`` pulses. An abort or a core reset drops every burst in flight.
* The pixel sink, ready at the rate that the case sets, with stalls long enough to
  use up every credit.

Checks
~~~~~~

Each failure prints a line that begins with ``gdc_warp_tb: FAIL`` and gives the case,
the cycle, the lane and the beat. The bench checks the following in every case:

* Each lane delivers one window for every beat, in beat order. The window of a kept
  lane equals the source samples at its clamped taps, with zeros for rows outside
  their span, and its phases are those sent. A lane with ``keep`` = 0 delivers a
  window of zeros. ``beat_keep`` and ``beat_last`` are those of the beat.
* No lane delivers the window of a beat before every lane has delivered the beat
  before it, so no lane runs two beats ahead.
* Where every row is present before the first beat and no credit runs out, two
  lanes that need different words of one bank read in the documented order: within
  a beat the lower lane first, and every lane of the older beat before any lane of
  the newer one. Elsewhere a lane that misses may let a later lane go first.
* Every pixel beat is compared in order with the expected beat: the interface's
  filter of the expected window, computed in integers, for each kept lane, zero for
  the others, and ``pix_keep`` and ``pix_last``.
* No more than ``OUT_DEPTH`` beats lie between the window registers and the pixel
  port.
* At the end of each run, the ``row_done`` pulses equal the last beats, the cache
  reports ``cache_idle``, no unit is busy, and no window or pixel beat follows in
  40 cycles.
* No control output is unknown outside reset. From the third edge of a core reset no
  window, pixel beat, fetch or ``row_done`` is offered. While ``abort`` is high no
  window is valid, and ``pix_valid`` is low from the cycle after the abort cycle.
* A run fails when no window, pixel beat, allocation or fill beat has moved for
  3,000 cycles, or when it runs past 20,000 cycles and 200 for each beat.
* Each case fails unless it reached the state it is named for, such as the lanes
  a beat apart.

The lanes count as a beat apart in a beat when one lane reads it in the same cycle
as another lane reads the beat before. The assertions in the RTL stay on. In the
simulator the first one that fires ends the run without a verdict, and the four-state
simulator reports each one and goes on. Either way the run fails.

Cases
~~~~~

Cases that need two lanes are skipped at one lane, with a line that says so.

.. list-table::
   :header-rows: 1
   :widths: 16 8 56 20

   * - Case
     - Lanes
     - What it does
     - Review finding
   * - staircase
     - 2, 3
     - 48 beats (24 at three lanes), each with a one-row step between neighbouring
       lanes, and each next beat on the rows of the upper lane, so the lanes stay a
       beat apart. At two lanes the windows of the 48 beats must span no more than
       52 cycles
     - T1
   * - conflict_pair
     - 2, 3
     - 12 beats in which the lower lane needs other words of the banks of the upper
       lane of the beat before, two rows higher, and also steps one row to its own
       upper lane. At least two of these conflicts must meet the lanes a beat apart
     - T1, T6b
   * - rows_apart_2, rows_apart_3
     - 2, 3
     - First tap rows of neighbouring lanes 2 or 3 apart, so that one beat's windows
       span six or seven slots. Such a beat must occur both with the lanes level and
       with the lanes a beat apart
     - T2
   * - row_done_miss
     - 1, 2, 3
     - The first beat of a strip row needs rows 60 to 63, whose data the memory
       returns only after the ``row_done`` of the previous row's last beat. That last
       beat must be read with the lanes a beat apart, so its upper lane is still to
       read when the next beat misses
     - T6d
   * - head_row_miss
     - 2, 3
     - The upper lane of the head beat needs row 20, whose last ten beats arrive
       after the ``row_done`` of the beat before, while the lower lanes wait on the
       next beat. Those lanes are clamped to the release line and hold four banks,
       which take seven of the last ten beats, so no forced fill cycle comes for the
       last three. The fill must still complete the row, because the banks of a head
       beat that misses are free for it (*Mythen-GDC warp path*, section "Fill")
     - T6d
   * - abort_apart
     - 1, 2, 3
     - 60 beats with the lanes a beat apart. Once the lanes have run apart and lane 0
       has delivered 8 windows, ``abort`` is high for 8 cycles. A ``ring_clear`` then
       starts a run of 24 beats with other base columns, whose first beat is offered
       at once and must not pair with a sample of the aborted run
     - T6e
   * - reset_apart
     - 1, 2, 3
     - As abort_apart, with a core reset of 5 cycles in place of the abort. The new
       run's first allocation and first beat are offered in the first cycle after
       the reset
     - T6e
   * - partial_beats
     - 2, 3
     - 8 strip rows of 5 beats with the lanes a beat apart. The last beat of each row
       carries fewer lanes, with random fields in the others. One such beat must be
       read with the lanes apart
     - T6c
   * - backpressure_apart
     - 1, 2, 3
     - 150 beats with the lanes a beat apart. The sink is ready in 70% of cycles and
       stalls for 70 of every 160, so the credits run out. An output stall must hold
       the cache for 20 cycles
     - T6d
   * - mixed
     - 1, 2, 3
     - 30 strip rows of 10 beats with random rows per lane, columns that leave taps
       outside the span or clamp them at the source's left and top edges, partial
       last beats, gaps between beats, and 96 source rows through the 64 slots, each
       reused after the ``row_done`` of the last row that reads it. Memory latency
       of 5 to 60 cycles, fetch ready in 70% of cycles, gaps in 25% of fill beats,
       sink ready in 75% of cycles with stalls
     -

Running the bench
~~~~~~~~~~~~~~~~~

``make unit-warp FLOW=DIR NUM_CORES=N`` builds and runs the bench with Verilator at 1,
2 and 3 lanes, and then in the four-state simulator at each count through
``tools/checks/unit_warp_four_state.sh``, where every register starts unknown. Each
run prints a line per case and ends with ``UNIT PASS`` or ``UNIT FAIL``. The target
fails when a run fails, when a build fails and when a run ends without a verdict.
The logs are in ``DIR/unit_warp``. ``UNIT_WARP_LANES`` limits the lane counts, and
``UNIT_WARP_RTL`` replaces the list of RTL files, for example with a copy. Each build
takes about 20 seconds and each run less than a second.

The bench draws its positions, phases and timing from fixed seeds. Give the binary
``+seed=N`` for another draw.

Results
~~~~~~~

The table gives ``make unit-warp`` on the tile cache of run r41 (the three-entry queue
with its bank reservation fix). Both simulators gave the same verdict in every case,
and the whole target took about 63 seconds on 4 threads.

.. list-table::
   :header-rows: 1

   * - Case
     - 1 lane
     - 2 lanes
     - 3 lanes
   * - staircase
     - skipped
     - pass, 48 beats in 49 cycles
     - pass, 24 beats in 49 cycles
   * - conflict_pair
     - skipped
     - pass, 11 conflicts while apart
     - pass, 33 conflicts while apart
   * - rows_apart_2, rows_apart_3
     - skipped
     - pass, 2 beats level and 6 apart
     - pass, 1 beat level and 4 apart
   * - row_done_miss
     - pass
     - pass
     - pass
   * - head_row_miss
     - skipped
     - pass
     - pass
   * - abort_apart, reset_apart
     - pass
     - pass
     - pass
   * - partial_beats
     - skipped
     - pass, 8 partial beats apart
     - pass, 8 partial beats apart
   * - backpressure_apart
     - pass
     - pass
     - pass
   * - mixed
     - pass
     - pass
     - pass
   * - Verdict
     - ``UNIT PASS``
     - ``UNIT PASS``
     - ``UNIT PASS``

The simulator's runs also pass with ``+seed=1`` to ``20`` at each lane count.

The first version of the three-entry queue failed head_row_miss at two and three
lanes on the watchdog. The upper lane waited on beat 1 for row 20 and the lower lanes
waited on beat 2, but those lanes, which could not read, still kept their banks from
the fill, and three beats of row 20 stayed in the staging buffer with no forced cycle
to come. mixed ended the same way with some seeds (1, 3, 6 and 9 of 1 to 12 at two
lanes, 8 and 10 at three), when the last row fetched was the one missing. The fix
lets a lane on the second beat claim banks only while every lane of the head beat
can read.

The bench fails on deliberately broken copies of the tile cache. The first is kept as
``tests/cases/unit_warp_bad/abort_keeps_pointer.patch``, and ``make unit-warp-bad``,
which CI runs, applies it to a copy of the RTL and fails unless abort_apart fails at
two lanes. With the abort no longer clearing the lane pointers, abort_apart alone
fails at every lane count in both simulators: the first windows of the new run are
those of the beat after, and at two and three lanes the pixel output's assertions
fire as well. With the newer beat's lanes placed before the older beat's in the lane
order, conflict_pair, rows_apart_2 and 3, head_row_miss, backpressure_apart and mixed
failed at two lanes, with lanes two beats ahead, and every case failed at three. That
copy was not kept.

The bench leaves these unchecked:

* ``refill_down`` stays low and ``fill_error`` is never set, so the abort through the
  refill unit and the error pulse are left to the top-level testbench.
* ``request_ready`` and ``alloc_ready`` during a core reset are not judged, because
  the coordinate generator is in reset too and offers nothing.
* A lane with ``keep`` = 0 is driven as the window address stage leaves it, with no
  use bits and no needed rows. Use bits on such a lane are outside the contract.
* Forced fill cycles, conflicts and misses are not counted, since the bench sees
  only their effect on the order and timing of the windows.
