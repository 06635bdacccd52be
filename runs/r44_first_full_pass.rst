r44: first full pass of the two-lane build
==========================================

This run is the first whole ``make signoff`` of release 2.0: a clean clone of commit
08d9f73 (two lanes a beat apart, the two-lane outline and bump offset, the fix of the
array read that stopped run r43), ``build/`` empty, 8 threads. It built every stage to
GDS, proved the final netlist equal to the RTL, drew the layout picture, ran the whole
sign-off, every own check and its bad input, the reset check and the hand-off views,
and took 77 minutes. The RTL of release 2.0 is frozen at this commit.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold (ps)
     - Other
   * - Floorplan
     -
     -
     - 10,457.9 um2 of cells and 7,724.6 um2 of macros in a 33,555.9 um2 core, 54.2%
   * - Placement
     - +5.6
     - +12.9
     -
   * - Clock tree
     - +0.9
     - +5.4
     -
   * - Global route
     - +5.1
     - +1.1
     - no overflow
   * - Route, ECO, final
     - +4.5
     - +7.2 (FF)
     - 0 router markers, 0 antenna violations

Sign-off
--------

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   OPEN  goals        2 of 3 items passed
   OPEN  record       14 of 26 items passed
   SIGNOFF OPEN mythen_gdc (not signed off): 27 passed; open: goals, record;
   not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed except the two open in ``tb/pending``. The outline goal still holds
the one-lane bounding box (41,363 um2) against the two-lane 47,292 um2, and the record
compares with the one-lane figures of ``runs/signoff.csv`` (for example
``bench_samples_per_cycle`` 1.7536 against 0.9539 recorded, and ``power_mw`` 82.14
against 71.67). The full list of checks is in ``signoff/reports/verdict.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0.1 (r38)
     - Two lanes (r44)
   * - Setup at SS, TT, FF (ps)
     - +14.1, +191.8, +251.2
     - +11.9, +169.5, +240.3
   * - Hold at SS, TT, FF (ps)
     - +24.7, +14.2, +7.0
     - +21.2, +13.4, +7.6
   * - Clock skew, port skew, clock slew (ps)
     - 20.8, 10.0, 34.8
     - 20.1, 9.3, 35.9
   * - Placed cells
     - 60,738
     - 79,390
   * - Power at full load, TT (mW)
     - 71.67
     - 82.14
   * - Drop VDD, VSS (bar 2.4%)
     - 2.02%, 1.71%
     - 2.17%, 1.45%
   * - Lane rate, samples a cycle
     - 0.9539, 0.9539
     - 0.8768, 1.7536
   * - Mutants caught, lines, branches
     - 28 of 30, 99.2%, 98.2%
     - 26 of 30, 99.2%, 98.4%

The worst VDD drop lies at a clock buffer of the ingress unit near (96.5, 167.1) on the
arm's north edge, as in run r42, where the same outline read 1.76% with the RTL
without lane skew. The lane-skew RTL reads 2.17% here with 82.14 mW against 80.13 mW
there. Part of the rise may come from a different placement of the ingress clock
buffers; the cause was not traced in this run. The drop keeps 0.23 points of margin.

Own checks
----------

.. code-block:: text

   PASS power_ratios idle/full 0.023 (at most 0.15), fit-only/full 0.141 (at most 0.35)
   PASS slvt_share 0.54% of 79390 standard cells (425 SLVT) against at most 25%
   PASS clock_gated_flops 99.45% of 12596 flops (12527 gated) against at least 92%
   PASS scan_shift_four_state 8 chains, 14316 bits compared
   PASS core_utilization 54.19% of a 33555.9 um2 core against 54% within 52 to 56%
   check_reset_x: PASS: no control output unknown after reset

Every bad input failed its check as it must, and the hand-off views read back cleanly.
The excerpts are in ``signoff/reports/own_checks.txt``.

Timing of the review's paths
----------------------------

``flow/report_review.tcl`` on the final database and its SPEF at SS: the C1 issue path
from a lane pointer copy to a bank enable has 105.5 ps of slack in 12 cells, and the C3
read from bank 0's clock pin to a window register 52.7 ps with 11 cells after the
macro.

Record
------

Run r45 ran the whole sign-off again on this layout with ``--record`` (``-j 6``, 63
minutes). The same 27 checks passed, the two-lane figures replaced those of release
1.0.1 in ``runs/signoff.csv``, and the record check then failed only because its
pending row had nothing left under it. The row was removed, so ``tb/pending`` holds
the outline goal alone.

Not run
-------

Closure work was not part of this run. The views were written and read back but not
compared with committed ones, since none are committed for release 2.0. The cause of
the higher VDD drop against run r42 was not traced.
