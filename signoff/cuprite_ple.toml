include = "signoff/cuprite_ple.limits.toml"
design = "design.json"
# About 60,000 placed cells, so the gate-level runs and the decks get three times the stock time-outs.
patience = 3

[vars]
lanes = "6"

[files]
synth = "build/flow/results/asap7/cuprite_ple/lanes$lanes/1_2_yosys.v"
odb = "build/flow/results/asap7/cuprite_ple/lanes$lanes/6_final.odb"
gds = "build/flow/results/asap7/cuprite_ple/lanes$lanes/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[crossing]]
scheme = "synchroniser"
from = ["reg_port.request_level", "regs.served"]
reason = "the request level enters clk and the served flag enters cfg_clk, each through a two-flop ple_sync"

[[crossing]]
scheme = "qualified"
from = ["reg_port.request_addr", "reg_port.request_wdata", "reg_port.request_write"]
reason = "held from the request until the served flag returns; clk reads them only after the request level has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["regs.read_hold"]
to = ["reg_port.reg_rdata"]
reason = "held until the next request; reg_rdata loads only after the served flag has passed its synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each reset pin enters its domain through ple_reset_sync"

# Functional ports in scan shift: the tester holds them, and they get the scan
# ports' budget of 30% of the shift period each way.
[[timing.port]]
name = "fill_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "pair*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Scan chain ends in func. The SDC gives them 30% of the period of their own
# clock each way (282 ps on clk, 1,500 ps on cfg_clk), and the entries hold
# every chain end to at least the clk figure. The specification budgets the
# scan ports in shift only.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.282]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.282]

# Scan flops are swapped in at the floorplan and the chains stitched after
# placement, so neither netlist before layout has them.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and stitched after placement; func holds scan_en low"

# Slot fields are zero-extended from 10 to 12 bits in the pair format.
[[allow]]
what = "constant_output"
names = ["pair0_data[58]", "pair0_data[59]", "pair0_data[118]", "pair0_data[119]", "pair1_data[58]", "pair1_data[59]", "pair1_data[118]", "pair1_data[119]", "pair2_data[58]", "pair2_data[59]", "pair2_data[118]", "pair2_data[119]", "pair3_data[58]", "pair3_data[59]", "pair3_data[118]", "pair3_data[119]"]
reason = "bits 59:58 and 119:118 of a pair are the zero top bits of its two 12-bit slot fields"

# Hand-off views committed under views/, against those that make views
# builds from this database
[[rebuilt]]
committed = "views/cuprite_ple.lef"
built = "build/flow/results/asap7/cuprite_ple/lanes$lanes/views/cuprite_ple.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/flow/results/asap7/cuprite_ple/lanes$lanes/views/*.lib"

# Planted faults
# A database fault overwrites a built file in the copy that sign-off makes.
# make gets -o on that file, so that it never rebuilds the stages behind it,
# which the copy may lack.
[[fault]]
name = "bitslice_moved_register"
build = "FAULT_ODB=build/flow/results/asap7/cuprite_ple/lanes$lanes/6_final.odb FAULT_OUT=build/flow/results/asap7/cuprite_ple/lanes$lanes/6_final.odb FAULT_SITES=build/flow/results/asap7/cuprite_ple/lanes$lanes/bitslice_sites.txt openroad -exit -no_init -no_splash -threads 1 tests/faults/move_register.tcl"
command = "make check-final LANES=$lanes NUM_CORES=1 -o build/flow/results/asap7/cuprite_ple/lanes$lanes/6_final.odb"
says = "FAIL: bit-slice: "
needs = ["build/flow/results/asap7/cuprite_ple/lanes$lanes/6_final.odb", "build/flow/results/asap7/cuprite_ple/lanes$lanes/2_2_scan.odb", "build/flow/results/asap7/cuprite_ple/lanes$lanes/bitslice_sites.txt"]

