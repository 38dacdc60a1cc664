# Cuprite-PLE

Cuprite-PLE builds and replays the Verlet pair list of one force-pipeline
cluster in a molecular dynamics accelerator. The host fills four position
banks with a cell group; on a rebuild step a filter array of LANES lanes tests
every home atom against every loaded atom and a compactor packs the survivors
into two list buffers; on every step the replay reads the list back, fetches
positions and sends four pairs a cycle to the force pipelines. It is one flat
ASAP7 macro with six SRAM macros, built for 941 ps (1.0625 GHz) at the slow
corner, at LANES = 6.

![Routed layout, run 007, power grid hidden](runs/007-final-layout.png)

**Status: not signed off.** On run 007 the whole sign-off run ends SIGNOFF
PASS, and `signoff/pending` is empty. The block still counts as not signed
off, because run 007 was built in the working tree. The one `make signoff`
from a clean checkout (run 005) predates the fixes of runs 006 and 007. A
clean `make signoff` at this commit is the step that remains. The RTL is
frozen at commit e214c14, and the outline is fixed at a die of 187.002 x
134.73 um and a core of 184.842 x 132.03 um (1.4:1). The layout and timing
figures below come from run 007, built with the scripts of the commit that
records it. Its stages up to detailed routing are those of run 006. The
function figures come from the sign-off command's bench on the same RTL.

## Targets and results

| target | specification | measured | from |
|---|---|---|---|
| main clock, `func` | 941 ps at SS, 5% OCV, 28 ps setup uncertainty | setup +11.4 ps, extracted (list buffer 0 to the replay queue) | run 007, `signoff` |
| hold at SS and FF | not negative, 8 ps uncertainty | +23.2 ps at SS, +6.8 ps at FF | run 007, `signoff` |
| scan shift, `shift` | 100 MHz | setup +178.9 ps, hold +6.8 ps at FF | run 007, `signoff` |
| port budgets and port-register skew | 515 ps fill, 375 ps pairs, 2.5 ns control; registers within 5% of the period of their mean | every port budget as specified; port registers 46.6 ps from their mean at SS (bar 47.05 ps) | run 007, `signoff` |
| size | about 50,000 placed cells, at most 100,000 | 59,890 synthesized, 60,787 placed (taps and fill left out) | run 007 |
| outline | 1.4:1 at 56% starting utilization | 184.842 x 132.03 um core, 55.7% from the scan netlist, 57.2% with taps after routing | run 007, `make check-final` |
| Vt mix | SLVT at most 28% of cells | 13.5% | run 007, `make check-final` |
| bit-slice registers | within 2 um of their sites | 3,053 registers, largest distance 0.000 um on the final database | run 007, `make check-final` |
| slew, capacitance, fanout | Liberty's and the SDC's limits | 0 pins over, worst slew 290 ps against 320 | run 007, `signoff` |
| layers | signals M1 to M7, power M8 and M9 | signals on M2 to M7, supply pins on M9 | run 007, `signoff` |
| routing, antennas | clean | 0 router markers, 0 opens and shorts, no antenna violation (the kit has no antenna rules) | run 007, `signoff` |
| DRC, LVS | no class of error beyond a stock block's | 258 rules of the kit's DRC deck pass; LVS traced clean (the kit has no LVS deck) | run 007, `signoff` |
| static IR drop | 2% per rail, 5 mW per SRAM macro | 1.19% on VSS, 1.15% on VDD (estimate) | run 007, `signoff` |
| power | | 55.7 mW, 48.0 mW of it in the SRAM macros, on the workload at TT (estimate) | run 007, `signoff` |
| build throughput | at least 0.95 x LANES pairs a cycle | 5.9825 at LANES 6 (0.997 per lane) | bench `test=workload` |
| replay throughput | at least 3.8 pairs a cycle | 3.8652 | bench `test=workload` |
| replay latency | at most 6 cycles | 6 | bench `test=workload`, `test=review` |
| coverage | 90% of lines and branches | 99.6% lines, 99.1% branches | `signoff`, coverage |
| mutants | 85% of 30, 70% of 20 in control | 93.3%, 100% | `signoff`, mutants |
| equivalence, RTL match, crossings | proved | final netlist proved equal to the synthesized netlist and to the RTL; every crossing listed and of its scheme | run 007, `signoff` |
| gate-level simulation | bench passes on both netlists | passes, every bench run on both netlists from three random starts and all ones | run 007, `signoff` |
| scan | 16 chains on clk, one on cfg_clk | 16 chains of 478 or 479 flops and one of 85, flushed on the final netlist by `make scan-shift-final` | run 007 |
| four-state check | no control output unknown after reset | 1,638 samples, none unknown (`make xcheck`) | RTL |

