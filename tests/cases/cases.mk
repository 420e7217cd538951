# ============================================================================
# cases.mk : each project check run on its bad input
# ============================================================================

CASES_DIR   ?= build/cases
CASE_INPUTS  = $(PYTHON) tests/cases/bad_inputs.py

CASES := sim slot-gates xcheck signoff-runs layout-check layout-islands layout-keepouts route-check route-drc clock-check scan-check \
         eco-touched eco-spares views-abstract views-gds spare-cells equivalence equivalence-spares \
         equivalence-reader equivalence-capture-enable equivalence-gate-copy

# Cases that other makefiles bring, run when their target is defined
CASES_ELSEWHERE := eco-nets

.PHONY: cases $(CASES:%=case-%)

# A case passes when its check fails, exits nonzero and prints the line
# that names the fault. $(1) names the case, $(2) is that line as a
# pattern and $(3) runs the check.
define case_run
	@mkdir -p $(CASES_DIR)
	@status=0; \
	$(3) > $(CASES_DIR)/$(1).log 2>&1 || status=$$?; \
	line=$$(grep -m 1 -E -e '$(2)' $(CASES_DIR)/$(1).log || true); \
	if [ $$status -eq 0 ]; then \
	    echo "FAIL  case $(1): the check passed on its bad input, see $(CASES_DIR)/$(1).log"; exit 1; \
	elif [ -z "$$line" ]; then \
	    echo "FAIL  case $(1): the check exited $$status without a line like '$(2)', see $(CASES_DIR)/$(1).log"; exit 1; \
	fi; \
	echo "pass  case $(1): exit $$status, $$line"
endef

# The bad input of case $(1), made by bad_inputs.py with arguments $(2)
define case_input
	@mkdir -p $(CASES_DIR)/$(1)
	@$(CASE_INPUTS) $(2) > $(CASES_DIR)/$(1)/input.log 2>&1 || \
	    { cat $(CASES_DIR)/$(1)/input.log; echo "FAIL  case $(1): its bad input could not be made"; exit 1; }
endef

cases:
	@failed=""; \
	for name in $(CASES); do \
	    $(MAKE) --no-print-directory case-$$name || failed="$$failed $$name"; \
	done; \
	for name in $(CASES_ELSEWHERE); do \
	    if grep -q "^case-$$name:" $(MAKEFILE_LIST); then \
	        $(MAKE) --no-print-directory case-$$name || failed="$$failed $$name"; \
	    else \
	        echo "note  case $$name: no makefile defines case-$$name, not run"; \
	    fi; \
	done; \
	if [ -n "$$failed" ]; then echo "cases: these checks did not fail on their bad input:$$failed"; exit 1; fi; \
	echo "cases: every check failed on its bad input"

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------
# The framing counter counts every cycle of a held command, which the
# errors run catches.
SIM_CASE_RTL := $(CASES_DIR)/sim/admit.sv

case-sim:
	$(call case_input,sim,rtl --source rtl/admit.sv --out $(SIM_CASE_RTL) \
	    --old 'm2_framing_error && advance;' --new "m2_framing_error && 1'b1;")
	$(call case_run,sim,^FAIL  sim: the simulator exited [1-9],$(MAKE) --no-print-directory sim \
	    RTL_FILES="$(patsubst rtl/admit.sv,$(SIM_CASE_RTL),$(RTL_FILES))" SIM_ARGS=+test=errors \
	    CHECK_DIR=$(CASES_DIR)/sim)

# The compare gate of entry 23, slot 3 opens in every cycle, which changes
# no port but fails the slot gate check.
SLOT_GATES_CASE_RTL := $(CASES_DIR)/slot-gates/scoreboard.sv

case-slot-gates:
	$(call case_input,slot-gates,rtl --source rtl/scoreboard.sv --out $(SLOT_GATES_CASE_RTL) \
	    --old '(load_here || written_here || grant_here || release_here || reset)' \
	    --new "(load_here || written_here || grant_here || ((i == 23 && s == 3) ? 1'b1 : release_here) || reset)")
	$(call case_run,slot-gates,^BENCH FAIL edge [0-9]+: context 23 slot 3: compare gate open without,\
	    $(MAKE) --no-print-directory sim RTL_FILES="$(patsubst rtl/scoreboard.sv,$(SLOT_GATES_CASE_RTL),$(RTL_FILES))" \
	    SIM_ARGS=+test=order CHECK_DIR=$(CASES_DIR)/slot-gates)

