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
TOOL_COMMANDS = $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK)

# OpenROAD-flow-scripts runs on the router's executable.
export OPENROAD_EXE ?= $(shell command -v $(LAYPNR))

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
THREADS      ?= 8
CONTEXTS     ?= 44
KIT_DIR      ?= build/kit
SYNTH_DIR    ?= build/synth
EQ_DIR       ?= build/eqcheck
EQ_BUDGET    ?= 7200
FLOW_NETLIST ?= build/flow/results/sky130hd/frag_reasm/base/6_final.v

# ----------------------------------------------------------------------------
# Clock tree options of the router
# ----------------------------------------------------------------------------
# The layout hook builds the whole tree, so the tree stage keeps it as it
# stands. With no skew limit given, timing repair leaves it as built too.
export CTS_ARGS = -keep_tree

# The tree script balances its branches on the router's estimate of the
# routed clock wires, with the vertical ones on met4.
export CLOCK_WIRE_ESTIMATE = set_global_route_estimate taut

# The clock stage tables price placement wires with the clock on met3, which
# the router does only with its estimate at the cells' centers.
export STAGES_WIRE_ESTIMATE = set_global_route_estimate centers

# ----------------------------------------------------------------------------
# Repair options of the router in the ECO
# ----------------------------------------------------------------------------
# The ECO's setup repair may size and buffer only: no rebuilt logic, no
# cell moves and no new placement, and none of the last steps that change
# the clock tree.
export ECO_REPAIR_ARGS = -skip_remap -skip_last_gasp -skip_cell_moves -skip_placing_again

design_list   = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))$(1)))")
RTL_FILES    ?= $(call design_list,['files'])
BENCH_FILES  ?= $(call design_list,['bench']['files'])

SRAM_VIEWS    = $(KIT_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
                $(KIT_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lef

.PHONY: synth sim sim-netlist equivalence eqcheck eqcheck-synth FORCE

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

POPPY_SIM     = $(POPPY) sim --threads $(THREADS) --build-threads $(THREADS) --seed $(SIM_SEED) --top $(SIM_TOP) \
                $(CELL_MODELS) $(SRAM_MODEL)

# A run passes when the simulator exits 0 and the last verdict of the
# testbench is BENCH PASS. $(1) names the log and $(2) holds the design.
define sim_run
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	$(POPPY_SIM) $(2) $(BENCH_FILES) $(SIM_ARGS) > $(CHECK_DIR)/$(1).log 2>&1 || status=$$?; \
	grep -E '^(FIGURE|run |BENCH|FATAL)' $(CHECK_DIR)/$(1).log || true; \
	verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $(CHECK_DIR)/$(1).log | tail -n 1 || true); \
	if [ $$status -ne 0 ] || [ "$$verdict" != "BENCH PASS" ] || grep -q '^BENCH FAIL' $(CHECK_DIR)/$(1).log; then \
	    echo "FAIL  $(1): the simulator exited $$status, last verdict '$$verdict', see $(CHECK_DIR)/$(1).log"; exit 1; \
	fi
endef

# RTL runs also bind the slot gate check, which finds the scoreboard's gates
# by name, so netlist runs leave it out.
SIM_RTL_CHECKS ?= tb/slot_gate_check.sv

sim:
	$(call sim_run,sim,$(RTL_FILES) $(SIM_RTL_CHECKS))

sim-netlist: $(SYNTH_NETLIST)
	$(call sim_run,sim_netlist,$(SYNTH_NETLIST))

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
EQ_RUN        = $(PYTHON) tools/eqcheck_run.py --kit $(KIT_DIR) --contexts $(CONTEXTS) \
                --threads $(THREADS) --budget $(EQ_BUDGET) --gatesyn $(GATESYN) --eqcheck $(EQCHECK) \
                $(if $(wildcard $(SYNTH_DIR)/stages),--stages $(SYNTH_DIR)/stages)

equivalence: eqcheck

# The lines of the checker that report a difference and a reader that the
# RTL lacks, for the equivalence cases
EQ_NOT_EQUAL  := \] Found difference
EQ_NEW_READER := control-hazard [^ ]+:q has a reader that the golden lacks

# The flow's last netlist carries the stitched chains.
eqcheck: $(FLOW_NETLIST) $(SRAM_VIEWS)
	$(EQ_RUN) --scan --cloned-gates --netlist $(FLOW_NETLIST) --work $(EQ_DIR)/flow $(RTL_FILES)

eqcheck-synth: $(SYNTH_NETLIST) $(SRAM_VIEWS)
	$(EQ_RUN) --netlist $(SYNTH_NETLIST) --work $(EQ_DIR)/synth $(RTL_FILES)

# ----------------------------------------------------------------------------
# Project checks
# ----------------------------------------------------------------------------
CHECK_DIR     ?= build/scripts
CHECK_TIMEOUT ?= 900

