# HAND-OFF VIEWS
# Before routing, on a copy of a placed or clock-tree database, which make then leaves alone:
# make views-liberty views-compare VIEWS_DB=COPY.odb VIEWS_SPEF= VIEWS_CLOCK_TREE=0 (1 once the tree is built)
# VIEWS_BUILD=FOLDER writes every view, check and log there instead
VIEWS_BUILD ?= build/views
VIEWS_DB ?= $(FLOW_BUILD)/final.odb
VIEWS_SPEF ?= $(FLOW_BUILD)/final.spef
VIEWS_GDS ?= $(FLOW_BUILD)/final.gds
VIEWS_CLOCK_TREE ?= 1
VIEWS_THREADS ?= 2
VIEWS_CORNERS := ss tt ff
VIEWS_MODES := func shift capture
VIEWS_TEST_MODES := shift capture
VIEWS_TEST_CORNERS := ss ff
VIEWS_SLACK_CORNERS := ss ff
VIEWS_LOGS := $(VIEWS_BUILD)/logs
VIEWS_COMPARE := $(VIEWS_BUILD)/compare
VIEWS_ARRIVALS := $(VIEWS_BUILD)/arrivals
VIEWS_CHECKS := $(VIEWS_BUILD)/checks

VIEWS_NAME := $(VIEWS_BUILD)/riverside_csi
VIEWS_LIBERTY := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_NAME)_$(corner).lib)
VIEWS_EARLY := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_NAME)_$(corner)_early.lib)
VIEWS_TESTS := $(foreach mode,$(VIEWS_TEST_MODES),$(foreach corner,$(VIEWS_TEST_CORNERS),$(mode)_$(corner)))
VIEWS_TEST_LIBERTY := $(foreach test,$(VIEWS_TESTS),$(VIEWS_NAME)_$(test).lib $(VIEWS_NAME)_$(test)_early.lib)
VIEWS_SDC := $(foreach mode,$(VIEWS_MODES),$(VIEWS_NAME)_$(mode).sdc)
VIEWS_ENV := VIEWS_DB=$(VIEWS_DB) VIEWS_CLOCK_TREE=$(VIEWS_CLOCK_TREE) TMPDIR=/tmp
VIEWS_OPENROAD := openroad -threads $(VIEWS_THREADS) -no_splash -exit
VIEWS_STA := sta -no_init -no_splash -exit
VIEWS_COMMON := flow/settings.tcl flow/procs.tcl
VIEWS_SDC_SOURCES := $(foreach mode,$(VIEWS_MODES),constraints/$(mode).sdc)

# A view's name is its corner (the functional views) or its mode and corner (shift_ss)
views_mode = $(if $(findstring _,$(1)),$(firstword $(subst _, ,$(1))),func)
views_corner = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(lastword $(subst _, ,$(1))))))

# Runs a step with its log, and shows the log's end when it fails. A step that fails after writing its file removes it,
# so that the next make does not take it for current.
define views_step
	@mkdir -p $(VIEWS_LOGS)
	@echo "views: $(1) (log $(VIEWS_LOGS)/$(1).log)"
	@if ! $(VIEWS_ENV) $(2) > $(VIEWS_LOGS)/$(1).log 2>&1; then \
		rm -f $@; tail -n 30 $(VIEWS_LOGS)/$(1).log; echo "views: $(1) FAILED"; exit 1; \
	fi
endef

.PHONY: views views-liberty views-compare views-check views-slack views-bad views-sources

# The sources in use, rewritten only when they change, so that views of another database are never mixed
VIEWS_SOURCES := $(VIEWS_BUILD)/sources.txt

views-sources:

$(VIEWS_SOURCES): views-sources
	@mkdir -p $(VIEWS_BUILD)
	@echo "database $(VIEWS_DB) spef $(VIEWS_SPEF) clock_tree $(VIEWS_CLOCK_TREE)" | cmp -s - $@ \
		|| echo "database $(VIEWS_DB) spef $(VIEWS_SPEF) clock_tree $(VIEWS_CLOCK_TREE)" > $@

