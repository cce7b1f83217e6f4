# Clock select arcs in the sign-off timer

set mode $::env(SELECT_MODE)
set corner $::env(SELECT_CORNER)
set platform $::env(PLATFORM_DIR)
set project [file normalize [file join [file dirname [info script]] ..]]
puts "Select arcs: $mode mode at $corner"

# Read the corner's libraries, the final layout and the sign-off's parasitics
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*]] {
    if {![string match *FAKE* $lib]} {
      read_liberty $lib
    }
  }
}
read_liberty $lib_dir/fakeram7_256x256.lib
read_liberty $lib_dir/fakeram_256x128.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(SELECT_DEF)
if {![file exists $::env(SELECT_SPEF)]} {
  error "Select arcs: no parasitics at $::env(SELECT_SPEF)"
}
read_spef $::env(SELECT_SPEF)

# Read the mode's constraints on the built tree
set ::clock_tree_built 1
read_sdc $project/constraints/$mode.sdc
set_propagated_clock [all_clocks]

# Report the select cells and the root buffers below them
# Each input's logic value from the case analysis, the slews at every pin, each input arc's own delay and output
# slew, and the root buffer's delays with the slew that the select hands it.
# Capture a report in the caller's scope
# OpenROAD's with_output_to_variable runs its body in its own scope, where the caller's variables are unknown.
proc capture {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $message
  }
  return $text
}

proc slews {pin} {
  set text [capture { report_slews $pin }]
  return [string trim [lindex [split [string trim $text] "\n"] end]]
}

set selects {u_clk.u_scan_invert u_clk.u_core_select u_clk.u_aclk_select u_clk.u_sleep_select}
proc report_selects {label} {
  foreach name $::selects {
    set cell [get_cells $name]
    puts "Select arcs: $label, $name ([get_property $cell ref_name])"
    foreach pin [get_pins $name/*] {
      puts "  [get_property $pin lib_pin_name] [get_property $pin direction] logic [sta::pin_sim_logic_value $pin], slews [slews $pin]"
    }
    foreach pin [get_pins $name/* -filter "direction == input"] {
      set text [capture { report_dcalc -from $pin -to [get_pins $name/Y] -max -digits 2 }]
      set figures {}
      foreach line [split $text "\n"] {
        if {[regexp {^(\S+ [\^v] -> \S+ [\^v])$} $line -> arc]} {
          lappend figures $arc
        } elseif {[regexp {^Delay = (\S+)} $line -> value]} {
          lappend figures "delay $value"
        } elseif {[regexp {^Driver waveform slew = (\S+)} $line -> value]} {
          lappend figures "slew $value,"
        }
      }
      if {![llength $figures]} {
        error "Select arcs: report_dcalc gave no arc from [get_full_name $pin]"
      }
      puts "  arcs from [get_property $pin lib_pin_name]: [string trimright [join $figures] ,]"
    }
    foreach load [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]] -filter "direction == input"] {
      set buffer [get_cells -of_objects $load]
      set output [get_pins -of_objects $buffer -filter "direction == output"]
      puts "  load [get_full_name $buffer] ([get_property $buffer ref_name]), output slews [slews $output]"
      puts [format "  load late arrival rise %.2f fall %.2f, early rise %.2f fall %.2f" \
        [get_property $output arrival_max_rise] [get_property $output arrival_max_fall] \
        [get_property $output arrival_min_rise] [get_property $output arrival_min_fall]]
    }
  }
}

# Report the arcs that the timer disables at the selects
set text [capture { report_disabled_edges }]
foreach line [split $text "\n"] {
  if {[regexp {^u_clk\.u_(core|aclk|sleep)_select |^u_clk\.u_scan_invert } $line]} {
    puts "Select arcs: disabled $line"
  }
}

report_selects "as constrained"

# Take the mode's disabled select arcs away and report again
set held {}
foreach line [split [read [open $project/constraints/$mode.sdc]] "\n"] {
  if {[regexp {^set_disable_timing -from (\S+) -to (\S+) \$(\S+)$} $line -> from to cells]} {
    lappend held $from $to $cells
  }
}
if {![llength $held]} {
  error "Select arcs: constraints/$mode.sdc disables no select arc"
}
foreach {from to cells} $held {
  unset_disable_timing -from $from -to $to [set ::$cells]
}
report_selects "without the disabled arcs"
