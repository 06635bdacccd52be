r62: sign-off and own checks of the release 2.2 layout
======================================================

Run r62 is the first whole sign-off of the release 2.2 layout, with the own checks beside
it: ``signoff run signoff/mythen_gdc_ports.toml`` on the layout that ``make ports-final``
builds with ``ICGx8DC`` port gates (run r61), from the working tree on e6f02a1 whose
stages were committed as a4589d3, then the same with ``--record`` on commit db2db2d, once
the mutant item below stood in ``tb/pending``. The limits
now add 1.87 mW to each two-port macro. The ECO removes eight tree buffers of release 2.1
and adds six gates, and nothing else.

First run
---------

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 475 s
           note: placement: frozen.except allows 8 changes
   PASS  slack        36 of 36 items passed, 442 s
   PASS  power        4 of 4 items passed, 2300 s
   PASS  ir           2 of 2 items passed, 2788 s
   FAIL  mutants      1 of 2 items passed, 3532 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
           note: survivor 18 (all): .../gdc_clock_gate.sv:9: u_ingress.g_buffer[0].u_buffer.u_read_gate.scan_en
                 inverted at pin SE of u_fit.u_equations.u_read_gate.u_gate
   PASS  goals        4 of 4 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL mythen_gdc-ports (not signed off): 28 passed; failed: mutants, record

Every other check passed. The record item fails until a ``--record`` run has written the
configuration's row into ``runs/signoff.csv``.

Mutant 18
---------

The draw on the twice-patched RTL holds the new port gates, and mutant 18 inverts the
test enable of the equation macro's read gate. With ``scan_en`` low the gate then passes
every edge, so the macro's read clock pin takes an edge in every cycle of its unit,
including those in which its read enable is low, where the macro keeps its read data.
With ``scan_en`` high the gate follows the read enable while the wrapper holds the macro's
read enable low. No output changes in either mode. Sign-off's proof of the mutant
(``mutants/proofs/proof18.log``) cuts the macro out, counts its clock pin as an output
and finds a difference at once. Its analysis of a RAM's pins while idle
(``spread18.log``) reports the change as spreading in the first frame, so the mutant is
not set aside either. Mutants 1, 9, 22 and 25 survive as in release 2.1 (run r58), and
the draw catches 25 of 30, one below the bar. In the control draw mutant 102 survives as
before and mutant 110, whose proof is known to run out of time, survives as well (18 of
20, bar 14).

The testbench is locked and may not look inside the block, so no better test can catch
mutant 18, and neither the design nor the draw is changed to remove it. The item stands
in ``tb/pending`` as a tool row, and ``make mutant-survivor-18`` stands in. It applies the
mutant to a copy of the twice-patched RTL and runs the twelve testbench runs:

.. code-block:: text

   PASS bench_compare: 12 runs, every beat, figure and end cycle equal

``make mutant-survivor-18-bad`` closes the read gate for good instead, and the comparison
fails (``FAIL workload``, ``FAIL mirror``, ``FAIL fit_only``). The stand-in is a
simulation of the bench's runs, not a proof over all inputs.

Figures
-------

Sign-off's figures against release 2.1 (run r58, limits without the two-port addition):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (r58)
     - Release 2.2 (r62)
   * - Setup, functional mode, SS / TT / FF (ps)
     - +36.1 / +172.7 / +235.5
     - +36.1 / +171.0 / +232.9
   * - Hold, functional mode, SS / TT / FF (ps)
     - +13.6 / +10.8 / +6.0
     - +13.6 / +10.8 / +6.0
   * - Clock skew, port skew, clock slew (ps)
     - 18.6, 9.0, 31.4
     - 24.4, 10.7, 31.4
   * - Power at full load, TT, of which macros (mW)
     - 77.10, 48.30
     - 66.65, 37.95 (with 5.61 mW of two-port addition)
   * - Static drop at full load, VDD / VSS
     - 1.59% / 1.29%
     - 0.78% / 0.79%
   * - Placed cells
     - 80,200
     - 80,198
   * - Frozen: cells added, removed, resized, moved; nets routed again
     - 2, 4, 0, 0, 12
     - 6, 8, 0, 0, 27
   * - Lane rate, samples a cycle
     - 0.8768, 1.7536
     - 0.8768, 1.7536
   * - Mutants caught
     - 26 of 30, 19 of 20
     - 25 of 30, 18 of 20
   * - Lines, branches covered
     - 99.2%, 98.4%
     - 99.2%, 98.4%

