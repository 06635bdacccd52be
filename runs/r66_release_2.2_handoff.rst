r66 and r67: closing and release runs of the release 2.2 hand-off
==================================================================

Run r66 is ``make signoff`` from a clean clone of commit 6c6a8fb with ``build/`` empty,
the commit on which release 2.2 is handed off under the tag ``v2.2`` with the tool row of
mutant 18 open (run r65). Since r63 only documents, run records and the reason of that
row in ``tb/pending`` have changed. The run built the layouts of releases 2.0, 2.1 and 2.2
and ran the whole sign-off of release 2.2 (eight threads) beside the two lanes of own
checks (three threads each). It took 71 minutes (18:43 to 19:55).

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 3421 s
   PASS  drc          3 of 3 items passed, 3706 s
   OPEN  mutants      1 of 2 items passed, 3832 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent); ...
           [open: tool: 25 of 30 caught against a bar of 26; survivor 18 inverts the test enable ...]
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF OPEN mythen_gdc-ports (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults
   signoff: failed:  verdict(build/ports/signoff.log)

The result is that of r63. Every check passes but the main mutant draw, whose one open
item is the tool row. The control draw catches 19 of 20, with three others proved
equivalent. The figures equal those recorded in r62 (``record`` 26 of 26), and no lane
step failed. Every own check passed and every bad input failed as it must, with the same
lines as in r63. The final DEF of release 2.2 is byte-equal to that of the working tree,
and ``make release-layouts`` found those of releases 2.0 and 2.1 equal to the tag's. The
excerpts in ``signoff/reports`` (``verdict.txt``, ``figures.txt``, ``own_checks.txt``)
now come from this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - r63 (88d2f3b)
     - r66 (6c6a8fb)
   * - Setup SS / TT / FF (ps)
     - +36.1 / +171.0 / +232.9
     - +36.1 / +171.0 / +232.9
   * - Hold SS / TT / FF (ps)
     - +13.6 / +10.8 / +6.0
     - +13.6 / +10.8 / +6.0
   * - Power at full load, sign-off (mW)
     - 66.65
     - 66.65
   * - Mutants, main / control
     - 25 of 30 / 19 of 20
     - 25 of 30 / 19 of 20
   * - Verdict
     - ``SIGNOFF OPEN``
     - ``SIGNOFF OPEN``

Release run
-----------

Run r67 is ``signoff run signoff/mythen_gdc_ports.toml --release`` on the layout of r66,
in the same clone, commit 6c6a8fb (60 minutes). A release allows nothing open, so it
fails on the tool row and on nothing else:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 3586 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent); ...
           [open: tool: 25 of 30 caught against a bar of 26; survivor 18 inverts the test enable ...]
   SIGNOFF FAIL mythen_gdc-ports (not signed off): 29 passed; failed: mutants; not applicable: antenna, rebuilt, levels, faults

Hand-off
--------

Release 2.2 is not signed off. Sign-off cannot judge its one open item, and three
attempts to settle it have failed: sign-off's own analysis in r62, r63 and r65, longer
proofs in r65, and a testbench assertion that sign-off refuses (r65). The tag ``v2.2``
is set on commit 6c6a8fb, the commit of r66 and r67, with a message that says it is not
signed off. Release 2.1 (tag ``v2.1``) stays the last signed-off release. The hand-off
views come from the release 2.2 layout of r66 (``make views``, all seven read-back
sessions passed).
