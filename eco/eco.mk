# RANK RESTRICTION ECO
# The patched copy of the design lives in ECO_SOURCE and builds there with its own build folder.

ECO_SOURCE ?= $(or $(BUILD),build)/eco/src
ECO_MAKE = $(MAKE) -C $(ECO_SOURCE) THREADS=$(THREADS)

.PHONY: eco-source eco-bench eco-check-model eco-fourstate eco-synth

eco-source:
	@eco/apply.sh $(ECO_SOURCE)

eco-bench: eco-source
	$(ECO_MAKE) bench

eco-check-model: eco-bench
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
ECO_EDIT_INPUTS := eco/rank_edit.tcl constraints/func.sdc eco/rank_registers.tcl eco/rank_patch_ports.tcl $(FLOW_COMMON)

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

# A round that stops on pins without access points lists them for the next round, at most ECO_ROUTE_ROUNDS rounds
ECO_ROUTE_ROUNDS ?= 4

$(ECO_BUILD)/6_2_route.odb: $(ECO_BUILD)/8_1_edit.odb $(ECO_BUILD)/8_1_equiv.ok eco/rank_route.tcl eco/window_guard.tcl \
		$(FLOW_BUILD)/final.def $(FLOW_COMMON)
	@mkdir -p $(ECO_BUILD)/reports $(ECO_LOGS)
	@rm -f $(ECO_BUILD)/reports/route_unroute.txt
	@for round in $$(seq 1 $(ECO_ROUTE_ROUNDS)); do \
		log=$(ECO_LOGS)/8_2_route_$$round.log; \
		echo "eco: 8_2_route round $$round (log $$log)"; start=$$(date +%s); \
		if $(ECO_ENV) /usr/bin/time -v openroad -threads $(THREADS) -no_splash -exit eco/rank_route.tcl > $$log 2>&1; then \
			echo "eco: 8_2_route done in round $$round in $$(( $$(date +%s) - start )) s" | tee -a $(ECO_LOGS)/runtimes.txt; \
			exit 0; \
		fi; \
		echo "eco: 8_2_route round $$round stopped after $$(( $$(date +%s) - start )) s" | tee -a $(ECO_LOGS)/runtimes.txt; \
		pins=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $$log); \
		if [ -z "$$pins" ]; then tail -n 40 $$log; echo "eco: 8_2_route FAILED"; exit 1; fi; \
		echo "$$pins" | tee -a $(ECO_BUILD)/reports/route_unroute.txt; \
	done; \
	echo "eco: 8_2_route FAILED after $(ECO_ROUTE_ROUNDS) rounds"; exit 1

eco-route: $(ECO_BUILD)/6_2_route.odb

# From the routed ECO on, the base's own stages run in the ECO build: electrical repair, fill and extraction, flavour
# swaps, GDS and the timing reports. Its routed database is never remade from the base's earlier stages.
ECO_FLOW = $(MAKE) -o $(ECO_BUILD)/6_2_route.odb FLOW_BUILD=$(ECO_BUILD)
ECO_REPORTS := $(foreach corner,SS TT FF,$(ECO_BUILD)/reports/final_$(corner).txt) $(ECO_BUILD)/reports/final_shift_FF.txt \
	$(foreach corner,SS FF,$(ECO_BUILD)/reports/final_capture_$(corner).txt) $(ECO_BUILD)/final.png

eco-final: $(ECO_BUILD)/6_2_route.odb
	$(ECO_FLOW) $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.gds $(ECO_REPORTS)

# OWN CHECKS OF THE ECO BLOCK
# The base's checks run on the ECO build with their own output folders. The four-state simulation and the model
# check run on the patched copy. The abstract must equal release 1.1's, since pins and outline are kept.
ECO_VIEWS := $(or $(BUILD),build)/eco/views
ECO_CHECK_VARS = FLOW_BUILD=$(ECO_BUILD) VIEWS_BUILD=$(ECO_VIEWS) CHECKS_BUILD=$(or $(BUILD),build)/eco/checks SCAN_DB=$(ECO_BUILD)/final.odb \
	SCAN_DIR=$(or $(BUILD),build)/eco/scan ABUTMENT_OUT=$(or $(BUILD),build)/eco/abutment \
	ABUTMENT_NETLIST=$(ECO_BUILD)/final.v ABUTMENT_DEF=$(ECO_BUILD)/final.def ABUTMENT_GDS=$(ECO_BUILD)/final.gds \
	ABUTMENT_SPEF=$(ECO_BUILD)/final.spef
ECO_CHECK_MAKE = $(MAKE) -o $(ECO_BUILD)/6_2_route.odb $(ECO_CHECK_VARS)
BASE_LEF := $(VIEWS_BUILD)/riverside_csi.lef
ECO_LEF := $(ECO_VIEWS)/riverside_csi.lef

.PHONY: eco-own-checks eco-own-checks-bad eco-lef-equal eco-lef-equal-bad

