# tkx_top functional mode

set clk_period 8.474
set hclk_period 12.5

# Core and fabric clocks, asynchronous to each other
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]

# Keep scan off in functional mode
set_case_analysis 0 [get_ports test_mode]
# Hold the shift enable low, so that only capture paths are timed
set_case_analysis 0 [get_ports scan_en]

source constraints/tkx_top.common.sdc
