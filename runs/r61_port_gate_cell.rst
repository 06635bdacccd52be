r61: the port gates' cell, tap and enables
==========================================

The ECO of release 2.2 puts a clock gate on each of the six clock pins of the three
two-port macros, in place of the buffers that clocked only that macro, and takes the
gate's clock from the net above them (the tap). Run r57 gave the reason: at full load the
ingress buffers are clocked in 132,176 cycles with both enables low in 130,544, and the
equation macro in 132,139 with both low in 70,607, at 2.96 mW a clock pin. Each pin must be
clocked no later at FF than in release 2.1, whose worst hold is +6.0 ps, and at SS within
the macro's read path slack and its input pins' setup. Every gate enable must keep the
ECO's setup floor of +31.1 ps at SS (5 ps below release 2.1's worst).

Run r61 built the ECO on the same start, the routed layout of release 2.1 before fill
(``build/eco/layout/3_repair.odb``, working tree on e6f02a1), once for each strong gate of
the kit, and timed each with ``make ports-arrivals`` (one corner a session, the functional
mode with ``scan_en`` held low as sign-off times it, each layout's own extraction).

The tree as release 2.1 left it
-------------------------------

Each clock pin already had a leaf buffer of its own. The query from each pin found:

.. list-table::
   :header-rows: 1

   * - Macro
     - Buffers that clocked only it
     - First net that clocks other cells
   * - ``u_fit.u_equations``
     - two BUFx12f leaves and the BUFx6f above them
     - ``clknet_leaf_37_u_fit__01276_`` (two clock gates of the fit engine)
   * - ``u_ingress.g_buffer[0]``
     - two BUFx12f leaves
     - ``clknet_4_0__f_u_ingress__0373_``, shared with ``g_buffer[1]``'s write leaf
   * - ``u_ingress.g_buffer[1]``
     - two BUFx12f leaves
     - ``clknet_4_1__f_u_ingress__0373_`` (read, 14 sinks) and
       ``clknet_4_0__f_u_ingress__0373_`` (write)

First build
-----------

An ICGx6p67DC on each first shared net brought the equation macro's pins 2.8 ps earlier at
FF, but the four ingress pins 3.8 to 6.4 ps later, since a gate there replaces a single
BUFx12f and is slower than it. The ingress gates therefore take their clock one buffer
higher (``PORT_ECO_TAP_UP = u_ingress=1``). The BUFx12f ``clkbuf_4_0__f_u_ingress__0373_``
then clocks nothing and is removed as well, and ``clkbuf_4_1__f_u_ingress__0373_`` stays for
its 13 other sinks.

The same build also showed that the flow's own constraints, which leave ``scan_en`` free,
time the rise of ``scan_en`` through the wrapper's chip enable gate into each gate enable.
Repair then saw -16.0 ps at the equation macro's write gate (from ``scan_en`` at 360 ps
through 11 buffers) and added 65 buffers and 14 smaller cells to the scan enable's tree.
Neither sign-off mode times that transition, so the ECO's repair stage times the
functional mode with ``scan_en`` held low, and it then added no cell. The switch of
``scan_en`` stays untimed, as it was before (listed in the README).

Candidates
----------

Change of clock arrival at the six pins against release 2.1, and the lowest gate enable
slack at SS, in ps (tap one level up for the ingress gates, trial builds at two threads):

.. list-table::
   :header-rows: 1

   * - Gate
     - Change at FF
     - Change at SS
     - Lowest enable slack at SS
     - Arrival check
   * - ICGx4
     - -9.0 to +3.5
     - -7.0 to +13.3
     - 119.2
     - fails at FF
   * - ICGx4DC
     - -10.6 to +5.6
     - -9.3 to +17.7
     - 85.3
     - fails at FF
   * - ICGx5
     - -10.2 to +2.5
     - -10.7 to +9.9
     - 120.4
     - fails at FF
   * - ICGx5p33DC
     - -14.1 to +2.1
     - -17.5 to +9.6
     - 86.6
     - fails at FF
   * - ICGx6p67DC
     - -15.9 to +0.8
     - -21.8 to +5.8
     - 85.1
     - fails at FF
   * - ICGx8DC
     - -17.0 to -0.2
     - -24.5 to +3.4
     - 84.9
     - passes

.. code-block:: text

   FAIL port_arrivals: u_ingress.g_buffer\[0\].u_buffer.u_macro/rclk 0.5 ps later at FF than release 2.1
   FAIL port_arrivals: u_ingress.g_buffer\[0\].u_buffer.u_macro/wclk 0.8 ps later at FF than release 2.1
   FAIL port_arrivals: u_ingress.g_buffer\[1\].u_buffer.u_macro/wclk 0.5 ps later at FF than release 2.1

The ICGx6p67DC tables are the bad input of the arrival check
(``tests/cases/port_arrivals_bad``, ``make ports-arrivals-bad``).

Choice
------

The ECO uses ICGx8DC, the only strong gate that clocks no pin later at FF. The build at
eight threads (``build/ports``, the layout that sign-off reads) gives:

