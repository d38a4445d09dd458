# Riverside-CSI build, test and flow targets

SHELL := /bin/bash
.DEFAULT_GOAL := test
PYTHON ?= python3
THREADS ?= 4
LANES ?= 4
BUILD := build
SIGNOFF_CONFIG := signoff/riverside_csi.toml

export TMPDIR := /tmp

include tests/qr/qr.mk
include tests/lane/lane.mk
include tests/back/back.mk
include tests/control/control.mk
include tests/bench.mk
include flow/flow.mk

.PHONY: test unit-tests signoff-function signoff-early

# UNIT TESTS
unit-tests: test-qr test-lane test-back test-control

# SIGN-OFF GROUPS
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff/function

signoff-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/flow/4_place.odb --out $(BUILD)/signoff/early

# CONTINUOUS INTEGRATION
test: unit-tests check-model signoff-function place-check place-check-bad signoff-early
