# Flat port timing of the hand-off views, for the comparison with the timing model

set view_dir [file normalize $::env(VIEW_DIR)]
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# Clocks and constants of each mode
# The first clock is the one that the clock switch passes to clk_core.
set periods [dict get {
  full {clk_hi 813.802 clk_lo 1627.604 aclk 1627.604 clk_sleep 30517578}
  half {clk_lo 1627.604 clk_hi 813.802 aclk 1627.604 clk_sleep 30517578}
  shift {scan_clk 10000 clk_hi 813.802 clk_lo 1627.604}
} $mode]
set constants [dict get {full {test_mode 0 scan_en 0} half {test_mode 0 scan_en 0} shift {test_mode 1}} $mode]
set master [lindex $periods 0]
puts "Flat timing: $mode mode at $corner, clocks [dict keys $periods] at their pins, $master through the switch"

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
# No clk_core is defined, so that every core register's latency runs through the clock switch whatever the
# constraints say about clk_core. The other sources stop at the switch's loads, as in the constraints, and still
# clock the switch's own enable flip-flops.
dict for {clock period} $periods {
  create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
set switch_net [get_nets -of_objects [get_pins u_clk.u_core_select/Y]]
set switch_loads [get_pins -of_objects $switch_net -filter "direction == input"]
set_sense -type clock -stop_propagation -clocks [get_clocks [lrange [dict keys $periods] 1 end]] $switch_loads
dict for {port value} $constants {
  set_case_analysis $value [get_ports $port]
}

# Disable the held inputs of the clock selects as the mode's constraints do
# The block is taken from the views' constraints themselves, so that the flat timing and a top read the same arcs.
set source [open $view_dir/$mode.sdc]
set text [read $source]
close $source
if {![regexp {\n(# Held inputs of the clock selects\n.*?)\n\n} $text -> held] || ![string match *set_disable_timing* $held]} {
  error "Flat timing: $mode.sdc has no block of held clock select inputs"
}
uplevel #0 $held
puts "Flat timing: [regexp -all {\nset_disable_timing} $held] disabled arc lines from $mode.sdc"

# Measure as the model is written
# No driving cell, so the pins switch with zero slew, and no load on the outputs. The model's checks carry the
# block's derates and its delays none, so the checks are measured first with the derates.
set_load 0 [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128}]

set inputs {}
foreach port [get_ports [all_inputs]] {
  if {![dict exists $periods [get_full_name $port]]} {
    lappend inputs $port
  }
}
set outputs [all_outputs]
puts "Flat timing: [llength $inputs] data inputs and [llength $outputs] outputs"
set table [open $::env(FLAT_CSV) w]
puts $table "port,clock,arc,edge,flat_ps"

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

# Keep the largest value of each arc
# A key is the port, the related pin, the arc and the edge at the port.
set arcs {}
proc keep_arc {key value} {
  if {![dict exists $::arcs $key] || $value > [dict get $::arcs $key]} {
    dict set ::arcs $key $value
  }
}

# Launch the inputs from a virtual clock
# Its edges pair with each real clock's in some cycle. The path's own arrival counts from its launch edge, which is
# the virtual clock's rise at zero, so every arc is measured from the input's change whatever the cycle.
create_clock -name ports -period 10000
set_input_delay 0 -clock ports $inputs

# Measure setup and hold of each input at each register that it reaches
# A setup arc is the arrival plus the setup time less the capture clock's latency, a hold arc the latency plus
# the hold time less the arrival, both counted from the capture edge.
set start [clock seconds]
foreach port $inputs {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    foreach end [find_timing_paths -${edge}_from $port -path_delay min_max -group_path_count 100000 -endpoint_path_count 1] {
      set clock [get_name [$end target_clk]]
      set capture [expr {[[$end target_clk_edge] transition] eq "^" ? "rising" : "falling"}]
      set arrival [ps [[$end path] arrival]]
      set latency [ps [$end target_clk_delay]]
      set margin [ps [$end margin]]
      if {[$end min_max] eq "max"} {
        keep_arc [list $name $clock setup_$capture $edge] [expr {$arrival + $margin - $latency}]
      } else {
        keep_arc [list $name $clock hold_$capture $edge] [expr {$latency + $margin - $arrival}]
      }
    }
  }
}
puts "Flat timing: [dict size $arcs] setup and hold arcs in [expr {[clock seconds] - $start}] s"
unset_timing_derate

# Measure the clock-to-output times of each clock and launch edge
# Each output is captured by the virtual clock, and its arrival counts from the launch edge.
set_output_delay 0 -clock ports $outputs
dict for {clock period} $periods {
  foreach launch {rise fall} {
    set kind [expr {$launch eq "rise" ? "rising" : "falling"}]
    set offset [expr {$launch eq "rise" ? 0.0 : $period / 2}]
    foreach edge {rise fall} {
      foreach end [find_timing_paths -${launch}_from [get_clocks $clock] -${edge}_to $outputs -path_delay min_max \
                     -group_path_count 100000 -endpoint_path_count 1] {
        set arrival [expr {[ps [[$end path] arrival]] - $offset}]
        if {[$end min_max] eq "max"} {
          keep_arc [list [get_full_name [$end pin]] $clock late_$kind $edge] $arrival
        } else {
          keep_arc [list [get_full_name [$end pin]] $clock early_$kind $edge] [expr {-$arrival}]
        }
      }
    }
  }
}

# Measure the paths from input to output
# Both ends are on the virtual clock, so only paths through no register count.
foreach port $inputs {
  set name [get_full_name $port]
  if {![llength [find_timing_paths -from $port -to $outputs -path_delay max -group_path_count 1]]} {
    continue
  }
  foreach edge {rise fall} {
    foreach end [find_timing_paths -from $port -${edge}_to $outputs -path_delay min_max -group_path_count 100000 \
                   -endpoint_path_count 1] {
      set arrival [ps [[$end path] arrival]]
      if {[$end min_max] eq "max"} {
        keep_arc [list [get_full_name [$end pin]] $name combinational_late $edge] $arrival
      } else {
        keep_arc [list [get_full_name [$end pin]] $name combinational_early $edge] [expr {-$arrival}]
      }
    }
  }
}
puts "Flat timing: [dict size $arcs] arcs with the outputs in [expr {[clock seconds] - $start}] s"

# Measure each clock's least and largest latency to the clock pins of the registers and macros
# Like the model's delays, they carry no derate.
set start [clock seconds]
set latency {}
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    foreach transition {rise fall} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} {
          continue
        }
        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set time [expr {[ps [$path arrival]] - ($edge eq "rise" ? 0.0 : [dict get $periods $clock] / 2)}]
        set key [list $clock $side $edge]
        if {![dict exists $latency $key] || [tcl::mathfunc::$side $time [dict get $latency $key]] != [dict get $latency $key]} {
          dict set latency $key $time
        }
      }
      $paths finish
    }
  }
}
dict for {key time} $latency {
  lassign $key clock side edge
  if {$side eq "min"} {
    keep_arc [list $clock $clock tree_min $edge] [expr {-$time}]
  } else {
    keep_arc [list $clock $clock tree_max $edge] $time
  }
}
puts "Flat timing: clock tree latency of [llength [dict keys $latency]] clock edges in [expr {[clock seconds] - $start}] s"

# Write the arcs in ps
# Early arcs are kept negated, so that the largest is the earliest.
dict for {key value} $arcs {
  lassign $key port related arc edge
  if {[string match early_* $arc] || $arc in {combinational_early tree_min}} {
    set value [expr {-$value}]
  }
  puts $table [format "%s,%s,%s,%s,%.3f" $port $related $arc $edge $value]
}
close $table
puts "Flat timing: wrote $::env(FLAT_CSV)"
