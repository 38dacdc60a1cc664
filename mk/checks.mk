# Scan stitching, scan shift and four-state checks

CHECK_DIR ?= build/checks/$(FLOW_VARIANT)

.PHONY: stitch scan-shift xcheck

stitch: $(RESULTS)/3_4_stitch.odb
	@echo "stitch: PASS, chains in $(RESULTS)/scan_chains.txt"

$(RESULTS)/3_4_stitch.odb: $(RESULTS)/3_3_repair.odb flow/stitch.tcl
	$(call stage,stitch,3_4_stitch) || { echo "stitch: FAIL"; exit 1; }

scan-shift: $(RESULTS)/3_4_stitch.odb
	bash scripts/scan_shift.sh $(abspath $<) $(abspath $(RESULTS)/scan_chains.txt) $(abspath $(CHECK_DIR)/scan_shift)

xcheck:
	bash scripts/xcheck.sh $(abspath $(CHECK_DIR)/xcheck)
