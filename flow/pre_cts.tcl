# Clock switch and clock tree set-up

# The flow sources this file inside a procedure, so what the later hooks read is global.
global macro_clock_nets row_height
set block [ord::get_db_block]
set db [ord::get_db]
set um [$block getDbUnitsPerMicron]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($um)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($um)}]

# Follow a net to the instances on it, outputs excluded
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "Clock set-up: [$inst getName] drives no net"
}

# Find the switch from its ports
# Each leg is a clock gate and the two enable flip-flops of its synchroniser; both gates feed the merge, and the
# merge feeds the core select, on whose output clk_core is defined.
set legs {}
foreach port {clk_hi clk_lo} {
  set net [[$block findBTerm $port] getNet]
  set gate ""
  set flops {}
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gate $inst
    } else {
      lappend flops $inst
    }
  }
  if {$gate eq "" || [llength $flops] != 2} {
    error "Clock set-up: $port should drive one clock gate and two flip-flops"
  }
  set flops [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops]
  dict set legs $port [list $gate $flops]
}
set merge [[lindex [net_loads [output_net [lindex [dict get $legs clk_hi] 0]]] 0] getInst]
set core_select [[lindex [net_loads [output_net $merge]] 0] getInst]
set core_clock_net [output_net $core_select]
puts "Clock set-up: switch [$merge getName], core select [$core_select getName] on [$core_clock_net getName]"

# Use SLVT for the cells of the clock path
# The core select and the clock gates take the fast flavour, as the tree's buffers do. The switch's gates go up one
# size. The units' gates go up to x4, because each drives the root buffer of a subtree of over 1,000 sinks, which
# the tree builder can place some way off: as x2, the power unit's gate drove a BUFx24 16 um away in 31.5 ps at SS
# (run 22), against 23.1 ps for the IFFT's gate beside its root.
proc fast_flavour {inst {size ""}} {
  set name [[$inst getMaster] getName]
  regsub {_ASAP7_75t_(R|L|SL)$} $name {} base
  if {$size ne ""} {
    regsub {x[0-9p]+$} $base $size base
  }
  set master [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  if {$master eq "NULL"} {
    error "Clock set-up: no SLVT cell ${base}_ASAP7_75t_SL for [$inst getName]"
  }
  $inst swapMaster $master
}
set swapped 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    fast_flavour $inst [expr {[string match u_clk.* [$inst getName]] ? "x2" : [string match u_regs.u_core.u_status_gate.* [$inst getName]] ? "x5p33DC" : "x4"}]
    incr swapped
  }
}
# The merge takes SLVT too. Its faster edges move the switch's fall less rise by about -1 ps at SS, toward the
# middle of the window that the tree's spread leaves for the clk_core pulse, since the register gates' subtrees
# shorten the low phase more than the macro gates shorten the high phase.
fast_flavour $merge
incr swapped
fast_flavour $core_select
incr swapped
foreach port {aclk clk_sleep} {
  foreach iterm [net_loads [[$block findBTerm $port] getNet]] {
    fast_flavour [$iterm getInst]
    incr swapped
  }
}
puts "Clock set-up: $swapped clock cells in SLVT"

# Place the switch between the clk_hi and clk_lo pins
# The legs are mirror images about the axis halfway between the two pins, so that both sources reach their gate
# over equal wires and differ only in the leg cells.
proc pin_centre_x {port} {
  set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
  expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}
}
set axis [expr {$site_width * round(([pin_centre_x clk_hi] + [pin_centre_x clk_lo]) / 2 / $site_width)}]

proc row_orient {index mirrored} {
  global row_height
  set um [[ord::get_db_block] getDbUnitsPerMicron]
  foreach row [[ord::get_db_block] getRows] {
    if {[lindex [$row getOrigin] 1] == round($index * $row_height * $um)} {
      set orient [$row getOrient]
    }
  }
  if {!$mirrored} {
    return $orient
  }
  return [dict get {R0 MY MX R180} $orient]
}

