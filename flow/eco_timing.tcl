# Timing of the ECO's paths in one mode at one corner

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)
set project [file normalize [file join [file dirname [info script]] ..]]

# Read one corner, the layout and the mode's constraints on the built tree
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $corner]
  }
}
read_liberty $lib_dir/fakeram7_256x256.lib
read_liberty $lib_dir/fakeram_256x128.lib
read_db $::env(TIMING_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Extract the routed wires
# The port budgets follow the clocks' mean arrival on the routed tree, so the SPEF is read before the constraints,
# and again after them for the loads that they set.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(TIMING_OUT)/$mode.$corner.spef
read_spef $::env(TIMING_OUT)/$mode.$corner.spef
set ::clock_tree_built 1
read_sdc $project/constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(TIMING_OUT)/$mode.$corner.spef

# Report the whole design
puts "Timing $mode $corner: [file tail [file dirname $::env(TIMING_DB)]]"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
puts "Slew and capacitance violators: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance"

# Report the paths into and out of the spare flops and into STATUS bit 15
# The start layout has the same cells with tied inputs, so these reports are skipped there.
set block [ord::get_db_block]
set flop_clock [[[$block findInst spare_regs_4_sdfhx1_0] findITerm CLK] getNet]
if {[string match clknet_* [$flop_clock getName]]} {
  foreach flop {spare_regs_4_sdfhx1_0 spare_regs_4_sdfhx1_1 spare_regs_3_sdfhx1_0} {
    foreach delay {max min} {
      report_checks -through [get_pins $flop/D] -path_delay $delay -digits 1 -format end
      report_checks -from [get_pins $flop/CLK] -path_delay $delay -digits 1 -format end
    }
  }
  foreach delay {max min} {
    report_checks -through [get_pins u_regs.u_bus._6549_/A2] -path_delay $delay -digits 1 -format end
  }
  report_checks -through [get_pins spare_regs_4_oai21x1_0/A2] -path_delay max -digits 1
}
