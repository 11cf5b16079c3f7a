include = ["signoff/conv_engine.limits.toml", "signoff/conv_engine.crossings.toml"]
patience = 4
design = "designs/conv_engine.json"

# The layout folder; another may be named with -D flow=FOLDER
[vars]
flow = "build/flow"

[files]
synth = "$flow/conv_engine/synth.v"
def = "$flow/conv_engine/final.def"
gds = "$flow/conv_engine/final.gds"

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

# Workload power of the block, partitions included: 10% below release 2.0's 80.36 mW
[[goal]]
figure = "power_mw"
max = 72.3
