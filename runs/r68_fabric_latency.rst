r68: fabric read latency of the reference warp
==============================================

The locked testbench holds the memory model's AXI read latency at 80 fabric cycles, so
the lane rate of the specification (0.8 per lane) is known only at that latency. Run r68
is ``make fabric-latency`` on commit 1bce95d (four runs at a time, 40 s). Each run is the
reference warp on the twice-patched RTL of releases 2.2 and 2.3, from a copy of the
testbench whose only change is the latency; the script fails unless the copy's diff
against ``tb/`` is exactly the two latency lines, and unless the copy at 80 cycles gives
the locked 0.8768 and 1.7536. After the listed latencies it splits the bracket around
0.8 until it is one cycle wide.

The configured latency is the number of fabric cycles from the edge that samples
``axi_arvalid`` and ``axi_arready`` high to the edge that first samples ``axi_rvalid``
high, on an idle read channel. A probe beside the memory model measured it in every run
as the shortest such wait, and found it equal to the configured value. At 80 cycles 285
of 365 requests see exactly 80 cycles and the rest queue behind earlier bursts, up to
184 cycles.

.. code-block:: text

   latency      ns  lane_rate  samples_per_cycle  warp_cycles  end_cycle  longest  floor
        80   100.0     0.8768             1.7536        18686     134836      184  keeps
       120   150.0     0.8702             1.7405        18827     135135      224  keeps
       160   200.0     0.8602             1.7205        19046     135470      264  keeps
       200   250.0     0.8521             1.7043        19227     135867      304  keeps
       224   280.0     0.8423             1.6846        19452     136191      328  keeps
       232   290.0     0.8222             1.6445        19926     136312      336  keeps
       239   298.8     0.8023             1.6045        20422     136422      343  keeps
       240   300.0     0.7991             1.5983        20502     136429      344  misses
       320   400.0     0.6206             1.2412        26400     137650      424  misses
   largest latency that keeps 0.8 per lane: 239 cycles (298.75 ns), lane rate 0.8023; 240 cycles gives 0.7991

The rate is not monotonic at short latencies: 100 cycles gives 0.8776, a little above
the 0.8768 at 80. The target assumes one crossing between its listed points. A one-off
sweep of 111 runs (80 to 400 cycles in steps of 4, and every cycle from 221 to 259)
found the same single crossing, but it is not part of the target. Only the reference
warp at a fixed latency was run: no spread of latencies, ``axi_arready`` stalls or gaps
between beats, no mirrored warp and no gate-level run. ``make fabric-latency-bad`` shows
the script failing on an edit that also changes the backpressure run's latencies and on
a log without its samples-a-cycle figure.
