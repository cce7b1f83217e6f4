# Power and static IR drop of the final layout

set out $::env(POWER_OUT)
set project [file normalize [file join [file dirname [info script]] ..]]
file mkdir $out

# Read the typical libraries and the layout
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
set layout $::env(POWER_LAYOUT)
if {[file extension $layout] eq ".def"} {
  foreach lef $::env(POWER_LEFS) {
    read_lef $lef
  }
  read_def $layout
} else {
  read_db $layout
}
set block [ord::get_db_block]
puts "power: layout $layout"

# Read the full-rate constraints on the built tree
set ::clock_tree_built 1
foreach sdc $::env(POWER_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Read the extracted parasitics
read_spef $::env(POWER_SPEF)
report_parasitic_annotation

# Read the workload's activity
# The dump holds the pins of every cell, from the first RE to the end of the window.
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
with_output_to_variable annotation { report_activity_annotation }
puts $annotation
set annotated 0
set unannotated 0
foreach line [split $annotation "\n"] {
  if {[regexp {^\s*vcd\s+(\d+)} $line -> count]} {
    incr annotated $count
  } elseif {[regexp {^\s*unannotated\s+(\d+)} $line -> count]} {
    incr unannotated $count
  }
}
puts "power: figure annotated_pins $annotated"
puts "power: figure unannotated_pins $unannotated"

# Report power by group
report_power -digits 4
report_power -format json > $out/power.json

# Add the fixed power of each macro
# The limits give each memory a power of its own, which is added to what its library computes.
set macro_mw $::env(POWER_MACRO_MW)
set macro_count 0
set macro_added_mw 0.0
set macro_file [open $out/macros.tsv w]
puts $macro_file "instance\tmaster\tlibrary_mw\tadded_mw"
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $macro_mw $master]} {
    continue
  }
  set name [$inst getName]
  set library_mw [expr {1e3 * [lindex [sta::instance_power [get_cells $name] [sta::cmd_scene]] 3]}]
  set added [dict get $macro_mw $master]
  set_pdnsim_inst_power -inst $name -power [expr {($library_mw + $added) * 1e-3}]
  puts $macro_file "$name\t$master\t[format %.4f $library_mw]\t$added"
  incr macro_count
  set macro_added_mw [expr {$macro_added_mw + $added}]
}
close $macro_file
puts "power: figure macros $macro_count"
puts "power: figure macro_added_mw $macro_added_mw"

# Feed each rail at its block pins on their top layer
# Squares as wide as each pin shape, side by side along it, make every node under the pin a source.
proc write_sources {block net_name volts path} {
  set top 0
  set boxes {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getName] ne $net_name} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set level [[$box getTechLayer] getRoutingLevel]
        lappend boxes [list $level [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set top [expr {max($top, $level)}]
      }
    }
  }
  set units [[$block getTech] getDbUnitsPerMicron]
  set file [open $path w]
  set count 0
  foreach box $boxes {
    lassign $box level x0 y0 x1 y1
    if {$level != $top} {
      continue
    }
    set width [expr {min($x1 - $x0, $y1 - $y0)}]
    set length [expr {max($x1 - $x0, $y1 - $y0)}]
    set steps [expr {max(1, int(ceil(double($length) / $width)))}]
    for {set step 0} {$step < $steps} {incr step} {
      set along [expr {min($length - $width / 2.0, $width / 2.0 + $step * $width)}]
      if {$x1 - $x0 < $y1 - $y0} {
        set x [expr {($x0 + $x1) / 2.0}]
        set y [expr {$y0 + $along}]
      } else {
        set x [expr {$x0 + $along}]
        set y [expr {($y0 + $y1) / 2.0}]
      }
      puts $file [format "%.4f, %.4f, %.4f, %.4f" [expr {$x / $units}] [expr {$y / $units}] \
                    [expr {double($width) / $units}] $volts]
      incr count
    }
  }
  close $file
  return [list $count $top]
}

# Solve each rail
set supply $::env(POWER_SUPPLY_V)
foreach {net volts} [list VDD $supply VSS 0.0] {
  lassign [write_sources $block $net $volts $out/$net.vsrc] count level
  puts "power: $net fed at $count points on routing level $level"
  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net -vsrc $out/$net.vsrc -voltage_file $out/$net.voltage.csv \
    -error_file $out/$net.errors.txt
}
puts "power: done"
