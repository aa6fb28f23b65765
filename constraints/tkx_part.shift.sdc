# tkx_part scan shift mode

set clk_period 40.0

# Core clock at the tester's shift rate
create_clock -name clk -period $clk_period [get_ports clk]

# Put the design in test mode
set_case_analysis 1 [get_ports test_mode]
# Hold the shift enable high, so that the chains are timed
set_case_analysis 1 [get_ports scan_en]

source constraints/tkx_part.common.sdc
