# Clock insertion report of one mode and corner

set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set stage $::env(LAYOUT_STAGE)
set reports $::env(CLOCK_REPORTS)
set project [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(PLATFORM_DIR)
set master [dict get {full clk_hi half clk_lo shift scan_clk} $mode]
set timer [expr {[info exists ::env(CLOCK_TIMER)] ? $::env(CLOCK_TIMER) : "router"}]
if {$timer ni {router sta}} {
  error "Clock report: CLOCK_TIMER is $timer, not router or sta"
}
puts "Clock report: $mode mode at the $corner corner on $stage in the [dict get {router router sta OpenSTA} $timer]"

# Read the corner's libraries and the layout
set lib_corner [dict get {slow SS typical TT fast FF} $corner]
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $lib_corner]
  }
}
read_liberty $lib_dir/fakeram7_256x256.lib
read_liberty $lib_dir/fakeram_256x128.lib
if {$timer eq "sta"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram7_256x256.lef
  read_lef $platform/lef/fakeram_256x128.lef
  set database $::env(CLOCK_DEF)
  read_def $database
} else {
  set database $::env(RESULTS_DIR)/$stage.odb
  read_db $database
}

# Read the mode's constraints on the built tree
set ::clock_tree_built 1
read_sdc $project/constraints/$mode.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# Run a report and return its text
# OpenSTA's with_output_to_variable runs its body in a scope of its own and drops any error, so the command goes in
# with its arguments already substituted, and an error is raised again here.
proc report_text {args} {
  set body "set ::report_failed \[[list catch $args ::report_error]\]"
  with_output_to_variable text $body
  if {$::report_failed} {
    error "Clock report: [lindex $args 0] failed: $::report_error"
  }
  return $text
}

# Take parasitics from the sign-off's SPEF, from the routes, or estimate them before routing
# A net that the SPEF leaves out would be timed with pin loads alone, so an unannotated driver fails the run
# unless its net has no load (unused outputs of spare cells and adders, unconnected input ports).
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$timer eq "sta"} {
  set spef $::env(CLOCK_SPEF)
  if {![file isfile $spef]} {
    error "Clock report: no parasitics file $spef"
  }
  puts "Clock report: reading the parasitics of $spef"
  read_spef $spef
  set text [report_text report_parasitic_annotation -report_unannotated]
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
    error "Clock report: no count of unannotated drivers in report_parasitic_annotation"
  }
  set loaded {}
  foreach line [lrange [split $text \n] 1 end] {
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    if {[string match Found* $name]} {
      break
    }
    if {[llength [get_pins -quiet $name]]} {
      set net [get_nets -quiet -of_objects [get_pins $name]]
      # An output that connects to nothing gives a NULL net.
      if {$net eq "NULL"} {
        set net {}
      }
    } elseif {[llength [get_ports -quiet $name]]} {
      set net [get_nets -quiet $name]
    } else {
      error "Clock report: unannotated driver $name is neither a pin nor a port"
    }
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend loaded $name
    }
  }
  puts "Clock report: $unannotated unannotated drivers, [llength $loaded] of them with loads"
  if {[llength $loaded]} {
    error "Clock report: $spef leaves loaded nets unannotated: [lrange $loaded 0 9]"
  }
} elseif {$routed} {
  puts "Clock report: extracting the routed wires"
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $reports/routes.$mode.$corner.spef
  read_spef $reports/routes.$mode.$corner.spef
  file delete $reports/routes.$mode.$corner.spef
} else {
  puts "Clock report: estimating wires from the placement"
  estimate_parasitics -placement
}

