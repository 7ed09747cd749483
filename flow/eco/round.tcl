set_thread_count $::env(NUM_CORES)

# DESIGN
define_corners slow fast typical
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
foreach lib $::env(TYPICAL_LIBS) {
  read_liberty -corner typical $lib
}
read_db $::env(START_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)

# NEW KIT
source $::env(KIT_DIR)/set_rc.tcl
set banned_file [open $::env(KIT_DIR)/banned_cells.txt]
set banned [lsearch -all -inline -not [split [read $banned_file] "\n"] {}]
close $banned_file
if {[llength $banned] == 0} {
  utl::error FLW 960 "$::env(KIT_DIR)/banned_cells.txt names no cell"
}
set_dont_use [concat $::env(DONT_USE) $banned]

set block [ord::get_db_block]
set db [ord::get_db]

proc extracted_wires {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
  write_spef $::env(ROUND_SPEF)
  read_spef $::env(ROUND_SPEF)
}

proc slack_line {label} {
  puts [format "eco %s: setup WNS %.1f ps, TNS %.1f ps (slow), hold WNS %.1f ps (slow), %.1f ps (fast)" $label \
    [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max] \
    [sta::worst_slack -corner slow -min] [sta::worst_slack -corner fast -min]]
}

# STATE BEFORE THE ROUND
# Each instance's master and place and each net's pins, so that the cells to
# legalize and the nets to route again are found by comparison at the end.
proc vt_base {master_name} {
  regsub {_(R|L|SL)$} $master_name {} base
  return $base
}
proc instance_state {block} {
  set state {}
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [vt_base [[$inst getMaster] getName]] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}
proc net_state {block} {
  set state {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}

# START AT THE NEW RC
extracted_wires
slack_line "start, extracted"
remove_fillers
set instances_before [instance_state $block]
set nets_before [net_state $block]

global_route -start_incremental

# SLVT FLOPS
# Each banned flop takes its LVT twin in place. The twin must have the same
# size and the same pins at the same places, so that no wire changes.
proc same_footprint {master twin} {
  if {[$master getWidth] != [$twin getWidth] || [$master getHeight] != [$twin getHeight]} {
    return 0
  }
  foreach mterm [$master getMTerms] {
    set other [$twin findMTerm [$mterm getName]]
    if {$other eq "NULL"} {
      return 0
    }
    set box [$mterm getBBox]
    set other_box [$other getBBox]
    foreach side {xMin yMin xMax yMax} {
      if {[$box $side] != [$other_box $side]} {
        return 0
      }
    }
  }
  return 1
}

set swapped 0
set adders {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name ni $banned} continue
  if {[$master findMTerm CON] ne "NULL" && [$master findMTerm SN] ne "NULL"} {
    lappend adders $inst
    continue
  }
  regsub {_SL$} $name {_L} twin_name
  set twin [$db findMaster $twin_name]
  if {$twin_name eq $name || $twin eq "NULL" || $twin_name in $banned || ![same_footprint $master $twin]} {
    utl::error FLW 961 "[$inst getName] ($name) has no allowed twin of the same footprint"
  }
  $inst swapMaster $twin
  incr swapped
}
puts "eco: $swapped flops swapped to their LVT twins"

# ADDERS
# FAx1 gives inverted carry and sum: CON = !maj(A, B, CI), SN = !(A ^ B ^ CI).
# Both are symmetric in the three inputs, so the input with the least setup
# slack becomes the late one, and the group is half = early ^ earliest,
# CON = !(early & earliest | late & half) and SN = !(half ^ late): the late
# input passes one gate to either output. Synthesis often chains the carry
# into A or B, which through an XOR first would put two gates a bit on a
# ripple path. HAxp5 gives CON = !(A & B) and SN = !(A ^ B). The new gates
# keep the threshold of the cell that they replace.
set input_slack {}
foreach inst $adders {
  set name [$inst getName]
  if {[[$inst getMaster] findMTerm CI] eq "NULL"} continue
  foreach pin {A B CI} {
    dict set input_slack $name $pin [get_property [get_pins $name/$pin] slack_max]
  }
}

