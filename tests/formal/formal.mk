# Mutant proofs

FORMAL_DIR ?= $(or $(BUILD),build)/formal
FORMAL_PROOFS = frontier_gate entry_header entry_mask children_error frontier_reads copy_errors
FORMAL_CASES = frontier_gate_bad entry_header_bad entry_mask_bad entry_mask_free entry_mask_scan \
  children_error_bad frontier_reads_bad copy_errors_bad copy_errors_reach

.PHONY: formal formal-cases

# Each proof must be proved.
formal: $(addprefix formal-,$(FORMAL_PROOFS))

# Each case must be refuted with a counterexample.
formal-cases: $(addprefix formal-,$(FORMAL_CASES))

formal-%:
	@FORMAL_DIR=$(FORMAL_DIR) tests/formal/prove.sh $*
