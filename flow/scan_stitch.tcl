# Scan chain stitch

# The flow sources this file inside a procedure, so the procedures below share these as globals.
global block latch_master latch_count buffer_master buffer_count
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

  # Keep a synchroniser's first stage off the end of a chain, where the tester would read it
  while {[llength $ordered] > 1 && [string match {*sync.stage\[0\]*} [[lindex $ordered end] getName]]} {
    set ordered [linsert [lrange $ordered 0 end-1] end-1 [lindex $ordered end]]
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
