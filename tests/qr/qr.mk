# QR UNIT TEST
# Model vectors through csi_qr: R bit-exact, the 96-cycle bound, back-to-back subbands, credit stalls and the
# read times of the square root. Channels with orthogonal columns also check R against floating point, and
# the model's lanes score the R that the first run wrote against the channels' own determinants.

QR_BUILD := $(or $(BUILD),build)/qr
QR_CASES := tests/cases/qr
QR_RTL := rtl/csi_qr.sv rtl/csi_qr_multiplier.sv rtl/csi_qr_norm.sv rtl/csi_qr_rsqrt.sv rtl/csi_qr_seed.sv \
	rtl/csi_qr_reflect.sv rtl/csi_qr_update.sv

QR_CELLS := rtl/csi_clock_gate.sv tb/sim/ICGx1_ASAP7_75t_R.v

QR_VERILATOR := verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
	-MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --top-module csi_qr_tb

.PHONY: test-qr lint-qr qr-cases qr-tables

lint-qr:
	verilator --lint-only -Wall --top-module csi_qr $(QR_RTL) $(filter %.sv,$(QR_CELLS)) \
		$(addprefix -v ,$(filter %.v,$(QR_CELLS)))

$(QR_CASES)/count.hex: tests/qr/gen_qr_cases.py model/csi_model.py
	$(or $(PYTHON),python3) tests/qr/gen_qr_cases.py --out $(QR_CASES)

test-qr: lint-qr $(QR_CASES)/count.hex
	$(or $(PYTHON),python3) model/gen_rtl_tables.py --check
	@mkdir -p $(QR_BUILD)
	$(QR_VERILATOR) -Mdir $(QR_BUILD)/obj -o csi_qr_tb tests/qr/csi_qr_tb.sv $(QR_RTL) $(QR_CELLS) \
		> $(QR_BUILD)/build.log 2>&1 || { tail -20 $(QR_BUILD)/build.log; exit 1; }
	@rm -f $(QR_BUILD)/exact_r.txt
	@for run in "+stall=0 +rdump=$(QR_BUILD)/exact_r.txt" "+stall=1 +seed=2" "+stall=1 +seed=3"; do \
		log=$(QR_BUILD)/run$$(echo $${run%% +rdump=*} | tr -d ' +=').log; \
		timeout 60 $(QR_BUILD)/obj/csi_qr_tb +cases=$(QR_CASES) $$run > $$log 2>&1; \
		status=$$?; \
		grep -E '^(qr:|QR ERROR)' $$log | head -20; \
		if [ $$status -ne 0 ] || ! grep -q '^QR PASS' $$log; then \
			echo "QR FAIL ($$run)"; exit 1; \
		fi; \
	done
	$(or $(PYTHON),python3) tests/qr/check_exact_scores.py --dump $(QR_BUILD)/exact_r.txt --cases $(QR_CASES)
	@rm -rf $(QR_BUILD)/bad
	@mkdir -p $(QR_BUILD)/bad
	@cp $(QR_CASES)/* $(QR_BUILD)/bad/
	@awk 'NR == 2 { $$3 = $$3 + 2 * $$5 } { print }' $(QR_CASES)/exact_r.txt > $(QR_BUILD)/bad/exact_r.txt
	@awk 'NR == 1 { $$4 = $$4 + 2 * $$5 } { print }' $(QR_CASES)/exact_scores.txt > $(QR_BUILD)/bad/exact_scores.txt
	@if timeout 60 $(QR_BUILD)/obj/csi_qr_tb +cases=$(QR_BUILD)/bad +stall=0 > $(QR_BUILD)/bad.log 2>&1 \
		|| ! grep -q '^QR ERROR.* entry 1: R' $(QR_BUILD)/bad.log; then \
		echo "QR FAIL: an exact R entry moved by twice its tolerance passed"; exit 1; \
	fi
	@if $(or $(PYTHON),python3) tests/qr/check_exact_scores.py --dump $(QR_BUILD)/exact_r.txt \
		--cases $(QR_BUILD)/bad > $(QR_BUILD)/bad_scores.log 2>&1 \
		|| ! grep -q '^miss: ' $(QR_BUILD)/bad_scores.log; then \
		echo "QR FAIL: an exact score moved by twice its tolerance passed"; exit 1; \
	fi
	@echo "qr: an exact R entry and an exact score moved by twice their tolerance fail"
	@echo "QR PASS"

# Vectors and the seed table are generated, then committed with their generators
qr-cases:
	$(or $(PYTHON),python3) tests/qr/gen_qr_cases.py --out $(QR_CASES)

qr-tables:
	$(or $(PYTHON),python3) model/gen_rtl_tables.py
