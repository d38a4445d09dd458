# LANE UNIT TEST
# Two, three, four and six lanes score the subbands in tests/cases/lane/ bit-exact against the
# model's chain_scores(), on time.

LANE_DIR ?= $(or $(BUILD),build)/lane2
LANE_CASES ?= tests/cases/lane/lane_cases.hex
LANE_RUNS ?= gaps=0,seed=1 gaps=30,seed=2 gaps=10,seed=3,reset=1 gaps=50,seed=4,test_mode=1
LANE_RTL := rtl/csi_clock_gate.sv rtl/csi_lane.sv rtl/csi_lane_columns.sv rtl/csi_pivot_log2.sv \
  rtl/csi_pivot_log2_table.sv
LANE_SOURCES := tb/sim/ICGx1_ASAP7_75t_R.v $(LANE_RTL) tests/lane/csi_lane_tb_group.sv tests/lane/csi_lane_tb.sv
LANE_BINARY := $(LANE_DIR)/sim/Vcsi_lane_tb

.PHONY: test-lane test-lane-bad lint-lane lane-cases lane-tables

lane-cases:
	$(or $(PYTHON),python3) tests/lane/gen_lane_cases.py --out $(LANE_CASES)

lane-tables:
	$(or $(PYTHON),python3) model/gen_lane_tables.py

# Lint of every lane position for two to six lanes (LANE:LANES)
LANE_LINT ?= 0:2 1:2 0:3 2:3 0:4 3:4 0:6 5:6

lint-lane:
	@mkdir -p $(LANE_DIR)
	@for shape in $(LANE_LINT); do \
	  verilator --lint-only -Wall -GLANE=$${shape%%:*} -GLANES=$${shape#*:} tests/lane/lint.vlt $(LANE_RTL) \
	    tb/sim/ICGx1_ASAP7_75t_R.v --top-module csi_lane > $(LANE_DIR)/lint.log 2>&1 \
	    || { echo "lint-lane: LANE:LANES $$shape"; cat $(LANE_DIR)/lint.log; exit 1; }; \
	done
	@echo "lint-lane: PASS"

$(LANE_BINARY): $(LANE_SOURCES)
	@mkdir -p $(@D)
	verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 -CFLAGS -O1 \
	  --top-module csi_lane_tb -Mdir $(@D) $(LANE_SOURCES) > $(@D)/build.log 2>&1 \
	  || { tail -40 $(@D)/build.log; exit 1; }

# One run: LANE PASS as the last result line and no error or failed assertion
comma := ,
define lane_run
log=$(LANE_DIR)/$(1).log; \
$(LANE_BINARY) +cases=$(3) $$(echo $(2) | sed 's/\([a-z_]*\)=/+\1=/g; s/,/ /g') > $$log 2>&1; \
status=$$?; \
if [ $$status -eq 0 ] && grep -q '^LANE PASS$$' $$log && ! grep -qi 'LANE FAIL\|LANE ERROR\|assert\|%Error' $$log; then \
  echo "$(2):"; grep '^LANE LANES' $$log | sed 's/^/  /'; \
else \
  echo "$(2): FAILED, see $$log"; grep -m 5 'LANE\|ssert\|%Error' $$log; failed=1; \
fi;
endef

test-lane: lint-lane $(LANE_BINARY)
	@test -f $(LANE_CASES) || { echo "LANE FAIL: $(LANE_CASES) is missing"; exit 1; }
	@failed=0; \
	$(foreach run,$(LANE_RUNS),$(call lane_run,$(subst =,-,$(subst $(comma),_,$(run))),$(run),$(LANE_CASES))) \
	if [ $$failed -ne 0 ]; then echo "LANE FAIL"; exit 1; fi; \
	echo "LANE PASS"

# The same test on vectors with one wrong expected score must fail.
LANE_BAD_CASES := $(LANE_DIR)/lane_cases_bad.hex

test-lane-bad: $(LANE_BINARY)
	@$(or $(PYTHON),python3) tests/lane/gen_lane_cases.py --count 40 --corrupt 17 --out $(LANE_BAD_CASES)
	@failed=0; \
	$(call lane_run,bad,gaps=0$(comma)seed=1,$(LANE_BAD_CASES)) \
	if [ $$failed -eq 0 ]; then echo "test-lane-bad: a wrong expected score passed"; exit 1; fi; \
	echo "test-lane-bad: PASS (the wrong score was found)"
