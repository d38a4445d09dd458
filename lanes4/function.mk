# FOUR-LANE FUNCTION
# The bench, the model check, the four-state simulation and the control tests run in the four-lane copy with
# its lane count. Bad inputs show that each check that follows the lane count fails on two-lane figures.

L4_LANES := 4
L4_MAKE = $(MAKE) -C $(L4_SOURCE) THREADS=$(THREADS) BENCH_LANES=$(L4_LANES) CONTROL_LANES=$(L4_LANES)
L4_CHECKS := $(or $(BUILD),build)/bench_lanes4
L4_RUNS := workload throttle malformed core_reset chain_reset apb_reset config registers extreme fast_reports \
	fast_config masks

.PHONY: lanes4-bench-binary lanes4-bench lanes4-check-model lanes4-bench-schedule lanes4-bench-bad lanes4-fourstate lanes4-control \
	lanes4-control-bad lanes4-reports-equal lanes4-reports-equal-bad

# The copy's bench binary is built once, so that the targets that use it never build it at once
lanes4-bench-binary: lanes4-source
	$(L4_MAKE) build/bench/obj/Vriverside_csi_tb

lanes4-bench: lanes4-bench-binary
	$(L4_MAKE) bench

lanes4-check-model: lanes4-bench-binary
	$(L4_MAKE) check-model

lanes4-bench-schedule: lanes4-source
	$(L4_MAKE) bench-schedule

lanes4-fourstate: lanes4-source
	$(L4_MAKE) fourstate

lanes4-control: lanes4-source
	$(L4_MAKE) control-regs control-top

# The copy's own bad cases, then its bench with the two-lane vectors, whose ID and report spacing are
# those of two lanes
L4_TWO_LANE_DATA := $(CURDIR)/tests/cases/bench/

# After the schedule bench too, whose binary the bad cases reuse
lanes4-bench-bad: lanes4-bench-binary lanes4-bench-schedule
	$(L4_MAKE) bench-bad
	@mkdir -p $(L4_CHECKS)
	@log=$(abspath $(L4_CHECKS))/two_lane_data_registers.log; \
	(cd $(L4_SOURCE) && timeout 120 build/bench/obj/Vriverside_csi_tb +test=registers +seed=7 +lanes=$(L4_LANES) \
	  +data=$(L4_TWO_LANE_DATA) +period_ns=0.941 > $$log 2>&1); \
	if grep -q '^BENCH FAIL' $$log && grep -q 'APB read of 000: 43534912, expected 43534902' $$log; then \
	  echo "lanes4-bench-bad: test=registers fails on the two-lane ID, as it must"; \
	else \
	  echo "lanes4-bench-bad: test=registers passed the two-lane ID (see $$log)"; exit 1; \
	fi
	@log=$(abspath $(L4_CHECKS))/two_lane_data_fast_reports.log; \
	(cd $(L4_SOURCE) && timeout 120 build/bench/obj/Vriverside_csi_tb +test=fast_reports +seed=9 +lanes=$(L4_LANES) \
	  +data=$(L4_TWO_LANE_DATA) +period_ns=0.941 > $$log 2>&1); \
	if grep -q '^BENCH FAIL' $$log && grep -q 'cycles after the one before, expected 3456$$' $$log; then \
	  echo "lanes4-bench-bad: test=fast_reports fails on the two-lane report spacing, as it must"; \
	else \
	  echo "lanes4-bench-bad: test=fast_reports passed the two-lane report spacing (see $$log)"; exit 1; \
	fi

