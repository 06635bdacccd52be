r79 and r80: the closing run and the release run of release 2.4
================================================================

Run r79 is ``make signoff`` from a clean clone of commit c15e9a8 with ``build/`` empty
(50 minutes, eight threads for the flow and for sign-off, three for each lane of own
checks). It built the release 2.4 layout from synthesis to GDS, with the spare stages, and
both its routed layout before the spares and its final DEF are byte-equal to those of run
r75. Sign-off ends ``SIGNOFF OPEN`` on the mutant draw alone, with every other check, all
eight goals and all 26 recorded figures passing, so ``make signoff`` exits on the verdict
as it must:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 2770 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF OPEN mythen_gdc-spares (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults
   signoff: failed:  verdict(build/spares/signoff.log)

Every own check in lanes b and c passed, and every bad input failed with its expected
line: the power table, SLVT share, clock gated flops, scan shift of 14,393 bits, core
utilization, the spare check and the held wires, the equivalence of the final netlist
with ``rtl/``, the reset check, the clock edges of the eight gated macro pins, the mutant
18 stand-in (every beat, figure and end cycle of the twelve runs equal), the fabric latency
table (239 cycles), the hand-off views in seven sessions, the power bound and the six
bad copies of the directed testbench. ``signoff/reports`` holds the excerpts of this run.

Run r80 is ``signoff run signoff/mythen_gdc_spares.toml --release`` on the layout of r79
(45 minutes), which allows nothing open. It ends ``SIGNOFF FAIL`` on the mutant draw alone,
with the 29 other checks passing:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 2670 s
   SIGNOFF FAIL mythen_gdc-spares (not signed off): 29 passed; failed: mutants; not applicable: antenna, rebuilt, levels, faults

Release 2.4 is therefore handed off and not signed off, under the tag ``v2.4`` on commit
c15e9a8, whose message says so. The commits after the tag add these run records, the report
excerpts and documents, and move the gate-level checks of releases 2.1 and 2.2 out of the
included make files. No layout changes with them, and CI passed 22 of 22 on 33fe8c9 in 847
seconds.
