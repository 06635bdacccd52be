r65: mutant 18 of release 2.2 tried again
=========================================

Run r65 repeats sign-off's mutant draw of release 2.2 on the layout and twice-patched RTL
of commit a050fb1 (``signoff run signoff/mythen_gdc_ports.toml --only mutants``, eight
threads, 356 s), to see whether sign-off now proves or sets aside mutant 18, which is its
one open item (runs r62 to r64). Sign-off is still version 1.6d, and the result is the
same:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 356 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent); ...
           [open: tool: 25 of 30 caught against a bar of 26; survivor 18 inverts the test enable ...]
           note: survivor 18 (all): .../gdc_clock_gate.sv:9: ... inverted at pin SE of u_fit.u_equations.u_read_gate.u_gate
   SIGNOFF PARTIAL mythen_gdc-ports (not signed off): 0 passed; open: mutants

The proof of mutant 18 again finds a difference in the first frame, because it counts
the macro's read clock pin as an output, and the analysis of a RAM's idle pins gives a
counterexample in frame 0 as well. The other survivors are 1, 9, 22 and 25, and 102 in
the control draw, as before.

Longer proofs
-------------

Mutants 9 and 25 are equivalent by the project's own proofs (*Mythen-GDC verification*,
Mutants), and sign-off's proofs of both end at their CPU limit with no answer. Two more
runs of the draw, from copies of the configuration with ``patience`` at 16 and at 48
instead of 4, were made to see whether a longer proof decides them. Neither changed
anything. The proof and the idle-pin analysis of every mutant kept their CPU limits of 20
and 28 seconds, so ``patience`` does not reach them, and both runs ended with 25 of 30.
The configuration keeps ``patience = 4``.

A testbench assertion
---------------------

An assertion bound into every two-port macro (``tests/cases/port_check_probe``) requires
the read enable high at each rising edge of the read clock pin and the write enable high
at each rising edge of the write clock pin, from the first rise of ``core_rst_n``. It was
added to the bench's files of copies of release 2.2's design description and run by
``signoff run --only design,bench`` (four threads, each about 25 s):

.. list-table::
   :header-rows: 1

   * - RTL
     - Bench runs
     - Design check
   * - Release 2.2
     - 12 of 12 pass; in the workload run 52,976 read and 37,792 write edges judged at
       the equation macro, 1,248 and 384 at each ingress buffer
     - Fails: ``bench/inside``
   * - Release 2.1, two-port macros on the unit clock
     - 0 of 12 pass: the equation macro's ``wclk`` rose with ``wen_in`` 0 at 4.090 ns
     - Fails: ``bench/inside``
   * - Release 2.2 with mutant 18
     - 0 of 12 pass: the equation macro's ``rclk`` rose with ``ren_in`` 0 at 4.090 ns
     - Fails: ``bench/inside``

Copies of sign-off's own mutant bench and final-netlist bench were built with the
assertion added and run outside sign-off. In the mutant bench all twelve runs passed with no
mutant and failed with mutant 18. The final netlist passed all twelve runs from all ones,
and the core_reset and workload runs from one random start each. Sign-off's design check
refuses the assertion:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 8 s
           fail bench/inside: 1 places where the bench reaches inside the design:
                gdc_macro_port_check.sv:44 bind fakeregfile_64x64

The bench may not reach inside the design, so no bench run that sign-off counts can see
the extra clock edges, and the assertion is not part of the bench. The item stays in
``tb/pending`` as a tool row, with ``make mutant-survivor-18`` standing in. Release 2.2
is not signed off and no tag v2.2 is set.

Not run
-------

The assertion was not run on the release 2.1 netlist, and no gate-level or coverage
check of sign-off was run with it.
