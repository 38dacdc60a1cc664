# Filler, detailed routing, ECO, final database and GDS

.PHONY: route eco final gds scan-shift-final

route: $(RESULTS)/5_3_route.odb
eco: $(RESULTS)/5_4_eco.odb
final: $(RESULTS)/6_final.odb
gds: $(RESULTS)/6_final.gds

$(RESULTS)/5_2_fill.odb: $(RESULTS)/5_1_grt.odb flow/fill.tcl
	$(call stage,fill,5_2_fill)

$(RESULTS)/5_3_route.odb: $(RESULTS)/5_2_fill.odb flow/detail_route.tcl
	$(call stage,detail_route,5_3_route)

# scripted ECO on the routed database, with its parasitics
$(RESULTS)/5_3_route.spef: $(RESULTS)/5_3_route.odb flow/extract.tcl
	$(call stage,extract,5_3_extract)

$(RESULTS)/5_4_eco.odb: $(RESULTS)/5_3_route.odb $(RESULTS)/5_3_route.spef flow/eco.tcl
	$(call stage,eco,5_4_eco)

$(RESULTS)/6_final.odb: $(RESULTS)/5_4_eco.odb flow/final.tcl flow/figures.tcl
	$(call stage,final,6_final)

# The flow's own merge streams 6_final.def with the kit's cell GDS. The SRAM
# views have no layout, so their cells stay empty (GDS_ALLOW_EMPTY).
$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(ORFS) do-gds

scan-shift-final: $(RESULTS)/6_final.odb
	bash scripts/scan_shift.sh $(abspath $<) $(abspath $(RESULTS)/scan_chains.txt) $(abspath $(CHECK_DIR)/scan_shift_final)
