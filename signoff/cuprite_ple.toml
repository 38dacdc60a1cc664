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
