# Worst slack of each port group in one mode at one corner
#
# Writes one line per port group and direction to PORT_CSV: mode, corner, group, direction, the worst setup slack
# and the worst hold slack in ps, and the endpoint of each. A group with no timed path writes "none", so that a
# group under case analysis shows as such and is never read as a slack. The slow corner's setup and the fast
# corner's hold together tell whether a group's hold repair left it as much setup as it needs: a group with both
# small is repaired as it should be, one with a large hold slack carries delay that no hold check asks for.

set mode $::env(PORT_MODE)
set corner $::env(PORT_CORNER)
set stage $::env(LAYOUT_STAGE)
set project [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(PLATFORM_DIR)
puts "Port slack: $mode mode at the $corner corner on $stage"

set lib_corner [dict get {slow SS typical TT fast FF} $corner]
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $lib_corner]
  }
}
read_liberty $lib_dir/fakeram7_256x256.lib
read_liberty $lib_dir/fakeram_256x128.lib
read_db $::env(RESULTS_DIR)/$stage.odb

# The mode's constraints on the built tree, and the routed wires
set ::clock_tree_built 1
read_sdc $project/constraints/$mode.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set spef $::env(RESULTS_DIR)/$stage.spef
if {![file exists $spef]} {
  error "Port slack: no parasitics at $spef"
}
read_spef $spef

# Port groups: name, direction, ports
set groups {
  re_      in  {re_*}
  rpt_     in  {rpt_ready}
  rpt_     out {rpt_*}
  s_axi_   in  {s_axi_*}
  s_axi_   out {s_axi_*}
  scan_in  in  {scan_in*}
  scan_en  in  {scan_en}
  scan_out out {scan_out*}
}

# Worst slack and its endpoint over the paths from (in) or to (out) the ports, or "none" where none is timed
proc worst {ports direction delay} {
  set side [expr {$direction eq "in" ? "-from" : "-to"}]
  set paths [find_timing_paths $side $ports -path_delay $delay -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
  set best ""
  set where ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack eq "INF" || $slack eq "-INF" || ![string is double -strict $slack]} {
      continue
    }
    if {$best eq "" || $slack < $best} {
      set best $slack
      set where [get_full_name [get_property $path endpoint]]
    }
  }
  if {$best eq ""} {
    return {none none}
  }
  return [list [format %.1f $best] $where]
}

set out [open $::env(PORT_CSV) w]
puts $out "mode,corner,group,direction,setup_ps,setup_endpoint,hold_ps,hold_endpoint"
foreach {group direction pattern} $groups {
  set ports [get_ports $pattern -filter "direction == [expr {$direction eq "in" ? "input" : "output"}]"]
  if {![llength $ports]} {
    error "Port slack: no $direction ports match $pattern"
  }
  lassign [worst $ports $direction max] setup setup_end
  lassign [worst $ports $direction min] hold hold_end
  puts $out "$mode,$corner,$group,$direction,$setup,$setup_end,$hold,$hold_end"
  puts [format "Port slack: %-6s %-8s %-3s setup %8s  hold %8s" $mode $group $direction $setup $hold]
}
close $out
