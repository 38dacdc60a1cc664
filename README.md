# Cuprite-PLE

Cuprite-PLE builds and replays the Verlet pair list of one force-pipeline
cluster in a molecular dynamics accelerator. The host fills four position
banks with a cell group; on a rebuild step a filter array of LANES lanes tests
every home atom against every loaded atom and a compactor packs the survivors
into two list buffers; on every step the replay reads the list back, fetches
positions and sends four pairs a cycle to the force pipelines. It is one flat
ASAP7 macro with six SRAM macros, built for 941 ps (1.0625 GHz) at the slow
corner, at LANES = 6.

![Routed layout, runs 011 and 012, power grid hidden](runs/011-final-layout.png)

**Status: Release 1.2 is release 1.1's layout with the paths from the reset
pins to the outputs that they force low timed and carried in the models. It
is not signed off: its bound of 5 ns from `cfg_rst_n` to `reg_ack` is longer
than the specification's limit of 941 ps on a path delay, and the sign-off
command can't judge `[frozen]` on a final database that equals release
1.1's.** Releases 1.0 (d8bb6e1) and 1.1 (f8ec717) were signed off, but their
constraints timed each reset pin only as far as its synchronizer, and their
models have no arc from a reset pin. Run 016 built every stage of releases
1.0, 1.1 and 1.2 from an empty `build/`. Over it the sign-off command passed
28 checks of release 1.2, left `sdc` open for the 5 ns bound and refused
`[frozen]` and the goals that rest on it, which now stand pending with the
reason `tool:` while a byte comparison with release 1.1's files stands in.
Every own check passed on release 1.2's final database. A `make signoff`
from a clean checkout, moved to commit 2e868d3 before release 1.2's stages,
ended SIGNOFF OPEN (29 passed, open only `frozen`, `sdc` and `goals`, record
22 of 22) with every own check passed (run 016). Release 1.2 is commit
2e868d3; later commits change documents only. The figures of release 1.2
below come from run 016.

| release | commit | what it is | state | figures |
|---|---|---|---|---|
| 1.0 | d8bb6e1 | the design at LANES 6, RTL frozen at e214c14 | signed off: one `make signoff SIGNOFF_ARGS=--release` from a clean checkout with an empty `build/` ended SIGNOFF PASS (31 checks) and the own checks passed (run 012) | the table below |
| 1.1 | f8ec717 | release 1.0 and the ECO `replay_cycles`: `REPLAY_CYCLES` at 0x0040 and the revision 1 in `ID` bits [19:16], made on the final database of release 1.0 | signed off: one `make signoff SIGNOFF_ARGS=--release` from a clean checkout with an empty `build/` ended SIGNOFF PASS for release 1.0 (31 checks) and for the ECO (32 checks) and the own checks passed (run 015) | below, and run 015's [record](runs/015-release-1.1.rst) |
| 1.2 | 2e868d3 | release 1.1's database, with the fall of each reset pin timed through its synchronizer to the outputs that its reset forces low (`eco/reset_paths/func.sdc`), and models with those arcs | not signed off: 28 checks passed, `sdc` open (the 5 ns bound from `cfg_rst_n` to `reg_ack`), `frozen` and `goals` refused by the command and pending with the reason `tool:`, own checks passed (run 016) | below, and run 016's [record](runs/016-reset-paths.rst) |

The repository carries the branch `main` only, and releases are named by
commit. The outline of all three releases is a die of 187.002 x 134.73 um and
a core of 184.842 x 132.03 um (1.4:1), and releases 1.1 and 1.2 keep release
1.0's LEF, pins, clock ports and port budgets. The layout and timing figures
below come from run 012 (release 1.0), which run 015 repeated with equal
figures, and the function figures from the sign-off command's bench on the
same RTL. Release 1.1's figures come from run 015 at commit f8ec717, and
release 1.2's from run 016.

## Targets and results

