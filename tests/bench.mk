# TESTBENCH
# Included from the top Makefile and run from the project root.

BENCH_DIR ?= $(or $(BUILD),build)/bench
BENCH_OBJ := $(BENCH_DIR)/obj
BENCH_BIN := $(BENCH_OBJ)/Vriverside_csi_tb
BENCH_PERIOD ?= 0.941
# Lane count of the design under test, for the schedule checks (the expected data carry their own)
BENCH_LANES ?= 2
BENCH_KIT_MODELS := tb/csi_schedule.sv tb/csi_sram_models.sv tb/csi_sram_check.sv tb/sim/ICGx1_ASAP7_75t_R.v
BENCH_RTL := $(shell $(or $(PYTHON),python3) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH_SOURCES := $(BENCH_KIT_MODELS) $(BENCH_RTL) tb/riverside_csi_tb.sv

# Each run is a test name and an optional seed
BENCH_RUNS ?= workload throttle:1 malformed:2 core_reset:3 chain_reset:4 apb_reset:5 config:6 registers:7 extreme:8 fast_reports:9 fast_config:10 masks:11

.PHONY: bench bench-cases check-model bench-bad bench-coverage bench-schedule

bench-cases:
	$(or $(PYTHON),python3) tests/gen_bench_cases.py

$(BENCH_BIN): $(BENCH_SOURCES)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) \
	  --top-module riverside_csi_tb -Mdir $(BENCH_OBJ) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -40 $(BENCH_DIR)/build.log; exit 1; }

# Every run of BENCH_RUNS on one binary (1) with its logs in (2). A run passes with BENCH PASS as its
# last line, no BENCH FAIL and no error or failed assertion.
define bench_runs
@mkdir -p $(2)/logs
@failed=0; \
for run in $(BENCH_RUNS); do \
  test=$${run%%:*}; seed=$${run#*:}; \
  arguments="+test=$$test"; name="$$test"; \
  if [ "$$seed" != "$$run" ]; then arguments="$$arguments +seed=$$seed"; name="$$test-$$seed"; fi; \
  log=$(2)/logs/$$name.log; \
  start=$$(date +%s.%N); \
  timeout 120 $(1) $$arguments +lanes=$(BENCH_LANES) +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
  last=$$(grep -v '^- ' $$log | tail -1); \
  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $$log; then verdict=pass; \
  else verdict=FAIL; failed=1; fi; \
  printf '%-22s %-5s %6.2f s  %s\n' "$$name" $$verdict $$seconds "$$(grep -E '^[a-z_]+: [0-9]+ cycles' $$log)"; \
  grep -h '^FIGURE' $$log || true; \
done; \
exit $$failed
endef

bench: $(BENCH_BIN)
	$(call bench_runs,$(BENCH_BIN),$(BENCH_DIR))

check-model: $(BENCH_BIN)
	$(or $(PYTHON),python3) scripts/check_model.py --binary $(BENCH_BIN) --runs "$(BENCH_RUNS)" --lanes $(BENCH_LANES) \
	  --period $(BENCH_PERIOD)

# SCHEDULE CHECKS
# The same runs with checks bound to every clock gate cell. Sign-off runs this bench as its extra bench
# for coverage and mutants, but not at a release.
SCHEDULE_DIR := $(BENCH_DIR)/schedule
SCHEDULE_BIN := $(SCHEDULE_DIR)/obj/Vriverside_csi_schedule_tb
SCHEDULE_TB := tb/csi_gate_check.sv tb/riverside_csi_schedule_tb.sv

define schedule_build
@mkdir -p $(1)
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) \
  --top-module riverside_csi_schedule_tb -Mdir $(1)/obj $(2) $(SCHEDULE_TB) > $(1)/build.log 2>&1 \
  || { tail -40 $(1)/build.log; exit 1; }
endef

$(SCHEDULE_BIN): $(BENCH_SOURCES) $(SCHEDULE_TB)
	$(call schedule_build,$(SCHEDULE_DIR),$(BENCH_SOURCES))

