============================================
2026-12-25: first routed pass of both levels
============================================

Both levels were taken from placement through the clock tree, routing,
antennas and fill to GDS, with the back-end scripts that were committed
afterwards in 1eac50f (they gained an antenna check and the ECO round after
these runs). The partition had one whole sign-off run; the top's whole runs
were stopped in DRC twice.

Partition, whole sign-off run ``conv_partition_full``
=====================================================

Run on the routed partition of 15:23 with the RTL of c831068 and the bench
as it stood then (one run, ``test=workload``). Verdict FAIL, on coverage
and mutants (the bench had not yet checked the logs), structure and the
missing run record. Every layout, timing and deck check passed.

::

   slack        pass  setup/func/slow_1p08V_125C 0.8084 ns
                      hold over all modes and corners 0.046466 ns (func, fast)
   clocks       pass  port_skew/func/slow_1p08V_125C/core_clk 0.038405 ns (at most 0.5)
   drc          pass  ran 862 KLayout rules
   lvs          pass  0 opens, 0 shorts
   ir           pass  drop/VDD 0.12892 % (at most 1)
   power        pass  15.3 mW on the run test=workload, mode func, corner typ_1p20V_25C
   structure    fail  8 nets with drivers that can fight: scan_out[0] ... scan_out[7]

Figures: clock latency 1.178 ns, skew 0.076 ns (sign-off's, registers
only), 18,525 logic cells, 24,394 placed cells, utilization 57.5% after the
tree and repair.

The project's clock measurement, over every register and SRAM clock pin
from the partition pin, gave insertion 1.279 ns and skew 0.119 ns at the
slow corner, within the partition's budgets of 2.4 ns and 0.25 ns.

After this run the bench began to check every copy's log after each strip,
and the partition's coverage and mutants passed in CI (100% lines and
branches, 29 of 30 and 20 of 20 mutants). The scan-out drivers stay in
``signoff/pending``.

Top, stopped run ``conv_engine_full``
=====================================

Run on the routed top of 17:29. The timing groups finished before DRC:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup slack (ns)
     - hold slack (ns)
   * - func
     - slow
     - +1.192
     - +0.604
   * - func
     - fast
     - +4.830
     - +0.179
   * - shift
     - slow
     - +20.498
     - +0.481
   * - shift
     - fast
     - +26.093
     - +0.154

These are the first lines of the slow and fast reports; the sign-off
figures over all groups were setup +0.248 ns and hold +0.048 ns. The top is
timed with the partition's Liberty views, so these slacks leave out paths
inside the partitions. The kit deck's extra DRC rules then ran for over
45 minutes, one core each on the 85 MB GDS, and the run was stopped with no
verdict. The same happened at 16:08. Of the checks that finished, placement,
grid, antenna, electrical, slack, clocks, macros, IR drop (0.11%), power,
gatesim, rtl, equiv, bench and coverage passed. Routing and LVS failed on
one VDD to VSS short on TopMetal1 at (1196.31, 1381.80) um, where the top's
grid puts a TopVia1 stack on a short VDD Metal4 stub under a VSS strap.
Structure failed on three lockup latches, 28 unread inputs and the scan_out
ties; crossings failed on 177 crossings not yet listed.

A DRC-only run without the extra rules showed TM1.a (4 markers) at the same
stub, and 6,144 metal1_pin_Offgrid markers on 1 nm offset pin shapes inside
the kit's SRAM layout in the partitions, which the partition's own run
passes as a black box.

The project's measurements on the routed top (flat, with the partitions'
netlists and parasitics):

::

   clock core_clk, corner slow, flat, extracted parasitics, 9476 sinks (17 SRAM clock pins)
   pass insertion 2.405 ns, limit 5.10 ns
   pass skew 0.308 ns, limit 0.70 ns
   pass trunk wire on Metal1 to Metal3 beyond pin access 0.00 um in 0 nets
   pass block shapes on reserved Metal5 tracks: 0, limit 0
   pass shapes on TopVia2 (133), TopMetal2 (134) in conv_engine: 0, limit 0

Not run on the routed top: the flat timing script, IR drop and power (in
the stopped run, no verdict).

Pictures: ``runs/conv_partition_routed.png``, ``runs/conv_engine_routed.png``.
