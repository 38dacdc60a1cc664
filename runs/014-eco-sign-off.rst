014 ECO replay_cycles from the committed scripts, whole sign-off run
===================================================================

This run built release 1.1 in the working checkout with the committed ECO
scripts, from ``make eco-gds eco-views`` on 8 threads over the release 1.0
build of run 011, and then ran ``make signoff SIGNOFF_ARGS=--record`` over
the same build, twice (before and after the fix below). The release 1.0 stages and the ECO stages were up to date, so
``make signoff`` built nothing and ran both sign-off runs and the project's
own checks on both final databases. It is not a release run: the build was
not empty and ``--release`` was not given.

Layout
------

The patch stage ran the committed ``patch.tcl`` for the first time, with
legalization in ``routing.tcl``, and routed without the router error of run
013::

   patch: 21 registers added, 32 changed, 589 cone cells, 269 old cells removed
   patch: 21 registers join chain 14 after replay/issue_home_slot\[7\]$_DFF_P_
   patch: 611 new cells legalized, the farthest 19.61 um from its first place
   fill: 81012 of 81803 start fill cells put back, 2771 filler cells in the gaps
   eco_patch: 1038 nets routed again, 0 routing violations left

The slew pass split the same seven nets of old ``ple_regs`` registers as in
run 013 and the timing pass kept the same three threshold swaps. The final
netlist is byte for byte the one of run 013's trial 7, so the layout figures
equal that trial's. The ECO stages took 79 minutes, from 06:56 to 08:15
(patch stage 25 minutes, each repair pass about 20, final, GDS and views 10).

Sign-off
--------

Release 1.0's sign-off run now overlaps the ECO stages in ``make signoff``,
on 6 cores beside the ECO's 8 threads, and the ECO's run waits for it. Here
the ECO stages had nothing to do, so the two runs came one after the other::

   SIGNOFF PASS cuprite_ple: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS cuprite_ple_replay_cycles: 31 passed; not applicable: antenna, levels, record

Release 1.0's run took 30 minutes on 6 cores and the ECO's 13 minutes on
every core. ``--record`` wrote 20 figures of each configuration to
``runs/signoff.csv``. Those of release 1.0 came out equal to the rows
already there, and the ECO's are new.

From the ECO's run::

   PASS  frozen       8 of 8 items passed, 293 s
   PASS  gatesim      22 of 22 items passed, 586 s
   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  goals        9 of 9 items passed, 0 s
   cells_added 625, cells_removed 269, cells_resized 3, cells_moved 0, nets_rerouted 1478

The gate-level runs include the ``saturation`` run (over 2.1 million cycles
of replay) on both netlists from four starts. On the final netlist each of
those took about 266 s, and the whole gatesim check stayed within its
time-out. ``rebuilt`` compared the ECO's LEF with ``views/cuprite_ple.lef``
and its four Liberty models with those now committed in
``views/release-1.1/``, which ``make eco-update-views`` copied from this
build.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 012)
     - release 1.1 (this run)
   * - setup, ``func`` at SS
     - +14.7 ps
     - +10.3 ps
   * - hold, ``func`` at FF
     - +6.0 ps
     - +5.8 ps
   * - setup and hold, ``shift``
     - +244.7 ps, +6.0 ps
     - +153.3 ps, +5.8 ps
   * - port-register skew at SS
     - 16.6 ps
     - 16.1 ps
   * - synthesized cells
     - 59,890
     - 60,115
   * - placed cells
     - 60,612
     - 60,968
   * - cell area
     - 8,190 um2
     - 8,225 um2
   * - wire length
     - 433,331 um
     - 447,145 um
   * - router violations, DRC
     - 0, 0
     - 0, 0
   * - power on the workload (estimate)
     - 55.68 mW
     - 55.73 mW
   * - static IR drop (estimate)
     - 1.19%
     - 1.19%
   * - crossings found
     - 7,164
     - 8,193
   * - mutants, control mutants
     - 96.7%, 100%
     - 93.3%, 100%

Slack is the sign-off command's, on extracted parasitics. Figures through
the SRAM macros are estimates. The mutant draw of the ECO's configuration
reads the patched copy of the RTL, and its two survivors are those of
release 1.0 (the broadcast's home load reset and the home-set write enable
of bank 0), whose reasons the README gives.

The worst setup path of mode ``shift`` is in both releases the register
port's request address into the read data register ``regs/read_hold``,
under the one-period ``set_max_delay`` of the cfg_clk to clk crossing
(``reg_port/request_addr[4]`` to ``regs/read_hold[29]`` here). The patch
rebuilt that register's cone with the new read of 0x0040, and the path lost
91 ps, to +153.3 ps. The same bound holds in ``func``, where the worst setup
path is elsewhere.

