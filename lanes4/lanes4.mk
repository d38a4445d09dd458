# FOUR-LANE MACRO
# riverside_csi_lanes4 is the two-lane macro's function with LANES = 4, built from a patched copy of the design in
# L4_SOURCE. Its layout runs the project's own flow from the project root with the copy's RTL, a build folder of its
# own and the settings of lanes4/settings.tcl on top of the flow's (read through FLOW_OVERRIDES).

L4_SOURCE ?= $(or $(BUILD),build)/lanes4/src
L4_FLOW ?= $(or $(BUILD),build)/lanes4/flow
L4_SETTINGS := $(CURDIR)/lanes4/settings.tcl
L4_SIGNOFF_CONFIG := signoff/riverside_csi_lanes4.toml
L4_RTL_FILES = $(addprefix $(L4_SOURCE)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
L4_FLOW_MAKE = FLOW_OVERRIDES=$(L4_SETTINGS) $(MAKE) FLOW_BUILD=$(L4_FLOW) RTL_FILES="$(L4_RTL_FILES)" RTL_INCLUDES= \
	CHECKS_BUILD=$(or $(BUILD),build)/lanes4/checks SCAN_DIR=$(or $(BUILD),build)/lanes4/scan THREADS=$(THREADS)

.PHONY: lanes4-source lanes4-synth lanes4-floorplan lanes4-place-global lanes4-place lanes4-global-route \
	lanes4-check-global lanes4-units lanes4-flow-ci lanes4-signoff-function lanes4-signoff-early

lanes4-source:
	@lanes4/apply.sh $(L4_SOURCE)

# The settings file is read by every stage, as flow/settings.tcl is
$(L4_FLOW)/1_synth.v $(L4_FLOW)/2_floorplan.odb $(L4_FLOW)/3_pdn.odb $(L4_FLOW)/4_1_global.odb $(L4_FLOW)/4_place.odb \
	$(L4_FLOW)/5_1_cts.odb $(L4_FLOW)/5_cts.odb $(L4_FLOW)/6_1_global_route.odb: lanes4/settings.tcl

lanes4-synth: lanes4-source
	$(L4_FLOW_MAKE) $(L4_FLOW)/1_synth.v

lanes4-floorplan: lanes4-source
	$(L4_FLOW_MAKE) $(L4_FLOW)/2_floorplan.odb

lanes4-place-global: lanes4-source
	$(L4_FLOW_MAKE) $(L4_FLOW)/4_1_global.odb

lanes4-place: lanes4-source
	$(L4_FLOW_MAKE) $(L4_FLOW)/4_place.odb

# Global route runs on one thread, the setting under which the stage's database repeats byte for byte
lanes4-global-route: lanes4-place
	$(L4_FLOW_MAKE) $(L4_FLOW)/5_cts.odb
	$(L4_FLOW_MAKE) THREADS=1 $(L4_FLOW)/6_1_global_route.odb

# Registers by unit on the placed block, and the spread of each lane
lanes4-units: lanes4-place
	@mkdir -p $(L4_FLOW)/reports
	UNIT_DB=$(L4_FLOW)/4_place.odb UNIT_FILE=$(L4_FLOW)/reports/units.txt openroad -no_splash -exit lanes4/unit_map.tcl \
		> $(L4_FLOW)/logs/4_units.log 2>&1 || { tail -n 20 $(L4_FLOW)/logs/4_units.log; exit 1; }
	python3 lanes4/unit_picture.py $(L4_FLOW)/reports/units.txt $(L4_FLOW)/reports/units.png

# Each sub-make of the layout starts once the stage it reads is built, since two of them would build it at once
lanes4-check-global: lanes4-place-global
	$(L4_FLOW_MAKE) check-global

# CI takes the four-lane layout through global placement, with the two-lane macro's failure rules and checks
lanes4-flow-ci: lanes4-check-global
	$(L4_FLOW_MAKE) place-check place-check-bad CHECK_STAGE=4_1_global
	$(L4_FLOW_MAKE) scan-shift scan-shift-bad SCAN_DB=$(L4_FLOW)/4_1_global.odb
	$(L4_FLOW_MAKE) check-cells check-cells-bad CHECK_DB=$(L4_FLOW)/4_1_global.odb

# SIGN-OFF GROUPS
lanes4-signoff-function: lanes4-source
	signoff run $(L4_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function_lanes4 -j $(THREADS)

lanes4-signoff-early: lanes4-place-global
	signoff run $(L4_SIGNOFF_CONFIG) --early $(L4_FLOW)/4_1_global.odb -D flow_build=$(L4_FLOW) \
		--out $(BUILD)/signoff/early_lanes4 -j $(THREADS)

# CONTINUOUS INTEGRATION
# The four-lane function checks and its layout through global placement, beside the two-lane macro's
.PHONY: lanes4-ci
lanes4-ci: lanes4-flow-ci lanes4-signoff-early lanes4-signoff-function lanes4-check-model lanes4-bench-schedule \
	lanes4-bench-bad lanes4-fourstate lanes4-control lanes4-control-bad lanes4-reports-equal lanes4-reports-equal-bad \
	lanes4-two-lane-inputs-bad

include lanes4/function.mk
