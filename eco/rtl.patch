Release 1.1 RTL: STATUS bit 15, EMPTY_WINDOW.

pwr gives window_empty, high while no TRP of the window has a profile. The
core side of the registers takes it with the window-done event into one more
pending flag and one more bit of the held status word, and the aclk side
keeps it as sticky bit 15, cleared by STATUS_CLR bit 15 or aresetn. ctx
writes out the comb tables' entries past the comb size with the values of
the release 1.0 gates, so that a synthesis of this text agrees with the
layout that the release 1.1 change starts from.
Apply with patch -p1 from the top of the repository.

diff -ruN a/rtl/axi_regs_bus.sv b/rtl/axi_regs_bus.sv
--- a/rtl/axi_regs_bus.sv
+++ b/rtl/axi_regs_bus.sv
@@ -265,17 +265,18 @@
   // status copy
   core_status_t status_copy;
   logic         status_take;
-  logic [5:0]   event_now;
-  logic [5:0]   event_flip;
+  logic [6:0]   event_now;
+  logic [6:0]   event_flip;
 
   assign status_take = status_seen & ~status_ack;
-  assign event_now   = {status_held.ev_report_drop,
+  assign event_now   = {status_held.ev_empty_window,
+                        status_held.ev_report_drop,
                         status_held.ev_sleep_restart,
                         status_held.ev_clk_abort,
                         status_held.ev_re_order,
                         status_held.ev_overrun,
                         status_held.ev_window_done};
-  assign event_flip  = status_take ? event_now : 6'd0;
+  assign event_flip  = status_take ? event_now : 7'd0;
 
   always_ff @(posedge aclk) begin
     if (link_rst) begin
@@ -301,7 +302,7 @@
   win_cfg_t               shadow_win;
   trp_cfg_t [NUM_TRP-1:0] shadow_trp;
   logic                   ps_region;
-  logic [6:0]             sticky;
+  logic [7:0]             sticky;
 
   // register words
   function automatic logic [31:0] window_word(win_cfg_t cfg);
@@ -352,7 +353,7 @@
     status_word[1]    = lo_active_seen;
     status_word[2]    = status_copy.window_active;
     status_word[3]    = status_copy.prediction_invalid;
-    status_word[14:8] = sticky;
+    status_word[15:8] = sticky;
   end
 
   // read multiplexer
@@ -658,8 +659,8 @@
   end
 
   // sticky status
-  logic [6:0] sticky_set;
-  logic [6:0] sticky_clear;
+  logic [7:0] sticky_set;
+  logic [7:0] sticky_clear;
 
   always_comb begin
     sticky_set    = '0;
@@ -670,9 +671,10 @@
     sticky_set[4] = event_flip[3];
     sticky_set[5] = event_flip[4];
     sticky_set[6] = event_flip[5];
+    sticky_set[7] = event_flip[6];
   end
 
-  assign sticky_clear = (write_plain & (aw_word == WORD_STATUS_CLR) & w_strb[1]) ? w_data[14:8] : 7'd0;
+  assign sticky_clear = (write_plain & (aw_word == WORD_STATUS_CLR) & w_strb[1]) ? w_data[15:8] : 8'd0;
 
   // An event in the cycle of a clear stays set, so none is lost.
   always_ff @(posedge aclk) begin
diff -ruN a/rtl/axi_regs_core.sv b/rtl/axi_regs_core.sv
--- a/rtl/axi_regs_core.sv
+++ b/rtl/axi_regs_core.sv
@@ -135,8 +135,9 @@
   // since the previous word.
   logic [5:0] event_toggle;
   logic [5:0] event_toggle_last;
-  logic [5:0] event_pending;
-  logic [5:0] event_word;
+  logic [5:0] event_change;
+  logic [6:0] event_pending;
+  logic [6:0] event_word;
   logic       status_sample;
 
   assign event_toggle  = {core_status.ev_report_drop,
@@ -145,7 +146,13 @@
                           core_status.ev_re_order,
                           core_status.ev_overrun,
                           core_status.ev_window_done};
-  assign event_word    = event_pending | (event_toggle ^ event_toggle_last);
+  assign event_change  = event_toggle ^ event_toggle_last;
+
+  // An empty window is a window-done event taken while pwr shows no profile.
+  // The profiles are cleared only by the next window start, at least two
+  // cycles after the flip, so the level still belongs to the window that
+  // flipped.
+  assign event_word    = event_pending | {event_change[0] & core_status.ev_empty_window, event_change};
   assign status_sample = !status_request && !status_ack_seen;
 
   always_ff @(posedge clk) begin
@@ -169,6 +176,7 @@
     end else if (status_sample) begin
       status_held                  <= core_status;
       status_held.ev_report_drop   <= event_word[5];
+      status_held.ev_empty_window  <= event_word[6];
       status_held.ev_sleep_restart <= event_word[4];
       status_held.ev_clk_abort     <= event_word[3];
       status_held.ev_re_order      <= event_word[2];
diff -ruN a/rtl/ctx.sv b/rtl/ctx.sv
--- a/rtl/ctx.sv
+++ b/rtl/ctx.sv
@@ -336,13 +336,17 @@
   end
 
   // comb offset tables
+  // Each table has 2^n entries. The entries past the comb size (t6[6:7], t12[12:15]) are read only at symbol
+  // offsets of 12 and more, which a PRS of at most 12 symbols never gives. They hold the values that the gates of
+  // release 1.0 give there, so that the text has no x and its synthesis agrees with the metal-only change of that
+  // layout.
   function automatic logic [3:0] comb_table(input logic [1:0] comb, input logic [3:0] index);
     logic [3:0] t4  [4];
-    logic [3:0] t6  [6];
-    logic [3:0] t12 [12];
+    logic [3:0] t6  [8];
+    logic [3:0] t12 [16];
     t4  = '{4'd0, 4'd2, 4'd1, 4'd3};
-    t6  = '{4'd0, 4'd3, 4'd1, 4'd4, 4'd2, 4'd5};
-    t12 = '{4'd0, 4'd6, 4'd3, 4'd9, 4'd1, 4'd7, 4'd4, 4'd10, 4'd2, 4'd8, 4'd5, 4'd11};
+    t6  = '{4'd0, 4'd3, 4'd1, 4'd4, 4'd2, 4'd5, 4'd0, 4'd7};
+    t12 = '{4'd0, 4'd6, 4'd3, 4'd9, 4'd1, 4'd7, 4'd4, 4'd10, 4'd2, 4'd8, 4'd5, 4'd11, 4'd3, 4'd11, 4'd4, 4'd10};
     case (comb)
       2'd0:    return {3'd0, index[0]};
       2'd1:    return t4[index[1:0]];
