# Clock paths of clk_core

set mode $::env(CLOCK_MODE)
set reports $::env(CLOCK_REPORTS)
set project [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(PLATFORM_DIR)
set master [dict get {full clk_hi half clk_lo shift scan_clk} $mode]
puts "Clock paths: $mode mode at SS on $::env(LAYOUT_STAGE)"

# Read the slow corner and the layout
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]] {
    if {![string match *FAKE* $lib]} {
      read_liberty $lib
    }
  }
}
read_liberty $lib_dir/fakeram7_256x256.lib
read_liberty $lib_dir/fakeram_256x128.lib
read_db $::env(RESULTS_DIR)/$::env(LAYOUT_STAGE).odb

# Read the mode's constraints on the extracted routes
set ::clock_tree_built 1
if {[info exists ::env(CLOCK_SDC_DIR)]} {
  read_sdc $::env(CLOCK_SDC_DIR)/$mode.sdc
} else {
  read_sdc $project/constraints/$mode.sdc
}
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $reports/routes.$mode.spef
read_spef $reports/routes.$mode.spef
file delete $reports/routes.$mode.spef

# Report the worst setup and hold path between clk_core registers
set endpoints [all_registers -clock [get_clocks clk_core] -data_pins]
set report $reports/clock_paths.$mode.rpt
report_checks -path_delay max -from [get_clocks clk_core] -to $endpoints -format full_clock_expanded -digits 1 > $report
report_checks -path_delay min -from [get_clocks clk_core] -to $endpoints -format full_clock_expanded -digits 1 >> $report
report_clock_latency -clock [get_clocks clk_core] -digits 1 >> $report

# Check that the launch and capture clock paths of each start at the master's port and pass the switch
set handle [open $report]
set text [read $handle]
close $handle
set failures 0
foreach path [lrange [split [string map {Startpoint: \x01} $text] \x01] 1 end] {
  set capture [lindex [split $path \n] 0]
  set through_port [expr {[regexp -all "\[\\^v\] $master \\(in\\)" $path] == 2}]
  set through_switch [expr {[regexp -all {u_clk\.u_core_select/Y} $path] == 2}]
  if {!$through_port || !$through_switch} {
    puts "FAIL  $mode: a clk_core clock path misses [expr {$through_port ? {the switch} : "the $master port"}] ($capture)"
    incr failures
  }
}
if {[regexp -all {Startpoint:} $text] != 2} {
  puts "FAIL  $mode: [regexp -all {Startpoint:} $text] paths reported, expected 2"
  incr failures
}
# Check that no clk_core register takes another clock too
set core_registers {}
foreach register [all_registers -clock [get_clocks clk_core]] {
  dict set core_registers [get_full_name $register] 1
}
foreach clock [all_clocks] {
  if {[get_name $clock] eq "clk_core"} {
    continue
  }
  foreach register [all_registers -clock $clock] {
    if {[dict exists $core_registers [get_full_name $register]]} {
      puts "FAIL  $mode: [get_full_name $register] is clocked by [get_name $clock] as well as clk_core"
      incr failures
    }
  }
}

if {!$failures} {
  puts "PASS  $mode: clk_core's clock paths start at $master and pass u_clk.u_core_select"
}
puts "Clock paths: wrote $report"
exit [expr {$failures ? 1 : 0}]
