set mode func
source constraints/grade.sdc
set core_period $grade_period
set noc_period 1250.0
set core_setup_uncertainty 30
set noc_setup_uncertainty 35
source constraints/clocks.sdc

# MODE
# The chip's test controller ties scan_mode low in functional operation.
set_case_analysis 0 [get_ports scan_mode]
# It ties scan_en low as well.
set_case_analysis 0 [get_ports scan_en]

set act_input_delay 330
set act_output_delay 375
set noc_input_delay 550
set noc_output_delay 500
source constraints/interfaces.sdc