.PHONY: clock-check scan-check xcheck xcheck-rtl xcheck-netlist

# Clock tree, one corner a run. A routed layout needs the extracted
# parasitics of each corner: CLOCK_SPEF_DIR names the folder of the views,
# whose frag_reasm_ss.spef, _tt and _ff are read at the matching corner.
CLOCK_DEF         ?= $(LAYOUT_RESULTS)/4_cts.odb.def
CLOCK_SPEF_DIR    ?=
CLOCK_CORNERS     ?= slow typical fast
CLOCK_LIB_slow    := ss_100C_1v60
CLOCK_LIB_typical := tt_025C_1v80
CLOCK_LIB_fast    := ff_n40C_1v95
CLOCK_VIEW_slow    := ss
CLOCK_VIEW_typical := tt
CLOCK_VIEW_fast    := ff
clock_spef = $(if $(CLOCK_SPEF_DIR),$(CLOCK_SPEF_DIR)/frag_reasm_$(CLOCK_VIEW_$(1)).spef)

$(CHECK_DIR)/clock_%.log: FORCE
	@mkdir -p $(CHECK_DIR)
	CLOCK_CORNER=$* CLOCK_DEF=$(CLOCK_DEF) CLOCK_SPEF=$(call clock_spef,$*) CLOCK_SDC=constraints/func.sdc \
	CLOCK_LEFS="$(LAYOUT_LEFS)" \
	CLOCK_LIBS="$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(CLOCK_LIB_$*).lib \
	            $(abspath $(KIT_DIR))/$(LAYOUT_SRAM)_TT_1p8V_25C.lib" \
	timeout $(CHECK_TIMEOUT) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit \
	    scripts/clock_tree.tcl > $@ 2>&1 || true

clock-check: $(foreach corner,$(CLOCK_CORNERS),$(CHECK_DIR)/clock_$(corner).log)
	@printf '%-8s %9s %6s %5s %9s %9s %7s   %s\n' corner registers gates srams 'first ns' 'last ns' 'skew ns' result
	@status=0; \
	for log in $^; do \
	    grep -E '^(slow|typical|fast) ' $$log || { echo "FAIL  clock_tree: $$log holds no result"; status=1; }; \
	done; \
	grep -h '^clock_tree: ' $^ || true; \
	grep -h '^FAIL' $^ && status=1; \
	exit $$status

# Scan shift through the stitched chains
SCAN_NETLIST ?= $(FLOW_NETLIST)
SCAN_CHAINS  ?= $(dir $(SCAN_NETLIST))scan_chains.txt

scan-check:
	@mkdir -p $(CHECK_DIR)
	@test -r $(SCAN_NETLIST) -a -r $(SCAN_CHAINS) || \
	    { echo "FAIL  scan_shift: cannot read $(SCAN_NETLIST) or $(SCAN_CHAINS)"; exit 1; }
	@status=0; \
	timeout $(CHECK_TIMEOUT) $(POPPY) sim --threads $(THREADS) --top scan_shift_tb $(CELL_MODELS) $(SRAM_MODEL) \
	    $(SCAN_NETLIST) tb/scan_shift_tb.sv +chains=$(SCAN_CHAINS) > $(CHECK_DIR)/scan_shift.log 2>&1 || status=$$?; \
	grep -E '^(chain |FAIL|scan_shift:)' $(CHECK_DIR)/scan_shift.log || true; \
	if [ $$status -ne 0 ] || ! grep -q '^scan_shift: PASS' $(CHECK_DIR)/scan_shift.log; then \
	    echo "FAIL  scan_shift: the simulator exited $$status, see $(CHECK_DIR)/scan_shift.log"; exit 1; \
	fi

# Four-state run from all-X, where $(1) names the run and $(2) holds the design
XCHECK_RTL     ?= $(RTL_FILES)
XCHECK_NETLIST ?= $(SYNTH_NETLIST)

define xcheck_run
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	timeout $(CHECK_TIMEOUT) $(POPPY) sim --threads $(THREADS) --top reset_xcheck_tb $(CELL_MODELS) $(SRAM_MODEL) \
	    $(2) tb/reset_xcheck_tb.sv > $(CHECK_DIR)/xcheck_$(1).log 2>&1 || status=$$?; \
	grep -E '^(xcheck:|FAIL)' $(CHECK_DIR)/xcheck_$(1).log | sed 's/^/$(1): /' || true; \
	if [ $$status -ne 0 ] || ! grep -q '^xcheck: PASS' $(CHECK_DIR)/xcheck_$(1).log; then \
	    echo "FAIL  xcheck $(1): the simulator exited $$status, see $(CHECK_DIR)/xcheck_$(1).log"; exit 1; \
	fi
endef

xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl:
	$(call xcheck_run,rtl,$(XCHECK_RTL))

xcheck-netlist: $(XCHECK_NETLIST)
	$(call xcheck_run,netlist,$(XCHECK_NETLIST))
