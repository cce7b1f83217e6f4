# Macro clocks and timing repair after the clock tree

global macro_clock_nets
set block [ord::get_db_block]
set db [ord::get_db]
set um [$block getDbUnitsPerMicron]

# Find the leaf nets of the tree below a net
# The walk passes the tree's buffers, not clock gates, so each macro stays behind the gate that it had. A net
# that feeds only clock gates lies higher in the tree than the registers' leaves, so it is no leaf.
proc tree_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    set buffers {}
    set others 0
    foreach iterm [$current getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
      } elseif {![string match ICG* [[$inst getMaster] getName]]} {
        incr others
      }
    }
    if {$others} {
      lappend leaves $current
    }
    foreach buffer $buffers {
      lappend pending [[$buffer findITerm Y] getNet]
    }
  }
  return $leaves
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Hang each macro on the register tree
# A fakeram clock pin loads as much as 25 flip-flops, so each macro gets a buffer of its own beside its pin, fed
# from the input of the nearest leaf buffer, which puts the macro at the depth of the registers. The buffer is a
# size up from a leaf, for the macro's load and the wire to its pin. A macro behind its own clock gate takes the
# gate in the buffer's place.
set hung 0
set gated 0
foreach entry $macro_clock_nets {
  lassign $entry name sink_name sink_pin net_name
  set macro [$block findInst $name]
  set pin [[$block findInst $sink_name] findITerm $sink_pin]
  set net [$block findNet $net_name]
  lassign [[$macro findITerm clk] getAvgXY] found pin_x pin_y
  set nearest ""
  set distance 0
  foreach leaf [tree_leaves $net] {
    set driver [driver_of $leaf]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    lassign [$driver getLocation] x y
    set here [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $here < $distance} {
      set nearest $driver
      set distance $here
    }
  }
  if {$nearest eq ""} {
    $pin connect $net
    puts "Macro clocks: $name back on [$net getName], which has no leaf buffer"
    continue
  }

  # Feed the macro's own gate from the input of the leaf buffer's driver
  # As ICGx4 the gate took about 48 ps at SS where a leaf buffer takes 30, so it starts one stage up. As ICGx8DC
  # it takes about 30 ps, and the macros are then clocked up to 45 ps ahead of the registers' mean (run 60),
  # which the timing repair below allows for.
  if {$sink_name ne $name} {
    set gate [$block findInst $sink_name]
    set feed [[$nearest findITerm A] getNet]
    set parent [driver_of $feed]
    if {$parent ne "" && [string match BUF* [[$parent getMaster] getName]]} {
      set feed [[$parent findITerm A] getNet]
    }
    $pin connect $feed
    $gate swapMaster [$db findMaster $::env(CLOCK_MACRO_GATE)]
    $gate setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
    $gate setPlacementStatus PLACED
    puts [format "Macro clocks: %s behind %s beside %s, %.1f um from its pin" $name $sink_name [$nearest getName] \
            [expr {$distance / double($um)}]]
    incr gated
    continue
  }

  set buffer [odb::dbInst_create $block [$db findMaster $::env(CLOCK_MACRO_BUFFER)] "${name}_clock_buffer"]
  set leaf [odb::dbNet_create $block "${name}_clock"]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $leaf
  $pin connect $leaf
  $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
  $buffer setPlacementStatus PLACED
  puts [format "Macro clocks: %s beside %s, %.1f um from its pin" $name [$nearest getName] [expr {$distance / double($um)}]]
  incr hung
}
puts "Macro clocks: $gated macros behind their own clock gates"
puts "Macro clocks: $hung macros on buffers of their own"

# Strengthen the branch points of the tree
# The tree builder balances every branch to its latest one, so a slow branch point sets the insertion of the whole
# tree. Leaves and the padding stages, which drive fewer buffers, keep their size.
set smallest [lindex $::env(CLOCK_BUFFERS) end]
set branch_master [$db findMaster $::env(CLOCK_BRANCH_BUFFER)]
set strengthened 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $smallest} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set buffers 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      incr buffers
    }
  }
  if {$buffers >= $::env(CLOCK_BRANCH_FANOUT)} {
    $inst swapMaster $branch_master
    puts "Clock branches: [$inst getName] drives $buffers buffers, now $::env(CLOCK_BRANCH_BUFFER)"
    incr strengthened
  }
}
puts "Clock branches: $strengthened buffers strengthened"
detailed_placement

# Read the constraints again on the built tree
# The port budgets count from the registers' mean clock arrival, which the constraints find once the tree stands.
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold at both corners
repair_timing_helper
source [file join [file dirname [info script]] port_buffers.tcl]
buffer_input_ports post_cts
detailed_placement
check_placement -verbose
