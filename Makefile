# Ibiza-PRS build

TOP := ibiza_prs
BUILD := build
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
MACROS := fakeram7_256x256 fakeram_256x128
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_SDC := constraints/full.sdc
SIGNOFF := signoff/ibiza_prs.toml

include tools/tools.mk

SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/$(TOP).v
FLOW_WORK := $(abspath $(BUILD)/flow)
RESULTS := $(FLOW_WORK)/results/asap7/$(TOP)/base
REPORTS := $(FLOW_WORK)/reports/asap7/$(TOP)/base

# Layout flow settings
# The platform sets DONT_USE_CELLS itself, so the project's list goes on the command line. Flip-flops stay
# LVT, plain ones as DFFHQN with a scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL \
	SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL
FLOW_ARGS = DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(FLOW_WORK) \
	SYNTH_NETLIST_FILES=$(abspath $(NETLIST)) DONT_USE_CELLS="$(DONT_USE)" \
	-o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc
STAGE_ENV = RESULTS_DIR=$(RESULTS) PLATFORM_DIR=$(PLATFORM_DIR)
FLOOR_SCRIPTS := flow/config.mk flow/floorplan.tcl flow/pins.tcl flow/scan_swap.tcl flow/pdn.tcl
PLACE_SCRIPTS := flow/scan_stitch.tcl

.PHONY: synth place route final signoff early ci check-floorplan clean

# Synthesis
synth: $(NETLIST)

$(NETLIST): $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl design.json
	$(call SYNTHESIZE,$(SYNTH_DIR))
	python3 flow/unit_cells.py $(NETLIST) | tee $(SYNTH_DIR)/unit_cells.txt

# Hand the netlist and constraints to the layout flow
# A newer netlist, constraint or floorplan script removes the databases that it invalidates.
$(RESULTS)/1_2_yosys.v: $(NETLIST)
	mkdir -p $(RESULTS)
	cp $< $@
	rm -f $(RESULTS)/1_synth.odb

$(RESULTS)/1_2_yosys.sdc: $(SYNTH_SDC)
	mkdir -p $(RESULTS)
	cp $< $@
	rm -f $(RESULTS)/1_synth.odb

$(BUILD)/floorplan.stamp: $(FLOOR_SCRIPTS)
	rm -f $(RESULTS)/2_1_floorplan.odb
	mkdir -p $(BUILD)
	touch $@

$(BUILD)/place.stamp: $(PLACE_SCRIPTS)
	rm -f $(RESULTS)/3_3_place_gp.odb
	mkdir -p $(BUILD)
	touch $@

# Floorplan through global placement and detailed placement
place: $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc $(BUILD)/floorplan.stamp $(BUILD)/place.stamp
	$(LAYOUT) place
	$(STAGE_ENV) LAYOUT_STAGE=3_place $(LAYOUT_SCRIPT) flow/report_place.tcl | tee $(REPORTS)/place_timing.rpt

# Clock tree and routing
route: place
	$(LAYOUT) route

# Fill, final database, GDS and reports
final: route
	$(LAYOUT) finish

# Sign-off on the final layout
signoff: final
	signoff run $(SIGNOFF)

# Constraints and taps on the placed design
early: place
	$(STAGE_ENV) LAYOUT_STAGE=3_place $(LAYOUT_SCRIPT) flow/write_def.tcl
	signoff run $(SIGNOFF) --early $(RESULTS)/3_place.def --out $(BUILD)/signoff_early

# Floorplan and scan targets on the placed design
check-floorplan: place
	python3 scripts/check_floorplan.py --def $(RESULTS)/3_place.def --config flow/config.mk

# Continuous integration: the sources, then the flow through placement
ci:
	signoff run $(SIGNOFF) --only lock,design,bench --out $(BUILD)/signoff_ci
	$(MAKE) place early check-floorplan

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_WORK) $(BUILD)/floorplan.stamp $(BUILD)/place.stamp
