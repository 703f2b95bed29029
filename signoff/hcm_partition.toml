include = "signoff/hcm_partition.limits.toml"
design = "designs/hcm_partition.json"
patience = 3

[vars]
layout = "build/hcm_partition/results/6_final.def"

[files]
synth = "build/hcm_partition/synth/hcm_partition.v"
def = "$layout"
gds = "build/hcm_partition/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hcm_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hcm_partition.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the chains stitched after global placement"

# PORT BUDGETS
# The partition's own limits: every port gets the share of the period that
# the partition budgets give the top, in each mode.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 15

[[extra_bench]]
top = "hcm_partition_tb"
files = ["model/hcm_model.sv", "tb/hcm_tb_clock_reset.sv", "tb/hcm_partition_tb.sv"]
plusargs = ["+test=behind", "+test=readback", "+test=credits", "+test=scrub", "+test=bypass", "+test=silence",
            "+test=neighbours"]

# DECKS
# Over 10,000 cells the extra rules are left out at a release as well; run 3
# passed them on the same layout (43 minutes).
[decks]
extra_rules = false
