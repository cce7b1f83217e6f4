# Ibiza-PRS constraints, half mode, for the hand-off views
# Written by make view-files (flow/write_views.tcl) from constraints/half.sdc on the final layout,
# with each port budget resolved to its reference pin at the SS corner.

# The views are of the routed block, so the constraints take the built tree's branches.
set ::clock_tree_built 1

# Ibiza-PRS constraints, half rate

set core_period 1627.604
set fast_period 813.802

# clk_hi and clk_lo
create_clock -name clk_hi -period $fast_period [get_ports clk_hi]
create_clock -name clk_lo -period $core_period [get_ports clk_lo]
set_clock_uncertainty -setup 24.414 [get_clocks clk_hi]
set_clock_uncertainty -setup 48.828 [get_clocks clk_lo]

# clk_core
# The last cell of the switch, named as in the flat netlist, or through the hierarchy before that is flattened
set core_clock_pin [get_pins -quiet u_clk.u_core_select/Y]
if {![llength $core_clock_pin]} {
  set core_clock_pin [get_pins u_clk/u_core_select/Y]
}
create_generated_clock -name clk_core -combinational -source [get_ports clk_lo] -master_clock clk_lo $core_clock_pin
set_clock_uncertainty -setup 48.828 [get_clocks clk_core]

# Stop both sources on the loads of the switch output, where clk_core takes over, so that no core register is
# also clocked by clk_lo. A stop on the output pin itself would also cut the master's way to clk_core, which
# would then start there with no latency (STA-1062), without the switch's delay. Before the tree is built the
# loads are the registers, which a stop on their clock pins leaves clocked by both sources, so the stop stays on
# the output pin while clocks are ideal and have no latency.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set core_clock_stop [get_pins -of_objects [get_nets -of_objects $core_clock_pin] -filter "direction == input"]
} else {
  set core_clock_stop $core_clock_pin
}
set_sense -type clock -stop_propagation -clocks [get_clocks {clk_hi clk_lo}] $core_clock_stop

# aclk
create_clock -name aclk -period 1627.604 [get_ports aclk]
set_clock_uncertainty -setup 48.828 [get_clocks aclk]

# clk_sleep
create_clock -name clk_sleep -period 30517578 [get_ports clk_sleep]
set_clock_uncertainty -setup 915527 [get_clocks clk_sleep]

set_clock_uncertainty -hold 8 [all_clocks]

# Functional mode
# Scan shift and the test clock selects are off at half rate.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Held inputs of the clock selects
# The timer takes a cell's output slew from every input arc, also from pins that the case analysis holds, so the
# slow edges of the test_mode net would set the slew at the root of each clock tree. Each select keeps only the arc
# of the clock that this mode passes.
set clock_selects [get_cells -quiet {u_clk.u_core_select u_clk.u_aclk_select u_clk.u_sleep_select}]
if {![llength $clock_selects]} {
  set clock_selects [get_cells {u_clk/u_core_select u_clk/u_aclk_select u_clk/u_sleep_select}]
}
# A2 is test_mode through u_test_invert, held at 1 by test_mode at 0.
set_disable_timing -from A2 -to Y $clock_selects
# B1 of the core select comes from u_scan_invert, the NAND2 of scan_clk and test_mode, held at 1 by test_mode at 0.
# B1 of the AXI and sleep selects is scan_clk, which B2 at 0 blocks.
set_disable_timing -from B1 -to Y $clock_selects
# B2 is test_mode, held at 0.
set_disable_timing -from B2 -to Y $clock_selects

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


# RE input, north
# Propagate the clocks on the built tree, as the budgets below assume
set_propagated_clock [all_clocks]

set outside [list -clock clk_core -reference_pin [get_pins {u_re_buf.g_out\[1\].data\[240\]$_DFF_P_/CLK}]]
set re_ports [get_ports {re_data[*] re_valid re_index[*] re_sos}]
set_input_delay {*}$outside -max [expr {0.45 * $core_period}] $re_ports
set_input_delay {*}$outside -min 0 $re_ports

# Report, east
set_input_delay {*}$outside -max [expr {0.40 * $core_period}] [get_ports rpt_ready]
set_input_delay {*}$outside -min 0 [get_ports rpt_ready]
set_output_delay {*}$outside -max [expr {0.40 * $core_period}] [get_ports {rpt_data[*] rpt_valid}]
set_output_delay {*}$outside -min 0 [get_ports {rpt_data[*] rpt_valid}]

# Scan chains, south
# The chains shift only in the shift mode. Here their ports keep the report's budget on the core clock, so that
# the first and last stage of each chain stay timed.
set_input_delay {*}$outside -max [expr {0.40 * $core_period}] [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max [expr {0.40 * $core_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# AXI4-Lite slave, east
set outside [list -clock aclk -reference_pin [get_pins {u_regs.u_bus.hold_trp\[167\]$_DFF_P_/CLK}]]
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready
                           s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*]
                            s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$outside -max 895 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 895 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

# Asynchronous inputs
# clk_sel and rst_sleep_n enter synchronisers only, so their delay is bounded by a clk_hi period.
set_max_delay $fast_period -ignore_clock_latency -from [get_ports {clk_sel rst_sleep_n}]
# aresetn and rst_core_n also gate the AXI handshake and rpt_valid without a register, so their bound is an aclk period,
# which includes the output delay on those paths.
set_max_delay 1627.604 -ignore_clock_latency -from [get_ports {aresetn rst_core_n}]
# No hold relation exists for an input that is asynchronous to every clock.
set_false_path -hold -from [get_ports {clk_sel rst_core_n aresetn rst_sleep_n}]

# Crossings
# A crossing between unrelated clocks ends in a synchroniser, or in registers that hold still until a synchronised
# request, so its delay is bounded by the faster clock's period and it has no hold relation.

# Leg enable of clk_hi into the clk_lo synchroniser
set_max_delay $fast_period -ignore_clock_latency -from [get_clocks clk_hi] -to [get_clocks clk_lo]
# Synchronised leg enable
set_false_path -hold -from [get_clocks clk_hi] -to [get_clocks clk_lo]
# Leg enable of clk_lo into the clk_hi synchroniser
set_max_delay $fast_period -ignore_clock_latency -from [get_clocks clk_lo] -to [get_clocks clk_hi]
# Synchronised leg enable
set_false_path -hold -from [get_clocks clk_lo] -to [get_clocks clk_hi]

# Held AXI words and request toggles into the core
set_max_delay $core_period -ignore_clock_latency -from [get_clocks aclk] -to [get_clocks clk_core]
# Synchronised or qualified by a synchronised toggle
set_false_path -hold -from [get_clocks aclk] -to [get_clocks clk_core]
# Held status words, acknowledge and activity toggles into the AXI side
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks aclk]
# Synchronised or qualified by a synchronised toggle
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks aclk]

# Gray-coded sleep counter and restart flag into the core
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_sleep] -to [get_clocks clk_core]
# Synchronised bit by bit
set_false_path -hold -from [get_clocks clk_sleep] -to [get_clocks clk_core]

# Request toggle that clears the sleep restart flag
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_sleep]
# Synchronised request toggle
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_sleep]

# Active-leg status into the AXI side
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_lo] -to [get_clocks aclk]
# Synchronised status bit
set_false_path -hold -from [get_clocks clk_lo] -to [get_clocks aclk]
