# Final checks of the targets that the sign-off command does not measure

CHECK_ODB ?= $(RESULTS)/6_final.odb
CHECK_FLOORPLAN_ODB ?= $(RESULTS)/2_2_scan.odb
CHECK_BITSLICE_REPORT = $(REPORTS)/bitslice_$(basename $(notdir $(CHECK_ODB))).rpt

.PHONY: check-final

# The bit-slice report exits non-zero on a register that is missing or lies
# beyond 2 um, so its status is kept and handed to the check, which also
# reads the report line by line. An old report is removed first, so that it
# can't stand in for a failed run.
check-final: $(CHECK_ODB)
	rm -f $(CHECK_BITSLICE_REPORT)
	status=0; \
	BITSLICE_REPORT_ODB=$(abspath $(CHECK_ODB)) $(call stage,bitslice,bitslice_final) || status=$$?; \
	CHECK_ODB=$(abspath $(CHECK_ODB)) \
	CHECK_FLOORPLAN_ODB=$(abspath $(CHECK_FLOORPLAN_ODB)) \
	BITSLICE_REPORT=$(abspath $(CHECK_BITSLICE_REPORT)) \
	BITSLICE_STATUS=$$status \
	$(ORFS) run RUN_SCRIPT=$(abspath scripts/check_final.tcl) RUN_LOG_NAME_STEM=check_final

# worst path of each class, setup at SS and hold at FF, in both modes
.PHONY: report-classes

report-classes: $(RESULTS)/6_final.odb
	MODE_SDC=$(abspath constraints/func.sdc) $(call stage,report_classes,classes_func_slow) CORNERS=slow
	MODE_SDC=$(abspath constraints/func.sdc) $(call stage,report_classes,classes_func_fast) CORNERS=fast
	MODE_SDC=$(abspath constraints/shift.sdc) $(call stage,report_classes,classes_shift_slow) CORNERS=slow
	MODE_SDC=$(abspath constraints/shift.sdc) $(call stage,report_classes,classes_shift_fast) CORNERS=fast
	cat $(REPORTS)/classes_*.rpt