diff -ruN a/rtl/ibiza_pkg.sv b/rtl/ibiza_pkg.sv
--- a/rtl/ibiza_pkg.sv
+++ b/rtl/ibiza_pkg.sv
@@ -30,8 +30,13 @@
   } win_cfg_t;
 
   // core status mirrored to aclk; each unit flips an ev_ bit once for every
-  // event, and the held word sent to aclk carries them as raised flags
+  // event, and the held word sent to aclk carries them as raised flags.
+  // ev_empty_window is no toggle: on the core side it is high while the
+  // window has no profile, and it is taken with the flip of ev_window_done.
+  // It is the first field, so that the others keep the bit positions, and
+  // their registers the names, of release 1.0.
   typedef struct packed {
+    logic        ev_empty_window;
     logic        window_active;
     logic        prediction_invalid;
     logic        ev_window_done;
diff -ruN a/rtl/ibiza_prs.sv b/rtl/ibiza_prs.sv
--- a/rtl/ibiza_prs.sv
+++ b/rtl/ibiza_prs.sv
@@ -346,6 +346,7 @@
   logic         cmp_idle;
   logic         ev_report_drop;
   logic [15:0]  report_drops;
+  logic         window_empty;
 
   pwr u_pwr (
     .clk            (clk_core),
@@ -379,7 +380,8 @@
     .rpt_valid      (rpt_valid),
     .rpt_ready      (rpt_ready),
     .ev_report_drop (ev_report_drop),
-    .report_drops   (report_drops)
+    .report_drops   (report_drops),
+    .window_empty   (window_empty)
   );
 
   // compression and profile store
@@ -420,6 +422,7 @@
     core_status.ev_clk_abort       = ev_clk_abort;
     core_status.ev_sleep_restart   = ev_sleep_restart;
     core_status.ev_report_drop     = ev_report_drop;
+    core_status.ev_empty_window    = window_empty;
     core_status.report_drops       = report_drops;
     core_status.window_count       = window_count;
     core_status.period             = period;
diff -ruN a/rtl/pwr.sv b/rtl/pwr.sv
--- a/rtl/pwr.sv
+++ b/rtl/pwr.sv
@@ -33,7 +33,8 @@
   output logic                   rpt_valid,
   input  logic                   rpt_ready,
   output logic                   ev_report_drop,
-  output logic [15:0]            report_drops
+  output logic [15:0]            report_drops,
+  output logic                   window_empty
 );
 
   typedef enum logic [2:0] {
@@ -144,6 +145,9 @@
     end
   end
 
+  // no TRP of the window has a profile, held until the next window starts
+  assign window_empty = ~|has_profile;
+
   always_ff @(posedge clk) begin
     if (rst) begin
       profile_first <= 1'b0;
