r75 to r78: the release 2.4 layout from synthesis, its first sign-off and its own checks
=======================================================================================

Release 2.4 mends six faults of the RTL seen at the ports (commit bc38a53) and folds the
clock gates of releases 2.1 and 2.2 into ``rtl/`` (commit 2974f0f). The mends add 64
pending flops between the tile cache's fill and the planner and change six units, so the
layout is a new run of the flow from synthesis and not an ECO. ``make spares-final
spare-map`` (eight threads, commit dd13318) took the RTL to the routed layout and added
the 82 spare clusters on it before fill, in under ten minutes.

.. image:: r75/layout.png
   :width: 600

A trial build of the folded RTL without the mends, made first to try the spare stage on a
new routed layout, left a spare flop of cluster 25 shorted to a tile cache wire on M2 (three
router markers). The held route had seen the short but named no shut-in pin, so the
placement kept the cell where it was, and four more passes only moved it to other places
under held wires. The placement now reads the held route's markers, keeps a cell off a place
where its own shapes or its tie net meet a held wire, and where its square has no clear
place it takes the one that held wires cover least. In run r75 that is the one cell under
held wires, and the first pass routes clean:

.. code-block:: text

   spares place: pass 1, 0 spares with pins shut in
   spare_eco: 1 cells under held wires, for want of a clear place in their square: spare_c25_flop_1
   spare_eco: 82 clusters, 861 cells, 1.08% of 79552 placed cells
   hold_route: 83323 nets held, 82 tie nets to route
   hold_route: 0 router markers

Run r75 is the whole sign-off of ``signoff/mythen_gdc_spares.toml`` with ``--record``
(eight jobs, 47 minutes beside the own checks). It ends ``SIGNOFF OPEN`` on the mutant
draw alone, which is the draw of releases 2.2 and 2.3 with the same six survivors, so
mutant 18 stays a tool row:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 297 s
           note: netlist: frozen.except allows 861 changes
   PASS  slack        36 of 36 items passed, 438 s
   PASS  gatesim      24 of 24 items passed, 2660 s
   OPEN  mutants      1 of 2 items passed, 2788 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent); ...
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN mythen_gdc-spares (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.3 (r69)
     - Release 2.4 (r75)
   * - Setup at SS / TT / FF (ps)
     - +36.08 / +172.75 / +233.78
     - +35.48 / +179.85 / +241.54
   * - Hold at SS / TT / FF (ps)
     - +13.50 / +10.98 / +6.045
     - +23.94 / +14.36 / +7.375
   * - Shift mode, setup and hold at the worst corner (ps)
     - +589.1, +6.0
     - +574.4, +7.4
   * - Full-load power at TT (mW)
     - 66.656
     - 66.631
   * - Static drop, VDD / VSS
     - 0.78% / 0.79%
     - 0.84% / 0.80%
   * - Placed cells, of them spare and tie cells
     - 81,059, 861
     - 80,413, 861
   * - Cell area (um2)
     - 12,580.4
     - 12,538.9
   * - Lane rate and samples a cycle, reference warp and mirrored warp
     - 0.8768, 1.7536; 0.8883, 1.7765
     - 0.8768, 1.7536; 0.8883, 1.7765
   * - Mutants, main draw and control logic
     - 25 of 30, 19 of 20
     - 25 of 30, 19 of 20

The frozen table holds against the flow's routed layout before the spares: 861 cells
added, none removed, resized or moved, and only the 82 tie nets routed again. Hold at FF
is 1.3 ps better than in release 2.3, and setup at SS 0.6 ps worse.

Run r76 is every own check on the r75 layout (commits 93987d2 and dd13318 with the mutant
stand-in on ``rtl/``), three threads beside the sign-off. Every check passes and every bad
input fails as it must: equivalence of the final netlist with ``rtl/``, the four-state
reset check, the spare check and the held wires, the power table (idle/full 0.027,
fit-only/full 0.149, ingress pair 0.315 and 0.342 mW, vertex table pair at idle 0.407 mW),
SLVT 0.67%, 98.82% of 12,745 flops behind a clock gate, scan shift of 14,393 bits through
8 chains in four states, core utilization 54.15%, the clock edges of the eight gated macro
pins, the mutant 18 stand-in (every beat, figure and end cycle of the twelve runs equal),
the hand-off views read back in seven sessions, and every bad input of these checks.

Run r77 is ``make fabric-latency`` on the mended RTL. The reference warp keeps 0.8 a lane up
to 239 fabric cycles from the address handshake to the first beat (0.8023) and gives
0.7991 at 240, as on release 2.3, and the copy at 80 cycles reproduces the locked 0.8768
and 1.7536.

Run r78 is ``make power-bound`` on the r75 layout, with every ``fakeram_256x64`` counted at
0.41 + 3.37 = 3.78 mW above its view in copies of the limits and the configuration:

.. code-block:: text

   power-bound: power_mw 100.33071941159365
   drop/VDD 1.3567 % (at most 2.4), 9.5 mV at u_tile_cache.g_bank[5].u_bank.u_macro (215.24, 62.832)
   drop/VSS 1.3489 % (at most 2.4), 9.44 mV at u_tile_cache.g_bank[7].u_bank.u_macro (264.88, 62.448)

Release 2.3 read 100.36 mW and 1.36% and 1.35% in run r71.
