# Ibiza-PRS sign-off settings
# Included by the release configuration: modes, port budgets, macros, scan, crossings and structure.

# Timing modes
[[mode]]
name = "full"
sdc = ["constraints/full.sdc"]

[[mode]]
name = "half"
sdc = ["constraints/half.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Port budgets of the scan ports, and of the functional ports in the shift mode, where the limits give none
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_pct = [0, 40]

[[timing.port]]
name = ["re_*"]
modes = ["shift"]
input_pct = [0, 45]

[[timing.port]]
name = ["rpt_*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["s_axi_*"]
modes = ["shift"]
input_ns = [0, 0.895]
output_ns = [0, 0.895]

# Macros with plain-write models
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# Scan, added in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flip-flops become scan flip-flops after the floorplan and the chains are stitched after placement"

# Crossings
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_core_n", "aresetn", "rst_sleep_n"]
reason = "test mode bypasses the reset synchronisers, and the resets are static while the chains shift"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
to = ["u_re_buf.*"]
reason = "rst_core_n gates RE capture directly; clk_core stops while it is low, and the core reset that follows clears what capture took"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
to = ["u_pwr.u_queue.*"]
reason = "the report port's own reset synchroniser closes the report queue's pop from the assertion of rst_core_n on, so that the queue does not move while rpt_valid is low; clk_core stops while rst_core_n is low, and the core reset that follows clears the queue before rpt_valid opens"

[[crossing]]
scheme = "synchroniser"
from = ["clk_sel", "u_clk.u_mux.hi_enable", "u_clk.u_mux.lo_enable"]
gated_by = ["clk_sel", "u_clk.u_mux.hi_enable", "u_clk.u_mux.lo_enable"]
reason = "each leg of the clock switch synchronises clk_sel, gated by the other leg's enable, on its own falling edge; the core synchronises clk_sel to abort a window on a change"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "aresetn", "rst_sleep_n", "u_regs.u_bus.cancel"]
reason = "each reset, and the link cancel of a stopped clk_core, asserts at once into a reset synchroniser and releases through it and two plain stages, and synchronous resets take only the output of those stages; rst_core_n also clears the first stages of the clock switch's enable synchronisers and closes the report port through a synchroniser of its own, and rst_sleep_n raises the sleep restart flag ahead of the core's restart synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_bus.request", "u_regs.u_bus.status_ack", "u_regs.u_core.answer", "u_regs.u_core.answer_due", "u_regs.u_core.status_request", "u_regs.u_core.activity", "u_clk.u_mux.lo_enable"]
gated_by = ["u_regs.u_bus.cancel", "u_regs.u_core.u_run_sync.g_stages.stage"]
reason = "the request, answer, due, status request and acknowledge levels, the activity toggle and the active leg cross through two-flop synchronisers; the link resets of the core side, the cancel among them after its own reset synchroniser, clear the request and acknowledge synchronisers, and the cancel clears the status synchroniser on the AXI side"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_bus.hold_trp", "u_regs.u_bus.hold_win", "u_regs.u_bus.request_ps", "u_regs.u_bus.request_cmd", "u_regs.u_bus.request_ps_addr", "u_regs.u_bus.request_ps_word"]
reason = "holding registers and request fields stay unchanged until the core acknowledges the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_core.answer_ok", "u_regs.u_core.answer_data", "u_regs.u_core.status_held"]
reason = "the verdict is written with the due bit two clk_core edges before the answer, and the read data one edge before it; neither has a reset, and neither changes until the core takes the next request, which the AXI side sends only once it sees the answer and the due bit low. The status word is loaded only while the status request and its acknowledge are low, and the AXI side takes it only while it sees the request high"

[[crossing]]
scheme = "reset"
from = ["u_clk.sleep_delay[1]"]
reason = "the sleep reset, after its synchroniser and two plain stages, holds the restart flag high into the core's restart synchroniser, and clears the sleep count at a clk_sleep edge while the flag is high"

[[crossing]]
scheme = "synchroniser"
from = ["u_sleep.gray_count", "u_sleep.restart_flag", "u_drift.restart_clear"]
gated_by = ["u_clk.sleep_delay"]
reason = "the sleep count, which changes one bit at a clk_sleep edge but for the clear of a sleep reset, and the restart flag enter clk_core through two-flop synchronisers and one more stage each, the count's stage taking a value only when two samples agree, so that both reach the core in step; the clear request enters clk_sleep through a two-flop synchroniser; the sleep reset raises the flag before it clears the count"

# Structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (DLLx1) where a scan chain passes from one clock tree to the next; transparent only in shift"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "accesses are 32-bit aligned, so the two low address bits carry nothing; no register defines data bits 31:25"
