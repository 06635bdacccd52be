r57: sign-off of the vertex table macro clock gate ECO
=======================================================

Run r57 is the first whole sign-off of the release 2.1 ECO layout: ``signoff run
signoff/mythen_gdc_eco.toml --record`` on the layout that ``make eco-final`` builds with
``ICGx6p67DC`` gates (run r56), in the working tree of commit 323acae, beside the own
checks of the same layout. The ECO changes two instances and four tree buffers of the
release 2.0 layout and nothing else.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 337 s
           note: placement: frozen.except allows 4 changes
   PASS  equiv        6 of 6 items passed, 307 s
   PASS  slack        36 of 36 items passed, 315 s
   PASS  power        4 of 4 items passed, 2380 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS mythen_gdc-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Sign-off's figures against release 2.0 (run r53):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (r53)
     - ECO (r57)
   * - Setup, functional mode, SS / TT / FF (ps)
     - +36.1 / +171.7 / +233.1
     - +36.1 / +172.7 / +235.5
   * - Hold, functional mode, SS / TT / FF (ps)
     - +13.6 / +10.8 / +6.0
     - +13.6 / +10.8 / +6.0
   * - Clock skew, port skew, clock slew (ps)
     - 18.7, 9.0, 31.4
     - 18.6, 9.0, 31.4
   * - Power at full load, TT, of which macros (mW)
     - 82.24, 53.40
     - 77.10, 48.30
   * - Static drop at full load, VDD / VSS
     - 1.63% / 1.32%
     - 1.59% / 1.29%
   * - Placed cells
     - 80,202
     - 80,200
   * - Frozen: cells added, removed, resized, moved; nets routed again
     -
     - 2, 4, 0, 0, 12
   * - Lane rate, samples a cycle
     - 0.8768, 1.7536
     - 0.8768, 1.7536
   * - Mutants caught, survivors
     - 26 of 30 and 19 of 20; 1, 9, 22, 25, 102
     - the same
   * - Lines, branches covered
     - 99.2%, 98.4%
     - 99.2%, 98.4%

The worst setup and hold ends are those of release 2.0, which the ECO does not touch, so
neither moves. The block's full-load power falls by 5.14 mW, against the plan's estimate
of 2.7 mW, because the front table is read in far fewer cycles of the warp than the plan
assumed (below). The same five mutants survive on the patched RTL as on the frozen one,
and no new one.

Clock arrival
-------------

``make eco-arrivals`` (each corner a session of its own, on each layout's extraction):

.. code-block:: text

   Pin                                                   SS before  SS after  change  FF before  FF after  change
   u_vertex_table.g_table[0].u_table.u_macro/clk             357.6     347.4   -10.2      207.8     201.9    -5.9
   u_vertex_table.g_table[1].u_table.u_macro/clk             356.6     347.0    -9.6      206.8     200.6    -6.2
   PASS eco_arrivals: no macro clocked later at FF, and at SS within its read path's slack

The other sinks of the two taps, seven and eleven ingress clock gates and three tree
buffers, come 1.2 to 2.7 ps later at SS and 0.6 to 2.3 ps at FF. The writes into the
vertex table macros keep 58.6 ps of setup at SS (67.5 before), and their inputs gain
6 to 8 ps of hold at FF.

Macro clock edges
-----------------

``make check-macro-clock`` on the workload, fit-only and idle runs of the ECO netlist,
and on the release 2.0 netlist, its bad input. Cycles in which each vertex table macro
is clocked, and clocked with its chip enable low, over each whole run after the resets:

.. list-table::
   :header-rows: 1

   * - Macro, run
     - Cycles
     - Release 2.0: clocked, enable low
     - ECO: clocked, enable low
   * - ``g_table[0]``, workload
     - 134,896
     - 134,896, 133,747
     - 1,149, 0
   * - ``g_table[0]``, fit-only
     - 78,067
     - 78,067, 78,067
     - 0, 0
   * - ``g_table[0]``, idle
     - 4,020
     - 4,020, 4,020
     - 0, 0
   * - ``g_table[1]``, workload
     - 134,896
     - 134,896, 129,078
     - 5,818, 0
   * - ``g_table[1]``, fit-only
     - 78,067
     - 78,067, 77,590
     - 477, 0
   * - ``g_table[1]``, idle
     - 4,020
     - 4,020, 3,799
     - 221, 0

On the ECO netlist each macro is clocked in exactly the cycles in which its enable was
high on the release 2.0 netlist. In idle, ``g_table[1]`` takes the 221 writes of the
clear after reset. The other eleven macros are clocked alike on both netlists. Their
counts choose the next power job: the two ingress buffers (two-port, about 6 mW each in
their Liberty view) are clocked in 132,176 cycles of the workload run with both enables
low in 130,544, and in 78,064 cycles of the fit-only run with both low in about 77,000;
the fit engine's equation macro is clocked with both enables low in 70,607 of 132,139
workload cycles; the tile cache banks are clocked only while the warp runs, with the
enable low in 4,824 to 4,903 of their 21,771 cycles. None is clocked at idle.

Power by activity
-----------------

``make check-power`` on release 2.0 and ``make check-power-eco`` on the ECO layout, at
TT, in mW:

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0 full
     - 2.0 fit-only
     - 2.0 idle
     - ECO full
     - ECO fit-only
     - ECO idle
   * - Standard cells
     - 29.361
     - 4.336
     - 0.665
     - 29.324
     - 4.293
     - 0.623
   * - Standard cells over full load
     - 1
     - 0.148
     - 0.023
     - 1
     - 0.146
     - 0.021
   * - Vertex table macros (2), Liberty view
     - 6.183
     - 6.177
     - 6.176
     - 1.082
     - 0.276
     - 0.407
   * - Other 256x64 macros (8), Liberty view
     - 24.944
     - 1.031
     - 1.031
     - 24.944
     - 1.031
     - 1.031
   * - Two-port macros (3), Liberty view
     - 18.184
     - 18.186
     - 0.387
     - 18.184
     - 18.186
     - 0.387
   * - Block as sign-off counts it
     - 82.772
     - 33.829
     - 12.359
     - 77.634
     - 27.886
     - 6.548

The pair draws 0.407 mW at idle against the limit of 0.45 mW, 0.129 mW of leakage for
``g_table[0]`` and 0.278 mW for ``g_table[1]``, which clears the table after reset inside
the idle window. That leaves 0.043 mW. The block figure of this check counts the whole
workload window and differs from sign-off's (77.10 mW), whose window ends at the last
output beat.

Outputs
-------

``make eco-bench-compare``: every output beat, figure and end cycle of the twelve RTL
runs is equal on ``rtl/`` and on the patched copy (workload: 18,016 beats, end cycle
134,897, lane rate 0.8768, 1.7536 samples a cycle), and those of the three gate-level
runs are equal on the two netlists. Both bad cases (a changed beat, a changed end cycle)
fail it.

Not explained: the gate-level runs of both netlists end two cycles earlier than the RTL
runs (``warp_end_ns`` 91,165.9 against 91,167.7, lane rate 0.8769 against 0.8768), and
their first beat that differs in time from the RTL is beat 950, one cycle early. The
data of every beat is the same, and the difference is the same on both netlists, so it
lies in release 2.0 too. It was not investigated further.
