set_thread_count $::env(NUM_CORES)

# DESIGN
read_db $::env(START_DB)
set block [ord::get_db_block]

set touched {}
set used {}

# Spares and the tie nets are do-not-touch so that no repair step takes them.
# A used spare is released before its pins move.
proc wire_pin {instance pin net_name} {
  global block touched used
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} {
    utl::error FLW 970 "no instance $instance"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 971 "$instance has no pin $pin"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
  }
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched $net_name 1
  if {[string match spare_* $instance]} {
    dict set used $instance 1
  }
}

# SPARES
# Each gate takes the nearest free spare of its function to the cells that it
# joins, the gates on the slowest path first. An OAI22 with its inputs paired
# serves as a NAND2 where a cluster's two NAND2 are taken.

# LOST PACKET
# ahead = expected_valid & bit 15 of (expected - header_seq). The subtractor
# keeps that bit only as the XOR of its last two terms, beside the expected
# number's registers 93 um below the error registers, so the XNOR and the NOR
# sit there and an INVx2 drives the one net that climbs to them.
wire_pin spare_20_xnor0 A _056550_                ;# borrow into bit 15
wire_pin spare_20_xnor0 B _037738_                ;# expected[15] against header_seq[15]
wire_pin spare_20_xnor0 Y eco_seq_not_ahead       ;# !bit 15
wire_pin spare_20_nor0 A eco_seq_not_ahead
wire_pin spare_20_nor0 B _020356_                 ;# QN of expected_valid
wire_pin spare_20_nor0 Y eco_ahead
wire_pin spare_20_inv0 A eco_ahead
wire_pin spare_20_inv0 Y eco_ahead_n

# NEW ERROR AT THE DECISION
# _064193_ is !(rst_n & decide_apply), the last net of the decision path
# before its inverter, taken there because it comes earlier.
wire_pin spare_18_nor0 A eco_ahead_n
wire_pin spare_18_nor0 B _064193_
wire_pin spare_18_nor0 Y eco_lost_packet

# PACKET ERROR
# D = old D | lost packet, as NOR2 and INVx2 so that the stronger cell drives
# the wire back to the register.
wire_pin spare_18_nor1 A _069921_                 ;# old D of packet_error
wire_pin spare_18_nor1 B eco_lost_packet
wire_pin spare_18_nor1 Y eco_packet_error_n
wire_pin spare_18_inv0 A eco_packet_error_n
wire_pin spare_18_inv0 Y eco_packet_error_d
wire_pin {u_decoder.packet_error$_DFFE_PP_} D eco_packet_error_d

# WRITE PAST THE END
# beat_take & (sink == BANK & write_word[16:10] != 0 | sink == PARAM & write_word[16:8] != 0)
# = beat_take & sink[1] & !sink[2] & (write_word[16:10] != 0 | sink[0] & (write_word[9] | write_word[8]))
# The OAI22 with its inputs paired serves as the cluster's third NAND2.
wire_pin spare_17_oai0 A1 _010321_                ;# QN of write_word[8]
wire_pin spare_17_oai0 A2 _010321_
wire_pin spare_17_oai0 B1 _010322_                ;# QN of write_word[9]
wire_pin spare_17_oai0 B2 _010322_
wire_pin spare_17_oai0 Y eco_word_bits_98
wire_pin spare_17_ao0 A1 _036502_                 ;# sink[0]
wire_pin spare_17_ao0 A2 eco_word_bits_98
wire_pin spare_17_ao0 B1 _054556_                 ;# write_word[16:10] != 0
wire_pin spare_17_ao0 B2 _054556_
wire_pin spare_17_ao0 Y eco_word_past_end
wire_pin spare_17_nand1 A _069860_                ;# beat_take of a bank or store sink
wire_pin spare_17_nand1 B _055916_                ;# rst_n & noc_rst_n
wire_pin spare_17_nand1 Y eco_take_n
wire_pin spare_17_nand0 A _036503_                ;# sink[1]
wire_pin spare_17_nand0 B _019499_                ;# QN of sink[2]
wire_pin spare_17_nand0 Y eco_write_sink_n
wire_pin spare_17_nor0 A eco_take_n
wire_pin spare_17_nor0 B eco_write_sink_n
wire_pin spare_17_nor0 Y eco_write_take

# STATUS ERROR
# The register's D is enable & set-or-clear value | !enable & status_error,
# one AO32 (_113793_) behind the decision path. Either new error implies
# rst_n and a step other than CHECK, in which the AO32 already gives 1 with
# the enable high, so the new errors join the enable: enable | new error =
# NAND2(!enable, !new error). The AO32's inverted enable (_069929_) stays.
wire_pin spare_18_aoi0 A1 eco_lost_packet
wire_pin spare_18_aoi0 A2 eco_lost_packet
wire_pin spare_18_aoi0 B1 eco_write_take
wire_pin spare_18_aoi0 B2 eco_word_past_end
wire_pin spare_18_aoi0 Y eco_new_error_n
wire_pin spare_18_nand1 A _069929_                ;# !enable, from its inverter _113792_
wire_pin spare_18_nand1 B eco_new_error_n
wire_pin spare_18_nand1 Y eco_status_enable
wire_pin _113793_ A2 eco_status_enable            ;# was the enable, _069928_

# NETS TO ROUTE AGAIN
# Touched nets lose their wires here and are routed in a session of their own,
# in which every other net is held.
set destroyed 0
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "metal eco: [dict size $used] spares used, [dict size $touched] nets to route, $destroyed of them wired before"

foreach net [$block getNets] {
  if {[string match spare_*_low [$net getName]]} {
    $net setDoNotTouch 1
  }
}

set list [open $::env(USED_SPARES) w]
puts $list [join [lsort [dict keys $used]] "\n"]
close $list
set list [open $::env(TOUCHED_NETS) w]
puts $list [join [lsort [dict keys $touched]] "\n"]
close $list
write_def $::env(OUT_DEF)
