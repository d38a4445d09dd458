# PHYSICAL FLOW
LANES ?= 4
THREADS ?= 4
FLOW_BUILD ?= build/flow$(if $(filter-out 4,$(LANES)),/lanes$(LANES))
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_INCLUDES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["inc"]))')
OUTLINE_PITCHES ?=

FLOW_ENV := FLOW_BUILD=$(FLOW_BUILD) LANES=$(LANES) THREADS=$(THREADS) TMPDIR=/tmp OUTLINE_PITCHES=$(OUTLINE_PITCHES)
FLOW_COMMON := flow/settings.tcl flow/procs.tcl
FLOW_LOGS := $(FLOW_BUILD)/logs

# Runs a stage with its log, and shows the log's end when it fails
define flow_stage
	@mkdir -p $(FLOW_LOGS)
	@echo "flow: $(1) (log $(FLOW_LOGS)/$(1).log)"
	@start=$$(date +%s); \
	if $(FLOW_ENV) RTL_FILES="$(RTL_FILES)" RTL_INCLUDES="$(RTL_INCLUDES)" $(2) > $(FLOW_LOGS)/$(1).log 2>&1; then \
		echo "flow: $(1) done in $$(( $$(date +%s) - start )) s" | tee -a $(FLOW_LOGS)/runtimes.txt; \
	else \
		tail -n 40 $(FLOW_LOGS)/$(1).log; echo "flow: $(1) FAILED"; exit 1; \
	fi
endef

.PHONY: synth floorplan pdn place-global check-global place place-check place-check-bad

synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb
pdn: $(FLOW_BUILD)/3_pdn.odb
place-global: $(FLOW_BUILD)/4_1_global.odb
place: $(FLOW_BUILD)/4_place.odb

$(FLOW_BUILD)/1_synth.v: flow/synth.tcl flow/settings.tcl design.json $(RTL_FILES)
	@test -n "$(strip $(RTL_FILES))" || { echo "flow: no RTL files in design.json"; exit 1; }
	$(call flow_stage,1_synth,yosys -c flow/synth.tcl)

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/1_synth.v flow/floorplan.tcl constraints/func.sdc $(FLOW_COMMON)
	$(call flow_stage,2_floorplan,openroad -threads $(THREADS) -no_splash -exit flow/floorplan.tcl)

$(FLOW_BUILD)/3_pdn.odb: $(FLOW_BUILD)/2_floorplan.odb flow/pdn.tcl $(FLOW_COMMON)
	$(call flow_stage,3_pdn,openroad -threads $(THREADS) -no_splash -exit flow/pdn.tcl)

$(FLOW_BUILD)/4_1_global.odb: $(FLOW_BUILD)/3_pdn.odb flow/global_place.tcl flow/scan.tcl constraints/func.sdc $(FLOW_COMMON)
	$(call flow_stage,4_1_global,openroad -threads $(THREADS) -no_splash -exit flow/global_place.tcl)

$(FLOW_BUILD)/4_place.odb: $(FLOW_BUILD)/4_1_global.odb flow/place.tcl flow/picture.tcl flow/shift_check.tcl constraints/func.sdc constraints/shift.sdc $(FLOW_COMMON)
	$(call flow_stage,4_place,openroad -threads $(THREADS) -no_splash -exit flow/place.tcl)
	$(call flow_stage,4_shift,openroad -threads $(THREADS) -no_splash -exit flow/shift_check.tcl)

# Macros, supplies and constraints on the globally placed design, as CI runs them
check-global: $(FLOW_BUILD)/4_1_global.odb flow/check_global.tcl
	$(call flow_stage,4_1_check,openroad -threads $(THREADS) -no_splash -exit flow/check_global.tcl)
	@grep "global placement:" $(FLOW_LOGS)/4_1_check.log

# FLOORPLAN AND SCAN CHECK
PLACE_CHECK := openroad -no_splash -exit scripts/check_floorplan.tcl

# CI checks the globally placed database: make place-check CHECK_STAGE=4_1_global
CHECK_STAGE ?= 4_place

place-check: $(FLOW_BUILD)/$(CHECK_STAGE).odb
	CHECK_DB=$(FLOW_BUILD)/$(CHECK_STAGE).odb CHECK_SETTINGS=flow/settings.tcl $(PLACE_CHECK)

# Each bad case must fail with the message in its .expect file. A case brings a settings file (NAME.settings.tcl), or a
# DEF (NAME.def) or Tcl edit (NAME.patch.tcl) applied to the placed database.
place-check-bad: $(FLOW_BUILD)/$(CHECK_STAGE).odb
	@mkdir -p $(FLOW_LOGS)
	@for case in tests/cases/floorplan_bad/*.expect; do \
		name=$${case%.expect}; base=$$(basename $$name); log=$(FLOW_LOGS)/bad_$$base.log; \
		settings=flow/settings.tcl; patch=""; \
		if [ -e $$name.settings.tcl ]; then settings=$$name.settings.tcl; fi; \
		if [ -e $$name.def ]; then patch=$$name.def; fi; \
		if [ -e $$name.patch.tcl ]; then patch=$$name.patch.tcl; fi; \
		if CHECK_DB=$(FLOW_BUILD)/$(CHECK_STAGE).odb CHECK_SETTINGS=$$settings CHECK_PATCH=$$patch $(PLACE_CHECK) > $$log 2>&1; then \
			echo "place-check-bad: $$base passed the check, but must fail"; exit 1; \
		fi; \
		if ! grep -qF -f $$case $$log; then \
			echo "place-check-bad: $$base failed without the expected message"; tail -n 20 $$log; exit 1; \
		fi; \
		echo "place-check-bad: $$base fails as expected"; \
	done
