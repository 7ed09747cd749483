# HANDSHAKE GATES
# Each handshake output is its register ANDed with the synchronized reset,
# whose multiplexer also passes the reset port in scan mode. Left to the
# placer, these gates sit among the loads of the reset tree, up to 100 um from
# the pins, and noc_rst_n to noc_tready then missed its 300 ps. The AND and the
# multiplexer go to the output pin here, ahead of repair and legalization.
set block [ord::get_db_block]
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}
set moved {}
foreach port {noc_tready act_in_tready act_out_tvalid} {
  set bterm [$block findBTerm $port]
  lassign [$bterm getFirstPinLocation] found x y
  set gate [driver_of [$bterm getNet]]
  if {$gate eq "" || [[$gate getMaster] isSequential]} continue
  set cone [list $gate]
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
    set driver [driver_of $net]
    if {$driver ne "" && ![[$driver getMaster] isSequential] && $driver ni $moved \
        && [llength [$driver getITerms]] > 2} {
      lappend cone $driver
    }
  }
  foreach inst $cone {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend moved $inst
  }
}
utl::info FLW 952 "handshake gates moved to their pins: [llength $moved]"
