015 Release 1.1: a clean make signoff with --release
=====================================================

This run is one ``make signoff SIGNOFF_ARGS=--release`` from a fresh clone of
commit f8ec717 with an empty ``build/``, on 8 threads. The clone stood beside
the working checkout, so the lock check was judged too. It built release 1.0
from its RTL to the GDS and the views, made the ECO ``replay_cycles`` on
that final database while release 1.0's sign-off run went on beside it on 6
cores, then ran the ECO's sign-off run and the project's own checks on both
final databases. It ended::

   SIGNOFF PASS cuprite_ple: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS cuprite_ple_replay_cycles: 32 passed; not applicable: antenna, levels
   pass check_final
   pass report_classes
   pass check_models
   pass scan_shift_final
   pass xcheck
   pass eco_check_final
   pass eco_report_classes
   pass eco_check_models
   pass eco_scan_shift_final
   pass eco_xcheck

   signed off

Times
-----

.. list-table::
   :header-rows: 1

   * - step
     - from
     - to
     - took
   * - release 1.0: synthesis to placement and stitching
     - 13:49
     - 14:14
     - 25 min
   * - release 1.0: clock trees, global routing, fill
     - 14:14
     - 14:23
     - 9 min
   * - release 1.0: detailed routing and extraction
     - 14:23
     - 15:39
     - 76 min
   * - release 1.0: the two repair passes
     - 15:39
     - 17:00
     - 81 min
   * - release 1.0: final database, GDS and views
     - 17:00
     - 17:09
     - 9 min
   * - release 1.0: sign-off run, 6 cores, beside the ECO
     - 17:09
     - 18:02
     - 53 min
   * - ECO: synthesis of the patched RTL
     - 17:09
     - 17:14
     - 4 min
   * - ECO: patch, legalization, fill and routing of the changed nets
     - 17:14
     - 18:05
     - 51 min
   * - ECO: slew pass with its extraction
     - 18:05
     - 18:51
     - 46 min
   * - ECO: setup and hold pass
     - 18:51
     - 19:31
     - 40 min
   * - ECO: final database, GDS and views
     - 19:31
     - 19:42
     - 11 min
   * - ECO: its sign-off run, every core
     - 19:42
     - 20:04
     - 22 min
   * - own checks of both releases
     - 20:04
     - 20:35
     - 31 min

The whole run took 6 h 45 min, from 13:49 to 20:35, on 8 threads. Release 1.0's stages took 3 h 20
min, of which detailed routing took 74 minutes and the two repair passes 81,
and the ECO's stages 2 h 33 min, against 79 minutes over the same scripts in
run 014. Both ran with the same thread count and gave the same results as
before, so the machine was slower this time. An earlier attempt at the same
commit the same day was cut off by a shutdown of the machine during the
ECO's stages, and its logs were lost with it.

Sign-off
--------

Release 1.0's run, with the release bars, on 6 cores beside the ECO's
stages::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 2 s
   PASS  mutants      2 of 2 items passed, 1923 s
   PASS  faults       10 of 10 items passed, 1235 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS cuprite_ple: 31 passed; not applicable: frozen, antenna, levels

The ECO's run, with the release bars::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 2 s
   PASS  frozen       8 of 8 items passed, 451 s
   PASS  mutants      2 of 2 items passed, 563 s
   PASS  gatesim      22 of 22 items passed, 851 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       1 of 1 items passed, 170 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS cuprite_ple_replay_cycles: 32 passed; not applicable: antenna, levels

Every figure that ``runs/signoff.csv`` holds, 20 for each configuration,
came out equal to the rows there, and so did the slack of both modes at each
corner: release 1.0 at +14.7 ps of setup at SS and +6.0 ps of hold at FF
(estimates, through the SRAM macros), release 1.1 at +10.3 ps and +5.8 ps,
with ``shift`` setup at +244.7 and +153.3 ps. The ECO's changes came out as
in run 014: 625 cells added, 269 removed, 3 resized in place, 0 moved and
1,478 nets routed again, 60,968 placed cells and 8,225 um2. Both runs
rebuilt their LEF and Liberty models equal to those committed in
``views/`` and ``views/release-1.1/``. The patch stage printed the same
lines as in run 014 (21 registers added, 611 new cells legalized at most
19.61 um from their first place, 1,038 nets routed with 0 violations), and
the slew pass split the same 7 nets. The two passes routed 21 and 32 nets
again, with 0 violations left.