views: $(VIEWS_NAME).gds $(VIEWS_NAME).lef $(VIEWS_NAME).v $(VIEWS_NAME).spef $(VIEWS_LIBERTY) $(VIEWS_EARLY) \
	$(VIEWS_TEST_LIBERTY) $(VIEWS_SDC) views-check views-slack

views-liberty: $(VIEWS_LIBERTY) $(VIEWS_EARLY) $(VIEWS_TEST_LIBERTY)

$(VIEWS_NAME).gds: $(VIEWS_GDS)
	@mkdir -p $(VIEWS_BUILD)
	cp $(word 1,$^) $@

$(VIEWS_NAME).lef: $(VIEWS_DB) $(VIEWS_SOURCES) scripts/views/abstract.tcl flow/settings.tcl
	$(call views_step,abstract,VIEWS_LEF=$@ $(VIEWS_OPENROAD) scripts/views/abstract.tcl)

$(VIEWS_NAME).v: $(VIEWS_DB) $(VIEWS_SOURCES) scripts/views/netlist.tcl flow/settings.tcl
	$(call views_step,netlist,VIEWS_NETLIST=$@ $(VIEWS_OPENROAD) scripts/views/netlist.tcl)

# Without a SPEF, placement estimates from the database stand in for it
ifeq ($(strip $(VIEWS_SPEF)),)
$(VIEWS_NAME).spef: $(VIEWS_DB) $(VIEWS_SOURCES) scripts/views/estimate_spef.tcl constraints/func.sdc $(VIEWS_COMMON)
	$(call views_step,estimate_spef,VIEWS_SPEF_OUT=$@ $(VIEWS_OPENROAD) scripts/views/estimate_spef.tcl)
else
$(VIEWS_NAME).spef: $(VIEWS_SPEF) $(VIEWS_SOURCES)
	@mkdir -p $(VIEWS_BUILD)
	cp $(word 1,$^) $@
endif

# LIBERTY
# One session a view writes the late and the early view: the functional mode at SS, TT and FF, and each test mode at
# SS and FF
define views_liberty
$(VIEWS_NAME)_$(1).lib $(VIEWS_NAME)_$(1)_early.lib &: $(VIEWS_DB) $(VIEWS_NAME).spef flow/views.tcl \
	scripts/views/parasitics.tcl scripts/views/early_view.tcl scripts/views/constraints.tcl \
	constraints/$(call views_mode,$(1)).sdc $(VIEWS_COMMON)
	$$(call views_step,liberty_$(1),VIEWS_SPEF=$(VIEWS_NAME).spef VIEWS_MODE=$(call views_mode,$(1)) \
		VIEWS_CORNER=$(call views_corner,$(1)) VIEWS_LIBERTY=$(VIEWS_NAME)_$(1).lib \
		VIEWS_LIBERTY_EARLY=$(VIEWS_NAME)_$(1)_early.lib $(VIEWS_OPENROAD) flow/views.tcl)
endef
$(foreach view,$(VIEWS_CORNERS) $(VIEWS_TESTS),$(eval $(call views_liberty,$(view))))

# STANDALONE CONSTRAINTS
# The project's constraints with the sign-off procedures replaced by the registers that they pick in the final database,
# each corner in a session of its own
.PRECIOUS: $(VIEWS_ARRIVALS)/%.tsv
$(VIEWS_ARRIVALS)/%.tsv: $(VIEWS_DB) $(VIEWS_NAME).spef scripts/views/clock_arrival.tcl scripts/views/parasitics.tcl \
	$(VIEWS_SDC_SOURCES) $(VIEWS_COMMON)
	@mkdir -p $(VIEWS_ARRIVALS)
	$(call views_step,arrival_$*,VIEWS_SPEF=$(VIEWS_NAME).spef VIEWS_MODE=$$(echo $* | cut -d_ -f1) \
		VIEWS_CORNER=$$(echo $* | cut -d_ -f2 | tr a-z A-Z) VIEWS_ARRIVAL=$@ $(VIEWS_OPENROAD) scripts/views/clock_arrival.tcl)