bench-schedule: $(SCHEDULE_BIN)
	$(call bench_runs,$(SCHEDULE_BIN),$(SCHEDULE_DIR))

# BAD INPUT
# A reset synchronizer without its test_mode bypass and a channel buffer whose request is stuck on must
# fail the chain_reset run of the main bench
BENCH_BAD_DIR := $(BENCH_DIR)/bad
BENCH_BAD_BIN := $(BENCH_BAD_DIR)/obj/Vriverside_csi_tb
BENCH_BAD_RTL := $(BENCH_BAD_DIR)/csi_reset_sync.sv $(BENCH_BAD_DIR)/riverside_csi.sv

$(BENCH_BAD_BIN): $(BENCH_SOURCES)
	@mkdir -p $(BENCH_BAD_DIR)
	sed 's/test_mode ? ~reset_n : //' rtl/csi_reset_sync.sv > $(BENCH_BAD_DIR)/csi_reset_sync.sv
	sed 's/\.request    (ingress_chbuf0_request | qr_chbuf0_request),/.request    (1'"'"'b1),/' rtl/riverside_csi.sv \
	  > $(BENCH_BAD_DIR)/riverside_csi.sv
	! cmp -s rtl/csi_reset_sync.sv $(BENCH_BAD_DIR)/csi_reset_sync.sv
	! grep -q 'test_mode ?' $(BENCH_BAD_DIR)/csi_reset_sync.sv
	! cmp -s rtl/riverside_csi.sv $(BENCH_BAD_DIR)/riverside_csi.sv
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) \
	  --top-module riverside_csi_tb -Mdir $(BENCH_BAD_DIR)/obj \
	  $(filter-out rtl/csi_reset_sync.sv rtl/riverside_csi.sv,$(BENCH_SOURCES)) $(BENCH_BAD_RTL) \
	  > $(BENCH_BAD_DIR)/build.log 2>&1 || { tail -40 $(BENCH_BAD_DIR)/build.log; exit 1; }

# Ports not blocked by the synchronized chain reset, which then clear one edge late with their flops, must fail
# the chain port check of the chain_reset run
PORT_BAD_DIR := $(BENCH_BAD_DIR)/port
PORT_BAD_BIN := $(PORT_BAD_DIR)/obj/Vriverside_csi_tb
PORT_BAD_RTL := $(PORT_BAD_DIR)/csi_ingress.sv $(PORT_BAD_DIR)/csi_report_merge.sv
PORT_BAD_EDIT := s/^\( *port_block = \).*;$$/\11'"'"'b0;/

$(PORT_BAD_BIN): $(BENCH_SOURCES)
	@mkdir -p $(PORT_BAD_DIR)
	sed '$(PORT_BAD_EDIT)' rtl/csi_ingress.sv > $(PORT_BAD_DIR)/csi_ingress.sv
	sed '$(PORT_BAD_EDIT)' rtl/csi_report_merge.sv > $(PORT_BAD_DIR)/csi_report_merge.sv
	! cmp -s rtl/csi_ingress.sv $(PORT_BAD_DIR)/csi_ingress.sv
	! cmp -s rtl/csi_report_merge.sv $(PORT_BAD_DIR)/csi_report_merge.sv
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) \
	  --top-module riverside_csi_tb -Mdir $(PORT_BAD_DIR)/obj \
	  $(filter-out rtl/csi_ingress.sv rtl/csi_report_merge.sv,$(BENCH_SOURCES)) $(PORT_BAD_RTL) \
	  > $(PORT_BAD_DIR)/build.log 2>&1 || { tail -40 $(PORT_BAD_DIR)/build.log; exit 1; }

# Resets synchronized by one flop, which release the ports one edge early, must fail the chain port check after
# release
PORT_EARLY_DIR := $(BENCH_BAD_DIR)/port_early
PORT_EARLY_BIN := $(PORT_EARLY_DIR)/obj/Vriverside_csi_tb
PORT_EARLY_RTL := $(PORT_EARLY_DIR)/csi_reset_sync.sv

