Mythen-GDC own checks
=====================

The sign-off command judges timing, total power at full load, static IR drop,
placement, routing, the physical decks, equivalence, crossings and the testbench on
RTL and netlists. It does not measure the power of the idle and fit-only activities,
the SLVT share, the share of flops behind clock gates, a scan shift through the chains,
or the utilization of the fixed L-shaped core. Short scripts under ``scripts/``
measure these on the files that the flow leaves. Each one
prints its progress, ends with one ``PASS`` or ``FAIL`` line that carries its figure,
and exits nonzero on a miss. A missing file, an unread report or a statement that a
reader does not understand is a failure, never a pass.

.. list-table::
   :header-rows: 1

   * - Key
     - Script
     - Measures
     - Bar
     - Input
   * - ``power_idle_ratio``, ``power_fit_only_ratio``
     - ``power_ratios.py``
     - Standard-cell power of the idle and fit-only runs over the workload run
     - at most 0.15 and 0.35
     - routed netlist, SPEF, testbench
   * - ``slvt_share``
     - ``check_slvt.py``
     - SLVT cells among standard cells
     - at most 25%
     - final netlist or DEF
   * - ``clock_gated_flops``
     - ``check_clock_gating.py``
     - Flops whose clock passes through a clock gate
     - at least 92%
     - final netlist or DEF
   * - ``scan_shift``, ``scan_shift_four_state``
     - ``scan_shift_sim.py``
     - A pattern shifted through every chain, macro enables low
     - no wrong bit, no enable high
     - routed netlist with scan ports
   * - ``core_utilization``
     - ``check_utilization.py``
     - Cells and macros over the L-shaped core
     - 54% within 52 to 56%
     - floorplan DEF

Running the checks
------------------

``flow/checks.mk`` has one target for each script and a ``checks`` target that runs
all of them and fails at the end if any failed. The inputs are make variables, so you can
point them at any run:

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
   * - ``FINAL_NETLIST``
     - ``build/flow/final/mythen_gdc.v``
   * - ``FINAL_DEF``
     - ``build/flow/final/mythen_gdc.def``
   * - ``SPEF``
     - ``build/flow/final/mythen_gdc.spef``
   * - ``FLOORPLAN_DEF``
     - ``build/flow/floorplan/floorplan.def``
   * - ``POWER_SDC``
     - ``flow/constraints/func.sdc``
   * - ``CHECKS_DIR``
     - ``build/flow/checks`` (work folders and logs)

For example::

    make checks FINAL_NETLIST=build/flow/final/mythen_gdc.v SPEF=build/flow/final/mythen_gdc.spef
    make check-slvt FINAL_DEF=build/flow/place/place.def

The SLVT and clock-gating checks read ``FINAL_DEF`` in the targets, and take a
Verilog netlist as well. The scripts share the netlist, DEF and LEF readers of
``scripts/netlist_reader.py``. They need Python 3, Verilator and OpenSTA (``sta``),
and read the kit's LEF, Liberty and cell models from ``$FLOW_HOME/platforms/asap7``.
Run them from the project's root. A check that misses its bar stands in
``tb/pending`` under its key, which has no colon, with its figure::

    power_idle_ratio      0.19 against 0.15 at TT, routed netlist of the first full pass

Power ratios
------------

The testbench runs on the routed netlist once for each of ``+test=workload``,
``+test=fit_only`` and ``+test=idle``, with ``+period_ns`` set to the first clock of
``design.json``. The bench, its top, the RTL files and the design's top are taken from
``design.json``. Each run gives its window by the bench's own ``FIGURE`` lines, and
only the activity inside the window counts. A run whose bench does not end with
``BENCH PASS`` on the netlist still gives its figures, but the check fails. Flops start
at zero, because the windows open long after reset and sign-off's gate simulation
judges the start from random states.

``make check-power`` simulates the three runs side by side in the team's four-state
simulator through ``tools/checks/power_activity.sh``, which dumps each whole run as a
VCD file. ``power_ratios.py --activity-dir`` then cuts the window out of each VCD into
a SAIF file. ``make check-power-verilator`` needs no team tool. It simulates each run
twice in Verilator: a quick RTL pass gives the window, and the netlist pass writes a
SAIF file of that window alone and must print the same figures as the RTL pass.

