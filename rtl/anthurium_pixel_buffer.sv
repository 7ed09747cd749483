// Two pixel slots filled from act_in, read by the array in expansion and by the residual add in projection.
module anthurium_pixel_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         fill_start,
  input  logic         reject_start,
  input  logic         reject_passes,   // two frame passes to consume
  input  logic [2:0]   pin,
  input  logic [7:0]   rows,
  input  logic [7:0]   strips,
  input  logic [7:0]   width_first,
  input  logic [7:0]   width_mid,
  input  logic [7:0]   width_last,

  input  logic [127:0] act_in_tdata,
  input  logic         act_in_tvalid,
  input  logic         act_in_tlast,
  output logic         act_in_tready_q,
  output logic         reject_in_done,

  output logic [5:0]   slot_beats,      // beats present, three bits a slot
  output logic [1:0]   slot_busy,
  input  logic         issue_slot,
  input  logic [5:0]   issue_index,
  output logic [7:0]   issue_byte,
  input  logic         issue_release,
  input  logic         issue_retain,
  input  logic [5:0]   residual_index,
  output logic [7:0]   residual_byte,
  input  logic         residual_release
);

  localparam int SLOTS = 2;
  localparam int BEATS = 4;

  // FILL ORDER
  logic       reject_on_q;
  logic [1:0] reject_left_q;
  logic       accept;
  logic       fill_slot_q;
  logic [1:0] fill_beat_q;
  logic       pixel_end;
  logic [1:0] claim_q;
  logic       walk_last;
  logic       walk_done;

  assign accept = act_in_tvalid && act_in_tready_q;
  assign pixel_end = accept && !reject_on_q && 3'(fill_beat_q) == pin - 3'd1;

  anthurium_strip_walker u_fill_walk (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (fill_start),
    .advance     (pixel_end),
    .rows        (rows),
    .strips      (strips),
    .width_first (width_first),
    .width_mid   (width_mid),
    .width_last  (width_last),
    .strip       (),
    .row         (),
    .col         (),
    .last_col    (),
    .last_row    (),
    .last_pixel  (walk_last),
    .done        (walk_done)
  );

  // SLOT STATE
  // A slot is claimed by its first beat and freed when the array has issued
  // the pixel (expansion) or the residual add has read it (projection).
  logic       residual_slot_q;
  logic [2:0] beats_q [SLOTS];

  always_ff @(posedge clk) begin
    if (!rst_n || fill_start) begin
      fill_slot_q <= 1'b0;
      fill_beat_q <= '0;
      claim_q <= '0;
      slot_busy <= '0;
      residual_slot_q <= 1'b0;
      for (int s = 0; s < SLOTS; s++) begin
        beats_q[s] <= '0;
      end
    end else begin
      if (accept && !reject_on_q) begin
        fill_beat_q <= pixel_end ? 2'd0 : fill_beat_q + 2'd1;
        if (pixel_end) begin
          fill_slot_q <= !fill_slot_q;
        end
      end
      for (int s = 0; s < SLOTS; s++) begin
        if (issue_release && issue_slot == 1'(s) || residual_release && residual_slot_q == 1'(s)) begin
          claim_q[s] <= 1'b0;
          beats_q[s] <= '0;
          slot_busy[s] <= 1'b0;
        end else begin
          if (accept && !reject_on_q && fill_slot_q == 1'(s)) begin
            claim_q[s] <= 1'b1;
            beats_q[s] <= beats_q[s] + 3'd1;
          end
          if (issue_retain && issue_slot == 1'(s)) begin
            slot_busy[s] <= 1'b1;
          end
        end
      end
      if (residual_release) begin
        residual_slot_q <= !residual_slot_q;
      end
    end
  end

  assign slot_beats = {beats_q[1], beats_q[0]};

  // READY
  // The ready register looks at the claims of this cycle, so a slot freed now
  // is offered one cycle later. This keeps the array's issue decision off the
  // port timing.
  logic       next_slot;
  logic [1:0] next_beat;
  logic       fill_more;
  logic       reject_more;

  assign next_slot = pixel_end ? !fill_slot_q : fill_slot_q;
  assign next_beat = pixel_end ? 2'd0 : fill_beat_q + 2'(accept && !reject_on_q);
  assign fill_more = !walk_done && !(pixel_end && walk_last) && (next_beat != 2'd0 || !claim_q[next_slot]);
  assign reject_more = reject_on_q && !(accept && act_in_tlast && reject_left_q == 2'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      act_in_tready_q <= 1'b0;
      reject_on_q <= 1'b0;
      reject_left_q <= '0;
      reject_in_done <= 1'b0;
    end else begin
      act_in_tready_q <= !fill_start && !reject_start && (reject_on_q ? reject_more : fill_more);
      if (reject_start) begin
        reject_on_q <= 1'b1;
        reject_left_q <= reject_passes ? 2'd2 : 2'd1;
        reject_in_done <= 1'b0;
      end else if (accept && act_in_tlast && reject_on_q) begin
        reject_left_q <= reject_left_q - 2'd1;
        if (reject_left_q == 2'd1) begin
          reject_on_q <= 1'b0;
          reject_in_done <= 1'b1;
        end
      end
    end
  end

  // SLOT DATA
  logic [127:0] beat_data [SLOTS][BEATS];

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    for (genvar b = 0; b < BEATS; b++) begin : g_beat
      logic         beat_clk;
      logic [127:0] data_q;

      anthurium_clock_gate u_beat_gate (
        .clk         (clk),
        .enable      (accept && !reject_on_q && fill_slot_q == 1'(s) && fill_beat_q == 2'(b)),
        .test_enable (scan_en),
        .gated_clk   (beat_clk)
      );

      always_ff @(posedge beat_clk) begin
        data_q <= act_in_tdata;
      end

      assign beat_data[s][b] = data_q;
    end
  end

  assign issue_byte = beat_data[issue_slot][issue_index[5:4]][8*issue_index[3:0] +: 8];
  assign residual_byte = beat_data[residual_slot_q][residual_index[5:4]][8*residual_index[3:0] +: 8];

endmodule
