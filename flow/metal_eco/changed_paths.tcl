# DESIGN
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)

# PATHS
proc worst_path_slack {paths} {
  if {[llength $paths] == 0} {
    utl::error FLW 975 "no timing path found"
  }
  return [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
}

set summary [open $::env(REPORT).summary w]
foreach register {u_decoder.status_error$_DFFE_PP_ u_decoder.packet_error$_DFFE_PP_} {
  set pin [get_pins $register/D]
  set setup [worst_path_slack [find_timing_paths -to $pin -path_delay max -corner slow -group_path_count 20]]
  set hold [worst_path_slack [find_timing_paths -to $pin -path_delay min -corner fast -group_path_count 20]]
  puts $summary [format "%s/D: setup %.1f ps (slow), hold %.1f ps (fast)" $register $setup $hold]
  report_checks -to $pin -path_delay max -corner slow -digits 1
  report_checks -to $pin -path_delay min -corner fast -digits 1
}
foreach name $::env(NETS) {
  set net [get_nets $name]
  set setup [worst_path_slack [find_timing_paths -through $net -path_delay max -corner slow -group_path_count 20]]
  set hold [worst_path_slack [find_timing_paths -through $net -path_delay min -corner fast -group_path_count 20]]
  puts $summary [format "through %s: setup %.1f ps (slow), hold %.1f ps (fast)" $name $setup $hold]
}
puts $summary [format "design: setup %.1f ps (slow), hold %.1f ps (fast)" \
  [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -min]]
close $summary
file copy -force $::env(REPORT).summary $::env(REPORT)
