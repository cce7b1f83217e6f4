# Static IR drop at the specification's macro powers

source flow/load_layout.tcl
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/$::env(LAYOUT_STAGE).spef

# Give each macro the specification's power
# analyze_power_grid takes these figures in place of the power from the macros' typical timing view.
set macro_power {fakeram7_256x256 3.0e-3 fakeram_256x128 2.0e-3}
set macro_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
    incr macro_count
  }
}

# Take the logic's activity from the workload on the final netlist
# Every register output must have its activity from the dump, or the power would fall back to the default.
read_vcd -scope tb_ibiza_prs/dut -nets $::env(IR_VCD)
set outputs [all_registers -output_pins]
set from_dump 0
foreach pin $outputs {
  if {[lindex [get_property $pin activity] 2] eq "vcd"} {
    incr from_dump
  }
}
puts "IR drop: $from_dump of [llength $outputs] register outputs take their activity from [file tail $::env(IR_VCD)]"
if {$from_dump < [llength $outputs]} {
  puts "FAIL  ir: register outputs without activity from the workload"
  exit 1
}
puts "IR drop: $macro_count macros at the specification's power, logic at the workload's activity"
report_power -digits 4

# Solve each rail and take its worst pin
set supply 0.63
set limit 3.0
set failed 0
foreach {net voltage} [list VDD $supply VSS 0.0] {
  set_pdnsim_net_voltage -net $net -voltage $voltage
  set csv $::env(IR_DIR)/$net.csv
  file delete $csv
  analyze_power_grid -net $net -voltage_file $csv
  if {![file exists $csv]} {
    puts "FAIL  ir/$net: no voltage file"
    set failed 1
    continue
  }
  set handle [open $csv]
  gets $handle
  set worst 0.0
  set pins 0
  while {[gets $handle line] >= 0} {
    set drop [expr {abs([lindex [split $line ,] end] - $voltage)}]
    set worst [expr {max($worst, $drop)}]
    incr pins
  }
  close $handle
  set percent [expr {100.0 * $worst / $supply}]
  set verdict [expr {$pins > 0 && $percent <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  puts [format "%s  ir/%s: %.2f%% (%.2f mV) worst over %d pins, limit %.0f%%" $verdict $net $percent [expr {1000 * $worst}] $pins $limit]
}
exit $failed
