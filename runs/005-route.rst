005 Clock trees, routing and the first whole sign-off run
==========================================================

This run took the RTL of commit e214c14 (LANES 6, the frozen RTL) from a
clean clone of commit a1992a8 through every stage to GDS with ``make
signoff``, on 8 threads, and then ran the whole sign-off command and the
project's own checks. While it ran, the clone was brought to commit a07da48
ahead of the stages that those commits changed (the detailed routing
arguments, the net renaming in the final stage, sign-off patience and a
testbench case), so no stage it had built was made stale. It carries the
fixes that run 004 called for.

Fixes from run 004
------------------

Run 004 put 7,229 of its 8,959 hold buffers on the scan links (QN to SI),
one or two BUFx2 a link, because the HB delay cells were barred with the
other xp cells and the hold margin was 20 ps. The clock-tree stage now frees
HB1xp67 to HB4xp67 for hold repair and keeps 10 ps over the 8 ps
uncertainty. The six SRAM clock buffers are fed one tree level higher, so
the macros are clocked about 30 ps ahead of the registers around them, which
gives that time to the list buffer read paths (-11.2 ps in run 004) and to
the hold of the macro inputs. The register port moved north of bank 0, where
its 83 wires no longer share the 6 um strip beside the bank with the fill
port.

::

   after the clock trees   worst slack max 3.2, tns max 0.0, worst slack min -43.3
   [INFO RSZ-0046] Found 1338 endpoints with hold violations.
   after repair            worst slack max 5.8, tns max 0.0, worst slack min 6.5
   placed: 60071 cells (taps and fill left out), 13.0% SLVT, 579 clock tree and 935 hold cells, cells 8157.7 um2, utilization 56.4%
   clk: 7663 sinks, latency 296.2 to 359.8 ps slow, 160.1 to 199.7 ps fast, sink slew worst 62.1 ps, mean 27.9 ps (slow)

Global routing
--------------

The first global route passed with no overflow, but the incremental route
after repair stopped with ``[ERROR GRT-0228] Horizontal edge usage exceeds
the maximum allowed. (68, 12) usage=65535 limit=3300``. The usage of 65535 is
an unsigned underflow in the router's accounting of nets with a non-default
rule, and the tree builder gives every clock net a double-spacing rule. The
global-route stage now puts the 36 clock nets on the default rule first.

::

   Total          3201685        765843           23.92%             0 /  0 /  0
   after global routing    worst slack max -23.7, tns max -2993.5, worst slack min 7.3
   after repair            worst slack max -6.3, tns max -42.7, worst slack min 6.7
   replay  -6.3  15 failing endpoints  -42.7  from list_buffer0  replay/queue_data[418]$_DFF_P_/D
   placed: 60118 cells (taps and fill left out), 13.3% SLVT, 579 clock tree and 974 hold cells, cells 8163.5 um2, utilization 56.5%

.. list-table::
   :header-rows: 1

   * - figure
     - run 004
     - run 005
   * - setup after the tree and repair (ps)
     - -11.2
     - +5.8
   * - hold after repair, fast (ps)
     - +17.3 (20 ps margin)
     - +6.5 (10 ps margin)
   * - hold cells
     - 8,959
     - 935
   * - cells (taps and fill left out)
     - 68,830
     - 60,071
   * - global-route overflow
     - 95
     - 0
   * - setup after global-route repair (ps)
     - not reached
     - -6.3

Routing and the whole sign-off run
----------------------------------

Detailed routing took 48 minutes (8 threads, 23 GB peak) and left two
markers, both where a bank's lowest pin meets the bank below it::

   violation type: Metal Spacing
       srcs: net:bank_rdata\[0\] inst:position\[1\].bank_sram/macro
       bbox = (23.7700, 67.3440) - (23.7940, 67.3920) on Layer M4
   [INFO DRT-0267] cpu time = 05:12:58, elapsed time = 00:48:10, memory = 19778.84 (MB), peak = 23005.01 (MB)

