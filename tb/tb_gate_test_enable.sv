// Test enables of the clock gates
// Each clock gate of the functional clocks opens for scan shift through its test enable, which must be the block's
// scan_en. A test enable stuck high keeps a gate open in every cycle: the function still passes, since the
// registers behind it load on their own enables, but the clock power that the gate saves is lost and the bound
// gate checks, which judge only cycles with the gate's own test enable low, see nothing. This check compares
// each gate's test enable with the block's scan_en in every cycle of the block's clk_core.
`timescale 1ns/1ps

// Count of the clk_gate instances that the bench elaborates, so that a gate missing from the list fails
package tb_gate_test_enable_pkg;
  int gates_elaborated = 0;
endpackage

module tb_gate_count;
  initial tb_gate_test_enable_pkg::gates_elaborated++;
endmodule

bind clk_gate tb_gate_count u_gate_count ();

module tb_gate_test_enable
  import tb_prs_pkg::*;
#(
  parameter int GATES = 25
) (
  input logic             clk,
  input logic             scan_en,
  input logic [GATES-1:0] gate_scan_en
);

  // clk_mux's two glitch-free gates hold their test enable low by design and are not in the list
  localparam int MUX_GATES = 2;

  int unsigned cycles = 0;

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (!$isunknown(scan_en) && gate_scan_en !== {GATES{scan_en}}) begin
      unit_check_failures++;
      if (unit_check_failures <= UNIT_CHECK_MESSAGES)
        $error("gate test enables: scan_en %b, gates' test enables %b at %.3f ns", scan_en, gate_scan_en,
               $realtime);
    end
  end

  // the counters of the elaborated gates have all run by the first step of time
  initial begin
    #1;
    if (tb_gate_test_enable_pkg::gates_elaborated != GATES + MUX_GATES) begin
      unit_check_failures++;
      $error("gate test enables: %0d clk_gate instances elaborated, the list names %0d and clk_mux holds %0d",
             tb_gate_test_enable_pkg::gates_elaborated, GATES, MUX_GATES);
    end else
      $display("%0d ns  gate test enables: watching %0d gates", longint'($realtime), GATES);
  end

  // A failure here prints after the bench's last line, so the run fails.
  final begin
    if (cycles == 0)
      $error("gate test enables: no clk_core cycle seen");
  end

endmodule

// Every clock gate outside clk_mux, by its place in the RTL
bind ibiza_prs tb_gate_test_enable #(
  .GATES (25)
) u_gate_test_enable (
  .clk          (clk_core),
  .scan_en      (scan_en),
  .gate_scan_en ({
    u_regs.u_bus.u_hold_gate.scan_en,
    u_regs.u_bus.u_shadow_gate.scan_en,
    u_regs.u_core.u_status_gate.scan_en,
    u_regs.u_core.u_config_gate.scan_en,
    u_re_buf.u_stage_gate.scan_en,
    u_re_buf.u_wdata_gate.scan_en,
    u_re_buf.g_written[0].u_gate.scan_en,
    u_re_buf.g_written[1].u_gate.scan_en,
    u_re_buf.g_out[0].u_gate.scan_en,
    u_re_buf.g_out[1].u_gate.scan_en,
    u_re_buf.g_out[2].u_gate.scan_en,
    u_re_buf.g_out[3].u_gate.scan_en,
    u_re_buf.g_bank[0].u_sram.g_gate.u_gate.scan_en,
    u_re_buf.g_bank[1].u_sram.g_gate.u_gate.scan_en,
    u_re_buf.g_bank[2].u_sram.g_gate.u_gate.scan_en,
    u_re_buf.g_bank[3].u_sram.g_gate.u_gate.scan_en,
    u_ctx.u_load.u_word_gate.scan_en,
    u_rot.u_gate.scan_en,
    u_ifft.u_gate.scan_en,
    u_ifft.g_bank[0].u_store.g_gate.u_gate.scan_en,
    u_ifft.g_bank[1].u_store.g_gate.u_gate.scan_en,
    u_pwr.u_gate.scan_en,
    u_cmp.u_wdata_gate.scan_en,
    u_cmp.u_read_gate.scan_en,
    u_cmp.u_store.u_gate.scan_en
  })
);
