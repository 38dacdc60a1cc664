# Hand-off views: LEF, Liberty and SPEF by corner, netlist and constraints

VIEWS_DIR = $(RESULTS)/views
VIEWS_ODB = $(RESULTS)/6_final.odb
VIEW_FILES = $(addprefix $(VIEWS_DIR)/cuprite_ple,.lef .v .sdc _slow.lib _fast.lib _slow_early.lib _fast_early.lib _slow.spef _fast.spef)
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

# One session a corner, with only that corner's libraries loaded. The three
# files of a corner come from one rule.
$(VIEWS_DIR)/cuprite_ple_%.lib $(VIEWS_DIR)/cuprite_ple_%_early.lib $(VIEWS_DIR)/cuprite_ple_%.spef: $(VIEWS_ODB) $(STAMPS)/views_%.sha
	mkdir -p $(VIEWS_DIR)
	$(VIEWS_ENV) VIEW=$* $(call stage,views,views_$*) CORNERS=$* || { $(forget); }

$(STAMPS)/views_slow.sha $(STAMPS)/views_fast.sha: $(STAMPS)/6_final.sha flow/views.tcl flow/views_sdc.tcl $(STAGE_INPUTS)

# Liberty models against flat timing of the database they came from, each
# corner and each side in a session of its own
MODEL_CHECK_DIR = $(CHECK_DIR)/models
MODEL_CHECK_ENV = $(VIEWS_ENV) MODEL_CHECK_ODB=$(abspath $(VIEWS_ODB)) MODEL_CHECK_DIR=$(abspath $(MODEL_CHECK_DIR))

.PHONY: check-models

check-models: $(addprefix $(VIEWS_DIR)/cuprite_ple,_slow.lib _fast.lib _slow_early.lib _fast_early.lib)
	rm -rf $(MODEL_CHECK_DIR)
	mkdir -p $(MODEL_CHECK_DIR)
	@for corner in slow fast; do \
		log=$(abspath $(MODEL_CHECK_DIR))/flat_$$corner.log; \
		echo "check-models: flat timing at the $$corner corner, log in $$log"; \
		$(MODEL_CHECK_ENV) MODEL_CHECK_STEP=flat MODEL_CHECK_CORNER=$$corner \
			$(ORFS) run RUN_SCRIPT=$(abspath scripts/check_models.tcl) \
			RUN_LOG_NAME_STEM=check_models_flat_$$corner CORNERS=$$corner > $$log 2>&1 \
		|| { grep -h "check-models:\|Error" $$log; echo "check-models: FAIL, the flat session at the $$corner corner stopped"; exit 1; }; \
		log=$(abspath $(MODEL_CHECK_DIR))/model_$$corner.log; \
		echo "check-models: model timing at the $$corner corner, log in $$log"; \
		$(MODEL_CHECK_ENV) MODEL_CHECK_STEP=model MODEL_CHECK_CORNER=$$corner \
			sta -no_init -exit scripts/check_models.tcl > $$log 2>&1 \
		|| { grep -h "check-models:\|Error" $$log; echo "check-models: FAIL, the model session at the $$corner corner stopped"; exit 1; }; \
	done
	$(MODEL_CHECK_ENV) MODEL_CHECK_STEP=compare tclsh scripts/check_models.tcl

# The LEF and the Liberty models are committed under views/ from the
# signed-off database, and the sign-off command compares them with the ones
# built here.
HANDOFF_FILES = $(addprefix $(VIEWS_DIR)/cuprite_ple,.lef _slow.lib _fast.lib _slow_early.lib _fast_early.lib)

.PHONY: update-views

update-views: $(HANDOFF_FILES)
	mkdir -p views
	cp $(HANDOFF_FILES) views/
