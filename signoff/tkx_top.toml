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
