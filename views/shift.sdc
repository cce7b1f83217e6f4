# Ibiza-PRS constraints, shift mode, for the hand-off views
# Written by make view-files (flow/write_views.tcl) from constraints/shift.sdc on the final layout,
# with each port budget resolved to its reference pin at the SS corner.

# The views are of the routed block, so the constraints take the built tree's branches.
set ::clock_tree_built 1

# Ibiza-PRS constraints, scan shift

set scan_period 10000
set fast_period 813.802

# clk_hi and clk_lo
# Both still run the legs of the clock switch, whose output test_mode deselects.
create_clock -name clk_hi -period $fast_period [get_ports clk_hi]
create_clock -name clk_lo -period 1627.604 [get_ports clk_lo]
set_clock_uncertainty -setup 24.414 [get_clocks clk_hi]
set_clock_uncertainty -setup 48.828 [get_clocks clk_lo]

# scan_clk
# It also clocks the aclk and clk_sleep registers through their test selects.
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]

# clk_core
# The last cell of the switch, named as in the flat netlist, or through the hierarchy before that is flattened
set core_clock_pin [get_pins -quiet u_clk.u_core_select/Y]
if {![llength $core_clock_pin]} {
  set core_clock_pin [get_pins u_clk/u_core_select/Y]
}
create_generated_clock -name clk_core -combinational -source [get_ports scan_clk] -master_clock scan_clk $core_clock_pin
set_clock_uncertainty -setup 300 [get_clocks clk_core]

# Stop scan_clk, and clk_hi and clk_lo, which the case analysis of test_mode does not block in the core select,
# on the loads of the switch output, where clk_core takes over, so that no core register is clocked twice. A stop on the output pin itself would also cut the master's way to clk_core, which
# would then start there with no latency (STA-1062), without the switch's delay. Before the tree is built the
# loads are the registers, which a stop on their clock pins leaves clocked by both sources, so the stop stays on
# the output pin while clocks are ideal and have no latency.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set core_clock_stop [get_pins -of_objects [get_nets -of_objects $core_clock_pin] -filter "direction == input"]
} else {
  set core_clock_stop $core_clock_pin
}
set_sense -type clock -stop_propagation -clocks [get_clocks {scan_clk clk_hi clk_lo}] $core_clock_stop

set_clock_uncertainty -hold 8 [all_clocks]

# Test mode
# test_mode selects scan_clk for every register and bypasses the reset synchronisers. scan_en stays free, so that
# the shift paths and the capture paths between the core, AXI and sleep trees are timed together at scan_clk.
set_case_analysis 1 [get_ports test_mode]

# Held inputs of the clock selects
# The timer takes a cell's output slew from every input arc, also from pins that the case analysis holds, so the
# slow edges of the test_mode net would set the slew at the root of each clock tree. Each select keeps only the
# scan_clk arc.
set clock_selects [get_cells -quiet {u_clk.u_core_select u_clk.u_aclk_select u_clk.u_sleep_select}]
set scan_invert [get_cells -quiet u_clk.u_scan_invert]
if {![llength $clock_selects]} {
  set clock_selects [get_cells {u_clk/u_core_select u_clk/u_aclk_select u_clk/u_sleep_select}]
  set scan_invert [get_cells u_clk/u_scan_invert]
}
# A1 carries the switch's functional clock, aclk or clk_sleep, which A2 at 0 blocks.
set_disable_timing -from A1 -to Y $clock_selects
# A2 is test_mode through u_test_invert, held at 0 by test_mode at 1.
set_disable_timing -from A2 -to Y $clock_selects
# B2 is test_mode, held at 1.
set_disable_timing -from B2 -to Y $clock_selects
# B of u_scan_invert, the NAND2 that passes scan_clk inverted to the core select, is test_mode, held at 1.
set_disable_timing -from B -to Y $scan_invert

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have a typical view only, so their delays carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128}]


# Scan chains and scan enable, south
# Propagate the clocks on the built tree, as the budgets below assume
set_propagated_clock [all_clocks]

set outside [list -clock clk_core -reference_pin [get_pins {u_re_buf.g_out\[1\].data\[240\]$_DFF_P_/CLK}]]
set_input_delay {*}$outside -max [expr {0.40 * $scan_period}] [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max [expr {0.40 * $scan_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max [expr {0.40 * $scan_period}] [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# RE input and report, at the scan clock
set re_ports [get_ports {re_data[*] re_valid re_index[*] re_sos}]
set_input_delay {*}$outside -max [expr {0.45 * $scan_period}] $re_ports
set_input_delay {*}$outside -min 0 $re_ports
set_input_delay {*}$outside -max [expr {0.40 * $scan_period}] [get_ports rpt_ready]
set_input_delay {*}$outside -min 0 [get_ports rpt_ready]
set_output_delay {*}$outside -max [expr {0.40 * $scan_period}] [get_ports {rpt_data[*] rpt_valid}]
set_output_delay {*}$outside -min 0 [get_ports {rpt_data[*] rpt_valid}]

# AXI4-Lite slave, at the scan clock
set outside [list -clock scan_clk -reference_pin [get_pins {u_regs.u_bus.status_copy\[86\]$_DFFE_PP_/CLK}]]
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready
                           s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*]
                            s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$outside -max 895 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 895 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

# Asynchronous inputs
# clk_sel and the three resets enter through synchronisers, or reach the registers straight through the bypassed
# reset synchronisers, so only their delay is bounded.
set async_inputs [get_ports {clk_sel rst_core_n aresetn rst_sleep_n}]
set_max_delay $scan_period -ignore_clock_latency -from $async_inputs
# No hold relation exists for an input that is asynchronous to every clock.
set_false_path -hold -from $async_inputs

# Crossings
# A crossing between unrelated clocks ends in a synchroniser, so its delay is bounded by the faster clock's period
# and it has no hold relation.

# Leg enable of clk_hi into the clk_lo synchroniser
set_max_delay $fast_period -ignore_clock_latency -from [get_clocks clk_hi] -to [get_clocks clk_lo]
# Synchronised leg enable
set_false_path -hold -from [get_clocks clk_hi] -to [get_clocks clk_lo]
# Leg enable of clk_lo into the clk_hi synchroniser
set_max_delay $fast_period -ignore_clock_latency -from [get_clocks clk_lo] -to [get_clocks clk_hi]
# Synchronised leg enable
set_false_path -hold -from [get_clocks clk_lo] -to [get_clocks clk_hi]

# Active-leg status into the AXI side, which runs on scan_clk
set_max_delay 1627.604 -ignore_clock_latency -from [get_clocks clk_lo] -to [get_clocks scan_clk]
# Synchronised status bit
set_false_path -hold -from [get_clocks clk_lo] -to [get_clocks scan_clk]
