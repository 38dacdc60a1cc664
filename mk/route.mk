# Filler, detailed routing, ECO, final database and GDS

.PHONY: route eco final gds scan-shift-final

route: $(RESULTS)/5_3_route.odb
eco: $(RESULTS)/5_5_eco_timing.odb
final: $(RESULTS)/6_final.odb
gds: $(RESULTS)/6_final.gds

$(RESULTS)/5_2_fill.odb: $(RESULTS)/5_1_grt.odb $(STAMPS)/5_2_fill.sha
	$(call stage,fill,5_2_fill) || { $(forget); }

$(STAMPS)/5_2_fill.sha: $(STAMPS)/5_1_grt.sha flow/fill.tcl $(STAGE_INPUTS)

$(RESULTS)/5_3_route.odb: $(RESULTS)/5_2_fill.odb $(STAMPS)/5_3_route.sha
	$(call stage,detail_route,5_3_route) || { $(forget); }

$(STAMPS)/5_3_route.sha: $(STAMPS)/5_2_fill.sha flow/detail_route.tcl $(STAGE_INPUTS)

# scripted ECO on the routed database in two passes, each on the
# parasitics of the database before it
$(RESULTS)/5_3_route.spef: $(RESULTS)/5_3_route.odb $(STAMPS)/5_3_extract.sha
	EXTRACT_NAME=5_3_route $(call stage,extract,5_3_extract) || { $(forget); }

$(STAMPS)/5_3_extract.sha: $(STAMPS)/5_3_route.sha flow/extract.tcl $(STAGE_INPUTS)

$(RESULTS)/5_4_eco.odb: $(RESULTS)/5_3_route.odb $(RESULTS)/5_3_route.spef $(STAMPS)/5_4_eco.sha
	ECO_PASS=design $(call stage,eco,5_4_eco) || { $(forget); }

$(STAMPS)/5_4_eco.sha: $(STAMPS)/5_3_extract.sha flow/eco.tcl $(STAGE_INPUTS)

$(RESULTS)/5_4_eco.spef: $(RESULTS)/5_4_eco.odb $(STAMPS)/5_4_extract.sha
	EXTRACT_NAME=5_4_eco $(call stage,extract,5_4_extract) || { $(forget); }

$(STAMPS)/5_4_extract.sha: $(STAMPS)/5_4_eco.sha flow/extract.tcl $(STAGE_INPUTS)

$(RESULTS)/5_5_eco_timing.odb: $(RESULTS)/5_4_eco.odb $(RESULTS)/5_4_eco.spef $(STAMPS)/5_5_eco_timing.sha
	ECO_PASS=timing $(call stage,eco,5_5_eco_timing) || { $(forget); }

$(STAMPS)/5_5_eco_timing.sha: $(STAMPS)/5_4_extract.sha flow/eco.tcl $(STAGE_INPUTS)

$(RESULTS)/6_final.odb: $(RESULTS)/5_5_eco_timing.odb $(STAMPS)/6_final.sha
	$(call stage,final,6_final) || { $(forget); }

$(STAMPS)/6_final.sha: $(STAMPS)/5_5_eco_timing.sha flow/final.tcl flow/figures.tcl $(STAGE_INPUTS)

# The flow's own merge streams 6_final.def with the kit's cell GDS. The SRAM
# views have no layout, so their cells stay empty (GDS_ALLOW_EMPTY).
$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb $(STAMPS)/6_final_gds.sha
	$(ORFS) do-gds || { $(forget); }

$(STAMPS)/6_final_gds.sha: $(STAMPS)/6_final.sha flow/config.mk

scan-shift-final: $(RESULTS)/6_final.odb
	bash scripts/scan_shift.sh $(abspath $<) $(abspath $(RESULTS)/scan_chains.txt) $(abspath $(CHECK_DIR)/scan_shift_final)
