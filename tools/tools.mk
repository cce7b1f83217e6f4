# Tool commands for the Makefile

SYNTH_EXE ?= gatesyn
LAYOUT_EXE ?= /usr/local/bin/laypnr
THREADS ?= 8
CPUS ?= 0-7
PIN = taskset -c $(CPUS)

# Synthesis of $(TOP) from $(RTL_FILES) into the folder $(1)
SYNTHESIZE = mkdir -p $(1) && env TMPDIR=/tmp PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_RESULTS=$(abspath $(1)) \
	SYNTH_TOP=$(TOP) SYNTH_SOURCES="$(abspath $(RTL_FILES))" SYNTH_SDC=$(abspath $(SYNTH_SDC)) \
	SYNTH_MACROS="$(MACROS)" SYNTH_THREADS=$(THREADS) \
	$(PIN) $(SYNTH_EXE) tools/synth.tcl > $(1)/synth.log 2>&1 || (tail -20 $(1)/synth.log; false)

# The layout flow, with the router's own executable in place of OpenROAD
# The clock set-up asks the router for equal clk_hi and clk_lo routes in a command of its own.
export MATCH_LENGTH_TCL := $(abspath tools/match_length.tcl)
LAYOUT = $(PIN) $(MAKE) -f $(FLOW_HOME)/Makefile OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(THREADS) $(FLOW_ARGS)

# A session of the router on a script
LAYOUT_SCRIPT = $(PIN) $(LAYOUT_EXE) -threads $(THREADS) -exit
