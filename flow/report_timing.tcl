# DESIGN
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DB)
set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
read_sdc $::env(SDC)
source $::env(SET_RC)
estimate_parasitics -placement

set out $::env(REPORT)
# Every endpoint, for the path classes (flow/fast/path_classes.py).
report_checks -path_delay max -group_path_count 200000 -format end > $out.ends
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $out
report_checks -path_delay min -group_path_count 5 -digits 1 >> $out
check_setup -verbose >> $out
set wns [worst_slack -max]
set tns [total_negative_slack -max]
set hold [worst_slack -min]
puts [format "timing %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
  $::env(MODE) $wns $tns $hold]
set summary [open $out.summary w]
puts $summary [format "%s %.1f %.1f %.1f" $::env(MODE) $wns $tns $hold]
close $summary