.. list-table::
   :header-rows: 1

   * - Run
     - Window
     - Role
   * - ``workload``
     - ``warp_start_ns`` to ``warp_end_ns``
     - full load
   * - ``fit_only``
     - ``fit_start_ns`` to ``fit_end_ns``
     - fit-only load
   * - ``idle``
     - ``idle_start_ns`` to ``idle_end_ns``
     - clocks running, no traffic

The power of each window is computed by OpenSTA at the typical corner (TT, 0.70 V,
25 C), which is the corner of the sign-off power check, from the TT Liberty files of
the RVT, LVT and SLVT cells and of the macros, the functional-mode constraints and the
SPEF. The standard-cell power is the total less the macro and pad groups. The check
fails when fewer than 95% of the pins take their activity from the dump, a clock or a
constant, as the analyzer applies it, because the ratio would then rest on default
activities.

The check writes ``power_table.txt`` and ``power_table.rst`` into its folder, with each
run's window, the clock-network, sequential and combinational dynamic power, the
standard-cell leakage, and the macros as sign-off counts them: each macro's Liberty
power at the run's activity plus the limits' ``[power] macro_mw``, added whatever the
activity. The macros' Liberty files are read from run-time copies without their
clock-to-output arcs, because the analyzer otherwise leaves their read data and the
logic that it drives with no activity.

The cell models are the kit's RVT Verilog models, copied under the LVT and SLVT names.
Their flop outputs are delayed by 10 ps in the copy, because in a zero-delay netlist a
flop on a deeper branch of the clock tree would otherwise take its neighbour's new
value. Only the pins of each cell are traced. The SAIF records the clock tree, the
clock gates and the macros' pins, so a closed gate counts. Names that hold ``/`` are
renamed in copies of the netlist and the SPEF, because the SAIF reader takes ``/`` as
a hierarchy divider, and the scopes of unnamed primitives are dropped from the SAIF.

At about 80,000 cells the Verilator netlist simulation took 44 minutes to build and ran
75 cycles a second, or 40 with the trace on, so that check takes over an hour. On a
60,000-cell netlist the four-state simulator ran the workload run in 20 seconds, or
6 minutes while it wrote an 8 GB VCD file, and cutting the window out of that file took
about 25 minutes. Leave about 20 GB free in the work folder. The VCD files are removed
once the figures are out.

SLVT share
----------

Every instance whose LEF class is ``CORE`` is counted, apart from taps, fill and decap
cells (classes ``CORE WELLTAP`` and ``CORE SPACER``), which the flow adds in the RVT
flavour and which would only lower the share. Macros are left out. A cell is SLVT when
its master ends in ``_SL``.

Clock gating
------------

A flop is an instance of a ``DFF*``, ``SDF*`` or ``ASYNC_DFF*`` master. Its clock pin is
traced towards the root through buffers and inverters (``BUF*``, ``HB*``, ``INV*``,
``CKINV*``) to the first cell that is not one of these. The flop is gated when that
cell is a clock gate (``ICG*``) whose enable is not tied high. A clock from a port or
from other logic leaves the flop ungated, and a clock pin that cannot be traced (no
single driver, or a loop) fails the check. The first ungated flops are listed by name.

Scan shift
----------

The script traces each chain in the netlist from ``scan_in[i]`` through scan inputs,
buffers and inverters to ``scan_out[i]``, and fails when a chain branches, ends on
another chain's output, mixes clock domains or leaves a flop off every chain. It also
fails when the test input of a clock gate is not driven from ``scan_en`` through
buffers, because such a gate can stop the shift clock. It then
writes two include files for ``tests/scan/scan_shift_tb.sv`` into its work folder: the
chain lengths and inversions, and the instance of the netlist with its ports connected.
The testbench keeps ``scan_en`` at 1, drives both clocks at 100 MHz, drives random bits
into every chain for twice the longest chain plus 64 cycles, and drives every other
input with random values each cycle. Each bit must appear at ``scan_out`` after exactly
its chain's length, inverted where the chain inverts. At every falling clock edge an
assertion checks that every macro enable (``ce_in`` and ``we_in`` of
``fakeram_256x64``, ``ren_in`` and ``wen_in`` of ``fakeregfile_64x64``) is low, as
design review R8 asks. The cell models are those of the power check, and the macro
models are ``tb/models``.

