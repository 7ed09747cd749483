set mode scan_shift
source constraints/grade.sdc
# Both clocks run from the tester's 100 MHz shift clock.
set core_period 10000.0
set noc_period 10000.0
set core_setup_uncertainty 30
set noc_setup_uncertainty 30
source constraints/clocks.sdc

# MODE
# The tester holds scan_mode high through shift and capture.
set_case_analysis 1 [get_ports scan_mode]
# scan_en is left free, because the tester switches it on the shift clock
# before and after each capture. Its tree to the flops' scan enables and the
# clock gates' test enables is timed here, and nowhere else, with half the
# shift period outside the block like every other port of this mode.
# The tester holds both resets high while shifting.
set_case_analysis 1 [get_ports core_rst_n]
# The same holds for the NoC reset.
set_case_analysis 1 [get_ports noc_rst_n]

# Every port takes half the shift period.
set act_input_delay 5000
set act_output_delay 5000
set noc_input_delay 5000
set noc_output_delay 5000
source constraints/interfaces.sdc