proc add_gate {block master_name name location orient} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 962 "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

set replaced 0
set added 0
foreach inst $adders {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  regexp {_(R|L|SL)$} $master_name -> vt
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set full [dict exists $nets CI]
  if {$full} {
    set order [lsort -real -index 1 [lmap pin {A B CI} {list $pin [dict get $input_slack $name $pin]}]]
    set nets [dict merge $nets [dict create \
      late [dict get $nets [lindex $order 0 0]] \
      early [dict get $nets [lindex $order 1 0]] \
      earliest [dict get $nets [lindex $order 2 0]]]]
  }
  odb::dbInst_destroy $inst

  set x [lindex $location 0]
  set y [lindex $location 1]
  set carry [dict get $nets CON]
  set sum [dict get $nets SN]
  if {$full} {
    set half [odb::dbNet_create $block ${name}_half]
    set gate [add_gate $block XOR2x1_ASAP7_75t_$vt ${name}_xor [list $x $y] $orient]
    [$gate findITerm A] connect [dict get $nets earliest]
    [$gate findITerm B] connect [dict get $nets early]
    [$gate findITerm Y] connect $half
    incr added
    set x [expr {$x + [[$gate getMaster] getWidth]}]
    if {$carry ne "NULL"} {
      set gate [add_gate $block AOI22x1_ASAP7_75t_$vt ${name}_carry [list $x $y] $orient]
      [$gate findITerm A1] connect [dict get $nets earliest]
      [$gate findITerm A2] connect [dict get $nets early]
      [$gate findITerm B1] connect [dict get $nets late]
      [$gate findITerm B2] connect $half
      [$gate findITerm Y] connect $carry
      incr added
      set x [expr {$x + [[$gate getMaster] getWidth]}]
    }
    if {$sum ne "NULL"} {
      set gate [add_gate $block XNOR2x1_ASAP7_75t_$vt ${name}_sum [list $x $y] $orient]
      [$gate findITerm A] connect $half
      [$gate findITerm B] connect [dict get $nets late]
      [$gate findITerm Y] connect $sum
      incr added
    }
  } else {
    if {$carry ne "NULL"} {
      set gate [add_gate $block NAND2x1_ASAP7_75t_$vt ${name}_carry [list $x $y] $orient]
      [$gate findITerm A] connect [dict get $nets A]
      [$gate findITerm B] connect [dict get $nets B]
      [$gate findITerm Y] connect $carry
      incr added
      set x [expr {$x + [[$gate getMaster] getWidth]}]
    }
    if {$sum ne "NULL"} {
      set gate [add_gate $block XNOR2x1_ASAP7_75t_$vt ${name}_sum [list $x $y] $orient]
      [$gate findITerm A] connect [dict get $nets A]
      [$gate findITerm B] connect [dict get $nets B]
      [$gate findITerm Y] connect $sum
      incr added
    }
  }
  incr replaced
}
global_connect
puts "eco: $replaced adders replaced by $added gates"

