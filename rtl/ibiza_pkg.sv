// Ibiza-PRS shared types
package ibiza_pkg;

  localparam int NUM_TRP = 8;

  // one TRP of the working set
  typedef struct packed {
    logic        enable;
    logic [1:0]  comb;        // 0: 2, 1: 4, 2: 6, 3: 12
    logic [3:0]  comb_offset;
    logic [3:0]  l_start;
    logic [1:0]  l_prs;       // 0: 2, 1: 4, 2: 6, 3: 12
    logic [11:0] n_id;
    logic [11:0] k_start;
    logic [8:0]  n_prb;
    logic [11:0] w0;
  } trp_cfg_t;

  // window and drift settings of the working set
  typedef struct packed {
    logic [7:0] sym_count;
    logic [3:0] thr_shift;
    logic [4:0] slot0;
    logic [3:0] l0;
    logic       drift_en;
    logic       meas_en;
    logic [2:0] meas_log2;
    logic [4:0] gain_shift;
    logic [2:0] ref_trp;
  } win_cfg_t;

  // core status mirrored to aclk; each unit flips an ev_ bit once for every
  // event, and the held word sent to aclk carries them as raised flags.
  // ev_empty_window is no toggle: on the core side it is high while the
  // window has no profile, and it is taken with the flip of ev_window_done.
  // It is the first field, so that the other fields keep their bit
  // positions.
  typedef struct packed {
    logic        ev_empty_window;
    logic        window_active;
    logic        prediction_invalid;
    logic        ev_window_done;
    logic        ev_overrun;
    logic        ev_re_order;
    logic        ev_clk_abort;
    logic        ev_sleep_restart;
    logic        ev_report_drop;
    logic [15:0] report_drops;
    logic [15:0] window_count;
    logic [31:0] period;
    logic [31:0] phase_step;
    logic [31:0] drift;
    logic [15:0] max_profile;
  } core_status_t;

endpackage
