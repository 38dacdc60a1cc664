006 Fixes from the first sign-off run, and the ECO stage
=========================================================

This run rebuilt the design of run 005 (RTL of commit e214c14, synthesized
netlist unchanged) from the macro placement on, in the working build on 8
threads, with the fixes that run 005 called for:

- the stacked banks stand 0.96 um apart, so the wire to the lowest pin of
  an upper bank no longer breaks M4 spacing to the bank below;
- scan enable leaves drive at most 32 SE pins (up to 111 before, 391 ps of
  slew);
- the list buffers are fed three levels above their nearest clock leaf,
  one level earlier than the banks;
- repair keeps 10 ps of setup margin;
- every signal port gets a buffer (``buffer_ports`` in placement repair, and
  one for each ``scan_in`` at stitching).

::

   after the clock trees   worst slack max 14.6, worst slack min -64.7
   after repair            worst slack max 13.1, worst slack min 8.3
   placed: 60709 cells (taps and fill left out), 13.5% SLVT, 582 clock tree and 883 hold cells, cells 8207.4 um2, utilization 56.7%
   Total          3200086        760802           23.77%             0 /  0 /  0
   after global routing    worst slack max -9.1, worst slack min 4.4
   after repair            worst slack max 5.3, worst slack min 6.3
   [INFO DRT-0267] cpu time = 03:33:43, elapsed time = 00:29:10, memory = 19402.07 (MB), peak = 22723.40 (MB)
   detailed routing: 0 violations left

Global routing reported one slew miss, at the input of the scan enable
trunk (323.8 ps against 320). The trunk stands at the middle of its
branches, about 150 um from the ``scan_en`` pin.

Sign-off before the ECO
-----------------------

A whole sign-off run on this routed database, before any ECO, left three
misses (the rest failed only on rows still listed as pending)::

   OPEN  electrical   fail slew/func/SS: 54 pins over; worst replay/_25398_/B2 0.3536 ns (at most 0.32)
   OPEN  slack        fail setup/func/SS: -0.012635 ns (at least 0), pair0_ready to gather/skid_data[166]$_DFFE_PP_/D; 6 of 16054 endpoints miss, by 0.03714 ns in all
   PASS  routing, drc, lvs, clocks, crossings, equiv, rtl, structure, sdc

The setup miss is the lane 0 skid enable. ``pair0_ready`` fans out through
a BUFx10 (78 loads) and a BUFx6f whose 36 loads lie far enough apart that
the extracted wire gave 171 ps, and the one skid register on that path
hangs on a shallow leaf of the gather's gated tree, 49 ps ahead of the mean.
Global-route estimates had shown neither the long wire nor the slew on the
replay nets.

The ECO stage
-------------

``flow/eco.tcl`` (``make eco``) works on the routed database and writes
``5_4_eco.odb``, which the final stage reads. It extracts the wires as the
final stage does, removes the fillers, puts a BUFx8 beside the ``scan_en``
pin in front of the trunk, runs ``repair_design``, setup repair (5 ps
margin) and hold repair (5 ps margin, delay cells free) on the extracted
parasitics, legalizes only new and resized cells, refills, and routes again
every net whose pins changed or moved.

::

   [INFO RSZ-0034] Found 4 slew violations.
   [INFO RSZ-0038] Inserted 2 buffers in 4 nets.
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -16.098 |      -16.1 |      -67.4 |     18 | gather/skid_data\[166\]$_DFFE_PP_/D
       final |       0 |       3 |        0 |      1 |     2 |    +0.0% |   12.529 |        0.0 |        0.0 |      0 | replay/queue_data\[422\]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 1 hold buffers.

The ECO touched 14 nets and its detailed routing left no marker (17
minutes). The first version of this stage extracted the wires in its own
session. Extraction drops the router's patches from the wires in memory, and
that ECO's detailed routing began with two million markers and was stopped.
Extraction now runs in a session of its own that writes only the SPEF.

Sign-off after the ECO
----------------------

``signoff run signoff/cuprite_ple.toml --record`` on the final database
(it renewed ``runs/signoff.csv``)::

   OPEN  electrical   fail slew/func/SS: 22 pins over; worst gather/_18310_/C 0.3423 ns (at most 0.32)
                      fail slew/func/FF: 26 pins over; worst gather/_18310_/C 0.3624 ns (at most 0.32)
   slack  setup/func/SS pass 0.011446 ns (at least 0), list_buffer0/macro/rd_out[47] to replay/queue_data[271]$_DFF_P_/D
   slack  hold/func/FF pass 0.005327 ns (at least 0), scan_in[4] to filter[4].lane_unit/shadow_atom[6]$_DFF_P_/SI
   clocks port_skew/func/SS/clk pass 0.046571 ns (at most 0.04705), gather/skid_data[1480]$_DFFE_PP_/CLK at 0.2606, mean 0.3072
   ir     drop/VSS pass 1.1901 % (at most 2), 8.33 mV at position[1].bank_sram/macro (15.434, 45.648)

Every other check passed, among them routing (0 markers), DRC, LVS,
equivalence with the synthesized netlist and the RTL, crossings, gate-level
simulation of every bench run on both netlists, and power (55.7 mW on the
workload at TT, an estimate). The remaining slew miss is on one net, a
BUFx10 with 72 loads in the gather. It was over before the ECO too (342 ps
in the run before it), and the ECO's ``repair_design`` fixed four other
nets but did not flag this one. The cause is not found yet.

.. list-table::
   :header-rows: 1

   * - figure (signoff, extracted)
     - run 005
     - run 006 before the ECO
     - run 006
   * - setup, func, SS (ps)
     - -11.9 (24 endpoints)
     - -12.6 (6 endpoints)
     - +11.4
   * - hold, func, FF (ps)
     - +3.0
     - +4.8
     - +5.3
   * - pins over the slew limit, SS
     - 515
     - 54
     - 22
   * - ports without a buffer
     - 64
     - 0
     - 0
   * - router markers
     - 2
     - 0
     - 0
   * - port-register skew, SS (ps, bar 47.05)
     - 24.8
     - 46.6
     - 46.6
   * - placed cells
     - 60,118
     - 60,780
     - 60,784
   * - static IR drop (estimate)
     - 1.20%
     - 1.19%
     - 1.19%

The port-register skew rose to within 0.5 ps of its bar. Its outlier is one
gather skid register that the tree builder hung on a shallow leaf of the
gated tree. The picture ``006-final-layout.png`` shows the routed block with
the power grid hidden.

Not done in this run: a rebuild from a clean checkout (only run 005 had
one), and a second ECO round for the slew miss.
