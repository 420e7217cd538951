# ============================================================================
# formal.mk : mutants proved equal to the RTL
# ============================================================================

FORMAL_DIR    = build/formal/contexts_$(CONTEXTS)
FORMAL_MODEL  = $(PYTHON) formal/proof_model.py
YOSYS        ?= yosys
SBY          ?= sby
PROOF_BUDGET ?= 3600
PROOF_TASK   ?= prove

# Mutant 15 of the sign-off's draw holds m1_beat.fragment at 1 in the
# condition of m1_first. The control is mutant 6, which the errors run
# catches, so its proof must fail. The self proof compares the RTL with
# itself and must pass.
PROOF_FILE_mutant15   := rtl/frag_reasm.sv
PROOF_OLD_mutant15    := m1_valid && m1_beat.fragment && m1_beat.first
PROOF_NEW_mutant15    := m1_valid && 1'b1 && m1_beat.first
PROOF_LEMMAS_mutant15 := formal/mutant15.lemmas
PROOF_EXPECT_mutant15 := PASS

# Mutant 18 inverts the Q net of bit 0 of empty in entry 27, slot 0, so
# the register's hold path is inverted as well as its read-out. The copy
# holds the register from the read-out value and inverts that bit of the
# read-out, which takes a second replacement. Below 28 contexts the fault
# falls on entry 27 mod CONTEXTS.
PROOF_FILE_mutant18   := rtl/scoreboard.sv
PROOF_OLD_mutant18    := tstamp <= store_tstamp;
PROOF_NEW_mutant18    := tstamp <= store_tstamp; end else begin empty <= slot_empty[i][s];
PROOF_OLD2_mutant18   := assign slot_empty[i][s]   = empty;
PROOF_NEW2_mutant18   := assign slot_empty[i][s]   = empty ^ 4'((i == 27 % CONTEXTS) && (s == 0));
PROOF_LEMMAS_mutant18 := formal/mutant18.lemmas
PROOF_EXPECT_mutant18 := PASS
PROOF_FILE_control    := rtl/admit.sv
PROOF_OLD_control     := m2_framing_error && advance;
PROOF_NEW_control     := m2_framing_error && 1'b1;
PROOF_EXPECT_control  := FAIL
PROOF_EXPECT_self     := PASS
MUTANT_PROOFS         := mutant15 mutant18 control
PROOFS                := self $(MUTANT_PROOFS)

.PHONY: $(PROOFS:%=proof-%)

# Model of one design for the proofs, $(1) its folder and $(2) its files.
# The SRAMs become ports, so that both copies read the same data. The
# assertions of the RTL and of the invariant file are kept for the lemma
# step, which asserts those that a lemma file names and drops the rest.
define proof_read
	@mkdir -p $(1)
	$(YOSYS) -q -l $(1)/read.log -p "read_verilog -sv formal/models.v; \
	    read_slang --top frag_reasm -G CONTEXTS=$(CONTEXTS) --ignore-timing -Irtl $(2) formal/invariants.sv formal/store_invariants.sv; \
	    hierarchy -top frag_reasm; proc; flatten; memory_map; opt_clean; setundef -undriven -zero; \
	    expose -evert t:sky130_sram_2kbyte_1rw1r_32x512_8; delete t:\$$scopeinfo t:\$$print; \
	    write_json $(1)/read.json"
	$(FORMAL_MODEL) enables --source $(1)/read.json --top frag_reasm --out $(1)/model.json
endef

$(FORMAL_DIR)/rtl/model.json: formal/models.v formal/invariants.sv formal/store_invariants.sv formal/proof_model.py design.json $(RTL_FILES)
	$(call proof_read,$(FORMAL_DIR)/rtl,$(RTL_FILES))

$(FORMAL_DIR)/self/model.json: $(FORMAL_DIR)/rtl/model.json
	@mkdir -p $(@D)
	cp $< $@

