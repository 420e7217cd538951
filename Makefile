# ============================================================================
# Makefile : build, check and sign off frag_reasm
# ============================================================================

SHELL         := /bin/bash
.SHELLFLAGS   := -eo pipefail -c
.DEFAULT_GOAL := help

CONFIG        := signoff/frag_reasm.toml
SIGNOFF       ?= signoff

include tools/tools.mk
include flow/flow.mk
include model/model.mk
include eco/eco.mk
include tests/cases/cases.mk
include formal/formal.mk

.PHONY: help bench sim-runs mutants coverage ci ci-deps ci-function ci-layout early route-drc route-check layout-signoff clock-gate-groups clock-stages signoff signoff-runs signoff-checks lock

help:
	@echo "make bench            RTL testbench through sign-off (lock, design, bench)"
	@echo "make sim-runs         every run of the testbench on the RTL in the simulator, with the slot gate check"
	@echo "make ci               everything that CI runs"
	@echo "make synth            synthesis into build/synth"
	@echo "make floorplan|place|cts|route|final   layout stages into build/flow"
	@echo "make early            early sign-off on the placed DEF"
	@echo "make layout-check     floorplan and scan targets on the placed DEF (CHECK_REVISION=eco for the next stepping)"
	@echo "make layout-signoff   sign-off checks of the routed layout that CI runs"
	@echo "make clock-gate-groups  register boxes and fields of every clock gate (GROUPS_DB)"
	@echo "make clock-stages     stage tables of the clock tree from the tree stage (STAGES_DB)"
	@echo "make equivalence      last netlist of the flow against the RTL"
	@echo "make views            hand-off views of both revisions, read back (build/views)"
	@echo "make eco              next stepping, an ECO on the routed base, into build/flow"
	@echo "make eco-touched      instances that the ECO touched against the base"
	@echo "make cases            every project check on its bad input, each expected to fail"
	@echo "make proof-mutant15|proof-mutant18  mutant 15 or 18 proved equal to the RTL (proof-self must pass,"
	@echo "                      proof-control fail; CONTEXTS=8 for a reduced size, PROOF_TASK=induct PROOF_JOBS=2 by induction)"
	@echo "make model            protocol models (outside CI)"
	@echo "make signoff          full sign-off of both revisions from a clean build (outside CI);"
	@echo "                      SIGNOFF_FLAGS=--release|--record, SIGNOFF_SERIAL=1, SIGNOFF_CONFIGS"
	@echo "make signoff-runs     the sign-off runs alone on the build as it stands"
	@echo "make signoff-checks   every own check of both revisions on the build as it stands"

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------
lock:
	$(SIGNOFF) lock

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench

# Each run's plusargs are joined by commas for the loop and split again.
BENCH_RUNS = $(shell $(PYTHON) -c "import json; print(' '.join(a.replace(' ', ',') for a in json.load(open('design.json'))['bench']['plusargs']))")

