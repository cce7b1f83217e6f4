# Load a saved layout with slow-corner timing

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]] {
    if {![string match *FAKE* $lib]} {
      read_liberty $lib
    }
  }
}
read_liberty $lib_dir/fakeram7_256x256.lib
read_liberty $lib_dir/fakeram_256x128.lib

read_db $::env(RESULTS_DIR)/$::env(LAYOUT_STAGE).odb
read_sdc $::env(RESULTS_DIR)/$::env(LAYOUT_STAGE).sdc
source $::env(PLATFORM_DIR)/setRC.tcl
