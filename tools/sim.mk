# Simulator commands for the checks

SIM_EXE ?= poppy
CHECK_CPUS ?= 11-14
CHECK_PIN = taskset -c $(CHECK_CPUS)

# One run of the top $(2) from the file list $(1) with the seed $(3) and the plusargs $(4)
SIMULATE = $(CHECK_PIN) $(SIM_EXE) sim -f $(1) --top $(2) --seed $(3) --threads 2 --build-threads 4 \
	--timescale 1ns/1ps $(4)

# The same run as a template that the check scripts fill in
SIM_RUN = $(call SIMULATE,{files},{top},{seed},{plusargs})

# Unit testbenches on the RTL in the folder $(1), with the seeds $(2), in the folder $(3)
UNIT_TESTS = python3 scripts/unit_tests.py --sim "$(SIM_RUN)" --rtl $(1) --seeds "$(2)" --out $(3)

# The whole block from the unknown state: RTL in the folder $(1), macro models $(2), in the folder $(3)
XCHECK = mkdir -p $(3) && printf '%s\n' $(2) tb/models/asap7_cells.sv $(patsubst rtl/%,$(1)/%,$(RTL_FILES)) \
	tb/xcheck_tb.sv > $(3)/files.f && \
	{ $(call SIMULATE,$(3)/files.f,xcheck_tb,1,) > $(3)/sim.log 2>&1; status=$$?; cat $(3)/sim.log; \
	test $$status -eq 0 && grep -q '^xcheck_tb: 1 passed, 0 failed$$' $(3)/sim.log; }

# Shift through the chains of the netlist $(1), with the cell libraries $(2) and macro models $(3), in the folder $(4)
SCAN_SHIFT = python3 scripts/scan_shift.py --netlist $(1) --liberty $(2) --models $(3) --sim "$(SIM_RUN)" --out $(4) $(SCAN_ARGS)

# The top-level bench on the netlist $(1) with the cell libraries $(2), macro models $(3) and tests $(4), in the folder $(5)
GATE_SIM = python3 scripts/gatesim.py --netlist $(1) --liberty $(2) --models $(3) --tests $(4) --sim "$(SIM_RUN)" \
	--jobs 4 --out $(5)

# The same as GATE_SIM for one test, with a dump of every signal into $(6)
GATE_SIM_DUMP = python3 scripts/gatesim.py --netlist $(1) --liberty $(2) --models $(3) --tests $(4) \
	--sim "$(call SIMULATE,{files},{top},{seed},{plusargs} -vcd $(6))" --jobs 1 --out $(5)
