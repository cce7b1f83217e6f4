# Clock arrival at one sink with a clock gate's cell swapped in place
# A probe for the gate and leaf stage: on the routed layout at SS in the full mode, it swaps the gate's cell for each
# candidate in turn, keeps the routes, and prints the late arrival of the rising clock edge at the gate's output
# and at the sink. The new cell's pin shapes and size are not placed or routed, so the figures estimate a change
# that the layout would still have to build. The core select's held arcs are not disabled here, so arrivals are
# only compared with each other, not with the clock report.

set gate $::env(PROBE_GATE)
set sink $::env(PROBE_SINK)
set cells $::env(PROBE_CELLS)
set project [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(PLATFORM_DIR)

foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt SS]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $project/constraints/full.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

if {[llength [get_cells -quiet $gate]] != 1 || [llength [get_pins -quiet $sink]] != 1} {
  error "Gate probe: no cell $gate or no pin $sink"
}
set gate_pin [get_pins $gate/GCLK]
puts [format "Gate probe: %s, sink %s, SS, full mode, on the routes of %s" $gate $sink $::env(RESULTS_DIR)]
foreach cell $cells {
  if {[llength [get_lib_cells -quiet */$cell]] == 0} {
    error "Gate probe: no library cell $cell"
  }
  replace_cell $gate $cell
  set at_gate [get_property $gate_pin arrival_max_rise]
  set at_sink [get_property [get_pins $sink] arrival_max_rise]
  if {$at_gate eq "" || $at_sink eq ""} {
    error "Gate probe: no arrival with $cell"
  }
  puts [format "Gate probe: %-24s gate output %7.1f ps, sink %7.1f ps" $cell $at_gate $at_sink]
}
