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
# It holds scan_en high while shifting.
set_case_analysis 1 [get_ports scan_en]
# It holds both resets high while shifting.
set_case_analysis 1 [get_ports core_rst_n]
# The same holds for the NoC reset.
set_case_analysis 1 [get_ports noc_rst_n]

# Every port takes half the shift period.
set act_input_delay 5000
set act_output_delay 5000
set noc_input_delay 5000
set noc_output_delay 5000
source constraints/interfaces.sdc
