# Cuprite-PLE build

LANES ?= 6
NUM_CORES ?= 8
FLOW_DIR ?= build/flow
FLOW_VARIANT = lanes$(LANES)
RESULTS = $(FLOW_DIR)/results/asap7/cuprite_ple/$(FLOW_VARIANT)
REPORTS = $(FLOW_DIR)/reports/asap7/cuprite_ple/$(FLOW_VARIANT)

# The platform assigns DONT_USE_CELLS itself, so the list goes on the command
# line. Flops without a scan twin are barred, and so are the RVT cells that
# are loaded only for the SDC's port drivers. DFFASRHQNx1 stays allowed,
# because the two reset synchronizers need its asynchronous set; their four
# flops are the only ones left off the scan chains.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* *_ASAP7_75t_R

ORFS = $(MAKE) -C $(FLOW_HOME) --no-print-directory \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(abspath $(FLOW_DIR)) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	LANES=$(LANES) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE)'

# run one of our stage scripts in the flow's environment
stage = $(ORFS) run RUN_SCRIPT=$(abspath flow/$(1).tcl) RUN_LOG_NAME_STEM=$(2)

# stage stamps
# A stage reruns when the content of its inputs changes, not their dates, so
# a fresh checkout over an intact build/ reruns nothing. Its stamp holds the
# make settings, the sha256 of every file the stage reads and the lines of
# the stamps upstream, which stand for the upstream database. The stamp is
# rewritten only when that text changes.
STAMPS = $(RESULTS)/stamps
STAGE_INPUTS = flow/config.mk flow/load.tcl constraints/func.sdc

