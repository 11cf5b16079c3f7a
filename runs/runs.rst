====
Runs
====

One row per layout run that decided something; the whole runs are in
``2026-12-25-signoff.rst``, ``2026-12-26-signoff.rst``,
``2026-12-26-three-lanes.rst`` and ``2026-12-26-release.rst``, the release 1.1 ECO in ``2026-12-26-eco1.rst``, the release 1.2 ECO in ``2026-12-26-eco2.rst``, the release 1.3 ECO in ``2026-12-27-eco3.rst``, release 2.0 in ``2026-12-27-release20.rst``, release 2.0's workload power in ``2026-12-27-release20-power.rst``, the nets at the top's worst global-route spot in ``2026-12-27-release21-congestion.rst``, release 2.1 and its workload power in ``2026-12-27-release21.rst``, release 2.2 in ``2026-12-28-release22.rst``, and the worst
path of each group in the release runs in ``2026-12-26-path-groups.rst``. Slacks are at the slow
corner with 5% derates and the specification's uncertainties; before the
clock tree they use ideal clocks and placement parasitics, so they are
estimates. Area is the standard-cell area as placed, macros excluded.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
   * - ``2026-12-25-placed``
     - ``conv_partition``
     - 373f412
     - placement
     - +0.835
     - 0
     - +0.062 (ideal clocks)
     - none (estimate)
     - not routed
     - 242,563 as synthesized
   * - ``2026-12-25-placed``
     - ``conv_engine``
     - ebfb26f
     - placement, global route
     - +0.645
     - 0
     - -0.535 (ideal clocks)
     - 0
     - not routed
     - see record
   * - ``conv_partition_full``
     - ``conv_partition``
     - before 1eac50f
     - GDS, whole sign-off
     - +0.808
     - 0
     - +0.046
     - 0
     - 0 (router and kit deck)
     - 290,854 placed
   * - ``conv_engine_full``
     - ``conv_engine``
     - before 1eac50f
     - GDS, sign-off stopped in DRC
     - +0.248
     - 0
     - +0.048
     - 0
     - not finished
     - not read
   * - ``conv_partition``
     - ``conv_partition``
     - a039ea4
     - GDS, whole sign-off, PASS
     - +0.801
     - 0
     - +0.059
     - 0
     - 0 (router and kit deck)
     - 308,103 placed
   * - ``conv_engine``
     - ``conv_engine``
     - a039ea4
     - GDS, whole sign-off, OPEN on mutants
     - +0.513
     - 0
     - +0.048
     - 0
     - 0 (router and kit deck with its extra rules)
     - 504,361 placed
   * - trial, no blockage
     - ``conv_engine``
     - ccf8a27
     - detailed route, stopped
     - +0.496 (global route)
     - 0
     - +0.096
     - 139% at the corner, 152% after repair
     - about 2,000 shorts and spacing faults left
     - not read
   * - trial, hard corner blockage
     - ``conv_engine``
     - ccf8a27 and the blockage
     - detailed route, stopped
     - +0.193 (global route)
     - 0
     - +0.184
     - 136%, 147% after repair
     - 200 left after six iterations
     - not read
   * - trial, soft corner blockage
     - ``conv_engine``
     - ccf8a27 and the blockage
     - GDS, ECO, own checks
     - +0.540 (ECO)
     - 0
     - +0.096 (ECO)
     - 139%, 136% after repair
     - 0 (router)
     - not read
   * - ``conv_partition``
     - ``conv_partition``
     - 9b7290b
     - GDS, whole sign-off, PASS
     - +0.801
     - 0
     - +0.059
     - 0
     - 0 (router and kit deck)
     - 308,100 placed
   * - ``conv_engine``
     - ``conv_engine``
     - 9b7290b
     - GDS, whole sign-off, PASS
     - +0.184
     - 0
     - +0.090
     - 0
     - 0 (router and kit deck with its extra rules)
     - 498,990 placed
   * - three lanes, first outline
     - ``conv_partition``
     - e614077
     - GDS, own checks
     - +0.784 (ECO)
     - 0
     - +0.090 (ECO)
     - 0
     - 0 (router)
     - trunk net on Metal2 and Metal3 after the antenna repair; aspect 1.442
   * - ``conv_partition``
     - ``conv_partition``
     - 457c99e
     - GDS, whole sign-off, PASS
     - +0.669
     - 0
     - +0.087
     - 0
     - 0 (router and kit deck)
     - 279,000 placed
   * - spine of 48 steps
     - ``conv_engine``
     - f3f76e9
     - global route
     - not read
     - not read
     - not read
     - 76 gcell edges short, trunk rule dropped on 78 nets
     - not run
     - weight macros' corners over the east partitions' pins
   * - weight macros eight rows in
     - ``conv_engine``
     - f3f76e9
     - GDS, ECO, own checks
     - +0.248 (ECO)
     - 0
     - +0.052 (ECO)
     - 0 edges short
     - 0 (router)
     - trunk net off its layers after the ECO's diode
   * - root delay, scaled clock measurement
     - ``conv_engine``
     - 40a295f
     - GDS, ECO, own checks
     - -0.885 (ECO)
     - -1.413
     - +0.056 (ECO)
     - 0 edges short
     - 0 (router)
     - a reset reached ``u_part3`` through 30 buffers; insertion 5.121 ns
   * - partition branches
     - ``conv_engine``
     - 457c99e
     - GDS, ECO, own checks
     - +0.348 (ECO)
     - 0
     - +0.057 (ECO)
     - 0 edges short
     - 0 (router)
     - insertion 5.146 ns, top sinks 0.200 ns from the partitions' mean
   * - clock trim, lower targets
     - ``conv_engine``
     - a6309ec
     - GDS, ECO, whole sign-off stopped
     - +0.336 (ECO)
     - 0
     - +0.083 (ECO)
     - 0 edges short
     - 0 (router)
     - sign-off's clock slew 154 ps at typical on a trimmed leaf buffer
   * - antenna model, entry and result trim
     - ``conv_engine``
     - 6a71d03
     - GDS, ECO, own checks, whole sign-off PASS at 2755ab5
     - +0.226 (ECO)
     - 0
     - +0.109 (ECO)
     - 0 edges short
     - 0 (router and kit deck)
     - 522,940 placed
   * - ``make signoff``, fresh clone
     - ``conv_partition``
     - 7dcc2b8
     - GDS, whole sign-off, PASS, groups read
     - +0.669
     - 0
     - +0.087
     - 0
     - 0 (router and kit deck)
     - worst path functional (registers)
   * - ``make signoff``, fresh clone
     - ``conv_engine``
     - 7dcc2b8
     - GDS, whole sign-off, PASS, groups read
     - +0.252 (scan)
     - 0
     - +0.113
     - 0 edges short
     - 0 (router and kit deck with its extra rules)
     - functional: registers +0.456, reset into the pixel domain +0.270
   * - ECO, every compare in the column
     - ``conv_engine_eco1``
     - before 7d4d9ef
     - global and detailed route
     - not extracted
     - not extracted
     - not extracted
     - 35,237 over, 423% at most
     - 136,079 (router rested)
     - 1,013 added
   * - ECO, compares up to the band's half, the rest in the column
     - ``conv_engine_eco1``
     - before 7d4d9ef
     - GDS
     - -5.768
     - not read
     - +0.48 (new paths)
     - 3,468 over, 160% at most
     - 3
     - 1,013 added
   * - ECO, compares at their votes, registered OR
     - ``conv_engine_eco1``
     - 7d4d9ef
     - GDS
     - -2.069
     - not read
     - +0.51 (new paths)
     - 3,799 over, 132% at most
     - 0
     - 1,047 added
   * - ECO, far loads behind buffers, repairs on the extracted layout
     - ``conv_engine_eco1``
     - 4929592
     - GDS, own checks, sign-off groups but DRC and LVS
     - +0.092
     - 0
     - +0.109
     - 3,799 over, 132% at most
     - 0
     - 1,205 added
   * - release 1.2, release 1.1's placement, held wires, global route only
     - ``conv_engine_eco1``
     - e02d5a7 (stage to placement)
     - global route
     - not extracted
     - not extracted
     - not extracted
     - 3,287 over at the release's adjustments, 396 without
     - not routed
     - 1,118 at placement
   * - release 1.2 attempt 1, room passes in placement, held wires
     - ``conv_engine_eco1``
     - 7a89276
     - detailed route, past the overflow
     - not extracted
     - not extracted
     - not extracted
     - 246 over (290 before the passes)
     - 5 (router rested), 5,264 released nets moved
     - 1,127 at placement
   * - release 1.2 attempt 2, port decoded once, held wires
     - ``conv_engine_eco1``
     - 2efa9e6
     - first timing round, past the overflow
     - -4.089
     - not read
     - +0.109
     - 237 over
     - 0 first route (5,431 moved), 5 in the round's route
     - 1,122 at placement
   * - release 1.2 attempt 2, repairs timed on a held global route
     - ``conv_engine_eco1``
     - 907fd39
     - GDS, past the overflow
     - -1.573
     - not read
     - +0.104
     - 238 over
     - 0, 6,460 released nets moved in the first route
     - 1,136 added
   * - release 1.2 layout, every wire free
     - ``conv_engine_eco1``
     - 03d644d
     - GDS, own checks, whole sign-off
     - +0.072
     - 0
     - +0.112
     - held global route before repairs 310 over; free routes as release 1.1
     - 0
     - 1,147 added
   * - release 1.3 layout, leaf buffers facing their trunk, routes bounded by iterations
     - ``conv_engine_eco1``
     - 632de02
     - GDS, own checks, whole sign-off (9485527)
     - +0.136
     - 0
     - +0.110
     - held global route before repairs 310 over; free routes as release 1.2
     - 0, 9,217 released wires moved in the first route
     - 1,187 added
   * - release 2.0, first layout of the new top
     - ``conv_engine``
     - b8a1929
     - ECO round 3, stopped on a cell that a trim took out
     - -0.469
     - -0.847
     - +0.244
     - 0 edges short; 5,033 over the reduced capacity
     - not read
     - not read
   * - release 2.0, routability, gate copies, compares moved after the repairs
     - ``conv_engine``
     - 10aa33c
     - GDS, own checks
     - -0.015
     - -0.015
     - +0.077
     - 0 edges short; 3,314 over
     - 0
     - not read
   * - release 2.0, compares held, five ECO rounds
     - ``conv_engine``
     - dced097
     - GDS, own checks and bad inputs
     - +0.124
     - 0
     - +0.094
     - 0 edges short; 3,284 over
     - 0
     - not read
   * - release 2.0, compares before the repairs
     - ``conv_engine``
     - f9b1e35
     - ECO round 4, broken by the trim under the latest sink
     - -0.040
     - -0.112
     - -0.012
     - not kept
     - not read
     - not read
   * - release 2.0 layout
     - ``conv_engine``
     - 3e76a70
     - GDS, own checks, whole sign-off (3e76a70)
     - +0.174
     - 0
     - +0.089
     - 0 edges short; 3,201 over
     - 0
     - 546,380 (sign-off's cell area)
   * - release 2.0 partition, release 1.0's layout
     - ``conv_partition``
     - 3e76a70
     - GDS, whole sign-off (3e76a70)
     - +0.669
     - 0
     - +0.087
     - 0
     - 0
     - 279,000 (sign-off's cell area)
   * - release 2.0 workload power, sign-off runs of a fresh clone
     - ``conv_partition``, ``conv_engine``
     - 15b7fae
     - whole sign-off, power read by class
     - +0.669, +0.174
     - 0
     - +0.087, +0.089
     - as the release 2.0 layout
     - 0
     - 278,997 and 546,376 (sign-off's cell area)
   * - nets at the worst global-route spot, release 2.0 and the first release 2.1 top
     - ``conv_engine``
     - 15b7fae and an unrecorded release 2.1 commit, read at 89c606a
     - global route, databases read only
     - +0.521, +0.178 (global route estimate)
     - 0
     - +0.070, +0.100
     - 0 edges short; 3,201 and 3,211 over
     - not routed
     - not measured
   * - release 2.1 partition, gates and 150 ps leaves
     - ``conv_partition``
     - f4ce8d9 (layout inputs)
     - GDS, own checks, whole sign-off (record runs of release 2.1, ``record_conv_partition``, 9ac7b22)
     - +0.692
     - 0
     - +0.065
     - 0 edges short; 35 over
     - 0
     - 281,865 (sign-off's cell area); 11.958 mW
   * - release 2.1 top, release 2.0's RTL, 150 ps leaves, root target 4.39 ns
     - ``conv_engine``
     - f4ce8d9 (layout inputs)
     - GDS, own checks, whole sign-off (record runs of release 2.1, ``record_conv_engine``, 9ac7b22)
     - +0.265
     - 0
     - +0.123
     - 0 edges short; 3,460 over
     - 0
     - 547,205 (sign-off's cell area); block 70.298 mW
   * - nets at the worst global-route spot, final release 2.1 top
     - ``conv_engine``
     - f4ce8d9 (layout inputs), read at 43066d6
     - global route, database read only
     - as the release 2.1 top
     - 0
     - as the release 2.1 top
     - 0 edges short; 3,460 over
     - as the release 2.1 top
     - not measured
   * - release 2.2 top r1, release 2.1's flow
     - ``conv_engine``
     - 619b1a3 (RTL)
     - ECO round 1: detailed route did not close
     - +0.098 (before the ECO)
     - 0
     - -0.010 (shift, fast)
     - 0 edges short; 3,880 over
     - about 4,000 after the ECO's route
     - not measured
   * - release 2.2 top r2, log votes held in the placement improvement
     - ``conv_engine``
     - a6853e1 with an uncommitted place step
     - GDS, sign-off slack only
     - -0.029
     - -0.029
     - -0.017
     - 0 edges short; 4,185 over
     - 0
     - not measured
   * - release 2.2 top C, new stitch and a 0.20 ns margin
     - ``conv_engine``
     - 845afbb with uncommitted stitch and margin
     - global route, stopped
     - +0.266 (global route estimate)
     - 0
     - +0.065
     - 0 edges short; 9,679 over
     - not routed
     - not measured
   * - release 2.2 top D, new stitch alone
     - ``conv_engine``
     - 845afbb with uncommitted stitch
     - detailed route, stopped
     - -0.044 (global route estimate)
     - -0.044
     - +0.093
     - 0 edges short; 5,415 over
     - 19,039 when stopped
     - not measured
   * - release 2.2 top B and B3, compare placed again, ECO scan order and stage buffers
     - ``conv_engine``
     - 1a09a20 (layout inputs; the same DEF at 92e846f)
     - GDS, own checks, whole sign-off (``record_conv_engine``, 154af36)
     - +0.176
     - 0
     - +0.112
     - 0 edges short; 4,041 over
     - 0
     - 549,072 (sign-off's cell area); block 70.238 mW