# The start flag of the east port keeps no reset.
XCHECK_CASE_RTL := $(CASES_DIR)/xcheck/egress.sv

case-xcheck:
	$(call case_input,xcheck,rtl --source rtl/egress.sv --out $(XCHECK_CASE_RTL) \
	    --old "out_beat.sop    <= 1'b0;" --new "out_beat.sop    <= out_beat.sop;")
	$(call case_run,xcheck,^rtl: FAIL  out_sop is unknown,$(MAKE) --no-print-directory xcheck-rtl \
	    XCHECK_RTL="$(patsubst rtl/egress.sv,$(XCHECK_CASE_RTL),$(RTL_FILES))" CHECK_DIR=$(CASES_DIR)/xcheck)

# A full run that ends open exits 0 in the sign-off command; the runner
# must still fail it.
case-signoff-runs:
	$(call case_run,signoff-runs,^signoff_runs: FAIL  frag_reasm: exit 0,SIGNOFF=tests/cases/signoff_open.sh SAMPLE_S=1 \
	    scripts/signoff_runs.sh $(CASES_DIR)/signoff-runs 0 1 "" $(CONFIG) $(ECO_CONFIG))

# ----------------------------------------------------------------------------
# Layout, from the databases in build/flow
# ----------------------------------------------------------------------------
# The placed DEF of the base with one macro flipped
case-layout-check:
	$(call case_input,layout-check,macro --source $(LAYOUT_RESULTS)/3_place.odb.def \
	    --instance u_page_store.u_bank_1_lane_2.u_macro --orient FS --out $(CASES_DIR)/layout-check/3_place.def)
	$(call case_run,layout-check,^FAIL  macros .*orientation R0,$(MAKE) --no-print-directory layout-check \
	    LAYOUT_CHECK_DEF=$(CASES_DIR)/layout-check/3_place.def LAYOUT_CHECK_NETLIST=$(LAYOUT_RESULTS)/1_2_yosys.v)

# The placed DEF of the base with one spare island moved north into the row
# channel above the bottom row of macros
case-layout-islands:
	$(call case_input,layout-islands,island --source $(LAYOUT_RESULTS)/3_place.odb.def \
	    --island spare_c08_r8a --out $(CASES_DIR)/layout-islands/3_place.def)
	$(call case_run,layout-islands,^FAIL  islands +0 islands in the macro block. 1 in its channels,\
	    $(MAKE) --no-print-directory layout-check LAYOUT_CHECK_DEF=$(CASES_DIR)/layout-islands/3_place.def \
	    LAYOUT_CHECK_NETLIST=$(LAYOUT_RESULTS)/1_2_yosys.v)

# The same island counts as logic in the channel, since its cells are no
# part of the read path
case-layout-keepouts:
	$(call case_input,layout-keepouts,island --source $(LAYOUT_RESULTS)/3_place.odb.def \
	    --island spare_c08_r8a --out $(CASES_DIR)/layout-keepouts/3_place.def)
	$(call case_run,layout-keepouts,^FAIL  keepouts +[0-9]+ cells in the channels besides,\
	    $(MAKE) --no-print-directory layout-check LAYOUT_CHECK_DEF=$(CASES_DIR)/layout-keepouts/3_place.def \
	    LAYOUT_CHECK_NETLIST=$(LAYOUT_RESULTS)/1_2_yosys.v)

# Two nets, one of them without wires
case-route-check:
	$(call case_run,route-check,^FAIL  routed .*have no wires,$(MAKE) --no-print-directory route-check \
	    LAYOUT_ROUTED_DEF=tests/cases/route_check/unrouted.def -o $(LAYOUT_RESULTS)/6_final.gds)

