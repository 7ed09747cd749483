# DESIGN
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# PATHS
set out $::env(REPORT)
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $out
report_checks -path_delay min -group_path_count 5 -digits 1 >> $out
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out

# CLOCK PINS
set worst_clock_slew 0
set worst_clock_pin ""
foreach pin [get_pins -hierarchical {*/CLK */clk */wclk */rclk}] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_clock_slew} {
    set worst_clock_slew $slew
    set worst_clock_pin [get_full_name $pin]
  }
}

set line [format "%s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, slew violations %d, cap violations %d, worst clock-pin slew %.1f ps at %s" \
  $::env(MODE) $::env(CORNER) [worst_slack -max] [total_negative_slack -max] [worst_slack -min] \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] $worst_clock_slew $worst_clock_pin]
puts "timing $line"
set summary [open $out.summary w]
puts $summary $line
close $summary
