set out $::env(SYNTH_DIR)
file mkdir $out

set_thread_count $::env(NUM_CORES)

# LIBRARIES
# Standard cells come first because the first file sets the time unit (ps).
read_liberty -dont_use $::env(DONT_USE_CELLS) {*}$::env(SYNTH_LIB_FILES)
foreach lef $::env(SYNTH_LEF_FILES) {
  read_lef $lef
}
flow_source $::env(PLATFORM_DIR)/setRC.tcl

# Figures of the layout that synthesis aims at, beyond the constraints.
if {$::env(SYNTH_FIGURES) ne ""} {
  set_layout_estimate -figures $::env(SYNTH_FIGURES)
}

set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_port_buffer BUFx2_ASAP7_75t_R

# DESIGN
read_rtl -top $::env(DESIGN_NAME) -ignore_assertions {*}$::env(RTL_FILES)
set_flatten_separator .

# REGISTERS
# Every register of the RTL keeps its name and polarity, so the equivalence and
# RTL checks can pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -off

# CONSTRAINTS
# A grade's constraints source the shared ones in constraints/.
read_sdc -read_dir [file dirname $::env(SDC_FILE)] -read_dir [file normalize constraints] -read_dir /opt/signoff \
  $::env(SDC_FILE)

# BUILD
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages
report_results
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 -format end > $out/paths_end.txt
report_checks -path_count 5 > $out/paths.txt

write_netlist $out/$::env(DESIGN_NAME).v
