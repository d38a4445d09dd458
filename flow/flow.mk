# PHYSICAL FLOW
THREADS ?= 4
FLOW_BUILD ?= build/flow
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_INCLUDES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["inc"]))')

FLOW_ENV := FLOW_BUILD=$(FLOW_BUILD) THREADS=$(THREADS) TMPDIR=/tmp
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

.PHONY: synth floorplan pdn place-global check-global place place-check place-check-bad cts global-route route route-repair final gds flow-reports

synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb
pdn: $(FLOW_BUILD)/3_pdn.odb
place-global: $(FLOW_BUILD)/4_1_global.odb
place: $(FLOW_BUILD)/4_place.odb
cts: $(FLOW_BUILD)/5_cts.odb
global-route: $(FLOW_BUILD)/6_1_global_route.odb
route: $(FLOW_BUILD)/6_2_route.odb
route-repair: $(FLOW_BUILD)/6_3_route_repair.odb
final: $(FLOW_BUILD)/final.odb
gds: $(FLOW_BUILD)/final.gds
flow-reports: $(foreach corner,SS TT FF,$(FLOW_BUILD)/reports/final_$(corner).txt) $(FLOW_BUILD)/reports/final_shift_FF.txt \
	$(foreach corner,SS FF,$(FLOW_BUILD)/reports/final_capture_$(corner).txt) $(FLOW_BUILD)/final.png \
	$(FLOW_BUILD)/reports/congestion.png

$(FLOW_BUILD)/1_synth.v: flow/synth.tcl flow/settings.tcl design.json $(RTL_FILES)
	@test -n "$(strip $(RTL_FILES))" || { echo "flow: no RTL files in design.json"; exit 1; }
	$(call flow_stage,1_synth,yosys -c flow/synth.tcl)

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/1_synth.v flow/floorplan.tcl constraints/func.sdc $(FLOW_COMMON)
	$(call flow_stage,2_floorplan,openroad -threads $(THREADS) -no_splash -exit flow/floorplan.tcl)

$(FLOW_BUILD)/3_pdn.odb: $(FLOW_BUILD)/2_floorplan.odb flow/pdn.tcl $(FLOW_COMMON)
	$(call flow_stage,3_pdn,openroad -threads $(THREADS) -no_splash -exit flow/pdn.tcl)

$(FLOW_BUILD)/4_1_global.odb: $(FLOW_BUILD)/3_pdn.odb flow/global_place.tcl flow/scan.tcl constraints/func.sdc $(FLOW_COMMON)
	$(call flow_stage,4_1_global,openroad -threads $(THREADS) -no_splash -exit flow/global_place.tcl)

# Placement and the tree repair mirror no cell: the mirroring step flipped a different set of cells from one
# database from run to run, on one thread too, for 1.5% of wire length
$(FLOW_BUILD)/4_place.odb: $(FLOW_BUILD)/4_1_global.odb flow/place.tcl flow/picture.tcl flow/shift_check.tcl constraints/func.sdc \
	constraints/shift.sdc $(FLOW_COMMON)
	$(call flow_stage,4_place,openroad -threads $(THREADS) -no_splash -exit flow/place.tcl)
	$(call flow_stage,4_shift,openroad -threads $(THREADS) -no_splash -exit flow/shift_check.tcl)

$(FLOW_BUILD)/5_1_cts.odb: $(FLOW_BUILD)/4_place.odb flow/cts.tcl constraints/func.sdc $(FLOW_COMMON)
	$(call flow_stage,5_1_cts,openroad -threads $(THREADS) -no_splash -exit flow/cts.tcl)

$(FLOW_BUILD)/5_cts.odb: $(FLOW_BUILD)/5_1_cts.odb flow/cts_repair.tcl constraints/func.sdc $(FLOW_COMMON)
	$(call flow_stage,5_2_cts_repair,openroad -threads $(THREADS) -no_splash -exit flow/cts_repair.tcl)

# Capture hold at global route, one corner a session
$(FLOW_BUILD)/6_1_global_route.odb: $(FLOW_BUILD)/5_cts.odb flow/global_route.tcl flow/report.tcl constraints/func.sdc constraints/capture.sdc \
	$(FLOW_COMMON)
	$(call flow_stage,6_1_global_route,openroad -threads $(THREADS) -no_splash -exit flow/global_route.tcl)
	$(call flow_stage,6_1_capture_SS,STAGE=6_1_global_route MODE=capture CORNER=SS openroad -threads $(THREADS) -no_splash -exit flow/report.tcl)
	$(call flow_stage,6_1_capture_FF,STAGE=6_1_global_route MODE=capture CORNER=FF openroad -threads $(THREADS) -no_splash -exit flow/report.tcl)
	@head -n 1 $(FLOW_BUILD)/reports/global_route_capture_SS.txt $(FLOW_BUILD)/reports/global_route_capture_FF.txt