$(PORT_EARLY_BIN): $(BENCH_SOURCES)
	@mkdir -p $(PORT_EARLY_DIR)
	sed 's/: second_stage;/: first_stage;/' rtl/csi_reset_sync.sv > $(PORT_EARLY_DIR)/csi_reset_sync.sv
	! cmp -s rtl/csi_reset_sync.sv $(PORT_EARLY_DIR)/csi_reset_sync.sv
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) \
	  --top-module riverside_csi_tb -Mdir $(PORT_EARLY_DIR)/obj \
	  $(filter-out rtl/csi_reset_sync.sv,$(BENCH_SOURCES)) $(PORT_EARLY_RTL) \
	  > $(PORT_EARLY_DIR)/build.log 2>&1 || { tail -40 $(PORT_EARLY_DIR)/build.log; exit 1; }

# A clock gate whose test enable is tied high must fail the gate checks
SCHEDULE_BAD_DIR := $(BENCH_BAD_DIR)/schedule
SCHEDULE_BAD_BIN := $(SCHEDULE_BAD_DIR)/obj/Vriverside_csi_schedule_tb
SCHEDULE_BAD_GATE := $(SCHEDULE_BAD_DIR)/csi_clock_gate.sv

$(SCHEDULE_BAD_BIN): $(BENCH_SOURCES) $(SCHEDULE_TB)
	@mkdir -p $(SCHEDULE_BAD_DIR)
	sed 's/\.SE   (test_mode),/.SE   (1'"'"'b1),/' rtl/csi_clock_gate.sv > $(SCHEDULE_BAD_GATE)
	! cmp -s rtl/csi_clock_gate.sv $(SCHEDULE_BAD_GATE)
	$(call schedule_build,$(SCHEDULE_BAD_DIR),$(filter-out rtl/csi_clock_gate.sv,$(BENCH_SOURCES)) $(SCHEDULE_BAD_GATE))

# SRAM models without the check and clock gates of a cell that no bind names must fail the checks
# that every macro and gate is reached. The gate record has a digit a gate: six read gates, the QR,
# the lanes, the ingress and the wideband unit.
BENCH_NO_GATES := $(shell printf '0%.0s' $$(seq $$((9 + $(BENCH_LANES)))))
UNCHECKED_BAD_DIR := $(BENCH_BAD_DIR)/unchecked
UNCHECKED_BAD_BIN := $(UNCHECKED_BAD_DIR)/obj/Vriverside_csi_schedule_tb
UNCHECKED_BAD_GATE := $(UNCHECKED_BAD_DIR)/csi_clock_gate.sv
UNCHECKED_BAD_MODELS := tb/csi_schedule.sv tb/sim/fakeram_256x64.v tb/sim/fakeram7_256x34.v tb/sim/ICGx4_ASAP7_75t_L.v

$(UNCHECKED_BAD_BIN): $(BENCH_SOURCES) $(SCHEDULE_TB)
	@mkdir -p $(UNCHECKED_BAD_DIR)
	sed 's/ICGx1_ASAP7_75t_R u_cell/ICGx4_ASAP7_75t_L u_cell/' rtl/csi_clock_gate.sv > $(UNCHECKED_BAD_GATE)
	! cmp -s rtl/csi_clock_gate.sv $(UNCHECKED_BAD_GATE)
	$(call schedule_build,$(UNCHECKED_BAD_DIR),$(UNCHECKED_BAD_MODELS) \
	  $(filter-out $(BENCH_KIT_MODELS) rtl/csi_clock_gate.sv,$(BENCH_SOURCES)) $(UNCHECKED_BAD_GATE))

# A lane gate that stays open 30 cycles after its last scores must fail the lane rule, which allows fewer
# extra cycles with four lanes (holds of the interlock) and none with two
LINGER_BAD_DIR := $(BENCH_BAD_DIR)/linger
LINGER_BAD_BIN := $(LINGER_BAD_DIR)/obj/Vriverside_csi_schedule_tb
LINGER_BAD_LANE := $(LINGER_BAD_DIR)/csi_lane.sv

