# HAND-OFF VIEWS
# Before routing, on a copy of a placed or clock-tree database, which make then leaves alone:
# make views-liberty views-compare VIEWS_DB=COPY.odb VIEWS_SPEF= VIEWS_CLOCK_TREE=0 (1 once the tree is built)
VIEWS_BUILD := build/views
VIEWS_DB ?= $(FLOW_BUILD)/final.odb
VIEWS_SPEF ?= $(FLOW_BUILD)/final.spef
VIEWS_GDS ?= $(FLOW_BUILD)/final.gds
VIEWS_CLOCK_TREE ?= 1
VIEWS_THREADS := 2
VIEWS_CORNERS := ss tt ff
VIEWS_LOGS := $(VIEWS_BUILD)/logs
VIEWS_COMPARE := $(VIEWS_BUILD)/compare

VIEWS_NAME := $(VIEWS_BUILD)/riverside_csi
VIEWS_LIBERTY := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_NAME)_$(corner).lib)
VIEWS_ENV := VIEWS_DB=$(VIEWS_DB) VIEWS_CLOCK_TREE=$(VIEWS_CLOCK_TREE) TMPDIR=/tmp
VIEWS_OPENROAD := openroad -threads $(VIEWS_THREADS) -no_splash -exit
VIEWS_COMMON := flow/settings.tcl flow/procs.tcl

# Runs a step with its log, and shows the log's end when it fails
define views_step
	@mkdir -p $(VIEWS_LOGS)
	@echo "views: $(1) (log $(VIEWS_LOGS)/$(1).log)"
	@if ! $(VIEWS_ENV) $(2) > $(VIEWS_LOGS)/$(1).log 2>&1; then \
		tail -n 30 $(VIEWS_LOGS)/$(1).log; echo "views: $(1) FAILED"; exit 1; \
	fi
endef

.PHONY: views views-liberty views-compare views-bad views-sources

# The sources in use, rewritten only when they change, so that views of another database are never mixed
VIEWS_SOURCES := $(VIEWS_BUILD)/sources.txt

views-sources:

$(VIEWS_SOURCES): views-sources
	@mkdir -p $(VIEWS_BUILD)
	@echo "database $(VIEWS_DB) spef $(VIEWS_SPEF) clock_tree $(VIEWS_CLOCK_TREE)" | cmp -s - $@ \
		|| echo "database $(VIEWS_DB) spef $(VIEWS_SPEF) clock_tree $(VIEWS_CLOCK_TREE)" > $@

views: $(VIEWS_NAME).gds $(VIEWS_NAME).lef $(VIEWS_NAME).v $(VIEWS_NAME).spef $(VIEWS_LIBERTY) \
	$(VIEWS_NAME)_func.sdc $(VIEWS_NAME)_shift.sdc

views-liberty: $(VIEWS_LIBERTY)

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

$(VIEWS_NAME)_%.lib: $(VIEWS_DB) $(VIEWS_NAME).spef flow/views.tcl scripts/views/parasitics.tcl constraints/func.sdc $(VIEWS_COMMON)
	$(call views_step,liberty_$*,VIEWS_SPEF=$(VIEWS_NAME).spef VIEWS_CORNER=$$(echo $* | tr a-z A-Z) VIEWS_LIBERTY=$@ \
		$(VIEWS_OPENROAD) flow/views.tcl)

$(VIEWS_NAME)_%.sdc: constraints/%.sdc
	@mkdir -p $(VIEWS_BUILD)
	cp $(word 1,$^) $@

# MODEL AGAINST THE MACRO'S OWN TIMING
$(VIEWS_COMPARE)/own_%.tsv: $(VIEWS_NAME).v $(VIEWS_NAME).spef scripts/views/own_timing.tcl scripts/views/parasitics.tcl \
	constraints/func.sdc $(VIEWS_COMMON)
	@mkdir -p $(VIEWS_COMPARE)
	$(call views_step,own_$*,VIEWS_NETLIST=$(VIEWS_NAME).v VIEWS_SPEF=$(VIEWS_NAME).spef \
		VIEWS_CORNER=$$(echo $* | tr a-z A-Z) VIEWS_OWN=$@ $(VIEWS_OPENROAD) scripts/views/own_timing.tcl)

# Every corner is compared before the target fails
views-compare: $(VIEWS_LIBERTY) $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_COMPARE)/own_$(corner).tsv)
	@failed=""; \
	for corner in $(VIEWS_CORNERS); do \
		echo "views-compare: $$corner (log $(VIEWS_COMPARE)/compare_$$corner.log, arcs $(VIEWS_COMPARE)/compare_$$corner.tsv)"; \
		if ! $(PYTHON) scripts/views/compare_liberty.py $(VIEWS_NAME)_$$corner.lib $(VIEWS_COMPARE)/own_$$corner.tsv \
			--report $(VIEWS_COMPARE)/compare_$$corner.tsv > $(VIEWS_COMPARE)/compare_$$corner.log 2>&1; then \
			failed="$$failed $$corner"; \
		fi; \
		grep -v "differs by\|missing in" $(VIEWS_COMPARE)/compare_$$corner.log; \
		grep "differs by\|missing in" $(VIEWS_COMPARE)/compare_$$corner.log | head -n 10; \
	done; \
	if [ -n "$$failed" ]; then echo "views-compare: FAILED at$$failed"; exit 1; fi

# Each bad case must fail with the message in its .expect file (extended regular expressions). A case is a Tcl edit
# (NAME.patch.tcl, run by tclsh with the SS Liberty and the copy to write) applied to a copy of the SS Liberty.
views-bad: $(VIEWS_LIBERTY) $(VIEWS_COMPARE)/own_ss.tsv
	@mkdir -p $(VIEWS_COMPARE)/bad
	@for case in tests/cases/views_bad/*.expect; do \
		name=$${case%.expect}; base=$$(basename $$name); liberty=$(VIEWS_COMPARE)/bad/$$base.lib; \
		log=$(VIEWS_COMPARE)/bad/$$base.log; \
		if ! tclsh $$name.patch.tcl $(VIEWS_NAME)_ss.lib $$liberty > $$log 2>&1; then \
			echo "views-bad: $$base could not be applied"; tail -n 5 $$log; exit 1; \
		fi; \
		if $(PYTHON) scripts/views/compare_liberty.py $$liberty $(VIEWS_COMPARE)/own_ss.tsv >> $$log 2>&1; then \
			echo "views-bad: $$base passed the compare, but must fail"; exit 1; \
		fi; \
		if ! grep -qE -f $$case $$log; then \
			echo "views-bad: $$base failed without the expected message"; tail -n 20 $$log; exit 1; \
		fi; \
		echo "views-bad: $$base fails as expected"; \
	done
