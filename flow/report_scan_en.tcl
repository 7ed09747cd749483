foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# EVERY ENABLE FROM THE PORT
# Delay from the port to each pin that scan_en reaches, with the slack of its
# path, for the latest and the earliest arrival.
set out [open $::env(REPORT) w]
set scan_en [get_ports scan_en]
foreach delay {max min} {
  set rows {}
  foreach path [find_timing_paths -from $scan_en -path_delay $delay -group_path_count 1000000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set points [get_property $path points]
    set port_to_pin [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    set pin [get_property $path endpoint]
    lappend rows [list $port_to_pin [get_property $path slack] [get_full_name $pin] \
                    [get_property [get_cells -of_objects $pin] ref_name]]
  }
  if {[llength $rows] == 0} {
    utl::error FLW 980 "no path from scan_en in mode $::env(MODE)"
  }
  set gates [llength [lsearch -all -index 3 -glob $rows ICG*]]
  set by_delay [lsort -real -index 0 $rows]
  set by_slack [lsort -real -index 1 $rows]
  set line [format "scan_en %s %s %s: %d enables (%d on clock gates), port to pin %.1f to %.1f ps, worst slack %.1f ps at %s" \
    $::env(MODE) $::env(CORNER) $delay [llength $rows] $gates [lindex $by_delay 0 0] [lindex $by_delay end 0] \
    [lindex $by_slack 0 1] [lindex $by_slack 0 2]]
  puts $line
  puts $out $line
  foreach row [concat [lrange $by_delay 0 2] [lrange $by_delay end-2 end]] {
    puts $out [format "  %.1f ps, slack %.1f ps, %s (%s)" {*}$row]
  }
}
close $out