# A report of the router with one short
case-route-drc:
	$(call case_run,route-drc,^route-drc: 1 violations,$(MAKE) --no-print-directory route-drc \
	    LAYOUT_DRC=tests/cases/route_drc/5_route_drc.rpt)

# The tree DEF of the base with one leaf buffer's output cut, at the slow
# corner on estimated parasitics
case-clock-check:
	$(call case_input,clock-check,clock --source $(LAYOUT_RESULTS)/4_cts.odb.def \
	    --net clk_gate_leaf_2001_clk --out $(CASES_DIR)/clock-check/4_cts.def)
	$(call case_run,clock-check,^FAIL  clock_tree: slow: [0-9]+ register clock pins are not on the clock,\
	    $(MAKE) --no-print-directory clock-check CLOCK_DEF=$(CASES_DIR)/clock-check/4_cts.def \
	    CLOCK_CORNERS=slow CLOCK_SPEF_DIR= CHECK_DIR=$(CASES_DIR)/clock-check)

# The routed netlist of the base with the third flop of chain 0 cut off
case-scan-check:
	$(call case_input,scan-check,chain --source $(LAYOUT_RESULTS)/6_final.v \
	    --chains $(LAYOUT_RESULTS)/scan_chains.txt --out $(CASES_DIR)/scan-check/6_final.v)
	$(call case_run,scan-check,^chain 0 .* [1-9][0-9]* wrong,$(MAKE) --no-print-directory scan-check \
	    SCAN_NETLIST=$(CASES_DIR)/scan-check/6_final.v SCAN_CHAINS=$(LAYOUT_RESULTS)/scan_chains.txt \
	    CHECK_DIR=$(CASES_DIR)/scan-check)

# ----------------------------------------------------------------------------
# Next stepping and hand-off views
# ----------------------------------------------------------------------------
# Four buffers added to a base of one hundred cells
case-eco-touched:
	$(call case_input,eco-touched,touched --count 100 --added 4 --out $(CASES_DIR)/eco-touched)
	$(call case_run,eco-touched,^FAIL  eco_touched: 4 touched instances are 3.96 %,\
	    $(PYTHON) scripts/eco_touched.py --base $(CASES_DIR)/eco-touched/base.def \
	    --eco $(CASES_DIR)/eco-touched/eco.def --liberty $(ECO_TOUCHED_LIB) --physical $(VIEW_PHYSICAL) \
	    --limit-pct $(ECO_TOUCHED_LIMIT))

# An ECO that moves the base's spare cell by two sites
case-eco-spares:
	$(call case_input,eco-spares,touched --count 100 --added 0 --spare-moved 2 --out $(CASES_DIR)/eco-spares)
	$(call case_run,eco-spares,^FAIL  eco_touched: 1 of 1 spare cells changed,\
	    $(PYTHON) scripts/eco_touched.py --base $(CASES_DIR)/eco-spares/base.def \
	    --eco $(CASES_DIR)/eco-spares/eco.def --liberty $(ECO_TOUCHED_LIB) --physical $(VIEW_PHYSICAL) \
	    --limit-pct $(ECO_TOUCHED_LIMIT))

# The base's views from build/views, with the slow clk to out_valid table in
# the fast model and out_valid renamed in the LEF
CASE_VIEWS        := $(abspath $(CASES_DIR))/views
CASE_VIEWS_SOURCE := $(VIEWS_DIR)/frag_reasm

$(CASE_VIEWS)/frag_reasm/frag_reasm.lef: FORCE
	$(call case_input,views,views --source $(CASE_VIEWS_SOURCE) --out $(CASE_VIEWS)/frag_reasm)

case-views-abstract: VIEWS_DIR = $(CASE_VIEWS)
case-views-abstract: $(CASE_VIEWS)/frag_reasm/frag_reasm.lef
	$(call case_run,views-abstract,^FAIL  liberty +clk to out_valid does not fall,$(call view_check,frag_reasm,abstract))

case-views-gds: $(CASE_VIEWS)/frag_reasm/frag_reasm.lef
	$(call case_run,views-gds,^FAIL  gds +1 LEF pins without a label,timeout $(CHECK_TIMEOUT) $(KLAYOUT) -b \
	    -r scripts/check_view_gds.py -rd gds=$(CASE_VIEWS)/frag_reasm/frag_reasm.gds \
	    -rd lef=$(CASE_VIEWS)/frag_reasm/frag_reasm.lef)