[[fault]]
name = "final_slvt_share"
build = "FAULT_ODB=build/flow/results/asap7/cuprite_ple/lanes$lanes/6_final.odb FAULT_OUT=build/flow/results/asap7/cuprite_ple/lanes$lanes/6_final.odb openroad -exit -no_init -no_splash -threads 1 tests/faults/slvt_share.tcl"
command = "make check-final LANES=$lanes NUM_CORES=1 -o build/flow/results/asap7/cuprite_ple/lanes$lanes/6_final.odb"
says = "FAIL: SLVT 35.0%"
needs = ["build/flow/results/asap7/cuprite_ple/lanes$lanes/6_final.odb", "build/flow/results/asap7/cuprite_ple/lanes$lanes/2_2_scan.odb", "build/flow/results/asap7/cuprite_ple/lanes$lanes/bitslice_sites.txt"]

[[fault]]
name = "scan_chain_links_swapped"
build = "FAULT_ODB=build/flow/results/asap7/cuprite_ple/lanes$lanes/6_final.odb FAULT_OUT=build/flow/results/asap7/cuprite_ple/lanes$lanes/6_final.odb FAULT_CHAINS=build/flow/results/asap7/cuprite_ple/lanes$lanes/scan_chains.txt openroad -exit -no_init -no_splash -threads 1 tests/faults/swap_chain_links.tcl"
command = "make scan-shift-final LANES=$lanes -o build/flow/results/asap7/cuprite_ple/lanes$lanes/6_final.odb"
says = "flops expected"
needs = ["build/flow/results/asap7/cuprite_ple/lanes$lanes/6_final.odb", "build/flow/results/asap7/cuprite_ple/lanes$lanes/scan_chains.txt"]

[[fault]]
name = "floorplan_bank_flipped"
build = "FAULT_ODB=build/flow/results/asap7/cuprite_ple/lanes$lanes/3_2_global_place.odb FAULT_OUT=build/flow/results/asap7/cuprite_ple/lanes$lanes/3_2_global_place.odb openroad -exit -no_init -no_splash -threads 1 tests/faults/flip_bank.tcl"
command = "make check-floorplan LANES=$lanes NUM_CORES=1 -o build/flow/results/asap7/cuprite_ple/lanes$lanes/3_2_global_place.odb"
says = "orientation R0 (MY)"
needs = ["build/flow/results/asap7/cuprite_ple/lanes$lanes/3_2_global_place.odb"]

[[fault]]
name = "model_table_scaled"
build = "tclsh tests/faults/scale_model_table.tcl build/flow/results/asap7/cuprite_ple/lanes$lanes/views/cuprite_ple_slow.lib"
command = "make check-models LANES=$lanes NUM_CORES=1 -o build/flow/results/asap7/cuprite_ple/lanes$lanes/views/cuprite_ple_slow.lib -o build/flow/results/asap7/cuprite_ple/lanes$lanes/views/cuprite_ple_fast.lib -o build/flow/results/asap7/cuprite_ple/lanes$lanes/views/cuprite_ple_slow_early.lib -o build/flow/results/asap7/cuprite_ple/lanes$lanes/views/cuprite_ple_fast_early.lib"
says = "check-models: FAIL"
needs = ["build/flow/results/asap7/cuprite_ple/lanes$lanes/6_final.odb", "build/flow/results/asap7/cuprite_ple/lanes$lanes/views/cuprite_ple_slow.spef", "build/flow/results/asap7/cuprite_ple/lanes$lanes/views/cuprite_ple_fast.spef"]

[[fault]]
patch = "tests/faults/sequencer_state_reset.patch"
command = "make xcheck"
says = "XCHECK FAIL"

[[fault]]
patch = "tests/faults/compactor_group_entry.patch"
fails = "bench:run/test=review"

[[fault]]
patch = "tests/faults/cfg_reset_repeat.patch"
fails = "bench:run/test=cfg_reset"

[[fault]]
patch = "tests/faults/clk_reset_served.patch"
fails = "bench:run/test=clk_reset"

[[fault]]
patch = "tests/faults/fill_ready_reset.patch"
fails = "bench:run/test=port_resets"
