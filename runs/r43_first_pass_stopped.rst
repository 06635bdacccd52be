r43: first two-lane full pass, stopped
======================================

The first whole ``make signoff`` of the two-lane build ran from a clean clone of commit
b5e2a80 (lanes a beat apart, the two-lane outline) with ``build/`` empty, on 8
threads. The flow reached GDS with setup at +1.2 ps (SS) and hold at +7.2 ps (FF), 0
router markers and 0 antenna violations, and the nineteen checks of sign-off that had
ended when the run was stopped all passed:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  size         2 of 2 items passed
   PASS  bench        16 of 16 items passed
   PASS  placement    4 of 4 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  grid         7 of 7 items passed
   PASS  corners      11 of 11 items passed
   PASS  slack        36 of 36 items passed
   PASS  crossings    6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          23 of 23 items passed

In the meantime ``make test`` on the same commit failed in one step. The project's
strict equivalence step refuses RTL that reads past the end of an array, and it
reported such a read at line 439 of ``rtl/gdc_tile_cache.sv``: ``queue_last[queue_read]``
can pass the end of ``[2:0]``, where simulation gives x and a netlist any value.

The three-entry queue's read pointer has two bits, and ``queue_last[queue_read]``
reads a fourth entry that does not exist. The pointer never takes that code, but the
reference then leaves the flag open, and the proof would accept any netlist value
there. Sign-off's own equivalence check passed, since it does not hold the RTL to that
rule.

The run was stopped 22 minutes in, while sign-off's power, ir, drc, gate-level and
mutant checks were still running, so that the first full pass would run on the RTL
that is frozen. Those checks, the goals, the record and the own checks were not run.
Commit 08d9f73 takes the head beat's last
flag by comparing the pointer with every entry. The testbench, the warp path unit
testbench and the strict equivalence proof of the placed netlist then pass. The first
full pass was run again on that commit as run r44.
