r25: paths and counts named by the design review
================================================

This run read the routed layout of r22 (rebuilt by ``make final`` in ``build/flow``,
64,067 cells) with ``flow/report_review.tcl``: the functional constraints, the slow
corner alone, the routed parasitics and propagated clocks, as sign-off times them.

C1 issue path (R7)
------------------

With one lane no lane conflict exists, so C1 holds the row miss, credit and forced-fill
checks and the choice of each bank's reader. The worst path into the bank enable and
address registers and the lanes' pending state runs from the fill staging buffer's
bank field to a bank address register through 15 cells and meets the clock with
62.3 ps to spare::

   Startpoint: u_tile_cache.u_fill.entry_bank[4]$_DFFE_PP_
   Endpoint: u_tile_cache.bank_address[32]$_DFFE_PP_
                 1062.1   data arrival time
                   62.3   slack (MET)

C3 read from a bank clock pin (R10)
-----------------------------------

The worst path from a bank's clock pin runs from bank 0, at the west end of the bank
row, through the bank and sample select into a window register. The macro's clock to
output takes 239.8 ps with the typical-only view's derate, against the plan's 252 ps,
and the select takes 11 cells::

   338.4 ^ u_tile_cache.g_bank[0].u_bank.u_macro/clk (fakeram_256x64)
   578.2 v u_tile_cache.g_bank[0].u_bank.u_macro/rd_out[50] (fakeram_256x64)
  1092.7 v u_tile_cache.window[150]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
           71.2   slack (MET)

Cells by master class (R11)
---------------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
   * - Scan flops (SDFH)
     - 10,539
   * - Inverters (one at each flop's inverted output, and logic)
     - 10,319
   * - Hold buffers (HB1)
     - 3,845
   * - Buffers (BUF, and the clock tree's BUFx*f)
     - 4,236
   * - Clock gates (ICG)
     - 1,736
   * - Tie cells
     - 249
   * - Other logic
     - 33,143
   * - Placed cells
     - 64,067
   * - Taps, besides
     - 4,656
   * - Macros, besides
     - 13

The plan's 3,000 buffer cells compare with 8,081 hold, repair and clock buffers here,
and every flop's inverter adds a further 10,500 cells that the plan did not count.
