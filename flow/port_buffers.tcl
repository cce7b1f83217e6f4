# Port buffers

# Buffer the data inputs that reach logic directly
# Timing repair restructures the logic behind an input and can join a new gate straight to the port (run 22:
# ten AXI inputs after the repair on the built tree), and the scan chains start on the port nets. Each data input
# that meets anything but one buffer or inverter therefore gets a buffer of its own, kept by dont_touch. Clock
# ports are left to the tree. The tag keeps the names of each stage's buffers apart.
proc buffer_input_ports {tag} {
  set block [ord::get_db_block]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set buffered {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set loads [lmap iterm [$net getITerms] { expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]} }]
    if {![llength $loads] || ([llength $loads] == 1 && [regexp {^(BUF|INV|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]])} {
      continue
    }
    set name [string map {[ _ ] {}} [$bterm getName]]
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] -buffer_name port_${name}_${tag} \
                  -net_name port_${name}_${tag}]
    set_dont_touch [get_full_name $buffer]
    lappend buffered [$bterm getName]
  }
  puts "Port buffers ($tag): [llength $buffered] input ports buffered: [join $buffered {, }]"
}
