# MUTANT PROOFS
# Each case in tests/cases/formal is a drawn mutant of the QR unit: NAME.sed edits the file named in NAME.file,
# NAME.svh may add invariants and an assumption, NAME.share may name registers whose next value the mutated
# copy takes from the original. The case passes only when the miter is proved equal. Each case in
# tests/cases/formal_bad is an observable mutant and must end in a counterexample with its NAME.expect.

FORMAL_BUILD ?= $(or $(BUILD),build)/formal
FORMAL_CASES := tests/cases/formal
FORMAL_BAD_CASES := tests/cases/formal_bad
FORMAL_MUTANTS := $(basename $(notdir $(wildcard $(FORMAL_CASES)/*.sed)))
FORMAL_BAD := $(basename $(notdir $(wildcard $(FORMAL_BAD_CASES)/*.expect)))
FORMAL_UNIT := rtl/csi_qr.sv rtl/csi_qr_multiplier.sv rtl/csi_qr_norm.sv rtl/csi_qr_rsqrt.sv rtl/csi_qr_seed.sv \
	rtl/csi_qr_reflect.sv rtl/csi_qr_update.sv rtl/csi_clock_gate.sv
FORMAL_TIMEOUT ?= 1800
FORMAL_PROVE = $(or $(PYTHON),python3) tests/formal/prove.py --cell tb/sim/ICGx1_ASAP7_75t_R.v \
	--timeout $(FORMAL_TIMEOUT)

.PHONY: mutant-proofs mutant-proofs-bad

mutant-proofs: $(addprefix mutant-proof-,$(FORMAL_MUTANTS)) mutant-proofs-bad
	@test -n "$(FORMAL_MUTANTS)" || { echo "mutant-proofs: no cases in $(FORMAL_CASES)"; exit 1; }

# A case that is not proved equal, a counterexample, an undecided proof or a time-out, fails
mutant-proof-%: $(FORMAL_CASES)/%.sed $(FORMAL_CASES)/%.file
	@mkdir -p $(FORMAL_BUILD)
	@$(FORMAL_PROVE) --case $(FORMAL_CASES)/$* --out $(FORMAL_BUILD)/$* $(FORMAL_UNIT) > $(FORMAL_BUILD)/$*.result; \
	status=$$?; sed 's/^/mutant /' $(FORMAL_BUILD)/$*.result; \
	if [ $$status -ne 0 ] || ! grep -q "^$*: proved equal" $(FORMAL_BUILD)/$*.result; then \
	  echo "mutant-proofs: $* FAIL"; exit 1; \
	fi

mutant-proofs-bad: $(addprefix mutant-proofs-bad-,$(FORMAL_BAD))
	@test -n "$(FORMAL_BAD)" || { echo "mutant-proofs-bad: no cases in $(FORMAL_BAD_CASES)"; exit 1; }

mutant-proofs-bad-%: $(FORMAL_BAD_CASES)/%.expect $(FORMAL_BAD_CASES)/%.sed $(FORMAL_BAD_CASES)/%.file
	@mkdir -p $(FORMAL_BUILD)/bad
	@$(FORMAL_PROVE) --case $(FORMAL_BAD_CASES)/$* --out $(FORMAL_BUILD)/bad/$* $(FORMAL_UNIT) \
	  > $(FORMAL_BUILD)/bad/$*.result; \
	status=$$?; cat $(FORMAL_BUILD)/bad/$*.result; \
	if [ $$status -ne 1 ]; then echo "mutant-proofs-bad: $* did not end in a counterexample"; exit 1; fi; \
	if ! grep -q -F -f $(FORMAL_BAD_CASES)/$*.expect $(FORMAL_BUILD)/bad/$*.result; then \
	  echo "mutant-proofs-bad: $* failed without the expected message"; exit 1; \
	fi; \
	echo "mutant-proofs-bad: $* fails as expected"