$(LINGER_BAD_BIN): $(BENCH_SOURCES) $(SCHEDULE_TB) tests/cases/lane_gate_bad/csi_lane.sed
	@mkdir -p $(LINGER_BAD_DIR)
	sed -f tests/cases/lane_gate_bad/csi_lane.sed rtl/csi_lane.sv > $(LINGER_BAD_LANE)
	! cmp -s rtl/csi_lane.sv $(LINGER_BAD_LANE)
	$(call schedule_build,$(LINGER_BAD_DIR),$(filter-out rtl/csi_lane.sv,$(BENCH_SOURCES)) $(LINGER_BAD_LANE))

# The design judged with the other lane count must fail the schedule checks. Two lanes judged as four leave
# two lane gates out of the record, though their score buffers keep to the shorter window. Four lanes judged
# as two overrun the score buffers' window and have lane gates that two lanes do not have.
ifeq ($(BENCH_LANES),2)
BENCH_OTHER_LANES := 4
BENCH_OTHER_MAIN := BENCH PASS
BENCH_OTHER_SCHEDULE := clock gates 1100111111111, expected all
else
BENCH_OTHER_LANES := 2
BENCH_OTHER_MAIN := accesses in 192 cycles
BENCH_OTHER_SCHEDULE := not a gate of the design
endif

bench-bad: $(BENCH_BAD_BIN) $(PORT_BAD_BIN) $(PORT_EARLY_BIN) $(SCHEDULE_BAD_BIN) $(UNCHECKED_BAD_BIN) $(LINGER_BAD_BIN) $(BENCH_BIN) \
	  $(SCHEDULE_BIN) bench-window
	@log=$(BENCH_BAD_DIR)/chain_reset.log; \
	timeout 120 $(BENCH_BAD_BIN) +test=chain_reset +seed=4 +lanes=$(BENCH_LANES) +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	if grep -q '^BENCH FAIL' $$log && grep -q 'chain port active in chain reset' $$log \
	   && grep -q 'apb_pready high in APB reset' $$log \
	   && grep -q 'u_chbuf0.*read of a report whose word 0 was not written' $$log; then \
	  echo "bench-bad: chain_reset fails on a synchronizer without its test_mode bypass and a stuck buffer request, as it must"; \
	else \
	  echo "bench-bad: chain_reset missed the test_mode bypass or the stuck buffer request (see $$log)"; exit 1; \
	fi
	@log=$(PORT_BAD_DIR)/chain_reset.log; \
	timeout 120 $(PORT_BAD_BIN) +test=chain_reset +seed=4 +lanes=$(BENCH_LANES) +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	if grep -q '^BENCH FAIL' $$log \
	   && grep -q 'chain port active in chain reset at edge 3 after chain_rst_n fell' $$log; then \
	  echo "bench-bad: chain_reset fails on ports that clear one edge late, as it must"; \
	else \
	  echo "bench-bad: chain_reset missed ports that clear one edge late (see $$log)"; exit 1; \
	fi
	@log=$(PORT_EARLY_DIR)/chain_reset.log; \
	timeout 120 $(PORT_EARLY_BIN) +test=chain_reset +seed=4 +lanes=$(BENCH_LANES) +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	if grep -q '^BENCH FAIL' $$log \
	   && grep -q 'chain port active in chain reset at edge 3 after chain_rst_n rose' $$log; then \
	  echo "bench-bad: chain_reset fails on ports released one edge early, as it must"; \
	else \
	  echo "bench-bad: chain_reset missed ports released one edge early (see $$log)"; exit 1; \
	fi
	@log=$(SCHEDULE_BAD_DIR)/registers.log; \
	timeout 120 $(SCHEDULE_BAD_BIN) +test=registers +seed=7 +lanes=$(BENCH_LANES) \
	  +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	if grep -q '^BENCH FAIL' $$log && grep -q 'test enable 1 with test_mode 0' $$log; then \
	  echo "bench-bad: the gate checks fail on a test enable tied high, as they must"; \
	else \
	  echo "bench-bad: the gate checks missed a test enable tied high (see $$log)"; exit 1; \
	fi
	@log=$(UNCHECKED_BAD_DIR)/registers.log; \
	timeout 120 $(UNCHECKED_BAD_BIN) +test=registers +seed=7 +lanes=$(BENCH_LANES) \
	  +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	if grep -q '^BENCH FAIL' $$log && grep -q 'SRAM macros 000000, expected all six' $$log \
	   && grep -q 'clock gates $(BENCH_NO_GATES), expected all' $$log; then \
	  echo "bench-bad: the benches fail on macros and gates that no schedule check reaches, as they must"; \
	else \
	  echo "bench-bad: a bench ran with macros or gates that no schedule check reaches (see $$log)"; exit 1; \
	fi
	@log=$(LINGER_BAD_DIR)/registers.log; \
	timeout 120 $(LINGER_BAD_BIN) +test=registers +seed=7 +lanes=$(BENCH_LANES) +period_ns=$(BENCH_PERIOD) \
	  > $$log 2>&1; \
	if grep -q '^BENCH FAIL' $$log && grep -q 'not whole [0-9]*-cycle subbands and 14 cycles of scores' $$log; then \
	  echo "bench-bad: the lane rule fails on a gate open 30 cycles after the last scores, as it must"; \
	else \
	  echo "bench-bad: the lane rule missed a gate open 30 cycles after the last scores (see $$log)"; exit 1; \
	fi
	@log=$(BENCH_BAD_DIR)/other_lanes.log; \
	timeout 120 $(BENCH_BIN) +test=workload +lanes=$(BENCH_OTHER_LANES) +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	timeout 120 $(SCHEDULE_BIN) +test=workload +lanes=$(BENCH_OTHER_LANES) +period_ns=$(BENCH_PERIOD) \
	  > $(BENCH_BAD_DIR)/other_lanes_schedule.log 2>&1; \
	missing=0; \
	grep -q -F '$(BENCH_OTHER_MAIN)' $$log || missing=1; \
	while read -r message; do \
	  grep -q -F "$$message" $(BENCH_BAD_DIR)/other_lanes_schedule.log || missing=1; \
	done <<< "$$(echo '$(BENCH_OTHER_SCHEDULE)' | tr '|' '\n')"; \
	if [ $$missing = 0 ] && ! grep -q '^BENCH PASS' $(BENCH_BAD_DIR)/other_lanes_schedule.log; then \
	  echo "bench-bad: the design judged as $(BENCH_OTHER_LANES) lanes fails the schedule checks, as it must"; \
	else \
	  echo "bench-bad: the design judged as $(BENCH_OTHER_LANES) lanes did not fail as it must (see $$log and" \
	    "$(BENCH_BAD_DIR)/other_lanes_schedule.log)"; exit 1; \
	fi

