# Equivalence proofs of mutants of the patched top: each name in MUTANT_PROOFS is a patch in
# tests/cases/mutants, applied to a copy of the patched RTL and compared with it from reset.
MUTANT_PROOF_DIR := $(BUILD)/mutant_proofs
MUTANT_PROOFS ?= phase_mismatch_low phase_error_low phase_sync3_stage1 phase_clear_decode addr_reset_read seen_hold_miter

.PHONY: mutant-proofs
mutant-proofs: sources
	@mkdir -p $(MUTANT_PROOF_DIR)
	status=0; \
	  for name in $(MUTANT_PROOFS); do \
	    MUTANT_PROOF_LIBS="$(EQUIV_LIBS)" MUTANT_PROOF_THREADS=$(THREADS) \
	      bash tools/mutant_proof.sh $$name $(SRC_DIR)/rtl $(MUTANT_PROOF_DIR)/$$name || status=1; \
	  done; \
	  cat $(foreach name,$(MUTANT_PROOFS),$(MUTANT_PROOF_DIR)/$(name)/verdict.txt) > $(MUTANT_PROOF_DIR)/verdicts.txt; \
	  exit $$status
