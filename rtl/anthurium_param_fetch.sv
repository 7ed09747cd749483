// Requantization parameters for the drain, prefetched from the banks or taken from SE beats.
module anthurium_param_fetch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         init,
  input  logic         flush,

  // BANK PREFETCH
  input  logic         fetch_on,
  input  logic [9:0]   base,
  input  logic [5:0]   words_m1,       // parameter words of one pixel, less one
  input  logic [2:0]   last_channels,     // channels in the last of them
  input  logic         rd_go_next,
  input  logic [1:0]   rd_pair_next,
  output logic         fetch_priority,
  output logic [1:0]   fetch_pair,
  output logic         prd_en,
  output logic [9:0]   prd_addr,
  input  logic [255:0] prd_data,
  input  logic         commit,
  input  logic [3:0]   commit_words,
  output logic         param_ready,

  // STAGED SE PARAMETERS
  input  logic         stage_load,
  input  logic [9:0]   stage_addr,     // first parameter word of the group
  input  logic [5:0]   stage_channels,

  // SE BEATS
  input  logic         se_push,
  input  logic [127:0] se_data,
  input  logic [1:0]   se_channels,
  output logic         se_room,
  output logic [4:0]   channels_available,

  // DRAIN
  input  logic         consume,
  output logic         param_available,
  output logic [31:0]  bias,
  output logic [15:0]  mult,
  output logic [5:0]   shift
);

  localparam int DEPTH = 4;
  localparam int CHANNELS = 4;

  typedef struct packed {
    logic [31:0] bias;
    logic [15:0] mult;
    logic [5:0]  shift;
  } channel_param_t;

  // OCCUPANCY
  logic [2:0] count_q;         // entries present
  logic [2:0] reserved_q;      // entries present or on their way
  logic [3:0] committed_q;     // entries owed to issued groups
  logic       want;
  logic       fetch_go;
  logic       arrive;
  logic       push;
  logic       pop;

  logic [5:0] stage_left_q;    // staged channels still to fetch
  logic       stage_want;

  assign stage_want = stage_left_q != 6'd0;
  assign want = (fetch_on || stage_want) && reserved_q < 3'(DEPTH);
  assign se_room = reserved_q < 3'(DEPTH);
  assign param_available = count_q != 3'd0;
  // The next group's first word only has to be requested, because it arrives
  // within the bank latency and well before that group's drain begins.
  assign param_ready = {1'b0, reserved_q} > committed_q;

  // FETCH ORDER
  // Parameter words of a pixel are consecutive, group after group. A read may
  // not use the pair that the array reads in the same cycle. After one lost
  // cycle the fetcher takes priority and the array yields, so a wanted word is
  // read within two cycles and every drain finds its parameters in time. A
  // staged SE group's words follow its weights and are fetched after its last
  // step, always with priority, to keep the array's issue off this path.
  logic [5:0] word_q;
  logic [9:0] stage_addr_q;
  logic       blocked_q;
  logic       conflict;
  logic [2:0] fetch_channels;

  assign fetch_pair = stage_want ? stage_addr_q[1:0] : base[1:0] + word_q[1:0];
  assign conflict = rd_go_next && rd_pair_next == fetch_pair;
  assign fetch_go = want && !conflict;
  assign fetch_priority = (blocked_q || stage_want) && want;

  always_comb begin
    if (stage_want) begin
      fetch_channels = stage_left_q > 6'd4 ? 3'(CHANNELS) : stage_left_q[2:0];
    end else begin
      fetch_channels = word_q == words_m1 ? last_channels : 3'(CHANNELS);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || init || flush) begin
      word_q <= '0;
      stage_left_q <= '0;
      blocked_q <= 1'b0;
      prd_en <= 1'b0;
    end else begin
      if (stage_load) begin
        stage_left_q <= stage_channels;
      end else if (fetch_go && stage_want) begin
        stage_left_q <= stage_left_q - 6'(fetch_channels);
      end else if (fetch_go) begin
        word_q <= word_q == words_m1 ? 6'd0 : word_q + 6'd1;
      end
      blocked_q <= want && conflict;
      prd_en <= fetch_go;
    end
    if (stage_load) begin
      stage_addr_q <= stage_addr;
    end else if (fetch_go && stage_want) begin
      stage_addr_q <= stage_addr_q + 10'd1;
    end
    prd_addr <= stage_want ? stage_addr_q : base + 10'(word_q);
  end

  // READ RETURN
  localparam int LATENCY = 3;

  logic [LATENCY-1:0] return_valid_q;
  logic [2:0]         return_channels_q [LATENCY+1];

  always_ff @(posedge clk) begin
    if (!rst_n || init || flush) begin
      return_valid_q <= '0;
    end else begin
      return_valid_q <= {return_valid_q[LATENCY-2:0], prd_en};
    end
    return_channels_q[0] <= fetch_channels;
    for (int s = 1; s <= LATENCY; s++) begin
      return_channels_q[s] <= return_channels_q[s-1];
    end
  end

  assign arrive = return_valid_q[LATENCY-1];
  assign push = arrive || se_push;

  // ENTRIES
  logic [1:0]        write_q;
  logic [1:0]        read_q;
  logic [1:0]        head_sub_q;
  logic [255:0]      push_word;
  logic [2:0]        push_channels;
  channel_param_t       entry [DEPTH][CHANNELS];
  logic [2:0]        entry_channels [DEPTH];

  assign push_word = arrive ? prd_data : {128'd0, se_data};
  assign push_channels = arrive ? return_channels_q[LATENCY] : {1'b0, se_channels};

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic        entry_clk;
    channel_param_t param_q [CHANNELS];
    logic [2:0]  channels_q;

    anthurium_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && write_q == 2'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      channels_q <= push_channels;
      for (int c = 0; c < CHANNELS; c++) begin
        param_q[c].bias <= push_word[64*c +: 32];
        param_q[c].mult <= push_word[64*c + 32 +: 16];
        param_q[c].shift <= push_word[64*c + 48 +: 6];
      end
    end

    assign entry_channels[e] = channels_q;
    for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
      assign entry[e][c] = param_q[c];
    end
  end

  // DRAIN SIDE
  channel_param_t head;
  channel_param_t select_q;
  channel_param_t align_q;

  assign head = entry[read_q][head_sub_q];
  assign pop = consume && {1'b0, head_sub_q} == entry_channels[read_q] - 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n || init || flush) begin
      write_q <= '0;
      read_q <= '0;
      head_sub_q <= '0;
      count_q <= '0;
      reserved_q <= '0;
      committed_q <= '0;
      channels_available <= '0;
    end else begin
      if (push) begin
        write_q <= write_q + 2'd1;
      end
      if (pop) begin
        read_q <= read_q + 2'd1;
        head_sub_q <= '0;
      end else if (consume) begin
        head_sub_q <= head_sub_q + 2'd1;
      end
      count_q <= count_q + 3'(push) - 3'(pop);
      reserved_q <= reserved_q + 3'(fetch_go || se_push) - 3'(pop);
      committed_q <= committed_q + (commit ? commit_words : 4'd0) - 4'(pop && fetch_on);
      channels_available <= channels_available + (push ? 5'(push_channels) : 5'd0) - 5'(consume);
    end
    select_q <= head;
    align_q <= select_q;
  end

  assign bias = align_q.bias;
  assign mult = align_q.mult;
  assign shift = align_q.shift;

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) consume |-> param_available);
  assert property (@(posedge clk) disable iff (!rst_n) !(arrive && se_push));
  assert property (@(posedge clk) disable iff (!rst_n) stage_load |-> !stage_want);
  assert property (@(posedge clk) disable iff (!rst_n) stage_want |-> !rd_go_next);

endmodule
