010 A clean make signoff with the two-pass ECO: SIGNOFF PASS
============================================================

This run is one ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone
of commit 452b841 with an empty ``build/``, on 8 threads. Against run 008 it
reads the extracted parasitics ahead of the SDC, runs the ECO in two passes,
writes the new Liberty models with their check, and plants nine faults. The
whole sign-off run passed and renewed ``runs/signoff.csv``::

   PASS  slack        42 of 42 items passed, 180 s
   PASS  clocks       16 of 16 items passed, 466 s
   PASS  faults       9 of 9 items passed, 337 s
   SIGNOFF PASS cuprite_ple: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

The lock check is not applicable in a clone outside the project's
workspace, and passes in the working checkout (``signoff run --only lock``).
After the sign-off run, ``make signoff`` ran the project's own checks
(``make check-final``, ``make report-classes``, ``make check-models``,
``make scan-shift-final`` and ``make xcheck``), which all passed, and it
ended with ``signed off``::

   pass: bit-slice: 4982 registers, 0 missing, 0 beyond 2.0 um, largest distance 0.000 um, 0 of the 4982 lane, compactor and gather registers without a site, 0 unknown lines, report exit 0
   pass: SLVT 13.2% of 60557 standard cells, taps, fillers and decaps left out (28% at most)
   check-models: PASS, every figure within 2.0 ps at both corners

The two ECO passes
------------------

Run 009 reran run 008's ECO and final stages in the working checkout on run
008's routed database, with the SPEF read ahead of the SDC and a 10 ps setup
margin. Its sign-off of slack, clocks and slew found setup 2.3 ps short on
the same ``pair2_ready`` path, though the ECO had started from a worst slack
of +6.0 ps elsewhere, because the slew buffer on that path was timed on wire
load models. That decided the split into two passes. A later working-tree
check of the two-pass ECO was stopped in its timing pass to leave memory to
this run's router.

Run 008's one ECO pass let ``repair_design`` buffer a ``pair2_ready``
fanout net and then repaired setup on wire load models for that net
(EST-0027). Here the slew pass (``5_4_eco``) adds the scan_en port buffer,
repairs slew and splits five nets with a load over 300 ps, and is routed
and extracted. The timing pass (``5_5_eco_timing``) then starts from the
true figure and repairs it by resizing four cells::

   eco: 5 nets split for slew
   eco: design pass, 16 nets touched, 0 routing violations left
       0* |  0 |  0 |  0 |  0 |  0 | +0.0% | -3.559 | -3.6 | -52.6 | 41 | gather/skid_data\[1361\]$_DFFE_PP_/D
    final |  0 |  4 |  0 |  0 |  0 | +0.0% | 14.699 |  0.0 |   0.0 |  0 | replay/queue_data\[185\]$_DFF_P_/D

Closure by class
----------------

Worst setup path at SS and worst hold path at FF of each class, on the
final SPEF, from ``make report-classes`` (ps). In ``shift`` the setup
figures come from the 10 ns shift clock, and a class whose paths run
through a functional D input has no timed path.

.. list-table::
   :header-rows: 1

   * - class
     - setup, func
     - hold, func
     - setup, shift
     - hold, shift
   * - SRAM read to the replay queue
     - +15.4
     - +160.2
     - +9,074
     - +160.2
   * - ``pair*_ready`` to the skid enables
     - +17.1
     - +14.8
     - none
     - none
   * - neighbor broadcast to the lanes
     - +97.3
     - +11.0
     - none
     - none
   * - compactor pointer
     - +122.2
     - +11.0
     - +9,282
     - +11.0
   * - gather crossbar to the output register
     - +353.6
     - +43.7
     - none
     - none
   * - register port inputs
     - +2,122
     - +18.6
     - +6,622
     - +18.6
   * - register port outputs
     - +2,236
     - +49.9
     - +6,736
     - +49.9
   * - crossings, cfg_clk to clk (max delay)
     - +244.7
     - none
     - +244.7
     - none
   * - crossings, clk to cfg_clk (max delay)
     - +676.8
     - none
     - +676.8
     - none

No class misses, so no RTL change was called for. The thinnest figure of the
whole block is hold at FF on a scan link, +1.9 ps from
``replay/bank_re[2]`` to ``broadcast/trunk_atom[24]/SI``, in no class.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure (sign-off, extracted)
     - run 007
     - run 008
     - run 010
   * - setup, func, SS (ps)
     - +11.4
     - -0.2
     - +15.4
   * - hold, func, FF (ps)
     - +6.8
     - +5.7
     - +1.9
   * - port-register skew, clk, SS (ps, bar 47.05)
     - 46.6
     - 16.7
     - 16.6
   * - bit-slice registers with a site
     - 3,053
     - 4,982
     - 4,982
   * - pins over the slew limit (worst, ps)
     - 0 (290)
     - 0 (286)
     - 0 (286)
   * - placed cells
     - 60,787
     - 60,559
     - 60,557
   * - router markers
     - 0
     - 0
     - 0
   * - IR drop, VSS (estimate)
     - 1.19%
     - 1.19%
     - 1.19%
   * - power at TT (mW, estimate)
     - 55.7
     - 55.7
     - 55.7

The picture ``010-final-layout.png`` shows the routed block with the power
grid left out.

Not done: the LEF and Liberty views are not committed, so the rebuilt check
had nothing to compare, and the Liberty model check has no planted fault
yet. Hold at FF has 1.9 ps, on extracted wires with the SRAMs'
typical-only views.
