# ============================================================================
# formal.mk : mutants proved equal to the RTL
# ============================================================================

FORMAL_DIR   := build/formal
FORMAL_MODEL  = $(PYTHON) formal/proof_model.py
YOSYS        ?= yosys
SBY          ?= sby
PROOF_BUDGET ?= 3600

# Mutant 15 of the sign-off's draw holds m1_beat.fragment at 1 in the
# condition of m1_first. The control is mutant 6, which the errors run
# catches, so its proof must fail.
PROOF_FILE_mutant15 := rtl/frag_reasm.sv
PROOF_OLD_mutant15  := m1_valid && m1_beat.fragment && m1_beat.first
PROOF_NEW_mutant15  := m1_valid && 1'b1 && m1_beat.first
PROOF_FILE_control  := rtl/admit.sv
PROOF_OLD_control   := m2_framing_error && advance;
PROOF_NEW_control   := m2_framing_error && 1'b1;
PROOFS              := mutant15 control

.PHONY: $(PROOFS:%=proof-%)

# Model of one design for the proofs, $(1) its folder and $(2) its files.
# The SRAMs become ports, so that both copies read the same data.
define proof_read
	@mkdir -p $(1)
	$(YOSYS) -q -l $(1)/read.log -p "read_verilog -sv formal/models.v; \
	    read_slang --top frag_reasm -G CONTEXTS=$(CONTEXTS) --ignore-assertions --ignore-timing -Irtl $(2); \
	    hierarchy -top frag_reasm; proc; flatten; memory_map; opt_clean; setundef -undriven -zero; \
	    expose -evert t:sky130_sram_2kbyte_1rw1r_32x512_8; delete t:\$$scopeinfo t:\$$print t:\$$check; \
	    write_json $(1)/read.json"
	$(FORMAL_MODEL) enables --source $(1)/read.json --top frag_reasm --out $(1)/model.json
endef

$(FORMAL_DIR)/rtl/model.json: formal/models.v formal/proof_model.py design.json $(RTL_FILES)
	$(call proof_read,$(FORMAL_DIR)/rtl,$(RTL_FILES))

# Mutant $(1): the mutated copy, its model, the miter and the lemmas, then
# the proof by induction
define proof_rule
proof-$(1): $(FORMAL_DIR)/rtl/model.json
	@mkdir -p $(FORMAL_DIR)/$(1)
	$(PYTHON) tests/cases/bad_inputs.py rtl --source $(PROOF_FILE_$(1)) --out $(FORMAL_DIR)/$(1)/$(notdir $(PROOF_FILE_$(1))) \
	    --old '$(PROOF_OLD_$(1))' --new "$(PROOF_NEW_$(1))"
	$$(call proof_read,$(FORMAL_DIR)/$(1),$(patsubst $(PROOF_FILE_$(1)),$(FORMAL_DIR)/$(1)/$(notdir $(PROOF_FILE_$(1))),$(RTL_FILES)))
	$(YOSYS) -q -l $(FORMAL_DIR)/$(1)/miter.log -p "read_json $(FORMAL_DIR)/rtl/model.json; rename frag_reasm gold; \
	    read_json $(FORMAL_DIR)/$(1)/model.json; rename frag_reasm gate; \
	    miter -equiv -flatten -make_assert gold gate miter; hierarchy -top miter; write_json $(FORMAL_DIR)/$(1)/miter.json"
	$(FORMAL_MODEL) lemmas --source $(FORMAL_DIR)/$(1)/miter.json --lemmas formal/mutant15.lemmas \
	    --contexts $(CONTEXTS) --out $(FORMAL_DIR)/$(1)/proof.json
	timeout $(PROOF_BUDGET) $(SBY) -f formal/equivalence.sby $(1) -d $(FORMAL_DIR)/$(1)/sby > $(FORMAL_DIR)/$(1)/sby.log 2>&1 || \
	    { grep -E 'summary|DONE|Assert|failed' $(FORMAL_DIR)/$(1)/sby.log; echo "FAIL  proof $(1): see $(FORMAL_DIR)/$(1)/sby.log"; exit 1; }
	grep -E 'summary|DONE' $(FORMAL_DIR)/$(1)/sby.log
endef

$(foreach proof,$(PROOFS),$(eval $(call proof_rule,$(proof))))
