read_db $::env(DB)
write_def $::env(DEF)
if {[info exists ::env(NETLIST)] && $::env(NETLIST) ne ""} {
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
}
