source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name noc_clk -period $noc_period [get_ports noc_clk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -setup $noc_setup_uncertainty [get_clocks noc_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk noc_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

