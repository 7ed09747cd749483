// Packs projection results into act_out beats and sends the fill frame of a rejected layer.
module anthurium_output_packer
  import anthurium_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         proj_init,
  input  logic         reject_init,
  input  logic         run_proj,
  input  logic [5:0]   cout_m1,
  input  logic [15:0]  pixels,
  input  layer_cfg_t   cfg,
  input  logic         reject_in_done,

  input  logic         in_valid,
  input  logic [7:0]   in_byte,

  input  logic         reserve,
  input  logic [1:0]   reserve_beats,
  output logic [1:0]   free_beats,

  output logic [127:0] act_out_tdata,
  output logic         act_out_tvalid_q,
  output logic         act_out_tlast,
  input  logic         act_out_tready,
  output logic         proj_done,
  output logic         reject_done
);

  logic sent;

  assign sent = act_out_tvalid_q && act_out_tready;

  // CREDITS
  // The array reserves the beats of a group before its last step. The
  // assembly register and the output register hold two beats between them.
  logic [1:0] owed_q;

  assign free_beats = 2'd2 - owed_q;

  always_ff @(posedge clk) begin
    if (!rst_n || proj_init) begin
      owed_q <= '0;
    end else begin
      owed_q <= owed_q + (reserve ? reserve_beats : 2'd0) - 2'(sent && run_proj);
    end
  end

  // ASSEMBLY
  logic [5:0]   channel_q;
  logic [15:0]  pixel_q;
  logic         beat_end;
  logic         pixel_end;
  logic         frame_end;
  logic [127:0] beat_value;
  logic         held_q;
  logic         held_last_q;
  logic [127:0] held_q_data;
  logic         assembly_clk;
  logic         out_free;

  assign pixel_end = channel_q == cout_m1;
  assign beat_end = in_valid && (channel_q[3:0] == 4'hf || pixel_end);
  assign frame_end = pixel_end && pixel_q == pixels - 16'd1;
  assign out_free = !act_out_tvalid_q || act_out_tready;

  // Bytes above the last channel of a partial beat are cleared here, since
  // the register still holds the previous beat's bytes.
  logic [15:0] keep;

  assign keep = ~(16'hffff << channel_q[3:0]);

  for (genvar b = 0; b < 16; b++) begin : g_byte
    assign beat_value[8*b +: 8] = channel_q[3:0] == 4'(b) ? in_byte : keep[b] ? held_q_data[8*b +: 8] : 8'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || proj_init) begin
      channel_q <= '0;
      pixel_q <= '0;
    end else if (in_valid) begin
      channel_q <= pixel_end ? 6'd0 : channel_q + 6'd1;
      if (pixel_end) begin
        pixel_q <= pixel_q + 16'd1;
      end
    end
  end

  anthurium_clock_gate u_assembly_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (assembly_clk)
  );

  always_ff @(posedge assembly_clk) begin
    held_q_data <= beat_value;
    held_last_q <= frame_end;
  end

  // REJECT FRAME
  logic       reject_on_q;
  logic [7:0] reject_rows_q;
  logic [7:0] reject_cols_q;
  logic [1:0] reject_beats_m1_q;
  logic [6:0] reject_channels_q;
  logic [7:0] reject_row_q;
  logic [7:0] reject_col_q;
  logic [1:0] reject_beat_q;
  logic       reject_last;
  logic       reject_send;
  logic       reject_sent_q;
  logic [127:0] reject_value;
  logic [7:0] height;
  logic [7:0] width;
  logic [7:0] cout_bounded;

  assign height = cfg.height == 8'd0 ? 8'd1 : cfg.height;
  assign width = cfg.width == 8'd0 ? 8'd1 : cfg.width;
  assign cout_bounded = cfg.cout == 8'd0 ? 8'd1 : cfg.cout > 8'd64 ? 8'd64 : cfg.cout;
  assign reject_last = reject_beat_q == reject_beats_m1_q && reject_col_q == reject_cols_q - 8'd1 &&
                       reject_row_q == reject_rows_q - 8'd1;
  assign reject_send = reject_on_q && out_free;

  for (genvar b = 0; b < 16; b++) begin : g_fill
    assign reject_value[8*b +: 8] = {1'b0, reject_beat_q, 4'(b)} < reject_channels_q ? cfg.zp_out : 8'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reject_on_q <= 1'b0;
      reject_sent_q <= 1'b0;
      reject_done <= 1'b0;
    end else begin
      reject_done <= 1'b0;
      if (reject_init) begin
        reject_on_q <= 1'b1;
        reject_sent_q <= 1'b0;
      end else begin
        if (reject_send && reject_last) begin
          reject_on_q <= 1'b0;
        end
        if (sent && act_out_tlast && !run_proj) begin
          reject_sent_q <= 1'b1;
        end
        if (reject_sent_q && reject_in_done) begin
          reject_sent_q <= 1'b0;
          reject_done <= 1'b1;
        end
      end
    end
    if (reject_init) begin
      reject_rows_q <= cfg.stride2 ? 8'((9'(height) + 9'd1) >> 1) : height;
      reject_cols_q <= cfg.stride2 ? 8'((9'(width) + 9'd1) >> 1) : width;
      reject_channels_q <= cout_bounded[6:0];
      reject_beats_m1_q <= 2'((cout_bounded - 8'd1) >> 4);
      reject_row_q <= '0;
      reject_col_q <= '0;
      reject_beat_q <= '0;
    end else if (reject_send) begin
      if (reject_beat_q != reject_beats_m1_q) begin
        reject_beat_q <= reject_beat_q + 2'd1;
      end else begin
        reject_beat_q <= '0;
        if (reject_col_q != reject_cols_q - 8'd1) begin
          reject_col_q <= reject_col_q + 8'd1;
        end else begin
          reject_col_q <= '0;
          reject_row_q <= reject_row_q + 8'd1;
        end
      end
    end
  end

  // OUTPUT REGISTER
  // A finished beat goes straight out when the register frees in the same
  // cycle, and waits in the assembly register otherwise. The credits keep new
  // bytes away until it has left.
  logic load_out;
  logic load_held;

  assign load_out = beat_end && out_free;
  assign load_held = held_q && out_free;

  always_ff @(posedge clk) begin
    if (!rst_n || proj_init) begin
      held_q <= 1'b0;
    end else if (beat_end && !out_free) begin
      held_q <= 1'b1;
    end else if (load_held) begin
      held_q <= 1'b0;
    end
    if (!rst_n) begin
      act_out_tvalid_q <= 1'b0;
      act_out_tlast <= 1'b0;
      proj_done <= 1'b0;
    end else begin
      if (load_out || load_held || reject_send) begin
        act_out_tvalid_q <= 1'b1;
      end else if (sent) begin
        act_out_tvalid_q <= 1'b0;
      end
      proj_done <= sent && act_out_tlast && run_proj;
      if (load_out) begin
        act_out_tlast <= frame_end;
      end else if (load_held) begin
        act_out_tlast <= held_last_q;
      end else if (reject_send) begin
        act_out_tlast <= reject_last;
      end
    end
    if (load_out) begin
      act_out_tdata <= beat_value;
    end else if (load_held) begin
      act_out_tdata <= held_q_data;
    end else if (reject_send) begin
      act_out_tdata <= reject_value;
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) in_valid |-> !held_q);

endmodule