# Mutant $(1): the mutated copy and its model, with an optional second
# replacement in the same file (PROOF_OLD2, PROOF_NEW2)
define mutant_rule
$(FORMAL_DIR)/$(1)/model.json: $(FORMAL_DIR)/rtl/model.json
	@mkdir -p $(FORMAL_DIR)/$(1)
	$(PYTHON) tests/cases/bad_inputs.py rtl --source $(PROOF_FILE_$(1)) --out $(FORMAL_DIR)/$(1)/$(notdir $(PROOF_FILE_$(1))) \
	    --old '$(PROOF_OLD_$(1))' --new "$(PROOF_NEW_$(1))"
	$(if $(PROOF_OLD2_$(1)),$(PYTHON) tests/cases/bad_inputs.py rtl --source $(FORMAL_DIR)/$(1)/$(notdir $(PROOF_FILE_$(1))) \
	    --out $(FORMAL_DIR)/$(1)/$(notdir $(PROOF_FILE_$(1))) --old '$(PROOF_OLD2_$(1))' --new "$(PROOF_NEW2_$(1))")
	$$(call proof_read,$(FORMAL_DIR)/$(1),$(patsubst $(PROOF_FILE_$(1)),$(FORMAL_DIR)/$(1)/$(notdir $(PROOF_FILE_$(1))),$(RTL_FILES)))
endef

$(foreach proof,$(MUTANT_PROOFS),$(eval $(call mutant_rule,$(proof))))

# PROOF_TASK=induct takes a bounded run of four cycles as the base case and
# then solves every assertion of one induction step on its own, with
# PROOF_JOBS solvers
PROOF_JOBS ?= 1
ABC        ?= yosys-abc
PROOF_RUN_prove  = sh -c 'cd $(1) && exec $(SBY) -f $(CURDIR)/formal/equivalence.sby -d prove prove'
PROOF_RUN_bmc    = sh -c 'cd $(1) && exec $(SBY) -f $(CURDIR)/formal/equivalence.sby -d bmc bmc'
PROOF_RUN_induct = env SBY=$(SBY) YOSYS=$(YOSYS) ABC=$(ABC) PYTHON=$(PYTHON) sh formal/induct.sh $(1) $(PROOF_JOBS)

# Proof $(1): the miter against the RTL, its lemmas, the flops merged by
# name, then the proof from a start of zeros with scan_en low. The result
# must be the expected one, and anything else fails. PROOF_TASK=bmc checks
# the first 16 cycles only.
define proof_rule
proof-$(1): $(FORMAL_DIR)/$(1)/model.json
	$(YOSYS) -q -l $(FORMAL_DIR)/$(1)/miter.log -p "read_json $(FORMAL_DIR)/rtl/model.json; rename frag_reasm gold; \
	    read_json $(FORMAL_DIR)/$(1)/model.json; rename frag_reasm gate; \
	    miter -equiv -flatten -make_assert gold gate miter; hierarchy -top miter; write_json $(FORMAL_DIR)/$(1)/miter.json"
	$(if $(PROOF_LEMMAS_$(1)),$(FORMAL_MODEL) lemmas --source $(FORMAL_DIR)/$(1)/miter.json --lemmas $(PROOF_LEMMAS_$(1)) \
	    --contexts $(CONTEXTS) --out $(FORMAL_DIR)/$(1)/lemmas.json,cp $(FORMAL_DIR)/$(1)/miter.json $(FORMAL_DIR)/$(1)/lemmas.json)
	$(FORMAL_MODEL) correspond --source $(FORMAL_DIR)/$(1)/lemmas.json $(if $(PROOF_LEMMAS_$(1)),--lemmas $(PROOF_LEMMAS_$(1))) \
	    --contexts $(CONTEXTS) --low in_scan_en --out $(FORMAL_DIR)/$(1)/proof.json
	@status=0; /usr/bin/time -f "proof $(1): %e s, %M kB" timeout $(PROOF_BUDGET) \
	    $$(call PROOF_RUN_$(PROOF_TASK),$(FORMAL_DIR)/$(1)) > $(FORMAL_DIR)/$(1)/$(PROOF_TASK).log 2>&1 || status=$$$$?; \
	    grep -E 'summary|Assert failed|DONE|^proof |^    (satisfiable|undecided)' $(FORMAL_DIR)/$(1)/$(PROOF_TASK).log || true; \
	    result=$$$$(cut -d' ' -f1 $(FORMAL_DIR)/$(1)/$(PROOF_TASK)/status 2>/dev/null || true); \
	    if [ "$$$$result" != "$(PROOF_EXPECT_$(1))" ]; then \
	        echo "FAIL  proof $(1) ($(PROOF_TASK)) at $(CONTEXTS) contexts: $$$${result:-no result} (exit $$$$status), expected $(PROOF_EXPECT_$(1))"; exit 1; fi; \
	    echo "OK    proof $(1) ($(PROOF_TASK)) at $(CONTEXTS) contexts: $$$$result as expected"
endef

$(foreach proof,$(PROOFS),$(eval $(call proof_rule,$(proof))))