| target | specification | measured | from |
|---|---|---|---|
| main clock, `func` | 941 ps at SS, 5% OCV, 28 ps setup uncertainty | setup +14.7 ps, extracted (list buffer 0 to the replay queue) | run 012, `signoff` |
| hold at SS and FF | not negative, 8 ps uncertainty | +23.7 ps at SS; +6.0 ps at FF into position bank 1 (estimate), +10.0 ps between flops | run 012, `signoff` |
| scan shift, `shift` | 100 MHz | setup +244.7 ps, hold +6.0 ps at FF | run 012, `signoff` |
| port budgets and port-register skew | 515 ps fill, 375 ps pairs, 2.5 ns control; registers within 5% of the period of their mean | every port budget as specified; port registers 16.6 ps from their mean at SS (bar 47.05 ps) | run 012, `signoff` |
| size | about 50,000 placed cells, at most 100,000 | 59,890 synthesized, 60,612 placed (taps and fill left out) | run 012 |
| outline | 1.4:1 at 56% starting utilization | 184.842 x 132.03 um core, 55.7% from the scan netlist, 56.6% after routing | run 012, `make check-final` |
| Vt mix | SLVT at most 28% of cells | 13.2% | run 012, `make check-final` |
| bit-slice registers | within 2 um of their sites | 4,982 registers, every lane, compactor and gather register, largest distance 0.000 um on the final database ([picture](runs/011-bitslice-columns.png)) | run 012, `make check-final` |
| slew, capacitance, fanout | Liberty's and the SDC's limits | 0 pins over, worst slew 286 ps against 320 | run 012, `signoff` |
| layers | signals M1 to M7, power M8 and M9 | signals on M2 to M7, supply pins on M9 | run 012, `signoff` |
| routing, antennas | clean | 0 router markers, 0 opens and shorts, no antenna violation (the kit has no antenna rules) | run 012, `signoff` |
| DRC, LVS | no class of error beyond a stock block's | 258 rules of the kit's DRC deck pass; LVS traced clean (the kit has no LVS deck) | run 012, `signoff` |
| static IR drop | 2% per rail, 5 mW per SRAM macro | 1.19% on VSS, 1.15% on VDD (estimate) | run 012, `signoff` |
| power | | 55.7 mW, 48.0 mW of it in the SRAM macros, on the workload at TT (estimate) | run 012, `signoff` |
| Liberty models | SS and FF | late and early models a corner, every port within 2 ps of flat timing (largest 1.07 ps); LEF and Liberty committed in `views/` and equal to the rebuilt ones | run 012, `make check-models`, `signoff` |
| build throughput | at least 0.95 x LANES pairs a cycle | 5.9825 at LANES 6 (0.997 per lane) | bench `test=workload` |
| replay throughput | at least 3.8 pairs a cycle | 3.8652 | bench `test=workload` |
| replay latency | at most 6 cycles | 6 | bench `test=workload`, `test=review` |
| coverage | 90% of lines and branches | 99.6% lines, 99.1% branches | `signoff`, coverage |
| mutants | 85% of 30, 70% of 20 in control | 96.7%, 100% (run 012); 93.3%, 100% in run 015, where mutant 2 stayed a survivor (see the open items); 96.7%, 100% for release 1.2 in run 016, where it was set aside again | `signoff`, mutants |
| equivalence, RTL match, crossings | proved | final netlist proved equal to the synthesized netlist and to the RTL; every crossing listed and of its scheme | run 012, `signoff` |
| gate-level simulation | bench passes on both netlists | passes, every bench run on both netlists from three random starts and all ones | run 012, `signoff` |
| faults | each own check and the review's design faults caught | 10 of 10 planted faults caught | run 012, `signoff` |
| scan | 16 chains on clk, one on cfg_clk | 16 chains of 478 or 479 flops and one of 85, flushed on the final netlist by `make scan-shift-final` | run 012 |
| four-state check | no control output unknown after reset | 1,638 samples, none unknown (`make xcheck`) | RTL |

Figures that pass through an SRAM macro rest on the kit's typical-only view
with a 10% derate, so they are estimates, and so are power and IR drop,
which take 5 mW for each SRAM macro.

### Release 1.1

Run 015 measured release 1.1 with the same checks. Where the table above
holds for it unchanged (outline, layers, pins, port budgets, throughput and
latency), it is not repeated.

