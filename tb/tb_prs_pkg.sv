// Testbench register map and PRS helpers
`timescale 1ns/1ps
package tb_prs_pkg;

  // register addresses
  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_CMD          = 12'h004;
  localparam logic [11:0] REG_STATUS       = 12'h008;
  localparam logic [11:0] REG_STATUS_CLR   = 12'h00C;
  localparam logic [11:0] REG_WINDOW_CFG   = 12'h010;
  localparam logic [11:0] REG_DRIFT_CFG    = 12'h014;
  localparam logic [11:0] REG_PS_REGION    = 12'h018;
  localparam logic [11:0] REG_REPORT_DROPS = 12'h01C;
  localparam logic [11:0] REG_WINDOW_COUNT = 12'h020;
  localparam logic [11:0] REG_PERIOD       = 12'h024;
  localparam logic [11:0] REG_PHASE_STEP   = 12'h028;
  localparam logic [11:0] REG_DRIFT        = 12'h02C;
  localparam logic [11:0] REG_MAX_PROFILE  = 12'h030;
  localparam logic [11:0] REG_PS_WINDOW    = 12'h800;

  localparam logic [31:0] ID_VALUE     = 32'h4950_5253;
  localparam logic [31:0] PERIOD_RESET = 32'h927C_0000;

  // command bits
  localparam logic [31:0] CMD_COMMIT = 32'h1;
  localparam logic [31:0] CMD_START  = 32'h2;
  localparam logic [31:0] CMD_END    = 32'h4;

  // status bits
  localparam int ST_CORE_READY         = 0;
  localparam int ST_CLK_LO_ACTIVE      = 1;
  localparam int ST_WINDOW_ACTIVE      = 2;
  localparam int ST_PREDICTION_INVALID = 3;
  localparam int ST_WINDOW_DONE        = 8;
  localparam int ST_COMMIT_REFUSED     = 9;
  localparam int ST_OVERRUN            = 10;
  localparam int ST_RE_ORDER           = 11;
  localparam int ST_CLK_ABORT          = 12;
  localparam int ST_SLEEP_RESTART      = 13;
  localparam int ST_REPORT_DROP        = 14;
  localparam int ST_EMPTY_WINDOW       = 15;
  localparam logic [31:0] STICKY_MASK  = 32'h0000_FF00;

  // AXI responses
  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // field masks of the read/write registers
  localparam logic [31:0] MASK_WINDOW_CFG = 32'h00F1_FFFF;
  localparam logic [31:0] MASK_DRIFT_CFG  = 32'h0000_73FF;
  localparam logic [31:0] MASK_PS_REGION  = 32'h0000_0001;
  localparam logic [31:0] MASK_TRP_CTRL   = 32'h0000_3FF7;
  localparam logic [31:0] MASK_TRP_SEQ    = 32'h0000_0FFF;
  localparam logic [31:0] MASK_TRP_BAND   = 32'h01FF_0FFF;
  localparam logic [31:0] MASK_TRP_WIN    = 32'h0000_0FFF;

  localparam longint NOMINAL_PERIOD = 64'd37500 << 16;

  // failures of the checks bound into the units, counted into the bench's verdict
  localparam int UNIT_CHECK_MESSAGES = 8;
  int unsigned unit_check_failures = 0;

  function automatic logic [11:0] trp_reg(int trp, int offset);
    return 12'(12'h100 + 16 * trp + offset);
  endfunction

  // one TRP of a bench-made configuration
  typedef struct {
    bit  enable;
    int  comb_code;
    int  comb_offset;
    int  l_start;
    int  l_prs_code;
    int  n_id;
    int  k_start;
    int  n_prb;
    int  w0;
    real delay;
    int  amplitude;
  } trp_setup_t;

  function automatic int comb_size(int code);
    case (code)
      0: return 2;
      1: return 4;
      2: return 6;
      default: return 12;
    endcase
  endfunction

  function automatic int prs_length(int code);
    return comb_size(code);
  endfunction

  function automatic logic [31:0] trp_ctrl_word(trp_setup_t t);
    return {18'd0, 2'(t.l_prs_code), 4'(t.l_start), 4'(t.comb_offset), 1'b0, 2'(t.comb_code), t.enable};
  endfunction

  function automatic logic [31:0] trp_band_word(trp_setup_t t);
    return {7'd0, 9'(t.n_prb), 4'd0, 12'(t.k_start)};
  endfunction

  // comb offset pattern T_K
  function automatic int comb_pattern(int size, int index);
    int t4[4] = '{0, 2, 1, 3};
    int t6[6] = '{0, 3, 1, 4, 2, 5};
    int t12[12] = '{0, 6, 3, 9, 1, 7, 4, 10, 2, 8, 5, 11};
    case (size)
      2: return index % 2;
      4: return t4[index % 4];
      6: return t6[index % 6];
      default: return t12[index % 12];
    endcase
  endfunction

  // Gold sequence initial value
  function automatic logic [30:0] gold_init(int n_id, int n_s, int l);
    longint high;
    longint middle;
    high   = longint'(n_id / 1024) << 22;
    middle = (longint'(14 * n_s + l + 1) * longint'(2 * (n_id % 1024) + 1)) << 10;
    return 31'((high + middle + longint'(n_id % 1024)) & 64'h7FFF_FFFF);
  endfunction

endpackage
