SYNTH_TOOL  := gatesyn
LAYOUT_TOOL := laypnr
LEC_TOOL    := eqcheck
THREADS     ?= 4

TOOL_VERSIONS := $(shell $(SYNTH_TOOL) --version 2>&1 | head -1; $(LAYOUT_TOOL) --version 2>&1 | head -1; $(LEC_TOOL) --version 2>&1 | head -1)

# $(call synthesize,level dir,top,file list,sdc,black boxes)
synthesize = env SYNTH_TOP=$(2) SYNTH_OUT=$(1) SYNTH_FILE_LIST=$(3) SYNTH_SDC=$(4) \
	SYNTH_BLACKBOXES="$(5)" SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS)" \
	SYNTH_DONT_USE="$(DONT_USE)" SYNTH_CLOCK_GATE=$(CLOCK_GATE) SYNTH_TIE_CELLS="$(TIE_CELLS)" \
	SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) SYNTH_THREADS=$(THREADS) \
	$(SYNTH_TOOL) tools/synth.tcl

LAYOUT_HOOKS := tools/layout_hooks.tcl

# $(call layout,script); the script reads its files from the environment of the rule
layout = LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(LAYOUT_TOOL) -no_init -no_splash -threads $(THREADS) -exit $(1)

# equivalence of the placed partition against its RTL
# the checker refuses paths through links and inputs in its own folder, so it runs in the
# real folder with its inputs one folder below
LEC_DIR = $(realpath $(BUILD))/$(1)/eqcheck
define equivalence
	rm -rf $(LEC_DIR)/in && mkdir -p $(LEC_DIR)/in
	$(SYNTH_TOOL) ref --top $(2) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
		$(foreach port,$(4),--remove-port $(port)) \
		--findings $(LEC_DIR)/in/ref.findings -o $(LEC_DIR)/in/ref.v $$(cat $(3))
	python3 tools/lec_netlist.py $(BUILD)/$(1)/3_place.v $(LEC_DIR)/in/net.v $(4)
	cp -r $(BUILD)/$(1)/stages $(LEC_DIR)/in/stages
	sed "s|@LIBERTY@|$(foreach lib,$(SYNTH_LIBS),'$(lib)',)|; s|,]|]|" tools/eqcheck_$(2).yaml > $(LEC_DIR)/job.yaml
	cd $(LEC_DIR) && $(LEC_TOOL) --config job.yaml
endef

# four-state simulation of the top from reset: $(call four_state,file list,top)
SIM_TOOL := poppy
four_state = $(SIM_TOOL) sim -f $(1) -DFUNCTIONAL --top $(2) --timescale 1ns/1ps

# the testbench on the RTL in four states: $(call bench_sim,file list,top,plusargs)
bench_sim = $(SIM_TOOL) sim -f $(1) -DFUNCTIONAL --top $(2) --timescale 1ns/1ps --threads $(THREADS) \
	--build-threads $(THREADS) $(3)

# gate-level run of a routed netlist from X, without the cells' timing: $(call gate_sim,file list,top,more)
gate_sim = $(SIM_TOOL) sim -f $(1) -DFUNCTIONAL -nospecify --top $(2) --timescale 1ns/1ps --threads $(THREADS) $(3)