.. code-block:: text

   pin                                            SS before  after  change  FF before  after  change
   u_fit.u_equations.u_macro/rclk                     365.2  359.8    -5.4      212.1  208.1    -4.0
   u_ingress.g_buffer\[0\].u_buffer.u_macro/wclk      363.9  367.3    +3.4      212.2  212.0    -0.2
   u_ingress.g_buffer\[1\].u_buffer.u_macro/rclk      369.1  344.6   -24.5      215.8  198.8   -17.0
   PASS port_arrivals: six pins no later at FF than release 2.1; gate enables, read paths
   and input pins at or above 31.1 ps at SS

The equation macro's read path gains 5.0 ps at SS (42.3 to 47.3) and its read inputs lose
7.6 ps (56.6 to 49.0), from the earlier clock and the gate's enable pin on the read enable
net. The ingress buffer ``g_buffer[1]`` is clocked 24.5 ps earlier at SS on its read pin;
its read inputs keep 258.0 ps and its read data keeps 170.1 ps of hold at FF. The other
sinks of the taps come later: the fit engine's two clock gates by 8.1 ps at SS and 3.9 ps
at FF, the ingress clock gate ``clockgate$_30`` by 14.6 and 6.4 ps, and the 13 sinks below
``clkbuf_4_1__f_u_ingress__0373_`` by 7.9 and 3.9 ps. Sign-off decides whether those moves
cost slack elsewhere (run r62).

Gate enable slack at SS (F3)
----------------------------

.. list-table::
   :header-rows: 1

   * - Gate enable
     - Slack at SS (ps)
     - Chip enable pin it copies, before / after (ps)
   * - equation macro, read
     - 84.9
     - 169.6 / 159.3
   * - equation macro, write
     - 456.0
     - 550.0 / 536.3
   * - ``g_buffer[0]``, read
     - 187.5
     - 266.7 / 266.0
   * - ``g_buffer[0]``, write
     - 246.5
     - 343.3 / 333.5
   * - ``g_buffer[1]``, read
     - 191.6
     - 277.1 / 258.0
   * - ``g_buffer[1]``, write
     - 257.2
     - 353.6 / 343.9

Each gate takes its enable from the net of the chip enable pin that it copies. The lowest,
the equation macro's read gate, keeps 84.9 ps against the floor of 31.1, so no port needs
the fallback flop, and the ECO adds no scan sink. Each gate enable loses 76 to 97 ps
against its chip enable pin, as the review's estimate has it.

Tile cache bank slack at SS (F4)
--------------------------------

Setup slack of each bank's read path and of its chip enable and write enable pins on the
release 2.2 layout, in ps (equal to release 2.1, whose tree there is unchanged):

.. list-table::
   :header-rows: 1

   * - Bank
     - Read path
     - Chip enable
     - Write enable
   * - 0
     - 78.7
     - 555.2
     - 528.5
   * - 1
     - 82.1
     - 559.2
     - 532.3
   * - 2
     - 103.1
     - 551.8
     - 409.9
   * - 3
     - 100.4
     - 556.6
     - 531.1
   * - 4
     - 98.4
     - 530.8
     - 492.4
   * - 5
     - 117.0
     - 518.1
     - 548.3
   * - 6
     - 100.4
     - 555.3
     - 484.5
   * - 7
     - 98.4
     - 502.6
     - 475.7

A bank gate would take its enable from the chip enable net, as the port gates do, and would
lose about 80 to 100 ps against it, which leaves over 400 ps at every bank. The read path
is the bound: a gate clocks its macro about one gate delay later than a BUFx12f unless its
tap is moved up, and the worst bank keeps 78.7 ps. By r57's counts (enable low in about
22% of the clocked cycles at full load) port gates on the eight banks would save about
8 x 2.96 mW x 0.22 = 5.3 mW. That job is left for a later release.

Not checked here
----------------

The trial builds ran at two threads and the chosen cell was built again at eight. Power,
drop and the whole sign-off of the chosen build are in run r62.

Full table
----------

The whole table as ``make ports-arrivals`` prints it in the closing run r63 (commit 88d2f3b).
Its figures equal those of the build above:

