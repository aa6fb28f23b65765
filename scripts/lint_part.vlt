`verilator_config

// The package also serves the top, and windows_intersect reads only bin and drift
lint_off -rule UNUSEDPARAM -file "*tkx_pkg.sv" -match "*LANE_BITS*"
lint_off -rule UNUSEDSIGNAL -file "*tkx_pkg.sv" -match "*function variable*"

// The heap and its SRAM wrappers have their own owner and bench
lint_off -file "*rtl/tkx_heap*.sv"
lint_off -file "*rtl/tkx_sram_*.sv"

// Kit SRAM models and the latch of the clock gate model are not RTL
lint_off -file "*sg13g2_sram/verilog/*"
lint_off -rule LATCH -file "*tb/models/sg13g2_slgcp_1.v"
