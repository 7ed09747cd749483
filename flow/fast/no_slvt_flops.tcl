# SLVT FLOPS
# The threshold swaps of timing repair still pick SLVT flops, which the updated
# kit bans. Each goes back to its LVT twin, whose footprint is the same.
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^((DFF|SDF)\w+_ASAP7_75t_)SL$} $name -> stem]} {
    $inst swapMaster [[ord::get_db] findMaster ${stem}L]
    incr swapped
  }
}
utl::info FLW 934 "SLVT flops: $swapped swapped to LVT"
