# Delaine-TKX partition: implementation settings
include = "signoff/tkx_part.limits.toml"
design = "designs/tkx_part.json"
patience = 4

[files]
synth = "build/tkx_part/1_synth.v"
odb = "build/tkx_part/6_final.odb"
gds = "build/tkx_part/6_final.gds"

# The kit's density rules are judged at the top, whose drc runs them on the merged GDS with the partitions and
# their fill inside. On the partition alone they break TM2.c, since the partition draws no TopMetal2: the top
# owns that layer over the whole die for its supply straps and fills it there. A failed drc here would also
# leave the partition unverified as a black box at the top.

[[mode]]
name = "func"
sdc = ["constraints/tkx_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tkx_part.shift.sdc"]

# Port budgets of the partition, derived in the specification (Budgets)
[[timing.port]]
name = "*"
input_ns = [0.0, 3.2]
output_ns = [0.0, 5.52]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "ctl_advance"
input_ns = [0.0, 4.2]

[[timing.port]]
name = "ctl_column_done"
input_ns = [0.0, 4.2]

[[timing.port]]
name = "surv_*"
output_ns = [0.0, 6.2]

[[timing.port]]
name = "drain_*"
output_ns = [0.0, 6.2]

[[timing.port]]
name = "stat_*"
output_ns = [0.0, 6.2]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# Hand-off views, committed for the top and for integration
[[rebuilt]]
committed = "views/tkx_part/*"
built = "build/tkx_part/abstract/*"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and chains stitched after placement"

[power]
workload = "test=workload"

# The memory release withdraws 512x64: a bank built on it must fail
[[fault]]
patch = "tests/faults/withdrawn_512x64.patch"
command = "bash scripts/check_release_macros.sh"
says = "the release does not have"

# The fill must meet the kit's filler width and space rules, which the square opening alone does not, and its cuts
# must stay on the drawing grid
[[fault]]
patch = "tests/faults/fill_opening_only.patch"
command = "bash scripts/check_fill_rules.sh"
says = "filler rules broken"

[[fault]]
patch = "tests/faults/fill_cut_off_grid.patch"
command = "bash scripts/check_fill_rules.sh"
says = "filler_Offgrid"
