# Release 1.1 metal-only ECO

set out_dir $::env(ECO_OUT)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# Read the libraries and the release 1.0 layout
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]] {
    if {![string match *FAKE* $lib]} {
      read_liberty $lib
    }
  }
}
read_liberty $lib_dir/fakeram7_256x256.lib
read_liberty $lib_dir/fakeram_256x128.lib
read_db $::env(ECO_START)
set block [ord::get_db_block]
puts "ECO: start [llength [$block getInsts]] instances, [llength [$block getNets]] nets"
source $::env(PLATFORM_DIR)/setRC.tcl

# Set the routing layers of the flow
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -clock M6-M7
set_routing_layers -signal M2-M7

global_route -start_incremental

set touched {}
set held {}

proc find_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO: no net $name"
  }
  return $net
}

# Move one pin to a net, recording both nets
# The spare gates and their tie nets are dont_touch, which is lifted for the edit and set again after it.
proc wire_pin {inst_name pin net_name} {
  global block touched held
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: no pin $inst_name/$pin"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
  }
  set old [$iterm getNet]
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old ne "NULL"} {
    lappend touched [$old getName]
    $iterm disconnect
  }
  $iterm connect $net
  lappend touched $net_name
  puts "ECO: $inst_name/$pin [expr {$old eq "NULL" ? "-" : [$old getName]}] -> $net_name"
}

# Check that each existing net still has the driver that the tracing of the 1.0 netlist found
proc expect_driver {net_name inst_name pin} {
  global block
  set net [find_net $net_name]
  set inst [$block findInst $inst_name]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getInst] eq $inst && [[$iterm getMTerm] getName] eq $pin} {
      return
    }
  }
  error "ECO: $net_name is not driven by $inst_name/$pin"
}

# Existing signals
set has_profile_n {u_pwr._01433_ u_pwr._01434_ u_pwr._01435_ u_pwr._01436_
                   u_pwr._01437_ u_pwr._01438_ u_pwr._01439_ u_pwr._01440_}
foreach bit {0 1 2 3 4 5 6 7} net $has_profile_n {
  expect_driver $net "u_pwr.has_profile\\\[$bit\\\]\$_SDFFE_PP0P_" QN
}
set window_change_n u_regs.u_core._0062_
set pending_keep net3159
set sample_take u_regs.u_core._0414_
set status_take u_regs.u_bus._1530_
set clear_enable u_regs.u_bus._3033_
set write_data_15 u_regs.u_bus._1606_
set axi_reset _0037_
set status_select u_regs.u_bus._1297_
set read_terms_15 u_regs.u_bus._1895_
set core_leaf clknet_leaf_15__2784_
set axi_leaf clknet_leaf_46__2783_
expect_driver $window_change_n u_regs.u_core._1225_ Y
expect_driver $pending_keep rebuffer3159 Y
expect_driver $sample_take u_regs.u_core._1577_ Y
expect_driver $status_take u_regs.u_bus._4807_ Y
expect_driver $clear_enable u_regs.u_bus._6310_ Y
expect_driver $write_data_15 u_regs.u_bus._4883_ Y
expect_driver $axi_reset "u_clk.axi_delay\\\[1\\\]\$_DFF_P_" QN
expect_driver $status_select u_regs.u_bus._4574_ Y
expect_driver $read_terms_15 u_regs.u_bus._5172_ Y
expect_driver $core_leaf clkbuf_leaf_15__2784_ Y
expect_driver $axi_leaf clkbuf_leaf_46__2783_ Y

# Empty level in the report queue group: no has_profile bit set
# Inputs left on the group's tie read 0, so the AOI21 and AOI22 act as NAND2 and the OAI21 as NAND2.
set group spare_queue_1
wire_pin ${group}_nand2x1_0 A [lindex $has_profile_n 0]
wire_pin ${group}_nand2x1_0 B [lindex $has_profile_n 1]
wire_pin ${group}_nand2x1_0 Y eco_profile_any_01
wire_pin ${group}_nand2x1_1 A [lindex $has_profile_n 2]
wire_pin ${group}_nand2x1_1 B [lindex $has_profile_n 3]
wire_pin ${group}_nand2x1_1 Y eco_profile_any_23
wire_pin ${group}_nor2x1_0 A eco_profile_any_01
wire_pin ${group}_nor2x1_0 B eco_profile_any_23
wire_pin ${group}_nor2x1_0 Y eco_profile_none_03
wire_pin ${group}_aoi21x1_0 A1 [lindex $has_profile_n 4]
wire_pin ${group}_aoi21x1_0 A2 [lindex $has_profile_n 5]
wire_pin ${group}_aoi21x1_0 Y eco_profile_any_45
wire_pin ${group}_aoi22x1_0 A1 [lindex $has_profile_n 6]
wire_pin ${group}_aoi22x1_0 A2 [lindex $has_profile_n 7]
wire_pin ${group}_aoi22x1_0 Y eco_profile_any_67
wire_pin ${group}_nor2x1_1 A eco_profile_any_45
wire_pin ${group}_nor2x1_1 B eco_profile_any_67
wire_pin ${group}_nor2x1_1 Y eco_profile_none_47
wire_pin ${group}_oai21x1_0 A1 eco_profile_none_03
wire_pin ${group}_oai21x1_0 B eco_profile_none_47
wire_pin ${group}_oai21x1_0 Y eco_window_not_empty

