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

CLASSES_FUNC_SDC ?= $(abspath constraints/func.sdc)
CLASSES_SHIFT_SDC ?= $(abspath constraints/shift.sdc)

report-classes: $(RESULTS)/6_final.odb
	MODE_SDC=$(CLASSES_FUNC_SDC) $(call stage,report_classes,classes_func_slow) CORNERS=slow
	MODE_SDC=$(CLASSES_FUNC_SDC) $(call stage,report_classes,classes_func_fast) CORNERS=fast
	MODE_SDC=$(CLASSES_SHIFT_SDC) $(call stage,report_classes,classes_shift_slow) CORNERS=slow
	MODE_SDC=$(CLASSES_SHIFT_SDC) $(call stage,report_classes,classes_shift_fast) CORNERS=fast
	cat $(REPORTS)/classes_*.rpt

# picture of the bit-slice columns on the final database
.PHONY: bitslice-picture

bitslice-picture: $(CHECK_ODB)
	PICTURE_ODB=$(abspath $(CHECK_ODB)) PICTURE_SITES=$(abspath $(RESULTS)/bitslice_sites.txt) \
	PICTURE_SVG=$(abspath $(REPORTS)/bitslice_columns.svg) \
	openroad -exit -no_init -no_splash -threads 1 flow/bitslice_picture.tcl
	convert $(REPORTS)/bitslice_columns.svg $(REPORTS)/bitslice_columns.png
	@echo "bitslice-picture: $(REPORTS)/bitslice_columns.png"

# Figures of the integration notes, renewed on each release's database: pins,
# pair lanes, power grid and macros from the layout and its GDS, clock
# insertion at both corners, scan_en settling at SS and the scan chains. The
# layout takes one session and each corner one of its own with only its
# libraries loaded.
FIGURES_DIR = $(CHECK_DIR)/integration
FIGURES_ODB ?= $(VIEWS_ODB)
FIGURES_GDS ?= $(RESULTS)/6_final.gds
FIGURES_SITES ?= $(RESULTS)/bitslice_sites.txt
FIGURES_THREADS ?= $(NUM_CORES)
FIGURES_ENV = FIGURES_ODB=$(abspath $(FIGURES_ODB)) VIEWS_DIR=$(abspath $(VIEWS_DIR)) \
	FIGURES_CHAINS=$(abspath $(RESULTS)/scan_chains.txt) FIGURES_SITES=$(abspath $(FIGURES_SITES)) \
	FIGURES_DIR=$(abspath $(FIGURES_DIR))

.PHONY: integration-figures

integration-figures: $(addprefix $(VIEWS_DIR)/cuprite_ple,_slow.spef _fast.spef) $(FIGURES_GDS)
	rm -rf $(FIGURES_DIR)
	mkdir -p $(FIGURES_DIR)
	@log=$(abspath $(FIGURES_DIR))/layout.log; \
	echo "integration-figures: layout, log in $$log"; \
	$(FIGURES_ENV) FIGURES_STEP=layout \
		openroad -exit -no_init -no_splash -threads $(FIGURES_THREADS) scripts/integration_figures.tcl > $$log 2>&1 \
	|| { grep -h "integration-figures:\|Error" $$log; echo "integration-figures: FAIL, the layout session stopped"; exit 1; }
	@log=$(abspath $(FIGURES_DIR))/gds.log; \
	echo "integration-figures: GDS, log in $$log"; \
	klayout -b -r scripts/integration_gds.py -rd gds=$(abspath $(FIGURES_GDS)) \
		-rd masters=$(abspath $(FIGURES_DIR))/macro_masters.txt -rd out=$(abspath $(FIGURES_DIR))/figures_gds.txt > $$log 2>&1 \
	|| { grep -h "integration-figures:\|ERROR" $$log; echo "integration-figures: FAIL, the GDS session stopped"; exit 1; }
	@for corner in slow fast; do \
		log=$(abspath $(FIGURES_DIR))/$$corner.log; \
		echo "integration-figures: $$corner corner, log in $$log"; \
		$(FIGURES_ENV) FIGURES_STEP=measure \
			$(ORFS) run RUN_SCRIPT=$(abspath scripts/integration_figures.tcl) \
			RUN_LOG_NAME_STEM=integration_figures_$$corner CORNERS=$$corner NUM_CORES=$(FIGURES_THREADS) > $$log 2>&1 \
		|| { grep -h "integration-figures:\|Error" $$log; echo "integration-figures: FAIL, the session at the $$corner corner stopped"; exit 1; }; \
	done
	@$(FIGURES_ENV) FIGURES_STEP=report tclsh scripts/integration_figures.tcl
