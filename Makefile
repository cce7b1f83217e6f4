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
FLOOR_SCRIPTS := flow/config.mk flow/floorplan.tcl flow/pins.tcl flow/scan_swap.tcl flow/pdn.tcl flow/post_pdn.tcl
PLACE_SCRIPTS := flow/post_place.tcl flow/scan_stitch.tcl flow/spare_cells.tcl
CTS_SCRIPTS := flow/pre_cts.tcl flow/post_cts.tcl flow/clock_trunk.tcl flow/port_buffers.tcl
ROUTE_SCRIPTS := flow/pre_route.tcl flow/eco.tcl flow/port_buffers.tcl constraints/half.sdc constraints/shift.sdc

.PHONY: synth place cts route final clock-report clock-paths signoff early ci check-floorplan clean

# Stage inputs by content
# A stamp holds the hashes of a stage's inputs and is written again only when one of them changes, so that a file
# with a newer date and the same content redoes nothing. The second argument is the database that a change makes stale.
CONTENT_STAMP = mkdir -p $(dir $@) && sha256sum $(1) > $@.new && \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; rm -f $(2); fi

.PHONY: FORCE
FORCE:

# Synthesis
synth: $(NETLIST)

$(BUILD)/synth.stamp: FORCE
	@$(call CONTENT_STAMP,$(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl design.json,)

$(NETLIST): $(BUILD)/synth.stamp
	$(call SYNTHESIZE,$(SYNTH_DIR))
	python3 flow/unit_cells.py $(NETLIST) | tee $(SYNTH_DIR)/unit_cells.txt

# Hand the netlist and constraints to the layout flow
# A changed netlist or constraint file removes the databases that it makes stale, and an unchanged one is left as it
# is, so that the flow keeps its stages.
$(RESULTS)/1_2_yosys.v: $(NETLIST)
	mkdir -p $(RESULTS)
	cmp -s $< $@ || (cp $< $@ && rm -f $(RESULTS)/1_synth.odb)

$(RESULTS)/1_2_yosys.sdc: $(SYNTH_SDC)
	mkdir -p $(RESULTS)
	cmp -s $< $@ || (cp $< $@ && rm -f $(RESULTS)/1_synth.odb)

$(BUILD)/floorplan.stamp: FORCE
	@$(call CONTENT_STAMP,$(FLOOR_SCRIPTS),$(RESULTS)/2_1_floorplan.odb)

$(BUILD)/place.stamp: FORCE
	@$(call CONTENT_STAMP,$(PLACE_SCRIPTS),$(RESULTS)/3_3_place_gp.odb)

$(BUILD)/cts.stamp: FORCE
	@$(call CONTENT_STAMP,$(CTS_SCRIPTS),$(RESULTS)/4_1_cts.odb)

$(BUILD)/route.stamp: FORCE
	@$(call CONTENT_STAMP,$(ROUTE_SCRIPTS),$(RESULTS)/5_2_route.odb)

# Floorplan through global placement and detailed placement
place: $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc $(BUILD)/floorplan.stamp $(BUILD)/place.stamp
	$(LAYOUT) place
	$(STAGE_ENV) LAYOUT_STAGE=3_place $(LAYOUT_SCRIPT) flow/report_place.tcl | tee $(REPORTS)/place_timing.rpt

# Clock tree
# Each tree is measured in both functional modes at the slow corner. Routing goes on after a miss, which the
# report prints.
cts: place $(BUILD)/cts.stamp
	$(LAYOUT) cts
	-$(MAKE) clock-report CLOCK_STAGE=4_cts CLOCK_CORNERS=slow

# Global and detailed routing, the routed-design ECO, and fill
route: cts $(BUILD)/route.stamp
	$(LAYOUT) route

# Final database, DEF, GDS and reports
final: route
	$(LAYOUT) finish

# Clock tree figures
# Insertion, skew, the match of clk_hi and clk_lo, the stage budget and the shortest clk_core pulse, for each
# functional mode and corner, and the shortest pulse from scan_clk in the shift mode. The reports for integration
# are written to $(CLOCK_REPORTS).
CLOCK_STAGE ?= 6_final
CLOCK_CORNERS ?= slow typical fast
CLOCK_MODES := full half shift
CLOCK_REPORTS := $(BUILD)/clock
CLOCK_RUN ?= $(CLOCK_STAGE) of commit $(shell git rev-parse --short HEAD)
clock-report:
	mkdir -p $(CLOCK_REPORTS)
	for corner in $(CLOCK_CORNERS); do \
	  for mode in $(CLOCK_MODES); do \
	    $(STAGE_ENV) LAYOUT_STAGE=$(CLOCK_STAGE) CLOCK_MODE=$$mode CLOCK_CORNER=$$corner CLOCK_REPORTS=$(abspath $(CLOCK_REPORTS)) \
	      $(LAYOUT_SCRIPT) scripts/clock_report.tcl > $(CLOCK_REPORTS)/$$mode.$$corner.log 2>&1 || exit 1; \
	    grep '^Clock report' $(CLOCK_REPORTS)/$$mode.$$corner.log; \
	  done; \
	done
	python3 scripts/clock_distortion.py $(CLOCK_REPORTS) --corners $(CLOCK_CORNERS) > $(CLOCK_REPORTS)/distortion.rpt
	python3 scripts/clock_report.py $(CLOCK_REPORTS) --corners $(CLOCK_CORNERS) --run "$(CLOCK_RUN)"

# Clock tree figures in OpenSTA
# The final DEF is timed with the sign-off's parasitics of each corner, one target for each mode and corner, so
# that make -j runs them side by side. Only the pulse lines are judged here, since make clock-report judges the
# other clock targets, and the pulse lines of both timers are then compared. Run make clock-report first, because
# the comparison reads its tables.
CLOCK_STA_REPORTS := $(BUILD)/clock_sta
CLOCK_DEF ?= $(RESULTS)/6_final.def
CLOCK_SPEF_DIR ?= $(BUILD)/signoff_full/parasitics
SPEF_CORNER_slow := SS
SPEF_CORNER_typical := TT
SPEF_CORNER_fast := FF
CLOCK_STA = $(PIN) openroad -no_init -no_splash -threads $(THREADS) -exit
CLOCK_STA_RUNS := $(foreach corner,$(CLOCK_CORNERS),$(foreach mode,$(CLOCK_MODES),clock-sta-$(mode)-$(corner)))

.PHONY: clock-report-sta clock-pulse-timers $(CLOCK_STA_RUNS)
clock-report-sta:
	$(MAKE) -k $(CLOCK_STA_RUNS); runs=$$?; \
	python3 scripts/clock_distortion.py $(CLOCK_STA_REPORTS) --corners $(CLOCK_CORNERS) \
	  > $(CLOCK_STA_REPORTS)/distortion.rpt; distortion=$$?; \
	python3 scripts/clock_report.py $(CLOCK_STA_REPORTS) --corners $(CLOCK_CORNERS) --judge pulse \
	  --target clock-report-sta --run "$(CLOCK_RUN)"; pulse=$$?; \
	$(MAKE) clock-pulse-timers; both=$$?; \
	[ $$runs -eq 0 ] && [ $$distortion -eq 0 ] && [ $$pulse -eq 0 ] && [ $$both -eq 0 ]

# Time one mode and corner
# The tables of the run are removed first, so that a run that stops leaves none behind for the reports.
$(CLOCK_STA_RUNS): clock-sta-%:
	@mode=$(word 1,$(subst -, ,$*)); corner=$(word 2,$(subst -, ,$*)); \
	  spef=$(abspath $(CLOCK_SPEF_DIR))/$(SPEF_CORNER_$(word 2,$(subst -, ,$*))).spef; \
	  mkdir -p $(CLOCK_STA_REPORTS); rm -f $(CLOCK_STA_REPORTS)/*.$$mode.$$corner.*; \
	  test -s $$spef || { echo "FAIL  clock-sta/$$mode/$$corner: no parasitics in $$spef"; exit 1; }; \
	  CLOCK_TIMER=sta CLOCK_MODE=$$mode CLOCK_CORNER=$$corner LAYOUT_STAGE=$(CLOCK_STAGE) \
	    CLOCK_DEF=$(abspath $(CLOCK_DEF)) CLOCK_SPEF=$$spef CLOCK_REPORTS=$(abspath $(CLOCK_STA_REPORTS)) \
	    PLATFORM_DIR=$(PLATFORM_DIR) $(CLOCK_STA) scripts/clock_report.tcl > $(CLOCK_STA_REPORTS)/$$mode.$$corner.log 2>&1 \
	    || { echo "FAIL  clock-sta/$$mode/$$corner: see $(CLOCK_STA_REPORTS)/$$mode.$$corner.log"; exit 1; }; \
	  grep '^Clock report' $(CLOCK_STA_REPORTS)/$$mode.$$corner.log

# The same in OpenSTA with the router's extraction
# The sign-off's extraction gives the trunk nets under the clock_trunk rule the default wire width, where the
# layout has the rule's width, so this run stands in for the pulse lines until that is mended. ASAP7 has one set
# of RC rules, so one SPEF serves every corner.
ROUTE_SPEF_DIR := $(BUILD)/spef_routes
.PHONY: clock-report-sta-routes
clock-report-sta-routes:
	mkdir -p $(ROUTE_SPEF_DIR)
	test -s $(RESULTS)/6_final.spef || { echo "FAIL  clock-report-sta-routes: no $(RESULTS)/6_final.spef"; exit 1; }
	for corner in SS TT FF; do ln -sfn $(abspath $(RESULTS))/6_final.spef $(ROUTE_SPEF_DIR)/$$corner.spef; done
	$(MAKE) clock-report-sta CLOCK_SPEF_DIR=$(ROUTE_SPEF_DIR) CLOCK_STA_REPORTS=$(BUILD)/clock_sta_routes

# Pulse lines of both timers side by side, from tables that are already written
clock-pulse-timers:
	python3 scripts/pulse_timers.py --router $(CLOCK_REPORTS) --sta $(CLOCK_STA_REPORTS) --corners $(CLOCK_CORNERS) \
	  --out $(CLOCK_STA_REPORTS)/pulse_timers.rpt --run "$(CLOCK_RUN)"

# Probe of a clock gate's cell: the late clock arrival at a sink with the gate's cell swapped in place on the routes
# The figures estimate a change that the layout would still have to build. Not part of make signoff.
PROBE_GATE ?= u_regs.u_core.u_status_gate.u_icg
PROBE_SINK ?= u_regs.u_core.status_held[33]$$_SDFF_PP0_/CLK
PROBE_CELLS ?= ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL ICGx5p33DC_ASAP7_75t_SL ICGx8DC_ASAP7_75t_SL
.PHONY: gate-size-probe
gate-size-probe:
	mkdir -p $(CLOCK_REPORTS)
	$(STAGE_ENV) PROBE_GATE='$(PROBE_GATE)' PROBE_SINK='$(PROBE_SINK)' PROBE_CELLS='$(PROBE_CELLS)' \
	  $(LAYOUT_SCRIPT) scripts/gate_size_probe.tcl > $(CLOCK_REPORTS)/gate_size_probe.log 2>&1; status=$$?; \
	  grep '^Gate probe' $(CLOCK_REPORTS)/gate_size_probe.log; \
	  if [ $$status -ne 0 ]; then tail -3 $(CLOCK_REPORTS)/gate_size_probe.log; exit 1; fi

# Clock paths of clk_core in each mode, from the source port through the switch
# A generated clock whose master cannot reach it (STA-1062) starts with no latency, so the warning fails the check.
.PHONY: clock-paths
clock-paths:
	mkdir -p $(CLOCK_REPORTS)
	status=0; for mode in full half shift; do \
	  $(STAGE_ENV) LAYOUT_STAGE=$(CLOCK_STAGE) CLOCK_MODE=$$mode CLOCK_REPORTS=$(abspath $(CLOCK_REPORTS)) \
	    $(LAYOUT_SCRIPT) scripts/clock_paths.tcl > $(CLOCK_REPORTS)/paths.$$mode.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL)' $(CLOCK_REPORTS)/paths.$$mode.log | sort -u; \
	  if grep -q STA-1062 $(CLOCK_REPORTS)/paths.$$mode.log; then echo "FAIL  $$mode: STA-1062"; status=1; fi; \
	done; exit $$status

# Worst slack of each port group in each mode, setup at SS beside hold at FF
# A group whose hold slack at FF is large carries delay that no hold check needs, at the cost of its setup.
PORT_REPORTS := $(BUILD)/ports
PORT_RUN ?= $(CLOCK_STAGE) of commit $(shell git rev-parse --short HEAD)
.PHONY: port-slack
port-slack:
	mkdir -p $(PORT_REPORTS)
	for mode in full half shift; do \
	  for corner in slow fast; do \
	    $(STAGE_ENV) LAYOUT_STAGE=$(CLOCK_STAGE) PORT_MODE=$$mode PORT_CORNER=$$corner \
	      PORT_CSV=$(abspath $(PORT_REPORTS))/$$mode.$$corner.csv \
	      $(LAYOUT_SCRIPT) scripts/port_slack.tcl > $(PORT_REPORTS)/$$mode.$$corner.log 2>&1 || exit 1; \
	  done; \
	done
	python3 scripts/port_slack.py $(PORT_REPORTS) --run "$(PORT_RUN)" --csv $(PORT_REPORTS)/port_slack.csv

# Sign-off on the final layout
# The views are written first, since the sign-off compares the committed views with them. The project's own
# checks run even when the views or the command fail, and any failure fails the target. The checks of the placed
# design run again here, so that the build holds the placed DEF and netlist in which a release run of the
# sign-off plants its faults.
signoff: final
	$(MAKE) view-files; views=$$?; \
	signoff run $(SIGNOFF) --out $(BUILD)/signoff_full; status=$$?; \
	scripts/run_checks.sh clock-report clock-report-sta clock-report-sta-routes clock-paths gatesim scan-shift-final xcheck slvt-share utilization ir-drop \
	  check-views check-floorplan scan-shift equivalence && [ $$views -eq 0 ] && exit $$status

# Threshold-voltage share and utilization of the final layout
FINAL_DEF ?= $(RESULTS)/6_final.def
.PHONY: slvt-share utilization
slvt-share:
	python3 scripts/slvt_share.py $(FINAL_DEF)

utilization:
	python3 scripts/utilization.py $(FINAL_DEF)

# Hand-off views
# Each timing model is written in a session with one corner loaded, for each mode. The slow-corner session of each
# mode also writes the mode's constraints with the port budgets resolved. The clock insertion reports come from the
# clock report of the final layout at every corner, which writes them even where a clock target is missed. They
# carry no layout label, so that one layout always gives the same files. Run view-files alone to write the views
# of a layout that is already built.
VIEW_DIR := $(BUILD)/views
VIEW_MODES := full half shift
VIEW_CORNERS := SS TT FF

.PHONY: views view-files
views: final
	$(MAKE) view-files

view-files:
	mkdir -p $(VIEW_DIR)
	for mode in $(VIEW_MODES); do \
	  for corner in $(VIEW_CORNERS); do \
	    $(STAGE_ENV) VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_DIR=$(abspath $(VIEW_DIR)) \
	      VIEW_ALL=$$(test $$mode.$$corner = full.SS && echo 1 || echo 0) \
	      VIEW_SDC=$$(test $$corner = SS && echo 1 || echo 0) \
	      $(LAYOUT_SCRIPT) flow/write_views.tcl > $(VIEW_DIR)/$$mode.$$corner.log 2>&1 || exit 1; \
	    grep '^Views' $(VIEW_DIR)/$$mode.$$corner.log; \
	  done; \
	done
	cp $(RESULTS)/6_final.gds $(VIEW_DIR)/$(TOP).gds
	-$(MAKE) clock-report CLOCK_RUN=
	cp $(CLOCK_REPORTS)/insertion_full.rpt $(CLOCK_REPORTS)/insertion_half.rpt $(VIEW_DIR)/
	ls -l $(VIEW_DIR)

# Committed views
# The views that a top reads are kept in views/ and compared with the built ones by the sign-off. After a layout
# change, run make views copy-views and commit views/.
COMMITTED_VIEWS := $(TOP).lef $(foreach mode,$(VIEW_MODES),$(mode).sdc $(foreach corner,$(VIEW_CORNERS),$(TOP)_$(mode)_$(corner).lib)) \
	insertion_full.rpt insertion_half.rpt

.PHONY: copy-views
copy-views:
	mkdir -p views
	for view in $(COMMITTED_VIEWS); do test -s $(VIEW_DIR)/$$view || { echo "missing $(VIEW_DIR)/$$view"; exit 1; }; done
	for view in $(COMMITTED_VIEWS); do cp $(VIEW_DIR)/$$view views/$$view; done
	git status --short views

# Checks of the hand-off views
# The constraints are read in fresh timing sessions with the views and the kit's Liberty alone. Every port arc of
# each timing model is compared with flat timing of the views' netlist and SPEF, one target for each mode and
# corner, so that make -j runs them side by side. The abstract is compared with the final DEF and the floorplan.
# Every check runs, and any failure fails the target.
STA ?= $(PIN) sta -no_init -no_splash -exit
CHECK_VIEW_CORNERS ?= $(VIEW_CORNERS)
ABSTRACT_CHECKS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(CHECK_VIEW_CORNERS),check-abstract-$(mode)-$(corner)))

.PHONY: check-views check-view-sdc check-abstract check-lef $(ABSTRACT_CHECKS)
check-views:
	status=0; for check in check-view-sdc check-abstract check-lef; do $(MAKE) $$check || status=1; done; exit $$status

check-view-sdc:
	STA="$(STA)" PLATFORM_DIR=$(PLATFORM_DIR) scripts/check_view_sdc.sh $(abspath $(VIEW_DIR)) $(VIEW_MODES)

check-abstract:
	$(MAKE) -k $(ABSTRACT_CHECKS)

# Time the views flat and compare one model
# MODEL names another Liberty file in place of the written one, for example an edited copy.
$(ABSTRACT_CHECKS): check-abstract-%:
	@mode=$(word 1,$(subst -, ,$*)); corner=$(word 2,$(subst -, ,$*)); \
	  rm -f $(VIEW_DIR)/flat.$$mode.$$corner.csv; \
	  VIEW_DIR=$(abspath $(VIEW_DIR)) VIEW_MODE=$$mode VIEW_CORNER=$$corner PLATFORM_DIR=$(PLATFORM_DIR) \
	    FLAT_CSV=$(abspath $(VIEW_DIR))/flat.$$mode.$$corner.csv \
	    $(STA) scripts/flat_port_timing.tcl > $(VIEW_DIR)/flat.$$mode.$$corner.log 2>&1 \
	    || { echo "FAIL  abstract/$$mode/$$corner: flat timing stopped, see $(VIEW_DIR)/flat.$$mode.$$corner.log"; exit 1; }; \
	  python3 scripts/compare_abstract.py $(or $(MODEL),$(VIEW_DIR)/$(TOP)_$${mode}_$$corner.lib) \
	    $(VIEW_DIR)/flat.$$mode.$$corner.csv --label $$mode/$$corner

check-lef:
	python3 scripts/check_lef.py $(VIEW_DIR)/$(TOP).lef --def $(FINAL_DEF)

# Clock select arcs in the sign-off timer
# Logic values, slews and input arcs of the clock selects, and the root buffers' delays, with each mode's
# constraints and the sign-off's parasitics, as constrained and with the disabled select arcs taken away.
SIGNOFF_PARASITICS ?= $(BUILD)/signoff_full/parasitics
SELECT_CORNERS ?= SS
.PHONY: select-arcs
select-arcs:
	mkdir -p $(VIEW_DIR)
	for mode in $(VIEW_MODES); do \
	  for corner in $(SELECT_CORNERS); do \
	    SELECT_MODE=$$mode SELECT_CORNER=$$corner PLATFORM_DIR=$(PLATFORM_DIR) SELECT_DEF=$(FINAL_DEF) \
	      SELECT_SPEF=$(SIGNOFF_PARASITICS)/$$corner.spef \
	      $(PIN) openroad -no_init -no_splash -exit scripts/select_arcs.tcl > $(VIEW_DIR)/select_arcs.$$mode.$$corner.log 2>&1 \
	      || { echo "FAIL  select-arcs/$$mode/$$corner, see $(VIEW_DIR)/select_arcs.$$mode.$$corner.log"; exit 1; }; \
	    grep -c '^  ' $(VIEW_DIR)/select_arcs.$$mode.$$corner.log | sed "s|^|select-arcs/$$mode/$$corner: |;s|$$| lines|"; \
	  done; \
	done

# Layout picture of the final layout for the README, drawn by OpenROAD's viewer and reduced to 32 colours
LAYOUT_IMAGE ?= runs/route.png
.PHONY: image
image: final
	mkdir -p $(BUILD)/image
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(BUILD))/image LAYOUT_DEF=$(RESULTS)/6_final.def \
	  LAYOUT_IMAGE=$(abspath $(BUILD))/image/route.png LAYOUT_IMAGE_WIDTH=800 PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PIN) openroad -no_init -no_splash -exit flow/save_image.tcl > $(BUILD)/image/image.log 2>&1
	convert $(BUILD)/image/route.png -colors 32 $(LAYOUT_IMAGE)

# Constraints and taps on the placed design
early: place $(RESULTS)/3_place.def
	signoff run $(SIGNOFF) --early $(RESULTS)/3_place.def --out $(BUILD)/signoff_early

$(RESULTS)/3_place.def: $(RESULTS)/3_place.odb
	$(STAGE_ENV) LAYOUT_STAGE=3_place $(LAYOUT_SCRIPT) flow/write_def.tcl

# Floorplan and scan targets on the placed design
check-floorplan: place $(RESULTS)/3_place.def
	python3 scripts/check_floorplan.py --def $(RESULTS)/3_place.def --config flow/config.mk

# Continuous integration: the sources, then the flow through placement
ci:
	signoff run $(SIGNOFF) --only lock,design,bench --out $(BUILD)/signoff_ci
	$(MAKE) place early check-floorplan

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_WORK) $(BUILD)/floorplan.stamp $(BUILD)/place.stamp $(BUILD)/cts.stamp $(BUILD)/route.stamp

# Checks of the RTL and the placed netlist
# Each check builds in its own folder under CHECK_DIR. To see one fail, point CHECK_RTL at a changed copy of rtl/,
# or SCAN_NETLIST at a changed copy of the netlist.
include tools/sim.mk tools/eq.mk

# The equivalence checker refuses a path through a symbolic link, so the folder is named by its real path.
CHECK_DIR ?= $(shell mkdir -p $(BUILD) && cd $(BUILD) && pwd -P)/checks
CHECK_RTL ?= rtl
UNIT_SEEDS ?= 1
PLACED_NETLIST := $(CHECK_DIR)/place/$(TOP).v
SCAN_NETLIST ?= $(PLACED_NETLIST)
CLOCK_PORTS := $(shell python3 -c 'import json; print(" ".join(c["port"] for c in json.load(open("design.json"))["clocks"]))')
CELL_LIBS := $(foreach vt,LVT RVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_,AO_$(vt)_SS_nldm_211120.lib.gz \
	INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib \
	SIMPLE_$(vt)_SS_nldm_211120.lib.gz))
MACRO_LIBS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
MACRO_MODELS := $(foreach macro,$(MACROS),tb/models/$(macro).v)

.PHONY: unit xcheck scan-shift equivalence

# Unit testbenches and their comparisons with the reference model
unit:
	$(call UNIT_TESTS,$(CHECK_RTL),$(UNIT_SEEDS),$(CHECK_DIR)/unit)

# The whole block from the unknown state
xcheck:
	$(call XCHECK,$(CHECK_RTL),$(MACRO_MODELS),$(CHECK_DIR)/xcheck)

# The top-level bench on the RTL with the checks bound into the units
# The sign-off keeps its bench at the block's ports, so the bound checks run here and in the unit benches.
BENCH_CHECKS_DIR := $(CHECK_DIR)/bench_checks
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_TESTS := $(shell python3 -c 'import json, re; print(" ".join(re.search(r"\+test=(\S+)", p).group(1) \
	for p in json.load(open("design.json"))["bench"]["plusargs"]))')
BENCH_PERIOD := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

.PHONY: bench-checks
bench-checks:
	mkdir -p $(BENCH_CHECKS_DIR)
	printf '%s\n' $(patsubst rtl/%,$(CHECK_RTL)/%,$(RTL_FILES)) $(BENCH_FILES) tb/tb_unit_checks.sv tb/tb_held_pins.sv tb/tb_gate_test_enable.sv \
	  > $(BENCH_CHECKS_DIR)/files.f
	test -n "$(BENCH_TESTS)" || { echo "FAIL  bench-checks: no runs in design.json"; exit 1; }
	status=0; for run in $(BENCH_TESTS); do \
	  if $(call SIMULATE,$(BENCH_CHECKS_DIR)/files.f,tb_ibiza_prs,1,+test=$$run +period_ns=$(BENCH_PERIOD)) \
	      > $(BENCH_CHECKS_DIR)/$$run.log 2>&1 && test "$$(tail -1 $(BENCH_CHECKS_DIR)/$$run.log)" = "BENCH PASS"; then \
	    echo "PASS  bench-checks/$$run"; \
	  else \
	    echo "FAIL  bench-checks/$$run, see $(BENCH_CHECKS_DIR)/$$run.log"; grep -m 3 '^ERROR' $(BENCH_CHECKS_DIR)/$$run.log; \
	    status=1; \
	  fi; \
	done; exit $$status

# Netlist of the placed layout, the last netlist of continuous integration
$(PLACED_NETLIST): $(RESULTS)/3_place.odb
	$(call WRITE_NETLIST,$<,$@)

# Shift mode through every scan chain
scan-shift: $(SCAN_NETLIST)
	$(call SCAN_SHIFT,$(SCAN_NETLIST),$(CELL_LIBS),$(MACRO_MODELS),$(CHECK_DIR)/scan)

# Equivalence of the placed netlist with the RTL in functional mode
equivalence: $(SCAN_NETLIST)
	$(call EQUIVALENCE,$(SCAN_NETLIST),$(CELL_LIBS) $(MACRO_LIBS),scan_out,$(CHECK_DIR)/eq)

# The test command of continuous integration
# Every step runs, and the last line counts the steps that passed and failed.
.PHONY: test model-test signoff-sources

model-test:
	python3 -m pytest -q model/tests

signoff-sources:
	signoff run $(SIGNOFF) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff_sources

test:
	scripts/run_checks.sh model-test unit xcheck bench-checks signoff-sources place equivalence early check-floorplan

# The bench's main runs on the final netlist in the project's simulator
FINAL_NETLIST := $(CHECK_DIR)/final/$(TOP).v
GATE_TESTS ?= workload half axi limits

.PHONY: gatesim

$(FINAL_NETLIST): $(RESULTS)/6_final.odb
	$(call WRITE_NETLIST,$<,$@)

gatesim: $(FINAL_NETLIST)
	$(call GATE_SIM,$(FINAL_NETLIST),$(CELL_LIBS),$(MACRO_MODELS),$(GATE_TESTS),$(CHECK_DIR)/gatesim)

# Shift mode through every scan chain of the final netlist
.PHONY: scan-shift-final
scan-shift-final: $(FINAL_NETLIST)
	$(call SCAN_SHIFT,$(FINAL_NETLIST),$(CELL_LIBS),$(MACRO_MODELS),$(CHECK_DIR)/scan_final)

# Static IR drop of the final layout at the specification's macro powers
# It stands in for the sign-off's power and IR checks, which need the gate simulation of the routed netlist.
# The logic's activity comes from a dump of the workload on the final netlist.
IR_DIR := $(BUILD)/ir
WORKLOAD_DUMP := $(IR_DIR)/workload.vcd
.PHONY: ir-drop ir-analysis

$(WORKLOAD_DUMP): $(FINAL_NETLIST)
	mkdir -p $(IR_DIR)
	rm -f $@ $@.part
	$(call GATE_SIM_DUMP,$(FINAL_NETLIST),$(CELL_LIBS),$(MACRO_MODELS),workload,$(CHECK_DIR)/dump,$(abspath $@).part)
	mv $@.part $@

ir-drop: final $(WORKLOAD_DUMP)
	$(MAKE) ir-analysis

# The drop of a layout and a dump that are already built, with no dependency on the flow's stages
ir-analysis:
	mkdir -p $(IR_DIR)
	$(STAGE_ENV) LAYOUT_STAGE=6_final IR_DIR=$(abspath $(IR_DIR)) IR_VCD=$(abspath $(WORKLOAD_DUMP)) \
	  $(LAYOUT_SCRIPT) scripts/ir_drop.tcl \
	  > $(IR_DIR)/ir_drop.log 2>&1; status=$$?; grep -E '^(PASS|FAIL)|^IR drop|^Total power' $(IR_DIR)/ir_drop.log; exit $$status

# Share of cycles in which each SRAM is enabled, over the workload run on the RTL
# The probe is bound into the SRAM wrappers and the top, and prints its counts when the run ends. The counts cover
# the whole run, the window of the sign-off's power figures.
MACRO_ACTIVITY_DIR := $(CHECK_DIR)/macro_activity
MACRO_INSTANCES ?= 8
.PHONY: macro-activity
macro-activity:
	mkdir -p $(MACRO_ACTIVITY_DIR)
	printf '%s\n' $(RTL_FILES) $(BENCH_FILES) tb/tb_macro_activity.sv > $(MACRO_ACTIVITY_DIR)/files.f
	$(call SIMULATE,$(MACRO_ACTIVITY_DIR)/files.f,tb_ibiza_prs,1,+test=workload +period_ns=$(BENCH_PERIOD)) \
	  > $(MACRO_ACTIVITY_DIR)/workload.log 2>&1 || { echo "FAIL  macro-activity: see $(MACRO_ACTIVITY_DIR)/workload.log"; exit 1; }
	grep -q '^BENCH PASS$$' $(MACRO_ACTIVITY_DIR)/workload.log || { echo "FAIL  macro-activity: no BENCH PASS"; exit 1; }
	grep -E '^(MACRO ACTIVITY|CORE CYCLES) ' $(MACRO_ACTIVITY_DIR)/workload.log > $(MACRO_ACTIVITY_DIR)/counts.txt || true
	python3 scripts/macro_activity.py $(MACRO_ACTIVITY_DIR)/counts.txt --macros $(MACRO_INSTANCES) | tee $(MACRO_ACTIVITY_DIR)/counts.rpt

# Power breakdown of a routed layout at TT on the sign-off's workload activity
# POWER_RUN is a sign-off output folder, for example a release's record. Its macro Liberty is used because it
# gives the SRAM read arc as combinational, so the timer keeps the workload's activity on the read data pins.
POWER_RUN ?= $(BUILD)/signoff_full
POWER_DB ?= $(POWER_RUN)/layout/final.odb
POWER_SPEF ?= $(POWER_RUN)/parasitics/TT.spef
POWER_ACTIVITY ?= $(POWER_RUN)/activity/activity.tcl
POWER_SIGNOFF ?= $(POWER_RUN)/report.json
POWER_MACRO_LIBS ?= $(POWER_RUN)/power/macro0.lib $(POWER_RUN)/power/macro1.lib
POWER_CELL_LIBS := $(foreach vt,RVT LVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_,AO_$(vt)_TT_nldm_211120.lib.gz \
	INVBUF_$(vt)_TT_nldm_220122.lib.gz OA_$(vt)_TT_nldm_211120.lib.gz SEQ_$(vt)_TT_nldm_220123.lib \
	SIMPLE_$(vt)_TT_nldm_211120.lib.gz))
POWER_DIR ?= $(BUILD)/power
POWER_LABEL ?= $(POWER_RUN)
.PHONY: power-report
power-report:
	mkdir -p $(POWER_DIR)
	rm -f $(POWER_DIR)/*.tsv $(POWER_DIR)/pins.txt
	POWER_OUT=$(abspath $(POWER_DIR)) POWER_DB=$(abspath $(POWER_DB)) POWER_SPEF=$(abspath $(POWER_SPEF)) \
	  POWER_ACTIVITY=$(abspath $(POWER_ACTIVITY)) POWER_LIBS="$(POWER_CELL_LIBS)" \
	  POWER_MACRO_LIBS="$(abspath $(POWER_MACRO_LIBS))" POWER_DRIVER=BUFx2_ASAP7_75t_R POWER_LOAD_FF=5 \
	  POWER_CLOCK_PORTS="$(CLOCK_PORTS)" \
	  $(PIN) openroad -no_init -no_splash -threads $(THREADS) -exit scripts/power_report.tcl > $(POWER_DIR)/power.log 2>&1 \
	  || { grep -v STA-1212 $(POWER_DIR)/power.log | tail -5; echo "FAIL  power-report: see $(POWER_DIR)/power.log"; exit 1; }
	python3 scripts/power_report.py $(POWER_DIR) --signoff $(POWER_SIGNOFF) --limits signoff/ibiza_prs.limits.toml \
	  --run "$(POWER_LABEL)" > $(POWER_DIR)/power.rpt; status=$$?; cat $(POWER_DIR)/power.rpt; exit $$status
