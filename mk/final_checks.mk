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

# picture of the bit-slice columns on the final database
.PHONY: bitslice-picture

bitslice-picture: $(CHECK_ODB)
	PICTURE_ODB=$(abspath $(CHECK_ODB)) PICTURE_SITES=$(abspath $(RESULTS)/bitslice_sites.txt) \
	PICTURE_SVG=$(abspath $(REPORTS)/bitslice_columns.svg) \
	openroad -exit -no_init -no_splash -threads 1 flow/bitslice_picture.tcl
	convert $(REPORTS)/bitslice_columns.svg $(REPORTS)/bitslice_columns.png
	@echo "bitslice-picture: $(REPORTS)/bitslice_columns.png"

# Figures of the integration notes (clock insertion at both corners, scan_en
# settling at SS and the scan chains), renewed on each release's database.
# Each corner gets a session of its own with only its libraries loaded.
FIGURES_DIR = $(CHECK_DIR)/integration
FIGURES_ENV = FIGURES_ODB=$(abspath $(VIEWS_ODB)) VIEWS_DIR=$(abspath $(VIEWS_DIR)) \
	FIGURES_CHAINS=$(abspath $(RESULTS)/scan_chains.txt) FIGURES_DIR=$(abspath $(FIGURES_DIR))

.PHONY: integration-figures

integration-figures: $(addprefix $(VIEWS_DIR)/cuprite_ple,_slow.spef _fast.spef)
	rm -rf $(FIGURES_DIR)
	mkdir -p $(FIGURES_DIR)
	@for corner in slow fast; do \
		log=$(abspath $(FIGURES_DIR))/$$corner.log; \
		echo "integration-figures: $$corner corner, log in $$log"; \
		$(FIGURES_ENV) FIGURES_STEP=measure \
			$(ORFS) run RUN_SCRIPT=$(abspath scripts/integration_figures.tcl) \
			RUN_LOG_NAME_STEM=integration_figures_$$corner CORNERS=$$corner > $$log 2>&1 \
		|| { grep -h "integration-figures:\|Error" $$log; echo "integration-figures: FAIL, the session at the $$corner corner stopped"; exit 1; }; \
	done
	@$(FIGURES_ENV) FIGURES_STEP=report tclsh scripts/integration_figures.tcl
