# Release 1.2: release 1.1's final database with the reset pins timed through
# their synchronizers in mode func, and the views and checks that follow from
# that. Mode shift keeps release 1.0's constraints, because the tester holds
# both reset pins high while the chains shift.

RESET_PATHS = reset_paths
RESET_PATHS_VARIANT = $(FLOW_VARIANT)_$(RESET_PATHS)
RESET_PATHS_RESULTS = $(FLOW_DIR)/results/asap7/cuprite_ple/$(RESET_PATHS_VARIANT)
RESET_PATHS_FUNC_SDC = $(abspath eco/$(RESET_PATHS)/func.sdc)
RESET_PATHS_ORFS = $(ORFS) FLOW_VARIANT=$(RESET_PATHS_VARIANT) FUNC_SDC_FILE=$(RESET_PATHS_FUNC_SDC)
RESET_PATHS_STAGE = $(RESET_PATHS_ORFS) run RUN_SCRIPT=$(abspath $(1)) RUN_LOG_NAME_STEM=$(2)

# The release changes no cell and no wire, so its final database, netlist,
# parasitics and GDS are release 1.1's files. The scan chains and bit-slice
# sites go with them for the checks.
RESET_PATHS_FILES = 6_final.odb 6_final.v 6_final.spef 6_final.gds scan_chains.txt bitslice_sites.txt

.PHONY: reset-paths-final

reset-paths-final: $(RESET_PATHS_RESULTS)/6_final.odb

$(RESET_PATHS_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.gds $(STAMPS)/reset_paths_final.sha
	mkdir -p $(RESET_PATHS_RESULTS)
	for file in $(RESET_PATHS_FILES); do cp $(ECO_RESULTS)/$$file $(RESET_PATHS_RESULTS)/$$file || exit 1; done

$(STAMPS)/reset_paths_final.sha: $(STAMPS)/eco_$(ECO)_final.sha $(STAMPS)/eco_$(ECO)_gds.sha

# hand-off views with the release's constraints, as make views builds them
RESET_PATHS_VIEWS_DIR = $(RESET_PATHS_RESULTS)/views
RESET_PATHS_VIEW_FILES = $(addprefix $(RESET_PATHS_VIEWS_DIR)/cuprite_ple,.lef .v .sdc _slow.lib _fast.lib _slow_early.lib _fast_early.lib _slow.spef _fast.spef)
RESET_PATHS_VIEWS_ENV = VIEWS_ODB=$(abspath $(RESET_PATHS_RESULTS)/6_final.odb) VIEWS_DIR=$(abspath $(RESET_PATHS_VIEWS_DIR))
RESET_PATHS_VIEW_INPUTS = flow/views.tcl eco/$(RESET_PATHS)/func.sdc $(STAGE_INPUTS)

.PHONY: reset-paths-views reset-paths-update-views

reset-paths-views: $(RESET_PATHS_VIEW_FILES)
	@for view in $(RESET_PATHS_VIEW_FILES); do \
		test -s $$view || { echo "reset-paths-views: FAIL, $$view is missing"; exit 1; }; \
	done
	@echo "reset-paths-views: written to $(RESET_PATHS_VIEWS_DIR)"

$(RESET_PATHS_VIEWS_DIR)/cuprite_ple.lef $(RESET_PATHS_VIEWS_DIR)/cuprite_ple.v $(RESET_PATHS_VIEWS_DIR)/cuprite_ple.sdc &: $(RESET_PATHS_RESULTS)/6_final.odb $(STAMPS)/reset_paths_views_layout.sha
	mkdir -p $(RESET_PATHS_VIEWS_DIR)
	$(RESET_PATHS_VIEWS_ENV) VIEW=layout $(call RESET_PATHS_STAGE,flow/views.tcl,views_layout) || { $(forget); }

$(STAMPS)/reset_paths_views_layout.sha: $(STAMPS)/reset_paths_final.sha $(RESET_PATHS_VIEW_INPUTS)

$(RESET_PATHS_VIEWS_DIR)/cuprite_ple_%.lib $(RESET_PATHS_VIEWS_DIR)/cuprite_ple_%_early.lib $(RESET_PATHS_VIEWS_DIR)/cuprite_ple_%.spef: $(RESET_PATHS_RESULTS)/6_final.odb $(STAMPS)/reset_paths_views_%.sha
	mkdir -p $(RESET_PATHS_VIEWS_DIR)
	$(RESET_PATHS_VIEWS_ENV) VIEW=$* $(call RESET_PATHS_STAGE,flow/views.tcl,views_$*) CORNERS=$* || { $(forget); }

$(STAMPS)/reset_paths_views_slow.sha $(STAMPS)/reset_paths_views_fast.sha: $(STAMPS)/reset_paths_final.sha flow/views_sdc.tcl $(RESET_PATHS_VIEW_INPUTS)

RESET_PATHS_HANDOFF = views/release-1.2

reset-paths-update-views: $(addprefix $(RESET_PATHS_VIEWS_DIR)/cuprite_ple,_slow.lib _fast.lib _slow_early.lib _fast_early.lib)
	mkdir -p $(RESET_PATHS_HANDOFF)
	cp $^ $(RESET_PATHS_HANDOFF)/

# The project's own checks, as for release 1.0, in the release's result
# folder with its constraints, with make told that its database and models
# are built.
RESET_PATHS_BUILT = $(addprefix -o $(RESET_PATHS_RESULTS)/,6_final.odb $(addprefix views/cuprite_ple,_slow.lib _fast.lib _slow_early.lib _fast_early.lib))
RESET_PATHS_CHECK = $(MAKE) --no-print-directory FLOW_VARIANT=$(RESET_PATHS_VARIANT) \
	FUNC_SDC_FILE=$(RESET_PATHS_FUNC_SDC) CLASSES_FUNC_SDC=$(RESET_PATHS_FUNC_SDC) \
	CHECK_FLOORPLAN_ODB=$(abspath $(RESULTS)/2_2_scan.odb) $(RESET_PATHS_BUILT)

.PHONY: reset-paths-check-final reset-paths-report-classes reset-paths-check-models reset-paths-scan-shift-final

# The release's layout files must be release 1.1's, byte for byte, because
# the sign-off command refuses a [frozen] start that equals the final layout.
reset-paths-check-final: $(RESET_PATHS_RESULTS)/6_final.odb
	for file in 6_final.odb 6_final.v 6_final.spef 6_final.gds; do \
		cmp $(ECO_RESULTS)/$$file $(RESET_PATHS_RESULTS)/$$file || { echo "FAIL: $$file differs from release 1.1's"; exit 1; }; \
	done
	@echo "pass: database, netlist, SPEF and GDS equal to release 1.1's"
	$(RESET_PATHS_CHECK) check-final

reset-paths-report-classes: $(RESET_PATHS_RESULTS)/6_final.odb
	$(RESET_PATHS_CHECK) report-classes

reset-paths-check-models: $(addprefix $(RESET_PATHS_VIEWS_DIR)/cuprite_ple,_slow.lib _fast.lib _slow_early.lib _fast_early.lib)
	$(RESET_PATHS_CHECK) check-models

reset-paths-scan-shift-final: $(RESET_PATHS_RESULTS)/6_final.odb
	$(RESET_PATHS_CHECK) scan-shift-final
