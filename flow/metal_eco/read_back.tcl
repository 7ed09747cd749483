foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF)
write_db $::env(OUT_DB)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
