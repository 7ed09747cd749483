# CORNERS
# All three corners are loaded, so that the register that the port budgets
# count from is the one nearest the mean clock arrival at every corner.
define_corners SS TT FF
foreach corner {SS TT FF} {
  foreach lib $::env(LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(DB)
foreach corner {SS TT FF} {
  read_spef -corner $corner $::env(SPEF_$corner)
}

# MODE
set ::clock_tree_built 1
read_sdc $::env(SDC)
write_sdc $::env(OUT)
