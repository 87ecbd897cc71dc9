# Own checks: four-state reset simulation and scan shift

.PHONY: xcheck scan-shift

# Bad input: make xcheck XCHECK_SWAP=rtl/dsrx_los.sv=tests/cases/xcheck_los_unreset.sv
xcheck:
	XCHECK_SWAP="$(XCHECK_SWAP)" scripts/xcheck/run.sh

# The latest placed database, which the flow has stitched after global placement.
# Bad input: make scan-shift SCAN_EDIT=tests/cases/scan_shift_broken_chain.tcl
SCAN_DB ?= $(firstword $(wildcard $(BUILD)/09_dpl.odb $(BUILD)/08_repair.odb $(BUILD)/07_gpl.odb))
scan-shift:
	SCAN_DB="$(SCAN_DB)" SCAN_EDIT="$(SCAN_EDIT)" scripts/scan_shift/run.sh

# Revision B against revision A: touched instances, hold buffer area, macros
# and flops in place.
# Bad input: make check-eco ECO_EDIT=tests/cases/check_eco_moved_flop.tcl
.PHONY: check-eco
check-eco: $(BUILD)/final.odb $(BUILD)/b/final.odb
	ECO_START_DB=$(BUILD)/final.odb ECO_FINAL_DB=$(BUILD)/b/final.odb ECO_EDIT="$(ECO_EDIT)" \
		openroad -exit -no_init -threads 1 scripts/check_eco.tcl
