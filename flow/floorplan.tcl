# Ibiza-PRS floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set um [$block getDbUnitsPerMicron]

# Bar the project's dont-use cells before the flow's first timing repair, which follows this step
set_dont_use $::env(DONT_USE_CELLS)

# Measure the netlist
# Flip-flops are counted at the size of their scan twins, which replace them after this step.
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regsub {^DFF([HL])QN(x[0-9]+)} $name {SDF\1\2} twin_name] && [set twin [$db findMaster $twin_name]] ne "NULL"} {
    set master $twin
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($um * $um)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the core
# Taps, repair buffers and the clock tree add to the netlist's cells before the layout is measured.
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($um)}]
set row_height [expr {[$site getHeight] / double($um)}]
set core_area [expr {($macro_area + $cell_area * (1 + $::env(CELL_AREA_GROWTH))) / $::env(CORE_UTILIZATION_TARGET)}]
set height [expr {sqrt($core_area / $::env(CORE_ASPECT))}]
set height [expr {2 * $row_height * round($height / (2 * $row_height))}]

# Keep the north row's pins on the M4 tracks
# The north banks are flush with the top edge, so the height decides where their pins fall, and pins off the
# tracks get no access from the router. The height grows by pairs of rows until the pins of a mirrored bank meet
# the tracks that the platform makes on M4.
regexp {make_tracks M4 [^\n]*-y_offset ([0-9.]+) -y_pitch ([0-9.]+)} [read [open $::env(MAKE_TRACKS)]] -> track_offset track_pitch
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_re_buf.* [$inst getName]]} {
    set bank_master [$inst getMaster]
  }
}
foreach mterm [$bank_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set pin_box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    break
  }
}
# A mirrored bank has its pins as far below the top edge as the master has them above its origin.
set pin_from_top [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $um}]
proc off_track {y offset pitch} {
  set phase [expr {fmod($y - $offset, $pitch)}]
  expr {min(abs($phase), abs($pitch - abs($phase))) > 0.001}
}
while {[off_track [expr {$height - $pin_from_top}] $track_offset $track_pitch]} {
  set height [expr {$height + 2 * $row_height}]
}
set width [expr {$site_width * round($height * $::env(CORE_ASPECT) / $site_width)}]
puts [format "Floorplan: macros %.0f um2, cells %.0f um2, core %.3f x %.3f um" $macro_area $cell_area $width $height]

# Keep the frozen outline
# The outline was sized from the netlist at RTL freeze. A later netlist of another size must not move the
# edges, pins, macros and grid of the hand-off views, so a set DIE_AREA takes the place of the derived size.
if {[info exists ::env(DIE_AREA)] && $::env(DIE_AREA) ne ""} {
  lassign $::env(DIE_AREA) x0 y0 width height
  if {$x0 != 0 || $y0 != 0 || $::env(CORE_AREA) ne $::env(DIE_AREA)} {
    error "Floorplan: DIE_AREA and CORE_AREA must be one rectangle from the origin"
  }
  if {[off_track [expr {$height - $pin_from_top}] $track_offset $track_pitch]} {
    error "Floorplan: the frozen height of $height um puts the north banks' pins off the M4 tracks"
  }
  puts [format "Floorplan: frozen core %.3f x %.3f um, %.1f%% of it for the netlist's macros and cells" \
    $width $height [expr {100 * ($macro_area + $cell_area * (1 + $::env(CELL_AREA_GROWTH))) / ($width * $height)}]]
}
set ::env(DIE_AREA) "0 0 $width $height"
set ::env(CORE_AREA) "0 0 $width $height"

# Find the macros by unit
proc unit_macros {unit} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "$unit.*" [$inst getName]]} {
      lappend found $inst
    }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

proc place_fixed {inst x y orient} {
  set um [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $um)}] [expr {round($y * $um)}]
  $inst setPlacementStatus FIRM
  puts [format "  %-40s %-6s %8.3f %8.3f" [$inst getName] $orient $x $y]
}

set re_banks [unit_macros u_re_buf]
set ifft_banks [unit_macros u_ifft]
set accumulator [unit_macros u_pwr]
set profile_store [unit_macros u_cmp]
if {[llength $re_banks] != 4 || [llength $ifft_banks] != 2 || [llength $accumulator] != 1 || [llength $profile_store] != 1} {
  error "Floorplan: expected 4 RE buffer, 2 IFFT store, 1 accumulator and 1 profile store macros"
}

# North row
# Pairs face each other across a channel with the west macro R180 and the east one MX, so that the
# pins of both face the channel and their clock and address pins sit at its south end.
set bank_width [expr {[[[lindex $re_banks 0] getMaster] getWidth] / double($um)}]
set bank_height [expr {[[[lindex $re_banks 0] getMaster] getHeight] / double($um)}]
set north_y [expr {$height - $bank_height}]
set channel [expr {$site_width * floor(($width - 6 * $bank_width) / 3 / $site_width)}]
if {$channel < $::env(MACRO_CHANNEL_MIN)} {
  error "Floorplan: north channels of $channel um are narrower than $::env(MACRO_CHANNEL_MIN) um"
}
set x 0.0
foreach {west east} [concat $re_banks $ifft_banks] {
  place_fixed $west $x $north_y R180
  set x [expr {$x + $bank_width + $channel}]
  if {$east eq [lindex $ifft_banks 1]} {
    set x [expr {$width - $bank_width}]
  }
  place_fixed $east $x $north_y MX
  set x [expr {$x + $bank_width}]
}

# South pair
# The profile store (MY) and the accumulator (R0) face each other across a channel east of centre,
# with their clock and address pins at the north end.
set store_width [expr {[[[lindex $profile_store 0] getMaster] getWidth] / double($um)}]
set south_channel_centre [expr {$site_width * round(0.6 * $width / $site_width)}]
if {$north_y - $bank_height < $::env(MACRO_CHANNEL_MIN)} {
  error "Floorplan: the passage between the south pair and the north row is narrower than $::env(MACRO_CHANNEL_MIN) um"
}
place_fixed [lindex $profile_store 0] [expr {$south_channel_centre - $channel / 2 - $store_width}] 0 MY
place_fixed [lindex $accumulator 0] [expr {$south_channel_centre + $channel / 2}] 0 R0
