# SRAM CLOCK TREE
# The SRAMs get a tree of their own, fed from the root of the register tree
# through a short chain of buffers, so that they are clocked ahead of the
# registers by a set lead. Their inputs need 50 ps of hold at every corner,
# more than a register's clock-to-output and wire give at the fast corner.
# Their reads take 218 ps, so too long a lead breaks the hold of the read
# registers: with no chain it was 170 ps at the slow corner, and 2,561 of them
# missed (runs/r23). Taps on the register tree at the registers' depth needed
# two or three hold buffers an input (runs/r14), and taps higher up put that
# tree out of balance.
set block [ord::get_db_block]
set root_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set pins_of_root {}
foreach entry $::sram_clock_pins {
  lassign $entry iterm root_name
  dict lappend pins_of_root $root_name $iterm
}

set sram_nets {}
set index 0
dict for {root_name iterms} $pins_of_root {
  set root [$block findNet $root_name]
  set anchor ""
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      set anchor [$iterm getInst]
      break
    }
  }
  set feed $root
  for {set stage 0} {$stage < $::env(SRAM_CLOCK_DELAY_STAGES)} {incr stage} {
    set delay [odb::dbInst_create $block $root_master clkbuf_sram_delay_${index}_$stage]
    set delay_net [odb::dbNet_create $block clknet_sram_delay_${index}_$stage]
    $delay_net setSigType CLOCK
    [$delay findITerm A] connect $feed
    [$delay findITerm Y] connect $delay_net
    $delay setLocation {*}[$anchor getLocation]
    $delay setPlacementStatus PLACED
    set feed $delay_net
  }

  set buffer [odb::dbInst_create $block $root_master clkbuf_sram_root_$index]
  set net [odb::dbNet_create $block clknet_sram_root_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  $buffer setLocation {*}[$anchor getLocation]
  $buffer setPlacementStatus PLACED
  puts "SRAM clock pins: [llength $iterms] on [$net getName], beside [$anchor getName]"
  lappend sram_nets [$net getName]
  incr index
}
clock_tree_synthesis {*}$::env(CTS_ARGS) -clk_nets $sram_nets
detailed_placement

# CONSTRAINTS BEHIND THE TREE
# With the tree built, the port budgets count from the mean clock arrival at
# the registers, so the flow constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)

# REPAIR
# Setup at the slow corner and hold at the fast one, with the flow's margins.
estimate_parasitics -placement
report_clock_skew
source $::env(FLOW_ROOT)/flow/hold_classes.tcl
repair_timing_helper
detailed_placement