# Core side: event_pending[6] and status_held[152]
# Both flops keep the RTL's value, and their QN pins give its complement.
set group spare_regs_4
wire_pin ${group}_oai21x1_0 A1 $window_change_n
wire_pin ${group}_oai21x1_0 A2 eco_window_not_empty
wire_pin ${group}_oai21x1_0 B eco_pending_6_n
wire_pin ${group}_oai21x1_0 Y eco_event_word_6
wire_pin ${group}_ao22x1_0 A1 $pending_keep
wire_pin ${group}_ao22x1_0 A2 eco_event_word_6
wire_pin ${group}_ao22x1_0 Y eco_pending_6_next
wire_pin ${group}_sdfhx1_0 D eco_pending_6_next
wire_pin ${group}_sdfhx1_0 CLK $core_leaf
wire_pin ${group}_sdfhx1_0 QN eco_pending_6_n
wire_pin ${group}_invx2_0 A eco_held_152_n
wire_pin ${group}_invx2_0 Y eco_held_152
wire_pin ${group}_ao22x1_1 A1 $pending_keep
wire_pin ${group}_ao22x1_1 A2 eco_held_152
wire_pin ${group}_ao22x1_1 B1 $sample_take
wire_pin ${group}_ao22x1_1 B2 eco_event_word_6
wire_pin ${group}_ao22x1_1 Y eco_held_152_next
wire_pin ${group}_sdfhx1_1 D eco_held_152_next
wire_pin ${group}_sdfhx1_1 CLK $core_leaf
wire_pin ${group}_sdfhx1_1 QN eco_held_152_n

# Bus side: sticky[7], its clear by STATUS_CLR bit 15, and STATUS bit 15 in the read multiplexer
set group spare_regs_3
wire_pin ${group}_invx2_0 A eco_sticky_7_n
wire_pin ${group}_invx2_0 Y eco_sticky_7
wire_pin ${group}_invx2_1 A eco_held_152_n
wire_pin ${group}_invx2_1 Y eco_held_152_bus
wire_pin ${group}_nand2x1_0 A $write_data_15
wire_pin ${group}_nand2x1_0 B $clear_enable
wire_pin ${group}_nand2x1_0 Y eco_clear_7_n
wire_pin ${group}_aoi22x1_0 A1 eco_sticky_7
wire_pin ${group}_aoi22x1_0 A2 eco_clear_7_n
wire_pin ${group}_aoi22x1_0 B1 $status_take
wire_pin ${group}_aoi22x1_0 B2 eco_held_152_bus
wire_pin ${group}_aoi22x1_0 Y eco_sticky_7_lost
wire_pin ${group}_nor2x1_0 A $axi_reset
wire_pin ${group}_nor2x1_0 B eco_sticky_7_lost
wire_pin ${group}_nor2x1_0 Y eco_sticky_7_next
wire_pin ${group}_sdfhx1_0 D eco_sticky_7_next
wire_pin ${group}_sdfhx1_0 CLK $axi_leaf
wire_pin ${group}_sdfhx1_0 QN eco_sticky_7_n
wire_pin ${group}_ao22x1_0 A1 eco_sticky_7
wire_pin ${group}_ao22x1_0 A2 $status_select
wire_pin ${group}_ao22x1_0 B1 $read_terms_15
wire_pin ${group}_ao22x1_0 B2 $read_terms_15
wire_pin ${group}_ao22x1_0 Y eco_read_data_15
wire_pin u_regs.u_bus._6549_ A2 eco_read_data_15
wire_pin u_regs.u_bus._6549_ A3 eco_read_data_15

foreach object [lsort -unique $held] {
  $object setDoNotTouch 1
}

# List the RTL register that each spare flop now holds, for the equivalence check
set register_file [open $out_dir/eco_registers.txt w]
puts $register_file "spare_regs_4_sdfhx1_0 u_regs.u_core.event_pending\[6\]\$_SDFF_PP0_"
puts $register_file "spare_regs_4_sdfhx1_1 u_regs.u_core.status_held\[152\]\$_SDFFE_PP0P_"
puts $register_file "spare_regs_3_sdfhx1_0 u_regs.u_bus.sticky\[7\]\$_DFF_P_"
close $register_file

# Mark the new nets as signals and the clock leaves as clocks
foreach name [lsort -unique $touched] {
  set net [find_net $name]
  if {[string match clknet_* $name]} {
    $net setSigType CLOCK
  } elseif {[string match eco_* $name]} {
    $net setSigType SIGNAL
  }
}

# Reroute the touched nets
set touched [lsort -unique $touched]
set list_file [open $out_dir/eco_nets.txt w]
foreach name $touched {
  set net [find_net $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $list_file $name
}
close $list_file
puts "ECO: [llength $touched] nets touched"

global_route -end_incremental
detailed_route -output_drc $out_dir/eco_route_drc.rpt -output_maze $out_dir/maze.log -verbose 1
check_antennas -report_file $out_dir/eco_antennas.log

# Write the ECO'd layout as the fill stage of the flow's variant
# The flow's final stage then writes the final database, DEF, netlist and SPEF from it, and its GDS step streams it,
# as for release 1.0. The layout of release 1.0 has no metal fill, and no cell moved, so the filler cells stand.
write_db $out_dir/6_1_fill.odb
puts "ECO: done"
