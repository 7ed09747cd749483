read_db $::env(DB)

# LEGALITY
# Cells and macros on their sites and rows, no overlaps.
check_placement -verbose

# SUPPLIES
# Every shape of each supply net joins its pins on M9, macros and taps included.
foreach net {VDD VSS} {
  check_power_grid -net $net
}
# Every supply pin of every instance is on its net, new buffers too.
set loose {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend loose [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $loose]} {
  utl::error FLW 941 "[llength $loose] supply pins are on no net, such as [lrange $loose 0 2]"
}
puts "verify: placement legal, supplies connected"
