foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DB)
read_spef $::env(SPEF)
read_sdc $::env(SDC)
write_timing_model -library_name $::env(LIBRARY) -cell_name $::env(DESIGN) $::env(LIB)