$(VIEWS_NAME)_%.sdc: constraints/%.sdc $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_ARRIVALS)/%_$(corner).tsv) \
	scripts/views/standalone_sdc.tcl
	$(call views_step,sdc_$*,tclsh scripts/views/standalone_sdc.tcl $< $(VIEWS_DB) $@ $(filter %.tsv,$^))
	@grep -h "^standalone_sdc:" $(VIEWS_LOGS)/sdc_$*.log

# CHECKS OF THE VIEWS
# The standalone constraints load in a plain sta on the hand-off netlist, and the abstract matches the floorplan
views-check: $(VIEWS_CHECKS)/lef.pass $(foreach mode,$(VIEWS_MODES),$(VIEWS_CHECKS)/sdc_$(mode).pass)

$(VIEWS_CHECKS)/lef.pass: $(VIEWS_NAME).lef $(VIEWS_DB) scripts/views/check_lef.tcl flow/settings.tcl
	@mkdir -p $(VIEWS_CHECKS)
	$(call views_step,check_lef,VIEWS_LEF=$< $(VIEWS_OPENROAD) scripts/views/check_lef.tcl)
	@grep -h "^ok:\|^check_lef:" $(VIEWS_LOGS)/check_lef.log
	@touch $@

$(VIEWS_CHECKS)/sdc_%.pass: $(VIEWS_NAME)_%.sdc $(VIEWS_NAME).v scripts/views/check_sdc.tcl flow/settings.tcl
	@mkdir -p $(VIEWS_CHECKS)
	$(call views_step,check_sdc_$*,VIEWS_SDC=$< VIEWS_NETLIST=$(VIEWS_NAME).v VIEWS_CORNER=SS $(VIEWS_STA) scripts/views/check_sdc.tcl)
	@grep -h "^check_sdc:" $(VIEWS_LOGS)/check_sdc_$*.log
	@touch $@

# PORT SLACK AGAINST THE PROJECT'S CONSTRAINTS
# Each mode at SS and FF on the final database and its SPEF, once with the project's constraints as sign-off reads them
# and once with the standalone file
VIEWS_SLACK := $(VIEWS_BUILD)/slack
VIEWS_SLACK_RUNS := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_SLACK_CORNERS),$(mode)_$(corner)))

define views_slack
$(VIEWS_SLACK)/project_$(1).tsv: $(VIEWS_DB) $(VIEWS_NAME).spef scripts/views/port_slack.tcl scripts/views/parasitics.tcl \
	constraints/$(call views_mode,$(1)).sdc $(VIEWS_COMMON)
	@mkdir -p $(VIEWS_SLACK)
	$$(call views_step,slack_project_$(1),VIEWS_SPEF=$(VIEWS_NAME).spef VIEWS_MODE=$(call views_mode,$(1)) \
		VIEWS_CORNER=$(call views_corner,$(1)) VIEWS_SLACK=$$@ $(VIEWS_OPENROAD) scripts/views/port_slack.tcl)

$(VIEWS_SLACK)/standalone_$(1).tsv: $(VIEWS_DB) $(VIEWS_NAME).spef $(VIEWS_NAME)_$(call views_mode,$(1)).sdc \
	scripts/views/port_slack.tcl scripts/views/parasitics.tcl $(VIEWS_COMMON)
	@mkdir -p $(VIEWS_SLACK)
	$$(call views_step,slack_standalone_$(1),VIEWS_SPEF=$(VIEWS_NAME).spef VIEWS_MODE=$(call views_mode,$(1)) \
		VIEWS_CORNER=$(call views_corner,$(1)) VIEWS_SDC=$(VIEWS_NAME)_$(call views_mode,$(1)).sdc VIEWS_SLACK=$$@ \
		$(VIEWS_OPENROAD) scripts/views/port_slack.tcl)
