# Synthesis with gatesyn

set platform $::env(PLATFORM_DIR)
set results $::env(SYNTH_RESULTS)
set lib_dir $platform/lib/NLDM

# Read the slow corner, three Vt flavours, macros last
set libs {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz
                 SEQ_${vt}_SS_nldm_220123.lib SIMPLE_${vt}_SS_nldm_211120.lib.gz} {
    lappend libs $lib_dir/asap7sc7p5t_[subst $group]
  }
}
foreach macro $::env(SYNTH_MACROS) {
  lappend libs $lib_dir/$macro.lib
}
read_liberty $libs

# Read the technology for wire estimates
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef -library $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(SYNTH_MACROS) {
  read_lef -library $platform/lef/$macro.lef
}

# Bar cells without a scan twin and the platform's congested sizes
# Flip-flops map to LVT DFFHQN so that each one has an SDFH of equal polarity for the scan swap.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL DHL* DLL*}

set_thread_count $::env(SYNTH_THREADS)

# Keep every register of the RTL under its own name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Group the flat netlist's cells by module, for counts by unit
set_keep_hierarchy -all -across

read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_SOURCES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort high -stages $results/stages

report_results > $results/synth_results.rpt
report_checks -path_count 20 > $results/synth_paths.rpt
report_cell_usage -flat > $results/synth_cells.rpt
report_design_area > $results/synth_area.rpt
write_netlist -flat -paths $results/$::env(SYNTH_TOP).v
