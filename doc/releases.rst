Mythen-GDC releases
===================

Every release of Mythen-GDC is one commit under a tag of its own. Releases 1.0 and 1.0.1
are the block with one bicubic lane. Release 2.0 has two lanes in a larger outline, and
releases 2.1, 2.2 and 2.3 are ECOs made on the routed database of the release before
them, so that its placement, clock tree and routing are kept. Release 2.4 mends six faults
of the RTL and is a new layout from synthesis, with the gates of releases 2.1 and 2.2 in
its RTL and the spare cells of release 2.3 as a stage of the flow.

A release is closed by two runs on its tagged commit. The closing run is ``make
signoff`` from a clean checkout with ``build/`` empty, which builds every layout from
synthesis to GDS and runs the whole sign-off beside every own check and its bad input.
The release run is ``signoff run --release`` of the release's configuration on the same
layout, and it allows nothing open. A release is signed off only when both runs end
``SIGNOFF PASS``. ``SIGNOFF OPEN`` means that at least one item is pending,
and such a release is not signed off.

.. list-table::
   :header-rows: 1

   * - Release
     - Tag, commit
     - Closing, release run
     - Verdict
   * - 2.4
     - ``v2.4``, c15e9a8
     - r79, r80
     - Not signed off, handed off with the mutant 18 tool row open
   * - 2.3
     - ``v2.3``, 4447d23
     - r73, r74
     - Not signed off, handed off with the mutant 18 tool row open
   * - 2.2
     - ``v2.2``, 6c6a8fb
     - r66, r67
     - Not signed off, handed off with the mutant 18 tool row open
   * - 2.1
     - ``v2.1``, eb76f23
     - r58, r59
     - Signed off
   * - 2.0
     - ``v2.0``, 3ca679c
     - r53, r54
     - Signed off
   * - 1.0.1
     - ``v1.0.1``, 5b44b2d
     - r38, r39
     - Signed off
   * - 1.0
     - ``v1.0``, 63b5edc
     - r33, r34
     - Not signed off, power and drop open on a wrong limit

The sign-off report excerpts of release 2.4 stand in ``signoff/reports``, written by
``scripts/report_excerpts.py`` from its closing and release runs, and those of release 2.3,
from its runs r73 and r74, in ``signoff/reports/release_2.3``. The excerpts of release 2.3
stood in ``signoff/reports``, written by
``scripts/report_excerpts.py`` from its runs, and those of the release 2.2 hand-off, from
its closing run r66 and its release run r67, in ``signoff/reports/release_2.2``. Those of
releases 2.0 and 2.1 stand at their tags, and those of release 1.0.1's runs
r38 and r39 in ``signoff/reports/release_1.0.1``. The integration notes of every release
before 2.3 stand at its tag.

Release 2.4
-----------

Release 2.4 mends six faults that were seen at the ports of release 2.3, three of which
gave wrong pixels or a hang on legal input (*Mythen-GDC plan*, section "Release 2.4"). The
mends add 64 pending flops and change six units, so the layout is a new run of the flow
from synthesis and not a fourth ECO. The RTL is frozen again with the vertex table gates
of release 2.1 and the port gates of release 2.2 in ``rtl/``, and the spare clusters of
release 2.3 are placed by the same stages, now on the flow's routed layout before fill.
Its sign-off configuration is still ``signoff/mythen_gdc_spares.toml``, whose frozen table
now starts from that layout. Each fault has a run of the directed testbench that fails
with the fault put back and passes on the mended RTL, and the reference model follows the
one changed rule: a warp without ``reuse`` whose region lies outside its mesh swaps the
mesh in before it is dropped. No expected output of an existing case changes, and the
twelve testbench runs give the figures of release 2.3.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What it did
     - Verdict
   * - r75
     - dd13318
     - The release 2.4 layout from synthesis and its first whole sign-off, with
       ``--record``
     - ``SIGNOFF OPEN``, mutant 18 a tool row
   * - r76
     - 93987d2
     - Every own check on the r75 layout
     - Every check passes, every bad input fails
   * - r77
     - bc38a53
     - Fabric read latency sweep of the reference warp
     - 0.8 per lane up to 239 cycles
   * - r78
     - 80f70cd
     - Power and drop with every 256x64 macro at 3.5 mW or more
     - 100.33 mW, drop 1.36% and 1.35%
   * - r79
     - c15e9a8
     - Closing run, 50 minutes
     - ``SIGNOFF OPEN`` (29 passed, open only the mutant draw)
   * - r80
     - c15e9a8
     - Release run on the layout of r79
     - ``SIGNOFF FAIL`` on the mutant draw alone

