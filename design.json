{
  "top": "ibiza_prs",
  "files": [
    "rtl/ibiza_pkg.sv",
    "rtl/rst_sync.sv",
    "rtl/sync_bits.sv",
    "rtl/axi_regs_bus.sv",
    "rtl/axi_regs_check.sv",
    "rtl/axi_regs_core.sv",
    "rtl/axi_regs.sv",
    "rtl/clk_gate.sv",
    "rtl/clk_mux.sv",
    "rtl/clk_ctrl.sv",
    "rtl/sram_256x128.sv",
    "rtl/cmp.sv",
    "rtl/core_rate.sv",
    "rtl/ctx_gold.sv",
    "rtl/ctx_load.sv",
    "rtl/ctx.sv",
    "rtl/drift_mul.sv",
    "rtl/drift.sv",
    "rtl/ifft_agen.sv",
    "rtl/ifft_bfly.sv",
    "rtl/ifft_bfp.sv",
    "rtl/ifft_cmul.sv",
    "rtl/ifft_select.sv",
    "rtl/sram_256x256.sv",
    "rtl/twiddle_rom.sv",
    "rtl/ifft.sv",
    "rtl/pwr_queue.sv",
    "rtl/pwr_tap.sv",
    "rtl/pwr.sv",
    "rtl/re_buf.sv",
    "rtl/rot_rom.sv",
    "rtl/rot.sv",
    "rtl/sleep_cnt.sv",
    "rtl/ibiza_prs.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_hi", "period_ns": 0.813802, "target_ns": 0.813802},
    {"port": "clk_lo", "period_ns": 1.627604, "target_ns": 1.627604},
    {"port": "aclk", "period_ns": 1.627604, "target_ns": 1.627604},
    {"port": "clk_sleep", "period_ns": 30517.578, "target_ns": 30517.578},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "aresetn", "active": "low", "sync": false},
    {"port": "rst_sleep_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "tb_ibiza_prs",
    "files": [
      "tb/models/fakeram7_256x256.v",
      "tb/models/fakeram_256x128.v",
      "tb/models/asap7_cells.sv",
      "tb/tb_prs_pkg.sv",
      "tb/tb_clock.sv",
      "tb/tb_axi_master.sv",
      "tb/tb_ibiza_prs.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=half",
      "+test=clkswitch",
      "+test=rst_core",
      "+test=rst_axi",
      "+test=rst_sleep",
      "+test=drift",
      "+test=axi",
      "+test=limits",
      "+test=test_clock",
      "+test=empty_window",
      "+test=reported"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/window.py",
  "macros": ["fakeram7_256x256", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/full.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
