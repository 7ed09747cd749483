# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views are typical only, so their own delays get 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 8 [get_ports noc_tready]

# ACTIVATION STREAMS (core_clk)
set act_inputs [get_ports {act_in_tdata* act_in_tvalid act_in_tlast act_out_tready}]
set act_outputs [get_ports {act_in_tready act_out_tdata* act_out_tvalid act_out_tlast}]
set core_side [at_mean_arrival core_clk]
set_input_delay {*}$core_side -max $act_input_delay $act_inputs
set_input_delay {*}$core_side -min 0 $act_inputs
set_output_delay {*}$core_side -max $act_output_delay $act_outputs
set_output_delay {*}$core_side -min 0 $act_outputs

# NOC STREAM (noc_clk)
set noc_inputs [get_ports {noc_tdata* noc_tvalid noc_tlast}]
set noc_side [at_mean_arrival noc_clk]
set_input_delay {*}$noc_side -max $noc_input_delay $noc_inputs
set_input_delay {*}$noc_side -min 0 $noc_inputs
set_output_delay {*}$noc_side -max $noc_output_delay [get_ports noc_tready]
set_output_delay {*}$noc_side -min 0 [get_ports noc_tready]

# SCAN AND STATUS (core_clk, half the period)
set test_inputs [get_ports {scan_in* scan_en scan_mode}]
set test_outputs [get_ports {scan_out* status_error}]
set_input_delay {*}$core_side -max [expr {$core_period / 2}] $test_inputs
set_input_delay {*}$core_side -min 0 $test_inputs
set_output_delay {*}$core_side -max [expr {$core_period / 2}] $test_outputs
set_output_delay {*}$core_side -min 0 $test_outputs

# RESETS
if {$mode in {func flow}} {
  # Both resets assert asynchronously, through the synchronizers' set and
  # reset pins and on to the handshake outputs, and are released through the
  # synchronizers: one core period of the grade bounds every path from them.
  set_max_delay $grade_period -ignore_clock_latency -from [get_ports {core_rst_n noc_rst_n}]
  # Asynchronous inputs have no hold relation to either clock.
  set_false_path -hold -from [get_ports {core_rst_n noc_rst_n}]
} else {
  set_input_delay {*}$core_side -max [expr {$core_period / 2}] [get_ports core_rst_n]
  set_input_delay {*}$core_side -min 0 [get_ports core_rst_n]
  set_input_delay {*}$noc_side -max [expr {$noc_period / 2}] [get_ports noc_rst_n]
  set_input_delay {*}$noc_side -min 0 [get_ports noc_rst_n]
}

# NOC FIFO CROSSING
set fifo_words [get_cells u_fifo.g_entry*.word*]
# The storage words are written on noc_clk and read on core_clk only after
# the Gray write pointer that covers them has passed its synchronizer, so one
# core period bounds their paths.
set_max_delay $grade_period -ignore_clock_latency -from $fifo_words -to [get_clocks core_clk]
# A word is stable while it is read, so hold does not apply.
set_false_path -hold -from $fifo_words -to [get_clocks core_clk]

set write_pointer [get_cells u_fifo.wr_gray*]
set write_pointer_sync [get_cells u_fifo.u_wr_gray_sync.stage1*]
# Gray write pointer into its synchronizer on core_clk: one bit changes at a
# time, and one core period bounds the skew between the bits.
set_max_delay $grade_period -ignore_clock_latency -from $write_pointer -to $write_pointer_sync
# A synchronizer input has no hold relation to the capturing clock.
set_false_path -hold -from $write_pointer -to $write_pointer_sync

set read_pointer [get_cells u_fifo.rd_gray*]
set read_pointer_sync [get_cells u_fifo.u_rd_gray_sync.stage1*]
# Gray read pointer into its synchronizer on noc_clk, bounded as above.
set_max_delay $grade_period -ignore_clock_latency -from $read_pointer -to $read_pointer_sync
# A synchronizer input has no hold relation to the capturing clock.
set_false_path -hold -from $read_pointer -to $read_pointer_sync

set flush [get_cells u_fifo.flushing*]
set flush_sync [get_cells u_fifo.u_flush_sync.stage1*]
# The read side's flush flag into its synchronizer on noc_clk: one bit.
set_max_delay $grade_period -ignore_clock_latency -from $flush -to $flush_sync
# A synchronizer input has no hold relation to the capturing clock.
set_false_path -hold -from $flush -to $flush_sync

# SCAN LOCKUPS
# The chains are stitched after global placement, so the latches exist only
# from then on.
set lockups [get_pins -quiet scan_lockup_*/Q]
if {$mode ne "scan_shift" && [llength $lockups]} {
  # A lockup latch joins a noc_clk flop to a core_clk flop or the other way
  # round. It passes data only while shifting, where scan_shift times it with
  # both clocks from the shift clock; with asynchronous clocks it is bounded
  # like a crossing.
  set_max_delay $grade_period -ignore_clock_latency -through $lockups
  # No hold relation between the asynchronous clocks (see above).
  set_false_path -hold -through $lockups
}
