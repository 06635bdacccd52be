r11: clock tree with the macros hung on afterwards
==================================================

This was the first clock tree stage on the placement of f3d7286, with the clock gates'
test inputs moved to ``scan_en`` (1,726 gates, which synthesis had tied low). It took
the 16 clock pins of the 13 macros off their nets before the build and hung each one on
the input of the nearest leaf buffer of its own gated clock afterwards, to clock the
macros one buffer ahead of their registers.

The tile cache's eight banks all take the cache's root-gated clock, and that net has
few registers of its own near the banks. Their nearest leaf buffers stood 15 to 78 um
away, so the banks came out up to 200 ps late:

.. code-block:: text

   clock tree: u_tile_cache.g_bank\[7\].u_bank.u_macro/clk on clknet_leaf_38_u_tile_cache__01499_, 78.0 um from its leaf buffer
     258.8         network latency u_tile_cache.window[153]$_DFFE_PP_/CLK
             496.3 network latency u_tile_cache.g_bank[7].u_bank.u_macro/clk
   [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 1932 buffers

The same run also moved 22 clock gates that synthesis had put on the ungated clock in
the ingress unit to the clock pin, with the gates that drive their enables, because the
script took every gate driven from a port for a root gate. The script now takes only
the wrapped gates (``*.u_gate``).

A second run (r12) left the macros on the tree while it was built. The tree builder
balanced them with the registers, so that their clock arrived within 70 ps of the
registers, and hold repair needed 1,196 buffers.

.. list-table::
   :header-rows: 1

   * - Run
     - Macros
     - Setup SS (ps)
     - Hold FF (ps)
     - Latest macro clock (ps)
     - Hold buffers
     - Cells
   * - r11
     - Hung on afterwards
     - +0.8
     - +9.6
     - 496
     - 1,932, stopped at the limit
     - 63,217
   * - r12
     - Sinks of the tree
     - +2.0
     - +9.5
     - 326
     - 1,196
     - 60,641

Cells are counted without the 4,656 taps and the 13 macros.
