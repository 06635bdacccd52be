r58 and r59: closing runs of release 2.1
=========================================

Run r58 is ``make signoff`` from a clean clone of commit eb76f23 with ``build/`` empty.
It builds release 2.0 from the frozen RTL, the ECO from the patched copy, and then runs
in two lanes side by side the whole sign-off of release 2.0 and then of the ECO, and
every own check of both layouts with its bad input. Run r59 is ``signoff run
signoff/mythen_gdc_eco.toml --release`` on the same commit and the layout of r58. Tag
``v2.1`` stands on eb76f23.

.. code-block:: text

   signoff: build/flow/signoff.log: SIGNOFF PASS mythen_gdc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: build/eco/signoff.log: SIGNOFF PASS mythen_gdc-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff: every step passed

The run took 106 minutes, each sign-off at 8 threads and the own checks at 4, beside a
CI run of the same commit (19 of 19 steps in 771 s). Both final DEFs are byte-equal to
those of the working tree (release 2.0 as in runs r51 and r53, the ECO as in run r57),
and so is the start of the ECO, the flow's routed database before fill. Every figure of
the ECO's sign-off lies within 2% of those that run r57 recorded (``record``, 26 of 26),
and release 2.0's of those of run r52.

A first closing run on commit 5f1b8b9 was stopped when CI of that commit failed its
floorplan check: moving the shared sign-off settings into
``signoff/mythen_gdc_block.toml`` had left the check reading the bump feed points from
``signoff/mythen_gdc.toml``. Commit eb76f23 points the check and ``scripts/outline.py``
at the new file.

Own checks
----------

From the check lane of r58 (``signoff/reports/own_checks.txt``):

.. code-block:: text

   PASS power_ratios idle/full 0.021 (at most 0.15), fit-only/full 0.146 (at most 0.35), u_vertex_table macros at idle 0.407 mW (at most 0.45), full load 29.324 mW of standard cells at TT
   PASS slvt_share 0.66% of 80200 standard cells (527 SLVT) against at most 25%
   PASS clock_gated_flops 99.45% of 12596 flops (12527 gated) against at least 92%
   PASS scan_shift_four_state 8 chains, 14316 bits compared
   PASS core_utilization 54.19% of a 33555.9 um2 core against 54% within 52 to 56%
   PASS eco_arrivals: no macro clocked later at FF, and at SS within its read path's slack
   PASS macro_clock: the 2 vertex table macros are never clocked with the enable low in workload, fit_only, idle
   PASS bench_compare: 12 runs, every beat, figure and end cycle equal
   PASS bench_compare: 3 runs, every beat, figure and end cycle equal

Release 2.0's own checks in the same run gave its figures of run r53 (idle/full 0.023,
fit-only/full 0.148, 29.361 mW). Both equivalence proofs (release 2.0's final netlist with
``rtl/``, the ECO's with the patched copy) end ``EQUIVALENT``, the reset check passes on
both RTLs, and each bad input fails with its expected line, among them the release 2.0
netlist in the macro clock check and the ``ICGx4`` build's tables in the arrival check.
The views of the ECO layout were written and read back in seven sessions.

Figures
-------

The ECO's figures in r58 equal those of run r57 (*r57: sign-off of the vertex table
macro clock gate ECO*): setup +36.1 / +172.7 / +235.5 ps and hold +13.6 / +10.8 /
+6.0 ps at SS / TT / FF, 77.10 mW at full load of which the macros take 48.30 mW, drop
1.59% on VDD and 1.29% on VSS, 80,200 placed cells, 2 cells added and 4 removed against
the start, lane rate 0.8768 and 1.7536 samples a cycle.