Verilator simulates in two states from a random start, so it cannot show an unknown
value. ``make check-scan-four-state`` runs the same testbench on the same includes in
the team's four-state simulator, from unknown flops, through the wrapper
``tools/checks/scan_shift_four_state.sh``. There an unknown value that reaches
``scan_out`` after the chain's length counts as a wrong bit, such as one behind a
clock gate whose enable is unknown. ``make checks`` runs only this four-state route:
on the routed netlist of run r20 (64,000 cells) it shifted all 8 chains, 11,669 bits,
with no wrong bit in 6 s, while the Verilator build of the same bench had not finished
after several minutes and was stopped. ``make check-scan`` keeps the Verilator route
for smaller netlists.

The spare flops and clock gates stand in no chain and have their pins tied, so the
script leaves out every flop named ``spare_`` whose clock is on a tie net (the output of a
tie cell, or a constant), and every clock gate named ``spare_`` whose clock and test input
are both tied. It prints their count and writes them to
``spare_flops.txt`` and ``spare_gates.txt`` in its work folder. A cell named ``spare_``
whose pins are not tied counts as a functional cell, so a flop off every chain, a gate
with its test input off ``scan_en`` and a spare flop on a functional clock still fail
(``make check-bad-scan-spares``, ``make check-bad-scan-gate-spares``). The preparation
that the four-state route runs first judges the clock gates' test inputs as well, so
that route fails on a gate off ``scan_en`` too. On the release 2.4 layout (run r76) the
four-state route leaves out 82 spare flops and 41 spare gates, finds all 2,100 other gates
on ``scan_en`` and shifts 14,393 bits with none wrong.

Spare cells
-----------

``make check-spares`` reads the final DEF of the layout with spares and the spare plan that
the placement stage writes (``build/spares/layout/reports/plan.rpt``). It fails on a spare
input that is open or on another net than its cluster's tie net, on a spare output that
is on any net, on a tie net that anything but its own tie cell drives or that reaches
outside its cluster, on a spare outside its square, and on a kept square without a
cluster or a listed move. ``make check-bad-spares`` writes a small layout of two clusters
(``tests/cases/spares_check``), which must pass, and one copy for each of these faults,
each of which must fail with its line. ``make spares-held-wires`` compares every NETS and
SPECIALNETS entry of the routed DEF with that of the flow's routed layout before fill
(``build/flow/eco/eco.def``). It fails on any difference but the tie nets, and on tie net
wiring that differs from the held route's. ``make spares-held-wires-bad`` shows it failing
on one start wire moved by one track.

Core utilization
----------------

The floorplan DEF holds every instance of the synthesized netlist and the placed
macros. The core is measured row by row. Each row band spans from its westmost to its
eastmost row, widened to any macro that overlaps it or lies within 5 um above or below
it, because keep-outs cut rows short beside macros. Notches at the row ends up to
20 um tall are then closed. The core is then compared with ``CORE_AREA`` of the flow's
settings in database units, and the check fails if they differ. The utilization is the area of the standard cells (taps, fill and
decap left out) and macros over that fixed core, as the plan defines it: the standard cells
are those of the synthesized netlist (``--netlist``), because the floorplan DEF is
written after the scan flop swap, which adds about 770 um2 of cell area. The script
prints the DEF's own cell area beside the figure. The sign-off placement figure
``utilisation_pct`` differs because it counts taps and is taken after placement.

Gated macro clocks
------------------

