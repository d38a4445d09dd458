# SCAN SHIFT SIMULATION
# Included from the top Makefile and run from the project root. The database is never built from here, so a missing one
# fails the check.

SCAN_DB ?= build/flow/final.odb
SCAN_LIST ?= $(dir $(SCAN_DB))scan_chains.txt
SCAN_DIR ?= $(or $(BUILD),build)/scan
SCAN_RUN := tests/scan/scan_shift.sh

.PHONY: scan-shift scan-shift-bad

scan-shift:
	@$(SCAN_RUN) $(SCAN_DIR)/$(basename $(notdir $(SCAN_DB))) $(SCAN_DB) $(SCAN_LIST)

# Each case is a Tcl edit of the database (NAME.patch.tcl) that must fail with the message in NAME.expect
scan-shift-bad:
	@mkdir -p $(SCAN_DIR)
	@for case in tests/cases/scan_bad/*.expect; do \
		name=$${case%.expect}; base=$$(basename $$name); log=$(SCAN_DIR)/bad_$$base.log; \
		test -e $$name.patch.tcl || { echo "scan-shift-bad: $$name.patch.tcl is missing"; exit 1; }; \
		if $(SCAN_RUN) $(SCAN_DIR)/bad_$$base $(SCAN_DB) $(SCAN_LIST) $$name.patch.tcl > $$log 2>&1; then \
			echo "scan-shift-bad: $$base passed the check, but must fail"; exit 1; \
		fi; \
		if ! grep -qF -f $$case $$log; then \
			echo "scan-shift-bad: $$base failed without the expected message"; tail -n 20 $$log; exit 1; \
		fi; \
		echo "scan-shift-bad: $$base fails as expected: $$(grep -F -f $$case $$log | head -n 1)"; \
	done
