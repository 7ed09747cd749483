# SCAN CHAINS
# 32 chains stitched by location after global placement. The core_clk flops
# are cut into 32 strips from west to east, one chain each; a chain runs south
# down the west half of its strip and north up the east half, so it starts
# and ends near its own pins on the north edge. The noc_clk flops, which lie
# in the west, go into the middle of the westernmost chains, with a lockup
# latch wherever a chain changes clock. No chain starts or ends on a
# synchronizer's first stage. Chain lengths differ by one flop at most.
set block [ord::get_db_block]
set db [ord::get_db]
set chains [llength [lsearch -all [lmap bterm [$block getBTerms] { $bterm getName }] scan_in*]]

# Driver of a net: the instance terminal that drives it, or the port.
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Clock port behind a clock pin, through buffers, inverters and clock gates.
proc clock_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set from [driver $net]
    if {$from eq ""} { return "" }
    set inst [$from getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Flop whose data comes from a flop of another clock or from a reset port,
# through buffers and inverters only: the first stage of a synchronizer.
proc first_stage {flop clock} {
  set net [[$flop findITerm D] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] in {core_rst_n noc_rst_n}}]
    }
    set from [driver $net]
    if {$from eq ""} { return 0 }
    set inst [$from getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDFH|DFF)} $master]} {
      return [expr {[clock_of [[$inst findITerm CLK] getNet]] ne $clock}]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} { return 0 }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

# FLOPS BY CLOCK
set core_flops {}
set noc_flops {}
set synchronizers {}
set clock_of_flop {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_of [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  set entry [list $x $y $inst]
  dict set clock_of_flop $inst $clock
  switch $clock {
    core_clk { lappend core_flops $entry }
    noc_clk  { lappend noc_flops $entry }
    default  { utl::error FLW 931 "scan: [$inst getName] has no clock from a port" }
  }
  if {[first_stage $inst $clock]} { dict set synchronizers $inst 1 }
}
set total [expr {[llength $core_flops] + [llength $noc_flops]}]
utl::info FLW 931 "scan: [llength $core_flops] core_clk and [llength $noc_flops] noc_clk flops,\
  [dict size $synchronizers] synchronizer first stages"

# CHAIN LENGTHS
# Each chain keeps at least four core_clk flops, two at each end.
set base [expr {$total / $chains}]
set longer [expr {$total % $chains}]
set noc_left [llength $noc_flops]
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$base + ($chain < $longer)}]
  set noc_count [expr {min($noc_left, $length - 4)}]
  set noc_left [expr {$noc_left - $noc_count}]
  lappend noc_counts $noc_count
  lappend core_counts [expr {$length - $noc_count}]
}
if {$noc_left > 0} { utl::error FLW 932 "scan: $noc_left noc_clk flops left over" }

# ORDER
proc by_y {entries order} { lsort -real -$order -index 1 $entries }
set core_flops [lsort -real -index 0 $core_flops]
set noc_flops [lsort -real -index 0 $noc_flops]
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set count [lindex $core_counts $chain]
  set strip [lrange $core_flops 0 [expr {$count - 1}]]
  set core_flops [lrange $core_flops $count end]
  set half [expr {$count / 2}]
  set down [by_y [lrange $strip 0 [expr {$half - 1}]] decreasing]
  set up [by_y [lrange $strip $half end] increasing]
  set count [lindex $noc_counts $chain]
  set middle [by_y [lrange $noc_flops 0 [expr {$count - 1}]] increasing]
  set noc_flops [lrange $noc_flops $count end]
  set order [lmap entry [concat $down $middle $up] { lindex $entry 2 }]
  # A synchronizer's first stage must feed its second stage and nothing
  # else: it may neither end a chain, where the scan output buffer would read
  # it, nor stand before a lockup latch. Such a flop changes places with the
  # nearest flop inward of the same clock that is no first stage. Chains do
  # not start on one either.
  set last [expr {[llength $order] - 1}]
  set ends [list 0 1 $last -1]
  for {set at 0} {$at < $last} {incr at} {
    set here [dict get $clock_of_flop [lindex $order $at]]
    set next [dict get $clock_of_flop [lindex $order [expr {$at + 1}]]]
    if {$here ne $next} { lappend ends $at -1 }
  }
  foreach {end inward} $ends {
    set clock [dict get $clock_of_flop [lindex $order $end]]
    set other $end
    while {[dict exists $synchronizers [lindex $order $other]]
           || [dict get $clock_of_flop [lindex $order $other]] ne $clock} {
      incr other $inward
    }
    set swap [list [lindex $order $other] [lindex $order $end]]
    set order [lreplace $order $end $end [lindex $swap 0]]
    set order [lreplace $order $other $other [lindex $swap 1]]
  }
  lappend orders $order
}

# STITCHING
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

proc new_cell {master name near} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation {*}[$near getLocation]
  $inst setPlacementStatus PLACED
  return $inst
}
proc new_net {name} { odb::dbNet_create [ord::get_db_block] $name }

# Output net of a flop; a flop whose output nothing reads gets one.
proc output_net {flop} {
  set pin [$flop findITerm QN]
  if {[$pin getNet] eq "NULL"} { $pin connect [new_net "[$flop getName]_scan_out"] }
  return [$pin getNet]
}

# Removes what drove a scan output before stitching (its tie cell or port
# buffer), once nothing else reads it.
proc remove_unread {net} {
  if {[llength [$net getBTerms]] > 0} return
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} return
  }
  set from [driver $net]
  odb::dbNet_destroy $net
  if {$from eq ""} return
  set inst [$from getInst]
  set inputs [lmap iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { $iterm getNet } else continue
  }]
  odb::dbInst_destroy $inst
  foreach input $inputs { remove_unread $input }
}

set lockups 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {[$port getNet] eq "NULL"} { $port connect [new_net "scan_in\[$chain\]"] }
  set net [$port getNet]
  set previous ""
  set previous_clock core_clk
  set link 0
  foreach flop [lindex $orders $chain] {
    set clock [clock_of [[$flop findITerm CLK] getNet]]
    if {$previous ne "" && $clock ne $previous_clock} {
      # The latch is open while the launching clock is low, so the next flop
      # captures half a cycle after the launch, whatever its own clock.
      set latch [new_cell $lockup_master "scan_lockup_${chain}_$link" $previous]
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $net
      set net [new_net "scan_lockup_${chain}_${link}_q"]
      [$latch findITerm Q] connect $net
      incr lockups
      incr link
    }
    [$flop findITerm SI] connect $net
    set net [output_net $flop]
    set previous $flop
    set previous_clock $clock
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  if {$old ne "NULL"} {
    $port disconnect
    remove_unread $old
  }
  set buffer [new_cell $buffer_master "scan_out_buffer_$chain" $previous]
  [$buffer findITerm A] connect $net
  set net [new_net "scan_out_$chain"]
  [$buffer findITerm Y] connect $net
  $port connect $net
}
global_connect
utl::info FLW 933 "scan: $chains chains of $base to [expr {$base + ($longer > 0)}] flops, $lockups lockup latches"
