# PORT BUFFERS
# The setup repair of the released flow may remove buffers, and on the
# release 1.7 RTL it took out the buffer that the resize step had put behind
# noc_tvalid, which then met logic directly. This level keeps the buffers of
# the ports through that repair: they are held while it runs and released
# after it, so later steps may still size them.
set port_buffers [get_cells -quiet {input* output*}]
if { [llength $port_buffers] == 0 } {
  error "no port buffer (input*, output*) found before the setup repair"
}
puts "holding [llength $port_buffers] port buffers through the setup repair"
set_dont_touch $port_buffers
source $::env(FLOW_ROOT)/flow/place_repair.tcl
unset_dont_touch $port_buffers