.. code-block:: text

   Clock arrival at the two-port clock pins (ps); release 2.1 before, release 2.2 after
   pin                                                        tap after                          SS before   after  change FF before   after  change
   u_fit.u_equations.u_macro/rclk                             clknet_leaf_37_u_fit__01276_           365.2   359.8    -5.4     212.1   208.1    -4.0
   u_fit.u_equations.u_macro/wclk                             clknet_leaf_37_u_fit__01276_           365.2   359.8    -5.4     212.1   208.1    -4.0
   u_ingress.g_buffer\[0\].u_buffer.u_macro/rclk              clknet_leaf_12_u_ingress__0373_        364.0   367.0    +3.0     212.3   211.8    -0.5
   u_ingress.g_buffer\[0\].u_buffer.u_macro/wclk              clknet_leaf_12_u_ingress__0373_        363.9   367.3    +3.4     212.2   212.0    -0.2
   u_ingress.g_buffer\[1\].u_buffer.u_macro/rclk              clknet_3_0_0_u_ingress__0373_          369.1   344.6   -24.5     215.8   198.8   -17.0
   u_ingress.g_buffer\[1\].u_buffer.u_macro/wclk              clknet_leaf_12_u_ingress__0373_        363.2   366.3    +3.1     211.4   210.9    -0.5

   Setup slack at SS and hold slack at FF of the read path and of the port's input pins (ps)
   pin                                                        read SS before   after inputs SS before   after read FF before   after inputs FF before   after
   u_fit.u_equations.u_macro/rclk                                       42.3    47.3             56.6    49.0          181.0   175.5             28.4    32.2
   u_fit.u_equations.u_macro/wclk                                          -       -            523.8   516.2              -       -             19.6    23.5
   u_ingress.g_buffer\[0\].u_buffer.u_macro/rclk                       508.4   505.6            266.7   266.0          181.4   177.6             26.5    26.1
   u_ingress.g_buffer\[0\].u_buffer.u_macro/wclk                           -       -            343.3   333.5              -       -             19.6    19.8
   u_ingress.g_buffer\[1\].u_buffer.u_macro/rclk                       504.3   529.0            277.1   258.0          185.8   170.1             41.3    58.1
   u_ingress.g_buffer\[1\].u_buffer.u_macro/wclk                           -       -            353.6   343.9              -       -             25.2    25.6

   Gate enable setup slack at SS, against the chip enable pin that each gate copies (ps)
   gate enable                                                cell                        gate chip enable before   after
   u_fit.u_equations.u_read_gate.u_gate/ENA                   ICGx8DC_ASAP7_75t_L         84.9              169.6   159.3
   u_fit.u_equations.u_write_gate.u_gate/ENA                  ICGx8DC_ASAP7_75t_L        456.0              550.0   536.3
   u_ingress.g_buffer\[0\].u_buffer.u_read_gate.u_gate/ENA    ICGx8DC_ASAP7_75t_L        187.5              266.7   266.0
   u_ingress.g_buffer\[0\].u_buffer.u_write_gate.u_gate/ENA   ICGx8DC_ASAP7_75t_L        246.5              343.3   333.5
   u_ingress.g_buffer\[1\].u_buffer.u_read_gate.u_gate/ENA    ICGx8DC_ASAP7_75t_L        191.6              277.1   258.0
   u_ingress.g_buffer\[1\].u_buffer.u_write_gate.u_gate/ENA   ICGx8DC_ASAP7_75t_L        257.2              353.6   343.9

   Other sinks of each tap: clock arrival (ps)
   sink                                                       cell                     SS before   after  change FF before   after  change
   clkbuf_4_1__f_u_ingress__0373_/A                           BUFx12f_ASAP7_75t_L          297.1   305.0    +7.9     173.2   177.1    +3.9
   u_fit.clockgate$_180/CLK                                   ICGx1_ASAP7_75t_L            308.4   316.5    +8.1     179.9   183.8    +3.9
   u_fit.clockgate$_67/CLK                                    ICGx1_ASAP7_75t_L            308.7   316.8    +8.1     180.2   184.1    +3.9
   u_ingress.clockgate$_30/CLK                                ICGx1_ASAP7_75t_L            305.2   319.8   +14.6     178.0   184.4    +6.4
   clkbuf_4_0__f_u_ingress__0373_/A                           BUFx12f_ASAP7_75t_L      removed by the ECO
   clkbuf_4_1__f_u_fit__01276_/A                              BUFx6f_ASAP7_75t_L       removed by the ECO

   Tile cache banks at SS: clock arrival and setup slack of the read path, chip enable and write enable (ps)
   bank clock pin                                        arrival    read  enable   write read before enable before
   u_tile_cache.g_bank\[0\].u_bank.u_macro/clk             360.4    78.7   555.2   528.5        78.7         555.2
   u_tile_cache.g_bank\[1\].u_bank.u_macro/clk             362.8    82.1   559.2   532.3        82.1         559.2
   u_tile_cache.g_bank\[2\].u_bank.u_macro/clk             357.1   103.1   551.8   409.9       103.1         551.8
   u_tile_cache.g_bank\[3\].u_bank.u_macro/clk             356.8   100.4   556.6   531.1       100.4         556.6
   u_tile_cache.g_bank\[4\].u_bank.u_macro/clk             361.3    98.4   530.8   492.4        98.4         530.8
   u_tile_cache.g_bank\[5\].u_bank.u_macro/clk             355.5   117.0   518.1   548.3       117.0         518.1
   u_tile_cache.g_bank\[6\].u_bank.u_macro/clk             362.3   100.4   555.3   484.5       100.4         555.3
   u_tile_cache.g_bank\[7\].u_bank.u_macro/clk             361.5    98.4   502.6   475.7        98.4         502.6

   PASS port_arrivals: six pins no later at FF than release 2.1; gate enables, read paths and input pins at or above 31.1 ps at SS
