# Clock trunk of clk_core

set block [ord::get_db_block]
set db [ord::get_db]
set um [$block getDbUnitsPerMicron]
set trunk_master [$db findMaster $::env(CLOCK_TRUNK_BUFFER)]
set trunk_span [expr {$::env(CLOCK_TRUNK_SPAN) * $um}]
set trunk_gates $::env(CLOCK_TRUNK_GATES)

# Sort the sinks into groups
# Each group is the clock load of one region of the floorplan, named by the units in it. A sink of no listed
# unit joins the group whose tap lies nearest.
set unit_groups {
  u_re_buf re_buffer
  u_ctx core u_rot core
  u_ifft ifft
  u_pwr power u_cmp power
  u_regs registers u_drift registers u_sleep registers
}
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Weigh a clock gate by the sinks behind it
proc gated_sinks {gate} {
  set points {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend points [centre [$iterm getInst]]
    }
  }
  return $points
}

# Collect the loads of clk_core by group
set members {}
set points {}
set strays {}
set gates {}
foreach iterm [$core_clock_net getITerms] {
  if {[$iterm getIoType] ne "INPUT"} {
    continue
  }
  set inst [$iterm getInst]
  regexp {^([^.]+)} [$inst getName] -> unit
  set gated [string match ICG* [[$inst getMaster] getName]]
  if {$gated && $trunk_gates} {
    set group [$inst getName]
    lappend gates $inst
  } elseif {[dict exists $unit_groups $unit]} {
    set group [dict get $unit_groups $unit]
  } else {
    lappend strays $iterm
    continue
  }
  dict lappend members $group $iterm
  if {$gated} {
    foreach point [gated_sinks $inst] {
      dict lappend points $group $point
    }
  } else {
    dict lappend points $group [centre $inst]
  }
}

# Put each tap at the centroid of its group
set taps {}
foreach group [dict keys $members] {
  set x 0
  set y 0
  set count [llength [dict get $points $group]]
  foreach point [dict get $points $group] {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  dict set taps $group [list [expr {round($x / $count)}] [expr {round($y / $count)}] $count]
}
foreach iterm $strays {
  lassign [centre [$iterm getInst]] x y
  set nearest ""
  dict for {group tap} $taps {
    lassign $tap tap_x tap_y
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {[lsearch $gates [[lindex [dict get $members $group] 0] getInst]] >= 0} {
      continue
    }
    if {$nearest eq "" || $distance < $best} {
      set nearest $group
      set best $distance
    }
  }
  dict lappend members $nearest $iterm
}

# Move each clock gate to the centroid of its sinks
# The gate is then a tap of its own, fed straight from the trunk, so its subtree does not hang below another.
foreach gate $gates {
  lassign [dict get $taps [$gate getName]] x y
  $gate setLocation [expr {$x - [[$gate getMaster] getWidth] / 2}] $y
  $gate setPlacementStatus PLACED
}

# Put the hub at the centroid of all sinks
set hub_x 0
set hub_y 0
set total 0
dict for {group tap} $taps {
  lassign $tap x y count
  set hub_x [expr {$hub_x + $x * $count}]
  set hub_y [expr {$hub_y + $y * $count}]
  incr total $count
}
set hub_x [expr {round($hub_x / $total)}]
set hub_y [expr {round($hub_y / $total)}]

# Place a trunk buffer and its output net
set trunk_cells {}
set trunk_nets {}
proc trunk_buffer {name x y input_net} {
  upvar block block trunk_master trunk_master trunk_cells trunk_cells trunk_nets trunk_nets
  set buffer [odb::dbInst_create $block $trunk_master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [$trunk_master getWidth], $x - [$trunk_master getWidth] / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$trunk_master getHeight], $y))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend trunk_cells $buffer
  lappend trunk_nets $net
  return $net
}