.PHONY: FORCE
$(STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@{ echo "LANES=$(LANES)"; \
	    echo "NUM_CORES=$(NUM_CORES)"; \
	    echo "DONT_USE=$(DONT_USE)"; \
	    $(if $(filter $(STAMPS)/%,$^),cat $(filter $(STAMPS)/%,$^);) \
	    sha256sum $(filter-out FORCE $(STAMPS)/%,$^); } > $@.new
	@LC_ALL=C sort -u -o $@.new $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# A stage that fails may have written its database already, so it drops its
# stamp and runs again next time.
forget = rm -f $(filter $(STAMPS)/%,$^); exit 1

.PHONY: synth floorplan place repair bitslice-report report-shift trial-bench ci ci-flow check-floorplan image clean-flow signoff

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_6_pdn.odb
place: $(RESULTS)/3_2_global_place.odb
repair: $(RESULTS)/3_3_repair.odb bitslice-report

# CI: through global placement, then the floorplan and scan check
ci-flow: place check-floorplan

# the test command: model, function checks, flow to placement, early sign-off
ci:
	bash scripts/ci.sh

# every stage to GDS, the sign-off command and the project's own checks;
# SIGNOFF_ARGS=--record renews runs/signoff.csv from the run
signoff:
	bash scripts/signoff.sh $(SIGNOFF_ARGS)

# synthesis
# The flow's own synth target goes by dates, so its results are cleared
# first to make it run whenever our stamp has changed.
$(RESULTS)/1_synth.odb: $(STAMPS)/1_synth.sha
	$(ORFS) clean_synth
	$(ORFS) synth || { $(forget); }

$(STAMPS)/1_synth.sha: $(wildcard rtl/*.v) flow/config.mk constraints/func.sdc

# floorplan
$(RESULTS)/2_1_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/2_1_floorplan.sha
	$(call stage,floorplan,2_1_floorplan) || { $(forget); }

$(STAMPS)/2_1_floorplan.sha: $(STAMPS)/1_synth.sha flow/floorplan.tcl $(STAGE_INPUTS)

$(RESULTS)/2_2_scan.odb: $(RESULTS)/2_1_floorplan.odb $(STAMPS)/2_2_scan.sha
	$(call stage,scan,2_2_scan) || { $(forget); }

$(STAMPS)/2_2_scan.sha: $(STAMPS)/2_1_floorplan.sha flow/scan.tcl $(STAGE_INPUTS)

$(RESULTS)/2_3_macros.odb: $(RESULTS)/2_2_scan.odb $(STAMPS)/2_3_macros.sha
	$(call stage,macros,2_3_macros) || { $(forget); }

$(STAMPS)/2_3_macros.sha: $(STAMPS)/2_2_scan.sha flow/macros.tcl $(STAGE_INPUTS)

$(RESULTS)/2_4_pins.odb: $(RESULTS)/2_3_macros.odb $(STAMPS)/2_4_pins.sha
	$(call stage,pins,2_4_pins) || { $(forget); }

$(STAMPS)/2_4_pins.sha: $(STAMPS)/2_3_macros.sha flow/pins.tcl $(STAGE_INPUTS)

$(RESULTS)/2_5_taps.odb: $(RESULTS)/2_4_pins.odb $(STAMPS)/2_5_taps.sha
	$(call stage,taps,2_5_taps) || { $(forget); }

$(STAMPS)/2_5_taps.sha: $(STAMPS)/2_4_pins.sha flow/taps.tcl $(STAGE_INPUTS)

$(RESULTS)/2_6_pdn.odb: $(RESULTS)/2_5_taps.odb $(STAMPS)/2_6_pdn.sha
	$(call stage,pdn,2_6_pdn) || { $(forget); }

$(STAMPS)/2_6_pdn.sha: $(STAMPS)/2_5_taps.sha flow/pdn.tcl $(STAGE_INPUTS)

# placement
$(RESULTS)/3_1_bitslice.odb: $(RESULTS)/2_6_pdn.odb $(STAMPS)/3_1_bitslice.sha
	$(call stage,bitslice,3_1_bitslice) || { $(forget); }

$(STAMPS)/3_1_bitslice.sha: $(STAMPS)/2_6_pdn.sha flow/bitslice.tcl $(STAGE_INPUTS)

$(RESULTS)/3_2_global_place.odb: $(RESULTS)/3_1_bitslice.odb $(STAMPS)/3_2_global_place.sha
	$(call stage,global_place,3_2_global_place) || { $(forget); }

$(STAMPS)/3_2_global_place.sha: $(STAMPS)/3_1_bitslice.sha flow/global_place.tcl $(STAGE_INPUTS)

$(RESULTS)/3_3_repair.odb: $(RESULTS)/3_2_global_place.odb $(STAMPS)/3_3_repair.sha
	$(call stage,repair,3_3_repair) || { $(forget); }

$(STAMPS)/3_3_repair.sha: $(STAMPS)/3_2_global_place.sha flow/repair.tcl $(STAGE_INPUTS)

# checks and pictures
bitslice-report: $(RESULTS)/3_3_repair.odb
	BITSLICE_REPORT_ODB=$(abspath $<) $(call stage,bitslice,bitslice_report)

check-floorplan: $(RESULTS)/3_2_global_place.odb
	CHECK_ODB=$(abspath $<) $(ORFS) run RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) RUN_LOG_NAME_STEM=check_floorplan

report-shift: $(RESULTS)/3_3_repair.odb
	MODE_SDC=$(abspath constraints/shift.sdc) $(call stage,report_mode,report_shift)

image: $(RESULTS)/3_3_repair.odb
	IMAGE_ODB=$(abspath $<) IMAGE_PNG=$(abspath $(REPORTS)/placement.png) $(call stage,image,image)

# Trial bench at another lane count, outside the sign-off command:
# make trial-bench LANES=10 CASE=r2_pointer_l10
TRIAL_DIR = build/trial/lanes$(LANES)
RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

trial-bench:
	mkdir -p $(TRIAL_DIR)
	verilator --binary --timing -Wno-fatal -j $(NUM_CORES) --top-module cuprite_ple_tb \
		+define+CUPRITE_PLE_LANES=$(LANES) --timescale 1ns/100fs -Mdir $(TRIAL_DIR) -o sim \
		tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v tb/models/ICGx1_ASAP7_75t_L.v \
		$(RTL_FILES) tb/cuprite_ple_tb.sv > $(TRIAL_DIR).build.log 2>&1
	$(TRIAL_DIR)/sim +test=case +case=$(CASE) +period_ns=0.941 | tee $(TRIAL_DIR).run.log
	grep -qx "BENCH PASS" $(TRIAL_DIR).run.log
	! grep -q "BENCH FAIL" $(TRIAL_DIR).run.log

include mk/checks.mk
include mk/cts.mk
include mk/route.mk
include mk/views.mk
include mk/final_checks.mk
include mk/eco.mk
include mk/reset_paths.mk

clean-flow:
	rm -rf $(FLOW_DIR)/*/asap7/cuprite_ple/$(FLOW_VARIANT)
