# ---------------------------------------------------------------------------
# proofs.mk    Formal proofs of surviving mutants
# ---------------------------------------------------------------------------

PROOF_DIR   := build/proofs
PROOF_CASES := tests/cases/mutants
PROOF_RUN   := bash scripts/mutant_proof.sh

PROOF_NAMES     := bridge-fabric-start-2 rope-word-clock-26
PROOF_BAD_NAMES := bridge-write-data-held-bad rope-word-enable-bad

BRIDGE_PROOF  := --sby tests/proofs/bridge_fabric_start_2.sby rtl/vpu_cdc_bridge.sv rtl/vpu_sync.sv \
                 tests/proofs/cdc_bridge_miter.sv
ROPE_PROOF    := --sby tests/proofs/rope_word_clock_26.sby rtl/vpu_rope_slot.sv rtl/vpu_clock_gate.sv \
                 tests/proofs/icg_model.sv tests/proofs/rope_slot_miter.sv

RUN_bridge-fabric-start-2 = $(PROOF_RUN) $(BRIDGE_PROOF) --patch $(PROOF_CASES)/bridge_fabric_start_2.patch
RUN_rope-word-clock-26    = $(PROOF_RUN) $(ROPE_PROOF) --patch $(PROOF_CASES)/rope_word_clock_26.patch

# A mutant that is not equivalent must end in a counterexample
RUN_bridge-write-data-held-bad    = $(PROOF_RUN) $(BRIDGE_PROOF) --patch $(PROOF_CASES)/bridge_write_data_held_bad.patch
CAUSE_bridge-write-data-held-bad  = ^MUTANT PROOF FAIL bridge_write_data_held_bad: counterexample

RUN_rope-word-enable-bad          = $(PROOF_RUN) $(ROPE_PROOF) --patch $(PROOF_CASES)/rope_word_enable_bad.patch
CAUSE_rope-word-enable-bad        = ^MUTANT PROOF FAIL rope_word_enable_bad: counterexample

.PHONY: mutant-proofs mutant-proofs-bad $(PROOF_NAMES) $(PROOF_BAD_NAMES)
$(PROOF_NAMES):
	$(RUN_$@)

# Every proof runs, so that one failure does not hide the others
mutant-proofs:
	@failed=""; \
	$(foreach name,$(PROOF_NAMES),echo "==== $(name)"; $(RUN_$(name)) || failed="$$failed $(name)";) \
	if [ -n "$$failed" ]; then echo "mutant proofs failed:$$failed"; exit 1; fi; \
	echo "mutant proofs passed: $(PROOF_NAMES)"

define expect_proof_failure
echo "==== $(1)"; \
mkdir -p $(PROOF_DIR); \
if $(RUN_$(1)) > $(PROOF_DIR)/$(1).txt 2>&1; then \
    cat $(PROOF_DIR)/$(1).txt; echo "$(1): the proof passed a mutant that is not equivalent"; false; \
elif grep -Eq '$(CAUSE_$(1))' $(PROOF_DIR)/$(1).txt; then \
    grep -E 'failed assertion|$(CAUSE_$(1))' $(PROOF_DIR)/$(1).txt; echo "$(1): failed as expected"; \
else \
    tail -20 $(PROOF_DIR)/$(1).txt; echo "$(1): failed, but not for the expected cause"; false; \
fi
endef

$(PROOF_BAD_NAMES):
	@$(call expect_proof_failure,$@)

mutant-proofs-bad:
	@failed=""; \
	$(foreach name,$(PROOF_BAD_NAMES),{ $(call expect_proof_failure,$(name)); } || failed="$$failed $(name)";) \
	if [ -n "$$failed" ]; then echo "failure cases not shown:$$failed"; exit 1; fi; \
	echo "every failure case failed as expected: $(PROOF_BAD_NAMES)"
