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
     - ``build/checks`` (work folders and logs)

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

The spare flops and clock gates of release 2.3 stand in no chain and have their pins
tied, so the script leaves out every flop named ``spare_`` whose clock is on a tie net
(the output of a tie cell, or a constant), and every clock gate named ``spare_`` whose
clock and test input are both tied. It prints their count and writes them to
``spare_flops.txt`` and ``spare_gates.txt`` in its work folder. A cell named ``spare_``
whose pins are not tied counts as a functional cell, so a flop off every chain, a gate
with its test input off ``scan_en`` and a spare flop on a functional clock still fail
(``make check-bad-scan-spares``, ``make check-bad-scan-gate-spares``). The preparation
that the four-state route runs first judges the clock gates' test inputs as well, so
that route fails on a gate off ``scan_en`` too. On the release 2.3 layout the four-state
route leaves out 82 spare flops and 41 spare gates, finds all 2,100 other gates on
``scan_en`` and shifts 14,316 bits with none wrong.

Spare cells
-----------

``make check-spares`` reads the final DEF of release 2.3 and the spare plan that the
placement stage writes (``build/spares/layout/reports/plan.rpt``). It fails on a spare
input that is open or on another net than its cluster's tie net, on a spare output that
is on any net, on a tie net that anything but its own tie cell drives or that reaches
outside its cluster, on a spare outside its square, and on a kept square without a
cluster or a listed move. ``make check-bad-spares`` writes a small layout of two clusters
(``tests/cases/spares_check``), which must pass, and one copy for each of these faults,
each of which must fail with its line. ``make spares-held-wires`` compares every NETS and
SPECIALNETS entry of the routed DEF with that of release 2.2 and fails on any difference
but the tie nets, and ``make spares-held-wires-bad`` shows it failing on one start wire
moved by one M1 track.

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

Checks of the release 2.1 ECO
-----------------------------

The ECO layout (``build/eco/final``) runs every check above, with ``make checks-eco``, in
which ``check-power-eco`` takes the place of ``check-power``. It adds the vertex table
pair's own rows to the power table and fails when the pair's Liberty power in the idle
run exceeds 0.45 mW (``--unit-macros u_vertex_table --unit-macros-idle-mw 0.45``), the
leakage of the two macros and the clear of one table after reset. Four more checks
concern the ECO alone:

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Measures
     - Bar
   * - ``eco-arrivals``
     - ``eco_arrivals.py`` on ``flow/gate_eco/arrivals.tcl``
     - Clock arrival at each vertex table macro and at the other sinks of its tap, at SS
       and FF, each corner in a session of its own, on release 2.0 and on the ECO
     - no macro clocked later at FF, and at SS no later than its read path's slack
   * - ``check-macro-clock``
     - ``macro_clock_check.py``
     - Cycles in which each of the 13 macros takes a clock edge with its chip enable low,
       in the workload, fit-only and idle runs on the routed netlist, over each whole
       run and inside each power window
     - none for a vertex table macro
   * - ``eco-bench-compare``
     - ``bench_compare.py``
     - Every output beat, figure and end cycle of the twelve testbench runs on the RTL and
       on its patched copy, and of the three gate-level runs on both netlists, from a
       probe bound beside the testbench
     - equal
   * - ``equivalence-eco``
     - the equivalence checker
     - The ECO's final netlist against the patched RTL
     - proved

The gate-level runs of ``check-macro-clock`` and ``eco-bench-compare`` are shared: one
simulation of each run and netlist carries both probes. Their bad inputs are the
release 2.0 netlist, whose vertex table macros take every edge
(``check-bad-macro-clock``), hand-written runs with one stray edge
(``check-bad-macro-clock-case``), beat files with one beat or the end cycle changed
(``eco-bench-compare-bad``), and the arrival tables of an ECO build with an ``ICGx4``
gate, which clocks both macros late at FF (``eco-arrivals-bad``).

Checks of the release 2.2 ECO
-----------------------------