Own checks
----------

On release 1.0's final database every own check passed as in run 012. On the
ECO's final database ``make eco-check-final`` passed its 9 checks (SLVT
13.2%, outline, utilization 56.7%, the port-register clocks, and the 4,982
bit-slice registers at 0.000 um from their release 1.0 sites),
``make eco-report-classes`` found no class below zero, ``make
eco-check-models`` agreed within 1.07 ps at every pin (largest at
``pair3_data[6]``, as in release 1.0) and ``make eco-scan-shift-final``
flushed 17 chains of 7,761 flops.

``make eco-xcheck`` failed, so ``make signoff`` ended ``not signed off:
eco_xcheck``::

   read of 0x0000: data 00014406, 00004406 expected
   1638 samples of 23 control outputs, 0 unknown, 2 register errors
   XCHECK FAIL

The four-state simulation ran the patched RTL with release 1.0's own
testbench, which expects revision 0 in ``ID``. ``scripts/xcheck.sh`` now
takes the testbench from the same source tree as the RTL, and the ECO's
bench patch sets the revision and adds a read of ``REPLAY_CYCLES`` after
reset, which must read 0. ``make eco-xcheck`` then passed (1,750 samples, 0
unknown, 0 register errors) and ``make xcheck`` still passes on release 1.0.
The failure also showed the check failing on a wrong register value.

With the fix committed (2553a9e), ``make signoff SIGNOFF_ARGS=--record`` ran
again over the same build. It took 60 minutes and ended::

   SIGNOFF PASS cuprite_ple: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS cuprite_ple_replay_cycles: 31 passed; not applicable: antenna, levels, record
   pass eco_xcheck

   signed off

``runs/signoff.csv`` came out unchanged.

At commit a17dbf5, ``signoff run signoff/cuprite_ple_replay_cycles.toml
--release -j 6`` over the same build applied the release bars and compared
the figures with ``runs/signoff.csv``::

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS cuprite_ple_replay_cycles: 32 passed; not applicable: antenna, levels

It took 26 minutes. It is still no release run, because the build was not
empty.

Port timing
-----------

The new Liberty models differ from release 1.0's by more than the ECO's
figures suggest on three outputs. At SS the arc from ``clk`` to
``pairK_valid`` is up to 38 ps longer, to ``fill_ready`` 30 ps and to
``scan_out[14]`` 26 ps, where every other arc moved by at most 7.5 ps. The
flat path to ``pair1_valid`` shows why::

   release 1.0                                       release 1.1
    83.4  414.4 v clk_reset_sync/settled/QN (..._L)   96.5  427.9 v clk_reset_sync/settled/QN (..._SL)
    32.3  446.7 ^ clk_reset_sync/_5_/Y               47.1  475.0 ^ clk_reset_sync/_5_/Y
   716.1  data arrival, 137.5 slack                 750.4  data arrival, 103.9 slack

The reset synchronizer's output net carries one more load in release 1.1,
the patch's inverter ``replay_cycles_eco_0``, which builds the new registers'
reset beside the start inverter ``clk_reset_sync/_5_``, so the whole clk
reset tree starts later. The timing pass swapped the flop to SLVT. The
request synchronizer that ends chain 14 gained the inverter
``replay_cycles_eco_586`` in the same way. Every port budget is still met
(``fill_ready`` has the least slack at 63.8 ps). The patch builds its cones
as synthesis gave them. Taking these inputs from the start inverters would
put the new loads on the root of the reset tree instead, and moving them to
nearer copies of the signal is the step that ran into DRT-1231 in run 013,
so the patch was left as it is and the change is written down in the
integration notes.

Other changes
-------------

``make eco-frozen-except`` wrote 8 rewired scan inputs on this database,
against 1 on the patch of run 013: the slew pass had put its split buffers
between seven old registers and the next scan input. The script now follows
a scan input back through buffers, writes the whole except file with its
header and the patch's name patterns into
``signoff/cuprite_ple_replay_cycles.except.toml``, and gives the committed
list again (269 removed cells and ``regs.threshold[2]``).

``make eco-image`` draws the ECO's final database, as ``014-eco-final-layout.png``
shows with the power grid hidden.

Not done in this run: a release run (``make signoff SIGNOFF_ARGS=--release``
from a clean checkout with an empty ``build/``), and a look at the cause of
DRT-1231 in run 013.
