# Cuprite-PLE

Cuprite-PLE builds and replays the Verlet pair list of one force-pipeline
cluster in a molecular dynamics accelerator. The host fills four position
banks with a cell group; on a rebuild step a filter array of LANES lanes tests
every home atom against every loaded atom and a compactor packs the survivors
into two list buffers; on every step the replay reads the list back, fetches
positions and sends four pairs a cycle to the force pipelines. It is one flat
ASAP7 macro with six SRAM macros, closed at 941 ps (1.0625 GHz) at the slow
corner, and it is built at LANES = 6.

![Placement at LANES 6, run 002](runs/002-lanes6-placement.png)

**Status: not signed off.** The block is placed and repaired, and its scan
chains are stitched. A first clock-tree trial (run 004) reads -11.2 ps setup
and +17.3 ps hold, and its global route overflows beside bank 0. Routing, GDS
and the whole sign-off run are not done yet. The figures below
come from the RTL of commit 3bdf67a (neighbor reuse in the replay), run 002 in
`runs/` for the layout and the bench of commit cc0d721 and later for function.

## Targets and results

| target | specification | measured | from |
|---|---|---|---|
| main clock, slow corner, `func` | 941 ps, 5% OCV, 28 ps setup uncertainty | WNS +3.6 ps after placement repair, -40.5 ps at global placement (ideal clocks) | run 002 |
| hold at SS and FF | not negative | -7.8 ps at the fast corner before hold repair (ideal clocks) | run 002 |
| scan shift, `shift` | 100 MHz | setup +232.3 ps, hold -7.8 ps (ideal clocks, placement) | run 002, `make report-shift` |
| size | about 50,000 placed cells, at most 100,000 | 59,896 synthesized, 57,914 placed (taps and fill left out) | run 002 |
| outline | 1.4:1 at 56% starting utilization | 184.842 x 132.03 um, 55.7% from the scan netlist | run 002 |
| Vt mix | SLVT at most 28% of cells | 13.6% | run 002 |
| bit-slice registers | within 2 um of their sites | 3,053 registers, largest distance 0.000 um after repair | run 002 |
| build throughput | at least 0.95 x LANES pairs a cycle | 5.9825 at LANES 6 (0.997 per lane) | bench `test=workload` |
| replay throughput | at least 3.8 pairs a cycle | 3.8652 | bench `test=workload` |
| replay latency | at most 6 cycles | 6 | bench `test=workload`, `test=review` |
| coverage | 90% of lines and branches | 99.6% lines, 99.1% branches | `signoff --only coverage` |
| mutants | 85% of 30, 70% of 20 in control | 90%, 100% | `signoff --only mutants` |
| constraints and taps | `signoff --early` | PARTIAL, every check run passed | placed database of run 002 |
| scan | 16 chains on clk, one on cfg_clk | 16 chains of 478 or 479 flops and one of 85, flushed by `make scan-shift` | placed database of run 002 |
| four-state check | no control output unknown after reset | 1,638 samples, none unknown (`make xcheck`) | RTL |
| floorplan density | | 11.9% west, 14.8% bank pair, 53.7% lane array, 43.1% list pair, 50.7% east | run 002 |
| static IR drop | 2% per rail, 5 mW per SRAM macro (estimate) | not measured yet | |
| routing, DRC, LVS, antennas, power | sign-off clean | not run yet | |

Figures that pass through an SRAM macro rest on the kit's typical-only view
with a 10% derate, so they are estimates.

## What is closed and what is open

Closed: the specification and interface documents with the review table, the
bit-exact reference model with its generated cases, the full RTL at LANES 6,
the self-checking testbench (ten runs, about 4 s), `signoff --only
lock,design,bench,coverage,mutants`, constraints for `func` and `shift`, and
the flow through synthesis, floorplan, scan flop swap, macros, pins, power
grid, taps, bit-slice placement, global placement and repair, with the
floorplan check and `signoff --early` in CI.

Also closed: scan chains stitched by placement with the shift simulation, the
four-state simulation in CI, and trial benches at LANES 8 and 10
(`make trial-bench`), in which the R2 pointer cases pass word by word.

Open:
- The clock-tree stage (`make cts`, run 004) is a first trial: setup misses by
  11.2 ps, hold repair adds about 9,000 buffers, and global routing overflows
  (95) in the west strip beside bank 0, where hold buffers crowd. The fixes
  are listed in the run record.
- No routing, GDS or whole sign-off run yet, so `signoff/pending` lists every
  check that needs the routed database.
- Three mutants survive within the bars. Two cannot reach the ports at LANES 6
  (a lost reset of the broadcast's home load, and a home-set write enable that
  is only wrong for a bank that lane 1 never loads from). The third only delays
  the gather's realignment after a replay whose pair count is not a multiple of
  four, which changes timing and not data.
- Review findings on the replay's load rule: a group change costs up to
  ceil(LANES/4) + 3/4 cycles, and no directed case yet replays a second GROUP
  right after the first group's single pair. See the design review.
- The gather's neighbor reuse registers are not yet placed by the bit-slice
  script.
- The bank columns are left mostly empty by the placer.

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
| `make route`, `final`, `gds` | fillers and detailed routing, the final database with extracted timing, and the GDS |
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
