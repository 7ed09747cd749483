# PORT BUFFERS
# The repairs of the released flow may remove buffers and inverter pairs. On
# the release 1.7 RTL the clock tree stage's repair took out the inverter
# pair that the global placement's repair had put behind noc_tvalid in place
# of its port buffer, and the port then met logic directly. This level holds
# every buffer and inverter on a port's net, as this step finds them, for the
# rest of the flow and the ECO: none of them is removed, moved or sized.
set port_cells {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] } {
      lappend port_cells [$inst getName]
    }
  }
}
set port_cells [lsort -unique $port_cells]
if { [llength $port_cells] == 0 } {
  error "no buffer or inverter found on a port's net"
}
puts "holding [llength $port_cells] buffers and inverters of the ports"
set_dont_touch [get_cells $port_cells]
source $::env(FLOW_ROOT)/flow/place_repair.tcl
