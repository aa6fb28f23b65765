# Delaine-TKX top: implementation settings
include = "signoff/tkx_top.limits.toml"
design = "designs/tkx_top.json"
patience = 6

[files]
synth = "build/tkx_top/1_synth.v"
odb = "build/tkx_top/6_final.odb"
gds = "build/tkx_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tkx_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tkx_top.shift.sdc"]

# Port budgets beyond the locked functional ones: scan and test inputs, resets and clocks in both modes,
# and the links in shift mode with the functional budgets
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "west_*"
modes = ["shift"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "east_*"
modes = ["shift"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 6.3]
output_ns = [0.0, 6.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "tkx_part"
lef = "build/tkx_part/abstract/tkx_part.lef"
gds = "build/tkx_part/6_final.gds"
lib = { slow = "build/tkx_part/abstract/tkx_part_slow.lib", typical = "build/tkx_part/abstract/tkx_part_typ.lib", fast = "build/tkx_part/abstract/tkx_part_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and chains stitched after placement"

[power]
workload = "test=workload"
