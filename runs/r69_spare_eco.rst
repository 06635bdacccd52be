r69 and r70: the spare cell ECO of release 2.3 and its first sign-off
=====================================================================

Release 2.3 adds spare cells to the routed database of release 2.2 before fill
(``build/ports/layout/3_repair.odb``). The ECO's stages (``make spares-final``, eight
threads) place 82 clusters on a grid of 19.98 um, legalize only the new cells, tie every
spare input to its cluster's ``TIELOx1``, route the 82 tie nets in a session of their own
in which every other net is special, and copy that wiring into the placed database. The
chain from the start database to the GDS takes under two minutes.

.. image:: r69/spares.png
   :width: 600

Three placements came before this one:

* The first mix held 13 spares a cluster, 1,107 cells or 1.38% of the placed cells. It
  was cut to nine spares, an ``ICGx1`` in every second cluster and the tie cell, 861
  cells or 1.07%.
* Packed tightly, seven spare pins had no access point once every other wire was held
  (``DRT-0073``), and moving those cells left 114 router violations, mostly shorts and
  end-of-line rules between held wires and the M2 shapes of the spare flops and clock
  gates. The clusters now keep 0.05 um from every held M1 and M2 wire, and the route is
  clean in one pass.
* Keeping the squares whose rows cover 2% of them or more gave 88 clusters. A cluster of
  square (7, 4), with 9 um2 of free sites, had to go under held wires and left one router
  marker, and the two squares that took their neighbours' clusters did not bring the far
  cells closer. The bar went back to 15%.

Every start net keeps its wiring. ``make spares-held-wires`` compares each NETS and
SPECIALNETS entry of the routed DEF with release 2.2's:

.. code-block:: text

   compare_held_wires: NETS: 84074 of 84074 start entries identical, 82 added
   compare_held_wires: SPECIALNETS: 2 of 2 start entries identical, 0 added
   PASS compare_held_wires: every start net and special net is byte-identical, and only the ECO's nets were added and routed

Run r69 is the whole sign-off of the release 2.3 configuration, on the ECO stages as
committed in 8f377c6 and the configuration before its goals were added (68 minutes,
beside the own checks). It failed only on
``record``, which had no row for the configuration yet, with the mutant draw open on the
tool row of mutant 18 as in release 2.2:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 479 s
           note: netlist: frozen.except allows 861 changes
   OPEN  mutants      1 of 2 items passed, 4086 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent); ...
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for mythen_gdc-spares: run once with --record, and commit it
   SIGNOFF FAIL mythen_gdc-spares (not signed off): 28 passed; failed: record; open: mutants; ...

Run r70 is the same run with ``--record`` (58 minutes), which wrote the configuration's
row in ``runs/signoff.csv`` and gave the same figures:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 3507 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF OPEN mythen_gdc-spares (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record

The goals that bound the timing loss, the removed, resized and moved cells and the
rerouted nets were added to the configuration after these two runs had started, so
the closing run is the first to judge them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2 (r62)
     - Release 2.3 (r69)
   * - Setup at SS / TT / FF (ps)
     - +36.09 / +171.02 / +232.89
     - +36.08 / +172.75 / +233.78
   * - Hold at SS / TT / FF (ps)
     - +13.58 / +10.82 / +6.046
     - +13.50 / +10.98 / +6.045
   * - Cells added, removed, resized, moved; nets routed again
     - 6, 8, 0, 0; 27
     - 861, 0, 0, 0; 82
   * - Placed cells
     - 80,198
     - 81,059
   * - Wire capacitance (pF)
     - 83.154
     - 83.319
   * - Power at full load as sign-off counts it (mW)
     - 66.654
     - 66.656, of which the spares 0.00012
   * - Static drop at full load, VDD / VSS
     - 0.778% / 0.789%
     - 0.778% / 0.789%
   * - Mutants, main / control
     - 25 of 30 / 19 of 20
     - 25 of 30 / 19 of 20

The tie nets add 0.165 pF of wire and change the coupling of their neighbours, which
moves hold at SS by 0.07 ps and setup at SS by 0.01 ps. The spares draw only leakage,
0.12 uW at TT, since every input is tied low. The flow's own report of the final layout
agrees: setup at SS +27.7 ps (27.8 in release 2.2) and hold at FF +6.4 ps (6.4).
