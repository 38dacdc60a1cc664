include = "signoff/cuprite_ple.limits.toml"
design = "eco/reset_paths/design.json"
# Release 1.2: release 1.1's final database, with the reset pins timed through
# their synchronizers and models that carry the arcs from them.
# About 60,000 placed cells, so the gate-level runs and the decks get three times the stock time-outs.
patience = 3

[vars]
lanes = "6"
eco = "build/flow/results/asap7/cuprite_ple/lanes6_replay_cycles"
release = "build/flow/results/asap7/cuprite_ple/lanes6_reset_paths"

[files]
synth = "$eco/1_2_yosys.v"
odb = "$release/6_final.odb"
gds = "$release/6_final.gds"

[[mode]]
name = "func"
sdc = ["eco/reset_paths/func.sdc"]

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


# Release 1.2 changes constraints and views only, so its database is
# release 1.1's, cell for cell and wire for wire.
[frozen]
start = "$eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
reason = "release 1.2 changes only the constraints and the timing models"

# The LEF equals release 1.0's, and the Liberty models of release 1.2 are
# committed beside those of the earlier releases.
[[rebuilt]]
committed = "views/cuprite_ple.lef"
built = "$release/views/cuprite_ple.lef"

[[rebuilt]]
committed = "views/release-1.2/*.lib"
built = "$release/views/*.lib"

[[fault]]
patch = "tests/faults/replay_cycles_update.patch"
fails = "bench:run/test=saturation"

# The model check must miss an arc from a reset pin.
[[fault]]
name = "model_reset_arc_dropped"
build = "tclsh tests/faults/drop_reset_arc.tcl $release/views/cuprite_ple_slow.lib"
command = "make reset-paths-check-models LANES=$lanes NUM_CORES=1 -o $release/views/cuprite_ple_slow.lib -o $release/views/cuprite_ple_fast.lib -o $release/views/cuprite_ple_slow_early.lib -o $release/views/cuprite_ple_fast_early.lib"
says = "has no arc in the model"
needs = ["$release/6_final.odb", "$release/views/cuprite_ple_slow.spef", "$release/views/cuprite_ple_fast.spef"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0