The worst setup and hold ends are those of release 2.0, which neither ECO touches. The
skew figure rises by 5.8 ps, since the other sinks of the taps come 4 to 8 ps later (run
r61). The block's full-load power falls by 10.45 mW against r58 although the limits now
add 5.61 mW, close to the plan's estimate of about 67.9 mW. The worst VDD point moves
from the east ingress buffer to tile cache bank 5.

Drop at the port gates
----------------------

Sign-off's drop map (``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``) at each gate:

.. list-table::
   :header-rows: 1

   * - Gate
     - Place (um)
     - VDD drop
     - VSS drop
   * - equation macro, read / write
     - (72.7, 167.7) / (72.7, 167.1)
     - 0.19% / 0.18%
     - 0.55% / 0.54%
   * - ``g_buffer[0]``, read / write
     - (97.3, 167.1) / (97.3, 166.6)
     - 0.44% / 0.44%
     - 0.31% / 0.31%
   * - ``g_buffer[1]``, read / write
     - (121.8, 167.1) / (121.8, 166.6)
     - 0.47% / 0.48%
     - 0.05% / 0.05%

Own checks
----------

On the same layout, each with its bad input failing as it must:

.. code-block:: text

   PASS macro_clock: the 8 checked clock pins of 5 macros are never clocked with their own enable low in workload, fit_only, idle
   PASS bench_compare: 12 runs ... / 3 runs ... every beat, figure and end cycle equal
   PASS power_ratios idle/full 0.021, fit-only/full 0.144, u_ingress macros at workload 0.315 mW (at most 0.6),
        u_ingress macros at fit_only 0.342 mW (at most 0.6), u_vertex_table macros at idle 0.407 mW (at most 0.45)
   PASS port_arrivals: six pins no later at FF than release 2.1; gate enables, read paths and input pins at or above 31.1 ps at SS
   Verdict: EQUIVALENT (make equivalence-ports)
   PASS release-layouts: the release 2.0 and 2.1 final DEFs equal those of the tag v2.1

Clocked cycles and cycles with the port's enable low, over each whole run after reset:

.. list-table::
   :header-rows: 1

   * - Pin
     - Release 2.1, workload / fit-only
     - Release 2.2, workload / fit-only
   * - equation macro ``rclk``
     - 132,139 (79,163 low) / 77,977 (44,677 low)
     - 52,976 / 33,300, none low
   * - equation macro ``wclk``
     - 132,139 (94,347 low) / 77,977 (53,857 low)
     - 37,792 / 24,120, none low
   * - ``g_buffer[0]`` and ``[1]`` ``rclk``
     - 132,176 (130,928 low) / 78,064 (77,296 and 77,152 low)
     - 1,248 / 768 and 912, none low
   * - ``g_buffer[0]`` and ``[1]`` ``wclk``
     - 132,176 (131,792 low) / 78,064 (77,808 low)
     - 384 / 256, none low

In every row release 2.2's clocked count equals release 2.1's count of cycles with the
enable high, so each gate passes exactly the enabled cycles. No two-port pin is clocked
at idle in either release. The power table by activity, with the ingress pair, the
equation macro, the vertex table pair and the banks on rows of their own, stands in
*Mythen-GDC integration notes*, section "Power". The same check on release 2.1's layout
(``make check-power-ports-before``) reads the ingress pair at 12.095 mW at full load and
fit-only and fails the 0.6 mW limit, as it must.

The release 2.0 and 2.1 layouts were compared with a clean build of the tag ``v2.1`` in
a clone of its own (``make final eco-final``, eight threads). Both final DEFs are
byte-equal to the main line's, and their hashes stand in
``signoff/reports/release_layouts.sha256``.

Record run
----------

The ``--record`` run wrote the configuration's 24 figures into ``runs/signoff.csv`` and
gave the same figures as the first run. Mutant 18 is now open, and mutant 110's proof
closed this time, so the control draw caught 19 of 20:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 3708 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent); ...
           [open: tool: survivor 18 inverts the test enable of the equation macro's read gate, ...]
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN mythen_gdc-ports (not signed off): 28 passed; open: mutants

Not run here
------------

The configurations of releases 2.0 and 2.1 were not run with the new limits. The gate
level runs compare release 2.1 against release 2.2 only, not against the RTL (run r60).