| target | release 1.0 (run 012) | release 1.1 (run 015) |
|---|---|---|
| setup at SS, `func` | +14.7 ps | +10.3 ps |
| hold at FF, `func` | +6.0 ps | +5.8 ps |
| `shift` setup, hold | +244.7 ps, +6.0 ps | +153.3 ps, +5.8 ps |
| port-register skew at SS | 16.6 ps | 16.1 ps |
| placed cells, cell area | 60,612, 8,190 um2 | 60,968, 8,225 um2 |
| SLVT share | 13.2% | 13.2% |
| bit-slice registers | 4,982 within 0.000 um | 4,982 within 0.000 um |
| routing, DRC, LVS | clean | clean |
| static IR drop, power (estimates) | 1.19%, 55.7 mW | 1.19%, 55.7 mW |
| coverage | 99.6% lines, 99.1% branches | 99.6% lines, 99.1% branches |
| mutants | 96.7%, 100% in control | 93.3%, 100% in control |
| frozen against release 1.0 | | ports, pins, outline, placement, clock tree and logic unchanged outside the patch; 625 cells added, 269 removed, 3 resized in place, 0 moved, 1,478 nets routed again |
| gate-level simulation | every run on both netlists | every run on both netlists, with the `saturation` run of over 2.1 million cycles |
| port budgets | every budget met | every budget met; `pairK_valid` and `fill_ready` 34 and 31 ps later at SS, through the clk reset tree (least slack 63.8 ps, `fill_ready`) |
| Liberty models | within 2 ps of flat timing (largest 1.07 ps) | within 2 ps of flat timing (largest 1.07 ps) |

### Release 1.2

Release 1.2 is release 1.1's database, so every layout, function and power
figure of release 1.1 holds for it. Run 016 measured what changed.

| target | release 1.1 (run 015) | release 1.2 (run 016) |
|---|---|---|
| reset pins to `fill_ready`, `pairK_valid` and `reg_ack` | not timed | timed; least setup slack +27.6 ps at SS (`rst_n` to `fill_ready`, of the 398 ps that the port budget leaves inside); the bound to `reg_ack` is open (5 ns against the limit of 0.941 ns) |
| arcs from a reset pin in the Liberty models | none | the fall of `rst_n` to `fill_ready` and every `pairK_valid`, the fall of `cfg_rst_n` to `reg_ack`, late and early, and the setup of each falling pin |
| Liberty models against flat timing | every port within 2 ps, reset pins not compared | every port and every arc from a reset pin within 2 ps (largest 1.07 ps, arcs from the reset pins 0.73 ps) |
| setup, hold at SS and FF, `func` | +10.3 ps, +5.8 ps | +10.3 ps, +5.8 ps (the same database) |
| exceptions, excepted endpoints | 18, 1,076 | 22, 3,578 (the fall of each reset pin now reaches the synchronous reset of every register and clock gate) |
| frozen against release 1.1 | | the sign-off command refuses a `[frozen]` start that equals the final layout, so `make reset-paths-check-final` compares the database, netlist, SPEF and GDS with release 1.1's byte for byte, and they are equal (pending row with reason `tool:`) |
| sign-off command | SIGNOFF PASS (32 checks) | 28 checks passed; `sdc` open (the 5 ns bound); `frozen` and `goals` refused as above, now pending with reasons `tool:` (run 016) |

## What is closed and what is open

Closed: the specification and interface documents with the review table, the
bit-exact reference model with its generated cases, the full RTL at LANES 6
(frozen at commit e214c14), the self-checking testbench (ten runs), the
constraints for `func` and `shift`, and the flow through synthesis, scan flop
swap, floorplan, macros, pins, power grid, taps, bit-slice placement of every
lane, compactor and gather register, global placement, repair, scan
stitching, clock trees, global and detailed routing, fill, a two-pass ECO
(slew, then setup and hold on the extraction of the slew pass), the final
database, GDS and the hand-off views (LEF, late and early Liberty for each
corner, SPEF, netlist, SDC). Every stage depends on the content of its
inputs, so a checkout over an intact `build/` reruns nothing. CI runs the
model checks, the four-state simulation, `signoff --only
lock,design,bench,coverage,mutants`, the flow through global placement with
the floorplan check, and `signoff --early`. `make signoff` rebuilds all of it
from a clean checkout and runs the sign-off command, whose faults check
plants ten faults in the project's own checks and the design, and the
project's own checks: scan shift on the final netlist, the four-state
simulation, SLVT share, outline, utilization, bit-slice sites with a count of
every register of the three units, port-register clocks, the worst path of
each class, and the Liberty models against flat timing. Each own check was
seen to fail on a damaged input.