endef
$(foreach run,$(VIEWS_SLACK_RUNS),$(eval $(call views_slack,$(run))))

# Every mode and corner is compared before the target fails
views-slack: $(foreach run,$(VIEWS_SLACK_RUNS),$(VIEWS_SLACK)/project_$(run).tsv $(VIEWS_SLACK)/standalone_$(run).tsv)
	@failed=""; \
	for run in $(VIEWS_SLACK_RUNS); do \
		echo "views-slack: $$run (log $(VIEWS_SLACK)/compare_$$run.log, ports $(VIEWS_SLACK)/compare_$$run.tsv)"; \
		if ! $(PYTHON) scripts/views/compare_slack.py $(VIEWS_SLACK)/project_$$run.tsv $(VIEWS_SLACK)/standalone_$$run.tsv \
			--report $(VIEWS_SLACK)/compare_$$run.tsv > $(VIEWS_SLACK)/compare_$$run.log 2>&1; then \
			failed="$$failed $$run"; \
		fi; \
		grep -v "differs by\| only$$" $(VIEWS_SLACK)/compare_$$run.log; \
		grep "differs by\| only$$" $(VIEWS_SLACK)/compare_$$run.log | head -n 10; \
	done; \
	if [ -n "$$failed" ]; then echo "views-slack: FAILED at$$failed"; exit 1; fi

# MODEL AGAINST THE MACRO'S OWN TIMING
$(VIEWS_COMPARE)/own_%.tsv: $(VIEWS_NAME).v $(VIEWS_NAME).spef scripts/views/own_timing.tcl scripts/views/parasitics.tcl \
	scripts/views/constraints.tcl $(VIEWS_SDC_SOURCES) $(VIEWS_COMMON)
	@mkdir -p $(VIEWS_COMPARE)
	$(call views_step,own_$*,VIEWS_NETLIST=$(VIEWS_NAME).v VIEWS_SPEF=$(VIEWS_NAME).spef VIEWS_MODE=$(call views_mode,$*) \
		VIEWS_CORNER=$(call views_corner,$*) VIEWS_OWN=$@ $(VIEWS_OPENROAD) scripts/views/own_timing.tcl)

# Every view is compared, late and early, before the target fails
views-compare: $(VIEWS_LIBERTY) $(VIEWS_EARLY) $(VIEWS_TEST_LIBERTY) \
	$(foreach view,$(VIEWS_CORNERS) $(VIEWS_TESTS),$(VIEWS_COMPARE)/own_$(view).tsv)
	@failed=""; \
	for view in $(VIEWS_CORNERS) $(VIEWS_TESTS); do \
		echo "views-compare: $$view (log $(VIEWS_COMPARE)/compare_$$view.log, arcs $(VIEWS_COMPARE)/compare_$$view.tsv)"; \
		if ! $(PYTHON) scripts/views/compare_liberty.py $(VIEWS_NAME)_$$view.lib $(VIEWS_COMPARE)/own_$$view.tsv \
			--early $(VIEWS_NAME)_$${view}_early.lib --report $(VIEWS_COMPARE)/compare_$$view.tsv \
			> $(VIEWS_COMPARE)/compare_$$view.log 2>&1; then \
			failed="$$failed $$view"; \
		fi; \
		grep -v "differs by\|missing in" $(VIEWS_COMPARE)/compare_$$view.log; \
		grep "differs by\|missing in" $(VIEWS_COMPARE)/compare_$$view.log | head -n 10; \
	done; \
	if [ -n "$$failed" ]; then echo "views-compare: FAILED at$$failed"; exit 1; fi

# BAD INPUTS
# Each bad case must fail with the message in its .expect file (extended regular expressions). A case is a Tcl edit
# (NAME.patch.tcl, run by tclsh with the good view and the copy to write) of, by its name, the SS early view for the
# compare (compare_*), the shift SS late view for the compare (shift_*), the standalone capture constraints for the
# load check (sdc_capture_*), the standalone functional constraints for the load check (sdc_*) or for the port slack
# at SS (slack_*), the abstract (lef_*), or else the SS late view for the compare.
VIEWS_BAD := $(VIEWS_BUILD)/bad
VIEWS_BAD_CASES := tests/cases/views_bad

