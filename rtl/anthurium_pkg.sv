// Layer configuration, derived geometry and packet codes shared by every unit.
package anthurium_pkg;

  // ARRAY AND LAYER LIMITS
  localparam int COLUMNS = 32;          // pointwise columns, 24 to 40 allowed by the plan
  localparam int DW_LANES = 16;
  localparam int MAX_CIN = 64;
  localparam int MAX_COUT = 64;
  localparam int MAX_CEXP = 256;
  localparam int MAX_CSQ = 64;
  localparam int FRAME_BYTES = 32768;
  localparam int BANK_PAIR_WORDS = 1024;
  localparam int LINE_WORDS = 256;
  localparam int MEM_LATENCY = 3;       // request to registered read data, every memory wrapper

  // PACKET TYPES
  localparam logic [3:0] PKT_CONFIG = 4'd1;
  localparam logic [3:0] PKT_WEIGHTS = 4'd2;
  localparam logic [3:0] PKT_DWPARAM = 4'd3;
  localparam logic [3:0] PKT_FC1 = 4'd4;
  localparam logic [3:0] PKT_FC2 = 4'd5;
  localparam logic [3:0] PKT_LATE = 4'd6;

  // DEPTHWISE ACTIVATION CODES
  localparam logic [1:0] ACT_NONE = 2'd0;
  localparam logic [1:0] ACT_RELU = 2'd1;
  localparam logic [1:0] ACT_HSWISH = 2'd2;

  typedef struct packed {
    logic [7:0]  height;
    logic [7:0]  width;
    logic [7:0]  cin;
    logic [7:0]  cout;
    logic [8:0]  cexp;
    logic [7:0]  csq;
    logic        stride2;
    logic        residual;
    logic        late_load;
    logic        stage_se;            // SE weights staged in the banks
    logic [1:0]  dw_act;
    logic [7:0]  strip_cols;          // output columns per strip
    logic [5:0]  dw_shift;
    logic [15:0] pool_mult;
    logic [5:0]  pool_shift;
    logic [7:0]  zp_in;
    logic [7:0]  zp_exp;
    logic [7:0]  zp_dw;
    logic [7:0]  zp_out;
    logic [9:0]  exp_w_base;          // pair-word addresses in the weight banks
    logic [9:0]  prj_w_base;
    logic [9:0]  exp_p_base;
    logic [9:0]  prj_p_base;
    logic [9:0]  se_base;
  } layer_cfg_t;

  typedef struct packed {
    logic [7:0] hout;
    logic [7:0] wout;
    logic [2:0] in_words;             // ceil(cin / 16)
    logic [2:0] out_words;            // ceil(cout / 16)
    logic [4:0] dw_words;             // ceil(cexp / 16)
    logic [3:0] exp_groups;           // ceil(cexp / 32)
    logic [1:0] out_groups;           // ceil(cout / 32)
    logic [1:0] sq_groups;            // ceil(csq / 32)
    logic [7:0] strips;               // ceil(wout / strip_cols)
  } layer_geom_t;

endpackage
