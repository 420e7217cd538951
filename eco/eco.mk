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

.PHONY: eco eco-route-drc eco-route-check eco-early eco-touched eco-equivalence eco-layout-signoff

eco: $(ECO_RESULTS)/6_final.gds

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# The layout session reads the functional constraints with the new port
# budgets through flow/layout.sdc, as the base did.
$(ECO_RESULTS)/eco_block.sdc: $(ECO_SDC)
	@mkdir -p $(dir $@)
	cat $^ > $@

$(ECO_RESULTS)/6_1_fill.odb: $(LAYOUT_RESULTS)/6_final.gds $(ECO_RESULTS)/eco_block.sdc \
                             $(ECO_SOURCE)/eco.tcl $(LAYOUT_COMMON) $(LAYOUT_ROUTE)
	$(ECO_MAKE) BLOCK_SDC=$(ECO_RESULTS)/eco_block.sdc \
	    ECO_BASE_ODB=$(LAYOUT_RESULTS)/6_final.odb \
	    ECO_RC_MAX=$(VIEW_RULES_ss) ECO_RC_MIN=$(VIEW_RULES_ff) \
	    RUN_SCRIPT=$(ECO_SOURCE)/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run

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