The mends leave sign-off's mutant draw as it was, with the same six survivors, so mutant
18 stays a tool row and release 2.4 is handed off and not signed off, like releases 2.2 and
2.3. On commit c15e9a8 the closing run r79 rebuilt the layout of r75 byte for byte and
ended ``SIGNOFF OPEN`` with every other check, goal and own check passing, and the release
run r80 ended ``SIGNOFF FAIL`` on the mutant draw alone. The tag ``v2.4`` stands on that
commit. Its figures against release 2.3 are in the README and in the run record of r75.

Release 2.3
-----------

Release 2.3 adds spare cells for metal-only fixes at chip level, as a third ECO on the
routed database of release 2.2 before fill, with no RTL change (*Mythen-GDC plan*,
section "Release 2.3"). 82 clusters of nine spares, a clock gate in every second cluster
and a tie cell stand on a grid of 19.98 um, 861 cells or 1.07% of the placed cells
(*Mythen-GDC floorplan*, section "Spare cells"). Only the new cells were legalized, and
the 82 tie nets were routed in a session in which every other net was held, so every
net of release 2.2 keeps its wiring byte for byte. Its sign-off configuration is
``signoff/mythen_gdc_spares.toml``, whose frozen table keeps ports, pins, pin order,
outline, placement and netlist against release 2.2's routed database, with the prefix
``spare_`` as the only exception, and whose goals bound the loss of setup at SS and hold
at FF to 2 ps, the cells removed, resized and moved to none, and the nets routed again
to the 82 tie nets.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What it did
     - Verdict
   * - r68
     - 1bce95d
     - Fabric read latency sweep of the reference warp
     - 0.8 per lane up to 239 cycles
   * - r69
     - 8f377c6
     - First whole sign-off of the release 2.3 layout
     - ``SIGNOFF FAIL`` on ``record`` alone (no row yet), mutant 18 a tool row
   * - r70
     - 8f377c6
     - The same run with ``--record``
     - ``SIGNOFF OPEN``, mutant 18 a tool row
   * - r71
     - 8f377c6
     - Power and drop with every 256x64 macro at 3.5 mW or more
     - 100.36 mW, drop 1.36% and 1.35%
   * - r72
     - c43fb43
     - Every own check on the release 2.3 layout
     - Every check passes, every bad input fails
   * - r73
     - 4447d23
     - Closing run, 67 minutes
     - ``SIGNOFF OPEN`` (29 passed, open only the mutant draw)
   * - r74
     - 4447d23
     - Release run on the layout of r73
     - ``SIGNOFF FAIL`` on the mutant draw alone

Release 2.3 keeps release 2.2's RTL, so sign-off's mutant draw is the same and catches 25
of 30, with mutant 18 as a tool row under the release 2.3 configuration too. Like release
2.2 it is therefore handed off and not signed off, under the tag ``v2.3`` on commit
4447d23, whose message says so. On that commit the closing run r73 ended ``SIGNOFF OPEN``
with every other check passing, the figures of r70 and every own check passing and
failing on its bad input, and the release run r74 ended ``SIGNOFF FAIL`` on the mutant
draw alone. The figures against release 2.2:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2 (r62)
     - Release 2.3 (r69)
   * - Setup at SS / hold at FF (ps)
     - +36.09 / +6.046
     - +36.08 / +6.045
   * - Cells added, removed, resized, moved; nets routed again
     - 6, 8, 0, 0; 27
     - 861, 0, 0, 0; 82
   * - Power at full load as sign-off counts it (mW)
     - 66.654
     - 66.656
   * - Static drop, VDD / VSS
     - 0.78% / 0.79%
     - 0.78% / 0.79%
   * - Flops behind a clock gate
     - 99.45%
     - 98.81%, the 82 spare flops counted (r72)

Closed in release 2.3:

* The block has spare cells for a functional fix in metal alone, with a spare map and
  the rules of such a change (*Mythen-GDC integration notes*, section "Spare cells").
