# Supply pins

# Keep the supply pins on M7
# The core fills the die, so pdngen also makes pins of the M1 and M2 rails and the M6 strap ends that reach its
# edge. The top's grid lands on the M7 straps alone, so each pin is made again from its M7 shapes, and the other
# shapes stay wires of the grid.
set block [ord::get_db_block]
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  set straps {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M7"} {
        lappend straps [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $bpin
  }
  foreach strap $straps {
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin {*}$strap
    $bpin setPlacementStatus FIRM
  }
  puts "Supply pins: [llength $straps] M7 pins of $name"
}
