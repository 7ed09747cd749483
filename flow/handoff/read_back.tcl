foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

puts "reading $::env(SDC)"
read_sdc $::env(SDC)
puts "clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]"