* The bank gate job is closed without a release. A compiled SRAM gates its own clock
  with its chip enable, so the 5.2 mW that port gates would save at full load exists
  only in the kit's macro view (*Mythen-GDC plan*, section "Release 2.2").
* The documents state how sign-off counts each 256x64 macro, and run r71 bounds the drop
  with every such macro at 3.5 mW or more: 1.36% on VDD and 1.35% on VSS.
* The fabric read latency up to which the reference warp keeps 0.8 per lane is 239
  cycles (run r68).

Still open at release 2.3: mutant 18, the other survivors, the lane placement, the
three-lane rate, the forced fill cycles, the capture patterns, the untimed ``scan_en``
and the hold margin at FF, as listed under release 2.2. A standard cell can stand up to
16.8 um from a spare cluster, a little more than the plan's 15 um.

Release 2.2
-----------

Release 2.2 is the routed layout of release 2.1 with a second functional ECO. Each clock
pin of the two ingress packet buffers and of the fit engine's equation macro gets a clock
gate of its own, which passes an edge only in the cycles in which that port is enabled.
The RTL of release 2.0 stays frozen in ``rtl/``. Each ECO release applies its own list of
patches from ``eco/`` to a copy of ``rtl/`` in its own build folder, and release 2.2
applies ``eco/release_2.2.patches`` in its order into ``build/ports``. Its layout stages
start from release 2.1's routed database before fill (*Mythen-GDC clock tree* at the tag ``v2.3``, section
"Two-port macro port gates"). Its sign-off configuration is
``signoff/mythen_gdc_ports.toml``, whose frozen table keeps ports, pins, pin order,
outline and placement against that database. The limits now add 1.87 mW to each
two-port macro, so that none counts less than the specification's 2.0 mW once its clocks
are gated.

Tag ``v2.2`` stands on commit 6c6a8fb. The figures come from run r62, the first sign-off
of the layout on commits a4589d3 and db2db2d, and the closing runs r63 on commit 88d2f3b
and r66 on commit 6c6a8fb gave the same figures.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What it did
     - Verdict
   * - r62
     - a4589d3, db2db2d
     - First whole sign-off of the release 2.2 layout, then ``--record``
     - ``SIGNOFF OPEN``, mutant 18 a tool row
   * - r63
     - 88d2f3b
     - Closing run, 75 minutes beside a CI run
     - ``SIGNOFF OPEN`` (29 passed, open only the mutant draw)
   * - r64
     - 88d2f3b
     - Release run on the layout of r63
     - ``SIGNOFF FAIL`` on the mutant draw alone, so no tag was set
   * - r65
     - a050fb1
     - Mutant 18 tried again with sign-off 1.6d
     - Unchanged, 25 of 30
   * - r66
     - 6c6a8fb
     - Closing run of the hand-off, 71 minutes
     - ``SIGNOFF OPEN`` (29 passed, open only the mutant draw)
   * - r67
     - 6c6a8fb
     - Release run on the layout of r66
     - ``SIGNOFF FAIL`` on the mutant draw alone

Every check of release 2.2's sign-off passes but one. Sign-off's mutant draw catches 25
of 30 against a bar of 26. Its mutant 18 inverts the test enable of the equation macro's
read gate, which only adds clock edges at that macro's read clock pin while its read
enable is low, and changes no output. Sign-off's proof counts the macro's clock pin as an
output, so the mutant is neither proved nor set aside. That item stands in ``tb/pending``
as a tool row, so the closing runs end ``SIGNOFF OPEN`` rather than ``SIGNOFF PASS``, and
the release runs fail on the same item, since a release allows nothing open. In r63 and
r66 every own check passed and failed on its bad input.

The item is one that sign-off's analysis cannot judge, not a miss of the design, and
three attempts to settle it failed: sign-off's own analysis in r62, r63 and r65, longer
proofs in r65, and an assertion bound into the two-port macros, which catches the mutant
in every run but which sign-off's design check refuses as a testbench that reaches
inside the design. Release 2.2 is therefore handed off from its routed database with the
item open, under the tag ``v2.2`` on commit 6c6a8fb, whose message says that it is not
signed off. ``make mutant-survivor-18`` stands in for the proof: the twelve testbench
runs give every beat, figure and end cycle unchanged with the mutant in place. That is a
simulation of the testbench's runs, not a proof over all inputs.

