# Scan chain stitch

# The flow sources this file inside a procedure, so the procedures below share these as globals.
global block latch_master latch_count buffer_master buffer_count domain_of
set block [ord::get_db_block]
set db [ord::get_db]
set um [$block getDbUnitsPerMicron]
set chain_count 16
set die [$block getDieArea]

# Sort the scan flip-flops by clock, so that each chain changes clock tree at most twice
# The order passes from aclk to clk_core to clk_sleep, along crossings that the constraints bound already.
set domain_order {aclk clk_core clk_sleep}
set domain_of {}
foreach clock $domain_order {
  foreach register [all_registers -cells -clock [get_clocks $clock]] {
    dict set domain_of [string map {\\ {}} [get_full_name $register]] [lsearch $domain_order $clock]
  }
}

set flops {}
set inst_domain {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $domain_of $name]} {
    error "Scan stitch: $name has no clock of [join $domain_order {, }]"
  }
  lassign [$inst getLocation] x y
  dict set inst_domain $inst [dict get $domain_of $name]
  lappend flops [list $inst [dict get $inst_domain $inst] $x $y]
}
set flop_count [llength $flops]
puts "Scan stitch: $flop_count flip-flops in $chain_count chains of [expr {$flop_count / $chain_count}] or [expr {($flop_count + $chain_count - 1) / $chain_count}]"

# Tell a synchroniser's first stage: stage[0] of a bit synchroniser, or first of a reset synchroniser
# The database escapes the brackets in a name, so the backslashes are dropped before the match.
proc first_stage {inst} {
  set name [string map {\\ {}} [$inst getName]]
  return [expr {[string match {*_sync.stage\[0\]*} $name] || [string match {*_sync.first*} $name]}]
}

# Tell whether a flip-flop may end a chain
# scan_out is timed on clk_core in every mode, so the last flip-flop must be a clk_core register whose output
# stays inside clk_core, and no synchroniser's first stage.
proc chain_end {inst} {
  global domain_of
  set name [string map {\\ {}} [$inst getName]]
  if {[dict get $domain_of $name] != 1 || [first_stage $inst]} {
    return 0
  }
  set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  foreach cell [get_fanout -from $output -endpoints_only -only_cells] {
    set load [string map {\\ {}} [get_full_name $cell]]
    if {![dict exists $domain_of $load] || [dict get $domain_of $load] != 1} {
      return 0
    }
  }
  return 1
}

# Cut the die into vertical stripes of equal flip-flop count, chain i above its own ports
set flops [lsort -integer -index 2 $flops]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set stripe [lrange $flops [expr {$chain * $flop_count / $chain_count}] [expr {($chain + 1) * $flop_count / $chain_count - 1}]]

  # Snake through the stripe in rows of about 5 um within each clock domain
  set keyed {}
  foreach flop $stripe {
    lassign $flop inst domain x y
    set row [expr {$y / (5 * $um)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $domain $row $along $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
    lappend ordered [lindex $entry 3]
  }

  # End the chain on the last flip-flop in its order that may end it
  set end [llength $ordered]
  while {$end > 0 && ![chain_end [lindex $ordered [expr {$end - 1}]]]} {
    incr end -1
  }
  if {$end == 0} {
    error "Scan stitch: chain $chain has no flip-flop that may end it"
  }
  set last [lindex $ordered [expr {$end - 1}]]
  set ordered [concat [lreplace $ordered [expr {$end - 1}] [expr {$end - 1}]] [list $last]]

  # Keep synchronisers' first stages away from the lockup latches
  # A first stage must feed its second stage and nothing else, so where the clock tree changes after one, it
  # trades places with the nearest flip-flop before it on the same clock.
  for {set index 0} {$index < [llength $ordered] - 1} {incr index} {
    set inst [lindex $ordered $index]
    if {[dict get $inst_domain $inst] == [dict get $inst_domain [lindex $ordered $index+1]] || ![first_stage $inst]} {
      continue
    }
    set other [expr {$index - 1}]
    while {$other >= 0 && ([dict get $inst_domain [lindex $ordered $other]] != [dict get $inst_domain $inst]
                           || [first_stage [lindex $ordered $other]])} {
      incr other -1
    }
    if {$other < 0} {
      error "Scan stitch: chain $chain has no place for [$inst getName] away from a lockup latch"
    }
    set ordered [lreplace $ordered $index $index [lindex $ordered $other]]
    set ordered [lreplace $ordered $other $other $inst]
  }

  lappend chains $ordered
}

# Find the port's net, or the net behind the buffer that the flow put on the port
proc port_net {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  return $net
}

# Find where the constant that drives an output port enters: the input of the first buffer behind the
# tie cell, or the port itself where the tie cell drives it
proc constant_input {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set net [$bterm getNet]
  set sink $bterm
  while {1} {
    set driver [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    if {$driver eq ""} {
      error "Scan stitch: [$net getName] has no driving cell"
    }
    set inst [$driver getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      return $sink
    }
    set sink [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
    set net [$sink getNet]
  }
}

# Insert a lockup latch, open while the launching clock is low, where a chain passes to another clock tree
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set latch_count 0
proc lockup {from_inst data_net} {
  global block latch_master latch_count buffer_master buffer_count
  set name "scan_lockup_$latch_count"
  incr latch_count
  set latch [odb::dbInst_create $block $latch_master $name]
  [$latch findITerm CLK] connect [[$from_inst findITerm CLK] getNet]
  [$latch findITerm D] connect $data_net
  set output [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm Q] connect $output
  lassign [$from_inst getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  return $output
}

# Drive a long hop of a chain from a buffer beside its flip-flop, so that the scan wire does not load the
# flip-flop's functional output
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set buffer_count 0
set long_hop [expr {20 * $um}]
proc scan_buffer {from_inst data_net} {
  global block buffer_master buffer_count
  set name "scan_hop_$buffer_count"
  incr buffer_count
  set buffer [odb::dbInst_create $block $buffer_master $name]
  [$buffer findITerm A] connect $data_net
  set output [odb::dbNet_create $block "${name}_y"]
  [$buffer findITerm Y] connect $output
  lassign [$from_inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $output
}

# Stitch each chain from scan_in[i] through SI and QN to scan_out[i]
set scan_enable [$block findNet scan_en]
set chain 0
foreach ordered $chains {
  set previous_net [port_net "scan_in\[$chain\]"]
  set previous_inst ""
  foreach inst $ordered {
    if {$previous_inst ne "" && [dict get $inst_domain $previous_inst] != [dict get $inst_domain $inst]} {
      set previous_net [lockup $previous_inst $previous_net]
    } elseif {$previous_inst ne ""} {
      lassign [$previous_inst getLocation] x0 y0
      lassign [$inst getLocation] x1 y1
      if {abs($x1 - $x0) + abs($y1 - $y0) > $long_hop} {
        set previous_net [scan_buffer $previous_inst $previous_net]
      }
    }
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous_net
    set previous_net [[$inst findITerm QN] getNet]
    set previous_inst $inst
  }
  set tail [constant_input "scan_out\[$chain\]"]
  $tail disconnect
  $tail connect $previous_net
  incr chain
}

# Remove tie cells left without a load
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    set net [[lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getNet]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {![llength $loads] && ![llength [$net getBTerms]]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
}
global_connect
puts "Scan stitch: $chain_count chains stitched with $latch_count lockup latches and $buffer_count hop buffers"
