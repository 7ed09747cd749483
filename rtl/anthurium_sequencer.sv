// Layer phase sequencer from the layer start to the layer done pulse.
module anthurium_sequencer
  import anthurium_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  layer_cfg_t cfg,

  input  logic       layer_go,
  input  logic       layer_reject,
  input  logic       late_done,
  output logic       layer_done,

  output logic       exp_start,
  output logic       fc1_start,
  output logic       fc2_start,
  output logic       proj_start,
  output logic       reject_start,
  input  logic       exp_done,
  input  logic       dw_done,
  input  logic       fc1_done,
  input  logic       fc2_done,
  input  logic       proj_done,
  input  logic       reject_done,

  output logic       pw_owns_mem,
  output logic       stage_open
);

  typedef enum logic [2:0] {
    IDLE,
    EXPAND,
    FC1,
    FC2,
    LATE_WAIT,
    PROJECT,
    REJECT
  } phase_t;

  phase_t phase;
  phase_t phase_next;
  logic   exp_seen;
  logic   dw_seen;
  logic   late_seen;

  // PHASE ORDER
  always_comb begin
    phase_next = phase;
    case (phase)
      IDLE: begin
        if (layer_go) begin
          phase_next = EXPAND;
        end else if (layer_reject) begin
          phase_next = REJECT;
        end
      end
      EXPAND: begin
        if (exp_seen && dw_seen) begin
          phase_next = FC1;
        end
      end
      FC1: begin
        if (fc1_done) begin
          phase_next = FC2;
        end
      end
      FC2: begin
        if (fc2_done) begin
          phase_next = cfg.late_load ? LATE_WAIT : PROJECT;
        end
      end
      LATE_WAIT: begin
        if (late_seen) begin
          phase_next = PROJECT;
        end
      end
      PROJECT: begin
        if (proj_done) begin
          phase_next = IDLE;
        end
      end
      default: begin
        if (reject_done) begin
          phase_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
    end else begin
      phase <= phase_next;
    end
  end

  // PHASE PULSES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exp_start <= 1'b0;
      fc1_start <= 1'b0;
      fc2_start <= 1'b0;
      proj_start <= 1'b0;
      reject_start <= 1'b0;
      layer_done <= 1'b0;
      pw_owns_mem <= 1'b1;
      stage_open <= 1'b0;
    end else begin
      exp_start <= phase != EXPAND && phase_next == EXPAND;
      fc1_start <= phase != FC1 && phase_next == FC1;
      fc2_start <= phase != FC2 && phase_next == FC2;
      proj_start <= phase != PROJECT && phase_next == PROJECT;
      reject_start <= phase != REJECT && phase_next == REJECT;
      layer_done <= phase != IDLE && phase_next == IDLE;
      pw_owns_mem <= phase_next != EXPAND;
      stage_open <= phase_next == EXPAND && exp_seen || phase_next == FC1 || phase_next == FC2;
    end
  end

  // COMPLETION FLAGS
  // The expansion ends when both units have reported. With staged SE weights
  // the late load can end during FC1 or even during the expansion, so its pulse
  // is kept from the layer start until the projection.
  always_ff @(posedge clk) begin
    if (!rst_n || phase == IDLE) begin
      exp_seen <= 1'b0;
      dw_seen <= 1'b0;
    end else begin
      exp_seen <= exp_seen | exp_done;
      dw_seen <= dw_seen | dw_done;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || phase == IDLE) begin
      late_seen <= 1'b0;
    end else begin
      late_seen <= late_seen | late_done;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n && phase != IDLE) begin
      assert (!layer_go && !layer_reject);
    end
  end

endmodule
