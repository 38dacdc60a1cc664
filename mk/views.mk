# Hand-off views: LEF, Liberty and SPEF by corner, netlist and constraints

VIEWS_DIR = $(RESULTS)/views
VIEWS_ODB = $(RESULTS)/6_final.odb
VIEW_FILES = $(addprefix $(VIEWS_DIR)/cuprite_ple,.lef .v .sdc _slow.lib _fast.lib _slow.spef _fast.spef)
VIEWS_ENV = VIEWS_ODB=$(abspath $(VIEWS_ODB)) VIEWS_DIR=$(abspath $(VIEWS_DIR))

.PHONY: views

views: $(VIEW_FILES)
	@for view in $(VIEW_FILES); do \
		test -s $$view || { echo "views: FAIL, $$view is missing"; exit 1; }; \
	done
	@echo "views: written to $(VIEWS_DIR)"

$(VIEWS_DIR)/cuprite_ple.lef $(VIEWS_DIR)/cuprite_ple.v $(VIEWS_DIR)/cuprite_ple.sdc &: $(VIEWS_ODB) $(STAMPS)/views_layout.sha
	mkdir -p $(VIEWS_DIR)
	$(VIEWS_ENV) VIEW=layout $(call stage,views,views_layout) || { $(forget); }

$(STAMPS)/views_layout.sha: $(STAMPS)/6_final.sha flow/views.tcl $(STAGE_INPUTS)

# One session a corner, with only that corner's libraries loaded. The two
# files of a corner come from one rule.
$(VIEWS_DIR)/cuprite_ple_%.lib $(VIEWS_DIR)/cuprite_ple_%.spef: $(VIEWS_ODB) $(STAMPS)/views_%.sha
	mkdir -p $(VIEWS_DIR)
	$(VIEWS_ENV) VIEW=$* $(call stage,views,views_$*) CORNERS=$* || { $(forget); }

$(STAMPS)/views_slow.sha $(STAMPS)/views_fast.sha: $(STAMPS)/6_final.sha flow/views.tcl flow/views_sdc.tcl $(STAGE_INPUTS)
