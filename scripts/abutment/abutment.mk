# TWO-COPY ABUTMENT CHECK
# ABUTMENT_SOURCE=final times the routed macro with its SPEF and propagated clocks. Any other value names a stage of
# the flow (4_place, say) for a development run on views written from build/flow/STAGE.odb, with ideal clocks and no
# parasitics unless ABUTMENT_CLOCKS and ABUTMENT_SPEF say otherwise.
ABUTMENT_SOURCE ?= final
ABUTMENT_OUT := build/abutment/$(ABUTMENT_SOURCE)
ABUTMENT_LIMITS := signoff/riverside_csi.limits.toml
ABUTMENT_THREADS := 2
ABUTMENT_TIMEOUT := 3600
ABUTMENT_DRC_JOBS := 4
ABUTMENT_MACRO_LEFS := $(foreach master,fakeram_256x64 fakeram7_256x34,$(FLOW_HOME)/platforms/asap7/lef/$(master).lef)

ifneq ($(ABUTMENT_SOURCE),final)
ABUTMENT_VIEWS_DB ?= build/flow/$(ABUTMENT_SOURCE).odb
ABUTMENT_NETLIST ?= $(ABUTMENT_OUT)/views/riverside_csi.v
ABUTMENT_DEF ?= $(ABUTMENT_OUT)/views/riverside_csi.def
ABUTMENT_GDS ?= $(ABUTMENT_OUT)/views/riverside_csi.gds
ABUTMENT_SPEF ?=
ABUTMENT_CLOCKS ?= ideal
ABUTMENT_INPUTS := abutment-views
else
ABUTMENT_NETLIST ?= build/flow/final.v
ABUTMENT_DEF ?= build/flow/final.def
ABUTMENT_GDS ?= build/flow/final.gds
ABUTMENT_SPEF ?= build/flow/final.spef
ABUTMENT_CLOCKS ?= propagated
ABUTMENT_INPUTS :=
endif

ABUTMENT_ENV := ABUTMENT_NETLIST=$(ABUTMENT_NETLIST) ABUTMENT_SPEF=$(ABUTMENT_SPEF) ABUTMENT_CLOCKS=$(ABUTMENT_CLOCKS)

.PHONY: abutment abutment-timing abutment-geometry abutment-drc abutment-bad

abutment: abutment-timing abutment-geometry abutment-drc

