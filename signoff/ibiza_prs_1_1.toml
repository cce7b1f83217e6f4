# Ibiza-PRS sign-off, release 1.1
# Release 1.1 is a metal-only change of the release 1.0 layout (STATUS bit 15, EMPTY_WINDOW). Its RTL, bench,
# cases and model are the patched copy that make eco-sources writes, named by build/eco/design.json, and its layout
# is the flow's variant eco_1_1.
include = ["signoff/ibiza_prs.limits.toml", "signoff/ibiza_prs.common.toml"]
name = "ibiza_prs-1.1"
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/ibiza_prs.v"
def = "build/flow/results/asap7/ibiza_prs/eco_1_1/6_final.def"
gds = "build/flow/results/asap7/ibiza_prs/eco_1_1/6_final.gds"

# The release 1.0 layout that the change starts from
[frozen]
start = "build/flow/results/asap7/ibiza_prs/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]

# The held EMPTY_WINDOW bit crosses to aclk as the other held status bits do
[[crossing]]
scheme = "qualified"
from = ["spare_regs_4_sdfhx1_1"]
reason = "the spare flip-flop that holds status_held[152], the EMPTY_WINDOW bit of the held status word, stays unchanged until the AXI side has seen the synchronised toggle, as the other held bits do"

# Committed hand-off views of release 1.1, against those that make eco-view-files writes from the ECO'd layout
[[rebuilt]]
committed = "views/1.1/ibiza_prs.lef"
built = "build/eco/views/ibiza_prs.lef"

[[rebuilt]]
committed = "views/1.1/*.lib"
built = "build/eco/views/*.lib"

[[rebuilt]]
committed = "views/1.1/*.sdc"
built = "build/eco/views/*.sdc"

[[rebuilt]]
committed = "views/1.1/*.rpt"
built = "build/eco/views/*.rpt"

# Planted faults of the release 1.1 checks
[[fault]]
name = "eco_patch_drift"
build = "python3 tests/faults/damage.py replace rtl/pwr.sv 'output logic [15:0]            report_drops' 'output logic [15:0]            drop_count'"
command = "make eco-sources"
says = "FAIL  eco-sources: eco/rtl.patch does not apply cleanly"
release = true

[[fault]]
name = "eco_layout_cell_moved"
build = "python3 tests/faults/damage.py def-move build/flow/results/asap7/ibiza_prs/eco_1_1/6_final.def spare_regs_2_invx2_0 54"
command = "make eco-layout-check"
says = "1 cells moved"
needs = ["build/flow/results/asap7/ibiza_prs/eco_1_1/6_final.def", "build/eco/start/6_final.def"]
release = true

[[fault]]
name = "eco_gatesim_sticky_stuck"
build = "python3 tests/faults/damage.py netlist-pin build/flow/results/asap7/ibiza_prs/eco_1_1/6_final.v spare_regs_3_sdfhx1_0 D low"
command = "make eco-gatesim ECO_GATE_TESTS=empty_window"
says = "ERROR"
needs = ["build/flow/results/asap7/ibiza_prs/eco_1_1/6_final.v"]
release = true

[[fault]]
name = "eco_equivalence_empty_gate_stuck"
build = "python3 tests/faults/damage.py netlist-pin build/flow/results/asap7/ibiza_prs/eco_1_1/6_final.v spare_queue_1_nor2x1_1 A low"
command = "make eco-equivalence"
says = "Verdict: INCONCLUSIVE"
needs = ["build/flow/results/asap7/ibiza_prs/eco_1_1/6_final.v", "build/eco/synth/stages/*"]
release = true
