# Scan stitching, scan shift and four-state checks

CHECK_DIR ?= build/checks/$(FLOW_VARIANT)

.PHONY: stitch scan-shift xcheck

stitch: $(RESULTS)/3_4_stitch.odb
	@echo "stitch: PASS, chains in $(RESULTS)/scan_chains.txt"

$(RESULTS)/3_4_stitch.odb: $(RESULTS)/3_3_repair.odb $(STAMPS)/3_4_stitch.sha
	$(call stage,stitch,3_4_stitch) || { echo "stitch: FAIL"; $(forget); }

$(STAMPS)/3_4_stitch.sha: $(STAMPS)/3_3_repair.sha flow/stitch.tcl $(STAGE_INPUTS)

scan-shift: $(RESULTS)/3_4_stitch.odb
	bash scripts/scan_shift.sh $(abspath $<) $(abspath $(RESULTS)/scan_chains.txt) $(abspath $(CHECK_DIR)/scan_shift)

xcheck:
	bash scripts/xcheck.sh $(abspath $(CHECK_DIR)/xcheck)