# COVERAGE
bench-coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out $(BUILD)/signoff/coverage -j $(THREADS)

# GENERATED VECTORS
# The committed vectors must be what the generator writes from the model, by default and with --lanes 2, byte for
# byte, with no file missing or extra.
BENCH_DATA_DIR := $(or $(BUILD),build)/bench_data

# Compares the folder (1) with tests/cases/bench
BENCH_DATA_COMPARE = committed=$$(cd tests/cases/bench && ls *.hex); written=$$(cd $(1) && ls *.hex); \
	test -n "$$committed" || { echo "BENCH DATA DIFFERS: no committed vectors"; exit 1; }; \
	test "$$committed" = "$$written" || { echo "BENCH DATA DIFFERS: $(1): other files than the committed ones"; exit 1; }; \
	for name in $$committed; do \
	  cmp -s tests/cases/bench/$$name $(1)/$$name || { echo "BENCH DATA DIFFERS: $(1): $$name changed"; exit 1; }; \
	done; \
	echo "bench-data-equal: $(1): $$(echo $$committed | wc -w) files equal to the committed vectors"

.PHONY: bench-data-equal bench-data-equal-bad

bench-data-equal:
	rm -rf $(BENCH_DATA_DIR)/bench_default $(BENCH_DATA_DIR)/bench_lanes2
	$(or $(PYTHON),python3) tests/gen_bench_cases.py --out $(BENCH_DATA_DIR)/bench_default > /dev/null
	$(or $(PYTHON),python3) tests/gen_bench_cases.py --lanes 2 --out $(BENCH_DATA_DIR)/bench_lanes2 > /dev/null
	@$(call BENCH_DATA_COMPARE,$(BENCH_DATA_DIR)/bench_default)
	@$(call BENCH_DATA_COMPARE,$(BENCH_DATA_DIR)/bench_lanes2)

