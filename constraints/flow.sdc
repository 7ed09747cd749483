set mode flow
source constraints/grade.sdc
set core_period $grade_period
set noc_period 1250.0
set core_setup_uncertainty 30
set noc_setup_uncertainty 35
source constraints/clocks.sdc

# MODE
# Synthesis and layout time the functional mode, where scan_mode is low.
# scan_en stays free, so the shift paths through the flops' scan inputs get
# hold repair as well.
set_case_analysis 0 [get_ports scan_mode]

set act_input_delay 330
set act_output_delay 375
set noc_input_delay 550
set noc_output_delay 500
source constraints/interfaces.sdc

# SCAN ENABLE
# scan_en changes only between shift and capture, on the slow shift clock.
# The functional and capture modes hold it, and scan shift times it with half
# of the 10 ns shift period outside the block. Here its buffer tree gets ten
# core cycles into either clock's flops, which keeps it out of the core
# clock's port budget. That bound is looser than the shift budget, so the
# shift mode is the one that binds, and hold is checked from 0 in both.
set_max_delay [expr {10 * $core_period}] -from [get_ports scan_en]
