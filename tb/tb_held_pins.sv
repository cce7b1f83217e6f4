// Held inputs of the clock selects
`timescale 1ns/1ps

// One select input
// The value of test_mode at the start picks the held value, and a held value of -1 leaves the pin free.
module tb_held_pin
  import tb_prs_pkg::*;
#(
  parameter string NAME       = "",
  parameter int    FUNCTIONAL = -1,
  parameter int    SHIFT      = -1
) (
  input int   start_mode,
  input logic value
);

  int    held = -1;
  string mode_name = "";
  logic  last;

  task automatic report(string text);
    unit_check_failures++;
    if (unit_check_failures <= UNIT_CHECK_MESSAGES)
      $error("held pin %s %s at %.3f ns, held at %0d in %s", NAME, text, $realtime, held, mode_name);
  endtask

  // check the value at the start
  always @(start_mode) begin
    held = start_mode == 1 ? SHIFT : start_mode == 0 ? FUNCTIONAL : -1;
    mode_name = start_mode == 1 ? "shift mode" : "the functional modes";
    last = value;
    if (held >= 0 && value !== 1'(held))
      report($sformatf("reads %b", value));
  end

  // fail on every change after it
  always @(value) begin
    if (held >= 0)
      report($sformatf("changed from %b to %b", last, value));
    last = value;
  end

endmodule

// The selects' inputs that the timing constraints of each mode take as constant
// Each mode's constraints disable the arcs from these pins, so a change of any of them in a run is a fault that
// timing never sees. The check starts at the first rise of start after a low, once test_mode is set for the run.
module tb_held_pins
  import tb_prs_pkg::*;
(
  input logic start,
  input logic test_mode,
  input logic core_select_a2,
  input logic core_select_b1,
  input logic core_select_b2,
  input logic aclk_select_a2,
  input logic aclk_select_b2,
  input logic sleep_select_a2,
  input logic sleep_select_b2,
  input logic scan_invert_b
);

  localparam int NOT_HELD = -1;

  // -1 until the start, then the value of test_mode
  int    start_mode = -1;
  string mode_name;

  initial begin
    wait (start === 1'b0);
    wait (start === 1'b1);
    if ($isunknown(test_mode)) begin
      unit_check_failures++;
      $error("held pins: test_mode is %b at the start of the check, %.3f ns", test_mode, $realtime);
    end else begin
      start_mode = int'(test_mode);
      mode_name = test_mode ? "shift mode" : "the functional modes";
      $display("%0d ns  held pins: watching the clock selects' held inputs of %s", longint'($realtime), mode_name);
    end
  end

  final begin
    if (start_mode < 0)
      $error("held pins: the check never started");
  end

  // pin, held value in the functional modes and in shift mode
  tb_held_pin #("u_clk.u_core_select A2",  1,        0)        u_core_select_a2  (start_mode, core_select_a2);
  tb_held_pin #("u_clk.u_core_select B1",  1,        NOT_HELD) u_core_select_b1  (start_mode, core_select_b1);
  tb_held_pin #("u_clk.u_core_select B2",  0,        1)        u_core_select_b2  (start_mode, core_select_b2);
  tb_held_pin #("u_clk.u_aclk_select A2",  1,        0)        u_aclk_select_a2  (start_mode, aclk_select_a2);
  tb_held_pin #("u_clk.u_aclk_select B2",  0,        1)        u_aclk_select_b2  (start_mode, aclk_select_b2);
  tb_held_pin #("u_clk.u_sleep_select A2", 1,        0)        u_sleep_select_a2 (start_mode, sleep_select_a2);
  tb_held_pin #("u_clk.u_sleep_select B2", 0,        1)        u_sleep_select_b2 (start_mode, sleep_select_b2);
  tb_held_pin #("u_clk.u_scan_invert B",   NOT_HELD, 1)        u_scan_invert_b   (start_mode, scan_invert_b);

endmodule

// The RTL's own selects, from the first release of the core reset
// On a netlist there is no clk_ctrl, and the gate-level scripts bind the check into the netlist's top.
bind clk_ctrl tb_held_pins u_held_pins (
  .start           (rst_core_n),
  .test_mode       (test_mode),
  .core_select_a2  (u_core_select.A2),
  .core_select_b1  (u_core_select.B1),
  .core_select_b2  (u_core_select.B2),
  .aclk_select_a2  (u_aclk_select.A2),
  .aclk_select_b2  (u_aclk_select.B2),
  .sleep_select_a2 (u_sleep_select.A2),
  .sleep_select_b2 (u_sleep_select.B2),
  .scan_invert_b   (u_scan_invert.B)
);
