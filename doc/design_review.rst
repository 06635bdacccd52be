Mythen-GDC design review
========================

The plan was reviewed against the requirements by reviewers who had no part in it.
Each finding below was shown with a concrete failing case, and each has its fix in
*Mythen-GDC plan* or *Mythen-GDC interface* and a test or run that covers it. The runs
are those of *Mythen-GDC verification*. Findings R14 to R19 came from a later reading
of the plan and were settled the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A root clock gate whose enable depends only on its unit's frozen state never
       opens for new work, so a cell packet waits forever and ``pkt_ready`` stays
       low. A gate closed at power-up passes no edge during the synchronous reset,
       so ``pix_valid`` stays unknown
     - Serious
     - Each root enable comes from a flop on the ungated clock, set by the reset,
       by a request registered upstream or by the unit's next busy state. Resets
       last at least 4 cycles
     - Every run starts with the minimum reset and offers the first packet word in
       the first cycle after it; idle run; gate-level runs from random starts; the
       four-state reset simulation
   * - R2
     - A core reset alone clears the request FIFO's write pointer while the fabric
       side keeps its read pointer, so 7 stale bursts are issued and 112 beats of
       old rows land in the cache. A fabric reset alone is the mirror case
     - Serious
     - Both sides of both FIFOs are reset together by a handshake, and no request
       is issued while either reset is seen
     - core_reset and fabric_reset runs with the AXI monitor, each followed by warps
       compared with the model
   * - R3
     - Releasing a row once every lane has passed it frees rows that the next output
       row needs again at 0.129 rows per column of slope. With refetch the lane rate
       falls to about 0.17; without it the walk stalls at beat 64
     - Serious
     - A row is released only above the lowest window top of the next output row,
       and each source row is fetched once per strip
     - AXI read beats counted against the model in every run; workload lane rate
   * - R4
     - One 192-sample window per strip cannot hold a tall strip at 2 degrees (217
       samples at a height of 2160), so those pixels would be clamped
     - Serious
     - Each ring row keeps its own 12-aligned base column
     - tall run
   * - R5
     - A duplicate cell completes a counted mesh early and leaves a vertex with three
       terms shifted by 2. A configuration sent during a warp changes the cell size
       that the running warp indexes with
     - Serious
     - A map of received cells drops duplicates and out-of-range cells with the
       error bit; the configuration moves to the warp side with the vertex tables;
       warp commands wait in a queue
     - malformed run
   * - R6
     - With three lanes a 128-column strip row ends in a beat of 2 samples that
       cannot be marked, and one beat can span two cells while C0 holds one row
       start
     - Serious
     - ``pix_keep`` marks the lanes that carry a pixel; each lane carries its own
       cell parameters; three lanes only if the workload run still reaches 0.8
     - ``pix_keep`` and data checked on every beat of every run. The largest and
       small cases have regions with an odd left column and width. At the built
       ``LANES`` of 1 no beat is partial or spans two cells. Run r35 ran the
       twelve runs on the RTL at 2 and 3 lanes, where such beats occur, and every
       beat matched. At 3 lanes the workload run reaches a lane rate of 0.7088,
       below 0.8
   * - R7
     - The first C1 stall path (subtract, divide by 6, select, compare, OR tree and
       fan-out) is about 29 gate stages, about -157 ps at SS
     - Serious
     - C0 keeps the column as word, sample and phase and registers the bank
       addresses, so C1 holds about 11 stages
     - Placed timing at SS through the stall net, in the first placement's run
       record
   * - R8
     - Macro enables come from scan flops and toggle in shift, reading and writing
       one two-port address in one cycle
     - Minor
     - The wrappers hold every enable low while ``scan_en`` is 1
     - Scan shift simulation with the macro assertions on
   * - R9
     - The core side learns of a fabric reset 2 to 3 cycles late, so queued beats
       still leave
     - Minor
     - The cut is at the synchronized reset, bounded at 3 ``core_clk`` cycles
     - fabric_reset run counts the beats after the falling edge, and the read
       beats before and after the reset
   * - R10
     - Macro clock to output planned at 218 ps x 1.10 leaves out the 5% OCV
     - Minor
     - Planned at 252 ps, with the 10% derate on the typical view in the
       constraints
     - First placement's timing report from a bank clock pin
   * - R11
     - The cell plan has no pixel output and no buffers, so the placed count lands
       near 53,000 to 55,000
     - Minor
     - 500 cells for the pixel output and 3,000 for buffers; ``LANES`` chosen
       against the placed count
     - First placement's cell count by master class, in the run records
   * - R12
     - With the first bank map and in-order fill of whole rows, a row takes about 96
       cycles to fill against 72 per output row, giving a lane rate of 0.79
     - Serious
     - Bank ``(2 x row + word) mod 8``, a staging buffer of four beats that writes
       every free bank, only the strip's span fetched, and the next strip's first
       rows fetched during the current strip's tail
     - workload and mirror lane rates
   * - R13
     - A legal cell with no correspondence divides by zero, and an unsent cell
       leaves its corners divided by the full count or the mesh never completes
     - Serious
     - Cells carry 0 to 16 correspondences and every cell is sent; 1 to 3 fall back
       to the mean displacement and none to zero, with the error bit
     - malformed and outside runs
   * - R14
     - A warp command right behind the last of 192 cells swaps the tables while that
       cell is still in the ingress buffer, so the warp lacks its corners and the
       next mesh receives them
     - Serious
     - The mesh is complete only once the fit engine has written the last cell's
       corners; the map of received cells only finds duplicates and missing cells
     - Every run with a warp, whose warp packet follows the mesh's last cell at once
   * - R15
     - Configuration C, sent while mesh B waits for its swap behind warp A,
       overwrites B's only configuration, and C's cells are dropped as duplicates
       or added over B's vertices
     - Serious
     - A complete mesh holds back the next configuration or cell packet until its
       swap, and each mesh's warp packet is sent before the next mesh
     - The runs on small, which send configuration C while mesh B waits for its
       swap behind warp A, and compare warp B and warp C exactly
   * - R16
     - An empty cell row falls back to zero displacement, so source rows run
       backwards from 56 to 52. Row 54 is already released and is never fetched
       again, and the warp stalls for good
     - Serious
     - The release line is the running maximum of the row tops; a tap row above it
       is clamped to it with the error bit
     - outside run
   * - R17
     - A core reset while ``axi_arvalid`` waits for ``axi_arready`` drops or changes
       the request, against AXI. If the interconnect takes it anyway, its data
       arrives after the drain as the next warp's first row
     - Serious
     - ``axi_arvalid`` and its payload are held until ``axi_arready`` across a core
       reset, and that burst is drained before the core side leaves reset
     - core_reset run, which holds ``axi_arready`` low so that a request waits when
       the reset falls
   * - R18
     - A base column set from the first use of a row misses a later use 0.6 samples
       further left, and a window past the fetched span reads stale words. If the
       base depends on memory latency, no exact model can match
     - Serious
     - The base follows a rule on the mesh, region and source size alone, with a
       24-sample margin, and all 32 words of a row are fetched
     - workload, mirror and tall runs compared exactly; backpressure run with random
       latency
   * - R19
     - A forced fill cycle with the staging buffer straddling two rows needs two
       writes to one single-port bank, so two words are lost and the row is still
       marked valid
     - Serious
     - A forced cycle writes the oldest waiting word of each bank and keeps the
       rest; a row is valid once all 32 words are written
     - Every warp compared exactly; backpressure run with bursty fill

