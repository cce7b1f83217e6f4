# Hold repair in every mode on the routed design

# Time the three modes together
# The flow repairs the full mode alone. In the shift mode scan_clk also clocks the AXI and sleep registers, and
# scan_en is free, so the capture paths between the core, AXI and sleep trees are hold checks there that the
# functional modes bound by set_max_delay; their buffers must not break those bounds, so the repair sees every
# mode at both corners. Each mode's scenes stand before its constraints are read: the port budgets count from the
# mean clock arrival, which is measured in the scenes that exist when the constraints are read. scan_clk exists
# in the shift mode alone, so with its scenes defined after its constraints the AXI budgets of the shift mode
# counted from a clock with no latency, and hold repair padded every AXI input by the latency of aclk's tree
# (run 20: four or five hold buffers on an input whose hold slack at sign-off was +183 ps at FF).
set ::clock_tree_built 1
foreach mode {full half shift} {
  set_mode $mode
  if {$mode ne "full"} {
    define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES)
    define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
  }
  read_sdc $::env(CONSTRAINTS_DIR)/$mode.sdc
  set_propagated_clock [all_clocks]
}

# Keep slew 5% under the limit
# The sign-off extracts up to 5% more slew on a long net than this session does (run 24: 326.8 ps against
# 312.4 ps on an 80 um net to u_ctx.u_load, whose limit is 320 ps), so repair and the rounds below aim at 304 ps.
foreach mode {full half shift} {
  set_mode $mode
  set_max_transition 304 [current_design]
}

# Hold or free the test ports
# Slew is judged with scan_en and test_mode free, as sign-off does, because the timer gives a net held at a
# constant no transition, and the scan_en tree then looks clean while its far pins are over the limit (run 14:
# 321 ps against 320 on one scan_en buffer). Timing repair keeps the modes' case analysis.
proc test_ports {state} {
  foreach {mode ports value} {full {test_mode scan_en} 0 half {test_mode scan_en} 0 shift test_mode 1} {
    set_mode $mode
    if {$state eq "held"} {
      set_case_analysis $value [get_ports $ports]
    } else {
      unset_case_analysis [get_ports $ports]
    }
  }
}

# Read the routed wires
proc extract_routes {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_2_eco.spef
  read_spef $::env(RESULTS_DIR)/5_2_eco.spef
  report_worst_slack -min -digits 1
  report_worst_slack -max -digits 1
  test_ports free
  report_check_types -max_slew -violators
  test_ports held
}

extract_routes

# Repair slew, hold and setup, and route the changes
# The estimates that placement and global routing repaired by leave a few nets just over their slew limit once
# the routes are extracted, so the repair keeps a margin. Setup repair drives new inverter trees from small cells,
# so slew is repaired again after it. Setup also keeps a margin, because the sign-off's extraction reads the core
# reset's paths about 5 ps slower than this session does (run 72: -7.3 ps at sign-off, -2.4 ps here).
global_route -start_incremental
test_ports free
repair_design -slew_margin 10
test_ports held
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
repair_timing -setup -setup_margin 10
test_ports free
repair_design -slew_margin 15
test_ports held
source [file join [file dirname [info script]] port_buffers.tcl]
buffer_input_ports eco
detailed_placement
global_route -end_incremental
detailed_route {*}$::all_args

# Extract the new routes and repair what is still over the slew limit
# Wires that the ECO adds are repaired by estimate, and a long one can extract well above it (the layout of
# run 13 had one 80 um net at 404 ps against 320). Each round repairs on the extracted wires and routes its
# changes, until no pin is over the limit or three rounds have run.
proc slew_misses {} {
  test_ports free
  set count [sta::max_slew_violation_count]
  test_ports held
  return $count
}

extract_routes
for {set round 1} {$round <= 3 && [slew_misses] > 0} {incr round} {
  puts "ECO slew round $round: [slew_misses] pins over the limit"
  global_route -start_incremental
  test_ports free
  repair_design -slew_margin 15
  test_ports held
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  buffer_input_ports eco_$round
  detailed_placement
  global_route -end_incremental
  detailed_route {*}$::all_args
  extract_routes
}
