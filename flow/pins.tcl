# Ibiza-PRS pin placement

# The flow sources this file inside a procedure, so the procedures below share these as globals.
global width height behind_macro
set block [ord::get_db_block]
set um [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($um)}]
set height [expr {[$die yMax] / double($um)}]

# List ports in the order of the patterns
proc ports {patterns} {
  set found {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]] && [$bterm getName] ni $found} {
        lappend matched [$bterm getName]
      }
    }
    lappend found {*}[lsort -dictionary $matched]
  }
  return $found
}

# Spread ports evenly between two points of one edge, alternating between the given layers
proc spread {names edge from to layers} {
  set count [llength $names]
  set step [expr {($to - $from) / double($count)}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    place_edge_pin $name $edge $along $layer
    incr index
  }
}

proc place_edge_pin {name edge along layer} {
  global width height behind_macro
  switch $edge {
    north { set location [list $along $height] }
    south { set location [list $along 0] }
    east { set location [list $width $along] }
    west { set location [list 0 $along] }
  }
  foreach {side bottom top} $behind_macro {
    if {$side eq $edge && $along >= $bottom && $along <= $top} {
      set layer M6
    }
  }
  place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
}

# Find the macros flush with the east and west edges
# Macros obstruct M1 to M4, so a pin in front of one goes up to M6.
set behind_macro {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set bottom [expr {[$box yMin] / double($um) - 1.0}]
  set top [expr {[$box yMax] / double($um) + 1.0}]
  if {[$box xMax] == [$die xMax]} {
    lappend behind_macro east $bottom $top
  }
  if {[$box xMin] == [$die xMin]} {
    lappend behind_macro west $bottom $top
  }
}

# Clocks and control, south-west corner
# Both clock sources sit side by side so that their routes to the switch are alike.
spread [ports {scan_clk clk_hi clk_lo aclk clk_sleep}] south 4 14 {M5}
spread [ports {clk_sel rst_core_n aresetn rst_sleep_n}] west 4 14 {M4}

# RE input, north, over the RE buffer banks
# The pins stand over the macros, not the channels, so that each net runs straight down on M5 or M7 to the
# capture logic below the row. The tops of the channels are left to the banks' read data.
set re_spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_re_buf.* [$inst getName]]} {
    lappend re_spans [list [expr {[[$inst getBBox] xMin] / double($um)}] [expr {[[$inst getBBox] xMax] / double($um)}]]
  }
}
set re_ports [ports {re_sos re_valid re_index* re_data*}]
set share [expr {int(ceil([llength $re_ports] / double([llength $re_spans])))}]
foreach span [lsort -real -index 0 $re_spans] {
  lassign $span from to
  spread [lrange $re_ports 0 [expr {$share - 1}]] north [expr {$from + 2}] [expr {$to - 2}] {M5 M7}
  set re_ports [lrange $re_ports $share end]
}

# Report and AXI4-Lite, east
# The report sits low, near the accumulator, and the AXI slave above it.
spread [ports {rpt_valid rpt_ready rpt_data* s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r*}] east 20 [expr {$height - 2}] {M4}

# Scan and test, south
# Each chain's input and output sit together, below the region that the chain covers.
set test_ports [ports {test_mode scan_en}]
for {set chain 0} {$chain < 16} {incr chain} {
  lappend test_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
spread $test_ports south 30 [expr {$width - 30}] {M5 M7}
