# Hand-off views of the final layout

set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set out $::env(VIEW_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# Load one corner only
# With several corners loaded, the fast model takes the slow clock-to-output times.
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*]] {
    if {![string match *FAKE* $lib]} {
      read_liberty $lib
    }
  }
}
read_liberty $lib_dir/fakeram7_256x256.lib
read_liberty $lib_dir/fakeram_256x128.lib
read_db $::env(RESULTS_DIR)/6_final.odb

# Read the mode's constraints without the input drivers
# The top drives the ports with its own cells, so a driving cell would be counted twice.
set clock_tree_built 1
set source [open constraints/$mode.sdc]
set text [read $source]
close $source
set sdc_copy $out/constraints.$mode.$corner.sdc
set copy [open $sdc_copy w]
foreach line [split $text "\n"] {
  if {![string match set_driving_cell* $line]} {
    puts $copy $line
  }
}
close $copy
read_sdc $sdc_copy
file delete $sdc_copy
set_propagated_clock [all_clocks]

# Extract the routed wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# Write the timing model
write_timing_model -library_name ibiza_prs_${mode}_${corner} $out/ibiza_prs_${mode}_${corner}.lib
puts "Views: wrote ibiza_prs_${mode}_${corner}.lib"

# Write the corner-free views once
if {$::env(VIEW_ALL) == 1} {
  write_spef $out/ibiza_prs.spef
  write_abstract_lef -bloat_occupied_layers $out/ibiza_prs.lef
  write_verilog $out/ibiza_prs.v
  puts "Views: wrote ibiza_prs.spef, ibiza_prs.lef and ibiza_prs.v"
}