sim-runs:
	@status=0; \
	for run in $(BENCH_RUNS); do \
	    name=$${run//+/}; name=$${name//[=,]/_}; \
	    $(MAKE) --no-print-directory sim SIM_ARGS="$${run//,/ }" CHECK_DIR=$(CHECK_DIR)/sim/$$name || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------
mutants:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/mutants

coverage:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage --out build/signoff/coverage

# ----------------------------------------------------------------------------
# Layout checks
# ----------------------------------------------------------------------------
early: $(LAYOUT_RESULTS)/3_place.odb
	$(SIGNOFF) run $(CONFIG) --early $(LAYOUT_RESULTS)/3_place.odb.def --out build/signoff/early

# Placement, macros, supplies and slack of the routed layout. The
# constraints are judged by the early run on the placed DEF, since their
# audit on the routed netlist takes over an hour, and the rule check of the
# routed wires, which took over two hours in run L1, is left to the full
# sign-off. A miss fails unless signoff/pending lists it.
LAYOUT_GROUPS := lock,placement,macros,grid,slack

LAYOUT_ROUTED_DEF ?= $(LAYOUT_RESULTS)/6_final.def

# The router writes one 'violation type' line for each violation it leaves.
LAYOUT_DRC := $(LAYOUT_WORK)/reports/sky130hd/frag_reasm/base/5_route_drc.rpt

route-drc:
	@test -f $(LAYOUT_DRC) || { echo "route-drc: $(LAYOUT_DRC) is missing"; exit 1; }
	@count=$$(grep -c '^violation type' $(LAYOUT_DRC) || true); \
	echo "route-drc: $$count violations in $(LAYOUT_DRC)"; test "$$count" -eq 0

route-check: $(LAYOUT_RESULTS)/6_final.gds
	CHECK_DEF=$(LAYOUT_ROUTED_DEF) CHECK_LEFS="$(LAYOUT_LEFS)" \
	$(OPENROAD) -no_init -no_splash -exit scripts/check_routed.tcl

layout-signoff: $(LAYOUT_RESULTS)/6_final.gds
	$(SIGNOFF) run $(CONFIG) --only $(LAYOUT_GROUPS) --out build/signoff/layout

# ----------------------------------------------------------------------------
# Clock gate groups
# ----------------------------------------------------------------------------
GROUPS_DB     ?= $(LAYOUT_RESULTS)/3_place.odb
GROUPS_CSV    ?= build/scripts/clock_gate_groups.csv
GROUPS_FIELDS ?= build/scripts/clock_gate_fields.csv

clock-gate-groups:
	@mkdir -p $(dir $(GROUPS_CSV)) $(dir $(GROUPS_FIELDS))
	GROUPS_DB=$(GROUPS_DB) GROUPS_CSV=$(GROUPS_CSV) GROUPS_FIELDS=$(GROUPS_FIELDS) \
	$(OPENROAD_EXE) -no_init -no_splash -exit scripts/clock_gate_groups.tcl

# Stage tables of the clock tree in the specification, from the tree stage
STAGES_DB     ?= $(LAYOUT_RESULTS)/4_cts.odb
STAGES_CORNER ?= ss_100C_1v60

clock-stages:
	STAGES_DB=$(STAGES_DB) STAGES_SDC=constraints/func.sdc \
	STAGES_LIBS="$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(STAGES_CORNER).lib \
	             $(abspath $(KIT_DIR))/$(LAYOUT_SRAM)_TT_1p8V_25C.lib" \
	$(OPENROAD_EXE) -no_init -no_splash -threads $(THREADS) -exit scripts/clock_stages.tcl

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
CI_COMMANDS := signoff $(TOOL_COMMANDS) openroad verilator klayout python3 tclsh
CI_PACKAGES := make git python3 tcl time

ci-deps:
	@missing=""; for p in $(CI_PACKAGES); do dpkg -s $$p >/dev/null 2>&1 || missing="$$missing $$p"; done; \
	if [ -n "$$missing" ]; then apt-get update && apt-get install -y --no-install-recommends $$missing; fi
	@for c in $(CI_COMMANDS); do command -v $$c >/dev/null || { echo "ci-deps: $$c is not installed"; exit 1; }; done
	@echo "ci-deps: all commands found"

# The function checks run beside the layout, each with its own sign-off folder.
ci:
	$(MAKE) -j2 --output-sync=target ci-function ci-layout

# Coverage joins the function checks from RTL freeze on.
ci-function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/ci-function
	$(MAKE) --no-print-directory sim-runs THREADS=2

# The checks of the built layout run side by side, and all of them run
# even when one fails.
ci-layout:
	$(MAKE) synth
	$(MAKE) final
	$(MAKE) -k -j6 --output-sync=target layout-check route-drc route-check early layout-signoff equivalence \
	    eco-route-drc eco-route-check eco-early eco-touched eco-equivalence

# ----------------------------------------------------------------------------
# Full sign-off from a clean build
# ----------------------------------------------------------------------------
# make signoff rebuilds both revisions, runs the sign-off of each
# configuration and then every own check on both. SIGNOFF_FLAGS goes to each
# sign-off run (--release for the release run, --record to renew
# runs/signoff.csv). The configurations run side by side unless
# SIGNOFF_SERIAL=1; SIGNOFF_CONFIGS picks some of them. Each run's log in
# SIGNOFF_LOGS ends with its wall time and the machine's peak memory.
SIGNOFF_FLAGS   ?=
SIGNOFF_SERIAL  ?= 0
SIGNOFF_CORES   ?= 7
SIGNOFF_CONFIGS ?= $(CONFIG) $(ECO_CONFIG)
SIGNOFF_LOGS    ?= build/signoff-logs

signoff:
	rm -rf build/synth build/flow build/kit build/views $(EQ_DIR) $(SIGNOFF_LOGS)
	$(MAKE) final
	$(MAKE) eco
	$(MAKE) views
	@status=0; \
	$(MAKE) signoff-runs || status=1; \
	$(MAKE) signoff-checks || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff: a sign-off run or an own check failed"; fi; \
	exit $$status

# The sign-off runs alone, on the build as it stands.
signoff-runs:
	SIGNOFF=$(SIGNOFF) scripts/signoff_runs.sh $(SIGNOFF_LOGS) $(SIGNOFF_SERIAL) $(SIGNOFF_CORES) \
	    "$(SIGNOFF_FLAGS)" $(SIGNOFF_CONFIGS)

# Every own check of both revisions; all of them run even when one fails.
signoff-checks:
	@status=0; \
	$(MAKE) route-drc || status=1; \
	$(MAKE) route-check || status=1; \
	$(MAKE) equivalence || status=1; \
	$(MAKE) layout-check || status=1; \
	$(MAKE) clock-check CLOCK_DEF=$(LAYOUT_ROUTED_DEF) CLOCK_SPEF_DIR=$(VIEWS_DIR)/frag_reasm || status=1; \
	$(MAKE) scan-check || status=1; \
	$(MAKE) xcheck || status=1; \
	$(MAKE) eco-route-drc || status=1; \
	$(MAKE) eco-route-check || status=1; \
	$(MAKE) eco-equivalence || status=1; \
	$(MAKE) eco-touched || status=1; \
	$(MAKE) layout-check CHECK_REVISION=eco LAYOUT_CHECK_DEF=$(ECO_RESULTS)/6_final.def || status=1; \
	$(MAKE) clock-check CLOCK_DEF=$(ECO_RESULTS)/6_final.def CLOCK_SPEF_DIR=$(VIEWS_DIR)/frag_reasm_eco \
	    CHECK_DIR=$(CHECK_DIR)/eco || status=1; \
	$(MAKE) scan-check SCAN_NETLIST=$(ECO_RESULTS)/6_final.v SCAN_CHAINS=$(LAYOUT_RESULTS)/scan_chains.txt \
	    CHECK_DIR=$(CHECK_DIR)/eco || status=1; \
	$(MAKE) eco-net-check || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff-checks: an own check failed"; fi; \
	exit $$status