$(FLOW_BUILD)/6_2_route.odb: $(FLOW_BUILD)/6_1_global_route.odb flow/detail_route.tcl $(FLOW_COMMON)
	$(call flow_stage,6_2_route,openroad -threads $(THREADS) -no_splash -exit flow/detail_route.tcl)

$(FLOW_BUILD)/6_3_route_repair.odb: $(FLOW_BUILD)/6_2_route.odb flow/route_repair.tcl constraints/func.sdc $(FLOW_COMMON)
	$(call flow_stage,6_3_route_repair,openroad -threads $(THREADS) -no_splash -exit flow/route_repair.tcl)

$(FLOW_BUILD)/7_filled.odb: $(FLOW_BUILD)/6_3_route_repair.odb flow/final.tcl $(FLOW_COMMON)
	$(call flow_stage,7_fill,openroad -threads $(THREADS) -no_splash -exit flow/final.tcl)

# The final database, DEF, netlist and SPEF come from the ECO stage
$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/7_filled.odb flow/eco.tcl constraints/func.sdc $(FLOW_COMMON)
	$(call flow_stage,7_eco,openroad -threads $(THREADS) -no_splash -exit flow/eco.tcl)

$(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.v $(FLOW_BUILD)/final.spef: $(FLOW_BUILD)/final.odb

# Timing on the extracted layout, one corner a session
$(FLOW_BUILD)/reports/final_shift_%.txt: $(FLOW_BUILD)/final.odb flow/report.tcl constraints/shift.sdc $(FLOW_COMMON)
	$(call flow_stage,8_report_shift_$*,MODE=shift CORNER=$* openroad -threads $(THREADS) -no_splash -exit flow/report.tcl)

$(FLOW_BUILD)/reports/final_capture_%.txt: $(FLOW_BUILD)/final.odb flow/report.tcl constraints/capture.sdc $(FLOW_COMMON)
	$(call flow_stage,8_report_capture_$*,MODE=capture CORNER=$* openroad -threads $(THREADS) -no_splash -exit flow/report.tcl)

$(FLOW_BUILD)/reports/final_%.txt: $(FLOW_BUILD)/final.odb flow/report.tcl constraints/func.sdc constraints/shift.sdc $(FLOW_COMMON)
	$(call flow_stage,8_report_$*,CORNER=$* openroad -threads $(THREADS) -no_splash -exit flow/report.tcl)

# GDS
# The platform's utilities write KLayout's technology file, with the platform's layer map, and merge the cells' GDS
# into the DEF. The SRAMs have only an abstract, so their cells stay empty.
GDS_CELLS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LEF_ALL := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x34.lef
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.odb
	@mkdir -p $(FLOW_LOGS)
	$(KLAYOUT_PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
		--output $(FLOW_BUILD)/klayout.lyt --lef-files $(LEF_ALL) --reference-dir $(FLOW_BUILD) > $(FLOW_LOGS)/8_gds.log 2>&1
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=riverside_csi -rd in_def=$(FLOW_BUILD)/final.def \
		-rd in_files="$(GDS_CELLS)" -rd seal_file="" -rd out_file=$(FLOW_BUILD)/final.gds \
		-rd tech_file=$(FLOW_BUILD)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py >> $(FLOW_LOGS)/8_gds.log 2>&1 \
		|| { tail -n 30 $(FLOW_LOGS)/8_gds.log; echo "flow: GDS FAILED"; rm -f $@; exit 1; }
	@if grep -q "ERROR" $(FLOW_LOGS)/8_gds.log; then grep ERROR $(FLOW_LOGS)/8_gds.log | head; rm -f $@; echo "flow: GDS FAILED"; exit 1; fi
	@echo "flow: GDS written to $@"

$(FLOW_BUILD)/final.png: $(FLOW_BUILD)/final.gds flow/route_picture.py
	$(KLAYOUT_PYTHON) flow/route_picture.py $(FLOW_BUILD)/final.gds $@

# Congestion map of the first global route
$(FLOW_BUILD)/reports/congestion.png: $(FLOW_BUILD)/5_cts.odb flow/congestion_map.tcl flow/congestion_picture.py $(FLOW_COMMON)
	@mkdir -p $(FLOW_BUILD)/reports
	$(call flow_stage,6_1_congestion,QT_QPA_PLATFORM=offscreen CONGESTION_CSV=$(FLOW_BUILD)/reports/congestion.csv openroad -gui -threads $(THREADS) -no_splash -exit flow/congestion_map.tcl)
	python3 flow/congestion_picture.py $(FLOW_BUILD)/reports/congestion.csv $@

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
