# Clock trunk rule

# Widen the trunk
# Nets of the tree that reach no register or macro, the trunk, are 0.16 um wide on M6 and M7 with the wide-metal
# spacing, which cuts their resistance and coupling. The width table of both layers skips from 0.032 to 0.16, so
# three times the least width would be drawn at the least. The leaves keep the plain rule.
create_ndr -name clock_trunk -width {M6:M7 0.16} -spacing {M6:M7 0.072}
set trunk_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isDoNotTouch]} {
    continue
  }
  set loads 0
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    incr loads
    if {![string match {BUF*} [[[$iterm getInst] getMaster] getName]] && ![string match {ICG*} [[[$iterm getInst] getMaster] getName]]} {
      incr sinks
    }
  }
  if {$loads && !$sinks} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
  }
}
puts "Clock trunk: $trunk_nets nets on the wide rule"

# Move pins off the supply straps
# A pin on M5 or M7 at the north or south edge can fall on or beside a strap of its own layer, where the router
# finds no access (DRT-0073). Such a pin moves along its edge to the nearest track that clears the straps.
set block [ord::get_db_block]
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL"} {
        dict lappend straps [[$box getTechLayer] getName] [list [$box xMin] [$box xMax]]
      }
    }
  }
}
set moved 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set name [$layer getName]
      if {[$layer getDirection] ne "VERTICAL" || ![dict exists $straps $name]} {
        continue
      }
      # Wide straps ask more than the least spacing, so the pin keeps four spacings clear of them.
      set clear [expr {4 * [$layer getSpacing]}]
      set half [expr {([$box xMax] - [$box xMin]) / 2}]
      set on_strap 0
      foreach span [dict get $straps $name] {
        if {[$box xMax] + $clear > [lindex $span 0] && [$box xMin] - $clear < [lindex $span 1]} {
          set on_strap 1
        }
      }
      if {!$on_strap} {
        continue
      }
      set grid [$block findTrackGrid $layer]
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      set free_x ""
      set by_distance [list apply {{centre a b} {expr {abs($a - $centre) - abs($b - $centre)}}} $centre]
      foreach x [lsort -command $by_distance [$grid getGridX]] {
        set blocked 0
        foreach span [dict get $straps $name] {
          if {$x + $half + $clear > [lindex $span 0] && $x - $half - $clear < [lindex $span 1]} {
            set blocked 1
            break
          }
        }
        if {!$blocked} {
          set free_x $x
          break
        }
      }
      if {$free_x ne ""} {
        set y_min [$box yMin]
        set y_max [$box yMax]
        set status [$bpin getPlacementStatus]
        odb::dbBPin_destroy $bpin
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer [expr {$free_x - $half}] $y_min [expr {$free_x + $half}] $y_max
        $bpin setPlacementStatus $status
        puts [format "Pins: %s moved %.3f um along its edge, off a strap on %s" [$bterm getName] [expr {($free_x - $centre) / 1000.0}] $name]
        incr moved
        break
      }
    }
  }
}
puts "Pins: $moved pins moved off supply straps"
