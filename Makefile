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

.PHONY: help bench ci early check-floorplan signoff lock

help:
	@echo "make bench            RTL testbench through sign-off (lock, design, bench)"
	@echo "make ci               everything that CI runs"
	@echo "make synth            synthesis into build/synth"
	@echo "make floorplan|place|cts|route|final   layout stages into build/flow"
	@echo "make early            early sign-off on the placed DEF"
	@echo "make check-floorplan  floorplan and scan targets on the placed DEF"
	@echo "make eqcheck          last netlist of the flow against the RTL"
	@echo "make model            protocol models (outside CI)"
	@echo "make signoff          full sign-off from a clean build (outside CI)"

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------
lock:
	$(SIGNOFF) lock

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench

# ----------------------------------------------------------------------------
# Layout checks
# ----------------------------------------------------------------------------
early: $(FLOW_RESULTS)/3_place.odb
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_RESULTS)/3_place.odb.def

check-floorplan: flow-check
