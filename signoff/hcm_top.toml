include = "signoff/hcm_top.limits.toml"
design = "designs/hcm_top.json"
# The kit's extra front-end and latch-up decks do not end on sign-off's copy of
# this top (record Top DRC run time), so waiting longer decides nothing. At 1
# they stop at sign-off's 180 minutes, and a whole run ends in about 3 h 10 min
# with room for the release run in the same working session.
patience = 1

[vars]
layout = "build/hcm_top/results/6_final.def"
partition_views = "build/hcm_partition/views"

[files]
synth = "build/hcm_top/synth/hcm_top.v"
def = "$layout"
gds = "build/hcm_top/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hcm_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hcm_top.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "hcm_partition"
lef = "$partition_views/hcm_partition.lef"
gds = "build/hcm_partition/results/6_final.gds"
lib = { slow = "$partition_views/hcm_partition_slow.lib", typical = "$partition_views/hcm_partition_typ.lib", fast = "$partition_views/hcm_partition_fast.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the chains stitched after global placement"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0, "u_partition0/scan_in*" = 0 }
ports = ["scan_in*"]
stage = "layout"
reason = "the top's four chain segments are stitched between the scan_in ports and u_partition0 after global placement, so the partition's scan inputs move from those ports to the segment ends; with scan_en low the partition's scan flops take D and never read them"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["hit_u_data[0]", "hit_u_data[1]", "hit_v_data[0]", "hit_v_data[1]"]
reason = "bits [1:0] of a hit word are reserved and ignored (Interface, Hit word), and the induction words that go to the partitions carry only wire, tick and charge (Interface, Partition ports)"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stages"]
modes = ["func"]
reason = "rst_n asserts asynchronously and is released through the top's two-flop synchronizer, as the specification's reset rules require"

[[timing.port]]
name = "clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_n"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "hit_*"
modes = ["shift"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "trip_*"
modes = ["shift"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 15

# DECKS
# Sign-off counts the top's own cells only (8,940 in release 1.1, under
# 10,000), so it turns the kit's extra rules on at every whole run and at a
# release whatever this key says; the partition passed them alone (partition
# run 3).
[decks]
extra_rules = false
