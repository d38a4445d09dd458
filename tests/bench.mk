# TESTBENCH
# Included from the top Makefile and run from the project root.

BENCH_DIR ?= $(or $(BUILD),build)/bench
BENCH_OBJ := $(BENCH_DIR)/obj
BENCH_BIN := $(BENCH_OBJ)/Vriverside_csi_tb
BENCH_PERIOD ?= 0.941
BENCH_KIT_MODELS := tb/sim/fakeram_256x64.v tb/sim/fakeram7_256x34.v tb/sim/ICGx1_ASAP7_75t_R.v
BENCH_RTL := $(shell $(or $(PYTHON),python3) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH_SOURCES := $(BENCH_KIT_MODELS) $(BENCH_RTL) tb/riverside_csi_tb.sv

# Each run is a test name and an optional seed
BENCH_RUNS ?= workload throttle:1 malformed:2 core_reset:3 chain_reset:4 apb_reset:5 config:6 registers:7 extreme:8

.PHONY: bench bench-cases check-model bench-bad bench-coverage

bench-cases:
	$(or $(PYTHON),python3) tests/gen_bench_cases.py

$(BENCH_BIN): $(BENCH_SOURCES)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
	  --top-module riverside_csi_tb -Mdir $(BENCH_OBJ) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -40 $(BENCH_DIR)/build.log; exit 1; }

bench: $(BENCH_BIN)
	@mkdir -p $(BENCH_DIR)/logs
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  test=$${run%%:*}; seed=$${run#*:}; \
	  arguments="+test=$$test"; name="$$test"; \
	  if [ "$$seed" != "$$run" ]; then arguments="$$arguments +seed=$$seed"; name="$$test-$$seed"; fi; \
	  log=$(BENCH_DIR)/logs/$$name.log; \
	  start=$$(date +%s.%N); \
	  timeout 120 $(BENCH_BIN) $$arguments +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then verdict=pass; \
	  else verdict=FAIL; failed=1; fi; \
	  printf '%-22s %-5s %6.2f s  %s\n' "$$name" $$verdict $$seconds "$$(grep -E '^[a-z_]+: [0-9]+ cycles' $$log)"; \
	  grep -h '^FIGURE' $$log || true; \
	done; \
	exit $$failed

check-model: $(BENCH_BIN)
	$(or $(PYTHON),python3) scripts/check_model.py --binary $(BENCH_BIN) --runs "$(BENCH_RUNS)" --period $(BENCH_PERIOD)

# BAD INPUT
# A reset synchronizer without its test_mode bypass must fail the chain_reset run
BENCH_BAD_DIR := $(BENCH_DIR)/bad
BENCH_BAD_BIN := $(BENCH_BAD_DIR)/obj/Vriverside_csi_tb
BENCH_BAD_SYNC := $(BENCH_BAD_DIR)/csi_reset_sync.sv

$(BENCH_BAD_BIN): $(BENCH_SOURCES)
	@mkdir -p $(BENCH_BAD_DIR)
	sed 's/rst = test_mode ? ~reset_n : second_stage;/rst = second_stage;/' rtl/csi_reset_sync.sv > $(BENCH_BAD_SYNC)
	grep -q 'rst = second_stage;' $(BENCH_BAD_SYNC)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
	  --top-module riverside_csi_tb -Mdir $(BENCH_BAD_DIR)/obj \
	  $(filter-out rtl/csi_reset_sync.sv,$(BENCH_SOURCES)) $(BENCH_BAD_SYNC) > $(BENCH_BAD_DIR)/build.log 2>&1 \
	  || { tail -40 $(BENCH_BAD_DIR)/build.log; exit 1; }

bench-bad: $(BENCH_BAD_BIN)
	@log=$(BENCH_BAD_DIR)/chain_reset.log; \
	timeout 120 $(BENCH_BAD_BIN) +test=chain_reset +seed=4 +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	if grep -q '^BENCH FAIL' $$log && grep -q 'chain port active in chain reset' $$log \
	   && grep -q 'apb_pready high in APB reset' $$log; then \
	  echo "bench-bad: chain_reset fails on a synchronizer without its test_mode bypass, as it must"; \
	else \
	  echo "bench-bad: chain_reset did not catch the missing test_mode bypass (see $$log)"; exit 1; \
	fi

# COVERAGE
bench-coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out $(BUILD)/signoff/coverage -j $(THREADS)