Every figure of the release 2.2 layout against its targets, from run r62 unless its row
says otherwise:

.. list-table::
   :header-rows: 1

   * - Target (the specification's, or the ECO's own)
     - Bar
     - Release 2.2
     - Run, check
   * - Setup, functional mode, SS / TT / FF
     - 0 ps, and at most 5 ps below release 2.1 (+36.1 at SS)
     - +36.1 / +171.0 / +232.9 ps
     - r62, sign-off
   * - Hold, functional mode, SS / TT / FF
     - 0 ps, and at most 5 ps below release 2.1 (+6.0 at FF)
     - +13.6 / +10.8 / +6.0 ps
     - r62, sign-off
   * - Setup and hold, shift mode (worst corner)
     - 0 ps
     - +589.1 ps, +6.0 ps
     - r62, sign-off
   * - Clock skew, port skew, clock slew
     - sign-off's bars
     - 24.4 ps, 10.7 ps, 31.4 ps
     - r62, sign-off
   * - Clock arrival at the six two-port clock pins against release 2.1
     - no later at FF; at SS within the read path's slack and the input pins' setup
     - 0.2 to 17.0 ps earlier at FF; 24.5 ps earlier to 3.4 ps later at SS, every read
       path and input pin at least +49.0 ps
     - r61, ``make ports-arrivals``
   * - Setup slack of each port gate's enable at SS
     - at least +31.1 ps (5 ps below release 2.1's worst)
     - +84.9 ps at the equation macro's read gate, +187.5 ps or more elsewhere
     - r61, ``make ports-arrivals``
   * - Frozen against release 2.1's routed database before fill: ports, pins, pin order,
       outline, placement
     - unchanged but the removed clock buffers
     - 6 gates added, 8 buffers removed, no cell moved or resized
     - r62, sign-off frozen
   * - DRC, LVS, router markers
     - clean
     - clean, 0 markers
     - r62, sign-off
   * - Testbench, gate-level runs, coverage, equivalence with the twice-patched RTL
     - sign-off's bars
     - pass (lines 99.2%, branches 98.4%)
     - r62, sign-off; ``make equivalence-ports``
   * - Mutants
     - 26 of 30, and 14 of 20 in control logic
     - 25 of 30 (open: mutant 18, a tool row), 19 of 20 (18 of 20 in a run where
       mutant 110's proof ran out of time)
     - r62, sign-off; ``make mutant-survivor-18``
   * - Every output beat, lane rate, samples a cycle and end cycle against release 2.1
     - equal
     - equal in the twelve RTL runs and the three gate-level runs
     - r62, ``make ports-bench-compare``
   * - Two-port and vertex table clock pin edges with that port's enable low, workload,
       fit-only and idle runs on the routed netlist
     - none
     - none
     - r62, ``make check-macro-clock-ports``
   * - Static IR drop at full load, both lanes, with the two-port addition (3% at 1.25
       times full load)
     - at most 2.4% per rail
     - VDD 0.78% (5.45 mV) at tile cache bank 5 near (215.2, 62.8), VSS 0.79% (5.52 mV)
       at the fit engine's equation macro near (66.0, 155.5)
     - r62, sign-off ir (estimate: stated macro power, typical-only macro views)
   * - Power at full load, TT, as sign-off counts it (Liberty power and the limits'
       additions)
     - the ECO's goal: at most 70.0 mW
     - 66.65 mW, of which macros 37.95 mW
     - r62, sign-off power and goals
   * - Power at full load, TT, Liberty power alone
     - listed
     - 56.94 mW: standard cells 28.70 mW, macros 28.24 mW
     - r62, sign-off power less the limits' 9.71 mW
   * - Ingress buffer pair's Liberty power at full load and fit-only, TT
     - at most 0.6 mW each
     - 0.315 and 0.342 mW
     - r62, ``make check-power-ports``
   * - Equation macro's Liberty power at full load and fit-only, TT
     - listed
     - 1.912 and 2.352 mW
     - r62, ``make check-power-ports``
   * - Fit-only block power as sign-off counts it, TT
     - listed
     - 17.90 mW
     - r62, ``make check-power-ports``
   * - Vertex table SRAMs' Liberty power at idle, TT
     - at most 0.45 mW
     - 0.407 mW
     - r62, ``make check-power-ports``
   * - Standard-cell idle and fit-only power over full load
     - at most 15% and 35%
     - 2.1% and 14.4% (0.623 and 4.193 of 29.221 mW at TT)
     - r62, ``make check-power-ports``
   * - Tile cache banks' read path and chip enable slack at SS, for a later bank gate job
     - listed
     - read 78.7 to 117.0 ps, chip enable 502.6 to 559.2 ps
     - r61, ``make ports-arrivals``
   * - SLVT share of cells
     - at most 25%
     - 0.66%
     - r62, ``make check-slvt``
   * - Flops behind a clock gate
     - at least 92%
     - 99.45% (12,527 of 12,596)
     - r62, ``make check-clock-gating``
   * - Scan shift through every chain
     - every bit
     - 8 chains, 14,316 bits compared, none wrong
     - r62, ``make check-scan-four-state``
   * - No control output unknown after reset
     - none
     - none, in four states, on the RTL and on its twice-patched copy
     - r62, ``make reset-x``, ``make reset-x-ports``
   * - SRAM enables low when a macro is not accessed, and during shift
     - always
     - held by the RTL's assertions in every testbench run, and in the scan shift of the
       routed netlist
     - r62, sign-off bench and gate-level runs, scan shift
   * - Utilization at the floorplan
     - 54%
     - 54.2% of the fixed core
     - r62, ``make check-utilization``
   * - Die, bounding box of the frozen L
     - at most 47,292.0 um2
     - 47,291.7 um2
     - r62, sign-off goals
   * - Lane rate on the reference warp
     - at least 0.8
     - 0.8768 (mirrored warp 0.8883)
     - r62, sign-off bench
   * - Samples a cycle on the reference warp
     - at least 1.6
     - 1.7536, 1.93 Gsample/s at 1.1 GHz (mirrored warp 1.7765)
     - r62, sign-off bench
   * - Placed cells
     - about 50,000 (limit 100,000)
     - 80,198 with two lanes
     - r62, sign-off placement

Closed in release 2.2:

* The ingress buffers and the equation macro, clocked by their unit's root gate in
  release 2.1, now take an edge on each port only when that port is enabled. The ingress
  pair's Liberty power at full load fell from 12.10 to 0.32 mW and the equation macro's
  from 6.09 to 1.91 mW. The block's full-load power with the two-port addition fell from
  83.24 to 67.19 mW by the own power check's count, and sign-off reads 66.65 mW, with
  worst setup and hold unchanged (runs r61 and r62).
* The gate cell and taps were chosen from six builds by their clock arrival (run r61).
  Only an ``ICGx8DC`` clocks no pin later at FF, and the ingress gates take their clock
  one buffer higher.
* The two-cycle difference between gate-level and RTL runs of the reference warp comes
  from the refill unit's synchronizers. The cell models delay every flop by 10 ps, so a
  pointer launched 1 to 10 ps before the capturing edge is taken one cycle later at gate
  level. No unreset register or X is involved (run r60).

The figures that release 2.2 changed, against release 2.1 on the same checks:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 2.2 (r62)
   * - Two-port clock pin edges with that port's enable low, full load
     - 130,928 of 132,176 cycles at the read pin of each ingress buffer
     - none
   * - Static IR drop at full load, VDD and VSS
     - 1.59% and 1.29% (r58, without the two-port addition)
     - 0.78% and 0.79% (with the addition)
   * - Power at full load, TT, as sign-off counts it, and the macros' part
     - 77.10 and 48.30 mW (without the two-port addition)
     - 66.65 and 37.95 mW
   * - Ingress buffer pair's Liberty power at full load and fit-only
     - 12.095 and 12.095 mW
     - 0.315 and 0.342 mW
   * - Equation macro's Liberty power at full load and fit-only
     - 6.088 and 6.090 mW
     - 1.912 and 2.352 mW
   * - Fit-only block power as sign-off counts it
     - 33.50 mW (with the addition)
     - 17.90 mW

When release 2.2 was handed off, these stayed open:

* Mutant 18 (above), a tool row in ``tb/pending``. Mutants 1, 9, 22 and 25 survive as in
  release 2.1, and in control logic mutant 102, with mutant 110 whenever sign-off's proof
  of it runs out of time (*Mythen-GDC verification*, section "Mutants").
* The tile cache banks are clocked in nearly every cycle at full load with the enable
  low in about 22% of them, and port gates there would save about 5.3 mW in the kit's
  view. Their read paths keep 78.7 ps at SS or more (run r61). This was then the next
  power job.
* The lanes stand 80 to 100 um east of their pixel pins and of the middle of the bank
  row, in the order of their pins. Regions that follow the data flow cost the C3 read
  28 ps and the wires 14%, so they were not kept (run r47).
* At 3 lanes the reference warp misses the lane rate (0.7586).
* Forced fill cycles, 5.4% of the reference warp, are the largest remaining loss.
* No capture test patterns exist, and ``scan_en`` switching is timed in neither mode.
  That includes its path through each SRAM wrapper's strobe into the port gates'
  enables, which the flow's own constraints see at -16.0 ps when ``scan_en`` is left
  free (run r61).
* The hold margin at FF is 6.0 ps, 1 ps less than in release 1.0.1.
* An RTL run and a gate-level run of the same workload differ wherever refill data
  crosses within 10 ps of an edge (run r60), so only runs of one kind are compared beat
  by beat.

Release 2.1
-----------

Release 2.1 is the routed layout of release 2.0 with one functional ECO. Each of the
vertex table's two SRAMs gets a clock gate of its own, which passes an edge only in the
cycles in which that SRAM is accessed. The change is the vertex table patch in ``eco/``,
which make applies to a copy of ``rtl/`` in ``build/eco``, and the ECO's layout stages
start from the flow's routed database before fill (*Mythen-GDC clock tree* at the tag ``v2.3``, section
"Vertex table macro gates"). Its sign-off configuration is
``signoff/mythen_gdc_eco.toml``, whose frozen table keeps ports, pins, pin order,
outline and placement against that database.

Tag ``v2.1`` stands on commit eb76f23. Run r57 was the first sign-off of the ECO layout
(``SIGNOFF PASS``, 30 passed). The closing run r58, ``make signoff`` from a clean clone
of eb76f23, signed off both release 2.0 (29 passed) and the ECO (30 passed, record 26 of
26), with every own check and its bad input on both layouts, in 106 minutes beside a CI
run. The release run r59 of the ECO configuration ended ``SIGNOFF PASS`` with
``tb/pending`` empty, so release 2.1 is signed off. A first closing run on commit
5f1b8b9 was stopped when CI of that commit failed its floorplan check.

The configurations of releases 2.0 and 2.1 stay in ``signoff/``. The limits now add
1.87 mW to each two-port macro, so their power figures on the main line rise by 5.6 mW,
and ``make signoff`` does not run them. It rebuilds both layouts, and ``make
release-layouts`` shows both final DEFs equal to those of a clean build of the tag
``v2.1``.

Closed in release 2.1:

* The vertex table's two SRAMs, clocked in every cycle in release 2.0, take an edge only
  when accessed. Their Liberty power at idle fell from 6.18 to 0.41 mW and the block's
  full-load power from 82.24 to 77.10 mW, with worst setup and hold unchanged (runs r57
  and r58).
* The gate's cell and tap were chosen from four builds by their clock arrival (run r56).
  An ``ICGx4`` or ``ICGx5`` would have clocked the SRAMs 1 to 2 ps late at FF, and the
  ECO uses ``ICGx6p67DC``.

Still open at release 2.1, beside the lane placement, the three-lane rate, the forced
fill cycles, the capture patterns and the hold margin listed under release 2.2:

* The two ingress buffers were clocked in 132,176 cycles of the full-load run, 130,544 of
  them with both enables low, and the equation macro in 132,139, 70,607 of them with
  both low (run r57). Release 2.2 gated them.
* Mutants 1 and 102 survived and mutant 25 survived sign-off's own proof, so the draw
  caught 26 of 30, exactly the bar, on the frozen RTL and on its patched copy.
* The gate-level runs ended two cycles before the RTL runs of the reference warp, with
  the same data in every beat. Run r60 later traced this to the refill synchronizers.

Release 2.0
-----------

Release 2.0 builds the block with two bicubic lanes (``GDC_LANES`` = 2 in
``design.json``) in a new outline of 275.40 x 171.72 um with its own bump offset. Its RTL
was frozen at commit 08d9f73 with its outline (*Mythen-GDC plan*, section "RTL freeze").

Tag ``v2.0`` stands on commit 3ca679c. Run r44 was the first full pass of the two-lane
build. Run r51, ``make signoff`` from a clean clone of d2ffedc, failed only on the
record of the earlier figures, and run r52 recorded the new ones with ``--record``. The
closing run r53, from a clean clone of 3ca679c, and the release run r54 both ended
``SIGNOFF PASS`` with 29 checks, every own check and its bad input passing, so release
2.0 is signed off.

Closed in release 2.0:

* The lanes run up to one beat apart (run r41). Bank conflicts between the lanes fell
  from 11.1% to 3.4% of the reference warp, and the lane rate rose from 0.8063 to
  0.8768.
* The two-lane outline and its bump offset (run r42), which the specification's outline
  goal now follows (run r46).
* Setup at SS rose from +11.9 to +36.1 ps. Every setup repair now aims 20 ps past the
  period, and each stage reads the constraints again on its own wires, so that port
  budgets count from the tree's real mean arrival (runs r48 and r53).
* The VDD drop, 2.17% in the first pass, was traced to two ingress clock buffers on a
  rail end beside a macro's halo, 3.8 um from the first M5 strap. M5 straps at half the
  pitch bring it to 1.63% (runs r49 and r53).
* Mutant 25 is proved equivalent by a unit proof of the planner, and the twelve runs end
  in the same cycle with and without mutant 1 at two lanes (run r50).

Still open at release 2.0 were the lane placement, the three-lane rate, the forced fill
cycles, the capture patterns and the hold margin as listed under release 2.2, and the
mutants as listed under release 2.1. The vertex table's two SRAMs were clocked without a
gate, so they drew their full Liberty power even when the block was idle, until release
2.1 gated them.

Release 1.0.1
-------------

Release 1.0.1 is the block with one lane in an outline of 257.04 x 160.92 um. Its layout
is that of release 1.0, and its final DEF has the same content. The specification's
limits were corrected for it: they leave the two-port macro out of ``[power]`` and change
nothing else. The RTL's only change since 1.0 takes ``LANES`` from the ``GDC_LANES``
define of ``design.json``, and synthesis gives the same netlist.

Tag ``v1.0.1`` stands on commit 5b44b2d. Run r37 on commit 2a60788 already read
``SIGNOFF PASS``, but its own power check failed because its four-state simulation did
not get the ``GDC_LANES`` define, which commit 5b44b2d passes. The closing run r38 and the
release run r39 both ended ``SIGNOFF PASS`` with 29 checks and ``tb/pending`` empty, and
every own check and its bad input passed, so release 1.0.1 is signed off.

Still open at release 1.0.1:

* One lane sustains about 1.05 Gsample/s, below the 1.49 Gsample/s of 4K 4:2:0 video at
  120 frames/s. Two lanes reached 1.6126 samples a cycle on the RTL (run r35), and
  release 2.0 built them.
* The placed count was 60,738 against the first estimate of 50,000.
* The vertex table's two SRAMs were clocked without a gate.
* No capture test patterns existed, and ``scan_en`` switching was timed in neither mode.
* Two mutants of the draw survived (28 of 30).

Release 1.0
-----------

Release 1.0 is the first release, with one lane. Tag ``v1.0`` stands on commit 63b5edc. Its
closing run r33 ended ``SIGNOFF OPEN`` with 27 checks passed and power and ir open, and
its release run r34 ended ``SIGNOFF FAIL`` on the same two checks, so release 1.0 is not
signed off.

Both checks stopped on the limits' entry ``macro_mw.fakeregfile_64x64 = 0.0``. At the
time the rows in ``signoff/pending`` put this down to the command, with reasons starting
``tool:``. That was wrong. Sign-off adds ``macro_mw`` to each instance of a macro, so a
zero has no meaning there, and the limits should have held no entry for the two-port
macro, whose Liberty view already gives about 6 mW against the specification's 2.0 mW.
The project's own drop check, since removed, stood in and passed (VDD 2.31%, VSS 1.80%).
Release 1.0.1 was signed off on the corrected limits in runs r38 and r39.