The whole sign-off run (``signoff run signoff/cuprite_ple.toml``, 10
minutes) ended ``SIGNOFF FAIL``. Most of the failures were checks that
passed while ``signoff/pending`` still listed them. The real misses:

::

   OPEN  routing      fail rules/Metal_Spacing/M4: 2 in build/signoff/cuprite_ple/routing/violations.txt
   OPEN  slack        fail setup/func/SS: -0.01193 ns (at least 0), list_buffer0/macro/rd_out[10] to replay/word_store[451]$_DFF_P_/D; 24 of 16054 endpoints miss, by 0.1053 ns in all
   OPEN  electrical   fail slew/func/SS: 515 pins over; worst compactor/list_wdata0[112]$_DFF_P_/SE 0.391 ns (at most 0.32)
                      fail port_buffers: 64 ports meet logic with no buffer or pad between: cfg_rst_n, fill_ready, pair0_ready, pair0_valid, pair1_ready and 59 more
   OPEN  sdc          fail input_delay/func: scan_in[0], ... no [[timing.port]] gives input_ns
   OPEN  crossings    fail unlisted/func: 7160 crossings with no [[crossing]] entry
   OPEN  equiv, rtl   fail registers: 7740 of 7744 registers' next states differ ... scan that the synthesised netlist lacks goes in [[inserted]]
   OPEN  structure    fail constant_output: 16 constant outputs not listed

Everything else passed: DRC (258 rules of the kit's deck), LVS (traced, the
kit has no deck), gate-level simulation, placement, grid, macros,
antennas, corners, parasitics, clocks (port registers 24.8 ps from their
mean at SS, against 47.05), constraints and exceptions. Static IR drop was
1.20% on VSS and 1.16% on VDD (limit 2%), and power 55.7 mW on the
workload at TT, of which 48.0 mW is the six SRAM macros at 5 mW each plus
their Liberty figures, so both are estimates. Hold was +3.0 ps at FF and
+13.9 ps at SS.

The missing configuration (crossings, scan insertion, the zero slot bits,
the scan chain ends' func budget) was added and a run of ``structure,
equiv, rtl, crossings, sdc`` on this database then passed. The design fixes
went into run 006: scan enable leaves of at most 32 loads, the stacked banks
0.96 um apart, the list buffers clocked one tree level earlier than the
banks, a 10 ps setup margin in repair, and a buffer on every port.

.. list-table::
   :header-rows: 1

   * - figure (signoff, extracted)
     - run 005
   * - setup, func, SS (ps)
     - -11.9 (24 endpoints, TNS -105.3)
   * - hold, func, FF (ps)
     - +3.0
   * - router markers
     - 2
   * - placed cells
     - 60,118
   * - cell area (um2)
     - 8,163.5
   * - utilization (cells, taps and macros)
     - 57.0%
   * - wire length (um)
     - 452,262
   * - power, workload at TT (mW)
     - 55.7 (estimate)
   * - static IR drop
     - 1.20% (estimate)

After the sign-off command, ``make signoff`` ran the project's own checks
on the final database, and all passed::

   pass: SLVT 13.3% of 60118 standard cells, taps, fillers and decaps left out (28% at most)
   pass: core aspect 1.4000 (1.4 within 1%)
   pass: utilization 56.5% (cells 8163 um2 and macros 5618 um2 over a core of 24405 um2), 55.7% at the floorplan (2_2_scan.odb); reported only
   pass: clock at the 2354 registers next to pair*_*, extracted parasitics: slow late 307.4 to 351.4 ps, skew 44.0 ps, fast early 164.5 to 193.0 ps, skew 28.6 ps; reported only
   pass: bit-slice: 3053 registers, 0 missing, 0 beyond 2.0 um, largest distance 0.000 um, 0 unknown lines, report exit 0
   scan-shift: PASS (17 chains, 7740 flops, build 62 s, run 0 s)
   xcheck: PASS

No ECO stage existed yet, and ``runs/signoff.csv`` was not renewed from
this run (``record`` failed on 12 figures that the file lacks).

The picture ``005-final-layout.png`` shows the routed block with the power
grid hidden.
