# ============================================================================
# tools.mk : tool command lines and the recipes that run them
# ============================================================================

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------
GATESYN      ?= gatesyn
LAYPNR       ?= laypnr
POPPY        ?= poppy
EQCHECK      ?= eqcheck
PYTHON       ?= python3

# OpenROAD-flow-scripts runs on the router's executable.
export OPENROAD_EXE ?= $(shell command -v $(LAYPNR))

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
THREADS      ?= 8
CONTEXTS     ?= 50
KIT_DIR      ?= build/kit
SYNTH_DIR    ?= build/synth
EQ_DIR       ?= build/eqcheck
EQ_BUDGET    ?= 7200
FLOW_NETLIST ?= build/flow/results/sky130hd/frag_reasm/base/6_final.v

design_list   = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))$(1)))")
RTL_FILES    ?= $(call design_list,['files'])
BENCH_FILES  ?= $(call design_list,['bench']['files'])

SRAM_VIEWS    = $(KIT_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
                $(KIT_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lef

.PHONY: synth sim sim-netlist eqcheck eqcheck-synth FORCE

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH_NETLIST = $(SYNTH_DIR)/frag_reasm.v
SYNTH_PARAMS  = $(SYNTH_DIR)/parameters.txt

synth: $(SYNTH_NETLIST)

# Rewritten only when the value changes, so the netlist follows CONTEXTS.
$(SYNTH_PARAMS): FORCE
	mkdir -p $(SYNTH_DIR)
	echo "CONTEXTS=$(CONTEXTS)" | cmp -s - $@ || echo "CONTEXTS=$(CONTEXTS)" > $@

$(SYNTH_NETLIST): tools/synth.tcl constraints/func.sdc design.json $(RTL_FILES) $(SRAM_VIEWS) $(SYNTH_PARAMS)
	$(GATESYN) tools/synth.tcl out=$(SYNTH_DIR) contexts=$(CONTEXTS) threads=$(THREADS) \
	    sdc=constraints/func.sdc kit=$(KIT_DIR) $(RTL_FILES) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 40 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h 'FLOW-040' $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/frag_reasm.counts.txt

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
SIM_TOP      ?= frag_reasm_tb
SIM_SEED     ?= 1
SIM_ARGS     ?=
CELL_MODELS  ?= -DFUNCTIONAL -DUNIT_DELAY= -nospecify \
                $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
                $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
SRAM_MODEL   ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v

POPPY_SIM     = $(POPPY) sim --threads $(THREADS) --seed $(SIM_SEED) --top $(SIM_TOP) \
                $(CELL_MODELS) $(SRAM_MODEL)

sim:
	$(POPPY_SIM) $(RTL_FILES) $(BENCH_FILES) $(SIM_ARGS)

sim-netlist: $(SYNTH_NETLIST)
	$(POPPY_SIM) $(SYNTH_NETLIST) $(BENCH_FILES) $(SIM_ARGS)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
EQ_RUN        = $(PYTHON) tools/eqcheck_run.py --kit $(KIT_DIR) --contexts $(CONTEXTS) \
                --threads $(THREADS) --budget $(EQ_BUDGET) --gatesyn $(GATESYN) --eqcheck $(EQCHECK) \
                $(if $(wildcard $(SYNTH_DIR)/stages),--stages $(SYNTH_DIR)/stages)

# The flow's last netlist carries the stitched chains.
eqcheck: $(FLOW_NETLIST) $(SRAM_VIEWS)
	$(EQ_RUN) --scan --netlist $(FLOW_NETLIST) --work $(EQ_DIR)/flow $(RTL_FILES)

eqcheck-synth: $(SYNTH_NETLIST) $(SRAM_VIEWS)
	$(EQ_RUN) --netlist $(SYNTH_NETLIST) --work $(EQ_DIR)/synth $(RTL_FILES)
