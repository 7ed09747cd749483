# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into 32 chains after placement"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "lockup latches where a scan chain passes from one clock to the other"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.wr_gray", "u_fifo.rd_gray", "u_fifo.flushing"]
reason = "Gray-coded FIFO pointers and the read side's flush flag, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_entry[*].word"]
reason = "FIFO words written on noc_clk are read on core_clk only behind the synchronized write pointer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_rst.u_stage1", "u_core_rst.u_stage2"]
reason = "the core reset asserts asynchronously and is released on core_clk by its synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["noc_rst_n"]
to = ["u_noc_rst.u_stage1", "u_noc_rst.u_stage2"]
reason = "the NoC reset asserts asynchronously and is released on noc_clk by its synchronizer"

[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["core_rst_n", "noc_rst_n"]
to = ["u_core_rst_noc.u_sync.stage1", "u_noc_rst_core.u_sync.stage1"]
reason = "each reset reaches the other clock domain through a two-flop synchronizer on both edges"

# Each reset synchronizer asserts its output at once, between clock edges, so
# every register below can be caught in its setup window at the edge where its
# domain's reset asserts. Each entry says why that changes nothing after the reset.
[[crossing]]
scheme = "other"
modes = ["func"]
from = ["core_rst_n", "noc_rst_n"]
to = [
  "u_decoder.cfg", "u_decoder.check_count", "u_decoder.checked", "u_decoder.dw_words",
  "u_decoder.ended", "u_decoder.exp_groups", "u_decoder.expected", "u_decoder.expected_valid",
  "u_decoder.fill", "u_decoder.head_slot", "u_decoder.hout", "u_decoder.in_words",
  "u_decoder.late_done", "u_decoder.layer", "u_decoder.layer_go", "u_decoder.layer_reject",
  "u_decoder.left", "u_decoder.out_groups", "u_decoder.packet_error", "u_decoder.queue_count",
  "u_decoder.se_abort", "u_decoder.se_abort_fc1", "u_decoder.se_packet", "u_decoder.se_wanted",
  "u_decoder.sink", "u_decoder.sq_groups", "u_decoder.stage_end", "u_decoder.stage_mark",
  "u_decoder.stage_open_q", "u_decoder.started", "u_decoder.status_error", "u_decoder.step",
  "u_decoder.tail_slot", "u_decoder.taken", "u_decoder.wout",
  "u_sequencer.*", "u_depthwise.*", "u_lbuf.held_q", "u_ingress.*",
  "u_pointwise.exp_q", "u_pointwise.fc1_q", "u_pointwise.fc2_q", "u_pointwise.proj_q",
  "u_pointwise.reject_q", "u_pointwise.se_drain_ok", "u_pointwise.settle_q",
  "u_pointwise.u_act_source.*", "u_pointwise.u_array.*", "u_pointwise.u_gate_writer.*",
  "u_pointwise.u_lb_writer.*", "u_pointwise.u_requantizer.*", "u_pointwise.u_squeeze.*",
  "u_pointwise.u_issue.addr_q", "u_pointwise.u_issue.delay_valid_q",
  "u_pointwise.u_issue.group_last_q", "u_pointwise.u_issue.group_q",
  "u_pointwise.u_issue.group_staged_q", "u_pointwise.u_issue.hold_q",
  "u_pointwise.u_issue.pixel_first_q", "u_pointwise.u_issue.pixel_slot",
  "u_pointwise.u_issue.se_channels_q", "u_pointwise.u_issue.se_state_q",
  "u_pointwise.u_issue.stage_done_q", "u_pointwise.u_issue.step_last_q",
  "u_pointwise.u_issue.step_q", "u_pointwise.u_issue.strip_start",
  "u_pointwise.u_issue.u_issue_walk.*", "u_pointwise.u_issue.wb_rd_en",
  "u_pointwise.u_packer.act_out_tlast", "u_pointwise.u_packer.act_out_tvalid_q",
  "u_pointwise.u_packer.channel_q", "u_pointwise.u_packer.held_q",
  "u_pointwise.u_packer.owed_q", "u_pointwise.u_packer.pixel_q",
  "u_pointwise.u_packer.proj_done", "u_pointwise.u_packer.reject_beat_q",
  "u_pointwise.u_packer.reject_col_q", "u_pointwise.u_packer.reject_done",
  "u_pointwise.u_packer.reject_on_q", "u_pointwise.u_packer.reject_row_q",
  "u_pointwise.u_packer.reject_sent_q",
  "u_pointwise.u_params.blocked_q", "u_pointwise.u_params.channels_available",
  "u_pointwise.u_params.committed_q", "u_pointwise.u_params.count_q",
  "u_pointwise.u_params.head_sub_q", "u_pointwise.u_params.prd_en",
  "u_pointwise.u_params.read_q", "u_pointwise.u_params.reserved_q",
  "u_pointwise.u_params.return_valid_q", "u_pointwise.u_params.stage_left_q",
  "u_pointwise.u_params.word_q", "u_pointwise.u_params.write_q",
  "u_pointwise.u_pixel_buffer.act_in_tready_q", "u_pointwise.u_pixel_buffer.beats_q",
  "u_pointwise.u_pixel_buffer.claim_q", "u_pointwise.u_pixel_buffer.fill_beat_q",
  "u_pointwise.u_pixel_buffer.fill_slot_q", "u_pointwise.u_pixel_buffer.reject_in_done",
  "u_pointwise.u_pixel_buffer.reject_left_q", "u_pointwise.u_pixel_buffer.reject_on_q",
  "u_pointwise.u_pixel_buffer.residual_slot_q", "u_pointwise.u_pixel_buffer.slot_busy",
  "u_pointwise.u_pixel_buffer.u_fill_walk.*"
]
reason = "each register has a synchronous reset on that reset (the issue logic's address and last flags load their start values instead), and the reset lasts at least four cycles, so a register caught at the assertion edge is cleared at the next edge"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_fifo.rd_bin", "u_fifo.rd_gray"]
reason = "the read pointers return to 0 only with both resets, but while either read-side reset is low they are loaded from the synchronized Gray write pointer at every core_clk edge, so a pointer split at the assertion edge is overwritten at the next one"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_fifo.flushing"]
reason = "the read side's flush flag is the reset itself, and reaches noc_clk only through its two-flop synchronizer"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["noc_rst_n"]
to = ["u_fifo.wr_rst_q"]
reason = "the write side's registered NoC reset, which settles within the noc_clk cycle; the write pointers and entry gates see the reset only through it, so a write is taken whole or not at all, and the binary pointer is rebuilt from the Gray one while it is low"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_decoder.write_word", "u_decoder.write_half", "u_decoder.group_left", "u_pointwise.u_packer.act_out_tdata"]
reason = "registers without reset that are loaded again before they are read: the decoder loads its write address and group count when it decides a packet and restarts on a header, and act_out_tdata is read only with act_out_tvalid, which the reset clears"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["core_rst_n"]
to = [
  "u_decoder.u_config_gate.u_icg.ENA",
  "u_decoder.u_geom_gate.u_icg.ENA",
  "u_decoder.u_header_gate.u_icg.ENA",
  "u_decoder.u_first_gate.u_icg.ENA",
  "u_decoder.u_second_gate.u_icg.ENA",
  "u_decoder.g_entry[*].u_entry_gate.u_icg.ENA",
  "u_pointwise.u_issue.g_se_half[*].u_se_gate.u_icg.ENA",
  "u_pointwise.u_params.g_entry[*].u_entry_gate.u_icg.ENA",
  "u_pointwise.u_pixel_buffer.g_slot[*].g_beat[*].u_beat_gate.u_icg.ENA"
]
reason = "the configuration and geometry gates are open during the reset, which clears their registers; the other gates load data registers (header, CONFIG beats, write queue, SE halves, parameter entries, pixel slots) behind a step, count or valid flag that the reset clears, and each is written again before it is read"