proc place_firm {inst x row mirrored} {
  global row_height
  set um [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient [row_orient $row $mirrored]
  $inst setLocation [expr {round($x * $um)}] [expr {round($row * $row_height * $um)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  foreach other [[ord::get_db_block] getInsts] {
    if {$other ne $inst && [$other getPlacementStatus] in {FIRM FIXED LOCKED}} {
      set obox [$other getBBox]
      if {[$obox xMin] < [$box xMax] && [$obox xMax] > [$box xMin] && [$obox yMin] < [$box yMax] && [$obox yMax] > [$box yMin]} {
        error "Clock set-up: [$inst getName] overlaps [$other getName]"
      }
    }
  }
  puts [format "  %-40s %-6s %8.3f %8.3f" [$inst getName] [$inst getOrient] $x [expr {$row * $row_height}]]
}

proc width_of {inst} {
  expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

puts "Clock set-up: switch placed about x = $axis um"
lassign [dict get $legs clk_hi] hi_gate hi_flops
lassign [dict get $legs clk_lo] lo_gate lo_flops
set gap $site_width

# Place the gates and their enable flip-flops, west leg mirrored
set edge [expr {$axis - $gap}]
foreach inst [list $hi_gate {*}[lreverse $hi_flops]] {
  set edge [expr {$edge - [width_of $inst]}]
  place_firm $inst $edge 2 1
}
set edge [expr {$axis + $gap}]
foreach inst [list $lo_gate {*}[lreverse $lo_flops]] {
  place_firm $inst $edge 2 0
  set edge [expr {$edge + [width_of $inst]}]
}

# Place the merge and the core select above the axis
place_firm $merge [expr {$axis - [width_of $merge] / 2}] 3 0
place_firm $core_select [expr {$axis - [width_of $core_select] / 2}] 4 0

# Drive the enable flip-flops of each leg from a buffer
# A clock port that reaches two registers directly has no tree, so each leg's flip-flops hang on a buffer of
# their own. The gate stays on the port, and the path to clk_core gains no cell.
set leg_buffer [$db findMaster BUFx2_ASAP7_75t_SL]
foreach port {clk_hi clk_lo} mirrored {1 0} {
  lassign [dict get $legs $port] gate flops
  set pins [lmap flop $flops { $flop findITerm CLK }]
  set buffer [odb::dbInst_create $block $leg_buffer ${port}_leg_buffer]
  set net [odb::dbNet_create $block ${port}_leg]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$block findBTerm $port] getNet]
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
  set flop_box [[lindex $flops 0] getBBox]
  if {$mirrored} {
    set x [expr {$axis - $gap - [width_of $gate] - [width_of $buffer]}]
  } else {
    set x [expr {$axis + $gap + [width_of $gate]}]
  }
  place_firm $buffer $x 1 $mirrored
}

# Place the select cells of aclk and clk_sleep above their pins
foreach port {aclk clk_sleep} {
  set select [[lindex [net_loads [[$block findBTerm $port] getNet]] 0] getInst]
  set x [expr {$site_width * round(([pin_centre_x $port] - [width_of $select] / 2) / $site_width)}]
  place_firm $select $x 1 0
}

# Keep the tree builder off the switch
foreach net [list [[$block findBTerm clk_hi] getNet] [[$block findBTerm clk_lo] getNet] \
               [output_net $hi_gate] [output_net $lo_gate] [output_net $merge] \
               [$block findNet clk_hi_leg] [$block findNet clk_lo_leg]] {
  set_dont_touch [$net getName]
}
foreach inst [list $hi_gate $lo_gate $merge $core_select {*}$hi_flops {*}$lo_flops \
                [$block findInst clk_hi_leg_buffer] [$block findInst clk_lo_leg_buffer]] {
  set_dont_touch [$inst getName]
}

# Match the routes from the two clock pins
# The router takes the request in a command of its own, which the tool settings give.
if {[info exists ::env(MATCH_LENGTH_TCL)]} {
  set match_nets [get_nets {clk_hi clk_lo}]
  source $::env(MATCH_LENGTH_TCL)
}

# Take the macros off the tree
# The tree builder would give them a tree of their own that runs early against the registers, so their clock
# pins hang on the register tree after it is built. A macro behind the clock gate of its SRAM wrapper leaves the
# gate on its pin and takes the gate's clock input off instead.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return ""
}
set macro_clock_nets {}
set macro_gates 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set driver [net_driver [$pin getNet]]
  if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]] && [llength [net_loads [$pin getNet]]] == 1} {
    set pin [$driver findITerm CLK]
    incr macro_gates
  }
  lappend macro_clock_nets [list [$inst getName] [[$pin getInst] getName] [[$pin getMTerm] getName] [[$pin getNet] getName]]
  $pin disconnect
}
puts "Clock set-up: [llength $macro_clock_nets] macro clocks taken off the tree, $macro_gates of them at their clock gates"

# Estimate clock wires on M5
# The platform's estimate (51 ohm/um) is the resistance of the lowest layers; the tree runs higher.
set_wire_rc -clock -layer M5

# Legalize around the placed switch
detailed_placement

# Buffer the inputs that reach logic directly
source [file join [file dirname [info script]] port_buffers.tcl]
buffer_input_ports cts

# Build the clock trunk
if {$::env(CLOCK_TRUNK) ne "none"} {
  source [file join [file dirname [info script]] clock_trunk.tcl]
}