Two-lane build
--------------

The plan's section *Two-lane build (release 2.0)* was reviewed in the same way, against
the requirements, the plan and the block as built in release 1.0.1, and fixed before
the lane change. Findings T1 to T5 are serious. The minor findings of the same review
are T6a to T6e.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - With a two-entry C0 queue the lanes cannot stay a beat apart. After a row step
       inside beat k, lane 0 of k+1 reads beside lane 1 of k, but nothing is pushed
       at a count of 2, so lane 1 of k+1 reads alone. Two beats take three cycles, as
       before, and the lane rate stays at 0.806
     - Serious
     - Three C0 entries, ``request_ready`` still from the count register, and a
       registered pointer per lane to the entry it reads next
     - Lost cycles by cause before and after the change, at two lanes (runs r40 and
       r41); the warp path unit testbench's case conflict_pair, two conflicts in a row
       with the lanes a beat apart; ``lane_rate`` and ``mirror_lane_rate`` of the
       testbench
   * - T2
     - In the ``outside`` case a steep mesh step puts the source row 2.5 rows a pixel
       higher, so the two lanes of one beat need six slots and a pair a beat apart
       needs seven. One shared read of five slot bases has no base for the sixth row
     - Serious
     - The slot base reads are not shared. Each lane keeps its own window address
       stage
     - The ``outside`` run at two lanes; the unit testbench's cases rows_apart_2 and
       rows_apart_3, with the lanes' first tap rows 2 and 3 apart, level and a beat
       apart
   * - T3
     - The second lane adds about 4,850 synthesized cells to the coordinate
       generator, nearly all on the lane's own position, so its budget of 25,755
       placed cells cannot be met
     - Serious
     - The exact 48-bit arithmetic stays, and the plan corrects the estimate to about
       31,000 placed cells at two lanes
     - Cells by unit at the two-lane synthesis and in the final layout of run r44, in
       the plan
   * - T4
     - The size table left out the tile cache's growth with the second lane (8,990 to
       14,913 synthesized cells). The total is about 78,000 placed cells, and the
       1.0.1 outline would be filled to 61.2%
     - Serious
     - The table is rebuilt from runs r06 and r10, and the two-lane build gets its own
       outline at 54% starting utilization
     - The utilization check on the two-lane netlist, in the 1.0.1 outline (61.3%,
       run r42) and in the new one (54.2%, run r44)
   * - T5
     - On the same bump grid the larger outline moves the arm's north edge from 34 to
       45 um beyond the last bump row. Lateral drop grows about with the square of
       that distance, which gives about 2.8% to 3.5% before the second lane's load
       (estimate)
     - Serious
     - The bump grid's offset is chosen with the outline, so that no core edge lies
       more than about 35 um from a bump row and column of each net
     - Sign-off's drop check on the first two-lane layout (run r42) and at the first
       whole sign-off run (r44), per rail, with both lanes working
   * - T6a
     - C1 at two lanes adds the lane compare and the choice of entry per lane, 15 to
       17 cells where one lane had 15 with 62 ps of slack
     - Minor
     - The entry pointers are registers, and C1 is timed at synthesis before the
       change is taken
     - The C1 path at synthesis, at placement (run r41) and on the final layout (r44)
   * - T6b
     - The interface's rule that the lower lane reads first no longer holds once the
       lanes run apart
     - Minor
     - The upper lane of the older beat reads before the lower lane of the newer one.
       No order seen at the ports changes
     - *Mythen-GDC interface*, section "Contention"; the testbench
   * - T6c
     - A lane with ``keep`` at 0 carries an arbitrary position, which could stall the
       other lane through the conflict check
     - Minor
     - Such a lane reads nothing and takes no part in the conflict check or any shared
       decision
     - The 224 partial beats of the locked cases at two lanes; the unit testbench's
       case partial_beats
   * - T6d
     - Holding the older beat's other lane on a miss of the newer entry deadlocks when
       the older beat's ``row_done`` is what frees the newer entry's slot
     - Minor
     - A miss or a missing credit of the newer entry holds only the lane that reads it
     - The unit testbench's cases row_done_miss and head_row_miss, in which a beat
       misses until an older beat's ``row_done``, with the lanes a beat apart. The
       second found a deadlock of the bank reservation in the first lane-skew version
       (run r41)
   * - T6e
     - An abort or a core reset with the lanes apart could leave a pointer, the third
       entry or half an output beat, so that a sample pairs with the next warp's first
     - Minor
     - Abort and core reset clear the pointers, the third entry and any half-assembled
       beat
     - The fabric_reset and core_reset runs; the unit testbench's cases abort_apart and
       reset_apart, and ``make unit-warp-bad``

