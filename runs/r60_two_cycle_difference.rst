r60: the two-cycle difference between gate-level and RTL runs
==============================================================

Run r57 found that the workload run on both routed netlists (release 2.0 and
the release 2.1 ECO) gives the same beat data as on RTL, but not at the same cycles.
The first warp ends two cycles earlier at gate level (``warp_end_ns`` 91,165.882
against 91,167.700, lane rate 0.8769 against 0.8768). Run r60 traced the difference to
its first signal. It is not a fault of the design. It comes from the refill unit's
clock domain crossings, which see a change that is launched 1 to 10 ps before the
capturing edge one cycle later at gate level than on RTL. No register without reset
and no X is involved, so the run gives no finding for a functional ECO.

Cause
-----

The gate-level runs take the kit's cell models with every flop output delayed by
10 ps (*Mythen-GDC own checks*, section Power ratios), while an RTL flop takes its new
value in the same time step as its clock edge. The bench clocks are whole picoseconds
(``core_clk`` 909 ps, ``fabric_clk`` 1,250 ps from 0.2 ns). Eleven core cycles are
9,999 ps and eight fabric cycles are 10,000 ps, so the core edge moves 1 ps against the
fabric edge every 10 ns. The two edges meet once every 1,136.25 ns (1,250 core cycles).
For about 100 ns before each meeting a core edge follows a fabric edge by 1 to 10 ps,
and for about 100 ns after it a fabric edge follows a core edge by as much. A Gray pointer
that the fabric side changes in such a stretch is taken by the core side's first
synchronizer stage at the next core edge on RTL, and one core edge later at gate level,
because the source flop's output has not moved yet. The same holds for the pointers
into the fabric side. Both outcomes are correct for a two-flop synchronizer, and
silicon can give either.

The first signal that differs is ``u_refill.u_sync_data_write.stage1``, the core
side's first stage of the refill data FIFO's write pointer, at core cycle 81,431
(counted from the release of the core reset, as the beat probe counts). The fabric
edge at 74,023.950 ns moves ``data_write_gray_q`` from 0011 to 0010 exactly 10 ps
before that core edge. At gate level the two land in one time step and the old value
is taken. The refill unit pops that beat one cycle later (``data_nonempty`` and
``data_pop`` at cycle 81,432) and the fill unit writes its banks one cycle later
(cycle 81,435), but the fill catches up. In the unit dump below, every signal is equal
again after 74,225.2 ns, and the same holds for the next late captures at 75,190 ns.

The slip that reaches the ports is the first beat of a refill burst. The fabric side
writes it at 75,250.200 ns, and the core edge of cycle 82,780 comes 1 ps later. The
tile cache then gets that beat one cycle later, its ``request_ready`` to the
coordinate generator differs at cycle 82,789, and ``pix_valid`` at cycle 82,797. From
there the stalls fall on other cycles, with the gate-level beats between four cycles
late and four cycles early, and the first warp ends two cycles early. The second warp
ends on the same cycle. In the workload run, 120 pointer changes are launched 1 to
10 ps before the edge that takes them (63 of the data write pointer, 46 of the data
read pointer, 9 of the request read pointer and 2 of the request write pointer).

Evidence
--------

The core side's first stage of the data write pointer at the two slips. Times are the
clock edges in ns:

.. code-block:: text

   fabric edge  data_write_gray_q  core edge   stage1 on RTL   stage1 at gate level
   74023.950    0011 -> 0010       74023.960   0010            0011 (0010 at 74024.869)
   75250.200    0000 -> 0001       75250.201   0001            0000 (0001 at 75251.110)

``python3 scripts/bench_compare.py compare`` on the workload runs, RTL against the
release 2.0 netlist:

.. code-block:: text

   run workload
     beats: 18016 rtl, 18016 gate_2.0
     first differing beat 949: rtl cycle 82798 data fa79b keep 3 last 0, gate_2.0 cycle 82799 data fa79b keep 3 last 0
     end cycle: 134897 rtl, 134897 gate_2.0
     stream done cycles: 134836 rtl, 134836 gate_2.0
     figures rtl: warp_start_ns 74183.035, warp_end_ns 91167.700, lane_rate 0.8768, samples_per_cycle 1.7536
     figures gate_2.0: warp_start_ns 74183.035, warp_end_ns 91165.882, lane_rate 0.8769, samples_per_cycle 1.7538
     FAIL workload: beat 949 differs, figures differ

