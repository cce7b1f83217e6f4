# Ibiza-PRS sign-off, release 2.2
include = ["signoff/ibiza_prs.limits.toml", "signoff/ibiza_prs.common.toml"]
design = "design.json"

[files]
synth = "build/synth/ibiza_prs.v"
def = "build/flow/results/asap7/ibiza_prs/base/6_final.def"
gds = "build/flow/results/asap7/ibiza_prs/base/6_final.gds"

# Workload power at TT, a quarter below release 2.1's 55.0 mW
[[goal]]
figure = "power_mw"
max = 41.0

# Committed hand-off views, against those that make view-files writes from the final layout
[[rebuilt]]
committed = "views/ibiza_prs.lef"
built = "build/views/ibiza_prs.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/views/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built = "build/views/*.sdc"

[[rebuilt]]
committed = "views/*.rpt"
built = "build/views/*.rpt"

# Planted faults of the project's own checks
# Each damages one file of the copy and runs the check without a stage of the flow, so that it takes minutes.
[[fault]]
name = "unit_queue_nonempty_late"
build = "python3 tests/faults/damage.py replace rtl/pwr_queue.sv \"assign nonempty = (commit_ptr != read_ptr);\" 'assign nonempty = ((commit_ptr - read_ptr) > 1);'"
command = "make unit"
says = "pwr_tb seed 1, pwr_vectors seed 1"
release = true

[[fault]]
name = "xcheck_queue_commit_unreset"
build = "python3 tests/faults/damage.py replace rtl/pwr_queue.sv \"commit_ptr <= '0;\" ''"
command = "make xcheck"
says = "xcheck_tb: 0 passed, 1 failed"
release = true

[[fault]]
name = "scan_chain_si_tied"
build = "python3 tests/faults/damage.py netlist-pin build/checks/place/ibiza_prs.v 'u_ctx.u_load.pick_re[1][17]' SI low"
command = "make scan-shift"
says = "not in a chain:"
needs = ["build/checks/place/ibiza_prs.v", "build/flow/results/asap7/ibiza_prs/base/3_place.odb"]
release = true

[[fault]]
name = "scan_spare_si_on_scan_en"
build = "python3 tests/faults/damage.py netlist-pin build/checks/final/ibiza_prs.v spare_ctx_0_sdfhx1_0 SI scan_en"
command = "make scan-shift-final"
says = "not tied: spare_ctx_0_sdfhx1_0"
needs = ["build/checks/final/ibiza_prs.v", "build/flow/results/asap7/ibiza_prs/base/6_final.odb"]
release = true

# The workload alone, the longest of the bench's tests on the final netlist
[[fault]]
name = "gatesim_item_data_stuck"
build = "python3 tests/faults/damage.py netlist-pin build/checks/final/ibiza_prs.v 'u_re_buf.item_data[23]' D low"
command = "make gatesim GATE_TESTS=workload"
says = "ERROR workload: report 0 is"
needs = ["build/checks/final/ibiza_prs.v", "build/flow/results/asap7/ibiza_prs/base/6_final.odb"]
release = true

# The equivalence checker ends a faulty netlist with no proof, not with a counterexample.
[[fault]]
name = "equivalence_read_address_stuck"
build = "python3 tests/faults/damage.py netlist-pin build/checks/place/ibiza_prs.v 'u_pwr.acc_read_addr[0]' D low"
command = "make equivalence"
says = "Verdict: INCONCLUSIVE"
needs = ["build/checks/place/ibiza_prs.v", "build/flow/results/asap7/ibiza_prs/base/3_place.odb", "build/synth/stages/*"]
release = true

[[fault]]
name = "floorplan_re_valid_south"
build = "python3 tests/faults/damage.py def-pin-side build/flow/results/asap7/ibiza_prs/base/3_place.def re_valid south"
command = "python3 scripts/check_floorplan.py --def build/flow/results/asap7/ibiza_prs/base/3_place.def --config flow/config.mk"
says = "re_valid on the south edge on M7"
needs = ["build/flow/results/asap7/ibiza_prs/base/3_place.def"]
release = true

[[fault]]
name = "floorplan_spare_untied"
build = "python3 tests/faults/damage.py def-untie build/flow/results/asap7/ibiza_prs/base/3_place.def spare_ctx_0_sdfhx1_0 SI"
command = "python3 scripts/check_floorplan.py --def build/flow/results/asap7/ibiza_prs/base/3_place.def --config flow/config.mk"
says = "tied off (40): spare_ctx_0_sdfhx1_0"
needs = ["build/flow/results/asap7/ibiza_prs/base/3_place.def"]
release = true

[[fault]]
name = "slvt_share_all_slvt"
build = "python3 tests/faults/damage.py def-flavour build/flow/results/asap7/ibiza_prs/base/6_final.def SL"
command = "make slvt-share"
says = "slvt_share: 100.0% of"
needs = ["build/flow/results/asap7/ibiza_prs/base/6_final.def"]
release = true

[[fault]]
name = "utilization_wider_die"
build = "python3 tests/faults/damage.py def-widen build/flow/results/asap7/ibiza_prs/base/6_final.def 1.25"
command = "make utilization"
says = "FAIL  utilization:"
needs = ["build/flow/results/asap7/ibiza_prs/base/6_final.def"]
release = true

[[fault]]
name = "view_sdc_outside_source"
build = "python3 tests/faults/damage.py replace build/views/full.sdc 'set_propagated_clock [all_clocks]' 'source /opt/signoff/sdc.tcl; set_propagated_clock [all_clocks]'"
command = "make check-view-sdc"
says = "sources /opt/signoff/sdc.tcl, which is not one of the views"
needs = ["build/views/ibiza_prs.v", "build/views/ibiza_prs.spef"]
release = true

[[fault]]
name = "abstract_re_valid_setup_optimistic"
build = "python3 tests/faults/damage.py lib-arc build/views/ibiza_prs_full_FF.lib re_valid clk_hi setup_rising rise_constraint -10"
command = "make check-abstract-full-FF"
says = "at re_valid clk_hi setup_rising rise"
needs = ["build/views/ibiza_prs.v", "build/views/ibiza_prs.spef"]
release = true

[[fault]]
name = "lef_re_valid_on_m6"
build = "python3 tests/faults/damage.py lef-layer build/views/ibiza_prs.lef re_valid M6"
command = "make check-lef"
says = "re_valid on the north edge on M6"
needs = ["build/flow/results/asap7/ibiza_prs/base/6_final.def"]
release = true

[[fault]]
name = "clock_paths_stop_on_select"
build = "python3 tests/faults/damage.py replace constraints/full.sdc '\"direction == input\"' '\"direction == output\"'"
command = "make clock-paths"
says = "full: STA-1062"
needs = ["build/flow/results/asap7/ibiza_prs/base/6_final.odb"]
release = true