# A DEF of three buffers and no spare cell
case-spare-cells:
	$(call case_run,spare-cells,^FAIL  spare_cells: .* holds no spare_ components,$(PYTHON) scripts/spare_cells.py \
	    --def tests/cases/spare_cells/no_spares.def --lef $(VIEW_CELL_LEF) \
	    --out $(CASES_DIR)/spare-cells/frag_reasm_spares.csv)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# The routed netlist of the base with one inverter made a buffer
case-equivalence:
	$(call case_input,equivalence,gate --source $(LAYOUT_RESULTS)/6_final.v --out $(CASES_DIR)/equivalence/6_final.v)
	$(call case_run,equivalence,$(EQ_NOT_EQUAL),$(MAKE) --no-print-directory equivalence \
	    FLOW_NETLIST=$(CASES_DIR)/equivalence/6_final.v EQ_DIR=$(abspath $(CASES_DIR))/equivalence/run)

# The routed netlist of the base with the first spare nand2 driving the D pin
# of a design flop. The job refuses to remove the spares before the proof.
case-equivalence-spares:
	$(call case_input,equivalence-spares,spare --source $(LAYOUT_RESULTS)/6_final.v \
	    --out $(CASES_DIR)/equivalence-spares/6_final.v)
	$(call case_run,equivalence-spares,^[a-z_]+: spare_[^ ]+ pin Y drives pin D of ,\
	    $(MAKE) --no-print-directory equivalence FLOW_NETLIST=$(CASES_DIR)/equivalence-spares/6_final.v \
	    EQ_DIR=$(abspath $(CASES_DIR))/equivalence-spares/run)

# The routed netlist of the base with a test mux on scan_en that reads the
# first capture register into a status flop. The control rule stops the job.
case-equivalence-reader:
	$(call case_input,equivalence-reader,reader --source $(LAYOUT_RESULTS)/6_final.v \
	    --out $(CASES_DIR)/equivalence-reader/6_final.v)
	$(call case_run,equivalence-reader,$(EQ_NEW_READER),$(MAKE) --no-print-directory equivalence \
	    FLOW_NETLIST=$(CASES_DIR)/equivalence-reader/6_final.v EQ_DIR=$(abspath $(CASES_DIR))/equivalence-reader/run)

# The routed netlist of the base with a clock gate copy on the complement
# of its original's enable. The job refuses to move that copy's GATE pin.
case-equivalence-gate-copy:
	$(call case_input,equivalence-gate-copy,gate-copy --source $(LAYOUT_RESULTS)/6_final.v \
	    --out $(CASES_DIR)/equivalence-gate-copy/6_final.v)
	$(call case_run,equivalence-gate-copy,^[a-z_]+: the enable of [^ ]+ is not the enable of,$(MAKE) --no-print-directory \
	    equivalence FLOW_NETLIST=$(CASES_DIR)/equivalence-gate-copy/6_final.v \
	    EQ_DIR=$(abspath $(CASES_DIR))/equivalence-gate-copy/run)

# The routed netlist of the base with the flop that follows a capture
# register in its chain on a tied scan enable. The job refuses to tie that
# flop's scan input before the proof.
case-equivalence-capture-enable:
	$(call case_input,equivalence-capture-enable,capture-enable --source $(LAYOUT_RESULTS)/6_final.v \
	    --chains $(LAYOUT_RESULTS)/scan_chains.txt --out $(CASES_DIR)/equivalence-capture-enable/6_final.v)
	$(call case_run,equivalence-capture-enable,^[a-z_]+: [^ ]+ reads the capture register [^ ]+ at SCD. and its SCE does not follow scan_en,\
	    $(MAKE) --no-print-directory equivalence FLOW_NETLIST=$(CASES_DIR)/equivalence-capture-enable/6_final.v \
	    EQ_DIR=$(abspath $(CASES_DIR))/equivalence-capture-enable/run)
