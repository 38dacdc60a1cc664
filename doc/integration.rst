===============================
Cuprite-PLE integration notes
===============================

Cuprite-PLE is a flat hard macro in ASAP7 that builds and replays the pair list
for one force-pipeline cluster. The chip places sixteen copies, each abutting
its force-pipeline cluster on its east edge, where the four pair lanes leave.
Fill and control come in on the west edge from the memory fabric and the host.
The ports and registers are specified in the interface specification and the
floorplan in the plan.


Views
=====

The repository's Makefile builds every view from its own checkout. ``make
gds`` writes the layout and ``make views`` the rest, into
``build/flow/results/asap7/cuprite_ple/lanes6/`` and its ``views/`` folder.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - View
     - File
     - Contents
   * - GDS
     - ``6_final.gds``
     - Layout of the block. The SRAM macros are empty cells, since the kit
       has no layout for them.
   * - LEF
     - ``views/cuprite_ple.lef``
     - Outline, signal pins on M4, supply pins on M9 and routing
       obstructions.
   * - Liberty, SS and FF
     - ``views/cuprite_ple_slow.lib``, ``views/cuprite_ple_fast.lib``
     - Timing models at the slow and fast corners, each written in a session
       with only its own corner loaded. The clock ports carry no driving
       cell, so the top counts its own clock driver once.
   * - Netlist
     - ``views/cuprite_ple.v``
     - Final Verilog netlist with scan chains, without taps and fillers.
   * - SPEF
     - ``views/cuprite_ple_slow.spef``, ``views/cuprite_ple_fast.spef``
     - Extracted parasitics of the final routing. The kit has one set of
       extraction rules, so the two files hold the same wires.
   * - SDC
     - ``views/cuprite_ple.sdc``, ``constraints/shift.sdc``
     - Constraints for the mode ``func`` as the tools read them, and the
       mode ``shift`` as written.

The Liberty models are single-value timing models. They leave out the 5%
derates, which the top applies itself, and still count the SDC's driving
cells on the data inputs.


Pins and placement
==================

The pair lanes 0 to 3 sit on the east edge from north to south, 122 pins each in
a band of about 31 um. The fill port, register port, clocks, resets and scan
ports sit on the west edge, the register port north of the position banks.
Signal pins are on M4. The block routes its
signals on M2 to M7 and its power on M8 and M9, so chip signals do not cross
it. A copy is never mirrored east to west, because its pair pins have to face
its cluster.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 18 18 18 46

   * - Clock
     - ``func``
     - ``shift``
     - Note
   * - ``clk``
     - 941 ps
     - 10 ns
     - Fill, build, replay and the register file.
   * - ``cfg_clk``
     - 5 ns
     - 10 ns
     - Register port only. Asynchronous to ``clk``.

Setup uncertainty is 28 ps and hold uncertainty 8 ps. The port budgets are the
external share of the period in both directions, counted from the clock at the
block's port registers.

.. list-table::
   :header-rows: 1
   :widths: 36 20 44

   * - Interface
     - External budget
     - Note
   * - Position fill
     - 515 ps
     - The fabric is across the die.
   * - Pair lanes
     - 375 ps
     - The cluster abuts, so it registers the pairs and drives
       ``pairK_ready`` from a register within this budget.
   * - Register port
     - 2.5 ns
     - On ``cfg_clk``.
   * - Scan ports
     - 3 ns
     - ``shift`` mode only.

Paths between ``clk`` and ``cfg_clk`` stay inside the block and are bounded by
its own constraints, so the chip needs no exception between the two clocks at
this block.


Resets
======

``rst_n`` resets the clk domain and ``cfg_rst_n`` the cfg_clk domain. Both are
active low and asynchronous, and each enters its domain through a two-flop
reset synchronizer with asynchronous assertion and synchronous release. They can
be asserted on their own, with the outcomes given in the interface
specification. At power
on, both must be held low together for at least 40 ns, with ``reg_req`` low and
both clocks running, so that the handshake flops without a reset settle.

``rst_n`` reaches ``fill_ready`` and every ``pairK_valid``, and ``cfg_rst_n``
reaches ``reg_ack``, through the reset synchronizer's asynchronous clear. These
outputs go low as soon as the reset pin falls.


Scan
====

There are 17 chains, ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 15 are on
``clk`` and chain 16 on ``cfg_clk``, and they shift at 100 MHz with ``scan_en``
high. ``scan_en`` also drives the test enable of every clock gate. The flops of
the two reset synchronizers are not on a chain, so ``rst_n`` and ``cfg_rst_n``
must be held high during shift.


Power
=====

The supply pins ``VDD`` and ``VSS`` are straps on M9 across the block. The
block's static IR drop is at most 2% per rail from its M9 pins, computed with
5 mW for each of the six SRAM macros, which is an estimate. The chip grid's own
drop down to these pins adds to it, so the chip's limit must be shared out
between the chip grid and the block.


SRAM timing caveat
==================

The kit gives the six SRAM macros (four ``fakeram_256x64`` and two
``fakeram_256x128``) a single typical Liberty view and no layout. The block's
timing derates them by 10% at every corner, and the SS and FF models of the
block contain that derated typical data. Every timing figure that involves a
macro, including the block's Liberty arcs through the SRAM paths and the
replay latency margin, is an estimate until the macros have slow and fast
views.
