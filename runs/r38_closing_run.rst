r38 and r39: the closing and release runs of 1.0.1
==================================================

Run r38 is ``make signoff`` from a clean clone of commit 5b44b2d with ``build/`` an
empty folder, on the specification's corrected limits, which leave the two-port macro
out of ``[power]``. It builds the block from synthesis to GDS, proves the final netlist
equal to the RTL, draws the layout picture, runs the whole sign-off, every own check
and its bad input, the four-state reset check, and the hand-off views with their
read-back. The RTL, constraints and flow settings are those of release 1.0, and the
final DEF has the same content as that of r33. It took 76 minutes on 8 threads, the
last 37 of them beside the release run r39.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 268 s
   PASS  lvs          7 of 7 items passed, 390 s
   PASS  mutants      2 of 2 items passed, 1177 s
   PASS  drc          3 of 3 items passed, 1473 s
   PASS  power        4 of 4 items passed, 1827 s
   PASS  ir           2 of 2 items passed, 2005 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS mythen_gdc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Sign-off's power check reads 71.67 mW at TT over the workload window, 53.26 mW of it
in the macros. Its ir check reads 2.02% (14.1 mV) on VDD and 1.71% (12.0 mV) on VSS,
both at the ingress unit's clock buffer ``clkbuf_leaf_35_u_ingress__0373_`` near
(111.8, 156.3) on the arm's north edge, against 2.4%. ``signoff/pending`` is empty.
The record check compares the figures of ``runs/signoff.csv``, in which run r36 had
added ``power_mw`` and ``bench_samples_per_cycle``.

.. code-block:: text

   PASS power_ratios idle/full 0.035 (at most 0.15), fit-only/full 0.224 (at most 0.35), full load 18.705 mW of standard cells at TT
   PASS slvt_share 0.42% of 60738 standard cells (253 SLVT) against at most 25%
   PASS clock_gated_flops 99.36% of 10539 flops (10472 gated) against at least 92%
   PASS scan_shift_four_state 8 chains, 11669 bits compared
   PASS core_utilization 53.89% of a 29235.2 um2 core against 54% within 52 to 56%
   check_reset_x: PASS: no control output unknown after reset, packets taken with the root gates closed
   views check: all 7 sessions passed
   signoff: every step passed

Run r37, the same command on commit 2a60788, had already read ``SIGNOFF PASS``, but
the own power check failed there: its four-state simulation of the testbench on the
netlist did not get the ``GDC_LANES`` define, so the bench did not compile and no
activity came out. Commit 5b44b2d passes the design's defines to that simulation too.

Run r39 is ``signoff run signoff/mythen_gdc.toml --release`` on the layout of r38. It
ends:

.. code-block:: text

   SIGNOFF PASS mythen_gdc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - r33 (release 1.0)
     - r38 (release 1.0.1)
   * - Verdict
     - ``SIGNOFF OPEN`` (power and ir, on the limits' zero)
     - ``SIGNOFF PASS``
   * - Setup SS / hold FF, functional
     - +14.1 / +7.0 ps
     - +14.1 / +7.0 ps
   * - Drop VDD / VSS
     - 2.31% / 1.80% (own check)
     - 2.02% / 1.71% (sign-off)
   * - Block power at TT, full load
     - 72.0 mW (own check)
     - 71.67 mW (sign-off)
   * - Idle / fit-only over full load
     - 0.035 / 0.224
     - 0.035 / 0.224
   * - Mutants, main / control
     - 28 of 30 / 18 of 20
     - 28 of 30 / 19 of 20

Tag ``v1.0.1`` marks commit 5b44b2d. The report excerpts are in ``signoff/reports``.

Not run: flat timing of a chip that holds the block, capture test patterns, and any
build with more than one lane beyond the RTL runs of r35.