Eight macro clock pins have a gate of their own: the clock pin of each vertex table and
both pins of each two-port macro (*Mythen-GDC clock tree*). These checks concern them:

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Measures
     - Bar
   * - ``check-macro-clock-spares``
     - ``macro_clock_check.py --pins``
     - Cycles in which each gated pin takes a clock edge with its own enable low
       (``ce_in`` for a vertex table's ``clk``, ``ren_in`` for ``rclk``, ``wen_in`` for
       ``wclk``), in the workload, fit-only and idle runs on the final netlist of the
       layout with spares
     - none
   * - ``check-power-ports``, run by ``make checks-spares`` in place of ``check-power``
     - ``power_ratios.py``
     - The power table of the power check, with the ingress pair, the equation macro,
       the vertex table pair and the eight tile cache banks each on rows of their own,
       as Liberty power and as sign-off counts it
     - the ratios above, and at most 0.6 mW of Liberty power for the ingress pair at
       full load and fit-only and 0.45 mW for the vertex table pair at idle
   * - ``mutant-survivor-18``
     - ``bench_compare.py``
     - The twelve testbench runs of the RTL with sign-off's mutant 18 in place, against
       those without it
     - equal

Their bad inputs are hand-written runs in which a vertex table macro takes one edge with
its enable low in the idle run (``check-bad-macro-clock-case``) and in which the equation
macro's write pin takes one edge with its write enable low in the fit-only run
(``check-bad-macro-clock-ports-case``), a small netlist with two ungated two-port macros
under ``u_ingress`` (``check-bad-power-ingress-pair``), two ungated vertex table macros
(``check-bad-power-macro-pair``, below) and the equation macro's read gate closed for good
(``mutant-survivor-18-bad``). The limit of 0.6 mW allows for the pair's 0.26 mW of leakage
and the clock power of its enabled cycles, and that of 0.45 mW for the tables' leakage and
the clear of one table after reset.

Mutant 18 of sign-off's draw inverts the test enable of the equation macro's read gate.
In the functional mode the gate then passes every edge, and the macro takes edges on its
read clock pin in cycles in which its read enable is low, where it keeps its read data.
No output changes. Sign-off's proof cuts the macro out and counts its clock pin as an
output, so the mutant is neither proved nor set aside, and the draw catches 25 of 30, one
below the bar. The item stands in ``tb/pending`` as a tool row, and ``make
mutant-survivor-18`` stands in for the proof: every beat, figure and end cycle of the
twelve runs is equal with and without the mutant. That is a simulation of the testbench's
runs, not a proof over all inputs.

The stages of the release 2.1 and 2.2 ECOs and the checks that compared each with the
release before it (arrival tables, output comparisons, the earlier netlists as bad inputs
and the layouts against their tags) stay in ``flow/eco.mk`` and ``flow/ports.mk``, which
the Makefile does not include, and in ``flow/eco_checks.mk`` and ``flow/ports_checks.mk``.
The build runs no target of the last two that needs an earlier release's layout or
netlist. They ran at the tag ``v2.3`` (commit 4447d23).

Bad inputs
----------

Each script has been seen to fail on a bad input kept under ``tests/cases/checks``.
``make checks-bad-inputs`` runs them all, and each target passes only when its check
fails with the expected line.

