include = ["signoff/conv_engine.limits.toml", "signoff/conv_engine.crossings.toml"]
name = "conv_engine_eco1"
patience = 4
design = "designs/conv_engine_eco1.json"

# The layout folder; another may be named with -D flow=FOLDER
[vars]
flow = "build/flow"

[files]
synth = "$flow/conv_engine_eco1/synth.v"
def = "$flow/conv_engine_eco1/final.def"
gds = "$flow/conv_engine_eco1/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/conv_engine/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/conv_engine/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "conv_partition"
lef = "$flow/conv_partition/abstract/conv_partition.lef"
gds = "$flow/conv_partition/final.gds"
lib = { slow = "$flow/conv_partition/abstract/conv_partition_slow.lib", typical = "$flow/conv_partition/abstract/conv_partition_typ.lib", fast = "$flow/conv_partition/abstract/conv_partition_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are put in after the floorplan and stitched after global placement"

# Power over the workload run's layers, between the figures that the run prints
[power]
workload = "test=workload"
from_ns = "busy_from_ns"
to_ns = "busy_to_ns"

# The released top as routed
[frozen]
start = "$flow/conv_engine/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# ECO SIZE
# Bounds set from the parts' synthesis before the first ECO run (see the room report of make
# eco1_room): three logs of 257 cells and the register file's patch of 236 cells, of which 4 are
# buffers of unchanged read data bits and not placed, 1,003 cells. The allowance of 100 covers
# buffers for taps at the fanout limit (40), clock leaf buffers (6), reset and scan enable buffers
# (12), hold buffers on new paths (30) and antenna diodes (12).
[[goal]]
figure = "cells_added"
max = 1103

# Nothing of the released layout is taken out or moved.
[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# 1,003 new nets, 1,119 released nets that the parts read (982 copy and vote nets of the logs,
# three clear strobes, 134 of the register file's patch), up to 108 clock, reset and scan enable
# nets of the 36 new registers and 3 scan links, 2,233 in all. The release's own ECO changed 39% more
# nets than it routed again, so the allowance is half of them.
[[goal]]
figure = "nets_rerouted"
max = 3350