Figures that pass through an SRAM macro rest on the kit's typical-only view
with a 10% derate, so they are estimates, and so are power and IR drop,
which take 5 mW for each SRAM macro.

## What is closed and what is open

Closed: the specification and interface documents with the review table, the
bit-exact reference model with its generated cases, the full RTL at LANES 6
(frozen at commit e214c14), the self-checking testbench (ten runs), the
constraints for `func` and `shift`, and the flow through synthesis, scan flop
swap, floorplan, macros, pins, power grid, taps, bit-slice placement, global
placement, repair, scan stitching, clock trees, global and detailed routing,
fill, a scripted ECO stage, the final database, GDS and the hand-off views
(LEF, Liberty and SPEF for each corner, netlist, SDC). CI runs the model
checks, the four-state simulation, `signoff --only
lock,design,bench,coverage,mutants`, the flow through global placement with
the floorplan check, and `signoff --early`. `make signoff` rebuilds all of it
from a clean checkout and runs the sign-off command and the project's own
checks (scan shift on the final netlist, four-state simulation, SLVT share,
outline, utilization, bit-slice sites, port-register clocks), each of which
was seen to fail on a damaged input.

Open:
- Port registers sit 46.6 ps from their mean at SS, against a bar of
  47.05 ps. The outlier is one skid register that the tree builder hung on
  a shallow leaf of the gather's gated tree, 47 ps ahead of the mean.
- Runs 006 and 007 have not been rebuilt from a clean checkout. Only run 005
  has, and it passed all but the misses that runs 006 and 007 fixed.
- Hold at FF is +6.8 ps, and setup at SS +11.4 ps, on extracted wires with
  the SRAMs' typical-only views.
- Two mutants survive within the bars. A lost reset of the broadcast's home
  load cannot reach the ports at LANES 6. A home-set write enable stuck at 1
  for bank 0 is reached by no current case. A test that holds an old-group
  pair on lane 1 behind a slow lane while the next group loads might reach
  it, and none is written yet.
- A group change costs up to ceil(LANES/4) + 3/4 cycles under the replay's
  load rule (design review, row A2).
- The gather's skid entries and neighbor reuse registers are not placed by
  the bit-slice script, and the bank columns are left mostly empty by the
  placer.
- The flow's stage reuse goes by file dates, not content.

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, Icarus
Verilog, KLayout and Python 3. The ASAP7 kit and its fakeram macros come from
the flow's platform folder; no kit file is copied here.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command (about 16 minutes): model self-test and case check, the four-state simulation, `signoff --only lock,design,bench,coverage,mutants`, the flow through global placement with the floorplan check, and `signoff --early` on the placed database |
| `make synth`, `floorplan`, `place`, `repair` | flow stages into `build/flow`, each from the previous stage's database |
| `make bitslice-report`, `report-shift`, `image` | bit-slice distance report, shift-mode timing, placement picture |
| `make stitch`, `scan-shift`, `xcheck` | scan stitching after repair, the scan shift simulation, the four-state simulation |
| `make cts`, `global-route` | clock trees with timing repair, and global routing with repair |
| `make route`, `eco`, `final`, `gds` | fillers and detailed routing, the scripted ECO on the routed database (port buffer, repair on extracted wires), the final database with extracted timing, and the GDS |
| `make views` | LEF, Liberty and SPEF for each corner, netlist and SDC, in `build/flow/results/asap7/cuprite_ple/lanes6/views` |
| `make check-final` | the project's checks on the final database: SLVT share, outline, bit-slice sites, utilization and port-register clocks |
| `make scan-shift-final` | the scan shift simulation on the final netlist |
| `make signoff` | every stage from a clean checkout to GDS, the views, the whole sign-off run and the project's own checks (hours, outside CI) |
| `make trial-bench LANES=10 CASE=r2_pointer_l10` | the testbench on one case at another lane count |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` (`--check` compares) |
| `signoff run signoff/cuprite_ple.toml` | the whole sign-off run |

`build/` holds everything generated. CI runs `.ci/run`, which installs what is
missing and calls `make ci`.

## Layout

| folder | contents |
|---|---|
| `rtl/` | the design, one module a file, top `cuprite_ple` |
| `tb/` | the self-checking testbench |
| `model/` | the reference model, its self-test and the case generator |
| `tests/cases/` | generated test inputs |
| `constraints/` | SDC for modes `func` and `shift` |
| `flow/` | ORFS settings and the project's stage scripts |
| `scripts/` | CI, `make signoff`, the floorplan and final checks, the scan and four-state simulations |
| `signoff/` | sign-off configuration, the specification's limits, open items |
| `doc/` | plan, interface specification, design review, integration notes |
| `runs/` | run table and records |
