r63 and r64: closing and release runs of release 2.2
=====================================================

Run r63 is ``make signoff`` from a clean clone of commit 88d2f3b with ``build/`` empty. It
built the layouts of releases 2.0, 2.1 and 2.2, then ran the whole sign-off of release 2.2
(eight threads) beside two lanes of own checks (three threads each). It took 75 minutes
(14:44 to 15:59), beside a CI run of the same commit.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 4033 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent); ...
           [open: tool: survivor 18 inverts the test enable of the equation macro's read gate, ...]
           note: control: set aside by rule, without proof, and redrawn: 110. Each changes only
                 a RAM's idle pins, unused reads or order of words, or scan mode
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF OPEN mythen_gdc-ports (not signed off): 29 passed; open: mutants
   signoff: failed:  verdict(build/ports/signoff.log)

Every check of the sign-off passed but the mutant draw, whose one open item is the tool
row of mutant 18 (run r62). The figures equal those recorded in r62 (``record`` 26 of 26),
and the final DEF of release 2.2 is byte-equal to the working tree's. Sign-off set
mutant 110 aside by its rule for a RAM's idle pins, which it does not apply to mutant 18,
whose only change is at a RAM's clock pin while the port is idle. So ``make signoff``
exits nonzero on the verdict line, and release 2.2 is not signed off.

Every own check passed and every bad input failed as it must:

.. code-block:: text

   PASS release-layouts: the release 2.0 and 2.1 final DEFs equal those of the tag v2.1
   Verdict: EQUIVALENT (make equivalence-ports)
   PASS port_arrivals: six pins no later at FF than release 2.1; gate enables, read paths and input pins at or above 31.1 ps at SS
   PASS macro_clock: the 8 checked clock pins of 5 macros are never clocked with their own enable low in workload, fit_only, idle
   PASS check-bad-macro-clock-ports: the check failed the six two-port pins of the release 2.1 netlist and passed its vertex table pins, as it must
   PASS bench_compare: 12 runs, every beat, figure and end cycle equal
   PASS bench_compare: 3 runs, every beat, figure and end cycle equal
   PASS power_ratios idle/full 0.021 (at most 0.15), fit-only/full 0.144 (at most 0.35), u_ingress macros at workload 0.315 mW (at most 0.6), ...
   PASS checks
   PASS check-bad-power-ingress-pair failed as expected on the ingress pair
   views-check-bad: the read-back failed the bad views, as it must

The report excerpts of both runs stand in ``signoff/reports`` (``verdict.txt``,
``figures.txt``, ``own_checks.txt``, ``release.txt``).

Release run
-----------

Run r64 is ``signoff run signoff/mythen_gdc_ports.toml --release`` on the layout of r63,
in the same clone, commit 88d2f3b.

At a release an open item counts as a failure, so the run fails on the same item and on
nothing else:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 4426 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent); ...
           [open: tool: survivor 18 inverts the test enable of the equation macro's read gate, ...]
   SIGNOFF FAIL mythen_gdc-ports (not signed off): 29 passed; failed: mutants

It took 74 minutes beside a CI run of commit d239792 (20 of 20 steps in 1,511 s).

Tag
---

No tag ``v2.2`` was set, since neither run signs release 2.2 off. Commit 88d2f3b is the
commit of both runs. Once sign-off can show that mutant 18 changes no output, or the
draw passes its bar by another route that keeps the design and the draw, a release run on
that commit can be tagged.