Vertex table clock gate ECO
---------------------------

The plan's section *Vertex table clock gate ECO (release 2.1)* was reviewed in the same
way, against the requirements, the plan and the routed layout of release 2.0, before the
ECO was written. The functional side held: the gate's enable is the macro's chip enable,
sampled at the same edge, and reads, additions, clearing, swap, held read data, reset and
shift gave no failing case. Findings E1 to E4 are serious, E5a and E5b minor.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - In release 2.0 each vertex table macro is clocked alone by a BUFx6f and a BUFx12f
       (51.6 ps at SS, 30.9 ps at FF). The wrapper's ICGx1 driving the macro's 25 fF
       clock pin takes 186 ps at SS with a 371 ps rise, over the kit's 320 ps limit,
       and comes 48 ps late at FF, so FF hold at the macro's 74 inputs falls to about
       -42 ps. Repair never sizes a cell that drives a clock net
     - Serious
     - The ECO sets the gate to a strong cell and taps it from the chain's input net
       or higher. An ICGx4 arrived 1.8 ps late at FF and an ICGx5 0.9 ps; the ECO uses
       ICGx6p67DC, which arrives 6 ps early at FF and 10 ps early at SS
     - Clock arrival table at SS and FF before and after (``make eco-arrivals``, runs
       r56 and r57); sign-off's electrical and slack checks on the ECO layout (r57)
   * - E2
     - The plan let the gated clock come 10 ps later at FF, where the worst hold is
       +6.0 ps, so an accepted tap gave -4 ps at up to 148 macro inputs and broke the
       target of at most 5 ps lost
     - Serious
     - No later arrival at FF than in release 2.0; lateness only at SS, bounded by the
       macro's read path slack
     - ``make eco-arrivals`` fails a macro clocked later at FF or later at SS than its
       read path's slack (it failed the ICGx4 build, r56); sign-off hold at FF on the
       ECO layout (r57)
   * - E3
     - The final database of release 2.0 is filled in every gap of the rows (1,322
       fillers west of the first macro's clock pin alone), so a gate or a repair buffer
       would have to remove start cells, and the flow's own ECO stage legalizes every
       cell
     - Serious
     - The ECO starts from the routed database before fill (the flow's ECO stage),
       fixes every start cell before it legalizes the new ones, and fills again at the
       end. The removed chain buffers are the frozen table's exceptions
     - Sign-off's frozen check (ports, pins, pin order, outline, placement) against
       that database (r57)
   * - E4
     - The Liberty view charges 1.345 pJ on each clock edge and 0.129 mW of leakage per
       macro, so the two vertex table macros draw 6.18 mW. After gating, the 13 macros
       still leak 1.68 mW, so a target of at most 0.5 mW for all macros at idle could
       never pass
     - Serious
     - The target is the two vertex table macros' Liberty power at idle, at most
       0.45 mW (0.26 mW of leakage and the clear after reset)
     - The power table by activity before and after, with the pair on its own row
       (``make checks-eco``)
   * - E5a
     - The release 2.0 netlist has no net for the table enable: synthesis merged it
       with the inverted scan enable into the chip enable's AO32
     - Minor
     - The gate's enable is the chip enable net with its test enable on ``scan_en``,
       which is the same function
     - Sign-off's equiv and rtl checks against the patched RTL (r57);
       ``make equivalence-eco``
   * - E5b
     - The tapped tree net also clocks the ingress unit's clock gates, whose arrival
       moves with the added load
     - Minor
     - The arrivals of every other sink of each tapped net are listed before and after
     - ``make eco-arrivals``: up to 2.7 ps later at SS and 2.3 ps at FF (r57)

Two-port macro port gates
-------------------------

The plan's section *Two-port macro port gates (release 2.2)* was set against the
requirements, the limits and the routed layout of release 2.1 before the ECO was
written. The gates change no read and no write: the macro model keeps its read data on
an edge with the read enable low and writes nothing with the write enable low, and in
shift the gates pass every edge while the wrapper holds both enables low. Finding F1 is
serious, F2 to F4 moderate and F5 minor.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - With its clock pins gated, an ingress buffer draws 0.129 mW of leakage and
       2 x 2.96 mW x 0.0123 of clock power at full load (1,632 enabled cycles of
       132,176 in r57), about 0.20 mW. The limits added nothing to a two-port macro,
       since ungated its view gave about 6 mW, so sign-off's drop at
       ``u_ingress.g_buffer[1]``, the worst VDD point of r58, would be computed with a
       tenth of the specification's 2.0 mW. The plan's full-load target of 65.0 mW had
       no addition in it
     - Serious
     - The limits add 1.87 mW (2.0 mW less the leakage) to every two-port macro. The
       full-load target is at most 70.0 mW with the addition (about 67.9 mW expected),
       and the macros' Liberty power stands in rows of its own
     - Sign-off's power and ir checks on the release 2.2 layout with the new limits;
       the power table by activity (``make checks-ports``)
   * - F2
     - Make applied every ``eco/*.patch`` to one copy that release 2.1's synthesis,
       equivalence, reset check and sign-off read. With the two-port patch added,
       release 2.1's reference would hold six gates that its layout lacks, and sorted
       by name the two-port patch would be applied first
     - Moderate
     - Each ECO release has its own patch list (``eco/release_2.1.patches``,
       ``eco/release_2.2.patches``), applied in the list's order to a copy of its own
       in a build folder of its own (``build/eco``, ``build/ports``)
     - The closing run's comparison of the release 2.0 and 2.1 final DEFs with those
       built from the tag ``v2.1`` (``make release-layouts``); ``make
       equivalence-ports`` and sign-off's equiv and rtl checks against the twice-patched
       copy
   * - F3
     - A gate's enable slack is about the chip enable pin's slack plus the macro's
       enable setup (about 50 ps) less the gate's setup (60 to 90 ps at SS) and its
       delay (about 41 ps). A rule on the pin's slack sent ports with 31 to 60 ps of
       gate slack to the fallback, and the fallback flop, a new scan sink, would be left
       off every chain by an ECO that adds only gates and buffers
     - Moderate
     - A trial build times every gate enable at SS directly against the ECO's floor of
       +31.1 ps. A port below it after sizing in place takes its enable from a scan flop
       that holds it a cycle ahead, which the ECO stitches into a chain and lists as a
       new sink
     - The enable slack table (``make ports-arrivals``), which fails below the floor;
       sign-off's slack; the scan shift checks on the release 2.2 layout
   * - F4
     - The eight tile cache banks draw 24.94 mW in r58's full-load window, about
       3.12 mW each, so they are clocked in nearly every cycle of it with the enable low
       in about 22% (r57). Port gates would save about 5.3 mW, not under 1 mW, and the
       bank read is not among the ten worst setup ends of r53
     - Moderate
     - The plan states 5.3 mW and leaves the banks to a later job, to be decided from
       the slack of the bank read and bank enable paths that this ECO records
     - The bank slack table at SS (``make ports-arrivals``)
   * - F5
     - As placed, the two-port macros' clock pins face east, not west. The ingress
       buffers' write enable comes from registers (``input_pop``), not from the packet
       port
     - Minor
     - The plan names no side and names the registers
     - The ECO finds each clock pin by query from the macro (``flow/port_eco/gate.tcl``)

Spare cells
-----------

The plan of release 2.3 (*Mythen-GDC plan*, section "Release 2.3") was set against the
requirements and the records of release 2.2 before the ECO was written, and worked
through the project's own checks, a later metal-only change, the hold margin at FF and
the macro power in the drop. The room for the spares held, since the L of 33,556 um2
holds about 12,500 um2 of cells and 7,725 um2 of macros. So did the cell ceiling (about
81,200 cells of 100,000), the share of flops behind a clock gate with the spare flops
counted (about 99%) and the saving of 0.65 mW a bank that port gates would give the tile
cache banks in the kit's view. Finding G1 is serious, G2 to G4 moderate and G5 minor.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Every cluster holds a spare scan flop with its clock, data, scan input and scan
       enable tied low, on no chain. The scan shift check finds flops by master, so with
       55 to 110 spare flops it stops before shifting with "N of M flops are on no
       chain". The same check fails every spare clock gate, whose test enable is tied
       rather than driven from ``scan_en``. The views read-back fails on any unclocked
       register that ``check_setup`` reports, and a flop clocked from a tie net is one
     - Serious
     - Each of the three checks leaves out the spares, which it recognizes by the
       prefix ``spare_`` together with a clock or test pin on a tie net, and lists
       them. It still fails on any other flop off a chain, any other gate whose test
       enable is not on ``scan_en`` and any other unclocked register
     - The scan shift, scan and views read-back checks on the release 2.3 layout, each
       with a bad input of its own: a functional flop off its chain
       (``check-bad-scan-spares``), a functional gate's test enable off ``scan_en``
       (``check-bad-scan-gate-spares``) and a functional register unclocked
       (``check-bad-views-spares``). In run r72 the checks left out 82 spare flops and
       41 spare gates, passed on the layout and failed on every bad input
   * - G2
     - A metal-only fix moves a spare input from its tie net to a functional net, but
       the database refuses both the disconnect and the connect on a dont_touch
       instance. Set before the supply pins are joined, dont_touch can also make the
       supply connection skip the spares, and the flow's final check then stops on
       unconnected supply pins. DEF carries neither dont_touch nor a property
     - Moderate
     - dont_touch is set as the last step of the spare stage, after the supply
       connection and the tie routing. The integration notes tell the chip team to find
       the spares by their prefix, to clear dont_touch on a spare before rewiring it
       and to set it again afterwards
     - Sign-off's grid and LVS checks on the release 2.3 layout, both passed in run r69;
       the rules for a metal-only change in *Mythen-GDC integration notes*, section
       "Spare cells"
   * - G3
     - Sign-off adds one figure to every instance of a macro master. The vertex table's
       two 256x64 macros have been gated since release 2.1 and together count
       1.082 + 2 x 0.41 = 1.9 mW in run r62, not 7.0 mW. The plan's power table and the
       integration notes said that every macro counts as enabled at 3.5 mW, and the
       closure of the bank gate job rested on that claim
     - Moderate
     - The plan states how each 256x64 macro is counted: its Liberty power at the run's
       activity plus 0.41 mW. Each macro of the gated pair then counts more than
       3.5 mW times its share of enabled cycles plus its leakage, but less than
       3.5 mW. A bounding run of
       sign-off's power and drop checks counts every 256x64 macro at no less than
       3.5 mW, from a copy of the configuration whose limits add 3.37 mW (3.5 mW less
       leakage) to that master. The bank gate job is closed on the compiled SRAM's own
       clock gating alone
     - The bounding run (``make power-bound``) on the release 2.3 layout, run r71:
       100.36 mW and a drop of 1.36% on VDD and 1.35% on VSS, beside the locked 66.66 mW
       and 0.78% and 0.79% of run r69
   * - G4
     - The spares bring 110 to 220 tie nets spread over the block. Routed as in release
       2.2, the router also moves neighbouring wires and clock trunks, which can cost
       several picoseconds, while hold at FF has +6.0 ps and the frozen table admits no
       repair cell. The bar of at most 2 ps lost would then have no fix left
     - Moderate
     - The tie nets are routed while every existing wire is held, so no start net is
       routed again, and the frozen figures must show the tie nets alone as rerouted
     - Sign-off's frozen check (``nets_rerouted``) and its slack at SS and FF on the
       release 2.3 layout, with goals at 82 nets and at 2 ps below release 2.2; the
       comparison of every start net's wires with release 2.2's (``make
       spares-held-wires``). In run r69 only the 82 tie nets were routed again, all
       84,074 start nets were byte-equal, and setup at SS and hold at FF moved by
       0.01 ps
   * - G5
     - The frozen table kept ports, pins, pin order, outline and placement but not the
       netlist, so a stray repair buffer or a functional net reconnected by mistake
       would pass, though the release may add spares and ties only
     - Minor
     - The frozen table keeps ``netlist`` as well, with the prefix ``spare_`` of the
       spare and tie cells as its only exception, and a reason
     - Sign-off's frozen check with ``netlist`` kept, on the release 2.3 layout: 0
       changes beside the 861 spare and tie cells in run r69
