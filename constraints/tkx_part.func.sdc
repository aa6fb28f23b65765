# tkx_part functional mode

set clk_period 8.474

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]

# Keep scan off in functional mode
set_case_analysis 0 [get_ports test_mode]
# Hold the shift enable low, so that only capture paths are timed
set_case_analysis 0 [get_ports scan_en]

source constraints/tkx_part.common.sdc
