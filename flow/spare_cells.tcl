# Spare cells

global block
set block [ord::get_db_block]
set db [ord::get_db]

# Group contents and where the groups go
# The kit has no two-input multiplexer, so the AO22 serves as one, with a spare inverter for the select.
set spare_kinds {
  INVx2_ASAP7_75t_R 2 NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2 AOI21x1_ASAP7_75t_R 1 OAI21x1_ASAP7_75t_R 1
  AOI22x1_ASAP7_75t_R 1 OAI22x1_ASAP7_75t_R 1 AO22x1_ASAP7_75t_R 2 BUFx2_ASAP7_75t_R 1 SDFHx1_ASAP7_75t_L 2
}
set spare_units {ctx u_ctx. 6 regs u_regs. 6 queue u_pwr.u_queue. 3 drift u_drift. 5}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]

# Find group centres by k-means over a unit's placed cells
proc group_centres {points count} {
  set sorted [lsort -real -index 0 $points]
  set centres {}
  for {set group 0} {$group < $count} {incr group} {
    lappend centres [lindex $sorted [expr {int(($group + 0.5) * [llength $sorted] / $count)}]]
  }
  for {set round 0} {$round < 20} {incr round} {
    set sums [lrepeat $count {0.0 0.0 0}]
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance inf
      for {set group 0} {$group < $count} {incr group} {
        lassign [lindex $centres $group] cx cy
        set distance [expr {($x - $cx) ** 2 + ($y - $cy) ** 2}]
        if {$distance < $best_distance} {
          set best $group
          set best_distance $distance
        }
      }
      lassign [lindex $sums $best] sx sy n
      lset sums $best [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$n + 1}]]
    }
    set centres [lmap sum $sums {
      lassign $sum sx sy n
      expr {$n ? [list [expr {round($sx / $n)}] [expr {round($sy / $n)}]] : [list 0 0]}
    }]
  }
  return $centres
}

# Tie every signal input of a cell to a net
proc tie_inputs {inst net} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $net
    }
  }
}

# Make a tie cell and its net
proc tie_low {name master x y} {
  global block
  set tie [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  return [list $tie $net]
}

# Place the groups
# Gates and their tie cell are kept from repair by dont_touch. The flip-flops have a tie cell of their own and
# no dont_touch, because the tree builder stops on a dont_touch register.
set spare_count 0
foreach {unit prefix group_count} $spare_units {
  set points {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match ${prefix}* $name] && ![[$inst getMaster] isBlock]} {
      lappend points [$inst getLocation]
    }
  }
  if {[llength $points] < $group_count} {
    error "Spare cells: $unit has [llength $points] placed cells"
  }
  set group 0
  foreach centre [group_centres $points $group_count] {
    lassign $centre x y
    lassign [tie_low spare_${unit}_${group}_tie $tie_master $x $y] tie gate_low
    $tie setDoNotTouch 1
    lassign [tie_low spare_${unit}_${group}_flop_tie $tie_master $x $y] tie flop_low
    set offset 0
    foreach {kind number} $spare_kinds {
      set master [$db findMaster $kind]
      set short [string tolower [lindex [split $kind _] 0]]
      for {set index 0} {$index < $number} {incr index} {
        set inst [odb::dbInst_create $block $master spare_${unit}_${group}_${short}_$index]
        $inst setLocation [expr {$x + $offset}] $y
        $inst setPlacementStatus PLACED
        incr offset [$master getWidth]
        if {[string match SDF* $kind]} {
          tie_inputs $inst $flop_low
        } else {
          tie_inputs $inst $gate_low
          $inst setDoNotTouch 1
        }
        incr spare_count
      }
    }
    $gate_low setDoNotTouch 1
    incr group
  }
  puts "Spare cells: $group_count groups in $unit"
}
global_connect
puts "Spare cells: $spare_count cells"
