# Scan flip-flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]

# Find the registers of the clock switch legs
# They run on clk_hi and clk_lo, which scan_clk never drives, so they stay plain flip-flops.
set leg_registers {}
foreach register [all_registers -cells -clock [get_clocks {clk_hi clk_lo}]] {
  dict set leg_registers [string map {\\ {}} [get_full_name $register]] 1
}

# Replace each flip-flop by its scan twin
# The twin keeps the name, D, CLK and QN. SI is tied to scan_en until the chains are stitched.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![regsub {^DFF([HL])QN(x[0-9]+)} $master_name {SDF\1\2} twin_name]} {
    continue
  }
  if {[dict exists $leg_registers [string map {\\ {}} $name]]} {
    incr kept
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "Scan swap: $master_name has no scan twin $twin_name"
  }
  set scan_inst [odb::dbInst_create $block $twin "${name}__scan"]
  foreach term {D CLK QN} {
    set net [[$inst findITerm $term] getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $term] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}
puts "Scan swap: $swapped flip-flops replaced by scan twins, $kept clock switch flip-flops kept"

# Read the constraints again, since they name the scan pins that exist only now
read_sdc $::env(CONSTRAINTS)