# The register test with the two-lane count, and the top test on the four-lane RTL with the two-lane ID
L4_CONTROL_BAD := $(L4_CHECKS)/control_top
L4_CONTROL_RTL = $(filter-out rtl/csi_regs.sv,$(patsubst $(L4_SOURCE)/%,%,$(wildcard $(L4_SOURCE)/rtl/*.sv)))

lanes4-control-bad: lanes4-control
	@log=$(abspath $(L4_CHECKS))/regs_two_lanes.log; \
	(cd $(L4_SOURCE) && build/control/regs/Vregs_tb +lanes=2 > $$log 2>&1); \
	if grep -q 'ID reads 43534912, expected 43534902' $$log && ! grep -q '^regs: PASS' $$log; then \
	  echo "lanes4-control-bad: the register test fails with two lanes, as it must"; \
	else \
	  echo "lanes4-control-bad: the register test passed with two lanes (see $$log)"; exit 1; \
	fi
	@mkdir -p $(L4_CONTROL_BAD)
	sed "s/32'h4353_4912/32'h4353_4902/" $(L4_SOURCE)/rtl/csi_regs.sv > $(L4_CONTROL_BAD)/csi_regs.sv
	! cmp -s $(L4_SOURCE)/rtl/csi_regs.sv $(L4_CONTROL_BAD)/csi_regs.sv
	cd $(L4_SOURCE) && $(CONTROL_VERILATOR) --top-module top_tb -Mdir $(abspath $(L4_CONTROL_BAD))/obj \
	  tests/control/top_tb.sv $(L4_CONTROL_RTL) $(abspath $(L4_CONTROL_BAD))/csi_regs.sv $(CONTROL_MODELS) \
	  > $(abspath $(L4_CONTROL_BAD))/build.log 2>&1 || { tail -20 $(abspath $(L4_CONTROL_BAD))/build.log; exit 1; }
	@log=$(abspath $(L4_CONTROL_BAD))/run.log; \
	(cd $(L4_SOURCE) && $(abspath $(L4_CONTROL_BAD))/obj/Vtop_tb > $$log 2>&1); \
	if grep -q '^FAIL [0-9]*: ID$$' $$log && ! grep -q '^top: PASS' $$log; then \
	  echo "lanes4-control-bad: the top test fails on four lanes with the two-lane ID, as it must"; \
	else \
	  echo "lanes4-control-bad: the top test passed four lanes with the two-lane ID (see $$log)"; exit 1; \
	fi

# REPORTS OF BOTH MACROS
# With the same inputs the four-lane copy's expected reports must equal the two-lane macro's, for all twelve
# runs. Their scripts must be equal too, but for the ID that test=registers reads and the report spacing.
# At four lanes test=extreme also sends saturating winners for lanes 1 and 2, so the two-lane generator
# writes its vectors with those inputs here. Every other file must equal the committed two-lane vectors.
L4_TWO_LANE_INPUTS := $(L4_CHECKS)/two_lane_inputs

# Every file but those of test=extreme must equal the two-lane vectors in (1)
L4_INPUTS_COMPARE = for file in $(1)/*.hex; do \
	  name=$$(basename $$file); \
	  case $$name in extreme_*) continue ;; esac; \
	  cmp -s $$file $(L4_TWO_LANE_INPUTS)/$$name \
	    || { echo "lanes4-two-lane-inputs: $$name differs from the two-lane vectors"; exit 1; }; \
	done

.PHONY: lanes4-two-lane-inputs lanes4-two-lane-inputs-bad
lanes4-two-lane-inputs:
	@rm -rf $(L4_TWO_LANE_INPUTS) && mkdir -p $(L4_TWO_LANE_INPUTS)
	$(or $(PYTHON),python3) tests/gen_bench_cases.py --lanes 2 --saturation-lanes $(L4_LANES) \
	  --out $(abspath $(L4_TWO_LANE_INPUTS)) > /dev/null
	@$(call L4_INPUTS_COMPARE,tests/cases/bench)

lanes4-two-lane-inputs-bad: lanes4-two-lane-inputs
	@rm -rf $(L4_CHECKS)/inputs_bad && cp -r tests/cases/bench $(L4_CHECKS)/inputs_bad
	@sed -i '3y/0123456789abcdef/123456789abcdef0/' $(L4_CHECKS)/inputs_bad/workload_expect.hex
	@if ( $(call L4_INPUTS_COMPARE,$(L4_CHECKS)/inputs_bad) ) > $(L4_CHECKS)/inputs_bad.log 2>&1; then \
		echo "lanes4-two-lane-inputs-bad: a changed two-lane vector passed, but must fail"; exit 1; \
	fi
	@grep -q "^lanes4-two-lane-inputs: workload_expect.hex differs" $(L4_CHECKS)/inputs_bad.log \
		|| { echo "lanes4-two-lane-inputs-bad: failed without the expected message"; cat $(L4_CHECKS)/inputs_bad.log; exit 1; }
	@echo "lanes4-two-lane-inputs-bad: a changed vector of test=workload fails as expected"

lanes4-reports-equal: lanes4-source lanes4-two-lane-inputs
	@python3 lanes4/reports_equal.py $(L4_TWO_LANE_INPUTS) $(L4_SOURCE)/tests/cases/bench $(L4_RUNS)

lanes4-reports-equal-bad: lanes4-source lanes4-two-lane-inputs
	@rm -rf $(L4_CHECKS)/reports_bad && mkdir -p $(L4_CHECKS)/reports_bad
	@cp $(L4_SOURCE)/tests/cases/bench/*.hex $(L4_CHECKS)/reports_bad/
	@sed -i '3y/0123456789abcdef/123456789abcdef0/' $(L4_CHECKS)/reports_bad/masks_expect.hex
	@if python3 lanes4/reports_equal.py $(L4_TWO_LANE_INPUTS) $(L4_CHECKS)/reports_bad $(L4_RUNS) \
		> $(L4_CHECKS)/reports_bad.log 2>&1; then \
		echo "lanes4-reports-equal-bad: a changed report passed, but must fail"; exit 1; \
	fi
	@grep -q "^REPORTS DIFFER: masks at report 2 " $(L4_CHECKS)/reports_bad.log \
		|| { echo "lanes4-reports-equal-bad: failed without the expected message"; cat $(L4_CHECKS)/reports_bad.log; exit 1; }
	@echo "lanes4-reports-equal-bad: a changed report of test=masks fails as expected"
