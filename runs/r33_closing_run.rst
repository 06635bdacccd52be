r33: the closing run
====================

This run is ``make signoff`` from a clean clone of commit 63b5edc with ``build/`` an
empty folder. It builds the block from synthesis to GDS, proves the final netlist equal
to the RTL, draws the layout picture, runs the whole sign-off, every own check and its
bad input, the four-state reset check, and the hand-off views with their read-back. The
layout equals that of run r32: the final DEF has the same content, so the flow repeats
exactly at its 8 threads.

.. code-block:: text

   OPEN  power        0 of 1 items passed, 1531 s
   OPEN  ir           0 of 1 items passed, 1531 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF OPEN mythen_gdc (not signed off): 27 passed; open: power, ir; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS power_ratios idle/full 0.035 (at most 0.15), fit-only/full 0.224 (at most 0.35), full load 18.705 mW of standard cells at TT
   PASS ir_drop: VDD 2.31%, VSS 1.80% (at most 2.4% of 0.7 V), 72.00 mW at TT
   PASS slvt_share 0.42% of 60738 standard cells (253 SLVT) against at most 25%
   PASS clock_gated_flops 99.36% of 10539 flops (10472 gated) against at least 92%
   PASS scan_shift_four_state 8 chains, 11669 bits compared
   PASS core_utilization 53.89% of a 29235.2 um2 core against 54% within 52 to 56%
   check_reset_x: PASS: no control output unknown after reset, packets taken with the root gates closed
   views check: all 7 sessions passed
   signoff: every step passed

The two open checks stop on the limits' entry ``macro_mw.fakeregfile_64x64 = 0.0``
("must be a macro of the layout, with a power above zero"). At the time the rows in
``signoff/pending`` put this down to the command, with reasons starting ``tool:``. That
was wrong. Sign-off documents ``macro_mw`` as a power added to each instance of a macro
(``signoff help layout``, power), so a zero there has no meaning, and the limits should
have held no entry for the two-port macro, whose Liberty view already gives about 6 mW
against the specification's 2.0 mW. The corrected limits leave it out, and release
1.0.1 is signed off on them (runs r38 and r39). Nothing in the design was changed to get round
the stop. The whole sign-offs r27, r32 and r33 all stop there, and a run-time copy of
the limits that gives that macro 0.001 mW lets sign-off's own checks run (r27:
71.76 mW, VDD 2.02%, VSS 1.71%). The own drop check, since removed, stood in and passed
with sign-off's resistance for M8 and M9.

.. list-table::
   :header-rows: 1

   * - Figure
     - r24 (last whole sign-off before)
     - r33
   * - Verdict
     - ``SIGNOFF FAIL`` (VDD drop 2.45%, record)
     - ``SIGNOFF OPEN`` (power and ir, on the limits' zero)
   * - Setup SS / hold FF, functional
     - +15.0 / +12.1 ps
     - +14.1 / +7.0 ps
   * - Drop VDD / VSS
     - 2.45% / 2.17% (sign-off, old macro power)
     - 2.31% / 1.80% (own check, corrected macro power)
   * - Placed cells, hold buffers
     - 64,534, about 4,169
     - 60,738, 840
   * - Idle / fit-only over full load
     - 0.038 / 0.219 (r20)
     - 0.035 / 0.224

The release run r34 (``signoff run signoff/mythen_gdc.toml --release`` on the same
layout) passes the same 27 checks and ends ``SIGNOFF FAIL``, because the release bars
count the two open checks as failures. Tag ``v1.0`` marks commit 63b5edc. The report
excerpts are in ``signoff/reports``.

Not run: flat timing of a chip that holds the block, and capture test patterns.