# LEGALIZATION
# Only cells that are new, resized or moved since the round began may move:
# the others are locked around the legalizer and the repair, and placed again
# after them.
proc changed_instances {block before} {
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      lappend changed $inst
      continue
    }
    set state [list [vt_base [[$inst getMaster] getName]] {*}[$inst getLocation] [$inst getOrient]]
    if {$state ne [dict get $before $name]} {
      lappend changed $inst
    }
  }
  return $changed
}
proc with_others_locked {block before command} {
  set movable {}
  foreach inst [changed_instances $block $before] {
    dict set movable [$inst getName] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  uplevel 1 $command
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  return [list [dict size $movable] [llength $locked]]
}
proc legalize {block before} {
  lassign [with_others_locked $block $before detailed_placement] moved held
  puts "eco: legalized $moved cells, $held held in place"
}
legalize $block $instances_before
global_route -end_incremental

# REPAIR
# Slew and load limits first, then setup at the slow corner with the flow's
# margin and hold at the fast one with the ECO's own. A round with kit edits
# times its new nets by global-route estimates, and a later round keeps the
# extracted wires, on which the margins hold as the sign-off sees them. Setup repair only sizes,
# buffers and swaps Vt, so no logic cone is rebuilt.
set estimated [expr {$swapped + $replaced > 0}]
if {$estimated} {
  estimate_parasitics -global_routing
  slack_line "after the kit edits"
}
with_others_locked $block $instances_before repair_design

# CLOCK PINS
# A clock pin whose slew at the typical corner passes the limit gets a
# buffer of its own in front of it. The slow corner's slew, always the
# larger, picks the few pins worth the typical corner's report.
set clock_buffers 0
foreach pin [get_pins -hierarchical {*/CLK */clk */wclk */rclk}] {
  if {[get_property $pin slew_max] <= $::env(CLOCK_SLEW_LIMIT)} continue
  with_output_to_variable slews {report_slews -corner typical -digits 1 $pin}
  set typical_slew [tcl::mathfunc::max {*}[regexp -all -inline {[0-9]+\.[0-9]+} $slews]]
  if {$typical_slew <= $::env(CLOCK_SLEW_LIMIT)} continue
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_SL -load_pins $pin -buffer_name clkbuf_eco -net_name clknet_eco
  puts "eco: clock pin [get_full_name $pin] at $typical_slew ps (typical) gets a buffer"
  incr clock_buffers
}
# HOLD PINS
# A pin that the sign-off found short of hold, by less than the timer's
# spread between the round and the sign-off, gets a buffer of its own.
set hold_buffers 0
foreach name $::env(HOLD_PINS) {
  set pins [get_pins $name]
  if {[llength $pins] != 1} {
    utl::error FLW 966 "hold pin $name matches [llength $pins] pins"
  }
  insert_buffer -buffer_cell $::env(HOLD_BUFFER) -load_pins $pins -buffer_name hold_eco -net_name hold_eco_net
  puts "eco: hold pin [get_full_name $pins] gets a buffer"
  incr hold_buffers
}
if {$estimated} {
  estimate_parasitics -global_routing
}
with_others_locked $block $instances_before {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 \
    -sequence "unbuffer,sizeup,swap,buffer,vt_swap" -verbose
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
}

global_route -start_incremental
legalize $block $instances_before

# NETS TO ROUTE AGAIN
# Every net whose pins changed, and every net on a cell that moved or took
# another footprint, loses its wires; Vt swaps keep theirs.
set touched {}
foreach inst [changed_instances $block $instances_before] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
dict for {name pins} [net_state $block] {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set touched $name 1
  }
}
set destroyed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco: [dict size $touched] nets to route again, $destroyed of them still wired"
global_route -end_incremental
if {$estimated} {
  estimate_parasitics -global_routing
}
slack_line "after repair"

# DETAILED ROUTE
detailed_route -output_drc $::env(ROUTE_DRC) -droute_end_iter 64 -verbose 1
check_antennas

# FILL
filler_placement $::env(FILL_CELLS)
global_connect

# CHECKS
check_placement
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
    }
  }
}
if {$loose} {
  utl::error FLW 963 "$loose supply pins are on no net"
}
set left 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $banned} {
    incr left
  }
}
puts "eco: banned cells left $left"
if {$left} {
  utl::error FLW 964 "$left banned cells are left"
}

set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {100.0 * $slvt / $cells}]
puts [format "eco: SLVT %d of %d cells, %.1f%%" $slvt $cells $share]
if {$share > $::env(SLVT_LIMIT)} {
  utl::error FLW 965 "SLVT share above $::env(SLVT_LIMIT)%"
}

extracted_wires
slack_line "after the route, extracted"

write_db $::env(OUT_DB)