Beat 949 counts from 0. At gate level it comes one cycle late, while the warp's last
beat comes two cycles early.

The same comparison with the RTL run made on a copy of the two-flop synchronizer
whose input arrives 11 ps late, in place of ``rtl/gdc_sync.sv`` in the run's file
list, passes against both netlists:

.. code-block:: text

   run workload
     beats: 18016 rtl_late_sync, 18016 gate_2.1
     end cycle: 134897 rtl_late_sync, 134897 gate_2.1
     stream done cycles: 134836 rtl_late_sync, 134836 gate_2.1
     figures rtl_late_sync: warp_start_ns 74183.035, warp_end_ns 91165.882, lane_rate 0.8769, samples_per_cycle 1.7538
     figures gate_2.1: warp_start_ns 74183.035, warp_end_ns 91165.882, lane_rate 0.8769, samples_per_cycle 1.7538
     PASS workload
   PASS bench_compare: 1 runs, every beat, figure and end cycle equal

Runs
----

Workload run, lane rate and cycles of beat 949, of the last beat of the first warp
(16,383) and of the end line:

.. list-table::
   :header-rows: 1

   * - Run
     - Flop start
     - ``warp_end_ns``
     - Lane rate
     - Beat 949
     - Beat 16,383
     - End
   * - RTL
     - 0
     - 91,167.700
     - 0.8768
     - 82,798
     - 100,291
     - 134,897
   * - RTL
     - X
     - 91,167.700
     - 0.8768
     - 82,798
     - 100,291
     - 134,897
   * - RTL, synchronizer input 10 ps late
     - 0
     - 91,165.882
     - 0.8769
     - 82,799
     - 100,289
     - 134,897
   * - RTL, synchronizer input 11 ps late
     - 0
     - 91,165.882
     - 0.8769
     - 82,799
     - 100,289
     - 134,897
   * - Release 2.0 netlist
     - state 0 (register value 1)
     - 91,165.882
     - 0.8769
     - 82,799
     - 100,289
     - 134,897
   * - Release 2.0 netlist
     - state 1 (register value 0)
     - 91,165.882
     - 0.8769
     - 82,799
     - 100,289
     - 134,897
   * - Release 2.0 netlist
     - random, seed 5
     - 91,165.882
     - 0.8769
     - 82,799
     - 100,289
     - 134,897
   * - Release 2.1 netlist
     - state 0 (register value 1)
     - 91,165.882
     - 0.8769
     - 82,799
     - 100,289
     - 134,897

Every flop of the netlists is a scan flop with an inverted output, so a flop state of
0 holds a register value of 1. The start of the flops changes nothing in either
netlist, and the RTL run from X gives every beat and port transfer of the RTL run from
0. Initial values, and the unreset registers of the refill handshake among them, are
therefore ruled out. The bench samples the ports at the clock edge, before an RTL flop
output moves and 10 ps before a netlist flop output moves, so it sees the same values
from both.

With the input 11 ps late, the RTL run takes every synchronizer value at the same edge
as the release 2.0 netlist, across the whole run. With 10 ps the tie at 74,023.960 ns
goes the other way and the internal traces differ there for a few cycles, but every
beat and port transfer is still that of the netlists.

What was run
------------

The file lists were written by ``python3 scripts/bench_compare.py prepare --design
design.json`` and ``python3 scripts/macro_clock_check.py --prepare --netlist NETLIST``
for both routed netlists, and each run used the simulator settings of
``tools/checks/bench_runs.sh``, on one core each. Three probes were added to those
lists: a trace of the port handshakes, a trace of the six synchronizers of the refill
unit (source pointer and both stages), and a dump of the top level, refill unit, tile
cache, fill unit, coordinate generator and pixel output from 73,900 to 75,400 ns. The
dump was compared between the RTL run and the run with the synchronizer input 11 ps
late, which stands for the netlists inside the units. The probes, the synchronizer copy and their outputs are not kept in the
repository. A workload run took 4 s on RTL and about 2 minutes at gate level.

The fit-only and idle runs give the same beats and figures on RTL and on the release
2.0 netlist, since they make no AXI request. The other nine bench runs were not run at
gate level, and no run was made with the layout's delays annotated. No test case and
no make target were written, since the difference is neither a register without reset
nor an X. Note that a comparison of an RTL run with a gate-level run will differ
whenever refill data crosses in one of the stretches above. Only runs of one kind can
be compared beat by beat, as ``eco-bench-compare`` does.
