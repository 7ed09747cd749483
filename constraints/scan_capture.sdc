set mode scan_capture
source constraints/grade.sdc
set core_period $grade_period
set noc_period 1250.0
set core_setup_uncertainty 30
set noc_setup_uncertainty 35
source constraints/clocks.sdc

# MODE
# The tester holds scan_mode high through shift and capture.
set_case_analysis 1 [get_ports scan_mode]
# It holds scan_en low around the capture pulses.
set_case_analysis 0 [get_ports scan_en]
# It holds both resets high through capture, so no at-speed path starts at
# a reset; their logic is tested by the functional mode's own reset.
set_case_analysis 1 [get_ports core_rst_n]
# The same holds for the NoC reset.
set_case_analysis 1 [get_ports noc_rst_n]

set act_input_delay 330
set act_output_delay 375
set noc_input_delay 550
set noc_output_delay 500
source constraints/interfaces.sdc
