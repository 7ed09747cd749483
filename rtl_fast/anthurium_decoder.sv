// NoC packet decoder with layer states, configuration checks and payload routing.
module anthurium_decoder
  import anthurium_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         noc_rst_n,      // NoC reset seen on core_clk
  input  logic         scan_en,

  input  logic         fifo_valid,
  input  logic [128:0] fifo_data,      // {tlast, tdata}
  output logic         fifo_ready,

  output layer_cfg_t   cfg,
  output layer_geom_t  geom,
  output logic         layer_go,
  output logic         layer_reject,
  input  logic         layer_done,
  output logic         late_done,
  input  logic         stage_open,     // the array has finished the expansion

  output logic         wb_wr_en,
  output logic [9:0]   wb_wr_addr,
  output logic         wb_wr_half,
  output logic [127:0] wb_wr_data,
  input  logic         wb_rd_en,
  input  logic [1:0]   wb_rd_pair,
  input  logic         wb_prd_en,
  input  logic [1:0]   wb_prd_pair,
  output logic [10:0]  stage_end,      // first pair-word not yet staged
  output logic         prm_wr_en,
  output logic [7:0]   prm_wr_addr,
  output logic [127:0] prm_wr_data,

  output logic         se_valid,
  output logic [127:0] se_data,
  input  logic         se_ready,
  output logic         se_abort,
  output logic         se_abort_fc1,   // the cut packet is FC1

  output logic         status_error
);

  typedef enum logic [1:0] {
    HEADER,
    DECIDE,
    PAYLOAD,
    CHECK
  } step_t;

  typedef enum logic [1:0] {
    LAYER_IDLE,
    LAYER_LOADING,
    LAYER_RUNNING,
    LAYER_REJECTED
  } layer_t;

  typedef enum logic [2:0] {
    SINK_NONE,
    SINK_CONFIG,
    SINK_BANK,
    SINK_PARAM,
    SINK_SE,
    SINK_STAGE
  } sink_t;

  localparam logic [3:0] CHECK_LAST = 4'd11;

  step_t       step;
  layer_t      layer;
  logic [2:0]  se_wanted;          // low bits of the next SE packet type the layer needs, 0 for none
  logic [15:0] expected;
  logic        expected_valid;

  // Header of the current packet
  logic [3:0]  header_type;
  logic [15:0] header_seq;
  logic [15:0] header_length;
  logic [15:0] header_address;
  logic        header_last;

  // Payload state
  sink_t       sink;
  logic [15:0] left;               // used beats still to deliver
  logic        ended;              // tlast has been read
  logic        checked;            // length errors apply
  logic        taken;              // the sequence number advances at the end
  logic        se_packet;          // delivery advances se_wanted
  logic        fill;               // zeros for a missing packet under a held header
  logic        started;
  logic        packet_error;

  // Lengths from the accepted configuration
  logic [10:0] fc1_length;
  logic [10:0] fc2_length;
  logic [9:0]  fc1_group;          // staged beats of a full FC1 group
  logic [7:0]  fc2_group;
  logic [10:0] stage_words;

  // BEAT HANDSHAKE
  // A packet that writes a memory ends only once its last write has gone out,
  // so that a NoC reset can never drop a write of a delivered packet.
  logic         left_zero;
  logic [1:0]   queue_count;       // writes waiting to go out
  logic         stage_open_q;
  logic         sink_ready;
  logic         beat_take;
  logic         tail_beat;
  logic         payload_done;
  logic         delivered;
  logic [127:0] beat_data;

  assign left_zero = left == '0;

  // The sequencer's flag is registered again here, to keep the path from the
  // sequencer out of the beat handshake.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_open_q <= 1'b0;
    end else begin
      stage_open_q <= stage_open;
    end
  end

  always_comb begin
    case (sink)
      SINK_SE: sink_ready = se_ready;
      SINK_STAGE: sink_ready = stage_open_q && !queue_count[1];
      SINK_BANK,
      SINK_PARAM: sink_ready = !queue_count[1];
      default: sink_ready = 1'b1;
    endcase
  end

  assign beat_take = noc_rst_n && step == PAYLOAD && !left_zero && sink_ready && (ended || fifo_valid);
  assign tail_beat = noc_rst_n && step == PAYLOAD && left_zero && !ended && fifo_valid;
  assign payload_done = noc_rst_n && step == PAYLOAD && left_zero && ended && queue_count == '0;
  assign delivered = noc_rst_n && step == PAYLOAD && left_zero && se_packet && queue_count == '0;
  assign beat_data = ended ? '0 : fifo_data[127:0];

  always_comb begin
    fifo_ready = 1'b0;
    if (noc_rst_n && step == HEADER) begin
      fifo_ready = 1'b1;
    end else if (noc_rst_n && step == PAYLOAD && !ended) begin
      fifo_ready = left_zero || sink_ready;
    end
  end

  assign se_valid = noc_rst_n && step == PAYLOAD && sink == SINK_SE && !left_zero && (ended || fifo_valid);
  assign se_data = beat_data;

  // PACKET DECISION
  logic        behind;             // from the header register
  logic        ahead;
  logic        se_match;
  logic [15:0] se_length;
  logic [15:0] fill_length;
  sink_t       se_sink;
  logic [9:0]  group_full;
  sink_t       decide_sink;
  logic [15:0] decide_length;
  logic        decide_checked;
  logic        decide_taken;
  logic        decide_se;
  logic        decide_fill;
  logic        decide_error;
  logic        decide_go;
  logic        decide_hold;
  logic        length_error;
  logic        decide_apply;

  assign se_match = layer == LAYER_RUNNING ? header_type == {1'b0, se_wanted} : header_type == PKT_FC1;

  always_comb begin
    case (header_type)
      PKT_FC1: se_length = 16'(fc1_length);
      PKT_FC2: se_length = 16'(fc2_length);
      default: se_length = header_length;
    endcase
  end

  // Staged packets always match se_wanted, except the FC1 that starts the layer.
  assign se_sink = cfg.stage_se ? SINK_STAGE : SINK_SE;
  assign group_full = se_wanted == PKT_FC2[2:0] ? 10'(fc2_group) : fc1_group;

  always_comb begin
    case (se_wanted)
      PKT_FC1[2:0]: fill_length = 16'(fc1_length);
      PKT_FC2[2:0]: fill_length = 16'(fc2_length);
      default: fill_length = '0;
    endcase
  end

  always_comb begin
    decide_sink = SINK_NONE;
    decide_length = '0;
    decide_checked = 1'b0;
    decide_taken = !behind;
    decide_se = 1'b0;
    decide_fill = 1'b0;
    decide_error = 1'b0;
    decide_go = 1'b0;
    decide_hold = 1'b0;
    if (!behind) begin
      case (header_type)
        PKT_CONFIG: begin
          if (layer == LAYER_IDLE || layer == LAYER_LOADING) begin
            decide_sink = SINK_CONFIG;
            decide_length = 16'd2;
            decide_checked = 1'b1;
          end else if (layer == LAYER_RUNNING && se_wanted != '0) begin
            // Missing SE packets count as empty, so the layer can finish
            decide_sink = se_wanted == PKT_LATE[2:0] ? SINK_BANK : se_sink;
            decide_length = fill_length;
            decide_taken = 1'b0;
            decide_se = 1'b1;
            decide_fill = 1'b1;
            decide_error = 1'b1;
          end else begin
            decide_hold = 1'b1;
          end
        end
        PKT_WEIGHTS,
        PKT_DWPARAM: begin
          if (layer == LAYER_LOADING) begin
            decide_sink = header_type == PKT_WEIGHTS ? SINK_BANK : SINK_PARAM;
            decide_length = header_length;
            decide_checked = 1'b1;
          end else begin
            decide_error = layer != LAYER_REJECTED;
          end
        end
        PKT_FC1,
        PKT_FC2,
        PKT_LATE: begin
          if ((layer == LAYER_LOADING || layer == LAYER_RUNNING) && se_match) begin
            decide_sink = header_type == PKT_LATE ? SINK_BANK : se_sink;
            decide_length = se_length;
            decide_checked = 1'b1;
            decide_se = 1'b1;
            decide_go = layer == LAYER_LOADING;
          end else begin
            decide_error = layer != LAYER_REJECTED;
          end
        end
        default: begin
          decide_error = layer != LAYER_REJECTED;
        end
      endcase
    end
  end

  assign length_error = decide_checked && header_length != decide_length;
  assign decide_apply = noc_rst_n && step == DECIDE && !decide_hold;

  // PACKET STEPS
  logic [3:0] check_count;
  logic       check_fail;
  logic       check_end;

  assign check_end = step == CHECK && check_count == CHECK_LAST;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= HEADER;
    end else begin
      case (step)
        HEADER: begin
          if (noc_rst_n && fifo_valid) begin
            step <= DECIDE;
          end
        end
        DECIDE: begin
          if (!noc_rst_n) begin
            step <= HEADER;
          end else if (!decide_hold) begin
            step <= PAYLOAD;
          end
        end
        PAYLOAD: begin
          if (!noc_rst_n) begin
            step <= HEADER;
          end else if (payload_done) begin
            if (fill) begin
              step <= DECIDE;
            end else if (sink == SINK_CONFIG) begin
              step <= CHECK;
            end else begin
              step <= HEADER;
            end
          end
        end
        default: begin
          if (check_end) begin
            step <= HEADER;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_count <= '0;
    end else if (step == CHECK) begin
      check_count <= check_count + 4'd1;
    end else begin
      check_count <= '0;
    end
  end

  // HEADER REGISTER
  logic header_clk;

  anthurium_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (step == HEADER && fifo_valid),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  // The sequence number is compared as the header is taken, to keep the
  // subtraction off the decision step. expected only changes once the
  // packet's last decision has been applied.
  logic [15:0] seq_distance;

  assign seq_distance = expected - fifo_data[23:8];

  always_ff @(posedge header_clk) begin
    header_type <= fifo_data[3:0];
    header_seq <= fifo_data[23:8];
    header_length <= fifo_data[39:24];
    header_address <= fifo_data[55:40];
    header_last <= fifo_data[128];
    behind <= expected_valid && seq_distance != '0 && !seq_distance[15];
    // Revision 1.2: a header ahead of the expected number follows a lost
    // packet. It is taken as before, and it is an error.
    ahead <= expected_valid && seq_distance[15];
  end

  // PAYLOAD COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sink <= SINK_NONE;
      left <= '0;
      ended <= 1'b0;
      checked <= 1'b0;
      taken <= 1'b0;
      se_packet <= 1'b0;
      fill <= 1'b0;
      started <= 1'b0;
    end else if (decide_apply) begin
      sink <= decide_sink;
      left <= decide_length;
      ended <= decide_fill || header_last;
      checked <= decide_checked;
      taken <= decide_taken;
      se_packet <= decide_se;
      fill <= decide_fill;
      started <= 1'b0;
    end else begin
      if (beat_take) begin
        left <= left - 16'd1;
        started <= 1'b1;
      end
      if ((beat_take || tail_beat) && fifo_data[128]) begin
        ended <= 1'b1;
      end
      if (delivered) begin
        se_packet <= 1'b0;
      end
    end
  end

  // SEQUENCE NUMBERS
  logic [15:0] next_seq;

  assign next_seq = header_seq + 16'd1;

  // Revision 1.2: a packet that is dropped (taken, for no sink and not a fill)
  // passes its number as soon as it is decided, so that a NoC reset that cuts it
  // leaves no gap before a resend from a later CONFIG. Other packets pass theirs
  // when they end.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expected <= '0;
      expected_valid <= 1'b0;
    end else if (check_end || (payload_done && sink != SINK_CONFIG && taken) ||
                 (decide_apply && decide_taken && decide_sink == SINK_NONE)) begin
      expected <= next_seq;
      expected_valid <= 1'b1;
    end
  end

  // LAYER STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      layer <= LAYER_IDLE;
    end else if (layer_done) begin
      layer <= LAYER_IDLE;
    end else if (check_end) begin
      layer <= check_fail ? LAYER_REJECTED : LAYER_LOADING;
    end else if (decide_apply && decide_go) begin
      layer <= LAYER_RUNNING;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      se_wanted <= '0;
    end else if (decide_apply && decide_go) begin
      se_wanted <= PKT_FC1[2:0];
    end else if (delivered) begin
      case (se_wanted)
        PKT_FC1[2:0]: se_wanted <= PKT_FC2[2:0];
        PKT_FC2[2:0]: se_wanted <= cfg.late_load ? PKT_LATE[2:0] : 3'd0;
        default: se_wanted <= 3'd0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      layer_go <= 1'b0;
      layer_reject <= 1'b0;
      late_done <= 1'b0;
      se_abort <= 1'b0;
      se_abort_fc1 <= 1'b0;
    end else begin
      layer_go <= decide_apply && decide_go;
      layer_reject <= check_end && check_fail;
      late_done <= delivered && se_wanted == PKT_LATE[2:0];
      se_abort <= !noc_rst_n && step == PAYLOAD && (sink == SINK_SE || sink == SINK_STAGE) && se_packet &&
                  started;
      // The flush follows the packet named here. An FC1 whose last write has
      // gone out still counts as cut until the cycle of its delivery.
      se_abort_fc1 <= se_wanted == PKT_FC1[2:0];
    end
  end

  // ERRORS
  logic long_error;
  logic short_error;
  logic past_end_error;

  assign long_error = tail_beat && checked;
  assign short_error = beat_take && ended && checked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_error <= 1'b0;
    end else if (decide_apply) begin
      packet_error <= length_error || ahead;
    end else if (long_error || short_error) begin
      packet_error <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_error <= 1'b0;
    end else if (check_end) begin
      status_error <= packet_error || check_fail;
    end else if ((decide_apply && (decide_error || length_error || ahead)) || long_error || short_error ||
                 past_end_error) begin
      status_error <= 1'b1;
    end
  end

  // BANK AND PARAMETER-STORE WRITES
  // Staged packets are written from stage_mark on, group after group. A group
  // with an odd number of beats leaves the odd half of its last pair-word
  // unwritten, so that every group starts on a pair-word. Only the last group
  // of a packet can be short, and it ends with the packet.
  logic [16:0]  write_word;        // pair-word or parameter word of the next beat
  logic         write_half;
  logic [9:0]   group_left;        // beats of the staged group still to come
  logic         group_last;
  logic         closes;
  logic [10:0]  stage_mark;        // first pair-word of the staged packet in progress
  logic [9:0]   stage_start;

  assign group_last = group_left == 10'd1 || left == 16'd1;
  assign closes = write_half || sink == SINK_PARAM || sink == SINK_STAGE && group_last;
  assign stage_start = decide_go ? cfg.se_base : stage_mark[9:0];

  always_ff @(posedge clk) begin
    if (decide_apply) begin
      write_word <= decide_sink == SINK_STAGE ? 17'(stage_start) : {1'b0, header_address};
      write_half <= 1'b0;
      group_left <= group_full;
    end else if (beat_take) begin
      write_word <= write_word + 17'(closes);
      write_half <= !closes;
      group_left <= group_left == 10'd1 ? group_full : group_left - 10'd1;
    end
  end

  // WRITE QUEUE
  // A bank write that meets an array or parameter read on its pair waits. The
  // queue has a second entry for the beat taken meanwhile, so that the beat
  // handshake depends only on registers. Both reads move on to the next
  // pair-word each time, so a held write goes out within a few cycles.
  logic         enqueue;
  logic         dequeue;
  logic         tail_slot;
  logic         head_slot;
  logic         head_bank;
  logic         head_stage;
  logic         head_closes;
  logic [9:0]   head_address;
  logic [127:0] head_data;
  logic         conflict;

  assign enqueue = beat_take && ((sink == SINK_BANK || sink == SINK_STAGE) && write_word[16:10] == '0 ||
                                 sink == SINK_PARAM && write_word[16:8] == '0);

  // Revision 1.2: a WEIGHTS or LATE beat beyond pair-word 1023, or a DWPARAM
  // beat beyond parameter-store word 255, is dropped with an error.
  assign past_end_error = beat_take && (sink == SINK_BANK && write_word[16:10] != '0 ||
                                        sink == SINK_PARAM && write_word[16:8] != '0);

  logic         entry_bank [2];
  logic         entry_stage [2];
  logic         entry_closes [2];
  logic         entry_half [2];
  logic [9:0]   entry_address [2];
  logic [127:0] entry_data [2];

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic         entry_clk;
    logic         bank_q;
    logic         stage_q;
    logic         closes_q;
    logic         half_q;
    logic [9:0]   address_q;
    logic [127:0] data_q;

    anthurium_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (enqueue && tail_slot == 1'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      bank_q <= sink != SINK_PARAM;
      stage_q <= sink == SINK_STAGE;
      closes_q <= closes;
      half_q <= write_half;
      address_q <= write_word[9:0];
      data_q <= beat_data;
    end

    assign entry_bank[e] = bank_q;
    assign entry_stage[e] = stage_q;
    assign entry_closes[e] = closes_q;
    assign entry_half[e] = half_q;
    assign entry_address[e] = address_q;
    assign entry_data[e] = data_q;
  end

  assign head_bank = entry_bank[head_slot];
  assign head_stage = entry_stage[head_slot];
  assign head_closes = entry_closes[head_slot];
  assign head_address = entry_address[head_slot];
  assign head_data = entry_data[head_slot];
  assign conflict = wb_rd_en && wb_rd_pair == head_address[1:0] ||
                    wb_prd_en && wb_prd_pair == head_address[1:0];

  // Writes still queued when the NoC reset reaches this domain are dropped,
  // so that no bank or parameter word changes while that reset is seen here.
  assign wb_wr_en = queue_count != '0 && head_bank && noc_rst_n && !conflict;
  assign wb_wr_addr = head_address;
  assign wb_wr_half = entry_half[head_slot];
  assign wb_wr_data = head_data;
  assign prm_wr_en = queue_count != '0 && !head_bank && noc_rst_n;
  assign prm_wr_addr = head_address[7:0];
  assign prm_wr_data = head_data;
  assign dequeue = wb_wr_en || prm_wr_en;

  always_ff @(posedge clk) begin
    if (!rst_n || !noc_rst_n) begin
      queue_count <= '0;
      tail_slot <= 1'b0;
      head_slot <= 1'b0;
    end else begin
      queue_count <= queue_count + 2'(enqueue) - 2'(dequeue);
      if (enqueue) begin
        tail_slot <= !tail_slot;
      end
      if (dequeue) begin
        head_slot <= !head_slot;
      end
    end
  end

  // STAGED PAIR-WORDS
  // A cut packet is staged again from its start.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_mark <= '0;
      stage_end <= '0;
    end else if (decide_apply && decide_go) begin
      stage_mark <= {1'b0, cfg.se_base};
      stage_end <= {1'b0, cfg.se_base};
    end else if (!noc_rst_n) begin
      stage_end <= stage_mark;
    end else begin
      if (delivered && sink == SINK_STAGE) begin
        stage_mark <= write_word[10:0];
      end
      if (wb_wr_en && head_stage && head_closes) begin
        stage_end <= 11'(head_address) + 11'd1;
      end
    end
  end

  // CONFIGURATION PAYLOAD
  logic [90:0] config_first;       // beat 1, H to pool_shift
  logic [81:0] config_second;      // beat 2, zero points and bases
  logic        first_clk;
  logic        second_clk;
  logic        config_clk;
  logic        config_commit;

  anthurium_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (beat_take && sink == SINK_CONFIG && left[1]),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  anthurium_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (beat_take && sink == SINK_CONFIG && left[0]),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge first_clk) begin
    config_first <= {beat_data[7:0], beat_data[15:8], beat_data[23:16], beat_data[31:24],
                     beat_data[40:32], beat_data[55:48], beat_data[56], beat_data[57],
                     beat_data[58], beat_data[59], beat_data[61:60], beat_data[71:64], beat_data[77:72],
                     beat_data[95:80], beat_data[101:96]};
  end

  always_ff @(posedge second_clk) begin
    config_second <= {beat_data[7:0], beat_data[15:8], beat_data[23:16], beat_data[31:24],
                      beat_data[41:32], beat_data[57:48], beat_data[73:64], beat_data[89:80],
                      beat_data[105:96]};
  end

  assign config_commit = payload_done && sink == SINK_CONFIG;

  anthurium_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_commit || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      cfg <= '0;
    end else begin
      cfg <= {config_first, config_second};
    end
  end

  // GEOMETRY
  // A rejected layer still sends a frame, so the output sizes use H, W and Cout
  // clamped to a legal value, which changes nothing for an accepted layer.
  logic [7:0] height_min1;
  logic [7:0] width_min1;
  logic [7:0] cout_clamped;
  logic [7:0] hout;
  logic [7:0] wout;
  logic [2:0] in_words;
  logic [2:0] out_words;
  logic [4:0] dw_words;
  logic [3:0] exp_groups;
  logic [1:0] out_groups;
  logic [1:0] sq_groups;
  logic [7:0] strips;
  logic       geom_clk;

  assign height_min1 = cfg.height == '0 ? 8'd1 : cfg.height;
  assign width_min1 = cfg.width == '0 ? 8'd1 : cfg.width;

  always_comb begin
    if (cfg.cout == '0) begin
      cout_clamped = 8'd1;
    end else if (cfg.cout > 8'(MAX_COUT)) begin
      cout_clamped = 8'(MAX_COUT);
    end else begin
      cout_clamped = cfg.cout;
    end
  end

  anthurium_clock_gate u_geom_gate (
    .clk         (clk),
    .enable      ((step == CHECK && check_count == '0) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (geom_clk)
  );

  always_ff @(posedge geom_clk) begin
    if (!rst_n) begin
      hout <= '0;
      wout <= '0;
      in_words <= '0;
      out_words <= '0;
      dw_words <= '0;
      exp_groups <= '0;
      out_groups <= '0;
      sq_groups <= '0;
    end else begin
      hout <= cfg.stride2 ? 8'(({1'b0, height_min1} + 9'd1) >> 1) : height_min1;
      wout <= cfg.stride2 ? 8'(({1'b0, width_min1} + 9'd1) >> 1) : width_min1;
      in_words <= 3'(({1'b0, cfg.cin} + 9'd15) >> 4);
      out_words <= 3'((cout_clamped + 8'd15) >> 4);
      dw_words <= 5'((cfg.cexp + 9'd15) >> 4);
      exp_groups <= 4'((cfg.cexp + 9'd31) >> 5);
      out_groups <= 2'((cout_clamped + 8'd31) >> 5);
      sq_groups <= 2'(({1'b0, cfg.csq} + 9'd31) >> 5);
    end
  end

  assign geom = '{
    hout: hout,
    wout: wout,
    in_words: in_words,
    out_words: out_words,
    dw_words: dw_words,
    exp_groups: exp_groups,
    out_groups: out_groups,
    sq_groups: sq_groups,
    strips: strips
  };

  // CONFIGURATION CHECKS
  // The products and the strip count are built one bit per cycle, most
  // significant first, while the decoder waits in the CHECK step. The line
  // size and the bank fit take one more cycle each, so that the rule check
  // starts from registers.
  logic [15:0] frame_pixels;
  logic [7:0]  line_columns_q;
  logic [12:0] line_words;
  logic [10:0] exp_w_words;
  logic [9:0]  prj_w_words;
  logic [8:0]  strip_span;
  logic [7:0]  line_columns;
  logic [8:0]  dividend;
  logic [7:0]  remainder;
  logic [8:0]  partial;
  logic        fits;
  logic [8:0]  multiplier;
  logic [15:0] frame_bytes;
  logic [16:0] frame_sum;
  logic        frame_over;
  logic        rule_fail;
  logic [7:0]  exp_p_words;
  logic [6:0]  prj_p_words;
  logic [11:0] total_words;
  logic [11:0] total_words_q;
  logic [10:0] fc1_weights;
  logic [10:0] fc2_weights;
  logic        range_fail;
  logic        residual_fail;
  logic        strip_fail;
  logic        bank_fail;
  logic        bank_fail_q;
  logic        stage_fail;
  logic        stage_fail_q;

  assign strip_span = cfg.stride2 ? {cfg.strip_cols, 1'b1} : 9'(cfg.strip_cols) + 9'd2;
  assign line_columns = {1'b0, cfg.width} < strip_span ? cfg.width : strip_span[7:0];
  assign partial = {remainder, dividend[8]};
  assign fits = partial >= {1'b0, cfg.strip_cols};
  assign frame_sum = {frame_bytes, 1'b0} + (multiplier[8] ? {1'b0, frame_pixels} : 17'd0);
  assign exp_p_words = 8'((cfg.cexp + 9'd3) >> 2);
  assign prj_p_words = 7'(({1'b0, cfg.cout} + 9'd3) >> 2);
  assign total_words = 12'(exp_w_words) + 12'(prj_w_words) + 12'(exp_p_words) + 12'(prj_p_words);
  assign fc1_weights = sq_groups[1] ? {cfg.cexp, 2'b00} : {1'b0, cfg.cexp, 1'b0};
  assign fc2_weights = {10'(cfg.csq[6:0]) * 10'(exp_groups), 1'b0};

  always_comb begin
    range_fail = cfg.cin == '0 || cfg.cin > 8'(MAX_CIN);
    range_fail = range_fail || cfg.cout == '0 || cfg.cout > 8'(MAX_COUT);
    range_fail = range_fail || cfg.cexp == '0 || cfg.cexp > 9'(MAX_CEXP);
    range_fail = range_fail || cfg.csq == '0 || cfg.csq > 8'(MAX_CSQ);
    range_fail = range_fail || cfg.height == '0 || cfg.width == '0;
    residual_fail = cfg.residual && (cfg.stride2 || cfg.cin != cfg.cout);
    strip_fail = cfg.strip_cols == '0 || cfg.strip_cols > wout || line_words > 13'(LINE_WORDS);
    bank_fail = 12'(cfg.exp_w_base) + 12'(exp_w_words) > 12'(BANK_PAIR_WORDS);
    bank_fail = bank_fail || 12'(cfg.prj_w_base) + 12'(prj_w_words) > 12'(BANK_PAIR_WORDS);
    bank_fail = bank_fail || 12'(cfg.exp_p_base) + 12'(exp_p_words) > 12'(BANK_PAIR_WORDS);
    bank_fail = bank_fail || 12'(cfg.prj_p_base) + 12'(prj_p_words) > 12'(BANK_PAIR_WORDS);
  end

  assign stage_fail = cfg.stage_se && 12'(cfg.se_base) + 12'(stage_words) > 12'(BANK_PAIR_WORDS);

  always_ff @(posedge clk) begin
    if (check_count == 4'd1) begin
      frame_pixels <= hout * wout;
      line_columns_q <= line_columns;
      exp_w_words <= 11'(cfg.cin[6:0]) * 11'(exp_groups);
      prj_w_words <= out_groups[1] ? {cfg.cexp, 1'b0} : {1'b0, cfg.cexp};
      fc1_length <= fc1_weights + ((11'(cfg.csq) + 11'd1) >> 1);
      fc2_length <= fc2_weights + ((11'(cfg.cexp) + 11'd1) >> 1);
      fc1_group <= {cfg.cexp, 1'b0} + 10'd16;
      fc2_group <= {cfg.csq[6:0], 1'b0} + 8'd16;
      dividend <= 9'(wout) + 9'(cfg.strip_cols) - 9'd1;
      remainder <= '0;
      strips <= '0;
      multiplier <= cfg.cexp;
      frame_bytes <= '0;
      frame_over <= 1'b0;
    end else if (step == CHECK && check_count != CHECK_LAST) begin
      dividend <= {dividend[7:0], 1'b0};
      remainder <= fits ? 8'(partial - {1'b0, cfg.strip_cols}) : partial[7:0];
      strips <= {strips[6:0], fits};
      multiplier <= {multiplier[7:0], 1'b0};
      frame_bytes <= frame_sum[15:0];
      frame_over <= frame_over || frame_sum > 17'(FRAME_BYTES);
    end
  end

  always_ff @(posedge clk) begin
    if (check_count == 4'd2) begin
      line_words <= line_columns_q * dw_words;
      total_words_q <= total_words;
      bank_fail_q <= bank_fail;
    end
    if (check_count == 4'd3) begin
      rule_fail <= range_fail || residual_fail || strip_fail || bank_fail_q ||
                   !cfg.late_load && total_words_q > 12'(BANK_PAIR_WORDS) || cfg.dw_act == 2'd3;
    end
  end

  // The staged size is summed over two cycles and checked in a third.
  always_ff @(posedge clk) begin
    if (check_count == 4'd1) begin
      stage_words <= 11'(fc1_weights[10:1]) + 11'(fc2_weights[10:1]);
    end else if (check_count == 4'd2) begin
      stage_words <= stage_words + 11'(exp_p_words) + ((11'(cfg.csq) + 11'd3) >> 2);
    end
    if (check_count == 4'd3) begin
      stage_fail_q <= stage_fail;
    end
  end

  assign check_fail = rule_fail || stage_fail_q || frame_over;

  // CHECKS
  // The sequence flags taken with the header still hold at every decision.
  assert property (@(posedge clk) disable iff (!rst_n)
    step == DECIDE |-> ahead == (expected_valid && 16'(expected - header_seq) >= 16'h8000) &&
                       behind == (expected_valid && expected != header_seq && 16'(expected - header_seq) < 16'h8000));

endmodule
