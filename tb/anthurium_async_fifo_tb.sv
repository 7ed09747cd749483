`timescale 1ns/1ps

// Ingress FIFO with the reset synchronizers, each reset alone in mid-stream.

// A deposit sets a register until its next assignment. Verilator returns a
// released variable to its own value, so there it is a plain write.
`ifdef VERILATOR
`define DEPOSIT(target, value) target = value
`else
`define DEPOSIT(target, value) begin force target = value; release target; end
`endif

module anthurium_async_fifo_tb;

  // TIMING
  // noc_clk runs slightly off 4:3 against core_clk, so that the two phases sweep.
  localparam real NOC_PERIOD_NS = 1.2503;
  localparam real NOC_START_NS = 0.3119;
  localparam real EARLY_NS = 0.1;            // a split reset asserts this long before the edge
  localparam int RESET_NOC_CYCLES = 6;
  localparam longint FIRST_READ_CORE_CYCLES = 8;   // from the first write after a reset to its read
  localparam real EDGE_CLEAR_NS = 0.02;
  localparam longint STALL_CORE_CYCLES = 4000;
  localparam int SEARCH_CYCLES = 400;

  real    core_period_ns = 0.9375;
  logic   core_clk = 1'b0;
  logic   noc_clk = 1'b0;
  longint core_cycle = 0;
  longint noc_cycle = 0;

  // Edges are placed on absolute times, so that rounding to 1 ps never accumulates.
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

  // RESETS
  logic core_rst_n = 1'b0;
  logic noc_rst_n = 1'b0;
  logic core_rst_sync_n;
  logic noc_rst_sync_n;
  logic noc_rst_core_n;
  logic core_rst_noc_n;

  anthurium_reset_sync u_core_rst (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (1'b0),
    .rst_out_n (core_rst_sync_n)
  );

  anthurium_reset_sync u_noc_rst (
    .clk       (noc_clk),
    .rst_in_n  (noc_rst_n),
    .scan_mode (1'b0),
    .rst_out_n (noc_rst_sync_n)
  );

  anthurium_reset_cross u_noc_rst_core (
    .clk       (core_clk),
    .rst_in_n  (noc_rst_n),
    .scan_mode (1'b0),
    .rst_out_n (noc_rst_core_n)
  );

  anthurium_reset_cross u_core_rst_noc (
    .clk       (noc_clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (1'b0),
    .rst_out_n (core_rst_noc_n)
  );

  // FIFO
  logic         wr_valid = 1'b0;
  logic [128:0] wr_data;
  logic         wr_ready;
  logic         rd_valid;
  logic [128:0] rd_data;
  logic         rd_ready = 1'b0;

  anthurium_async_fifo u_fifo (
    .wr_clk        (noc_clk),
    .wr_rst_n      (noc_rst_sync_n),
    .wr_peer_rst_n (core_rst_noc_n),
    .scan_en       (1'b0),
    .wr_valid      (wr_valid),
    .wr_data       (wr_data),
    .wr_ready      (wr_ready),
    .rd_clk        (core_clk),
    .rd_rst_n      (core_rst_sync_n),
    .rd_peer_rst_n (noc_rst_core_n),
    .rd_valid      (rd_valid),
    .rd_data       (rd_data),
    .rd_ready      (rd_ready)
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

  // SCOREBOARD
  // Every beat that the FIFO takes is queued here. At the release of a reset pin the
  // queue is emptied, because the FIFO must lose all that it held, and every beat
  // read after that must be the oldest one written after the release.
  int     written [$];
  int     reads = 0;
  int     writes = 0;
  int     resets = 0;
  int     last_read = -1;
  longint last_read_cycle = 0;

  task automatic take(input logic [128:0] data);
    int number;
    number = int'(data[31:0]);
    if (data[127:0] !== {4{data[31:0]}} || data[128] !== data[0]) begin
      fail($sformatf("torn beat %h", data));
    end else if (written.size() == 0) begin
      fail($sformatf("beat %0d read, but no beat is written and unread since the last reset", number));
    end else if (number != written[0]) begin
      fail($sformatf("beat %0d read where beat %0d is next", number, written[0]));
    end else begin
      void'(written.pop_front());
    end
    last_read = number;
    reads = reads + 1;
    last_read_cycle = core_cycle;
  endtask

  // NOC SOURCE
  // Each beat carries its number four times over, and its lowest bit as tlast, so
  // that a torn entry shows. The source holds a beat until it is taken, also
  // through a reset, unless a test takes the valid over (source_hold).
  int offer = 0;
  int source_gap_pct = 20;
  bit source_hold = 1'b0;

  assign wr_data = {offer[0], {4{offer}}};

  always @(posedge noc_clk) begin
    if (wr_valid === 1'b1 && wr_ready === 1'b1) begin
      written.push_back(offer);
      writes = writes + 1;
      offer <= offer + 1;
    end
    if (!source_hold && (!wr_valid || wr_ready)) begin
      wr_valid <= $urandom_range(99) >= source_gap_pct;
    end
  end

  // CORE SINK
  int sink_stall_pct = 10;

  always @(posedge core_clk) begin
    if (rd_valid === 1'b1 && rd_ready) take(rd_data);
    rd_ready <= $urandom_range(99) >= sink_stall_pct;
  end

  // PORT CHECKS
  // Every reset pin changes clear of both clocks' edges, so that each synchronizer
  // takes it at the first edge. The write side then refuses from the second
  // noc_clk edge of a NoC reset and the third of a core reset, and the read side
  // offers nothing from the first core_clk edge of a core reset and the third of a
  // NoC reset.
  int  noc_edges_in_noc_reset = 0;
  int  noc_edges_in_core_reset = 0;
  int  core_edges_in_noc_reset = 0;
  bit  started = 1'b0;

  always @(posedge noc_clk) begin
    noc_edges_in_noc_reset = noc_rst_n ? 0 : noc_edges_in_noc_reset + 1;
    noc_edges_in_core_reset = core_rst_n ? 0 : noc_edges_in_core_reset + 1;
    if (started && $isunknown(wr_ready)) fail("wr_ready unknown");
    if (wr_ready === 1'b1 && noc_edges_in_noc_reset >= 2) fail("wr_ready high in a NoC reset");
    if (wr_ready === 1'b1 && noc_edges_in_core_reset >= 3) fail("wr_ready high in a core reset");
  end

  always @(posedge core_clk) begin
    core_edges_in_noc_reset = noc_rst_n ? 0 : core_edges_in_noc_reset + 1;
    if (started && $isunknown(rd_valid)) fail("rd_valid unknown");
    if (rd_valid === 1'b1 && !core_rst_n) fail("rd_valid high in a core reset");
    if (rd_valid === 1'b1 && core_edges_in_noc_reset >= 3) fail("rd_valid high in a NoC reset");
    if (started && core_cycle - last_read_cycle > STALL_CORE_CYCLES)
      fail($sformatf("no beat read for %0d core cycles, %0d written and unread", STALL_CORE_CYCLES, written.size()));
  end

  function automatic bit clear_of_edges(input real at_ns);
    real core_half;
    real noc_half;
    real core_phase;
    real noc_phase;
    core_half = core_period_ns / 2.0;
    noc_half = NOC_PERIOD_NS / 2.0;
    core_phase = at_ns - core_half * $floor(at_ns / core_half);
    noc_phase = (at_ns - NOC_START_NS) - noc_half * $floor((at_ns - NOC_START_NS) / noc_half);
    return core_phase > EDGE_CLEAR_NS && core_half - core_phase > EDGE_CLEAR_NS &&
           noc_phase > EDGE_CLEAR_NS && noc_half - noc_phase > EDGE_CLEAR_NS;
  endfunction

  task automatic clear_edges;
    while (!clear_of_edges($realtime)) #0.007;
  endtask

  // SEQUENCES
  task automatic run_beats(input int count);
    int target;
    target = reads + count;
    while (reads < target) @(posedge core_clk);
  endtask

  task automatic hold_reset;
    repeat (RESET_NOC_CYCLES) @(posedge noc_clk);
    #($urandom_range(50, 1200) / 1000.0);
    clear_edges();
  endtask

  task automatic release_noc;
    noc_rst_n = 1'b1;
    written.delete();
  endtask

  task automatic release_core;
    core_rst_n = 1'b1;
    written.delete();
  endtask

  // A force takes no automatic variable, so the deposited values pass through these.
  logic [3:0] deposit_bin;
  logic [3:0] deposit_gray;

  // The NoC reset asserts just before the noc_clk edge of a write into slot 3
  // (wr_bin 0011, wr_gray 0010), and at that edge the write pointers are given a
  // state that flops with split enables can take.
  task automatic noc_split(input string name, input logic [3:0] bin, input logic [3:0] gray);
    int tries;
    run_beats(40);
    tries = 0;
    do begin
      @(negedge noc_clk);
      tries = tries + 1;
      if (tries > SEARCH_CYCLES) fail("no write into slot 3 found");
    end while (!(u_fifo.wr_bin == 4'b0011 && wr_valid && wr_ready &&
                 clear_of_edges($realtime + NOC_PERIOD_NS / 2.0 - EARLY_NS)));
    #(NOC_PERIOD_NS / 2.0 - EARLY_NS);
    noc_rst_n = 1'b0;
    @(posedge noc_clk);
    #0.001;
    deposit_bin = bin;
    deposit_gray = gray;
    `DEPOSIT(u_fifo.wr_bin, deposit_bin);
    `DEPOSIT(u_fifo.wr_gray, deposit_gray);
    resets = resets + 1;
    $display("noc_rst_n at %0.3f ns, %0s: wr_bin %b, wr_gray %b", $realtime, name, bin, gray);
    hold_reset();
    release_noc();
    run_beats(40);
  endtask

  // The core reset likewise, at the core_clk edge of a read from slot 3.
  task automatic core_split(input string name, input logic [3:0] bin, input logic [3:0] gray);
    int tries;
    run_beats(40);
    tries = 0;
    do begin
      @(negedge core_clk);
      tries = tries + 1;
      if (tries > SEARCH_CYCLES) fail("no read from slot 3 found");
    end while (!(u_fifo.rd_bin == 4'b0011 && rd_valid && rd_ready &&
                 clear_of_edges($realtime + core_period_ns / 2.0 - EARLY_NS)));
    #(core_period_ns / 2.0 - EARLY_NS);
    core_rst_n = 1'b0;
    @(posedge core_clk);
    #0.001;
    deposit_bin = bin;
    deposit_gray = gray;
    `DEPOSIT(u_fifo.rd_bin, deposit_bin);
    `DEPOSIT(u_fifo.rd_gray, deposit_gray);
    resets = resets + 1;
    $display("core_rst_n at %0.3f ns, %0s: rd_bin %b, rd_gray %b", $realtime, name, bin, gray);
    hold_reset();
    release_core();
    run_beats(40);
  endtask

  // Resets at any phase, alone or together in either order.
  task automatic random_reset(input bit noc, input bit core);
    bit core_first;
    run_beats($urandom_range(10, 60));
    #($urandom_range(0, 1250) / 1000.0);
    clear_edges();
    core_first = $urandom_range(1) != 0;
    if (core && core_first) core_rst_n = 1'b0;
    if (noc && core) begin
      #($urandom_range(0, 2000) / 1000.0);
      clear_edges();
    end
    if (noc) noc_rst_n = 1'b0;
    if (core && !core_first) core_rst_n = 1'b0;
    resets = resets + 1;
    hold_reset();
    if (noc && core && $urandom_range(1) != 0) begin
      release_core();
      #($urandom_range(0, 2000) / 1000.0);
      clear_edges();
    end
    if (noc) release_noc();
    if (core_rst_n !== 1'b1 && core) release_core();
    run_beats(20);
  endtask

  // The source drops its beat as the reset asserts and offers a new one in the
  // first noc_clk cycle after both synchronizers of the write side have released,
  // with the sink always ready. That beat must be read first, within a few cycles
  // of its write.
  task automatic first_access(input bit noc);
    int     first;
    int     writes_before;
    int     reads_before;
    longint write_cycle;
    run_beats(30);
    sink_stall_pct = 0;
    #($urandom_range(0, 1250) / 1000.0);
    clear_edges();
    source_hold = 1'b1;
    if (noc) noc_rst_n = 1'b0;
    else core_rst_n = 1'b0;
    resets = resets + 1;
    @(negedge noc_clk);
    wr_valid = 1'b0;
    hold_reset();
    if (noc) release_noc();
    else release_core();
    wait (noc_rst_sync_n === 1'b1 && core_rst_noc_n === 1'b1);
    #0.001;
    first = offer;
    writes_before = writes;
    reads_before = reads;
    wr_valid = 1'b1;
    source_hold = 1'b0;
    $display("%0s released, beat %0d offered at %0.3f ns", noc ? "noc_rst_n" : "core_rst_n", first, $realtime);
    while (writes == writes_before) @(posedge noc_clk);
    write_cycle = core_cycle;
    while (reads == reads_before) begin
      @(posedge core_clk);
      if (core_cycle - write_cycle > FIRST_READ_CORE_CYCLES)
        fail($sformatf("beat %0d not read within %0d core cycles of its write", first, FIRST_READ_CORE_CYCLES));
    end
    if (last_read != first) fail($sformatf("beat %0d read first after the reset, not beat %0d", last_read, first));
    sink_stall_pct = 10;
    run_beats(20);
  endtask

  // +split=N runs the Nth NoC split case alone.
  int split = 0;

  initial begin
    void'($value$plusargs("split=%d", split));
    #(10 * NOC_PERIOD_NS);
    clear_edges();
    core_rst_n = 1'b1;
    #1.9;
    clear_edges();
    noc_rst_n = 1'b1;
    started = 1'b1;
    run_beats(100);

    // noc_rst_n alone
    if (split == 0 || split == 1) noc_split("wr_bin taken and wr_gray not", 4'b0100, 4'b0010);
    if (split == 0 || split == 2) noc_split("wr_gray taken and wr_bin not", 4'b0011, 4'b0110);
    if (split == 0 || split == 3) noc_split("wr_bin[2] taken alone", 4'b0111, 4'b0010);
    if (split == 0 || split == 4) noc_split("wr_bin[1:0] and wr_gray taken", 4'b0000, 4'b0110);
    if (split == 0) begin
      repeat (8) random_reset(1'b1, 1'b0);

      // core_rst_n alone
      core_split("rd_bin taken and rd_gray not", 4'b0100, 4'b0010);
      core_split("rd_gray taken and rd_bin not", 4'b0011, 4'b0110);
      core_split("rd_bin[2] taken alone", 4'b0111, 4'b0010);
      core_split("rd_bin[1:0] and rd_gray taken", 4'b0000, 4'b0110);
      repeat (8) random_reset(1'b0, 1'b1);

      // first access after each reset
      repeat (3) first_access(1'b1);
      repeat (3) first_access(1'b0);

      // both resets, a slow sink and a full FIFO
      repeat (4) random_reset(1'b1, 1'b1);
      sink_stall_pct = 70;
      repeat (4) random_reset(1'b1, 1'b0);
      repeat (4) random_reset(1'b0, 1'b1);
      sink_stall_pct = 10;
    end

    // drain
    source_hold = 1'b1;
    @(negedge noc_clk);
    wr_valid = 1'b0;
    repeat (40) @(posedge core_clk);
    if (written.size() != 0) fail($sformatf("%0d beats written and never read", written.size()));
    $display("%0d beats written, %0d read, %0d resets", writes, reads, resets);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
