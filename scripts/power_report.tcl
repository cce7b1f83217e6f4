# Power of the routed layout by instance

set out $::env(POWER_OUT)
file mkdir $out
puts "Power report: tables to $out"

# Check the inputs
foreach name {POWER_SPEF POWER_ACTIVITY POWER_LIBS POWER_MACRO_LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "Power report: $name is not set"
  }
}
set inputs [list $::env(POWER_SPEF) $::env(POWER_ACTIVITY) {*}$::env(POWER_LIBS) {*}$::env(POWER_MACRO_LIBS)]
if {[info exists ::env(POWER_DB)] && $::env(POWER_DB) ne ""} {
  lappend inputs $::env(POWER_DB)
} else {
  lappend inputs $::env(POWER_DEF) {*}$::env(POWER_LEFS)
}
foreach file $inputs {
  if {![file readable $file] || [file size $file] == 0} {
    error "Power report: missing or empty input $file"
  }
}

# Read the libraries, the layout and its parasitics
foreach lib [concat $::env(POWER_LIBS) $::env(POWER_MACRO_LIBS)] {
  read_liberty $lib
}
if {[info exists ::env(POWER_DB)] && $::env(POWER_DB) ne ""} {
  read_db $::env(POWER_DB)
} else {
  foreach lef $::env(POWER_LEFS) {
    read_lef $lef
  }
  read_def $::env(POWER_DEF)
}
set divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(POWER_SPEF)] 1]
sta::set_path_divider $divider
read_spef $::env(POWER_SPEF)
sta::set_path_divider /
puts "Power report: layout and parasitics read"

# Drive and load the ports as the specification's port table says
# Supply ports are skipped, because a load on one stops the timer.
set_cmd_units -time ns -capacitance pF -resistance kOhm
foreach port [get_ports *] {
  set direction [get_property $port direction]
  if {$direction eq "input"} {
    set_driving_cell -lib_cell $::env(POWER_DRIVER) -pin Y -input_transition_rise 0 -input_transition_fall 0 $port
  } elseif {$direction eq "output"} {
    set_load -pin_load [expr {$::env(POWER_LOAD_FF) / 1000.0}] $port
  }
}

# Annotate the workload's activity
# The sign-off writes the file into its own namespace and ends it in a loop that sets each pin and port. An error
# in it stops the report.
namespace eval ::so {}
source $::env(POWER_ACTIVITY)

# Name an instance as the tables do
proc plain {object} {
  string map {\\ {}} [get_full_name $object]
}

# Write every instance's power
set scene [sta::cmd_scene]
set table [open $out/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set count 0
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  if {[$inst liberty_cell] eq "NULL"} {
    puts $table [join [list [plain $inst] $cell nolib nolib nolib nolib] \t]
    continue
  }
  puts $table [join [list [plain $inst] $cell {*}[sta::instance_power $inst $scene]] \t]
  incr count
}
close $table
puts "Power report: $count instances written"

# Count the pins whose power used no workload activity
# The origin is read after the power is computed, because it is the activity that the power used.
set pins 0
set unannotated 0
set missing [open $out/unannotated.txt w]
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pins
    if {[lindex [get_property $pin activity] 2] ne "user"} {
      incr unannotated
      puts $missing [get_full_name $pin]
    }
  }
}
close $missing
puts "Power report: $pins pins, $unannotated without workload activity"

