# Riverside-CSI build, test and flow targets

SHELL := /bin/bash
.DEFAULT_GOAL := test
PYTHON ?= python3
THREADS ?= 4
BUILD := build
SIGNOFF_CONFIG := signoff/riverside_csi.toml

export TMPDIR := /tmp

include tests/qr/qr.mk
include tests/lane/lane.mk
include tests/back/back.mk
include tests/control/control.mk
include tests/bench.mk
include tests/fourstate/fourstate.mk
include tests/formal/formal.mk
include flow/flow.mk
include flow/views.mk
include scripts/checks.mk
include tests/scan/scan.mk
include scripts/abutment/abutment.mk
include scripts/repeat/repeat.mk
include lanes4/lanes4.mk

.PHONY: test unit-tests model-accuracy model-accuracy-bad signoff-function signoff-early flow-ci signoff own-checks own-checks-bad

# UNIT TESTS
unit-tests: test-qr test-lane test-lane-bad test-back test-control

model-accuracy:
	$(PYTHON) model/accuracy.py

# Every score moved by 0.1 in log2 must fail the check
model-accuracy-bad:
	@mkdir -p $(BUILD)
	@if $(PYTHON) model/accuracy.py --skew 0.1 > $(BUILD)/model_accuracy_bad.log 2>&1; then \
	  echo "model-accuracy-bad: scores moved by 0.1 passed, but must fail"; exit 1; \
	fi
	@grep -q "^ACCURACY FAIL: [0-9]* of [0-9]* scores outside the bound" $(BUILD)/model_accuracy_bad.log \
	  || { echo "model-accuracy-bad: failed without the expected message"; tail -5 $(BUILD)/model_accuracy_bad.log; exit 1; }
	@echo "model-accuracy-bad: scores moved by 0.1 in log2 fail, as they must"

# SIGN-OFF GROUPS
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function -j $(THREADS)

signoff-early: $(FLOW_BUILD)/4_1_global.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/4_1_global.odb --out $(BUILD)/signoff/early -j $(THREADS)

# FLOW AS FAR AS CI TAKES IT
flow-ci: check-global
	$(MAKE) place-check place-check-bad CHECK_STAGE=4_1_global
	$(MAKE) scan-shift scan-shift-bad SCAN_DB=$(FLOW_BUILD)/4_1_global.odb
	$(MAKE) check-cells check-cells-bad CHECK_DB=$(FLOW_BUILD)/4_1_global.odb

# CONTINUOUS INTEGRATION
# The two layouts come first, since their synthesis, placement and --early make the longest chains
test: flow-ci signoff-early lanes4-flow-ci lanes4-signoff-early unit-tests model-accuracy model-accuracy-bad bench bench-bad check-model \
	fourstate fourstate-bad signoff-function bench-data-equal bench-data-equal-bad lanes4-ci

# SIGN-OFF FROM A CLEAN CHECKOUT
# The layout to GDS, the hand-off views, the project's own checks with their bad inputs, then every sign-off check
# The views run three at a time: written one after another they took about 50 minutes
own-checks: gds flow-reports
	@status=0; \
	$(MAKE) check-clock check-cells scan-shift abutment fourstate check-model hold-classes || status=1; \
	$(MAKE) -j3 views views-compare || status=1; \
	exit $$status

own-checks-bad: gds
	$(MAKE) check-clock-bad check-cells-bad scan-shift-bad abutment-bad views-bad fourstate-bad hold-classes-bad compare-builds-bad

# Every check runs even after another has failed, and the target fails if any did. A release run takes
# SIGNOFF_FLAGS=--release, which compares the figures with the committed record instead of writing it.
SIGNOFF_FLAGS ?= --record

signoff:
	@own=0; $(MAKE) -k own-checks own-checks-bad || own=1; \
	signoff run $(SIGNOFF_CONFIG) -D flow_build=$(FLOW_BUILD) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/full -j $(THREADS) || own=1; \
	if [ $$own -ne 0 ]; then echo "signoff: a check failed (see above)"; exit 1; fi