The mutant draw of release 1.0 came out at 93.3% of 30 (100% of 20 in
control), against 96.7% in run 012: the lost reset of the broadcast's home
load (mutant 2) stayed a survivor, as it did in the ECO's runs 014 and 015.
The command's help says that its set-aside analysis may not finish on a
large design and the mutant then stays a survivor. Here release 1.0's run
shared the machine with the ECO's stages, which fits that reading, but the
run does not say which happened. Both bars still pass.

The crossing check found 8,193 crossings in release 1.1 against 7,164 in
release 1.0. The 1,029 new ones run from the register port's request
address (49 qualified sources) into the 21 flops of ``REPLAY_CYCLES``, of
the same scheme as those into ``BUILD_CYCLES``. The excepted endpoints went
from 992 to 1,076; that rise was not broken down.

Own checks
----------

Every own check passed on both final databases, with the figures of runs
012 and 014::

   release 1.0
   pass: SLVT 13.2% of 60612 standard cells, taps, fillers and decaps left out (28% at most)
   pass: bit-slice: 4982 registers, 0 missing, 0 beyond 2.0 um, largest distance 0.000 um, 0 of the 4982 lane, compactor and gather registers without a site, 0 unknown lines, report exit 0
   final check: 9 checks, 0 failed
   check-models: PASS, every figure within 2.0 ps at both corners
   scan-shift: PASS (17 chains, 7740 flops, build 95 s, run 0 s)
   1638 samples of 23 control outputs, 0 unknown, 0 register errors

   release 1.1
   pass: SLVT 13.2% of 60968 standard cells, taps, fillers and decaps left out (28% at most)
   pass: bit-slice: 4982 registers, 0 missing, 0 beyond 2.0 um, largest distance 0.000 um, 0 of the 4982 lane, compactor and gather registers without a site, 0 unknown lines, report exit 0
   final check: 9 checks, 0 failed
   check-models: PASS, every figure within 2.0 ps at both corners
   scan-shift: PASS (17 chains, 7761 flops, build 100 s, run 0 s)
   1750 samples of 23 control outputs, 0 unknown, 0 register errors

The largest difference between flat timing and the Liberty models is 1.07
ps at ``pair3_data[6]`` in both releases, and ``make report-classes`` found
no class below zero in either.

Integration figures
-------------------

After the run, ``make integration-figures`` and ``make
eco-integration-figures`` (8 threads, with the figure scripts of the next
commit copied into the clone; they are no stage's input) measured both final
databases and their GDS. The integration notes take their figures from this
run. Release 1.0 gave, among others::

   West  scan_en, scan_in[16:0], scan_out[16:0]                                       M4      35 16.908 to 20.172     0.096  0.084 x 0.024  0.042    yes
   East  pair0_data[119:0], pair0_valid, pair0_ready                                  M4     122 102.444 to 114.060   0.096  0.084 x 0.024  186.960  yes
   740 signal pins, 252 on West, 488 on East
   490 followpins centred on 490 row edges, 0 row edges without one
   clk      SS            40    7663         231.5     280.1       309.0          21.9
   clk      FF            20    7663         150.1     180.2       202.2          22.8
   Latest arrival at a scan flop's SE pin                374.6                  393.4
   fakeram_256x64: 4 in the database, 4 in the GDS, 0 of them elsewhere, its GDS cell holds no shape

Release 1.1 gave the same outline, pins, pair-lane rows, supply pins, power
grid and macros, and differs only in these lines::

   clk      SS            40    7684         237.0     281.0       316.3          21.9
   clk      FF            20    7684         154.0     180.8       207.1          22.8
   cfg_clk  FF            20      87          42.1      44.5        47.0           5.7
   Latest arrival at a scan flop's SE pin                406.8                  427.1
   First SE pin to settle (its latest arrival)           195.7                      -
   Latest arrival at a clock gate's test enable          409.3                  429.8
   14                                       clk             499    499
   17 chains, 7761 flops, longest chain 499 flops

The latest SE pin settles 32.2 ps later in release 1.1. The patch's scan
enable buffer for the new flops hangs on the net from the ``scan_en`` port's
buffer to the first trunk buffer and adds about 60 um of wire to that net,
which every scan flop's enable passes through. ``shift`` still passes (+153.3 ps of setup).

The figures script also lists 5,951 DRCFILL shapes on M3 in each of the
special nets VDD and VSS. Where they come from was not looked into.

``make eco-image`` drew the ECO's final database pixel for pixel equal to
``014-eco-final-layout.png``, so no new picture is kept.

Not run: ``make bitslice-picture`` (the bit-slice sites are those of run
011, and ``make check-final`` found every register at 0.000 um from its
site on both final databases).