views-bad: $(VIEWS_LIBERTY) $(VIEWS_EARLY) $(VIEWS_TEST_LIBERTY) $(VIEWS_COMPARE)/own_ss.tsv $(VIEWS_COMPARE)/own_shift_ss.tsv \
	$(VIEWS_SDC) $(VIEWS_SLACK)/project_func_ss.tsv $(VIEWS_NAME).v $(VIEWS_NAME).lef $(VIEWS_NAME).spef
	@mkdir -p $(VIEWS_BAD)
	@for case in $(foreach folder,$(VIEWS_BAD_CASES),$(folder)/*.expect); do \
		name=$${case%.expect}; base=$$(basename $$name); log=$(VIEWS_BAD)/$$base.log; \
		late=$(VIEWS_NAME)_ss.lib; early=$(VIEWS_NAME)_ss_early.lib; own=$(VIEWS_COMPARE)/own_ss.tsv; \
		case $$base in \
			compare_*) source=$$early; early=$(VIEWS_BAD)/$$base.lib; target=$$early;; \
			shift_*) source=$(VIEWS_NAME)_shift_ss.lib; late=$(VIEWS_BAD)/$$base.lib; target=$$late; \
				early=$(VIEWS_NAME)_shift_ss_early.lib; own=$(VIEWS_COMPARE)/own_shift_ss.tsv;; \
			sdc_capture_*) source=$(VIEWS_NAME)_capture.sdc; target=$(VIEWS_BAD)/$$base.sdc;; \
			sdc_* | slack_*) source=$(VIEWS_NAME)_func.sdc; target=$(VIEWS_BAD)/$$base.sdc;; \
			lef_*) source=$(VIEWS_NAME).lef; target=$(VIEWS_BAD)/$$base.lef;; \
			*) source=$$late; late=$(VIEWS_BAD)/$$base.lib; target=$$late;; \
		esac; \
		if ! tclsh $$name.patch.tcl $$source $$target > $$log 2>&1; then \
			echo "views-bad: $$base could not be applied"; tail -n 5 $$log; exit 1; \
		fi; \
		check=""; \
		case "$$base $$target" in \
			slack_*) check="VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS_NAME).spef VIEWS_MODE=func VIEWS_CORNER=SS \
				VIEWS_SDC=$$target VIEWS_SLACK=$(VIEWS_BAD)/$$base.tsv $(VIEWS_OPENROAD) scripts/views/port_slack.tcl \
				&& $(PYTHON) scripts/views/compare_slack.py $(VIEWS_SLACK)/project_func_ss.tsv $(VIEWS_BAD)/$$base.tsv";; \
			*.lib) check="$(PYTHON) scripts/views/compare_liberty.py $$late $$own --early $$early";; \
			*.sdc) check="VIEWS_SDC=$$target VIEWS_NETLIST=$(VIEWS_NAME).v VIEWS_CORNER=SS $(VIEWS_STA) scripts/views/check_sdc.tcl";; \
			*.lef) check="VIEWS_LEF=$$target VIEWS_DB=$(VIEWS_DB) $(VIEWS_OPENROAD) scripts/views/check_lef.tcl";; \
		esac; \
		if [ -z "$$check" ]; then \
			echo "views-bad: $$base has no check"; exit 1; \
		fi; \
		if TMPDIR=/tmp bash -c "$$check" >> $$log 2>&1; then \
			echo "views-bad: $$base passed its check, but must fail"; exit 1; \
		fi; \
		if ! grep -qE -f $$case $$log; then \
			echo "views-bad: $$base failed without the expected message"; tail -n 20 $$log; exit 1; \
		fi; \
		echo "views-bad: $$base fails as expected"; \
	done
