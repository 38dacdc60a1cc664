# Clock trees and global routing

.PHONY: cts global-route report-cts-shift

cts: $(RESULTS)/4_1_cts.odb
global-route: $(RESULTS)/5_1_grt.odb

$(RESULTS)/4_1_cts.odb: $(RESULTS)/3_4_stitch.odb $(STAMPS)/4_1_cts.sha
	$(call stage,cts,4_1_cts) || { $(forget); }

$(STAMPS)/4_1_cts.sha: $(STAMPS)/3_4_stitch.sha flow/cts.tcl flow/figures.tcl $(STAGE_INPUTS)

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_1_cts.odb $(STAMPS)/5_1_grt.sha
	$(call stage,global_route,5_1_grt) || { $(forget); }

$(STAMPS)/5_1_grt.sha: $(STAMPS)/4_1_cts.sha flow/global_route.tcl flow/figures.tcl $(STAGE_INPUTS)

# scan shift with the clock trees, placement parasitics
report-cts-shift: $(RESULTS)/4_1_cts.odb
	MODE_ODB=$(abspath $<) MODE_SDC=$(abspath constraints/shift.sdc) $(call stage,report_clocked,report_cts_shift)