# Trace the clock networks from the clock ports
# A buffer, inverter or logic cell on a clock net is a tree cell and is followed. A clock gate is followed too and
# becomes the parent of what lies below it. Registers and macros end a branch at their clock pin.
set registers [dict create]
foreach inst [all_registers -cells] {
  dict set registers [plain $inst] 1
}
set tree [open $out/clock_tree.tsv w]
puts $tree "instance\tcell\tkind\tparent\troot\tpin"
set seen [dict create]
foreach root $::env(POWER_CLOCK_PORTS) {
  set port [get_ports -quiet $root]
  if {$port eq ""} {
    error "Power report: no clock port $root"
  }
  set queue [list [list [get_nets $root] $root]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net parent
    set queue [lrange $queue 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter {direction == input}] {
      set inst [$pin instance]
      set name [plain $inst]
      set cell [get_property $inst ref_name]
      set port_name [get_property $pin lib_pin_name]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      if {[string match fakeram* $cell]} {
        set kind macro
      } elseif {[string match ICG* $cell]} {
        set kind gate
      } elseif {[dict exists $registers $name]} {
        set kind register
      } else {
        set kind tree
      }
      puts $tree [join [list $name $cell $kind $parent $root $port_name] \t]
      if {$kind eq "macro" || $kind eq "register"} {
        continue
      }
      set below [expr {$kind eq "gate" ? $name : $parent}]
      foreach output [get_pins -quiet -of_objects $inst -filter {direction == output}] {
        set next [$output net]
        if {$next ne "NULL"} {
          lappend queue [list $next $below]
        }
      }
    }
  }
}
close $tree
puts "Power report: [dict size $seen] instances on the clock networks"

# Split each register's internal power into its clock-pin part
# Every other pin of the registers is set to zero transitions at its own duty, so that what remains is the
# internal power of the clock pin alone. Each pin carries its own annotation, so no activity is propagated.
set clock_part [open $out/register_clock.tsv w]
puts $clock_part "instance\tclock_internal_w"
set stopped [list]
foreach inst [all_registers -cells] {
  if {[string match ICG* [get_property $inst ref_name]]} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {![$pin is_pwr_gnd] && [get_property $pin lib_pin_name] ne "CLK"} {
      lappend stopped $pin [lindex [get_property $pin activity] 1]
    }
  }
}
# Read every duty before the first change, because each change makes the next read propagate all activities anew.
foreach {pin duty} $stopped {
  sta::set_power_pin_activity $pin 0 $duty
}
foreach inst [all_registers -cells] {
  if {![string match ICG* [get_property $inst ref_name]]} {
    puts $clock_part "[plain $inst]\t[lindex [sta::instance_power $inst $scene] 0]"
  }
}
close $clock_part
puts "Power report: register clock pins written"

# Split each macro's internal power by pin group
# The groups are stopped one after another, outputs first and the clock last, and each part is the drop in
# internal power that its stop gives, so the parts add up to the whole.
set macros [get_cells -quiet -filter {ref_name =~ fakeram*} *]
set macro_table [open $out/macro_pins.tsv w]
puts $macro_table "instance\tcell\tgroup\tpins\tdensity_per_ns\tinternal_w"
set before [dict create]
foreach inst $macros {
  dict set before [plain $inst] [lindex [sta::instance_power $inst $scene] 0]
}
foreach group {rd_out wd_in addr_in we_in ce_in clk} {
  set density [dict create]
  set count [dict create]
  set stopped [list]
  foreach inst $macros {
    set name [plain $inst]
    dict set density $name 0.0
    dict set count $name 0
    foreach pin [get_pins -quiet -of_objects $inst] {
      set lib_pin [get_property $pin lib_pin_name]
      if {[$pin is_pwr_gnd] || ($lib_pin ne $group && ![string match "${group}\\\[*" $lib_pin])} {
        continue
      }
      lassign [get_property $pin activity] activity duty
      dict set density $name [expr {[dict get $density $name] + $activity}]
      dict incr count $name
      lappend stopped $pin $duty
    }
  }
  foreach {pin duty} $stopped {
    sta::set_power_pin_activity $pin 0 $duty
  }
  foreach inst $macros {
    set name [plain $inst]
    set after [lindex [sta::instance_power $inst $scene] 0]
    puts $macro_table [join [list $name [get_property $inst ref_name] $group [dict get $count $name] \
      [expr {[dict get $density $name] * 1e-9}] [expr {[dict get $before $name] - $after}]] \t]
    dict set before $name $after
  }
}
foreach inst $macros {
  puts $macro_table [join [list [plain $inst] [get_property $inst ref_name] rest 0 0 [dict get $before [plain $inst]]] \t]
}
close $macro_table

set summary [open $out/pins.txt w]
puts $summary "pins $pins\nunannotated $unannotated"
close $summary
puts "Power report: done"
