# POWER AND DROP BEFORE ROUTING
# A power run of a placed database at the typical corner, with the wires'
# parasitics estimated from the placement on the RC of the layout's kit, and
# without vectors: every net toggles ACTIVITY times a clock period, the clocks
# twice. It writes the power of each instance for the grid's target
# (grid_target.py), then the static drop of each rail fed at the chip's bumps
# (one source file a net), for grids compared at placement. The macros' own
# power is what their Liberty gives at that activity; the stated power that
# sign-off adds joins theirs in the drop analysis, and grid_target.py counts it.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DB)
# After the tree the clocks propagate through it.
set ::clock_tree_built [expr {$::env(STAGE) ne "3_place"}]
read_sdc $::env(SDC)
source $::env(SET_RC)
# M8 and M9 have no resistance in the platform.
source $::env(FLOW_ROOT)/flow/pre_final_report.tcl
estimate_parasitics -placement

set_power_activity -global -activity $::env(ACTIVITY)
set_power_activity -input -activity $::env(ACTIVITY)
report_power > $::env(OUT)/power.rpt
report_power -instances [get_cells *] -format json > $::env(OUT)/instances.json

# The macros' stated power comes on top of their Liberty power, as sign-off
# counts it: STATED_MW lists master=mW pairs.
set powers {}
set file [open $::env(OUT)/instances.json]
foreach {all name total} [regexp -all -inline {"name": "([^"]*)",[^\}]*"total": ([-0-9.e+]+)} [read $file]] {
  dict set powers [string map {\\ {}} $name] $total
}
close $file
set stated {}
foreach pair $::env(STATED_MW) {
  lassign [split $pair =] master mw
  dict set stated $master $mw
}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $stated $master]} continue
  set name [string map {\\ {}} [$inst getName]]
  set watts [expr {[dict get $powers $name] + [dict get $stated $master] / 1000.0}]
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
}

foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $::env(OUT)/$net.vsrc -voltage_file $::env(OUT)/$net.voltage.csv \
    > $::env(OUT)/$net.drop.rpt
}
puts "grid power: $::env(OUT)"
