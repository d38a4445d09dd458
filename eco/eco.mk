# RANK RESTRICTION ECO
# The patched copy of the design lives in ECO_SOURCE and builds there with its own build folder.

ECO_SOURCE ?= $(or $(BUILD),build)/eco/src
ECO_MAKE = $(MAKE) -C $(ECO_SOURCE) THREADS=$(THREADS)

.PHONY: eco-source eco-bench eco-check-model eco-fourstate eco-synth

eco-source:
	@eco/apply.sh $(ECO_SOURCE)

eco-bench: eco-source
	$(ECO_MAKE) bench

eco-check-model: eco-source
	$(ECO_MAKE) check-model

eco-fourstate: eco-source
	$(ECO_MAKE) fourstate

# The patched copy through the frozen synthesis script, the netlist that equivalence compares with
eco-synth: eco-source
	$(ECO_MAKE) synth

# ECO ON THE ROUTED BLOCK
# Stages of the ECO build read the release 1.1 block from FLOW_BUILD and write to ECO_BUILD
ECO_BUILD ?= $(or $(BUILD),build)/eco/flow
ECO_LOGS := $(ECO_BUILD)/logs
ECO_ENV = ECO_BASE=$(FLOW_BUILD) ECO_BUILD=$(ECO_BUILD) FLOW_BUILD=$(ECO_BUILD) THREADS=$(THREADS) TMPDIR=/tmp
ECO_EDIT_INPUTS := eco/rank_edit.tcl eco/rank_registers.tcl eco/rank_patch_ports.tcl $(FLOW_COMMON)

define eco_stage
	@mkdir -p $(ECO_LOGS)
	@echo "eco: $(1) (log $(ECO_LOGS)/$(1).log)"
	@start=$$(date +%s); \
	if $(ECO_ENV) $(2) > $(ECO_LOGS)/$(1).log 2>&1; then \
		echo "eco: $(1) done in $$(( $$(date +%s) - start )) s" | tee -a $(ECO_LOGS)/runtimes.txt; \
	else \
		tail -n 40 $(ECO_LOGS)/$(1).log; echo "eco: $(1) FAILED"; exit 1; \
	fi
endef

.PHONY: eco-patch eco-edit eco-equiv

eco-patch: $(ECO_BUILD)/rank_patch.json
eco-edit: $(ECO_BUILD)/8_1_edit.odb

# The patch logic, mapped with the frozen synthesis's Liberty copies and cell choices
$(ECO_BUILD)/rank_patch.json: eco/rank_patch.sv eco/rank_patch.tcl flow/settings.tcl $(FLOW_BUILD)/1_synth.v
	$(call eco_stage,8_0_patch,ECO_LIB_DIR=$(FLOW_BUILD)/lib ECO_PATCH_DIR=$(ECO_BUILD) yosys -c eco/rank_patch.tcl)

$(ECO_BUILD)/8_1_edit.odb: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/scan_chains.txt $(ECO_BUILD)/rank_patch.json $(ECO_EDIT_INPUTS)
	$(call eco_stage,8_1_edit,openroad -threads $(THREADS) -no_splash -exit eco/rank_edit.tcl)

# Equivalence of the edited block with the patched synthesis, before any routing
eco-equiv: $(ECO_BUILD)/8_1_edit.odb eco-synth
	signoff run signoff/riverside_csi_rank.toml --only equiv -D flow_build=$(FLOW_BUILD) -D eco_build=$(ECO_BUILD) \
	  -D eco_stage=8_1_edit --out $(BUILD)/signoff/eco_equiv -j $(THREADS)

.PHONY: eco-route eco-final

# Equivalence passes before any routing
$(ECO_BUILD)/8_1_equiv.ok: $(ECO_BUILD)/8_1_edit.odb
	$(MAKE) eco-equiv
	@touch $@

$(ECO_BUILD)/6_2_route.odb: $(ECO_BUILD)/8_1_edit.odb $(ECO_BUILD)/8_1_equiv.ok eco/rank_route.tcl $(FLOW_COMMON)
	$(call eco_stage,8_2_route,/usr/bin/time -v openroad -threads $(THREADS) -no_splash -exit eco/rank_route.tcl)

eco-route: $(ECO_BUILD)/6_2_route.odb

# From the routed ECO on, the base's own stages run in the ECO build: electrical repair, fill and extraction, flavour
# swaps, GDS and the timing reports. Its routed database is never remade from the base's earlier stages.
ECO_FLOW = $(MAKE) -o $(ECO_BUILD)/6_2_route.odb FLOW_BUILD=$(ECO_BUILD)
ECO_REPORTS := $(foreach corner,SS TT FF,$(ECO_BUILD)/reports/final_$(corner).txt) $(ECO_BUILD)/reports/final_shift_FF.txt \
	$(foreach corner,SS FF,$(ECO_BUILD)/reports/final_capture_$(corner).txt) $(ECO_BUILD)/final.png

eco-final: $(ECO_BUILD)/6_2_route.odb
	$(ECO_FLOW) $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.gds $(ECO_REPORTS)
