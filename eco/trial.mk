# INCREMENTAL ROUTE TRIAL
# One buffer on one register's data input of the routed database, routed incrementally in a session that never
# extracts, then extracted and timed in func at SS and FF in sessions of their own. The targets read the final
# database, DEF and SPEF in FLOW_BUILD and never rebuild them, so a missing file stops them.
ECO_TRIAL_DIR ?= $(BUILD)/eco/route_trial
ECO_TRIAL_BAD_DIR ?= $(BUILD)/eco/route_trial_bad
ECO_TRIAL_SCRIPT := eco/incremental_route_trial.tcl
ECO_TRIAL_OPENROAD = openroad -threads $(THREADS) -no_splash -exit

.PHONY: eco-route-trial eco-route-trial-bad

eco-route-trial:
	@test -e $(FLOW_BUILD)/final.odb && test -e $(FLOW_BUILD)/final.spef && test -e $(FLOW_BUILD)/final.def || { echo "eco-route-trial: no final database, DEF and SPEF in $(FLOW_BUILD)"; exit 1; }
	@mkdir -p $(ECO_TRIAL_DIR)/logs
	@echo "eco-route-trial: route (log $(ECO_TRIAL_DIR)/logs/route.log)"
	@if ! FLOW_BUILD=$(FLOW_BUILD) THREADS=$(THREADS) TMPDIR=/tmp ECO_TRIAL_DIR=$(ECO_TRIAL_DIR) ECO_TRIAL_STEP=route \
		/usr/bin/time -v -o $(ECO_TRIAL_DIR)/logs/route.time $(ECO_TRIAL_OPENROAD) $(ECO_TRIAL_SCRIPT) > $(ECO_TRIAL_DIR)/logs/route.log 2>&1; then \
		tail -n 40 $(ECO_TRIAL_DIR)/logs/route.log; echo "eco-route-trial: route FAILED"; exit 1; \
	fi
	@echo "eco-route-trial: extract (log $(ECO_TRIAL_DIR)/logs/extract.log)"
	@if ! FLOW_BUILD=$(FLOW_BUILD) THREADS=$(THREADS) TMPDIR=/tmp ECO_TRIAL_DIR=$(ECO_TRIAL_DIR) ECO_TRIAL_STEP=extract \
		/usr/bin/time -v -o $(ECO_TRIAL_DIR)/logs/extract.time $(ECO_TRIAL_OPENROAD) $(ECO_TRIAL_SCRIPT) > $(ECO_TRIAL_DIR)/logs/extract.log 2>&1; then \
		tail -n 40 $(ECO_TRIAL_DIR)/logs/extract.log; echo "eco-route-trial: extract FAILED"; exit 1; \
	fi
	@for corner in SS FF; do \
		echo "eco-route-trial: func at $$corner (log $(ECO_TRIAL_DIR)/logs/report_$$corner.log)"; \
		if ! FLOW_BUILD=$(ECO_TRIAL_DIR) THREADS=$(THREADS) TMPDIR=/tmp CORNER=$$corner \
			$(ECO_TRIAL_OPENROAD) flow/report.tcl > $(ECO_TRIAL_DIR)/logs/report_$$corner.log 2>&1; then \
			tail -n 40 $(ECO_TRIAL_DIR)/logs/report_$$corner.log; echo "eco-route-trial: report FAILED"; exit 1; \
		fi; \
	done
	@cat $(ECO_TRIAL_DIR)/summary.txt $(ECO_TRIAL_DIR)/route_steps.txt $(ECO_TRIAL_DIR)/extract_steps.txt
	@for session in route extract; do \
		echo "$$session session: $$(grep -E 'Maximum resident|Elapsed \(wall' $(ECO_TRIAL_DIR)/logs/$$session.time | sed 's/^\s*//' | paste -sd ';')"; \
	done
	@head -q -n 1 $(ECO_TRIAL_DIR)/reports/final_SS.txt $(ECO_TRIAL_DIR)/reports/final_FF.txt

# The register is moved by one site after legalization, so the check of unmoved cells must stop the trial before
# routing
eco-route-trial-bad:
	@test -e $(FLOW_BUILD)/final.odb && test -e $(FLOW_BUILD)/final.spef && test -e $(FLOW_BUILD)/final.def || { echo "eco-route-trial-bad: no final database, DEF and SPEF in $(FLOW_BUILD)"; exit 1; }
	@mkdir -p $(ECO_TRIAL_BAD_DIR)/logs
	@if FLOW_BUILD=$(FLOW_BUILD) THREADS=$(THREADS) TMPDIR=/tmp ECO_TRIAL_DIR=$(ECO_TRIAL_BAD_DIR) ECO_TRIAL_MOVE_CELL=1 \
		$(ECO_TRIAL_OPENROAD) $(ECO_TRIAL_SCRIPT) > $(ECO_TRIAL_BAD_DIR)/logs/route.log 2>&1; then \
		echo "eco-route-trial-bad: the trial passed with a moved cell, but must fail"; exit 1; \
	fi
	@if ! grep -q "after legalization: 1 pre-existing instances moved or changed" $(ECO_TRIAL_BAD_DIR)/logs/route.log; then \
		tail -n 20 $(ECO_TRIAL_BAD_DIR)/logs/route.log; echo "eco-route-trial-bad: failed without the expected message"; exit 1; \
	fi
	@grep -B 1 "pre-existing instances moved" $(ECO_TRIAL_BAD_DIR)/logs/route.log
	@echo "eco-route-trial-bad: moved cell found as expected"