# Disable the core select's arcs that the held inputs rule out
# OpenSTA times neither a conditional arc whose condition the case values make false nor the default arc beside a
# true one, but it still takes the output slew from both (an early rise of 21.9 ps in place of 28.8 ps at SS), and
# set_disable_timing by pin would take the timed arc as well. These arcs are disabled here as timing edges, each
# checked against its own condition first, and the run stops where there are none.
proc condition_value {condition values} {
  set names [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $condition]]
  set unknown {}
  foreach name $names {
    if {![dict exists $values $name]} {
      error "Clock report: condition $condition names $name, which is no input of the select"
    }
    if {[dict get $values $name] ni {0 1}} {
      lappend unknown $name
    }
  }
  set results {}
  for {set guess 0} {$guess < (1 << [llength $unknown])} {incr guess} {
    set known $values
    foreach name $unknown {
      dict set known $name [expr {($guess >> [lsearch $unknown $name]) & 1}]
    }
    set text [string map {* && + ||} $condition]
    foreach name $names {
      set text [regsub -all "\\m$name\\M" $text [dict get $known $name]]
    }
    if {[catch {expr $text} result]} {
      error "Clock report: cannot evaluate the condition $condition: $result"
    }
    lappend results [expr {$result ? 1 : 0}]
  }
  set results [lsort -unique $results]
  return [expr {[llength $results] == 1 ? $results : "X"}]
}

