r15 and r16: the ECO stage, shift constraints, port buffers and slew
=====================================================================

Run r15 added the ECO stage (``make eco``, ``flow/eco.tcl``) between detailed routing
and the final stage. It extracts the routed wires, reads them for both corners, repairs
slew, setup and hold on them, legalizes, takes the wires off every net whose pins
changed or moved, and routes those nets again. The final stage then works on the ECO's
database. The routed layout of r14 had no setup or hold miss in the flow's own timing,
so the ECO only added hold margin:

.. code-block:: text

   worst slack max 11.1          (extracted, before the ECO)
   worst slack min 10.1
   eco: 2903 nets to route again
   eco: 0 router markers
   fast   hold   core_clk        12.4 ps   (final, after the ECO)

The final stage of r15 also timed the shift mode on the extracted wires and found the
same hold misses that the sign-off run of r14 showed, all on the crossings of the
refill FIFOs:

.. code-block:: text

   shift fast   hold   core_clk       -19.6 ps
   Startpoint: u_refill.data_entry[7][97]$_DFFE_PP_ (fabric_clk)
   Endpoint: u_refill.fill_data_q[97]$_DFFE_PP_ (core_clk)

Run r16 took the fixes of r14's sign-off together: the crossing exceptions in the shift
constraints, a buffer on every port at placement, and a slew repair after hold repair.
Its shift hold is +12.6 ps at FF. Slew repair after hold repair broke hold by 4 ps at the
clock tree stage of the next run (r17), which the global route stage then mended. From
r18 on, slew repair keeps 10% of each limit in hand and is followed by a second hold
repair.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup SS (ps)
     - Hold FF (ps)
     - Shift hold FF (ps)
     - Cells
   * - r14
     - No ECO
     - +11.1
     - +10.1
     - not timed
     - 62,052
   * - r15
     - ECO stage
     - +11.1
     - +12.4
     - -19.6
     - 63,499
   * - r16
     - Shift exceptions, port buffers, slew after hold
     - +4.0
     - +12.6
     - +12.6
     - 63,779
   * - r18
     - Slew margin 10%, hold repair after slew repair
     - +4.8
     - +12.6
     - +12.6
     - 64,976

Slacks are the flow's own, on extracted wires. The ECO adds 1,300 to 1,700 hold buffers,
because the hold margin of 10 ps is repaired again on the extracted wires, which read
a few picoseconds faster than the estimates. A smaller margin in the ECO alone would save
most of them. That was not tried.
