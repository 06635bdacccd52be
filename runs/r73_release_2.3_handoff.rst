r73 and r74: closing and release runs of the release 2.3 hand-off
==================================================================

Run r73 is ``make signoff`` from a clean clone of commit 4447d23 with ``build/`` empty.
It built the layouts of releases 2.0, 2.1, 2.2 and 2.3 (11 minutes), then ran the whole
sign-off of release 2.3 (eight threads) beside the two lanes of own checks (three
threads each). It took 67 minutes (00:43 to 01:50).

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 511 s
   PASS  lvs          7 of 7 items passed, 772 s
   PASS  drc          3 of 3 items passed, 3306 s
   OPEN  mutants      1 of 2 items passed, 3440 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent); ...
           [open: tool: 25 of 30 caught against a bar of 26; survivor 18 inverts the test enable ...]
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF OPEN mythen_gdc-spares (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults
   signoff: failed:  verdict(build/spares/signoff.log)

Every check passes but the main mutant draw, whose one open item is the tool row of
mutant 18, as in release 2.2. The control draw catches 19 of 20. The six goals added for
release 2.3 pass: setup at SS and hold at FF within 2 ps of release 2.2, no cell removed,
resized or moved, and 82 nets routed again, the tie nets. The figures equal those of
runs r69 and r70 in every place (``record`` 26 of 26), and the final DEF of release 2.3
is byte-equal to that of the working build. No lane step failed. Every own check passed
and every bad input failed as it must, and ``make release-layouts`` found the final DEFs
of releases 2.0, 2.1 and 2.2 equal to those of their tags. The pictures that the run drew
equal the committed ones. The excerpts in ``signoff/reports`` (``verdict.txt``,
``figures.txt``, ``own_checks.txt``) come from this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2 (r66)
     - Release 2.3 (r73)
   * - Setup SS / TT / FF (ps)
     - +36.1 / +171.0 / +232.9
     - +36.1 / +172.8 / +233.8
   * - Hold SS / TT / FF (ps)
     - +13.6 / +10.8 / +6.0
     - +13.5 / +11.0 / +6.0
   * - Cells added, removed, resized, moved; nets routed again
     - 6, 8, 0, 0; 27
     - 861, 0, 0, 0; 82
   * - Power at full load, sign-off (mW)
     - 66.65
     - 66.66
   * - Drop at full load, VDD / VSS
     - 0.78% / 0.79%
     - 0.78% / 0.79%; 1.36% / 1.35% with every 256x64 macro at 3.5 mW or more
   * - Flops behind a clock gate
     - 99.45%
     - 98.81%, the 82 spare flops counted
   * - Mutants, main / control
     - 25 of 30 / 19 of 20
     - 25 of 30 / 19 of 20
   * - Verdict
     - ``SIGNOFF OPEN``
     - ``SIGNOFF OPEN``

Release run
-----------

Run r74 is ``signoff run signoff/mythen_gdc_spares.toml --release`` on the layout of
r73, in the same clone, commit 4447d23 (67 minutes, beside a CI run). A release allows
nothing open, so it fails on the tool row and on nothing else:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 4003 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent); ...
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF FAIL mythen_gdc-spares (not signed off): 29 passed; failed: mutants; not applicable: antenna, rebuilt, levels, faults

Release 2.3 is therefore handed off and not signed off, under the tag ``v2.3`` on commit
4447d23, whose message says why. Release 2.1 stays the last signed-off release. CI of
commit 4447d23 passed 21 of 21 steps in 1,267 s beside this run. The excerpt of r74 is
``signoff/reports/release.txt``.