# Run a trunk from a point toward another
# A buffer stands at the start and one each span after it; with a tap, a last buffer stands at the end.
proc trunk_run {prefix from_x from_y to_x to_y input_net tap} {
  upvar block block trunk_master trunk_master trunk_cells trunk_cells trunk_nets trunk_nets trunk_span trunk_span
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set steps [expr {max(1, int(ceil($length / double($trunk_span))))}]
  set net $input_net
  for {set step 0} {$step < $steps} {incr step} {
    set x [expr {round($from_x + ($to_x - $from_x) * $step / double($steps))}]
    set y [expr {round($from_y + ($to_y - $from_y) * $step / double($steps))}]
    set net [trunk_buffer ${prefix}_$step $x $y $net]
  }
  if {$tap} {
    set net [trunk_buffer ${prefix}_tap $to_x $to_y $net]
  }
  return $net
}

# Start the runs at the switch, or at the end of a run from the switch to the hub
lassign [centre $core_select] root_x root_y
set loads [lmap iterm [$core_clock_net getITerms] { expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]} }]
foreach iterm $loads {
  $iterm disconnect
}
set root_y [expr {$root_y + 2 * round($row_height * $um)}]
if {$::env(CLOCK_TRUNK) eq "runs"} {
  set hub_x $root_x
  set hub_y $root_y
  set hub_net $core_clock_net
} else {
  set hub_net [trunk_run clock_trunk_root $root_x $root_y $hub_x $hub_y $core_clock_net 0]
}

# Share one buffer among the early runs
# Groups that are not named as direct hang behind one more buffer where the runs start. This delays them toward
# the latest group and keeps the load on the core select small.
set direct $::env(CLOCK_TRUNK_DIRECT)
if {$direct eq "all"} {
  set direct [dict keys $taps]
}
set shared_net $hub_net
if {[llength $direct] < [dict size $taps]} {
  set shared_net [trunk_buffer clock_trunk_shared $hub_x $hub_y $hub_net]
}
set tap_nets {}
dict for {group tap} $taps {
  lassign $tap x y count
  set gated [expr {[lsearch $gates [[lindex [dict get $members $group] 0] getInst]] >= 0}]
  set name [string map {. _} $group]
  set start [expr {$group in $direct ? $hub_net : $shared_net}]
  if {$group in $::env(CLOCK_TRUNK_SWITCH)} {
    set net [trunk_run clock_trunk_$name $root_x $root_y $x $y $core_clock_net [expr {!$gated}]]
  } else {
    set net [trunk_run clock_trunk_$name $hub_x $hub_y $x $y $start [expr {!$gated}]]
  }
  foreach iterm [dict get $members $group] {
    $iterm connect $net
  }
  if {$gated} {
    lappend tap_nets [[[[lindex [dict get $members $group] 0] getInst] findITerm GCLK] getNet]
  } else {
    lappend tap_nets $net
  }
  puts [format "Clock trunk: tap %-20s at %6.1f %6.1f um, %5d sinks, %d loads" $group [expr {$x / double($um)}] \
          [expr {$y / double($um)}] $count [llength [dict get $members $group]]]
}
puts [format "Clock trunk: hub at %.1f %.1f um, %d buffers" [expr {$hub_x / double($um)}] [expr {$hub_y / double($um)}] \
        [llength $trunk_cells]]

# Widen the trunk and keep it as built
# The rule is that of routing's clock nets above the leaves. Note that the placement estimates still price these
# nets at the least width, so a long run is slower at the clock tree stage than once routed and extracted.
create_ndr -name clock_spine -width {M6:M7 0.16} -spacing {M6:M7 0.072}
foreach inst $trunk_cells {
  set_dont_touch [$inst getName]
}
foreach net $trunk_nets {
  if {$net ni $tap_nets} {
    assign_ndr -ndr clock_spine -net [$net getName]
    set_dont_touch [$net getName]
  }
}

# Build trees below the taps, the clock gates and the other clocks
# Given a list of nets, the tree builder builds on those alone, so the list names every clock root that needs a
# tree: the taps, the gates behind them and the select outputs of aclk and clk_sleep.
set tree_nets {}
foreach net $tap_nets {
  lappend tree_nets [$net getName]
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && ![string match u_clk.* [$inst getName]] && $inst ni $gates} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
foreach port {aclk clk_sleep} {
  set select [[lindex [net_loads [[$block findBTerm $port] getNet]] 0] getInst]
  lappend tree_nets [[output_net $select] getName]
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $tree_nets]]
puts "Clock trunk: trees on [join $tree_nets {, }]"

detailed_placement