if {$timer eq "sta"} {
  set select_output [get_pins u_clk.u_core_select/Y]
  set select_inputs [get_pins u_clk.u_core_select/* -filter "direction == input"]
  set values {}
  foreach pin $select_inputs {
    dict set values [get_property $pin lib_pin_name] [sta::pin_sim_logic_value $pin]
  }
  set case_values [join [lmap {name value} $values {string cat $name=$value}]]

  # Find the held arcs of each input that the constraints leave on
  set held_arcs {}
  foreach pin $select_inputs {
    set timed {}
    set true_conditions {}
    foreach edge [get_timing_edges -from $pin -to $select_output] {
      if {![$edge is_disabled_constraint]} {
        lappend timed $edge
        if {[$edge cond] ne "" && [condition_value [$edge cond] $values] eq "1"} {
          lappend true_conditions [$edge cond]
        }
      }
    }
    foreach edge $timed {
      if {![$edge is_disabled_constant]} {
        continue
      }
      set condition [$edge cond]
      if {$condition eq "" && [llength $true_conditions]} {
        set reason "the default arc, beside $true_conditions, which holds"
      } elseif {$condition ne "" && [condition_value $condition $values] eq "0"} {
        set reason "when $condition, which is false"
      } else {
        error "Clock report: OpenSTA holds the arc from [get_full_name $pin] when '$condition', which $case_values allow"
      }
      lappend held_arcs $edge
      puts "Clock report: disabling u_clk.u_core_select [get_property $pin lib_pin_name] -> Y, $reason"
    }
  }
  if {![llength $held_arcs]} {
    error "Clock report: no held arc of u_clk.u_core_select to disable in the $mode mode at $case_values"
  }

  # Disable them and show the output slews that remain
  set_disable_timing $held_arcs
  set slews [lindex [split [string trim [report_text report_slews $select_output]] \n] end]
  puts "Clock report: [llength $held_arcs] held select arcs disabled at $case_values, slews [lrange $slews 1 end]"
}

# Read both edges of a clock at a pin, early and late, in ps
# The falling edge's times include the source's fall time. A missing edge is left empty. Below an inverting cell
# the source's rising edge arrives as a fall, so each edge takes the transition that the report gives it.
proc edges {pin clock} {
  set text [report_text report_arrival -digits 3 $pin]
  set times {"" "" "" ""}
  foreach {edge index marker} {^ 0 {\^} v 2 v} {
    if {![regexp "\\($clock $marker\\) r (\\S+) f (\\S+)" $text -> rise fall]} {
      continue
    }
    set pair [expr {$edge eq "^" ? "$rise $fall" : "$fall $rise"}]
    foreach value $pair {
      if {[regexp {^(-?[0-9.]+):(-?[0-9.]+)$} $value -> early late]} {
        lset times $index $early
        lset times [expr {$index + 1}] $late
        break
      }
    }
  }
  return $times
}

# Read the arrival of a rising clock edge at a pin, early and late, in ps
proc arrival {pin clock} {
  set times [edges $pin $clock]
  return [expr {[lindex $times 0] eq "" ? {} : [lrange $times 0 1]}]
}

# Find the pin that drives the net of a pin
proc driver_pin {pin} {
  foreach other [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    return $other
  }
  return ""
}

proc input_of {inst} {
  foreach name {A CLK} {
    set pin [get_pins -quiet [get_full_name $inst]/$name]
    if {[llength $pin]} {
      return $pin
    }
  }
  return ""
}

# Time the switch
# The master clock stops at the core select's output, where clk_core is defined, so the switch's part is the
# master's arrival at the select's input plus the select's own late delay, with the constraints' late cell derate.
set late_cell_derate 1.05
set core_pin [get_pins u_clk.u_core_select/Y]
set select_input ""
foreach pin [get_pins u_clk.u_core_select/*] {
  if {[get_property $pin direction] eq "input" && [llength [arrival $pin $master]]} {
    set select_input $pin
  }
}
if {$select_input eq ""} {
  error "Clock report: $master does not reach [get_full_name $core_pin]"
}

# Find the arcs that the mode times
# The select has one arc for each condition on its other inputs, and report_dcalc lists them all, in the order of
# report_edges. The timer drops the arcs whose condition the held inputs make false, so only those that
# report_edges neither disables nor leaves at zero delay count, and the late edge takes the largest of them.
set text [report_text report_edges -from $select_input -to $core_pin]
set timed {}
set edge_lates {}
foreach line [split $text \n] {
  if {[regexp {^\S+ -> \S+ } $line]} {
    lappend timed 1
    lappend edge_lates ""
  } elseif {[regexp {^\s+Disabled by} $line]} {
    lset timed end 0
  } elseif {[regexp {^\s+[\^v] -> \^ (-?[0-9.]+):(-?[0-9.]+)} $line -> - late]} {
    lset edge_lates end $late
    if {$late == 0} {
      lset timed end 0
    }
  }
}

# Find the arc to the rising output before its delay, from a falling input where the select inverts. A lazy
# quantifier makes the whole expression lazy in Tcl, which would read the delay's first digit only.
set text [report_text report_dcalc -from $select_input -to $core_pin -max -digits 3]
set arc_texts [lrange [split [string map {"Library: " \x01} $text] \x01] 1 end]
if {![llength $timed] || [llength $arc_texts] != [llength $timed]} {
  error "Clock report: [llength $arc_texts] arcs in report_dcalc and [llength $timed] in report_edges from [get_full_name $select_input]"
}
set select_delay ""
foreach arc_text $arc_texts on $timed edge_late $edge_lates {
  set arc [string first {^ -> Y ^} $arc_text]
  if {$arc < 0} {
    set arc [string first {v -> Y ^} $arc_text]
  }
  if {$arc < 0 || ![regexp -start $arc {Delay = ([0-9.]+)} $arc_text -> delay]} {
    error "Clock report: no rising delay of [get_full_name $core_pin] in report_dcalc"
  }
  if {!$on} {
    continue
  }
  if {$edge_late eq "" || abs($delay - $edge_late) > 0.01} {
    error "Clock report: report_dcalc gives $delay ps and report_edges '$edge_late' for one timed arc of the select"
  }
  if {$select_delay eq "" || $delay > $select_delay} {
    set select_delay $delay
  }
}
if {$select_delay eq ""} {
  error "Clock report: no timed arc from [get_full_name $select_input] to [get_full_name $core_pin]"
}
set switch_late [expr {[lindex [arrival $select_input $master] 1] + $late_cell_derate * $select_delay}]
set core_origin [lindex [arrival $core_pin clk_core] 1]

# Check the sum against the timer's own start of clk_core, which carries the master's latency up to the select
if {$core_origin eq "" || abs($switch_late - $core_origin) > 0.05} {
  error [format "Clock report: the select's timed arc gives %.3f ps, and clk_core starts at %s ps" $switch_late $core_origin]
}
puts [format "Clock report: %s reaches %s at %.1f ps through %s, %d of %d arcs timed, %.3f ps; clk_core starts at %.1f ps" \
  $master [get_full_name $core_pin] $switch_late [get_full_name $select_input] [tcl::mathop::+ {*}$timed] \
  [llength $timed] $select_delay $core_origin]

# Read the source's edges at its port
# Each clk_core edge below is kept as its delay from the source's own edge, so that a phase at a pin is the
# source's phase plus the difference of the two delays. The late edges are read, because OpenSTA also counts its
# search for clk_core's source latency among the master's arrivals, and that search starts the falling edge at 0.
lassign [edges [get_ports $master] $master] - source_rise - source_fall
if {$source_rise eq "" || $source_fall eq ""} {
  error "Clock report: no rising and falling edge of $master at its port"
}
set source_period [get_property [get_clocks $master] period]

proc edge_delays {times} {
  global source_rise source_fall
  set delays {}
  foreach time $times origin [list $source_rise $source_rise $source_fall $source_fall] {
    lappend delays [expr {$time eq "" ? "" : [format %.2f [expr {$time - $origin}]]}]
  }
  return $delays
}

# Time both edges at the switch output
set core_edges [edge_delays [edges $core_pin clk_core]]
puts "Clock report: clk_core edges at [get_full_name $core_pin], rise and fall, early and late: $core_edges ps"

# Check where the switch stands
# Every cell between the clock pins and clk_core lies within 20 um of both pins.
set die_pins {}
foreach port {clk_hi clk_lo} {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  lappend die_pins [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}
set farthest 0.0
foreach inst [get_cells -of_objects [get_pins {u_clk.u_mux.u_hi_gate.u_icg/CLK u_clk.u_mux.u_lo_gate.u_icg/CLK u_clk.u_mux.u_merge/Y u_clk.u_core_select/Y}]] {
  lassign [[$block findInst [get_full_name $inst]] getLocation] x y
  foreach pin $die_pins {
    set farthest [expr {max($farthest, abs($x / 1000.0 - [lindex $pin 0]) + abs($y / 1000.0 - [lindex $pin 1]))}]
  }
}
puts [format "Clock report: switch cells within %.1f um of the clock pins" $farthest]

# Find the sinks
# The registers of clk_core and the macros' clock pins; clock gates are part of the tree, not sinks.
set sinks {}
foreach pin [all_registers -clock [get_clocks clk_core] -clock_pins] {
  if {![regexp {^(ICG|fakeram)} [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend sinks $pin register
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sinks [get_pins [string map {\\ {}} [$inst getName]]/clk] macro
  }
}
puts "Clock report: [expr {[llength $sinks] / 2}] sinks"

# Measure each sink
# Stages: the switch up to clk_core, the gate and leaf (the last cell before the sink with its net, and the
# clock gate's own delay where there is one), and the trunk between them.
proc gate_above {cell} {
  while {$cell ne "" && [get_full_name $cell] ne "u_clk.u_core_select"} {
    if {[string match ICG* [get_property $cell ref_name]]} {
      return [get_full_name $cell]
    }
    set input [input_of $cell]
    set upstream [expr {$input eq "" ? "" : [driver_pin $input]}]
    set cell [expr {$upstream eq "" ? "" : [get_cells -of_objects $upstream]}]
  }
  return ""
}

set leaves {}
set gate_delay {}
set rows {}
set skipped 0
foreach {pin kind} $sinks {
  set times [edges $pin clk_core]
  lassign $times early late
  if {$early eq ""} {
    incr skipped
    continue
  }
  set insertion [expr {$switch_late + $late - $core_origin}]

  # Find the leaf cell's input arrival and the gate above it, once for each leaf
  set leaf_cell [get_cells -of_objects [driver_pin $pin]]
  set leaf_name [get_full_name $leaf_cell]
  if {![dict exists $leaves $leaf_name]} {
    set leaf_input [input_of $leaf_cell]
    set leaf_start [expr {$leaf_input eq "" ? $late : [lindex [arrival $leaf_input clk_core] 1]}]
    # A macro's own clock gate is its leaf, whose delay the leaf stage holds already
    set gate [expr {[string match ICG* [get_property $leaf_cell ref_name]] ? "" : [gate_above $leaf_cell]}]
    if {$gate ne "" && ![dict exists $gate_delay $gate]} {
      dict set gate_delay $gate [expr {[lindex [arrival [get_pins $gate/GCLK] clk_core] 1] - [lindex [arrival [get_pins $gate/CLK] clk_core] 1]}]
    }
    dict set leaves $leaf_name [list $leaf_start [expr {$gate eq "" ? 0.0 : [dict get $gate_delay $gate]}]]
  }
  lassign [dict get $leaves $leaf_name] leaf_start gate
  set gate_leaf [expr {$late - $leaf_start + $gate}]
  set trunk [expr {$insertion - $switch_late - $gate_leaf}]
  lappend rows [list [get_full_name $pin] $kind [expr {$switch_late + $early - $core_origin}] $insertion $switch_late $trunk $gate_leaf \
                 {*}[edge_delays $times]]
}
if {$skipped} {
  puts "Clock report: $skipped sinks have no rising clk_core edge"
}
puts "Clock report: [dict size $leaves] leaf cells, clock gates [dict keys $gate_delay]"

# Find the sink whose late edges differ most
set distorted ""
set distortion -1.0
foreach row $rows {
  lassign [lrange $row 7 10] - rise_late - fall_late
  if {$fall_late ne "" && abs($fall_late - $rise_late) > $distortion} {
    set distorted [lindex $row 0]
    set distortion [expr {abs($fall_late - $rise_late)}]
  }
}

# Trace it back to the source port
# The walk takes each cell's input that carries the clock, the master's above the core select.
proc clock_input {cell clock} {
  foreach name {CLK A A1 B B1} {
    set pin [get_pins -quiet [get_full_name $cell]/$name]
    if {[llength $pin] && [llength [arrival $pin $clock]]} {
      return $pin
    }
  }
  return ""
}

set trace {}
set pin [expr {$distorted eq "" ? "" : [get_pins $distorted]}]
set clock clk_core
while {$pin ne "" && [llength $trace] < 100} {
  lappend trace [list [get_full_name $pin] [get_property [get_cells -of_objects $pin] ref_name] $clock]
  set driver [driver_pin $pin]
  if {$driver eq ""} {
    set port [get_ports -quiet -of_objects [get_nets -of_objects $pin]]
    if {[llength $port]} {
      lappend trace [list [get_full_name $port] port $clock]
    }
    break
  }
  set cell [get_cells -of_objects $driver]
  lappend trace [list [get_full_name $driver] [get_property $cell ref_name] $clock]
  if {[get_full_name $cell] eq "u_clk.u_core_select"} {
    set clock $master
  }
  set pin [clock_input $cell $clock]
}
if {[lindex $trace end 1] eq "port"} {
  puts [format "Clock report: traced %s, late edges %.2f ps apart, over %d pins" $distorted $distortion [llength $trace]]
} else {
  puts "Clock report: no trace from a sink with both edges to the $master port"
}

# Write the tree's cells
# Each cell between the core select and the sinks, with its parent and both edges at its clock input and output,
# so that the distortion of every stage and of every sink's path can be summed.
set tree_cells {}
foreach row $rows {
  set cell [get_cells -of_objects [driver_pin [get_pins [lindex $row 0]]]]
  while {$cell ne "" && [get_full_name $cell] ne "u_clk.u_core_select" && ![dict exists $tree_cells [get_full_name $cell]]} {
    set input [input_of $cell]
    set upstream [expr {$input eq "" ? "" : [driver_pin $input]}]
    set parent [expr {$upstream eq "" ? "" : [get_cells -of_objects $upstream]}]
    set output [driver_pin [get_pins [lindex $row 0]]]
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set output $pin
    }
    dict set tree_cells [get_full_name $cell] [list [get_property $cell ref_name] \
      [expr {$parent eq "" ? "" : [get_full_name $parent]}] \
      [expr {$input eq "" ? {"" "" "" ""} : [edge_delays [edges $input clk_core]]}] [edge_delays [edges $output clk_core]]]
    set cell $parent
  }
}
set out [open $reports/tree.$mode.$corner.csv w]
puts $out "# Cells of clk_core's tree, $mode mode, $corner corner, $stage; written by scripts/clock_report.tcl"
puts $out "cell,type,parent,in_rise_early_ps,in_rise_late_ps,in_fall_early_ps,in_fall_late_ps,out_rise_early_ps,out_rise_late_ps,out_fall_early_ps,out_fall_late_ps"
dict for {name fields} $tree_cells {
  lassign $fields type parent in_edges out_edges
  puts $out [join [list $name $type $parent {*}$in_edges {*}$out_edges] ,]
}
close $out
puts "Clock report: [dict size $tree_cells] tree cells written to $reports/tree.$mode.$corner.csv"

# Write the sinks
set out [open $reports/sinks.$mode.$corner.csv w]
puts $out "# Clock insertion of every sink of clk_core, $mode mode, $corner corner, $stage; written by scripts/clock_report.tcl"
puts $out "sink,kind,early_ps,late_ps,switch_ps,trunk_ps,gate_leaf_ps,rise_early_ps,rise_late_ps,fall_early_ps,fall_late_ps,leaf"
foreach row $rows {
  lassign $row name kind early late switch trunk gate_leaf rise_early rise_late fall_early fall_late
  set leaf [get_full_name [get_cells -of_objects [driver_pin [get_pins $name]]]]
  puts $out [format "%s,%s,%.1f,%.1f,%.1f,%.1f,%.1f,%s,%s,%s,%s,%s" $name $kind $early $late $switch $trunk $gate_leaf \
               $rise_early $rise_late $fall_early $fall_late $leaf]
}
close $out
set out [open $reports/switch.$mode.$corner.txt w]
puts $out [format "switch_ps %.1f\nswitch_distance_um %.1f\nmaster %s" $switch_late $farthest $master]
puts $out [format "source_period_ps %.3f\nsource_high_ps %.3f" $source_period [expr {$source_fall - $source_rise}]]
puts $out "timer $timer\ndatabase $database\ndatabase_time [file mtime $database]"
foreach key {core_rise_early_ps core_rise_late_ps core_fall_early_ps core_fall_late_ps} value $core_edges {
  puts $out "$key $value"
}
close $out

# Write the traced path from the port to the sink
set out [open $reports/pulse_path.$mode.$corner.csv w]
puts $out "# Edges of $master and clk_core from the port to $distorted, $mode mode, $corner corner, $stage; written by scripts/clock_report.tcl"
puts $out "pin,cell,clock,rise_early_ps,rise_late_ps,fall_early_ps,fall_late_ps"
foreach step [lreverse $trace] {
  lassign $step name cell clock
  set pin [expr {$cell eq "port" ? [get_ports $name] : [get_pins $name]}]
  set times [edges $pin $clock]
  # Leave out OpenSTA's early fall of the master, which starts at 0 for the source latency search.
  if {$timer eq "sta" && $clock eq $master} {
    lset times 2 ""
  }
  puts $out [join [list $name $cell $clock {*}[edge_delays $times]] ,]
}
close $out
puts "Clock report: [llength $rows] sinks written to $reports/sinks.$mode.$corner.csv"