.. list-table::
   :header-rows: 1

   * - Target
     - Input
     - Expected line
   * - ``check-bad-power``
     - shift register with no clock gate (``power_ungated.*``, its parasitics written into the check folder by ``write_power_ungated_spef.py``)
     - ``FAIL power_ratios idle/full 0.5...``
   * - ``check-bad-power-verilator``
     - the same, through Verilator
     - ``FAIL power_ratios idle/full 0.5...``
   * - ``check-bad-slvt``
     - two SLVT cells of four (``slvt_heavy.v``)
     - ``FAIL slvt_share 50.00%``
   * - ``check-bad-clock-gating``
     - one flop of four behind a working gate (``clock_gating_low.v``)
     - ``FAIL clock_gated_flops 25.00%``
   * - ``check-bad-scan-shift``
     - a chain flop with its scan enable tied low (``scan_enable_stuck.v``)
     - ``FAIL scan_shift: N of M shifted bits wrong``
   * - ``check-bad-scan-macro``
     - a macro enabled from an input during shift (``scan_macro_enabled.v``)
     - ``FAIL scan_shift: a macro enable is high during shift``
   * - ``check-bad-scan-four-state``
     - the stuck scan enable of ``check-bad-scan-shift``
     - ``FAIL scan_shift_four_state: N errors``
   * - ``check-bad-utilization``
     - the frozen core holding 30 banks and 148 flops (``utilization_high.def``, written by
       ``utilization_high.py``)
     - ``FAIL core_utilization 72.29%``
   * - ``check-bad-utilization-core``
     - a four-row L far smaller than the frozen core (``utilization_other_core.def``)
     - ``FAIL core_utilization: the DEF's core differs``
   * - ``check-bad-power-macro-pair``
     - two ungated vertex table macros beside a gated bank (``power_macro_pair.*``, its
       parasitics written into the check folder by ``write_power_macro_pair_spef.py``),
       with the ratio limits opened to 1
     - ``FAIL power_ratios ... u_vertex_table macros at idle 6.1... mW (at most 0.45)``

Make targets
------------

Every make target below writes into ``build/``, which you can make a link to a folder
outside the checkout. Every stage keeps a hash of its inputs and runs again only when
their content changes. The flow pins its thread count at 8 (``NUM_CORES`` in
``flow/config.mk``), and the same commit gives the same layout at that count.

``make test`` is the test command, which CI runs. It runs each of these steps in turn,
goes on past a failure of another, and ends with the count of passed and failed steps:

.. list-table::
   :header-rows: 1

   * - Step
     - What it runs
   * - ``bench``
     - The testbench, coverage and mutants through sign-off, on the RTL
   * - ``model-tests``
     - The reference model's own tests
   * - ``directed``, ``directed-bad``
     - The six runs of the directed top-level testbench in Verilator and in the
       four-state simulator, and their failure in Verilator on copies of the RTL, each
       with one of the six port faults put back (``tests/cases/directed_bad``)
   * - ``fabric-latency-bad``
     - The fabric latency script's failure on a broader edit and a lost figure
   * - ``unit-fit``
     - The fit engine's unit testbench against the reference model's vectors
   * - ``unit-warp``, ``unit-warp-bad``
     - The warp path unit testbench at one, two and three lanes in both simulators, and
       its failure on a tile cache whose abort keeps the lane pointers
   * - ``unit-reset-gates``, ``unit-reset-gates-bad``
     - The root gate probe of the warp path unit testbench, and its failure on a beat
       flag delay line whose root gate enable has lost its reset term
   * - ``unit-walk-proof``, ``unit-walk-proof-bad``
     - The proof that lane 0 of the pixel walk takes only even pixels at two lanes, and
       its failure at one lane
   * - ``unit-planner-proof``, ``unit-planner-proof-bad``
     - The proof that the planner reads ``round_row_last`` only while ``round_valid`` is
       1, and its failure on a planner that keeps ``round_valid`` through a reset
   * - ``reset-x-bad``
     - The reset check's failure on a root gate that never closes
   * - ``place``, ``equivalence``, ``check-equivalence-bad``
     - The flow through placement, the strict equivalence proof of the placed netlist
       with the RTL, and its refusal of a read past an array
   * - ``early``
     - Sign-off's early checks of constraints and taps on the placed layout
   * - ``check-floorplan``, ``check-floorplan-bad``, ``check-floorplan-bad-die``
     - The floorplan and scan check and its two bad inputs

``make signoff`` is run from a clean checkout. It first runs ``make spares-final`` and
``make spare-map``, which build the layout from synthesis through the flow's stages and the
spare stage to its GDS and spare map, and stops if either fails. It then runs three lanes
side by side, each of which goes on past a failure of its own steps, with their logs in
``build/signoff_lanes``. It ends with the verdict line of the whole sign-off, and fails
unless that line is ``SIGNOFF PASS`` and every step passed.

