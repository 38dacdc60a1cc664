# ECO replay_cycles: the REPLAY_CYCLES register of release 1.1, made on the
# signed-off database of release 1.0

ECO = replay_cycles
ECO_SRC = build/eco/$(ECO)
ECO_PATCHES = $(wildcard eco/$(ECO)/*.patch)

.PHONY: eco-src

# The patches apply to a copy of the sources. A copied file keeps its date
# while its patched content is unchanged.
eco-src:
	rm -rf $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new
	cp -r rtl tb model $(ECO_SRC).new/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC).new < $$patch || exit 1; done
	find $(ECO_SRC).new -name '*.orig' -delete
	cd $(ECO_SRC).new && find . -type f | while read file; do \
		mkdir -p ../$(ECO)/$$(dirname $$file); \
		cmp -s $$file ../$(ECO)/$$file || cp $$file ../$(ECO)/$$file; \
	done
	rm -rf $(ECO_SRC).new
	@echo "eco-src: $(ECO_SRC)"

ECO_VARIANT = $(FLOW_VARIANT)_$(ECO)
ECO_RESULTS = $(FLOW_DIR)/results/asap7/cuprite_ple/$(ECO_VARIANT)
ECO_REPORTS = $(FLOW_DIR)/reports/asap7/cuprite_ple/$(ECO_VARIANT)
ECO_ORFS = $(ORFS) FLOW_VARIANT=$(ECO_VARIANT)
ECO_RTL_INPUTS = $(wildcard rtl/*.v) eco/$(ECO)/rtl.patch

.PHONY: eco-synth

eco-synth: $(ECO_RESULTS)/1_synth.odb

# synthesis of the patched RTL with the settings of release 1.0
$(ECO_RESULTS)/1_synth.odb: $(STAMPS)/eco_$(ECO)_synth.sha
	$(MAKE) --no-print-directory eco-src
	$(ECO_ORFS) clean_synth
	$(ECO_ORFS) synth VERILOG_FILES="$(sort $(addprefix $(abspath $(ECO_SRC))/rtl/,$(notdir $(wildcard rtl/*.v))))" || { $(forget); }

$(STAMPS)/eco_$(ECO)_synth.sha: $(ECO_RTL_INPUTS) flow/config.mk constraints/func.sdc

ECO_STAGE = $(ECO_ORFS) run RUN_SCRIPT=$(abspath $(1)) RUN_LOG_NAME_STEM=$(2)

.PHONY: eco-patch eco-route eco eco-final eco-gds

eco-patch: $(ECO_RESULTS)/eco_patch.odb
eco: $(ECO_RESULTS)/5_5_eco_timing.odb
eco-final: $(ECO_RESULTS)/6_final.odb
eco-gds: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/cones/cones.tcl: $(ECO_RESULTS)/1_synth.odb $(RESULTS)/1_synth.odb $(STAMPS)/eco_$(ECO)_cones.sha
	python3 eco/$(ECO)/cones.py $(RESULTS)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.v eco/$(ECO)/registers $(ECO_RESULTS)/cones || { $(forget); }

$(STAMPS)/eco_$(ECO)_cones.sha: $(STAMPS)/1_synth.sha $(STAMPS)/eco_$(ECO)_synth.sha eco/$(ECO)/cones.py eco/$(ECO)/registers

# The bit-slice sites of release 1.0 stay the sites that the checks read.
$(ECO_RESULTS)/eco_patch.odb: $(RESULTS)/6_final.odb $(ECO_RESULTS)/cones/cones.tcl $(STAMPS)/eco_$(ECO)_patch.sha
	cp $(RESULTS)/bitslice_sites.txt $(ECO_RESULTS)/bitslice_sites.txt
	ECO_START_ODB=$(abspath $(RESULTS)/6_final.odb) ECO_CONES=$(abspath $(ECO_RESULTS)/cones/cones.tcl) \
	ECO_START_CHAINS=$(abspath $(RESULTS)/scan_chains.txt) \
	$(call ECO_STAGE,eco/$(ECO)/patch.tcl,eco_patch) || { $(forget); }

$(STAMPS)/eco_$(ECO)_patch.sha: $(STAMPS)/6_final.sha $(STAMPS)/eco_$(ECO)_cones.sha eco/$(ECO)/patch.tcl eco/$(ECO)/routing.tcl $(STAGE_INPUTS)

# the repair passes of release 1.0, each on the extraction of the one before
$(ECO_RESULTS)/%.spef: $(ECO_RESULTS)/%.odb $(STAMPS)/eco_$(ECO)_%_extract.sha
	EXTRACT_NAME=$* $(call ECO_STAGE,flow/extract.tcl,$*_extract) || { $(forget); }

$(STAMPS)/eco_$(ECO)_eco_patch_extract.sha: $(STAMPS)/eco_$(ECO)_patch.sha flow/extract.tcl $(STAGE_INPUTS)

$(ECO_RESULTS)/eco_design.odb: $(ECO_RESULTS)/eco_patch.odb $(ECO_RESULTS)/eco_patch.spef $(STAMPS)/eco_$(ECO)_design.sha
	ECO_PASS=design $(call ECO_STAGE,eco/$(ECO)/repair.tcl,eco_design) || { $(forget); }

$(STAMPS)/eco_$(ECO)_design.sha: $(STAMPS)/eco_$(ECO)_eco_patch_extract.sha eco/$(ECO)/repair.tcl eco/$(ECO)/routing.tcl $(STAGE_INPUTS)

$(STAMPS)/eco_$(ECO)_eco_design_extract.sha: $(STAMPS)/eco_$(ECO)_design.sha flow/extract.tcl $(STAGE_INPUTS)

$(ECO_RESULTS)/5_5_eco_timing.odb: $(ECO_RESULTS)/eco_design.odb $(ECO_RESULTS)/eco_design.spef $(STAMPS)/eco_$(ECO)_timing.sha
	ECO_PASS=timing $(call ECO_STAGE,eco/$(ECO)/repair.tcl,eco_timing) || { $(forget); }

$(STAMPS)/eco_$(ECO)_timing.sha: $(STAMPS)/eco_$(ECO)_eco_design_extract.sha eco/$(ECO)/repair.tcl eco/$(ECO)/routing.tcl $(STAGE_INPUTS)

# final database and GDS as in release 1.0
$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/5_5_eco_timing.odb $(STAMPS)/eco_$(ECO)_final.sha
	$(call ECO_STAGE,flow/final.tcl,6_final) || { $(forget); }

$(STAMPS)/eco_$(ECO)_final.sha: $(STAMPS)/eco_$(ECO)_timing.sha flow/final.tcl flow/figures.tcl $(STAGE_INPUTS)

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb $(STAMPS)/eco_$(ECO)_gds.sha
	$(ECO_ORFS) do-gds || { $(forget); }

$(STAMPS)/eco_$(ECO)_gds.sha: $(STAMPS)/eco_$(ECO)_final.sha flow/config.mk

# hand-off views of the ECO's final database, as make views builds them
ECO_VIEWS_DIR = $(ECO_RESULTS)/views
ECO_VIEW_FILES = $(addprefix $(ECO_VIEWS_DIR)/cuprite_ple,.lef .v .sdc _slow.lib _fast.lib _slow_early.lib _fast_early.lib _slow.spef _fast.spef)
ECO_VIEWS_ENV = VIEWS_ODB=$(abspath $(ECO_RESULTS)/6_final.odb) VIEWS_DIR=$(abspath $(ECO_VIEWS_DIR))

.PHONY: eco-views eco-update-views

eco-views: $(ECO_VIEW_FILES)
	@for view in $(ECO_VIEW_FILES); do \
		test -s $$view || { echo "eco-views: FAIL, $$view is missing"; exit 1; }; \
	done
	@echo "eco-views: written to $(ECO_VIEWS_DIR)"

$(ECO_VIEWS_DIR)/cuprite_ple.lef $(ECO_VIEWS_DIR)/cuprite_ple.v $(ECO_VIEWS_DIR)/cuprite_ple.sdc &: $(ECO_RESULTS)/6_final.odb $(STAMPS)/eco_$(ECO)_views_layout.sha
	mkdir -p $(ECO_VIEWS_DIR)
	$(ECO_VIEWS_ENV) VIEW=layout $(call ECO_STAGE,flow/views.tcl,views_layout) || { $(forget); }

$(STAMPS)/eco_$(ECO)_views_layout.sha: $(STAMPS)/eco_$(ECO)_final.sha flow/views.tcl $(STAGE_INPUTS)

$(ECO_VIEWS_DIR)/cuprite_ple_%.lib $(ECO_VIEWS_DIR)/cuprite_ple_%_early.lib $(ECO_VIEWS_DIR)/cuprite_ple_%.spef: $(ECO_RESULTS)/6_final.odb $(STAMPS)/eco_$(ECO)_views_%.sha
	mkdir -p $(ECO_VIEWS_DIR)
	$(ECO_VIEWS_ENV) VIEW=$* $(call ECO_STAGE,flow/views.tcl,views_$*) CORNERS=$* || { $(forget); }

$(STAMPS)/eco_$(ECO)_views_slow.sha $(STAMPS)/eco_$(ECO)_views_fast.sha: $(STAMPS)/eco_$(ECO)_final.sha flow/views.tcl flow/views_sdc.tcl $(STAGE_INPUTS)

# The release's Liberty models are committed beside those of release 1.0.
# Its LEF must equal release 1.0's, and is not committed again.
ECO_HANDOFF = views/release-1.1

eco-update-views: $(addprefix $(ECO_VIEWS_DIR)/cuprite_ple,_slow.lib _fast.lib _slow_early.lib _fast_early.lib)
	mkdir -p $(ECO_HANDOFF)
	cp $^ $(ECO_HANDOFF)/

# The project's own checks on the ECO's final database. Each runs as for
# release 1.0, in the ECO's result folder, with make told that the ECO's
# database and models are built.
ECO_BUILT = $(addprefix -o $(ECO_RESULTS)/,6_final.odb $(addprefix views/cuprite_ple,_slow.lib _fast.lib _slow_early.lib _fast_early.lib))
ECO_CHECK = $(MAKE) --no-print-directory FLOW_VARIANT=$(ECO_VARIANT) \
	CHECK_FLOORPLAN_ODB=$(abspath $(RESULTS)/2_2_scan.odb) $(ECO_BUILT)

.PHONY: eco-check-final eco-report-classes eco-check-models eco-scan-shift-final eco-xcheck eco-integration-figures

eco-check-final: $(ECO_RESULTS)/6_final.odb
	$(ECO_CHECK) check-final

eco-report-classes: $(ECO_RESULTS)/6_final.odb
	$(ECO_CHECK) report-classes

eco-check-models: $(ECO_VIEW_FILES)
	$(ECO_CHECK) check-models

eco-scan-shift-final: $(ECO_RESULTS)/6_final.odb
	$(ECO_CHECK) scan-shift-final

eco-integration-figures: $(ECO_VIEW_FILES) $(ECO_RESULTS)/6_final.gds
	$(ECO_CHECK) $(addprefix -o $(ECO_VIEWS_DIR)/cuprite_ple,_slow.spef _fast.spef) -o $(ECO_RESULTS)/6_final.gds integration-figures

eco-xcheck: eco-src
	bash scripts/xcheck.sh $(abspath build/checks/$(ECO_VARIANT)/xcheck) $(ECO_SRC)

# The [frozen] except list of the ECO's configuration, written again from the
# two databases
.PHONY: eco-frozen-except

eco-frozen-except: $(ECO_RESULTS)/6_final.odb
	START_ODB=$(abspath $(RESULTS)/6_final.odb) ECO_ODB=$(abspath $<) \
	EXCEPT_OUT=$(abspath signoff/cuprite_ple_$(ECO).except.toml) \
	openroad -exit -no_init -no_splash -threads 1 eco/$(ECO)/frozen_except.tcl

# picture of the changed area, new cells in colour and removed ones outlined
.PHONY: eco-picture

eco-picture: $(ECO_RESULTS)/6_final.odb
	START_ODB=$(abspath $(RESULTS)/6_final.odb) ECO_ODB=$(abspath $<) \
	PICTURE_SVG=$(abspath $(ECO_REPORTS)/eco_area.svg) \
	openroad -exit -no_init -no_splash -threads 1 eco/$(ECO)/picture.tcl
	convert $(ECO_REPORTS)/eco_area.svg $(ECO_REPORTS)/eco_area.png
	@echo "eco-picture: $(ECO_REPORTS)/eco_area.png"

# layout picture of the ECO's final database, power grid hidden
.PHONY: eco-image

eco-image: $(ECO_RESULTS)/6_final.odb
	IMAGE_ODB=$(abspath $<) IMAGE_PNG=$(abspath $(ECO_REPORTS)/final_layout.png) \
	$(call ECO_STAGE,flow/image.tcl,image)
