# ============================================================================
# eco.mk : next stepping as an ECO on the routed base
# ============================================================================

ECO_CONFIG  := signoff/frag_reasm_eco.toml
ECO_SOURCE  := $(LAYOUT_ROOT)/eco
ECO_RESULTS := $(LAYOUT_WORK)/results/sky130hd/frag_reasm/eco
ECO_REPORTS := $(LAYOUT_WORK)/reports/sky130hd/frag_reasm/eco
ECO_SDC     := $(LAYOUT_ROOT)/constraints/func.sdc $(LAYOUT_ROOT)/constraints/eco/ports.sdc
ECO_EQ_DIR  ?= $(EQ_DIR)/eco

# The stock flow's final report and GDS merge run on the ECO's database as
# a flow variant of their own.
ECO_MAKE = $(LAYOUT_MAKE) FLOW_VARIANT=eco

.PHONY: eco eco-route-drc eco-route-check eco-early eco-touched eco-equivalence eco-layout-signoff \
        eco-net-check case-eco-nets

eco: $(ECO_RESULTS)/6_final.gds

# ----------------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------------
# Nets whose terminals, or whose cells, differ from the base's are checked on
# extracted parasitics: slew and capacitance at ss, hold at ff in func and
# shift. The base's terminals are listed once, for any ECO database.
ECO_NET_SCRIPT := $(LAYOUT_ROOT)/scripts/check_eco_nets.tcl
ECO_BASE_TERMS := $(LAYOUT_WORK)/results/sky130hd/frag_reasm/eco_base_terms.txt
ECO_NET_ODB    ?= $(ECO_RESULTS)/6_final.odb
ECO_NET_DIR    ?= $(CHECK_DIR)/eco_nets

$(ECO_BASE_TERMS): $(LAYOUT_RESULTS)/6_final.gds $(ECO_NET_SCRIPT)
	CHECK_STEP=terms CHECK_ODB=$(LAYOUT_RESULTS)/6_final.odb CHECK_TERMS=$@ \
	timeout $(CHECK_TIMEOUT) $(OPENROAD_EXE) -exit -no_init -no_splash $(ECO_NET_SCRIPT)

# Check of database $(1), logged in $(2), which leaves status at 0 only for
# an exit status of 0 with a pass line.
eco_net_check = status=0; \
    CHECK_STEP=nets CHECK_ODB=$(1) CHECK_TERMS=$(ECO_BASE_TERMS) CHECK_WORK=$(dir $(2)) \
    CHECK_LIBS_SLOW="$(VIEW_LIB_ss) $(VIEW_SRAM_LIB)" CHECK_LIBS_FAST="$(VIEW_LIB_ff) $(VIEW_SRAM_LIB)" \
    CHECK_RC_MAX=$(VIEW_RULES_ss) CHECK_RC_MIN=$(VIEW_RULES_ff) CHECK_SDC_FUNC="$(ECO_SDC)" \
    CHECK_SDC_SHIFT="$(LAYOUT_ROOT)/constraints/shift.sdc $(LAYOUT_ROOT)/constraints/eco/ports.sdc" \
    timeout $(CHECK_TIMEOUT) $(OPENROAD_EXE) -exit -no_init -no_splash -threads $(LAYOUT_THREADS) \
        $(ECO_NET_SCRIPT) > $(2) 2>&1 || status=$$?; \
    grep -E '^(eco_nets:|miss|worst|pass|FAIL)' $(2) || true; \
    if [ $$status -ne 0 ] || ! grep -q '^pass  eco_nets' $(2); then \
        echo "FAIL  eco_nets: exit status $$status, see $(2)"; status=1; \
    fi

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# The layout session reads the functional constraints with the new port
# budgets through flow/layout.sdc, as the base did.
$(ECO_RESULTS)/eco_block.sdc: $(ECO_SDC)
	@mkdir -p $(dir $@)
	cat $^ > $@

# The stage ends with the check of the nets that it changed. A database that
# fails it is kept aside as 6_1_fill.failed.odb, so that the next make
# starts the stage again, unless signoff/pending lists the misses under
# eco_nets, as CI does for the other open items.
$(ECO_RESULTS)/6_1_fill.odb: $(LAYOUT_RESULTS)/6_final.gds $(ECO_RESULTS)/eco_block.sdc \
                             $(ECO_SOURCE)/eco.tcl $(LAYOUT_COMMON) $(LAYOUT_ROUTE) \
                             $(ECO_BASE_TERMS) $(ECO_NET_SCRIPT)
	$(ECO_MAKE) BLOCK_SDC=$(ECO_RESULTS)/eco_block.sdc \
	    ECO_BASE_ODB=$(LAYOUT_RESULTS)/6_final.odb \
	    ECO_RC_MAX=$(VIEW_RULES_ss) ECO_RC_MIN=$(VIEW_RULES_ff) \
	    RUN_SCRIPT=$(ECO_SOURCE)/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
	@mkdir -p $(ECO_REPORTS)
	@$(call eco_net_check,$@,$(ECO_REPORTS)/eco_nets.log); \
	if [ $$status -ne 0 ]; then \
	    if grep -q '^eco_nets ' $(LAYOUT_ROOT)/signoff/pending; then \
	        echo "open  eco_nets: the misses above are listed in signoff/pending"; \
	    else \
	        mv $@ $(ECO_RESULTS)/6_1_fill.failed.odb; exit 1; \
	    fi; \
	fi

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_MAKE) do-6_report
	$(ECO_MAKE) do-gds

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# The router writes one 'violation type' line for each violation it leaves.
ECO_DRC := $(ECO_REPORTS)/5_route_drc.rpt

