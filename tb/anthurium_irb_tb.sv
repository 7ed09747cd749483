`timescale 1ns/1ps

module anthurium_irb_tb;

  // REVISION
  // The include folder of the design JSON picks the release whose status_error the
  // bench expects (REVISION_BIT, REVISION_NAME).
  `include "anthurium_tb_revision.svh"

  // LIMITS
  localparam int STREAM_DEPTH = 1 << 17;     // beats per stream file
  localparam int CASE_WORDS = 1024;
  localparam int LAYER_LIMIT = (CASE_WORDS - 6) / 5;
  localparam int PROBE_LIMIT = 64;
  localparam int PROBE_SETTLE_CYCLES = 64;   // core cycles from the hold to the probe
  localparam int STALL_CYCLES = 20000;       // core cycles without a transfer on any port
  localparam longint RUN_CYCLES = 1000000;
  localparam int LAYER_CYCLE_BUDGET = 68000;
  localparam int RESET_NOC_CYCLES = 8;
  localparam int DRAIN_CYCLES = 200;
  localparam int TREADY_FALL_EDGES = 3;      // noc_clk edges for a core reset to reach noc_tready
  localparam logic [31:0] NO_BEAT = 32'hFFFF_FFFF;

  // noc_clk runs 0.024% slower than its nominal 1.25 ns. With an exact 4:3 ratio its phase
  // against core_clk would repeat every 3.75 ns, and the crossing would see only three phases.
  localparam real NOC_PERIOD_NS = 1.2503;
  localparam real NOC_START_NS = 0.3119;
  localparam real RESET_DELAY_NS = 0.2;

  // test=noc_reset: seven layers for the reset points, then one staged layer for each
  // offset of a noc_rst_n pulse after the layer's FC2 header, then one for each offset
  // after the last beat of its FC2, then a streamed and a rejected layer for each offset
  // after the CONFIG header that follows a rejected layer, and a last streamed layer
  localparam int RESET_POINT_LAYERS = 7;
  localparam int CUT_LAYERS = 19;
  localparam int FC2_END_LAYERS = 6;
  localparam int IDLE_CUT_PAIRS = 9;
  localparam real IDLE_CUT_STEP_NS = 0.25;
  localparam real CUT_FIRST_NS = 0.75;
  localparam real CUT_STEP_NS = 0.1;
  localparam real CUT_EDGE_NS = 0.025;       // least distance of the assertion from a clock edge
  localparam int CUT_NOC_CYCLES = 5;
  localparam int CUT_LAYER_CYCLES = 12000;   // core cycles from the reset to the end of the frame

  // PACKET TYPES
  localparam logic [3:0] TYPE_CONFIG = 4'd1;
  localparam logic [3:0] TYPE_WEIGHTS = 4'd2;
  localparam logic [3:0] TYPE_DWPARAM = 4'd3;
  localparam logic [3:0] TYPE_FC1 = 4'd4;
  localparam logic [3:0] TYPE_FC2 = 4'd5;
  localparam logic [3:0] TYPE_LATE = 4'd6;

  // DUT
  logic         core_clk = 1'b0;
  logic         noc_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         noc_rst_n = 1'b1;
  logic [127:0] act_in_tdata = '0;
  logic         act_in_tvalid = 1'b0;
  logic         act_in_tlast = 1'b0;
  logic         act_in_tready;
  logic [127:0] act_out_tdata;
  logic         act_out_tvalid;
  logic         act_out_tlast;
  logic         act_out_tready = 1'b0;
  logic [127:0] noc_tdata = '0;
  logic         noc_tvalid = 1'b0;
  logic         noc_tlast = 1'b0;
  logic         noc_tready;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [31:0]  scan_in = '0;
  logic [31:0]  scan_out;
  logic         status_error;

  anthurium_irb dut (
    .core_clk       (core_clk),
    .noc_clk        (noc_clk),
    .core_rst_n     (core_rst_n),
    .noc_rst_n      (noc_rst_n),
    .act_in_tdata   (act_in_tdata),
    .act_in_tvalid  (act_in_tvalid),
    .act_in_tlast   (act_in_tlast),
    .act_in_tready  (act_in_tready),
    .act_out_tdata  (act_out_tdata),
    .act_out_tvalid (act_out_tvalid),
    .act_out_tlast  (act_out_tlast),
    .act_out_tready (act_out_tready),
    .noc_tdata      (noc_tdata),
    .noc_tvalid     (noc_tvalid),
    .noc_tlast      (noc_tlast),
    .noc_tready     (noc_tready),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .status_error   (status_error)
  );

  // RESULT
  bit failed = 1'b0;

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (at %0.3f ns, core cycle %0d)", reason, $realtime, core_cycle);
    end
    $finish;
  endtask

  // A status_error miss changes no stream, so the run goes on and reports every miss
  // before it fails.
  int    status_misses = 0;
  string first_status_miss = "";

  function automatic void status_miss(input string reason);
    $display("STATUS MISS %s", reason);
    if (status_misses == 0) first_status_miss = reason;
    status_misses++;
  endfunction

  // CLOCKS
  real    core_period_ns = 0.9375;
  longint core_cycle = 0;                    // rising core_clk edges so far
  longint noc_cycle = 0;                     // rising noc_clk edges so far

  // Edges are placed on absolute times, so rounding to the 1 ps grid never accumulates.
  initial begin : core_clock
    real edge_ns;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 0.9375;
    edge_ns = 0.0;
    forever begin
      edge_ns = edge_ns + core_period_ns / 2.0;
      #(edge_ns - $realtime);
      if (!core_clk) core_cycle = core_cycle + 1;
      core_clk = ~core_clk;
    end
  end

  initial begin : noc_clock
    real edge_ns;
    edge_ns = NOC_START_NS;
    forever begin
      #(edge_ns - $realtime);
      if (!noc_clk) noc_cycle = noc_cycle + 1;
      noc_clk = ~noc_clk;
      edge_ns = edge_ns + NOC_PERIOD_NS / 2.0;
    end
  end

  function automatic int unsigned shuffle(input int unsigned state);
    int unsigned x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  // CASE DATA
  logic [131:0] noc_beats [STREAM_DEPTH];    // tlast in bit 128
  logic [131:0] in_beats [STREAM_DEPTH];
  logic [131:0] out_beats [STREAM_DEPTH];
  logic [31:0]  case_words [CASE_WORDS];
  logic [3:0]   noc_kind [STREAM_DEPTH];     // type of the packet that holds the beat
  bit           noc_head [STREAM_DEPTH];
  bit           in_residual [STREAM_DEPTH];  // beat of a second (residual) pass

  int noc_total = 0;
  int in_total = 0;
  int out_total = 0;
  int layer_count = 0;
  int model_cycles = 0;
  int cfg_beat [LAYER_LIMIT];
  int in_first [LAYER_LIMIT + 1];
  int out_first [LAYER_LIMIT + 1];
  bit status_expected [LAYER_LIMIT];
  int fc1_beat [LAYER_LIMIT];
  int probe_count = 0;
  int probe_beat [PROBE_LIMIT];              // the NoC is held before this beat
  bit probe_expected [PROBE_LIMIT];

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic int packet_end(input int head);
    int i;
    i = head;
    while (i < noc_total - 1 && !noc_beats[i][128]) i++;
    return i;
  endfunction

  function automatic int packet_middle(input int head);
    return head + (packet_end(head) - head + 1) / 2;
  endfunction

  function automatic int packet_head(input int beat);
    int i;
    i = beat;
    while (i > 0 && !noc_head[i]) i--;
    return i;
  endfunction

  function automatic string packet_name(input logic [3:0] kind);
    case (kind)
      TYPE_CONFIG: return "CONFIG";
      TYPE_WEIGHTS: return "WEIGHTS";
      TYPE_DWPARAM: return "DWPARAM";
      TYPE_FC1: return "FC1";
      TYPE_FC2: return "FC2";
      TYPE_LATE: return "LATE";
      default: return $sformatf("type %0d", kind);
    endcase
  endfunction

  function automatic int layer_of_noc_beat(input int beat);
    int layer;
    layer = 0;
    while (layer + 1 < layer_count && cfg_beat[layer + 1] <= beat) layer++;
    return layer;
  endfunction

  task automatic load_case(input string dir);
    string names [4];
    bit head;
    logic [3:0] kind;
    int passes;

    names = '{"case.hex", "noc.hex", "act_in.hex", "act_out.hex"};
    foreach (names[i])
      if (!file_exists({dir, "/", names[i]})) begin
        fail({"missing case file ", dir, "/", names[i]});
        return;
      end

    $readmemh({dir, "/case.hex"}, case_words);
    noc_total = case_words[0];
    in_total = case_words[1];
    out_total = case_words[2];
    layer_count = case_words[3];
    model_cycles = case_words[4];
    if (noc_total < 1 || noc_total > STREAM_DEPTH || in_total > STREAM_DEPTH ||
        out_total < 1 || out_total > STREAM_DEPTH || layer_count < 1 || layer_count > LAYER_LIMIT) begin
      fail($sformatf("case %s: %0d layers and stream lengths %0d, %0d, %0d outside the bench's arrays",
                     dir, layer_count, noc_total, in_total, out_total));
      return;
    end
    $readmemh({dir, "/noc.hex"}, noc_beats, 0, noc_total - 1);
    if (in_total > 0) $readmemh({dir, "/act_in.hex"}, in_beats, 0, in_total - 1);
    $readmemh({dir, "/act_out.hex"}, out_beats, 0, out_total - 1);

    // Each status word holds release 1.1 in bit 0 and revision 1.2 in bit 1.
    for (int layer = 0; layer < layer_count; layer++) begin
      cfg_beat[layer] = case_words[5 + 5 * layer];
      in_first[layer] = case_words[6 + 5 * layer];
      out_first[layer] = case_words[7 + 5 * layer];
      status_expected[layer] = case_words[8 + 5 * layer][REVISION_BIT];
      fc1_beat[layer] = case_words[9 + 5 * layer];
    end
    in_first[layer_count] = in_total;
    out_first[layer_count] = out_total;

    probe_count = case_words[5 + 5 * layer_count];
    if ($isunknown(case_words[5 + 5 * layer_count]) || probe_count > PROBE_LIMIT ||
        6 + 5 * layer_count + 2 * probe_count > CASE_WORDS) begin
      fail($sformatf("case %s: probe table missing or longer than the bench's arrays", dir));
      return;
    end
    for (int p = 0; p < probe_count; p++) begin
      probe_beat[p] = case_words[6 + 5 * layer_count + 2 * p];
      probe_expected[p] = case_words[7 + 5 * layer_count + 2 * p][REVISION_BIT];
    end

    // packet framing
    head = 1'b1;
    kind = 4'd0;
    for (int i = 0; i < noc_total; i++) begin
      if (head) kind = noc_beats[i][3:0];
      noc_head[i] = head;
      noc_kind[i] = kind;
      head = noc_beats[i][128];
    end

    // consistency of the tables
    for (int layer = 0; layer < layer_count; layer++) begin
      if (cfg_beat[layer] < 0 || cfg_beat[layer] >= noc_total || !noc_head[cfg_beat[layer]] ||
          noc_kind[cfg_beat[layer]] != TYPE_CONFIG)
        fail($sformatf("case %s: layer %0d CONFIG beat %0d is no CONFIG header", dir, layer, cfg_beat[layer]));
      if (fc1_beat[layer] != int'(NO_BEAT) && (fc1_beat[layer] < 0 || fc1_beat[layer] >= noc_total ||
          !noc_head[fc1_beat[layer]] || noc_kind[fc1_beat[layer]] != TYPE_FC1))
        fail($sformatf("case %s: layer %0d FC1 beat %0d is no FC1 header", dir, layer, fc1_beat[layer]));
      if (in_first[layer] > in_first[layer + 1] || out_first[layer] >= out_first[layer + 1])
        fail($sformatf("case %s: layer %0d stream ranges out of order", dir, layer));
      for (int i = out_first[layer]; i < out_first[layer + 1]; i++)
        if (out_beats[i][128] != (i == out_first[layer + 1] - 1))
          fail($sformatf("case %s: act_out beat %0d has the wrong tlast", dir, i));
      passes = 0;
      for (int i = in_first[layer]; i < in_first[layer + 1]; i++) begin
        in_residual[i] = passes > 0;
        if (in_beats[i][128]) passes++;
      end
    end
    for (int p = 0; p < probe_count; p++)
      if (probe_beat[p] < 1 || probe_beat[p] > noc_total || (p > 0 && probe_beat[p] <= probe_beat[p - 1]))
        fail($sformatf("case %s: probe %0d at NoC beat %0d out of order or outside the stream", dir, p, probe_beat[p]));
    $display("case %s: %0d layers, %0d NoC beats, %0d act_in beats, %0d act_out beats, %0d status probes",
             dir, layer_count, noc_total, in_total, out_total, probe_count);
  endtask

  // TEST CONTROLS
  // Written by the test sequence only. Rates are in units of 1/1000 per beat or cycle.
  int noc_idle_rate = 0;
  int noc_idle_max = 1;
  int noc_se_idle_rate = 0;                  // FC1, FC2 and LATE packets
  int noc_se_idle_max = 1;
  int in_gap_rate = 0;
  int in_gap_max = 1;
  int in_residual_gap_rate = 0;
  int in_residual_gap_max = 1;
  int out_stall_rate = 0;
  int out_stall_max = 1;
  bit drive_on = 1'b0;                       // sources start with the first reset
  bit sink_on = 1'b0;
  bit checks_on = 1'b0;
  int resend_layer = 0;                      // layer restarted after a reset
  int noc_resend = 0;                        // first NoC beat after a reset
  int noc_hold = -1;                         // the NoC source presents no beat from here on
  logic [15:0] seq_shift = '0;               // added to the number of every header offered
  int unsigned seed = 1;

  // NOC SOURCE
  int noc_next = 0;                          // next beat to present
  int noc_shown = -1;                        // beat on the port, -1 with tvalid low
  int noc_last = -1;                         // last beat accepted
  int noc_accepted = 0;
  bit noc_open = 1'b0;                       // packet open at the port
  bit noc_pending = 1'b0;                    // resend once the open packet ends
  int noc_idle = 0;
  int unsigned noc_random = 1;

  task automatic noc_offer(input bit at_edge);
    int rate;
    int longest;
    noc_shown = -1;
    if (noc_pending && !noc_open) begin
      noc_next = noc_resend;
      noc_pending = 1'b0;
    end

    // No new packet starts while the core is in reset, because its header would be taken
    // after the reset as the first packet of the resend.
    if (!drive_on || noc_next >= noc_total || (!core_rst_n && !noc_open) || (noc_hold >= 0 && noc_next >= noc_hold)) begin
      noc_tvalid <= 1'b0;
      return;
    end

    if (at_edge) begin
      if (noc_idle > 0) begin
        noc_idle--;
        noc_tvalid <= 1'b0;
        return;
      end
      if (noc_kind[noc_next] inside {TYPE_FC1, TYPE_FC2, TYPE_LATE}) begin
        rate = noc_se_idle_rate;
        longest = noc_se_idle_max;
      end else begin
        rate = noc_idle_rate;
        longest = noc_idle_max;
      end
      noc_random = shuffle(noc_random);
      if (noc_random % 1000 < rate) begin
        noc_random = shuffle(noc_random);
        noc_idle = noc_random % longest;
        noc_tvalid <= 1'b0;
        return;
      end
    end

    noc_shown = noc_next;
    noc_tvalid <= 1'b1;
    noc_tlast <= noc_beats[noc_next][128];
    noc_tdata <= noc_beats[noc_next][127:0];
    if (noc_head[noc_next]) noc_tdata[23:8] <= noc_beats[noc_next][23:8] + seq_shift;
  endtask

  // Drivers and monitors are always blocks, because Verilator runs a process resumed
  // from an event control after the design's flops, which then see its new values.
  bit     noc_rst_seen = 1'b1;
  bit     noc_core_rst_seen = 1'b1;
  longint noc_edge_seen = 0;

  always @(posedge noc_clk or noc_rst_n or core_rst_n) begin : noc_source

    // the NoC is reset with the block and rewinds
    if (noc_rst_n !== noc_rst_seen) begin
      noc_rst_seen = noc_rst_n;
      if (!noc_rst_n) begin
        noc_tvalid <= 1'b0;
        noc_shown = -1;
        noc_next = noc_resend;
        noc_open = 1'b0;
        noc_pending = 1'b0;
        noc_idle = 0;
      end else begin
        noc_offer(1'b0);
      end
    end

    // a core reset: finish the open packet, then resend
    if (core_rst_n !== noc_core_rst_seen) begin
      noc_core_rst_seen = core_rst_n;
      if (!core_rst_n) noc_pending = 1'b1;
      else if (noc_rst_n && noc_shown < 0) noc_offer(1'b0);
    end

    if (noc_clk && noc_cycle != noc_edge_seen) begin
      noc_edge_seen = noc_cycle;
      if (noc_rst_n) begin
        if (noc_shown >= 0 && noc_tvalid && noc_tready) begin
          noc_last = noc_shown;
          noc_accepted++;
          noc_open = !noc_beats[noc_shown][128];
          noc_next = noc_shown + 1;
          noc_shown = -1;
        end
        if (noc_shown < 0) noc_offer(1'b1);
      end
    end
  end

  // ACTIVATION SOURCE
  int in_next = 0;
  int in_shown = -1;
  int in_accepted = 0;
  int in_gap = 0;
  int unsigned in_random = 1;
  longint first_in_cycle = -1;

  task automatic in_offer(input bit at_edge);
    int rate;
    int longest;
    in_shown = -1;
    if (!drive_on || in_next >= in_total) begin
      act_in_tvalid <= 1'b0;
      return;
    end

    if (at_edge) begin
      if (in_gap > 0) begin
        in_gap--;
        act_in_tvalid <= 1'b0;
        return;
      end
      rate = in_residual[in_next] ? in_residual_gap_rate : in_gap_rate;
      longest = in_residual[in_next] ? in_residual_gap_max : in_gap_max;
      in_random = shuffle(in_random);
      if (in_random % 1000 < rate) begin
        in_random = shuffle(in_random);
        in_gap = in_random % longest;
        act_in_tvalid <= 1'b0;
        return;
      end
    end

    in_shown = in_next;
    act_in_tvalid <= 1'b1;
    act_in_tlast <= in_beats[in_next][128];
    act_in_tdata <= in_beats[in_next][127:0];
  endtask

  // The tile buffer shares core_rst_n, and it offers the first beat of the frame again
  // as soon as the reset ends.
  bit     in_rst_seen = 1'b1;
  longint in_edge_seen = 0;

  always @(posedge core_clk or core_rst_n) begin : in_source
    if (core_rst_n !== in_rst_seen) begin
      in_rst_seen = core_rst_n;
      if (!core_rst_n) begin
        act_in_tvalid <= 1'b0;
        in_shown = -1;
        in_next = in_first[resend_layer];
        in_gap = 0;
      end else begin
        in_offer(1'b0);
      end
    end

    if (core_clk && core_cycle != in_edge_seen) begin
      in_edge_seen = core_cycle;
      if (core_rst_n) begin
        if (in_shown >= 0 && act_in_tvalid && act_in_tready) begin
          if (first_in_cycle < 0) first_in_cycle = core_cycle;
          in_accepted++;
          in_next = in_shown + 1;
          in_shown = -1;
        end
        if (in_shown < 0) in_offer(1'b1);
      end
    end
  end

  // ACTIVATION SINK
  int unsigned out_random = 1;

  int out_stall = 0;

  always @(posedge core_clk) begin : out_sink
    if (!sink_on) begin
      act_out_tready <= 1'b0;
    end else if (out_stall > 0) begin
      out_stall--;
      act_out_tready <= 1'b0;
    end else begin
      out_random = shuffle(out_random);
      if (out_random % 1000 < out_stall_rate) begin
        out_random = shuffle(out_random);
        out_stall = out_random % out_stall_max;
        act_out_tready <= 1'b0;
      end else begin
        act_out_tready <= 1'b1;
      end
    end
  end

  // RESET EVENTS
  int core_resets = 0;
  int noc_resets = 0;

  always @(negedge core_rst_n) begin
    core_resets = core_resets + 1;
    if (checks_on) begin
      #0.01;
      if (act_in_tready !== 1'b0 || act_out_tvalid !== 1'b0)
        fail("act_in_tready or act_out_tvalid still high after core_rst_n asserted");
    end
  end

  always @(negedge noc_rst_n) begin
    noc_resets = noc_resets + 1;
    if (checks_on) begin
      #0.01;
      if (noc_tready !== 1'b0) fail("noc_tready still high after noc_rst_n asserted");
    end
  end

  // OUTPUT CHECKER
  int     out_ptr = 0;                       // expected beat
  int     out_layer = 0;                     // layers whose frame is complete
  int     out_accepted = 0;
  longint frame_end_cycle [LAYER_LIMIT];

  int out_resets_seen = 0;
  int status_layer = -1;                     // layer whose status is due
  bit frame_status_missed [LAYER_LIMIT];     // reported once a frame

  always @(posedge core_clk) begin : out_checker
    logic [128:0] got;
    if (checks_on) begin

      // A frame cut by a core reset was checked beat by beat, so it was a prefix.
      if (out_resets_seen != core_resets) begin
        out_resets_seen = core_resets;
        if (out_ptr != out_first[out_layer])
          $display("core reset: layer %0d frame dropped after %0d of %0d beats", out_layer,
                   out_ptr - out_first[out_layer], out_first[out_layer + 1] - out_first[out_layer]);
        out_layer = resend_layer;
        out_ptr = out_first[resend_layer];
        status_layer = -1;
      end

      // status one cycle after the layer's last beat
      if (status_layer >= 0) begin
        if (status_error !== status_expected[status_layer])
          status_miss($sformatf("layer %0d: status_error %b after the last output beat, expected %b",
                                status_layer, status_error, status_expected[status_layer]));
        status_layer = -1;
      end

      if (act_out_tvalid === 1'b1 && act_out_tready) begin
        got = {act_out_tlast, act_out_tdata};
        out_accepted++;
        if (out_ptr >= out_total)
          fail($sformatf("act_out beat beyond the %0d expected: tlast %b data %h", out_total,
                         act_out_tlast, act_out_tdata));

        // Every packet that sets status_error for a layer is decided before its frame starts,
        // and the next CONFIG waits until the frame has ended.
        if (out_layer < layer_count && status_error !== status_expected[out_layer] && !frame_status_missed[out_layer]) begin
          frame_status_missed[out_layer] = 1'b1;
          status_miss($sformatf("layer %0d: status_error %b at act_out beat %0d of its frame, expected %b",
                                out_layer, status_error, out_ptr - out_first[out_layer], status_expected[out_layer]));
        end
        if (got !== out_beats[out_ptr][128:0])
          fail($sformatf("act_out beat %0d (layer %0d, beat %0d of its frame): got tlast %b data %h, expected tlast %b data %h",
                         out_ptr, out_layer, out_ptr - out_first[out_layer], act_out_tlast, act_out_tdata,
                         out_beats[out_ptr][128], out_beats[out_ptr][127:0]));
        out_ptr++;
        if (act_out_tlast) begin
          frame_end_cycle[out_layer] = core_cycle;
          status_layer = out_layer;
          $display("layer %0d: frame complete at core cycle %0d", out_layer, core_cycle);
          out_layer++;
        end
      end
    end
  end

  // PROTOCOL MONITORS
  bit           out_held = 1'b0;             // act_out beat stalled at the last edge
  logic [128:0] out_held_beat = '0;
  int           out_held_resets = 0;

  always @(posedge core_clk) begin : core_monitor
    if (checks_on) begin
      if ($isunknown({act_in_tready, act_out_tvalid, status_error, scan_out}))
        fail("act_in_tready, act_out_tvalid, status_error or scan_out unknown after reset");
      if (!core_rst_n && (act_in_tready || act_out_tvalid))
        fail("act_in_tready or act_out_tvalid high while core_rst_n is low");
      if (act_out_tvalid && $isunknown({act_out_tlast, act_out_tdata}))
        fail("act_out_tdata or act_out_tlast unknown while act_out_tvalid is high");
      if (out_held && out_held_resets == core_resets && core_rst_n) begin
        if (!act_out_tvalid)
          fail("act_out_tvalid fell before its beat was accepted");
        else if ({act_out_tlast, act_out_tdata} !== out_held_beat)
          fail("act_out_tdata or act_out_tlast changed while act_out_tready was low");
      end
      out_held = core_rst_n && act_out_tvalid && !act_out_tready;
      out_held_beat = {act_out_tlast, act_out_tdata};
      out_held_resets = core_resets;
    end
  end

  int noc_edges_in_core_reset = 0;

  always @(posedge noc_clk) begin : noc_monitor
    noc_edges_in_core_reset = core_rst_n ? 0 : noc_edges_in_core_reset + 1;
    if (checks_on) begin
      if ($isunknown(noc_tready)) fail("noc_tready unknown after reset");
      if (!noc_rst_n && noc_tready) fail("noc_tready high while noc_rst_n is low");
      if (noc_edges_in_core_reset > TREADY_FALL_EDGES && noc_tready)
        fail($sformatf("noc_tready still high %0d noc_clk edges into a core reset", noc_edges_in_core_reset));
    end
  end

  // WATCHDOG
  longint last_change = 0;
  longint last_progress = -1;

  always @(posedge core_clk) begin : watchdog
    longint progress;
    progress = longint'(in_accepted) + longint'(out_accepted) + longint'(noc_accepted);
    if (progress != last_progress) begin
      last_progress = progress;
      last_change = core_cycle;
    end else if (core_cycle - last_change > longint'(STALL_CYCLES)) begin
      fail($sformatf("watchdog: no transfer for %0d core cycles; layer %0d, act_out beat %0d of %0d, act_in beat %0d of %0d, NoC beat %0d of %0d",
                     STALL_CYCLES, out_layer, out_ptr, out_total, in_next, in_total, noc_next, noc_total));
    end
    if (core_cycle > RUN_CYCLES) fail($sformatf("watchdog: run longer than %0d core cycles", RUN_CYCLES));
  end

  // RESET SEQUENCES
  task automatic wait_noc_accepted(input int beat);
    if (noc_last >= beat) @(posedge noc_clk);
    else wait (noc_last >= beat);
    #(RESET_DELAY_NS);
  endtask

  // A reset is asserted when the handshake outputs that it gates are high, where that
  // happens within a few cycles, so that a missing gate completes a transfer.
  task automatic pulse_noc_reset(input string where);
    int head;
    for (int i = 0; i < 32 && noc_tready !== 1'b1; i++) begin
      @(posedge noc_clk);
      #(RESET_DELAY_NS);
    end
    noc_resend = cfg_beat[out_layer];
    head = packet_head(noc_last < 0 ? 0 : noc_last);
    $display("noc_rst_n asserted at %0.3f ns (%s): layer %0d running, last NoC beat accepted %0d (beat %0d of %0d of a %s packet, which %0s), act_in beat %0d of %0d of the layer, resend from beat %0d",
             $realtime, where, out_layer, noc_last, noc_last - head, packet_end(head) - head + 1, packet_name(noc_kind[head]),
             noc_open ? "is open" : "is closed", in_next - in_first[out_layer], in_first[out_layer + 1] - in_first[out_layer],
             noc_resend);
    noc_rst_n = 1'b0;
    repeat (RESET_NOC_CYCLES) @(posedge noc_clk);
    #(RESET_DELAY_NS);
    noc_rst_n = 1'b1;
  endtask

  // shift: added to the numbers of every header that the NoC sends from this reset on
  task automatic pulse_core_reset(input string where, input logic [15:0] shift = '0);
    int tries;
    tries = 0;
    do begin
      @(posedge core_clk);
      #(RESET_DELAY_NS);
      tries++;
    end while (tries < 128 && !(act_in_tready === 1'b1 && act_out_tvalid === 1'b1) &&
               !(tries > 64 && (act_in_tready === 1'b1 || act_out_tvalid === 1'b1)));
    resend_layer = out_layer;
    noc_resend = cfg_beat[resend_layer];
    noc_hold = -1;
    $display("core_rst_n asserted at %0.3f ns (%s) with act_in_tready %b and act_out_tvalid %b: layer %0d at act_out beat %0d of its frame, last NoC beat accepted %0d, packet %0s, sequence numbers %0d on",
             $realtime, where, act_in_tready, act_out_tvalid, out_layer, out_ptr - out_first[out_layer], noc_last, noc_open ? "is open" : "is closed",
             seq_shift + shift);
    seq_shift = seq_shift + shift;
    core_rst_n = 1'b0;
    repeat (RESET_NOC_CYCLES) @(posedge noc_clk);
    @(posedge core_clk);
    if (status_error !== 1'b0) fail("status_error not cleared by core_rst_n");
    #(RESET_DELAY_NS);
    core_rst_n = 1'b1;
  endtask

  // first packet of at least three beats after a layer's CONFIG
  function automatic int long_packet_after(input int layer);
    int head;
    int limit;
    limit = layer + 1 < layer_count ? cfg_beat[layer + 1] : noc_total;
    head = packet_end(cfg_beat[layer]) + 1;
    while (head < limit) begin
      if (packet_end(head) - head >= 2) return head;
      head = packet_end(head) + 1;
    end
    return cfg_beat[layer];
  endfunction

  // first packet of a type in a layer, -1 if there is none
  function automatic int packet_in_layer(input int layer, input logic [3:0] kind);
    int limit;
    limit = layer + 1 < layer_count ? cfg_beat[layer + 1] : noc_total;
    for (int i = cfg_beat[layer]; i < limit; i++)
      if (noc_head[i] && noc_kind[i] == kind) return i;
    return -1;
  endfunction

  // first act_in beat of a layer's residual pass, or its end without one
  function automatic int first_pass_end(input int layer);
    int i;
    i = in_first[layer];
    while (i < in_first[layer + 1] && !in_residual[i]) i++;
    return i;
  endfunction

  // A streamed FC packet is accepted only as fast as the array reads it, so the middle of
  // its payload falls in the SE phase. The act_in position shows that the expansion has
  // ended and the projection has not started.
  task automatic cut_streamed_fc(input int layer, input logic [3:0] kind);
    int head;
    head = packet_in_layer(layer, kind);
    if (head < 0) fail($sformatf("case has no %s packet in layer %0d", packet_name(kind), layer));
    wait_noc_accepted(packet_middle(head));
    if (out_layer != layer || in_next != first_pass_end(layer))
      fail($sformatf("bench: the %s cut of layer %0d missed the SE phase (layer %0d running, act_in beat %0d, first pass ends at %0d)",
                     packet_name(kind), layer, out_layer, in_next, first_pass_end(layer)));
    pulse_noc_reset($sformatf("streamed %s payload of layer %0d, SE phase", packet_name(kind), layer));
  endtask

  task automatic noc_reset_test();
    int target;
    int limit;
    if (layer_count != RESET_POINT_LAYERS + CUT_LAYERS + FC2_END_LAYERS + 2 * IDLE_CUT_PAIRS + 1)
      fail($sformatf("case has %0d layers, the noc_reset test needs %0d", layer_count,
                     RESET_POINT_LAYERS + CUT_LAYERS + FC2_END_LAYERS + 2 * IDLE_CUT_PAIRS + 1));

    // in the FC1 payload of layer 0
    if (fc1_beat[0] == int'(NO_BEAT)) fail("case has no FC1 packet in layer 0");
    target = packet_middle(fc1_beat[0]);
    wait_noc_accepted(target);
    if (out_layer != 0) fail("bench: layer 0 ended before its FC1 payload was half sent");
    pulse_noc_reset("FC1 payload of layer 0");

    // in a weight packet of layer 1, once layer 0 has finished
    wait (out_layer >= 1);
    limit = fc1_beat[1] != int'(NO_BEAT) ? fc1_beat[1] : (layer_count > 2 ? cfg_beat[2] : noc_total);
    target = -1;
    for (int i = cfg_beat[1]; i < limit && target < 0; i++)
      if (i > noc_last + 1 && !noc_head[i] && !noc_beats[i][128] && noc_kind[i] inside {TYPE_WEIGHTS, TYPE_DWPARAM})
        target = i;
    if (target < 0) fail("bench: no weight beat of layer 1 left to cut after layer 0 ended");
    wait_noc_accepted(target);
    pulse_noc_reset("weights of layer 1");

    // in the FC2 payload of layer 2, while the array reads it from the stream
    cut_streamed_fc(2, TYPE_FC2);

    cut_past_end(3);
    cut_after_config(4);
    cut_rejected(5);
    cut_staged_fc1(RESET_POINT_LAYERS, CUT_LAYERS);
    cut_staged_fc2_end(RESET_POINT_LAYERS + CUT_LAYERS, FC2_END_LAYERS);
    cut_after_rejected(RESET_POINT_LAYERS + CUT_LAYERS + FC2_END_LAYERS, IDLE_CUT_PAIRS);
  endtask

  // first WEIGHTS or LATE packet of a layer that starts inside the banks and ends past them
  function automatic int packet_past_end(input int layer);
    int limit;
    int address;
    int length;
    limit = layer + 1 < layer_count ? cfg_beat[layer + 1] : noc_total;
    for (int i = cfg_beat[layer]; i < limit; i++) begin
      address = noc_beats[i][55:40];
      length = noc_beats[i][39:24];
      if (noc_head[i] && noc_kind[i] inside {TYPE_WEIGHTS, TYPE_LATE} && address < 1024 &&
          address + (length + 1) / 2 > 1024)
        return i;
    end
    return -1;
  endfunction

  // The packet is cut once before its first beat past the end reaches the port and once
  // after. The flag that the first beat beyond raises must survive the second reset.
  task automatic cut_past_end(input int layer);
    int head;
    int beyond;
    head = packet_past_end(layer);
    if (head < 0) fail($sformatf("case has no packet past the end of the banks in layer %0d", layer));
    beyond = head + 1 + 2 * (1024 - int'(noc_beats[head][55:40]));
    wait (out_layer >= layer);
    if (noc_last >= beyond - 1) fail($sformatf("bench: NoC beat %0d of layer %0d passed before the layer loaded", beyond - 1, layer));
    wait_noc_accepted(beyond - 1);
    pulse_noc_reset($sformatf("layer %0d, WEIGHTS at NoC beat %0d before its first beat past the end", layer, head));
    wait_noc_accepted(beyond + 1);
    pulse_noc_reset($sformatf("layer %0d, WEIGHTS at NoC beat %0d after its first beat past the end", layer, head));
  endtask

  // The NoC stops after the layer's CONFIG, and the reset follows its last beat by 0, 2,
  // 8 and 30 core cycles, which reach the decoder as it decides the header, in the
  // payload, in the check and after it. The resends take the CONFIG again or discard it
  // as completed; neither is an error.
  task automatic cut_after_config(input int layer);
    int config_end;
    int delays [4];
    delays = '{0, 2, 8, 30};
    config_end = packet_end(cfg_beat[layer]);
    noc_hold = cfg_beat[layer];
    wait (out_layer >= layer);
    noc_hold = config_end + 1;
    foreach (delays[i]) begin
      wait (noc_last == config_end);
      repeat (delays[i]) @(posedge core_clk);
      pulse_noc_reset($sformatf("%0d core cycles after the CONFIG of layer %0d", delays[i], layer));
      wait (noc_last == cfg_beat[layer]);
    end
    noc_hold = -1;
  endtask

  // The rejected layer's FC2 is held back until its frame is under way. One reset then
  // follows the FC2 at once and another the next layer's CONFIG, both before the rejected
  // frame has ended, so each resend starts at the rejected layer's CONFIG.
  task automatic cut_rejected(input int layer);
    int fc2;
    int fc2_end;
    int next_config_end;
    fc2 = packet_in_layer(layer, TYPE_FC2);
    if (fc2 < 0) fail($sformatf("case has no FC2 packet in layer %0d", layer));
    fc2_end = packet_end(fc2);
    next_config_end = packet_end(cfg_beat[layer + 1]);
    noc_hold = fc2;
    wait (out_layer >= layer && out_ptr - out_first[layer] >= 16);
    noc_hold = next_config_end + 1;
    wait (noc_last == fc2_end);
    pulse_noc_reset($sformatf("rejected layer %0d, its FC2 just sent", layer));
    wait (noc_last == next_config_end);
    if (out_layer != layer) fail($sformatf("bench: the rejected frame of layer %0d ended before the NoC resets", layer));
    pulse_noc_reset($sformatf("rejected layer %0d, the next CONFIG sent", layer));
    noc_hold = -1;
  endtask

  task automatic core_reset_test();
    int frame;
    int head;
    if (layer_count < 2) fail("case has one layer, the core_reset test needs two");

    // in the projection of layer 0, with the CONFIG packet of layer 1 open at the port
    noc_hold = packet_middle(cfg_beat[1]);
    frame = out_first[1] - out_first[0];
    wait ((out_layer > 0 || out_ptr - out_first[0] >= (frame + 1) / 2) && noc_last == noc_hold - 1);
    if (out_layer != 0) fail("bench: layer 0 ended before the core reset");

    // Nothing is expected after core_rst_n, so the resent numbers may lie anywhere: the
    // NoC moves them 32768 on here and 16384 more at the second reset.
    pulse_core_reset("projection of layer 0", 16'd32768);

    // in a long packet of layer 1
    wait (!noc_pending);
    head = long_packet_after(1);
    noc_hold = packet_middle(head);
    wait (out_layer >= 1 && noc_last == noc_hold - 1);
    repeat (16) @(posedge noc_clk);
    pulse_core_reset($sformatf("packet at NoC beat %0d of layer 1", head), 16'd16384);
  endtask

  // The NoC source holds back from the probe's beat on. Once the decoder has had time to
  // handle every beat before it, and every earlier layer has finished, status_error must
  // be the model's value at that point.
  task automatic probe_test();
    int layer;
    for (int p = 0; p < probe_count; p++) begin
      layer = layer_of_noc_beat(probe_beat[p] - 1);
      wait (noc_last == probe_beat[p] - 1 && out_layer >= layer);
      repeat (PROBE_SETTLE_CYCLES) @(posedge core_clk);
      if (status_error !== probe_expected[p])
        status_miss($sformatf("probe %0d before NoC beat %0d (layer %0d): status_error %b, expected %b",
                              p, probe_beat[p], layer, status_error, probe_expected[p]));
      noc_hold = p + 1 < probe_count ? probe_beat[p + 1] : -1;
    end
  endtask

  task automatic largest_test();
    int head;
    cut_streamed_fc(0, TYPE_FC1);

    head = -1;
    for (int i = 0; i < noc_total && head < 0; i++)
      if (noc_head[i] && noc_kind[i] == TYPE_LATE) head = i;
    if (head < 0) fail("case has no LATE packet");

    // Beat 9 at the port reaches the decoder while the array still drains the last FC2
    // group, so this cut must restart the late load and leave FC2 alone. The window is
    // about three beats wide at the case's present timing.
    wait_noc_accepted(head + 9);
    if (out_layer != layer_of_noc_beat(head)) fail("bench: the late load's layer is not running at the reset");
    pulse_noc_reset("start of the late projection load, FC2 draining");

    wait_noc_accepted(packet_middle(head));
    if (out_layer != layer_of_noc_beat(head)) fail("bench: the late load's layer is not running at the reset");
    pulse_noc_reset("late projection load");
  endtask

  function automatic real edge_distance(input real at, input real first, input real half);
    real phase;
    phase = at - first;
    phase = phase - half * $floor(phase / half);
    return phase < half - phase ? phase : half - phase;
  endfunction

  // The FC2 header of a staged layer is taken at the port while the decoder writes the
  // last pair-words of FC1, so the resets fall on either side of the FC1 delivery. An
  // assertion time within CUT_EDGE_NS of a clock edge moves on by twice that, so that
  // no flop samples the reset in the time step of its clock. Gaps in the streams would
  // move the FC1 delivery against the header, so the layers from first on run without.
  task automatic cut_staged_fc1(input int first, input int count);
    int fc2;
    real header_ns;
    real at_ns;
    noc_idle_rate = 0;
    noc_se_idle_rate = 0;
    in_gap_rate = 0;
    in_residual_gap_rate = 0;
    out_stall_rate = 0;
    for (int layer = first; layer < first + count; layer++) begin
      fc2 = packet_in_layer(layer, TYPE_FC2);
      if (fc2 < 0) fail($sformatf("case has no FC2 packet in layer %0d", layer));
      wait (noc_last >= fc2);
      if (noc_last != fc2 || out_layer != layer)
        fail($sformatf("bench: the FC2 header of layer %0d was not the last NoC beat taken while the layer ran (NoC beat %0d, layer %0d running)",
                       layer, noc_last, out_layer));
      header_ns = $realtime;
      at_ns = header_ns + CUT_FIRST_NS + (layer - first) * CUT_STEP_NS;
      while (edge_distance(at_ns, 0.0, core_period_ns / 2.0) < CUT_EDGE_NS ||
             edge_distance(at_ns, NOC_START_NS, NOC_PERIOD_NS / 2.0) < CUT_EDGE_NS)
        at_ns = at_ns + 2.0 * CUT_EDGE_NS;
      #(at_ns - $realtime);
      noc_resend = cfg_beat[layer];
      $display("noc_rst_n asserted at %0.3f ns, %0.3f ns after the FC2 header of layer %0d, for %0d noc_clk cycles: resend from beat %0d",
               $realtime, $realtime - header_ns, layer, CUT_NOC_CYCLES, noc_resend);
      noc_rst_n = 1'b0;
      repeat (CUT_NOC_CYCLES) @(posedge noc_clk);
      #(RESET_DELAY_NS);
      noc_rst_n = 1'b1;

      wait_cut_layer(layer, $sformatf("the reset %0.3f ns after its FC2 header", at_ns - header_ns));
    end
  endtask

  task automatic wait_cut_layer(input int layer, input string where);
    longint reset_cycle;
    reset_cycle = core_cycle;
    while (out_layer <= layer) begin
      @(posedge core_clk);
      if (core_cycle - reset_cycle > longint'(CUT_LAYER_CYCLES))
        fail($sformatf("time-out: layer %0d not complete %0d core cycles after %s; act_out beat %0d of %0d of its frame, act_in beat %0d of %0d, last NoC beat taken %0d",
                       layer, CUT_LAYER_CYCLES, where, out_ptr - out_first[layer],
                       out_first[layer + 1] - out_first[layer], in_next - in_first[layer],
                       in_first[layer + 1] - in_first[layer], noc_last));
    end
  endtask

  // A staged FC2 is cut 0 to 5 noc_clk cycles after its last beat is taken at the port,
  // for CUT_NOC_CYCLES, so that the early offsets meet beats of it still in the FIFO.
  // FC1 has a single group, which the issue logic has finished, so the FC1 phase drains
  // on with the flag of the group beyond its last one set, and the cut must not flush
  // it. The streams run without gaps, as cut_staged_fc1 left them.
  task automatic cut_staged_fc2_end(input int first, input int count);
    int fc2;
    int fc2_end;
    real at_ns;
    for (int layer = first; layer < first + count; layer++) begin
      fc2 = packet_in_layer(layer, TYPE_FC2);
      if (fc2 < 0) fail($sformatf("case has no FC2 packet in layer %0d", layer));
      fc2_end = packet_end(fc2);
      wait (noc_last >= fc2_end);
      if (noc_last != fc2_end || out_layer != layer)
        fail($sformatf("bench: the last FC2 beat of layer %0d was not the last NoC beat taken while the layer ran (NoC beat %0d, layer %0d running)",
                       layer, noc_last, out_layer));
      repeat (layer - first) @(posedge noc_clk);
      at_ns = $realtime + RESET_DELAY_NS;
      while (edge_distance(at_ns, 0.0, core_period_ns / 2.0) < CUT_EDGE_NS ||
             edge_distance(at_ns, NOC_START_NS, NOC_PERIOD_NS / 2.0) < CUT_EDGE_NS)
        at_ns = at_ns + 2.0 * CUT_EDGE_NS;
      #(at_ns - $realtime);
      noc_resend = cfg_beat[layer];
      $display("noc_rst_n asserted at %0.3f ns, %0d noc_clk cycles after the last FC2 beat of layer %0d, for %0d noc_clk cycles: resend from beat %0d",
               $realtime, layer - first, layer, CUT_NOC_CYCLES, noc_resend);
      noc_rst_n = 1'b0;
      repeat (CUT_NOC_CYCLES) @(posedge noc_clk);
      #(RESET_DELAY_NS);
      noc_rst_n = 1'b1;
      wait_cut_layer(layer, $sformatf("the reset %0d noc_clk cycles after its last FC2 beat", layer - first));
    end
  endtask

  // The layers from first on alternate a streamed layer and a rejected one, which sends
  // its CONFIG and one WEIGHTS packet. The NoC holds that packet's last beat back until
  // the rejected frame has ended, so the decoder is still dropping the packet when the
  // engine becomes idle. The beat and the next CONFIG header then follow at full rate,
  // and noc_rst_n asserts 0 to 2 ns after that header's handshake, one offset for each
  // rejected layer, while the beat may still be in the FIFO. The engine is idle, so the
  // NoC resends from that CONFIG, which must clear status_error for its layer. The
  // streams run without gaps, as cut_staged_fc1 left them.
  task automatic cut_after_rejected(input int first, input int count);
    int rejected;
    int weights_end;
    int next_config;
    real header_ns;
    real at_ns;
    for (int pair = 0; pair < count; pair++) begin
      rejected = first + 2 * pair + 1;
      weights_end = packet_end(packet_in_layer(rejected, TYPE_WEIGHTS));
      next_config = cfg_beat[rejected + 1];
      if (packet_in_layer(rejected, TYPE_WEIGHTS) < 0 || weights_end + 1 != next_config)
        fail($sformatf("case: rejected layer %0d does not end with a WEIGHTS packet", rejected));
      if (noc_last >= weights_end)
        fail($sformatf("bench: the last WEIGHTS beat of rejected layer %0d was taken before the hold", rejected));
      noc_hold = weights_end;
      wait (out_layer > rejected);
      noc_hold = next_config + 1;
      wait (noc_last == next_config);
      header_ns = $realtime;
      at_ns = header_ns + pair * IDLE_CUT_STEP_NS;
      while (edge_distance(at_ns, 0.0, core_period_ns / 2.0) < CUT_EDGE_NS ||
             edge_distance(at_ns, NOC_START_NS, NOC_PERIOD_NS / 2.0) < CUT_EDGE_NS)
        at_ns = at_ns + 2.0 * CUT_EDGE_NS;
      #(at_ns - $realtime);
      if (out_layer != rejected + 1)
        fail($sformatf("bench: layer %0d started before the reset that follows its CONFIG header", rejected + 1));
      noc_resend = next_config;
      $display("noc_rst_n asserted at %0.3f ns, %0.3f ns after the CONFIG header of layer %0d that follows rejected layer %0d, for %0d noc_clk cycles: resend from beat %0d",
               $realtime, $realtime - header_ns, rejected + 1, rejected, CUT_NOC_CYCLES, noc_resend);
      noc_rst_n = 1'b0;
      noc_hold = pair + 1 < count ? packet_end(packet_in_layer(rejected + 2, TYPE_WEIGHTS)) : -1;
      repeat (CUT_NOC_CYCLES) @(posedge noc_clk);
      #(RESET_DELAY_NS);
      noc_rst_n = 1'b1;
      wait_cut_layer(rejected + 1, $sformatf("the reset %0.3f ns after its CONFIG header", at_ns - header_ns));
    end
  endtask

  // TEST SEQUENCE
  initial begin : test_sequence
    string test_name;
    string case_name;
    string case_root;
    longint layer_cycles;
    longint start_cycle;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cases=%s", case_root)) case_root = "tests/cases";
    noc_random = shuffle((seed * 32'h9E37_79B9) | 1);
    in_random = shuffle((seed * 32'h85EB_CA6B) | 1);
    out_random = shuffle((seed * 32'hC2B2_AE35) | 1);

    case (test_name)
      "workload": case_name = "workload";
      "random": begin
        case_name = "random";
        noc_idle_rate = 200; noc_idle_max = 16;
        noc_se_idle_rate = 200; noc_se_idle_max = 16;
        in_gap_rate = 200; in_gap_max = 24;
        in_residual_gap_rate = 200; in_residual_gap_max = 24;
        out_stall_rate = 250; out_stall_max = 16;
      end
      "largest", "strips", "packed", "noc_reset", "core_reset", "errors", "fbuf_full", "lbuf_row",
      "missing": begin
        case_name = test_name == "noc_reset" || test_name == "core_reset" ? "resets" : test_name;
        noc_idle_rate = 50; noc_idle_max = 4;
        noc_se_idle_rate = 50; noc_se_idle_max = 4;
        in_gap_rate = 50; in_gap_max = 4;
        in_residual_gap_rate = 50; in_residual_gap_max = 4;
        out_stall_rate = 50; out_stall_max = 4;
      end
      "stress": begin
        case_name = "stress";
        noc_idle_rate = 100; noc_idle_max = 8;
        noc_se_idle_rate = 20; noc_se_idle_max = 800;
        in_gap_rate = 100; in_gap_max = 20;
        in_residual_gap_rate = 250; in_residual_gap_max = 401;
        out_stall_rate = 150; out_stall_max = 60;
      end
      default: fail({"unknown test ", test_name});
    endcase
    $display("test %s, case %s, seed %0d, core_clk %0.4f ns, status_error of %s", test_name, case_name, seed,
             core_period_ns, REVISION_NAME);
    load_case({case_root, "/", case_name});

    // The reset tests hold the NoC source themselves.
    if (probe_count > 0) begin
      if (test_name inside {"noc_reset", "core_reset", "largest"})
        fail($sformatf("case %s has status probes, which test %s cannot hold the NoC for", case_name, test_name));
      noc_hold = probe_beat[0];
    end

    // Both resets start high and fall before the first clock edge, so that their
    // assertion is an edge for every asynchronous reset and no edge finds the design
    // unreset.
    #0.1;
    drive_on = 1'b1;
    core_rst_n = 1'b0;
    noc_rst_n = 1'b0;
    repeat (RESET_NOC_CYCLES) @(posedge noc_clk);
    checks_on = 1'b1;
    sink_on = 1'b1;
    @(posedge core_clk);
    #(RESET_DELAY_NS);
    core_rst_n = 1'b1;
    @(posedge noc_clk);
    #(RESET_DELAY_NS);
    noc_rst_n = 1'b1;
    start_cycle = core_cycle;

    case (test_name)
      "noc_reset": noc_reset_test();
      "core_reset": core_reset_test();
      "largest": largest_test();
      default: probe_test();
    endcase

    // every frame, then every input beat, then a quiet act_out
    wait (out_layer == layer_count);
    wait (noc_next >= noc_total && noc_shown < 0 && in_next >= in_total && in_shown < 0);
    out_stall_rate = 0;
    repeat (DRAIN_CYCLES) @(posedge core_clk);

    $display("FIGURE cycles %0d", frame_end_cycle[layer_count - 1] - start_cycle);
    if (test_name == "workload") begin
      layer_cycles = frame_end_cycle[0] - first_in_cycle + 1;       // both end cycles count
      $display("FIGURE layer_cycles %0d", layer_cycles);
      $display("model layer_cycles %0d", model_cycles);
      if (layer_cycles > longint'(LAYER_CYCLE_BUDGET))
        fail($sformatf("layer 0 took %0d core cycles, over the budget of %0d", layer_cycles, LAYER_CYCLE_BUDGET));
    end
    $display("%0d layers, %0d act_out beats, %0d act_in beats, %0d NoC beats accepted, %0d core resets, %0d NoC resets",
             layer_count, out_accepted, in_accepted, noc_accepted, core_resets - 1, noc_resets - 1);
    if (status_misses > 0)
      fail($sformatf("%0d status_error checks missed, the first: %s", status_misses, first_status_miss));
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