# One changed expectation must fail the compare
bench-data-equal-bad: bench-data-equal
	@rm -rf $(BENCH_DATA_DIR)/bad && cp -r $(BENCH_DATA_DIR)/bench_lanes2 $(BENCH_DATA_DIR)/bad
	@sed -i '3y/0123456789abcdef/123456789abcdef0/' $(BENCH_DATA_DIR)/bad/workload_expect.hex
	@if ( $(call BENCH_DATA_COMPARE,$(BENCH_DATA_DIR)/bad) ) > $(BENCH_DATA_DIR)/bad.log 2>&1; then \
	  echo "bench-data-equal-bad: a changed expectation passed, but must fail"; exit 1; \
	fi
	@grep -q "^BENCH DATA DIFFERS: $(BENCH_DATA_DIR)/bad: workload_expect.hex changed" $(BENCH_DATA_DIR)/bad.log \
	  || { echo "bench-data-equal-bad: failed without the expected message"; cat $(BENCH_DATA_DIR)/bad.log; exit 1; }
	@echo "bench-data-equal-bad: a changed expectation of test=workload fails as expected"

# SCORE BUFFER WINDOW
# Access patterns in tests/cases/score_window drive the score buffers' check alone. Each case must end as its
# .expect file says: WINDOW PASS, or a failure with that message.
SCORE_WINDOW_DIR := $(BENCH_DIR)/score_window
SCORE_WINDOW_BIN := $(SCORE_WINDOW_DIR)/obj/Vscore_window_tb
SCORE_WINDOW_CASES := $(basename $(wildcard tests/cases/score_window/*.txt))
SCORE_WINDOW_SOURCES := tb/csi_schedule.sv tb/csi_sram_check.sv tests/schedule/score_window_tb.sv

.PHONY: bench-window

$(SCORE_WINDOW_BIN): $(SCORE_WINDOW_SOURCES)
	@mkdir -p $(SCORE_WINDOW_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) \
	  --top-module score_window_tb -Mdir $(SCORE_WINDOW_DIR)/obj $(SCORE_WINDOW_SOURCES) \
	  > $(SCORE_WINDOW_DIR)/build.log 2>&1 || { tail -40 $(SCORE_WINDOW_DIR)/build.log; exit 1; }

bench-window: $(SCORE_WINDOW_BIN)
	@test -n "$(SCORE_WINDOW_CASES)" || { echo "bench-window: no cases"; exit 1; }
	@failed=0; \
	for case in $(SCORE_WINDOW_CASES); do \
	  name=$$(basename $$case); log=$(SCORE_WINDOW_DIR)/$$name.log; expect=$$(cat $$case.expect); \
	  timeout 60 $(SCORE_WINDOW_BIN) +case=$$case.txt > $$log 2>&1; \
	  if [ "$$expect" = "WINDOW PASS" ] && grep -q '^WINDOW PASS' $$log && ! grep -q 'ERROR\|WINDOW FAIL' $$log; then \
	    echo "bench-window: $$name passes, as it must ($$(grep '^WINDOW PASS' $$log | cut -d' ' -f3-))"; \
	  elif [ "$$expect" != "WINDOW PASS" ] && grep -q '^WINDOW FAIL' $$log && grep -q -F "$$expect" $$log; then \
	    echo "bench-window: $$name fails with \"$$expect\", as it must"; \
	  else \
	    echo "bench-window: $$name did not end with \"$$expect\" (see $$log)"; failed=1; \
	  fi; \
	done; \
	exit $$failed