eco-route-drc: $(ECO_RESULTS)/6_final.gds
	@test -f $(ECO_DRC) || { echo "eco-route-drc: $(ECO_DRC) is missing"; exit 1; }
	@count=$$(grep -c '^violation type' $(ECO_DRC) || true); \
	echo "eco-route-drc: $$count violations in $(ECO_DRC)"; test "$$count" -eq 0

eco-route-check: $(ECO_RESULTS)/6_final.gds
	CHECK_DEF=$(ECO_RESULTS)/6_final.def CHECK_LEFS="$(LAYOUT_LEFS)" \
	$(OPENROAD) -no_init -no_splash -exit scripts/check_routed.tcl

eco-early: $(ECO_RESULTS)/6_final.gds
	$(SIGNOFF) run $(ECO_CONFIG) --early $(ECO_RESULTS)/6_final.def --out build/signoff/eco-early

ECO_TOUCHED_LIB   := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
ECO_TOUCHED_LIMIT ?= 3.0

eco-touched: $(ECO_RESULTS)/6_final.gds
	$(PYTHON) scripts/eco_touched.py --base $(LAYOUT_RESULTS)/6_final.def --eco $(ECO_RESULTS)/6_final.def \
	    --liberty $(ECO_TOUCHED_LIB) --physical $(VIEW_PHYSICAL) --limit-pct $(ECO_TOUCHED_LIMIT)

eco-equivalence: $(ECO_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory equivalence FLOW_NETLIST=$(ECO_RESULTS)/6_final.v EQ_DIR=$(ECO_EQ_DIR)

eco-layout-signoff: $(ECO_RESULTS)/6_final.gds
	$(SIGNOFF) run $(ECO_CONFIG) --only $(LAYOUT_GROUPS) --out build/signoff/eco-layout

eco-net-check: $(ECO_BASE_TERMS)
	@mkdir -p $(ECO_NET_DIR)
	@$(call eco_net_check,$(ECO_NET_ODB),$(ECO_NET_DIR)/eco_nets.log); exit $$status

# ----------------------------------------------------------------------------
# Case: changed nets of ECO E30
# ----------------------------------------------------------------------------
# The ECO script of commit a3c9f27 (run E30) moves the port buffers of the
# east outputs north and leaves the hold buffers that fed them by the port
# registers. Its database must fail the check of changed nets on slew and on
# capacitance. ECO_CASE_ODB may name a copy of that database instead.
ECO_CASE_COMMIT := a3c9f27
ECO_CASE_DIR    ?= build/cases/eco_nets
ECO_CASE_ODB    ?= $(abspath $(ECO_CASE_DIR))/flow/results/sky130hd/frag_reasm/eco/6_1_fill.odb

$(ECO_CASE_DIR)/eco.tcl:
	@mkdir -p $(dir $@)
	git -C $(LAYOUT_ROOT) show $(ECO_CASE_COMMIT):eco/eco.tcl > $@

$(abspath $(ECO_CASE_DIR))/flow/results/sky130hd/frag_reasm/eco/6_1_fill.odb: | $(ECO_CASE_DIR)/eco.tcl \
        $(ECO_RESULTS)/eco_block.sdc
	$(ECO_MAKE) WORK_HOME=$(abspath $(ECO_CASE_DIR))/flow BLOCK_SDC=$(ECO_RESULTS)/eco_block.sdc \
	    ECO_BASE_ODB=$(LAYOUT_RESULTS)/6_final.odb \
	    ECO_RC_MAX=$(VIEW_RULES_ss) ECO_RC_MIN=$(VIEW_RULES_ff) \
	    RUN_SCRIPT=$(abspath $(ECO_CASE_DIR))/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run

case-eco-nets: $(ECO_BASE_TERMS) | $(ECO_CASE_ODB)
	@mkdir -p $(ECO_CASE_DIR)
	@$(call eco_net_check,$(ECO_CASE_ODB),$(ECO_CASE_DIR)/eco_nets.log); \
	slew=$$(grep -c '^miss  slew' $(ECO_CASE_DIR)/eco_nets.log || true); \
	load=$$(grep -c '^miss  capacitance' $(ECO_CASE_DIR)/eco_nets.log || true); \
	if [ $$status -eq 0 ] || [ $$slew -eq 0 ] || [ $$load -eq 0 ]; then \
	    echo "FAIL  case-eco-nets: the check gave status $$status with $$slew slew and $$load capacitance misses"; exit 1; \
	fi; \
	echo "pass  case-eco-nets: the check fails E30 with $$slew slew and $$load capacitance misses"
