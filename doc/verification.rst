Mythen-GDC verification
=======================

The top-level testbench ``mythen_gdc_tb`` is written from *Mythen-GDC interface*
alone. It sends a case's packet stream into the design, serves the source image from
a memory model on the AXI port, and compares every pixel beat with the beats that the
reference model wrote for the case. It sees only the ports of ``mythen_gdc``, which
stands once as ``dut`` with its built ``LANES`` of 2, and it overrides no parameter.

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
that the specification allows. ``scan_en`` is held at 0.

Cases
-----

Every case folder in ``tests/cases/`` is written by the reference model's generator,
in the formats of that folder's README. The bench reads ``meta_l2.memh`` first, then
as many packet words and expected beats as it gives, and loads ``source.memh`` into
the memory model over zeros. A missing file or a value out of range fails the run.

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
     - A 16 x 12 mesh of 16-pixel cells with 4 to 6 correspondences each
   * - ``+test=malformed``
     - malformed
     - Unknown types, wrong lengths, fields out of range, a duplicate, a missing and
       out-of-range cells, a cell of 17, a clear packet, an abandoned mesh, cells
       with 0 to 3 correspondences and a singular cell, a warp waiting for its last
       cell, and a mesh with another cell size sent while warp A runs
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
     - ``pix_ready`` high in 70% of cycles, memory latency 20 to 200 cycles per
       request, ``axi_arready`` low in 30% of cycles, gaps in 20% of read beats and
       in 20% of packet words. The output must not depend on any of them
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
       and ``fabric_rst_n`` falls at a random ``fabric_clk`` edge for 4 to 12
       cycles. The stream resumes in the first ``core_clk`` cycle after the reset,
       and the warps that follow must match the model exactly
   * - ``+test=axi_error +seed=5``
     - small
     - One of the read beats 3 to 15 carries SLVERR, and the monitor must count
       exactly one. Its data is still used, so the beats are unchanged, and
       ``status_error`` must end at 1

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
  count, so each source row is read once per strip. The fabric_reset run prints the
  count but does not check it, because the aborted warp's reads are cut short.

While every packet word has been taken and expected beats remain, ``status_busy``
must be high.

Packet and pixel ports
~~~~~~~~~~~~~~~~~~~~~~

* From the first edge that samples ``core_rst_n`` low until the edge that samples it
  high, ``pkt_ready``, ``pix_valid``, ``status_busy`` and ``status_error`` are low.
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
AXI beat, and 8 for each packet word.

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
     - As ``lane_rate``, for the other sense of rotation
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
     - ``pix_keep`` and data checked on every beat of every run. Neither case
       occurs at the built ``LANES`` (see Known gaps)
   * - R9 queued beats after a fabric reset
     - fabric_reset run
   * - R12 cache fill rate
     - workload and mirror lane rates
   * - R13 cells with 0 to 3 correspondences
     - malformed and outside runs
   * - R14 swap before the last cell is fitted
     - Every run with a warp: the warp packet follows the last cell at once
   * - R15 mesh sent before the previous swap
     - workload, malformed and the runs on small send a mesh while the warp before
       it runs. The hold-back itself is not exercised (see Known gaps)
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

Known gaps
----------

* Every case has even strip widths and an even region left column, so at the built
  ``LANES`` no beat is partial (``pix_keep`` of ``01``) and none spans two cells.
  The checks exist but are not exercised.
* No case sends a configuration packet while a complete mesh waits for its swap
  behind a running warp, so the hold-back of R15 is exercised only for cell and
  warp packets that arrive behind a running warp.
* Each reset run resets once, at one random phase given by its seed, and never for
  less than the specification's 4 cycles.
