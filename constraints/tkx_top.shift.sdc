# tkx_top scan shift mode

set clk_period 40.0
set hclk_period 40.0

# Both clocks at the tester's shift rate
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]

# Put the design in test mode
set_case_analysis 1 [get_ports test_mode]
# Hold the shift enable high, so that the chains are timed
set_case_analysis 1 [get_ports scan_en]

source constraints/tkx_top.common.sdc
