# Ibiza-PRS layout settings

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR := $(PROJECT_DIR)/flow

export DESIGN_NAME = ibiza_prs
export DESIGN_NICKNAME = ibiza_prs
export PLATFORM = asap7

# Netlist and constraints
# The synthesized netlist comes from the project's own synthesis step, so the flow never reads the RTL.
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/ibiza_prs.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/full.sdc
export CONSTRAINTS = $(SDC_FILE)

# Libraries
# LVT comes first, so flip-flops, taps and clock buffers are LVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Floorplan
export CORE_UTILIZATION_TARGET = 0.53
export CORE_ASPECT = 1.5
export CELL_AREA_GROWTH = 0.10

# Outline frozen at RTL freeze
# Derived from release 1.0's netlist by floorplan.tcl, which still reports the size that the netlist would give.
export DIE_AREA = 0 0 309.42 206.28
export CORE_AREA = 0 0 309.42 206.28
export MACRO_CHANNEL_MIN = 14
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# Power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/post_pdn.tcl

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_place.tcl

# Routing layers
# Clock nets above the leaves run on M6 and M7, whose resistance is the lowest below the grid's top.
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M6
export MAX_ROUTING_LAYER = M7

# Timing corners
# From placement on, repair sees the slow and the fast corner. The macros have a typical view only, so both corners
# read it.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export HOLD_SLACK_MARGIN = 10

# The flow's metric reports time the design again at every stage; the project's own reports follow the stages.
export SKIP_REPORT_METRICS = 1

# Clock tree
# The constraints are read again once the tree stands, because the port budgets follow its mean arrival, and
# timing is repaired only then.
export LAYOUT_SDC = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
# BUFx8 is left out: its small first stage makes it slower than BUFx6f at every load up to 46 fF, and as the leaves
# of the power unit's subtree (fan-out 43 to 49) it took 43 ps at SS where the IFFT's BUFx6f leaves took 37.
# BUFx4f is left out too: with the inverting switch the tree builder made 241 of its leaves BUFx4f, and the sinks
# behind them took the largest share of fall less rise (up to 9.9 ps at FF against 8.3 ps without them).
# BUFx24 stays the root alone. Below it, the tree builder used it on leaves of about 20 sinks and on padding
# stages, where it falls 2.6 to 2.8 ps slower than it rises at SS; five such stages gave the RE buffer's output
# registers a low phase of 399.9 ps (run 59). As BUFx12f the same stage was also 4 ps faster.
export CLOCK_BUFFERS = BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL
export CLOCK_MACRO_BUFFER = BUFx16f_ASAP7_75t_SL
# A macro's own clock gate drives the macro's clock pin alone. ICGx4 falls 2.9 ps faster than it rises into that
# load at SS, which put the IFFT store macros' high phase at 398.7 ps (run 58); ICGx8DC rises and falls alike.
export CLOCK_MACRO_GATE = ICGx8DC_ASAP7_75t_SL
export CTS_ARGS = -buf_list {$(CLOCK_BUFFERS)} -root_buf BUFx24_ASAP7_75t_SL -no_inverters -apply_ndr none \
	-max_skew 40 -max_slew 50
# A tree buffer of the smallest size that drives CLOCK_BRANCH_FANOUT or more buffers is made CLOCK_BRANCH_BUFFER once
# the tree stands. At SS such a BUFx6f took 35 to 44 ps, and the latest branch of run 86 ran through two of them to
# an insertion of 356.2 ps.
export CLOCK_BRANCH_BUFFER = BUFx12f_ASAP7_75t_SL
export CLOCK_BRANCH_FANOUT = 3

# Clock trunk
# flow/clock_trunk.tcl can replace the top of the tree with runs of repeaters, one buffer each span (um). The runs
# go to a hub at the centroid of the sinks and on to each group (taps), or straight from the switch to each group
# (runs). The tree builder then builds below the taps alone. The clock gates become taps of their own with GATES,
# groups left out of DIRECT hang behind one more buffer, and with taps the groups in SWITCH start at the switch.
# Either structure leaves the groups little common clock path, so the derate costs setup on paths between them.
# The tree builder's own tree is kept (none).
export CLOCK_TRUNK ?= none
export CLOCK_TRUNK_BUFFER = BUFx24_ASAP7_75t_SL
export CLOCK_TRUNK_SPAN ?= 140
export CLOCK_TRUNK_GATES ?= 1
export CLOCK_TRUNK_DIRECT ?= u_ifft.u_gate.u_icg re_buffer core
export CLOCK_TRUNK_SWITCH ?=

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_route.tcl

# Routed-design ECO
# Hold is repaired in all three modes on the extracted routes, as a step of its own after detailed routing.
export CONSTRAINTS_DIR = $(PROJECT_DIR)/constraints
# The layout flow unsets HOLD_SLACK_MARGIN in the detailed routing stage, so the ECO reads a copy.
export ECO_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/eco.tcl
