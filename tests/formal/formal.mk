# MUTANT PROOFS
# Each case in tests/cases/formal is a drawn mutant: NAME.sed edits the file named in NAME.file, a file of the
# unit named in NAME.unit (the QR unit without one). NAME.svh may add invariants and an assumption, NAME.share
# may name registers whose next value the mutated copy takes from the original, and NAME.hold may hold inputs
# of the miter at a constant. The case passes only when the miter is proved equal. Each case in
# tests/cases/formal_bad is an observable mutant and must end in a counterexample with its NAME.expect.

FORMAL_BUILD ?= $(or $(BUILD),build)/formal
FORMAL_CASES := tests/cases/formal
FORMAL_BAD_CASES := tests/cases/formal_bad
FORMAL_MUTANTS := $(basename $(notdir $(wildcard $(FORMAL_CASES)/*.sed)))
FORMAL_BAD := $(basename $(notdir $(wildcard $(FORMAL_BAD_CASES)/*.expect)))
FORMAL_TIMEOUT ?= 1800
FORMAL_PROVE = $(or $(PYTHON),python3) tests/formal/prove.py --cell tb/sim/ICGx1_ASAP7_75t_R.v \
	--macro tb/sim/fakeram_256x64.v --timeout $(FORMAL_TIMEOUT)

# CONFLICT LIMITS
# Signal correspondence gives each SAT call 30,000 conflicts unless the case sets its own
# (FORMAL_CONFLICTS_NAME).

# UNITS
# Unit U has its miter in tests/formal/U_miter.sv and its files, top first, in FORMAL_UNIT_U. The QR unit with
# channel buffer 0 is a stand-in for the top level's connection of the two.
FORMAL_UNIT_qr := rtl/csi_qr.sv rtl/csi_qr_multiplier.sv rtl/csi_qr_norm.sv rtl/csi_qr_rsqrt.sv rtl/csi_qr_seed.sv \
	rtl/csi_qr_reflect.sv rtl/csi_qr_update.sv rtl/csi_clock_gate.sv
FORMAL_UNIT_lane := rtl/csi_lane.sv rtl/csi_lane_columns.sv rtl/csi_pivot_log2.sv rtl/csi_pivot_log2_table.sv \
	rtl/csi_clock_gate.sv
FORMAL_UNIT_qr_channel := tests/formal/qr_channel.sv $(FORMAL_UNIT_qr) rtl/csi_sram_256x64.sv
FORMAL_UNIT_channel_buffer := rtl/csi_sram_256x64.sv rtl/csi_clock_gate.sv

formal_unit = $(or $(strip $(file <$(1).unit)),qr)
formal_prove = $(if $(FORMAL_UNIT_$(call formal_unit,$(1))),$(FORMAL_PROVE) --case $(1) --out $(2) \
	--conflicts $(or $(FORMAL_CONFLICTS_$(notdir $(1))),30000) \
	--miter tests/formal/$(call formal_unit,$(1))_miter.sv $(FORMAL_UNIT_$(call formal_unit,$(1))),\
	{ echo "$(notdir $(1)): no unit $(call formal_unit,$(1))" >&2; exit 2; })

.PHONY: mutant-proofs mutant-proofs-bad

mutant-proofs: $(addprefix mutant-proof-,$(FORMAL_MUTANTS)) mutant-proofs-bad
	@test -n "$(FORMAL_MUTANTS)" || { echo "mutant-proofs: no cases in $(FORMAL_CASES)"; exit 1; }

# A case that is not proved equal, a counterexample, an undecided proof or a time-out, fails
mutant-proof-%: $(FORMAL_CASES)/%.sed $(FORMAL_CASES)/%.file
	@mkdir -p $(FORMAL_BUILD)
	@$(call formal_prove,$(FORMAL_CASES)/$*,$(FORMAL_BUILD)/$*) > $(FORMAL_BUILD)/$*.result; \
	status=$$?; sed 's/^/mutant /' $(FORMAL_BUILD)/$*.result; \
	if [ $$status -ne 0 ] || ! grep -q "^$*: proved equal" $(FORMAL_BUILD)/$*.result; then \
	  echo "mutant-proofs: $* FAIL"; exit 1; \
	fi

mutant-proofs-bad: $(addprefix mutant-proofs-bad-,$(FORMAL_BAD))
	@test -n "$(FORMAL_BAD)" || { echo "mutant-proofs-bad: no cases in $(FORMAL_BAD_CASES)"; exit 1; }

mutant-proofs-bad-%: $(FORMAL_BAD_CASES)/%.expect $(FORMAL_BAD_CASES)/%.sed $(FORMAL_BAD_CASES)/%.file
	@mkdir -p $(FORMAL_BUILD)/bad
	@$(call formal_prove,$(FORMAL_BAD_CASES)/$*,$(FORMAL_BUILD)/bad/$*) > $(FORMAL_BUILD)/bad/$*.result; \
	status=$$?; cat $(FORMAL_BUILD)/bad/$*.result; \
	if [ $$status -ne 1 ]; then echo "mutant-proofs-bad: $* did not end in a counterexample"; exit 1; fi; \
	if ! grep -q -F -f $(FORMAL_BAD_CASES)/$*.expect $(FORMAL_BUILD)/bad/$*.result; then \
	  echo "mutant-proofs-bad: $* failed without the expected message"; exit 1; \
	fi; \
	echo "mutant-proofs-bad: $* fails as expected"