The LEF and the four Liberty models are committed in `views/`, and the
release run rebuilt them byte for byte.

Closed for release 1.1: `REPLAY_CYCLES` and the `ID` revision in the
interface specification (sections Registers and Replay cycles), the RTL,
bench and model patches in `eco/replay_cycles/` with `make eco-src`, and the
ECO's sign-off configuration. With the patched sources, `signoff --only
design,bench` passes 15 of 15 (eleven runs; a new `saturation` run holds a
pair lane for over 2,097,151 cycles), coverage reaches 99.6% of lines and
99.1% of branches, and mutants 28 of 30 and 20 of 20. None of the drawn
mutants falls in the new logic, so five faults were planted in it by hand,
and the bench caught each; one of them (the lost saturation) is the
configuration's `[[fault]]`. CI runs the patched model checks and `signoff
--only lock,design,bench` of release 1.1.

The layout of release 1.1 is built by the committed ECO scripts (runs 014 and 015):
the patch on the final database of release 1.0, the two repair passes, the
final database, GDS and views. Its LEF equals release 1.0's, and its four
Liberty models are committed in `views/release-1.1/`. Over that build the
sign-off command passed every check of the ECO's configuration, among them
frozen against release 1.0, equivalence with the patched netlist, gate-level
simulation with the `saturation` run, DRC, LVS and rebuilt views, and the
project's own checks passed on the ECO's final database.

Closed for release 1.2: the functional constraints of release 1.2
(`eco/reset_paths/func.sdc`, release 1.0's constraints and the reset paths),
the views of release 1.2 with an arc from the fall of each reset pin to every
output that its reset forces low, late and early, the model check that
compares the reset pins too, and the release's sign-off configuration. Run
016 saw the new model check fail on the models of releases 1.0 and 1.1 (18
and 17 findings: every arc and setup of a falling reset pin missing, and in
release 1.0's models also the early clock to output of `fill_ready`, 4.3 ps
late, because the timed set arc now also sets the slew at the synchronizer's
output) and pass on release 1.2's.

Open:
- The bound from `cfg_rst_n` to `reg_ack` is 5 ns, one `cfg_clk` period, so
  that `reg_ack` keeps its output budget of 2.5 ns and the block the 2,472 ps
  that the plan leaves inside. The specification's limit on a path delay is
  941 ps (`max_delay_ns`), and the timer takes the 2.5 ns budget off any path
  delay that ends at `reg_ack`, so no bound within the limit can be met. The
  item stands in `signoff/pending` and keeps release 1.2 from sign-off. The
  path itself takes 189.1 ps at SS (run 016).
- Mode `shift` does not time the reset pins through their synchronizers. The
  tester holds both pins high while the chains shift, and a bound within the
  limit of 941 ps can't leave the 3 ns output budget of mode `shift`. Holding
  the pins by case analysis leaves release 1.0's reset bounds in
  `constraints/shift.sdc` matching no path, which the sign-off command
  rejects, so release 1.2 keeps that file as it is.
- The kit's set-to-output arc of the synchronizer flop also rises, but only
  under a low clear pin, which the synchronizers tie high. Release 1.2's
  constraints declare the rising arc false on that ground. No testbench
  assertion covers it.
- The models of releases 1.0 and 1.1 have no arc from a reset pin, and `make
  check-models` and `make eco-check-models` now fail on them. `make signoff`
  therefore runs the sign-off command on release 1.2 only and the own checks
  on release 1.2's database. The configurations of releases 1.0 and 1.1 stay
  as they were signed off, and the fault `model_table_scaled` of release 1.0's
  configuration now meets a check that fails without it.
- With the set arc timed, the setup of a falling `rst_n` in the models is
  594.4 ps at SS, the time that the last clk register needs to take the
  reset at the next edge. The top may treat it as a path delay instead,
  because a reset lasts several cycles.
- The hand-off SDC of release 1.2 (`make reset-paths-views`) names
  `constraints/func.sdc` in its first line, while it was written from
  `eco/reset_paths/func.sdc`.
- The cause of `[ERROR DRT-1231] Pin regs/list_data\[114\]$_SDFFE_PP0P_/SE
  does not have access point`, which stopped the patch stage's detailed
  routing in every trial of run 013 that moved the new cells' inputs to
  nearer buffered copies of their signals. The committed `patch.tcl` has no
  such step and routes with 0 violations (run 014), but the cause is not
  found.
- Release 1.1's patch inverts the outputs of the clk reset synchronizer and
  of the request synchronizer with inverters of its own, beside the start
  inverters. The clk reset tree therefore starts about 28 ps later at SS,
  and the arcs to `pairK_valid`, `fill_ready` and `scan_out[14]` grow by up
  to 38 ps in the new Liberty models, within every budget (run 014).
- The lost reset of the broadcast's home load (mutant 2) was set aside in
  release 1.0's run 012, by the command's rule for a change that shows only
  at a RAM's idle pins or in reads that no output uses, but counted as a
  survivor in the ECO's runs 014 and 015 and in release 1.0's run 015
  (93.3% of 30, against 96.7% in run 012). The command's help says that on a
  large design this analysis may not finish and the mutant then stays a
  survivor. Release 1.0's run in run 015 shared the machine with the ECO's
  stages, which fits that reading, but the run does not say which happened.
  Both configurations draw the same 50 mutants, from the same RTL lines of
  the unchanged units, and the reason in the next item holds for both.
- The thinnest figures rest on the SRAMs' typical-only views: hold at FF
  from a fill register into position bank 1 (+6.0 ps) and the list buffer
  read into the replay queue (+14.7 ps of setup at SS).
- A home-set write enable stuck at 1 for bank 0 (mutant 20) survives. Bank 0
  reads home lane 1 only for a group whose first slot is 3 modulo 4, and at
  LANES 6 every first slot is a multiple of 6, so no bench at this lane count
  can reach it. `make trial-bench LANES=9 CASE=stalled_changes_l9` fails with
  the mutant and passes without it. The lost reset of the broadcast's home
  load (mutant 2) is set aside by the sign-off command and cannot reach the
  ports at any lane count from 6 to 10, because the home register is loaded
  again at the first broadcast of every sweep.
- A group change costs up to ceil(LANES/4) + 3/4 cycles under the replay's
  load rule (design review, row A2).
- The pair pins are packed at two M4 tracks in 11.6 um of each 31 um band,
  while the output register spans the band, so its outputs fan in over up to
  20 um. The bank columns are left mostly empty by the placer.
- The ECO keeps its own split of nets with a load over 300 ps of slew,
  because the resizer judges the nets it changes on wire load models after
  `read_spef` (run 008).
- Release 1.1's scan enable buffer for the new flops hangs on the net from
  the `scan_en` port's buffer to the first trunk buffer and adds about 60 um
  of wire to it, so the latest SE pin settles 32.2 ps later at SS (406.8 ps
  against 374.6 ps, run 015). The `shift` timing passes, and the
  integration notes give the new figure.
- Synthesis names the nets of RTL functions after the source file's path,
  so the netlist, SPEF and database carry the checkout's path in some net
  names (for example `compactor/encode$func$/work/rel10/rtl/...`). The
  layout does not depend on it.
- The ECO reroutes a net when the place or orientation of its pins changes,
  and not when a cell is resized in place, so a resized cell keeps its old
  wires. Routing and LVS passed on every ECO so far, but the rule is weak.

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, Icarus
Verilog, KLayout, Python 3 and ImageMagick (`convert`, for the pictures). The ASAP7 kit and its fakeram macros come from
the flow's platform folder; no kit file is copied here.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command (about 17 minutes): model self-test and case check, the four-state simulation, the same model checks and `signoff --only lock,design,bench` on the patched sources of release 1.1, `signoff --only lock,design,bench,coverage,mutants`, the flow through global placement with the floorplan check, and `signoff --early` on the placed database with the constraints of release 1.0 and of release 1.2 |
| `make synth`, `floorplan`, `place`, `repair` | flow stages into `build/flow`, each from the previous stage's database |
| `make bitslice-report`, `report-shift`, `image` | bit-slice distance report, shift-mode timing, placement picture |
| `make stitch`, `scan-shift`, `xcheck` | scan stitching after repair, the scan shift simulation, the four-state simulation |
| `make cts`, `global-route` | clock trees with timing repair, and global routing with repair |
| `make route`, `eco`, `final`, `gds` | fillers and detailed routing, the two ECO passes on the routed database (port buffer and slew, then setup and hold, each on the extraction of the database before it), the final database with extracted timing, and the GDS |
| `make views` | LEF, late and early Liberty and SPEF for each corner, netlist and SDC, in `build/flow/results/asap7/cuprite_ple/lanes6/views` |
| `make update-views` | copies the LEF and Liberty models of the final database into `views/`, after a new sign-off |
| `make integration-figures` | the figures of the integration notes from the final database and its GDS: outline, pin groups, the pair lanes' register rows, supply pins and power grid, macros, clock insertion at SS and FF, `scan_en` settling and chain lengths (`make eco-integration-figures` for release 1.1) |
| `make bitslice-picture` | the bit-slice registers of the final database, coloured by group |
| `make check-models` | every port timed flat on the final database and through the Liberty models, at both corners, within 2 ps |
| `make report-classes` | the worst setup path at SS and hold path at FF of each class, in both modes |
| `make check-final` | the project's checks on the final database: SLVT share, outline, bit-slice sites, utilization and port-register clocks |
| `make scan-shift-final` | the scan shift simulation on the final netlist |
| `make signoff` | release 1.2 from a clean checkout: every stage of release 1.0 to GDS and the views, the ECO of release 1.1 on its final database, release 1.2's final database and views, then the sign-off command on release 1.2 beside the project's own checks on its final database (outside CI). In run 016 release 1.0's stages took 1 h 36 min to the views on 8 threads and release 1.1's 1 h 17 min, most of it beside a second build, and release 1.2's stages, sign-off run and own checks about 45 minutes; the release run of release 1.1 (run 015) took 6 h 45 min on a slower machine |
| `make eco-src` | applies the patches in `eco/replay_cycles/` to a copy of `rtl/`, `tb/` and `model/` in `build/eco/replay_cycles/` |
| `make eco-synth`, `eco-patch`, `eco`, `eco-final`, `eco-gds`, `eco-views` | the ECO of release 1.1: synthesis of the patched RTL, the functional patch on the final database of release 1.0, the two repair passes, the final database, GDS and views, into `build/flow/results/asap7/cuprite_ple/lanes6_replay_cycles` |
| `make eco-check-final`, `eco-report-classes`, `eco-check-models`, `eco-scan-shift-final`, `eco-xcheck` | the project's own checks on the ECO's final database and patched RTL |
| `make eco-frozen-except`, `eco-picture`, `eco-image`, `eco-update-views` | the `[frozen]` except list of the removed and rewired cells written into `signoff/cuprite_ple_replay_cycles.except.toml`, a picture of the changed area, a picture of the whole final database, and the copy of the ECO's Liberty models into `views/release-1.1/` |
| `make reset-paths-final`, `reset-paths-views`, `reset-paths-update-views` | release 1.2: release 1.1's final database, netlist, SPEF and GDS copied into `build/flow/results/asap7/cuprite_ple/lanes6_reset_paths`, its views with `eco/reset_paths/func.sdc`, and the copy of its Liberty models into `views/release-1.2/` |
| `make reset-paths-check-final`, `reset-paths-report-classes`, `reset-paths-check-models`, `reset-paths-scan-shift-final` | the project's own checks on release 1.2, with its constraints |
| `make trial-bench LANES=10 CASE=r2_pointer_l10` | the testbench on one case at another lane count |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` (`--check` compares) |
| `signoff run signoff/cuprite_ple_reset_paths.toml` | the whole sign-off run of release 1.2 (`signoff/cuprite_ple.toml` for release 1.0, `signoff/cuprite_ple_replay_cycles.toml` for release 1.1) |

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
| `views/` | LEF and Liberty models of release 1.0's signed-off database, generated by `make views`; `views/release-1.1/` holds release 1.1's Liberty models from `make eco-update-views`, and `views/release-1.2/` release 1.2's from `make reset-paths-update-views` |
| `eco/replay_cycles/` | the ECO of release 1.1: RTL, bench and model patches, the registers it changes, and its scripts |
| `eco/reset_paths/` | release 1.2: its functional constraints and its design file |
| `runs/` | run table and records |
