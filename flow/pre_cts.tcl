# CLOCK WIRES
# Clock nets are routed on M5 and above, whose resistance is far below the
# platform's default estimate for clock wires.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would put the 22 SRAMs on a macro tree of their own,
# clocked well ahead of the registers that they talk to. Their clock pins are
# taken off the clock nets here and join the register tree after it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
    lappend ::sram_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "SRAM clock pins taken off the clock nets: [llength $::sram_clock_pins]"
