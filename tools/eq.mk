# Netlist export and equivalence commands for the checks

REF_EXE ?= gatesyn
EQ_EXE ?= eqcheck
EQ_THREADS ?= 4
EQ_BUDGET_S ?= 3600
comma := ,
empty :=
space := $(empty) $(empty)

# Verilog netlist of the layout database $(1) into $(2)
WRITE_NETLIST = mkdir -p $(dir $(2)) && NETLIST_DB=$(1) NETLIST_OUT=$(2) \
	$(CHECK_PIN) $(LAYOUT_EXE) -threads 2 -exit scripts/write_netlist.tcl > $(2).log 2>&1 || { tail -20 $(2).log; false; }

# Equivalence of the netlist $(1) with the RTL, with the libraries $(2), without the outputs $(3), in the folder $(4)
# The checker refuses a path through a symbolic link and inputs in its own folder, so it runs in the real folder
# with its inputs in in/. The hints are the synthesis stages of the netlist. The reference holds x where a case
# has no default and where a comb table is read past its end, so the job lets such an x take any value.
EQUIVALENCE = for source in $(RTL_FILES); do [ $$source -nt $(1) ] && echo "eqcheck: $$source is newer than the netlist"; done; \
	rm -rf $(4) && mkdir -p $(4)/in && \
	{ $(CHECK_PIN) $(REF_EXE) ref --top $(TOP) $(addprefix --lib ,$(2)) $(addprefix --remove-port ,$(3)) \
	--threads $(EQ_THREADS) -o $(4)/in/ref.v --findings $(4)/in/ref.findings $(RTL_FILES) > $(4)/ref.log 2>&1 \
	|| { tail -20 $(4)/ref.log; false; }; } && \
	python3 scripts/strip_ports.py $(1) $(4)/in/net.v $(addprefix --port ,$(3)) && \
	cp -r $(SYNTH_DIR)/stages $(4)/in/stages && \
	sed -e "s|@LIBERTY@|[$(subst $(space),$(comma)$(space),$(patsubst %,'%',$(2)))]|" \
	-e "s|@CLOCKS@|[$(subst $(space),$(comma)$(space),$(patsubst %,'%',$(CLOCK_PORTS)))]|" \
	-e "/^\#/d" -e "s|@TOP@|$(TOP)|" -e "s|@THREADS@|$(EQ_THREADS)|" -e "s|@BUDGET@|$(EQ_BUDGET_S)|" tools/eqcheck_job.yaml > $(4)/job.yaml && \
	cd "$$(realpath $(4))" && $(CHECK_PIN) $(EQ_EXE) --config job.yaml
