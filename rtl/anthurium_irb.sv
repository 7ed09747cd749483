// Squeeze-excitation inverted-residual engine, one layer per pass.
module anthurium_irb
  import anthurium_pkg::*;
(
  input  logic         core_clk,
  input  logic         noc_clk,
  input  logic         core_rst_n,
  input  logic         noc_rst_n,

  input  logic [127:0] act_in_tdata,
  input  logic         act_in_tvalid,
  input  logic         act_in_tlast,
  output logic         act_in_tready,

  output logic [127:0] act_out_tdata,
  output logic         act_out_tvalid,
  output logic         act_out_tlast,
  input  logic         act_out_tready,

  input  logic [127:0] noc_tdata,
  input  logic         noc_tvalid,
  input  logic         noc_tlast,
  output logic         noc_tready,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out,

  output logic         status_error
);

  // RESETS
  logic core_rst_sync_n;    // core_rst_n, released on core_clk
  logic noc_rst_sync_n;     // noc_rst_n, released on noc_clk
  logic noc_rst_core_n;     // noc_rst_n seen on core_clk, both edges synchronized
  logic core_rst_noc_n;     // core_rst_n seen on noc_clk, both edges synchronized

  anthurium_reset_sync u_core_rst (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_sync_n)
  );

  anthurium_reset_sync u_noc_rst (
    .clk       (noc_clk),
    .rst_in_n  (noc_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (noc_rst_sync_n)
  );

  anthurium_reset_cross u_noc_rst_core (
    .clk       (core_clk),
    .rst_in_n  (noc_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (noc_rst_core_n)
  );

  anthurium_reset_cross u_core_rst_noc (
    .clk       (noc_clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_noc_n)
  );

  // NOC INGRESS AND FIFO
  logic         fifo_wr_valid;
  logic [128:0] fifo_wr_data;
  logic         fifo_wr_ready;
  logic         fifo_rd_valid;
  logic [128:0] fifo_rd_data;
  logic         fifo_rd_ready;
  logic         noc_tready_q;

  anthurium_noc_ingress u_ingress (
    .clk          (noc_clk),
    .rst_n        (noc_rst_sync_n),
    .core_rst_n   (core_rst_noc_n),
    .scan_en      (scan_en),
    .noc_tdata    (noc_tdata),
    .noc_tvalid   (noc_tvalid),
    .noc_tlast    (noc_tlast),
    .noc_tready_q (noc_tready_q),
    .wr_valid     (fifo_wr_valid),
    .wr_data      (fifo_wr_data),
    .wr_ready     (fifo_wr_ready)
  );

  anthurium_async_fifo u_fifo (
    .wr_clk        (noc_clk),
    .wr_rst_n      (noc_rst_sync_n),
    .wr_peer_rst_n (core_rst_noc_n),
    .scan_en       (scan_en),
    .wr_valid      (fifo_wr_valid),
    .wr_data       (fifo_wr_data),
    .wr_ready      (fifo_wr_ready),
    .rd_clk        (core_clk),
    .rd_rst_n      (core_rst_sync_n),
    .rd_peer_rst_n (noc_rst_core_n),
    .rd_valid      (fifo_rd_valid),
    .rd_data       (fifo_rd_data),
    .rd_ready      (fifo_rd_ready)
  );

  // DECODER
  layer_cfg_t   cfg;
  layer_geom_t  geom;
  logic         layer_go;
  logic         layer_reject;
  logic         layer_done;
  logic         late_done;
  logic         wb_wr_en;
  logic [9:0]   wb_wr_addr;
  logic         wb_wr_half;
  logic [127:0] wb_wr_data;
  logic         prm_wr_en;
  logic [7:0]   prm_wr_addr;
  logic [127:0] prm_wr_data;
  logic         se_valid;
  logic [127:0] se_data;
  logic         se_ready;
  logic         se_abort;
  logic         se_abort_fc1;
  logic [10:0]  stage_end;
  logic         stage_open;
  logic         wb_rd_en;
  logic [9:0]   wb_rd_addr;
  logic         wb_prd_en;
  logic [9:0]   wb_prd_addr;

  anthurium_decoder u_decoder (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .noc_rst_n    (noc_rst_core_n),
    .scan_en      (scan_en),
    .fifo_valid   (fifo_rd_valid),
    .fifo_data    (fifo_rd_data),
    .fifo_ready   (fifo_rd_ready),
    .cfg          (cfg),
    .geom         (geom),
    .layer_go     (layer_go),
    .layer_reject (layer_reject),
    .layer_done   (layer_done),
    .late_done    (late_done),
    .stage_open   (stage_open),
    .wb_wr_en     (wb_wr_en),
    .wb_wr_addr   (wb_wr_addr),
    .wb_wr_half   (wb_wr_half),
    .wb_wr_data   (wb_wr_data),
    .wb_rd_en     (wb_rd_en),
    .wb_rd_pair   (wb_rd_addr[1:0]),
    .wb_prd_en    (wb_prd_en),
    .wb_prd_pair  (wb_prd_addr[1:0]),
    .stage_end    (stage_end),
    .prm_wr_en    (prm_wr_en),
    .prm_wr_addr  (prm_wr_addr),
    .prm_wr_data  (prm_wr_data),
    .se_valid     (se_valid),
    .se_data      (se_data),
    .se_ready     (se_ready),
    .se_abort     (se_abort),
    .se_abort_fc1 (se_abort_fc1),
    .status_error (status_error)
  );

  // FRAME SEQUENCER
  logic exp_start;
  logic fc1_start;
  logic fc2_start;
  logic proj_start;
  logic reject_start;
  logic exp_done;
  logic dw_done;
  logic fc1_done;
  logic fc2_done;
  logic proj_done;
  logic reject_done;
  logic pw_owns_mem;

  anthurium_sequencer u_sequencer (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .cfg          (cfg),
    .layer_go     (layer_go),
    .layer_reject (layer_reject),
    .late_done    (late_done),
    .layer_done   (layer_done),
    .exp_start    (exp_start),
    .fc1_start    (fc1_start),
    .fc2_start    (fc2_start),
    .proj_start   (proj_start),
    .reject_start (reject_start),
    .exp_done     (exp_done),
    .dw_done      (dw_done),
    .fc1_done     (fc1_done),
    .fc2_done     (fc2_done),
    .proj_done    (proj_done),
    .reject_done  (reject_done),
    .pw_owns_mem  (pw_owns_mem),
    .stage_open   (stage_open)
  );

  // POINTWISE PATH
  logic         act_in_tready_q;
  logic         act_out_tvalid_q;
  logic [255:0] wb_rd_data;
  logic [255:0] wb_prd_data;
  logic         lb_wr_valid;
  logic [1:0]   lb_wr_row;
  logic [7:0]   lb_wr_addr;
  logic [127:0] lb_wr_data;
  logic         lb_wr_pending;
  logic [7:0]   exp_strip;
  logic [7:0]   exp_row;
  logic [7:0]   exp_col;
  logic [7:0]   dw_strip;
  logic [7:0]   dw_min_row;
  logic         pw_fb_rd_en;
  logic [10:0]  pw_fb_rd_addr;
  logic [127:0] fb_rd_data;
  logic         pw_pool_rd_en;
  logic [6:0]   pw_pool_rd_addr;
  logic         pw_pool_wr_en;
  logic [6:0]   pw_pool_wr_addr;
  logic [63:0]  pw_pool_wr_data;
  logic [63:0]  pool_rd_data;

  anthurium_pointwise u_pointwise (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .cfg             (cfg),
    .geom            (geom),
    .exp_start       (exp_start),
    .fc1_start       (fc1_start),
    .fc2_start       (fc2_start),
    .proj_start      (proj_start),
    .reject_start    (reject_start),
    .exp_done        (exp_done),
    .fc1_done        (fc1_done),
    .fc2_done        (fc2_done),
    .proj_done       (proj_done),
    .reject_done     (reject_done),
    .act_in_tdata    (act_in_tdata),
    .act_in_tvalid   (act_in_tvalid & core_rst_sync_n),
    .act_in_tlast    (act_in_tlast),
    .act_in_tready_q (act_in_tready_q),
    .act_out_tdata   (act_out_tdata),
    .act_out_tvalid_q(act_out_tvalid_q),
    .act_out_tlast   (act_out_tlast),
    .act_out_tready  (act_out_tready & core_rst_sync_n),
    .wb_rd_en        (wb_rd_en),
    .wb_rd_addr      (wb_rd_addr),
    .wb_rd_data      (wb_rd_data),
    .wb_prd_en       (wb_prd_en),
    .wb_prd_addr     (wb_prd_addr),
    .wb_prd_data     (wb_prd_data),
    .se_valid        (se_valid),
    .se_data         (se_data),
    .se_ready        (se_ready),
    .se_abort        (se_abort),
    .se_abort_fc1    (se_abort_fc1),
    .stage_end       (stage_end),
    .lb_wr_valid     (lb_wr_valid),
    .lb_wr_row       (lb_wr_row),
    .lb_wr_addr      (lb_wr_addr),
    .lb_wr_data      (lb_wr_data),
    .exp_strip       (exp_strip),
    .exp_row         (exp_row),
    .exp_col         (exp_col),
    .dw_strip        (dw_strip),
    .dw_min_row      (dw_min_row),
    .fb_rd_en        (pw_fb_rd_en),
    .fb_rd_addr      (pw_fb_rd_addr),
    .fb_rd_data      (fb_rd_data),
    .pool_rd_en      (pw_pool_rd_en),
    .pool_rd_addr    (pw_pool_rd_addr),
    .pool_rd_data    (pool_rd_data),
    .pool_wr_en      (pw_pool_wr_en),
    .pool_wr_addr    (pw_pool_wr_addr),
    .pool_wr_data    (pw_pool_wr_data)
  );

  // DEPTHWISE PATH
  logic         lb_rd_en;
  logic [1:0]   lb_rd_row;
  logic [7:0]   lb_rd_addr;
  logic [127:0] lb_rd_data;
  logic         prm_rd_en;
  logic [7:0]   prm_rd_addr;
  logic [127:0] prm_rd_data;
  logic         dw_fb_en;
  logic         dw_fb_we;
  logic [10:0]  dw_fb_addr;
  logic [127:0] dw_fb_wdata;
  logic         dw_pool_rd_en;
  logic [6:0]   dw_pool_rd_addr;
  logic         dw_pool_wr_en;
  logic [6:0]   dw_pool_wr_addr;
  logic [63:0]  dw_pool_wr_data;

  anthurium_depthwise u_depthwise (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .cfg           (cfg),
    .geom          (geom),
    .exp_start     (exp_start),
    .dw_done       (dw_done),
    .exp_strip     (exp_strip),
    .exp_row       (exp_row),
    .exp_col       (exp_col),
    .dw_strip      (dw_strip),
    .dw_min_row    (dw_min_row),
    .lb_rd_en      (lb_rd_en),
    .lb_rd_row     (lb_rd_row),
    .lb_rd_addr    (lb_rd_addr),
    .lb_rd_data    (lb_rd_data),
    .lb_wr_pending (lb_wr_pending),
    .prm_rd_en     (prm_rd_en),
    .prm_rd_addr   (prm_rd_addr),
    .prm_rd_data   (prm_rd_data),
    .fb_en         (dw_fb_en),
    .fb_we         (dw_fb_we),
    .fb_addr       (dw_fb_addr),
    .fb_wdata      (dw_fb_wdata),
    .fb_rd_data    (fb_rd_data),
    .pool_rd_en    (dw_pool_rd_en),
    .pool_rd_addr  (dw_pool_rd_addr),
    .pool_rd_data  (pool_rd_data),
    .pool_wr_en    (dw_pool_wr_en),
    .pool_wr_addr  (dw_pool_wr_addr),
    .pool_wr_data  (dw_pool_wr_data)
  );

  // MEMORIES
  anthurium_weight_banks u_wbank (
    .clk      (core_clk),
    .rst_n    (core_rst_sync_n),
    .scan_en  (scan_en),
    .wr_en    (wb_wr_en),
    .wr_addr  (wb_wr_addr),
    .wr_half  (wb_wr_half),
    .wr_data  (wb_wr_data),
    .rd_en    (wb_rd_en),
    .rd_addr  (wb_rd_addr),
    .rd_data  (wb_rd_data),
    .prd_en   (wb_prd_en),
    .prd_addr (wb_prd_addr),
    .prd_data (wb_prd_data)
  );

  anthurium_line_buffer u_lbuf (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .scan_en    (scan_en),
    .wr_valid   (lb_wr_valid),
    .wr_row     (lb_wr_row),
    .wr_addr    (lb_wr_addr),
    .wr_data    (lb_wr_data),
    .wr_pending (lb_wr_pending),
    .rd_en      (lb_rd_en),
    .rd_row     (lb_rd_row),
    .rd_addr    (lb_rd_addr),
    .rd_data    (lb_rd_data)
  );

  anthurium_param_store u_prm (
    .clk     (core_clk),
    .rst_n   (core_rst_sync_n),
    .scan_en (scan_en),
    .wr_en   (prm_wr_en),
    .wr_addr (prm_wr_addr),
    .wr_data (prm_wr_data),
    .rd_en   (prm_rd_en),
    .rd_addr (prm_rd_addr),
    .rd_data (prm_rd_data)
  );

  anthurium_frame_buffer u_fbuf (
    .clk     (core_clk),
    .scan_en (scan_en),
    .sel_pw  (pw_owns_mem),
    .dw_en   (dw_fb_en),
    .dw_we   (dw_fb_we),
    .dw_addr (dw_fb_addr),
    .dw_data (dw_fb_wdata),
    .pw_en   (pw_fb_rd_en),
    .pw_addr (pw_fb_rd_addr),
    .rd_data (fb_rd_data)
  );

  anthurium_pool_store u_pool (
    .clk        (core_clk),
    .scan_en    (scan_en),
    .sel_pw     (pw_owns_mem),
    .dw_rd_en   (dw_pool_rd_en),
    .dw_rd_addr (dw_pool_rd_addr),
    .dw_wr_en   (dw_pool_wr_en),
    .dw_wr_addr (dw_pool_wr_addr),
    .dw_wr_data (dw_pool_wr_data),
    .pw_rd_en   (pw_pool_rd_en),
    .pw_rd_addr (pw_pool_rd_addr),
    .pw_wr_en   (pw_pool_wr_en),
    .pw_wr_addr (pw_pool_wr_addr),
    .pw_wr_data (pw_pool_wr_data),
    .rd_data    (pool_rd_data)
  );

  // PORT GATING
  // The handshake outputs are registered inside their units and gated here, so
  // that they fall in the same instant as the covering reset asserts.
  assign act_in_tready = act_in_tready_q & core_rst_sync_n;
  assign act_out_tvalid = act_out_tvalid_q & core_rst_sync_n;
  assign noc_tready = noc_tready_q & noc_rst_sync_n;

  // Scan chains are stitched after placement; the outputs are driven by the last
  // flop of each chain there.
  assign scan_out = '0;

endmodule