eco-own-checks: eco-final
	@status=0; \
	$(ECO_CHECK_MAKE) -k check-clock check-cells scan-shift abutment hold-classes || status=1; \
	$(ECO_MAKE) -k fourstate check-model || status=1; \
	$(ECO_CHECK_MAKE) -j3 views views-compare || status=1; \
	$(MAKE) eco-lef-equal || status=1; \
	exit $$status

# The DATE line of the abstract is left out of the compare
eco-lef-equal:
	@python3 eco/lef_equal.py $(BASE_LEF) $(ECO_LEF)

eco-lef-equal-bad:
	@mkdir -p $(ECO_VIEWS)/bad
	@sed 's/^\(\s*SIZE\s\+\S\+\s\+BY\s\+\)\S\+/\1 226.9/' $(ECO_LEF) > $(ECO_VIEWS)/bad/taller_outline.lef
	@if python3 eco/lef_equal.py $(BASE_LEF) $(ECO_VIEWS)/bad/taller_outline.lef > $(ECO_VIEWS)/bad/lef_equal.log 2>&1; then \
		echo "eco-lef-equal-bad: a taller outline passed, but must fail"; exit 1; \
	fi
	@grep -q "^LEF DIFFERS" $(ECO_VIEWS)/bad/lef_equal.log \
		|| { echo "eco-lef-equal-bad: failed without the expected message"; cat $(ECO_VIEWS)/bad/lef_equal.log; exit 1; }
	@echo "eco-lef-equal-bad: a taller outline fails as expected"

eco-own-checks-bad: eco-lef-equal-bad

# REPORTS WITH EVERY RANK ALLOWED
# The eleven runs of release 1.1 send masks that allow every rank, so their expected reports in the patched copy must
# equal the committed ones byte for byte
ECO_RELEASE_RUNS := workload throttle malformed core_reset chain_reset apb_reset config registers extreme fast_reports fast_config

.PHONY: eco-reports-equal eco-reports-equal-bad

eco-reports-equal: eco-source
	@python3 eco/reports_equal.py tests/cases/bench $(ECO_SOURCE)/tests/cases/bench $(ECO_RELEASE_RUNS)

eco-reports-equal-bad: eco-source
	@rm -rf $(ECO_SOURCE)/../reports_bad && mkdir -p $(ECO_SOURCE)/../reports_bad
	@cp $(ECO_SOURCE)/tests/cases/bench/*_expect.hex $(ECO_SOURCE)/../reports_bad/
	@sed -i '3y/0123456789abcdef/123456789abcdef0/' $(ECO_SOURCE)/../reports_bad/config_expect.hex
	@if python3 eco/reports_equal.py tests/cases/bench $(ECO_SOURCE)/../reports_bad $(ECO_RELEASE_RUNS) \
		> $(ECO_SOURCE)/../reports_bad/log 2>&1; then \
		echo "eco-reports-equal-bad: a changed report passed, but must fail"; exit 1; \
	fi
	@grep -q "^REPORTS DIFFER: config" $(ECO_SOURCE)/../reports_bad/log \
		|| { echo "eco-reports-equal-bad: failed without the expected message"; cat $(ECO_SOURCE)/../reports_bad/log; exit 1; }
	@echo "eco-reports-equal-bad: a changed report of test=config fails as expected"

# Worst paths through new cells, after extraction and before the flavour swaps (7_filled) and after them (final)
ECO_PATHS := $(foreach stage,7_filled final,$(foreach corner,SS FF,$(ECO_BUILD)/reports/eco_paths_$(stage)_$(corner).txt))

.PHONY: eco-paths
eco-paths: $(ECO_PATHS)

$(ECO_BUILD)/reports/eco_paths_%.txt: eco/rank_paths.tcl
	$(call eco_stage,9_paths_$*,STAGE=$$(echo $* | sed 's/_[SF][SF]$$//') CORNER=$$(echo $* | sed 's/.*_//') \
		openroad -threads 4 -no_splash -exit eco/rank_paths.tcl)

# REPEATED ECO
# A second ECO run from the same base database, in a folder of its own, must give equal files at the same thread
# count. GDS and SPEF are compared without their time stamps.
ECO_REPEAT ?= $(or $(BUILD),build)/eco/flow_repeat
ECO_COMPARE_FILES := rank_patch.json 8_1_edit.odb 8_1_edit.v scan_chains.txt 6_2_route.odb 6_3_route_repair.odb \
	7_filled.odb 7_filled.spef final.odb final.def final.v final.spef final.gds

.PHONY: eco-repeat eco-compare

eco-repeat:
	$(MAKE) ECO_BUILD=$(ECO_REPEAT) $(ECO_REPEAT)/6_2_route.odb
	$(MAKE) -o $(ECO_REPEAT)/6_2_route.odb FLOW_BUILD=$(ECO_REPEAT) $(ECO_REPEAT)/final.gds $(ECO_REPEAT)/final.def \
		$(ECO_REPEAT)/final.spef

eco-compare:
	python3 scripts/repeat/compare_builds.py $(ECO_BUILD) $(ECO_REPEAT) --files $(ECO_COMPARE_FILES)