.. list-table::
   :header-rows: 1

   * - Lane
     - Threads
     - Steps
   * - a
     - 8 (``NUM_CORES``)
     - ``signoff-run-spares``
   * - b
     - 3 (``SIGNOFF_CHECK_CORES``)
     - ``checks-spares``, ``checks-bad-inputs``, ``check-bad-power-ingress-pair``,
       ``check-spares``, ``checks-bad-spares``, ``spares-held-wires``,
       ``spares-held-wires-bad``, ``directed-bad``
   * - c
     - 3 (``SIGNOFF_CHECK_CORES``)
     - ``equivalence-spares``, ``reset-x``, ``check-macro-clock-spares``,
       ``check-bad-macro-clock-case``, ``check-bad-macro-clock-ports-case``,
       ``mutant-survivor-18``, ``mutant-survivor-18-bad``, ``fabric-latency``,
       ``fabric-latency-bad``, ``doc/layout.png``, ``doc/lanes.png``, ``doc/spares.png``,
       ``views``, ``views-check-bad``, ``power-bound``

The other targets:

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make route``, ``make final``
     - Clock tree, routing, the flow's repair on the routed wires, fill, and the final
       DEF, netlist and GDS of the layout without spares in ``build/flow/final``
   * - ``make equivalence-final``, ``make signoff-run``
     - The equivalence of that final netlist with the RTL, and the whole sign-off of
       that layout
   * - ``make spares-place``, ``make spares-route``, ``make spares-final``,
       ``make spare-map``
     - The spare clusters on the flow's routed layout before fill, their tie nets routed
       with every other wire held, then fill, extraction and GDS in
       ``build/spares/final``, and the spare map from the final DEF
   * - ``make signoff-run-spares``
     - The whole sign-off of the layout with spares, with its log in
       ``build/spares/signoff.log`` (``SIGNOFF_FLAGS=--record`` renews
       ``runs/signoff.csv``)
   * - ``make spares-held-wires``, ``make check-spares``, ``make checks-spares``,
       ``make check-macro-clock-spares``, ``make equivalence-spares``
     - Every start net's wiring against the flow's routed layout, the spare check on the
       final DEF, the own checks on the layout with spares, every gated macro clock
       pin's edges, and the equivalence of its final netlist with the RTL (bad inputs:
       ``spares-held-wires-bad``, and ``checks-bad-spares``, which runs
       ``check-bad-spares``, ``check-bad-scan-spares``, ``check-bad-scan-gate-spares``
       and ``check-bad-views-spares``)
   * - ``make mutant-survivor-18``, ``make mutant-survivor-18-bad``
     - The stand-in for sign-off's mutant 18, and its failure on a closed read gate
   * - ``make power-bound``
     - Sign-off's power and drop checks on the layout with spares, from copies of the
       configuration and of the limits that add 3.37 mW to every 256x64 macro
   * - ``make fabric-latency``
     - The reference warp's lane rate at longer AXI read latencies, from copies of the
       locked testbench
   * - ``make reset-x``
     - The four-state check that no control output is unknown after reset, on the RTL
   * - ``make views``, ``make views-check-bad``
     - The hand-off views of the layout with spares and their read-back, and the
       read-back's failure on broken views (*Mythen-GDC integration notes*, section
       "Hand-off views")
   * - ``make checks``, ``make checks-bad-inputs``
     - The own checks on the flow's final layout, and each check's failure on its bad
       input (``flow/checks.mk``)
   * - ``make loss-count``
     - The cycles of the reference warp and its mirror in which no beat issues, by
       cause, from a probe bound into the design beside the testbench
   * - ``make report-hold``
     - Hold buffers by path class, and the hold paths before repair
   * - ``make bench-lanes BENCH_LANES=N``
     - The testbench's twelve runs through sign-off on the RTL built with N lanes, in a
       copy of the tracked files
   * - ``make cases``
     - Regenerates the test cases from the reference model

Limits
------

The simulations have no cell or wire delays, so the power check counts no glitches,
as the sign-off power check does not. The clock-gating check takes only the name patterns
above as flops, gates, buffers and inverters, so a new kind of clock cell must be added
to them.