The port gate layout (``build/ports/final``) runs every check of release 2.1 with ``make
checks-ports``, in which ``check-power-ports`` takes the place of ``check-power-eco``. Its
power table gives the ingress pair, the equation macro, the vertex table pair and the
eight tile cache banks rows of their own, each as Liberty power and as sign-off counts
it, and fails when the ingress pair's Liberty power exceeds 0.6 mW at full load or
fit-only (the pair's 0.26 mW of leakage and the clock power of its enabled cycles) or the
vertex table pair's exceeds 0.45 mW at idle. ``make check-power-ports-before`` writes the
same table for release 2.1's layout, which must fail the ingress limit. The checks that
concern the port gates alone:

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Measures
     - Bar
   * - ``ports-arrivals``
     - ``port_arrivals.py`` on ``flow/port_eco/arrivals.tcl``
     - Clock arrival at each of the six two-port clock pins and at the other sinks of
       each tap, the macros' read path and input pin slack, each gate's enable slack,
       and the tile cache banks' read path and enable slack, at SS and FF, each corner
       in a session of its own, on release 2.1 and on release 2.2
     - no pin clocked later at FF; gate enables, read paths and input pins at least
       +31.1 ps at SS
   * - ``check-macro-clock-ports``
     - ``macro_clock_check.py --pins``
     - Cycles in which each gated clock pin (the two vertex table pins and the six
       two-port pins) takes an edge with its own port's enable low (``ren_in`` for
       ``rclk``, ``wen_in`` for ``wclk``), in the workload, fit-only and idle runs on the
       routed netlist
     - none
   * - ``ports-bench-compare``
     - ``bench_compare.py``
     - Every output beat, figure and end cycle of the twelve testbench runs on the
       release 2.1 and 2.2 copies of the RTL, and of the three gate-level runs on both
       netlists
     - equal
   * - ``equivalence-ports``
     - the equivalence checker
     - The release 2.2 final netlist against the twice-patched RTL
     - proved
   * - ``release-layouts``
     - ``sha256sum``
     - The final DEFs of releases 2.0 and 2.1, rebuilt on the main line, against those of
       a clean build of the tag ``v2.1`` (``signoff/reports/release_layouts.sha256``)
     - equal
   * - ``mutant-survivor-18``
     - ``bench_compare.py``
     - The twelve testbench runs of the twice-patched RTL with sign-off's mutant 18 in
       place, against those without it
     - equal

Their bad inputs are the release 2.1 netlist, whose six two-port pins take every edge
(``check-bad-macro-clock-ports``), hand-written runs with one stray edge on the equation
macro's write pin (``check-bad-macro-clock-ports-case``), the bad beat files of release
2.1 (``ports-bench-compare-bad``), the arrival tables of a build with ``ICGx6p67DC``
gates, which clocks three ingress pins late at FF (``ports-arrivals-bad``), a small
netlist with two ungated two-port macros under ``u_ingress``
(``check-bad-power-ingress-pair``), a hash list with one hash changed
(``release-layouts-bad``), and the equation macro's read gate closed for good
(``mutant-survivor-18-bad``).

