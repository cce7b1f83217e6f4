# Stand-alone read of the hand-off constraints

set view_dir [file normalize $::env(VIEW_DIR)]
set mode $::env(VIEW_MODE)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
puts "View check: $mode.sdc in a session with the views and the kit's slow Liberty only"

# Read the kit's slow corner and the macros
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]] {
    if {![string match *FAKE* $lib]} {
      read_liberty $lib
    }
  }
}
read_liberty $lib_dir/fakeram7_256x256.lib
read_liberty $lib_dir/fakeram_256x128.lib

# Read the netlist and wires of the views
read_verilog $view_dir/ibiza_prs.v
link_design ibiza_prs
read_spef $view_dir/ibiza_prs.spef

# Flag every file that the constraints bring in
# The top has only the views, so a file sourced from anywhere else would be missing there.
proc flag_source {command operation} {
  set path [file normalize [lindex $command end]]
  if {[file dirname $path] ne $::view_dir} {
    puts "Error: $::mode.sdc sources $path, which is not one of the views"
  }
}
trace add execution source enter flag_source

# Read the constraints
read_sdc $view_dir/$mode.sdc
trace remove execution source enter flag_source
puts "View check: read $mode.sdc with [llength [all_clocks]] clocks"

# Check that the clocks run on the built tree
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    puts "Error: $mode.sdc leaves [get_name $clock] ideal on the built tree"
  }
}
puts "View check: done"
