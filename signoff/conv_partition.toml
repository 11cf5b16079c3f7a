include = "signoff/conv_partition.limits.toml"
design = "designs/conv_partition.json"

# The layout folder; another may be named with -D flow=FOLDER
[vars]
flow = "build/flow"

[files]
synth = "$flow/conv_partition/synth.v"
def = "$flow/conv_partition/final.def"
gds = "$flow/conv_partition/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/conv_partition/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/conv_partition/shift.sdc"]

# Partition port budgets: the top registers every input next to the pin cluster and
# takes every output into a register, so 30% of the period is left on each side.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# The top's SRAMs, for the bench, which tests the partition where it stands in the top
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition's resets arrive already synchronized, and their test bypass sits in the top's reset synchronizers; the pin is kept so that every level has the same test ports"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after the floorplan and stitched after global placement"

# Power over the workload run's layers, between the figures that the run prints
[power]
workload = "test=workload"
from_ns = "busy_from_ns"
to_ns = "busy_to_ns"