Mutant 18 of sign-off's draw on release 2.2 inverts the test enable of the equation
macro's read gate. In the functional mode the gate then passes every edge, and the macro
takes edges on its read clock pin in cycles in which its read enable is low, where it
keeps its read data. No output changes. Sign-off's proof cuts the macro out and counts
its clock pin as an output, so the mutant is neither proved nor set aside, and the draw
catches 25 of 30, one below the bar. The item stands in ``tb/pending`` as a tool row, and
``make mutant-survivor-18`` stands in for the proof: every beat, figure and end cycle of
the twelve runs is equal with and without the mutant. That is a simulation of the
testbench's runs, not a proof over all inputs.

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

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make test``
     - The test command, which CI runs: the testbench, coverage and mutants through
       sign-off, the unit testbenches of the fit engine and the warp path with their
       bad inputs, the proofs of the pixel walk's lane parity and of the planner's
       round flag with their bad inputs, the reset check's bad input, the flow through
       placement, the strict equivalence proof of the placed netlist with the RTL and
       its refusal of a read past an array, sign-off's early checks, the floorplan check
       with its two bad inputs, and the testbench through sign-off on the RTL with the
       patch list of release 2.1 and on the twice-patched RTL under the release 2.3
       configuration. Each step goes on past a failure of another
   * - ``make signoff``
     - From a clean checkout to the GDS of releases 2.0, 2.1, 2.2 and 2.3, then in three
       lanes side by side the whole sign-off of release 2.3 (8 threads), the own checks
       of its layout with their bad inputs, and the equivalence proof, the reset checks,
       the gate-level and RTL checks, the fabric latency sweep, the comparison of the
       earlier layouts with their tags, the pictures, the hand-off views and the bounding
       power run (3 threads each), ending with the verdict line
   * - ``make unit-warp``, ``make unit-warp-bad``
     - The warp path unit testbench at one, two and three lanes in both simulators,
       and its failure on a tile cache whose abort keeps the lane pointers
   * - ``make unit-reset-gates``, ``make unit-walk-proof``, ``make unit-planner-proof``,
       ``make reset-x-bad``
     - The root gate probe of the warp path unit testbench, the proof that lane 0 of
       the pixel walk takes only even pixels at two lanes, the proof that the planner
       reads ``round_row_last`` only while ``round_valid`` is 1, and the reset check's
       failure on a gate held open, each with its bad input (``-bad`` targets)
   * - ``make loss-count``
     - The cycles of the reference warp and its mirror in which no beat issues, by
       cause, from a probe bound into the design beside the testbench
   * - ``make route``, ``make final``
     - Clock tree, routing, the flow's repair on the routed wires, fill, the final DEF,
       netlist and GDS of release 2.0
   * - ``make eco-rtl``, ``make eco-synth``, ``make eco-final``
     - Release 2.1: the patches of its list on a copy of ``rtl/`` and its synthesis,
       then the ECO's stages on the routed database of release 2.0 before fill, to the
       ECO's final DEF, netlist, SPEF and GDS in ``build/eco/final``
   * - ``make eco-arrivals``, ``make checks-eco``, ``make check-macro-clock``,
       ``make eco-bench-compare``, ``make equivalence-eco``, ``make reset-x-eco``
     - The ECO's clock arrival table, the own checks on its layout, its macro clock
       edges, its outputs against release 2.0, its equivalence with the patched RTL and
       the reset check on the patched RTL (bad inputs: ``eco-arrivals-bad``,
       ``check-bad-macro-clock``, ``check-bad-macro-clock-case``,
       ``eco-bench-compare-bad``, ``check-bad-power-macro-pair``)
   * - ``make ports-rtl``, ``make ports-synth``, ``make ports-final``
     - Release 2.2: the patches of ``eco/release_2.2.patches``, in its order, on a copy
       of ``rtl/`` and its synthesis, then the port gate ECO's stages on release 2.1's
       routed database before fill, to the final DEF, netlist, SPEF and GDS in
       ``build/ports/final``
   * - ``make ports-arrivals``, ``make checks-ports``, ``make check-macro-clock-ports``,
       ``make ports-bench-compare``, ``make equivalence-ports``, ``make reset-x-ports``,
       ``make release-layouts``, ``make mutant-survivor-18``
     - The port gates' arrival, enable and bank slack tables, the own checks on the
       release 2.2 layout, every gated macro clock pin's edges, the outputs against
       release 2.1, the equivalence with the twice-patched RTL, the reset check on that
       copy, the release 2.0, 2.1 and 2.2 layouts against their tags, and the stand-in for
       sign-off's mutant 18 (bad inputs: ``ports-arrivals-bad``,
       ``check-bad-macro-clock-ports``, ``check-bad-macro-clock-ports-case``,
       ``ports-bench-compare-bad``, ``check-bad-power-ingress-pair``,
       ``release-layouts-bad``, ``mutant-survivor-18-bad``)
   * - ``make signoff-run-ports``
     - The whole sign-off of release 2.2 on its layout as built, with its log in
       ``build/ports/signoff.log``
   * - ``make spares-place``, ``make spares-route``, ``make spares-final``,
       ``make spare-map``
     - Release 2.3: the spare clusters on release 2.2's routed database before fill,
       their tie nets routed with every other wire held, then fill, extraction and GDS
       in ``build/spares/final``, and the spare map from the final DEF
   * - ``make spares-held-wires``, ``make check-spares``, ``make checks-spares``,
       ``make check-macro-clock-spares``, ``make spares-bench-compare``,
       ``make equivalence-spares``
     - Every start net's wiring against release 2.2's, the spare check on the final
       DEF, the own checks on the release 2.3 layout, every gated macro clock pin's
       edges, the outputs against release 2.2 at gate level, and the equivalence with
       the twice-patched RTL (bad inputs: ``spares-held-wires-bad``,
       ``check-bad-spares``, ``check-bad-scan-spares``, ``check-bad-scan-gate-spares``,
       ``check-bad-views-spares``)
   * - ``make power-bound``
     - Sign-off's power and drop checks on the release 2.3 layout from copies of the
       configuration and of the limits that add 3.37 mW to every 256x64 macro
   * - ``make fabric-latency``, ``make fabric-latency-bad``
     - The reference warp's lane rate at longer AXI read latencies, from copies of the
       locked testbench, and the script's failure on a broader edit and a lost figure
   * - ``make signoff-run-spares``, ``make spares-bench``
     - The whole sign-off of release 2.3 on its layout as built, with its log in
       ``build/spares/signoff.log`` (``SIGNOFF_FLAGS=--record`` renews
       ``runs/signoff.csv``), and its lock, design and testbench checks alone
   * - ``make views``, ``make views-check-bad``
     - The hand-off views of the release 2.3 layout and their read-back, and the
       read-back's failure on broken views (*Mythen-GDC integration notes*, section
       "Hand-off views")
   * - ``make checks``, ``make checks-bad-inputs``
     - The own checks on the final layout, and each check's failure on its bad input
       (``flow/checks.mk``)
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
