r71: power and drop with every 256x64 macro at 3.5 mW or more
=============================================================

Sign-off adds one figure to each instance of a macro master, 0.41 mW for
``fakeram_256x64``, so a gated macro counts its Liberty power at the workload's activity
plus that figure. The vertex table pair, gated since release 2.1 and enabled in under 5%
of full-load cycles, counts 1.90 mW together in run r62, not 3.5 mW each. Run r71 bounds
the drop under the strictest reading: ``make power-bound`` on the release 2.3 layout of
run r69 writes copies of the limits and of the configuration into
``build/spares/power_bound``, whose only change raises the figure of ``fakeram_256x64``
by 3.37 mW (3.5 mW less the view's leakage) to 3.78 mW, and runs sign-off's power and
drop checks alone on them (30 minutes at four threads, beside a whole sign-off run).

.. code-block:: text

   power-bound: fakeram_256x64 counts 0.41 + 3.37 = 3.78 mW above its view
   PASS  power        4 of 4 items passed, 1446 s
   PASS  ir           2 of 2 items passed, 1774 s
   power-bound: power_mw 100.35591936149834
   power-bound: macro_power_mw 71.65132557725535
   power-bound: ir_drop_pct 1.3595714285714284

.. list-table::
   :header-rows: 1

   * - Figure at full load, TT
     - Locked limits (r69)
     - Bound (r71)
   * - Power as sign-off counts it (mW)
     - 66.66
     - 100.36
   * - Of which the macros (mW)
     - 37.95
     - 71.65
   * - Static drop, VDD
     - 0.778% (5.45 mV) at tile cache bank 5
     - 1.360% (9.52 mV) at tile cache bank 5
   * - Static drop, VSS
     - 0.789% (5.52 mV) at the equation macro
     - 1.349% (9.44 mV) at tile cache bank 7

The ten 256x64 macros add 33.7 mW, and the drop stays below the 2.4% bar on both rails.
The bound counts the tile cache banks twice over, since they already count 3.5 mW each
under the locked limits, so it lies above any reading of the specification. The locked
limits and the figures of the configuration are unchanged.
