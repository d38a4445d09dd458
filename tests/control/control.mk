# CONTROL UNIT TESTS

CONTROL_BUILD ?= $(or $(BUILD),build)/control
CONTROL_TESTS := wrappers ingress merge regs top
CONTROL_VERILATOR := verilator --binary --timing -j 1 -Wno-fatal -Wno-INITIALDLY -Wno-ZERODLY
CONTROL_MODELS := tb/sim/fakeram_256x64.v tb/sim/fakeram7_256x34.v tb/sim/ICGx1_ASAP7_75t_R.v
# Lane count of the macro, for the ID that the register test expects
CONTROL_LANES ?= 2
CONTROL_MODULES := csi_ingress csi_report_merge csi_regs csi_sync csi_reset_sync csi_clock_gate \
  csi_sram_256x64 csi_sram_256x34

control_sources_wrappers := rtl/csi_sram_256x64.sv rtl/csi_sram_256x34.sv rtl/csi_clock_gate.sv \
  rtl/csi_reset_sync.sv rtl/csi_sync.sv $(CONTROL_MODELS)
control_sources_ingress := rtl/csi_ingress.sv rtl/csi_sram_256x64.sv rtl/csi_clock_gate.sv $(CONTROL_MODELS)
control_sources_merge := rtl/csi_report_merge.sv
control_sources_regs := rtl/csi_regs.sv rtl/csi_sync.sv
control_sources_top := $(wildcard rtl/*.sv) $(CONTROL_MODELS)

# One target per testbench; a run passes only with exit status 0 and its PASS line
define control_test
.PHONY: control-$(1)
control-$(1):
	@mkdir -p $(CONTROL_BUILD)/$(1)
	@$(CONTROL_VERILATOR) --top-module $(1)_tb -Mdir $(CONTROL_BUILD)/$(1) tests/control/$(1)_tb.sv \
	  $(control_sources_$(1)) > $(CONTROL_BUILD)/$(1)/build.log 2>&1 || (cat $(CONTROL_BUILD)/$(1)/build.log; exit 1)
	@$(CONTROL_BUILD)/$(1)/V$(1)_tb +lanes=$$(CONTROL_LANES) > $(CONTROL_BUILD)/$(1)/run.log 2>&1; \
	  status=$$$$?; \
	  grep -E "PASS|FAIL|Fatal|^  " $(CONTROL_BUILD)/$(1)/run.log; \
	  test $$$$status -eq 0 && grep -q "^$(1): PASS" $(CONTROL_BUILD)/$(1)/run.log
endef

$(foreach test,$(CONTROL_TESTS),$(eval $(call control_test,$(test))))

# Lint of each unit alone, then of the top with every unit in rtl/. At the top, an error
# anywhere fails, and so does a warning in a file of this area.
control_space := $(subst ,, )
CONTROL_FILES := $(subst $(control_space),|,$(strip $(CONTROL_MODULES) riverside_csi))

.PHONY: control-lint
control-lint:
	@mkdir -p $(CONTROL_BUILD)
	@for module in $(CONTROL_MODULES); do \
	  verilator --lint-only -Wall tests/control/lint.vlt rtl/*.sv $(CONTROL_MODELS) --top-module $$module \
	    > $(CONTROL_BUILD)/lint_$$module.log 2>&1 || { cat $(CONTROL_BUILD)/lint_$$module.log; exit 1; }; \
	done
	@verilator --lint-only -Wall -Wno-fatal tests/control/lint.vlt rtl/*.sv $(CONTROL_MODELS) \
	  --top-module riverside_csi > $(CONTROL_BUILD)/lint.log 2>&1; \
	  status=$$?; \
	  if grep -E "^%Error" $(CONTROL_BUILD)/lint.log; then exit 1; fi; \
	  if grep -E "^%Warning[^:]*: rtl/($(CONTROL_FILES))\.sv" $(CONTROL_BUILD)/lint.log; then exit 1; fi; \
	  test $$status -eq 0
	@echo "lint: PASS"

.PHONY: test-control
test-control: control-lint $(foreach test,$(CONTROL_TESTS),control-$(test))
	@echo "CONTROL PASS"
