# Flat port timing of the hand-off views, for the comparison with the timing model

set view_dir [file normalize $::env(VIEW_DIR)]
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set master [dict get {full clk_hi half clk_lo} $mode]
set master_period [dict get {full 813.802 half 1627.604} $mode]
puts "Flat timing: $mode mode at $corner from the $master and aclk pins"

# Read the corner's Liberty, the netlist and the wires
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*]] {
    if {![string match *FAKE* $lib]} {
      read_liberty $lib
    }
  }
}
read_liberty $lib_dir/fakeram7_256x256.lib
read_liberty $lib_dir/fakeram_256x128.lib
read_verilog $view_dir/ibiza_prs.v
link_design ibiza_prs
read_spef $view_dir/ibiza_prs.spef

# Clocks at the pins
# Only the mode's source and aclk are defined, at the block's pins, so that every register's latency runs through
# the clock switch whatever the constraints say about clk_core.
create_clock -name $master -period $master_period [get_ports $master]
create_clock -name aclk -period 1627.604 [get_ports aclk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Measure as the model is written
# No driving cell, so the pins switch with zero slew, no load on the outputs, and no uncertainty. The model's
# checks carry the block's derates and its delays none, so the checks are measured first with the derates.
set_load 0 [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128}]

# Zero port delays against each port's own clock
set groups [list $master {re_* rpt_*} aclk {s_axi_*}]
set inputs {}
set outputs {}
foreach {clock patterns} $groups {
  foreach port [get_ports $patterns] {
    if {[get_property $port direction] eq "input"} {
      set_input_delay 0 -clock $clock $port
      lappend inputs $port $clock
    } else {
      set_output_delay 0 -clock $clock $port
      lappend outputs $port $clock
    }
  }
}
puts "Flat timing: [expr {[llength $inputs] / 2}] inputs and [expr {[llength $outputs] / 2}] outputs"

# Find the worst slack of a path set, or nothing where there is no path
proc worst_slack {args} {
  set worst ""
  foreach path [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Write each arc in ps
# A setup check is the period less the setup slack, a hold check the negative hold slack; a late clock-to-output
# time is the period less the setup slack, an early one the hold slack.
set table [open $::env(FLAT_CSV) w]
puts $table "port,clock,arc,edge,flat_ps"
foreach {port clock} $inputs {
  set name [get_full_name $port]
  set period [expr {$clock eq "aclk" ? 1627.604 : $master_period}]
  foreach edge {rise fall} {
    set setup [worst_slack -${edge}_from $port -to [get_clocks $clock] -path_delay max]
    set hold [worst_slack -${edge}_from $port -to [get_clocks $clock] -path_delay min]
    if {$setup ne ""} {
      puts $table [format "%s,%s,setup,%s,%.3f" $name $clock $edge [expr {$period - $setup}]]
    }
    if {$hold ne ""} {
      puts $table [format "%s,%s,hold,%s,%.3f" $name $clock $edge [expr {-$hold}]]
    }
  }
}
unset_timing_derate
foreach {port clock} $outputs {
  set name [get_full_name $port]
  set period [expr {$clock eq "aclk" ? 1627.604 : $master_period}]
  foreach edge {rise fall} {
    set setup [worst_slack -from [get_clocks $clock] -${edge}_to $port -path_delay max]
    set hold [worst_slack -from [get_clocks $clock] -${edge}_to $port -path_delay min]
    if {$setup ne ""} {
      puts $table [format "%s,%s,late,%s,%.3f" $name $clock $edge [expr {$period - $setup}]]
    }
    if {$hold ne ""} {
      puts $table [format "%s,%s,early,%s,%.3f" $name $clock $edge $hold]
    }
  }
}
close $table
puts "Flat timing: wrote $::env(FLAT_CSV)"
