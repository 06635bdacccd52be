r72: own checks on the release 2.3 layout
=========================================

Run r72 is every own check of release 2.2 and the new spare checks on the release 2.3
layout of run r69, before its closing run: ``make checks-spares`` (the release 2.2 check
targets on the spare layout, 64 minutes at two threads), the spare check and its bad
layouts, the held-wire comparison's bad input, the equivalence of the final netlist with
the twice-patched RTL, the gate-level macro clock check and comparison with release 2.2,
the hand-off views and their read-back, and the comparison of the release 2.0, 2.1 and
2.2 DEFs with their tags. Every check passed and every bad input failed as it must.

.. code-block:: text

   PASS power_ratios idle/full 0.021 (at most 0.15), fit-only/full 0.144 (at most 0.35), ...
   PASS slvt_share 0.65% of 81059 standard cells (527 SLVT) against at most 25%
   PASS clock_gated_flops 98.81% of 12678 flops (12527 gated) against at least 92%
   scan_shift: 82 spare flops left out (prefix spare_, clock on a tie net), listed in .../spare_flops.txt
   PASS scan_shift_four_state 8 chains, 14316 bits compared
   PASS core_utilization 54.19% of a 33555.9 um2 core against 54% within 52 to 56%
   PASS check_spares 82 clusters, 861 cells, every input on its cluster's tie net, no output connected, every cluster in its square
   PASS macro_clock: the 8 checked clock pins of 5 macros are never clocked with their own enable low in workload, fit_only, idle
   PASS bench_compare: 3 runs, every beat, figure and end cycle equal
   views check: func fast 82 pins of spare cells left out of check_setup (prefix spare_, clock on a tie net)
   views check: all 7 sessions passed
   PASS release-layouts: the release 2.0, 2.1 and 2.2 final DEFs equal those of their tags

The spare flops lower the share of flops behind a clock gate from 99.45% to 98.81%,
since they are counted and stand behind no gate. The four-state scan shift left out the
82 spare flops and 41 spare gates and found the 2,100 other gates on ``scan_en``. The
equivalence step found the release 2.3 netlist equivalent to the twice-patched RTL, with
the spares unread. The previous forms of the scan and view checks fail on this layout
(``82 of 12678 flops are on no chain`` and ``There are 82 unclocked register/latch
pins``), which is why they now leave the spares out.

The Verilator route of the scan shift check (``make check-scan``) is not run: its build
of a full netlist ran past the script's limit of an hour, as before release 2.3, and the
four-state route stands for it in ``make checks``.
