# REPEATED BUILDS
# Two builds of one commit at one thread count must give the same stage outputs:
# make compare-builds COMPARE_FIRST=FOLDER COMPARE_SECOND=FOLDER
.PHONY: compare-builds compare-builds-bad

compare-builds:
	@test -n "$(COMPARE_FIRST)" -a -n "$(COMPARE_SECOND)" || { echo "compare-builds: set COMPARE_FIRST and COMPARE_SECOND"; exit 1; }
	python3 scripts/repeat/compare_builds.py $(COMPARE_FIRST) $(COMPARE_SECOND)

# Each case holds two folders, first and second, that must not compare equal on final.spef. The folders of date_only
# differ only in the SPEF's date, and must compare equal.
compare-builds-bad:
	@for case in tests/cases/compare_bad/*.expect; do \
		name=$${case%.expect}; base=$$(basename $$name); \
		if python3 scripts/repeat/compare_builds.py $$name/first $$name/second --files final.spef > $(BUILD)/compare_bad_$$base.log 2>&1; then \
			echo "compare-builds-bad: $$base passed the check, but must fail"; exit 1; \
		fi; \
		if ! grep -qF -f $$case $(BUILD)/compare_bad_$$base.log; then \
			echo "compare-builds-bad: $$base failed without the expected message"; cat $(BUILD)/compare_bad_$$base.log; exit 1; \
		fi; \
		echo "compare-builds-bad: $$base fails as expected: $$(grep -F -m 1 -f $$case $(BUILD)/compare_bad_$$base.log)"; \
	done
	@python3 scripts/repeat/compare_builds.py tests/cases/compare_bad/date_only/first tests/cases/compare_bad/date_only/second \
		--files final.spef | grep -q "PASS" || { echo "compare-builds-bad: a SPEF that differs only in its date must compare equal"; exit 1; }
	@echo "compare-builds-bad: a SPEF that differs only in its date compares equal"