# Views of a database before routing, for development runs. The database is no prerequisite, so that make never
# rebuilds the flow from here. The views are written again when the database or the script is newer.
.PHONY: abutment-views
abutment-views:
	@test -f $(ABUTMENT_VIEWS_DB) || { echo "abutment: cannot run: no database $(ABUTMENT_VIEWS_DB)"; exit 1; }
	@mkdir -p $(ABUTMENT_OUT)/views
	@views=$(ABUTMENT_OUT)/views; \
	if [ $$views/riverside_csi.v -nt $(ABUTMENT_VIEWS_DB) ] && [ $$views/riverside_csi.v -nt scripts/abutment/views.tcl ]; then \
		echo "abutment: views of $(ABUTMENT_VIEWS_DB) are up to date"; \
	else \
		echo "abutment: netlist, DEF and placement parasitics of $(ABUTMENT_VIEWS_DB) (log $$views/views.log)"; \
		ABUTMENT_DB=$(ABUTMENT_VIEWS_DB) ABUTMENT_VIEWS=$$views openroad -threads $(ABUTMENT_THREADS) -no_splash -exit \
			scripts/abutment/views.tcl > $$views/views.log 2>&1 || { tail -n 20 $$views/views.log; rm -f $$views/riverside_csi.v; exit 1; }; \
	fi
	@views=$(ABUTMENT_OUT)/views; \
	if [ $$views/riverside_csi.gds -nt $$views/riverside_csi.def ]; then \
		echo "abutment: GDS of the views is up to date"; \
	else \
		echo "abutment: GDS of the views' DEF (log $$views/gds.log)"; \
		$(KLAYOUT_PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
			--output $$views/klayout.lyt --lef-files $(LEF_ALL) --reference-dir $$views > $$views/gds.log 2>&1 \
		&& GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=riverside_csi -rd in_def=$$views/riverside_csi.def \
			-rd in_files="$(GDS_CELLS)" -rd seal_file="" -rd out_file=$$views/riverside_csi.gds \
			-rd tech_file=$$views/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py >> $$views/gds.log 2>&1 \
		&& ! grep -q ERROR $$views/gds.log || { tail -n 20 $$views/gds.log; rm -f $$views/riverside_csi.gds; exit 1; }; \
	fi

# Shell steps: generate the pair in $$folder with the buffers of $$insert, then time it at SS and at FF, one corner a
# session, and leave the verdict in $$status
ABUTMENT_TIMING_STEPS = mkdir -p $$folder; \
	python3 scripts/abutment/pair.py --netlist $(ABUTMENT_NETLIST) --limits $(ABUTMENT_LIMITS) --insert "$$insert" \
		--top $$folder/top.v --spef $$folder/top.spef --settings $$folder/pair.tcl || exit 1; \
	status=0; \
	for corner in SS FF; do \
		echo "abutment: timing at $$corner (log $$folder/timing_$$corner.log)"; \
		if ! $(ABUTMENT_ENV) ABUTMENT_CORNER=$$corner ABUTMENT_TOP=$$folder/top.v ABUTMENT_TOP_SPEF=$$folder/top.spef \
			ABUTMENT_SETTINGS=$$folder/pair.tcl timeout $(ABUTMENT_TIMEOUT) sta -threads $(ABUTMENT_THREADS) -no_splash -exit \
			scripts/abutment/timing.tcl > $$folder/timing_$$corner.log 2>&1; then \
			status=1; \
		fi; \
		grep -E "^(abutment |FAIL|seam |est_|rpt_|(SS|FF) (setup|hold))" $$folder/timing_$$corner.log || tail -n 20 $$folder/timing_$$corner.log; \
	done

abutment-timing: $(ABUTMENT_INPUTS)
	@folder=$(ABUTMENT_OUT)/pair; insert=; $(ABUTMENT_TIMING_STEPS); exit $$status

abutment-geometry: $(ABUTMENT_INPUTS)
	@mkdir -p $(ABUTMENT_OUT)
	@python3 scripts/abutment/geometry.py $(ABUTMENT_DEF) 2>&1 | tee $(ABUTMENT_OUT)/geometry.log; exit $${PIPESTATUS[0]}

# The kit's DRC deck on two abutted copies and on one copy, with $$offset um between the copies beyond abutment, into
# $$folder
ABUTMENT_DRC_STEPS = mkdir -p $$folder; \
	echo "abutment: DRC of the pair and of one copy (report $$folder/report.txt, log $$folder/drc.log)"; \
	$(KLAYOUT_PYTHON) scripts/abutment/drc.py --gds $(ABUTMENT_GDS) --def $(ABUTMENT_DEF) \
		$(foreach lef,$(ABUTMENT_MACRO_LEFS),--lef $(lef)) --out $$folder --jobs $(ABUTMENT_DRC_JOBS) --shift $$offset \
		> $$folder/drc.log 2>&1; \
	status=$$?; \
	grep -E "^(abutment drc|FAIL)" $$folder/drc.log || tail -n 20 $$folder/drc.log

abutment-drc: $(ABUTMENT_INPUTS)
	@folder=$(ABUTMENT_OUT)/drc; offset=0; $(ABUTMENT_DRC_STEPS); exit $$status

# BAD INPUTS
# Each case must fail with a line of its .expect file. NAME.insert puts buffers into the generated top (timing),
# NAME.sed edits a copy of the macro's DEF (geometry), and NAME.shift moves the east copy by that many um east of
# abutment, west when negative (DRC).
abutment-bad: $(ABUTMENT_INPUTS)
	@mkdir -p $(ABUTMENT_OUT)/bad
	@for case in tests/cases/abutment_bad/*.expect; do \
		name=$${case%.expect}; base=$$(basename $$name); folder=$(ABUTMENT_OUT)/bad/$$base; log=$$folder.log; \
		rm -rf $$folder; mkdir -p $$folder; \
		if [ -e $$name.insert ]; then \
			( insert=$$name.insert; $(ABUTMENT_TIMING_STEPS); exit $$status ) > $$log 2>&1; \
			status=$$?; cat $$folder/timing_*.log >> $$log; \
		elif [ -e $$name.sed ]; then \
			sed -f $$name.sed $(ABUTMENT_DEF) > $$folder/riverside_csi.def || exit 1; \
			if cmp -s $(ABUTMENT_DEF) $$folder/riverside_csi.def; then \
				echo "abutment-bad: $$base: the edit changed nothing in $(ABUTMENT_DEF)"; exit 1; \
			fi; \
			python3 scripts/abutment/geometry.py $$folder/riverside_csi.def > $$log 2>&1; \
			status=$$?; \
		elif [ -e $$name.shift ]; then \
			( offset=$$(cat $$name.shift); $(ABUTMENT_DRC_STEPS); cat $$folder/report.txt; exit $$status ) > $$log 2>&1; \
			status=$$?; \
		else \
			echo "abutment-bad: $$base has no insert file, DEF edit or shift"; exit 1; \
		fi; \
		if [ $$status -eq 0 ]; then \
			echo "abutment-bad: $$base passed the check, but must fail"; exit 1; \
		fi; \
		if ! grep -qF -f $$case $$log; then \
			echo "abutment-bad: $$base failed without the expected message"; tail -n 20 $$log; exit 1; \
		fi; \
		echo "abutment-bad: $$base fails as expected: $$(grep -F -m 1 -f $$case $$log)"; \
	done
