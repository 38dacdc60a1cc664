include = "signoff/cuprite_ple.limits.toml"
design = "design.json"

[files]
synth = "build/cuprite_ple/results/1_synth.v"
odb = "build/cuprite_ple/results/6_final.odb"
gds = "build/cuprite_ple/results/6_final.gds"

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
