# Delaine-TKX top: implementation settings
include = "signoff/tkx_top.limits.toml"
design = "designs/tkx_top.json"
patience = 6

[files]
synth = "build/tkx_top/1_synth.v"
odb = "build/tkx_top/6_final.odb"
gds = "build/tkx_top/6_final.gds"

# The kit's density rules, on the filled GDS
[decks]
density = true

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
lef = "views/tkx_part/tkx_part.lef"
gds = "build/tkx_part/6_final.gds"
lib = { slow = "views/tkx_part/tkx_part_slow.lib", typical = "views/tkx_part/tkx_part_typ.lib", fast = "views/tkx_part/tkx_part_fast.lib" }

# Hand-off views, committed for integration
[[rebuilt]]
committed = "views/tkx_top/*"
built = "build/tkx_top/abstract/*"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and chains stitched after placement"

# Inputs that the interface leaves unread (interface, AHB-Lite slave and register map)
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]"]
reason = "registers are 32-bit words on word addresses, so the byte address bits are not decoded"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "every transfer is single, so SEQ is taken as NONSEQ and BUSY as IDLE, and only htrans[1] is decoded"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot"]
reason = "burst and protection signals are ignored, as the interface allows an AHB-Lite slave"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the writable registers are IRQ_ENABLE (bit 0) and CONTROL (bits 2 to 0), so the upper write data is not stored"

[power]
workload = "test=workload"

# Crossings between clk and hclk, and the asynchronous resets
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.req", "u_merge.results_valid", "u_registers.ack"]
reason = "request and acknowledge of the register handshake, and results valid, each through a two-flop tkx_sync"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_fabric_reset_sync.stages"]
modes = ["func"]
reason = "fabric reset port, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stages"]
modes = ["func"]
reason = "core reset port, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stages[1]"]
modes = ["func"]
reason = "the core reset as the fabric sees it, taken from the synchronizer's output into a tkx_sync on hclk"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.req_write_data", "u_ahb.req_address", "u_ahb.req_write"]
reason = "request fields held stable in flops while the request is up, read by the core only after the request has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_registers.read_data"]
reason = "read data in flops without reset, held stable until the fabric has taken it, taken by the fabric only after the acknowledge has passed its synchronizer"

# The resets run must catch a clock gate that ignores scan_en
[[fault]]
patch = "tests/faults/scan_en_gate_ignored.patch"
fails = "bench"

# An east path slower than the rule assumes must fail the latency bound, also on beats after east_ready fell
[[fault]]
patch = "tests/faults/east_beat_every_other_cycle.patch"
fails = "bench:run/test=random,seed=1"

# The latency run's backlog must reach what the rule allows
[[fault]]
patch = "tests/faults/latency_rule_too_strict.patch"
fails = "bench:run/test=latency"

# A core access cut by rst_n must end with ERROR once the fabric sees the reset
[[fault]]
patch = "tests/faults/core_reset_access_okay.patch"
fails = "bench:run/test=resets"

# An address phase that a shared bus completes while the fabric reset synchronizer still holds the slave must be
# served as issued
[[fault]]
patch = "tests/faults/fabric_reset_phase_dropped.patch"
fails = "bench:run/test=resets"

# A core read cut by rst_n while its acknowledge crosses must end OKAY with the value read, or ERROR
[[fault]]
patch = "tests/faults/read_data_core_reset.patch"
fails = "bench:run/test=resets"

# SNAP_STALLS across a segment end must leave the drain out
[[fault]]
patch = "tests/faults/drain_counted_as_stall.patch"
fails = "bench:run/test=segments"

# Equal heads must go to the fullest head buffer: the release's lower-partition ties drain empty entries one partition at a time, over the drain bound
[[fault]]
patch = "tests/faults/merge_tie_lower_partition.patch"
fails = "bench:run/test=segments"

# F must hold while east_ready is low, or the backlog phases of DR-03 judge more closes than the latency limit allows
[[fault]]
patch = "tests/faults/backlog_held_by_east_ready_ignored.patch"
fails = "bench:run/test=burst"

# A close that meets the latency limit exactly must still be taken while east_ready is low
[[fault]]
patch = "tests/faults/latency_limit_one_short.patch"
fails = "bench:run/test=burst"
