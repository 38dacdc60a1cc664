===============================
Cuprite-PLE integration notes
===============================

Cuprite-PLE is a flat hard macro in ASAP7 that builds and replays the Verlet
pair list for one force-pipeline cluster. The chip places sixteen copies, each
beside its own cluster. The four pair lanes leave on the east edge, where the
cluster abuts, and the position fill, the register port, the clocks, the resets
and the scan ports come in on the west edge. The block is built for 941 ps on
``clk`` at SS. What is seen at the ports is given in *Cuprite-PLE interface*,
and the floorplan and clocking in *Cuprite-PLE plan*.

Figures marked run 015 were measured by ``make integration-figures`` on the
final database of release 1.0 and its GDS in run 015, the release run of
release 1.1. The same figures of release 1.1 come from ``make
eco-integration-figures`` on the ECO's final database of that run, and
section Releases gives those that differ. Every other number comes from the
flow scripts and constraints.


Outline
=======

The block is a rectangle with its origin at the lower left corner of the die.
All coordinates below are in micrometers from that origin.

.. list-table::
   :header-rows: 1
   :widths: 20 28 52

   * - Box
     - Size
     - Position
   * - Die
     - 187.002 x 134.730
     - (0, 0) to (187.002, 134.730)
   * - Core
     - 184.842 x 132.030
     - (1.080, 1.350) to (185.922, 133.380)

The core is 3,423 sites of 0.054 um wide and 489 rows of 0.27 um tall. The
margin of 1.08 um on the east and west and 1.35 um on the north and south
holds no cells. A copy is never mirrored east to west, because its pair pins
have to face its cluster. A flip north to south (MX) keeps every pin on its
edge but reverses the order of the pair lanes and of the bits in each lane,
so the cluster beside it must be flipped too.


Signal pins
===========

The block has 740 signal pins. Every one is on M4, on the east or the west
edge, as a rectangle of 0.084 by 0.024 um that touches the die edge. Inside a
group the pins are 0.096 um apart, which is two M4 tracks. Nothing leaves on
the north or south edge. The span below runs from the centre of the
southmost pin of a group to the centre of its northmost pin (run 015, from
the pin shapes of the final database).

.. list-table::
   :header-rows: 1
   :widths: 8 40 8 8 20 16

   * - Edge
     - Ports, south to north
     - Layer
     - Pins
     - Span in y
     - Pitch
   * - West
     - ``reg_req``, ``reg_write``, ``reg_ack``, ``reg_addr[15:0]``,
       ``reg_wdata[31:0]``, ``reg_rdata[31:0]``
     - M4
     - 83
     - 117.516 to 125.388
     - 0.096
   * - West
     - ``cfg_clk``, ``cfg_rst_n``
     - M4
     - 2
     - 86.316 to 86.412
     - 0.096
   * - West
     - ``clk``, ``rst_n``
     - M4
     - 2
     - 80.940 to 81.036
     - 0.096
   * - West
     - ``fill_valid``, ``fill_ready``, ``fill_data[127:0]``
     - M4
     - 130
     - 68.364 to 80.748
     - 0.096
   * - West
     - ``scan_en``, ``scan_in[16:0]``, ``scan_out[16:0]``
     - M4
     - 35
     - 16.908 to 20.172
     - 0.096
   * - East
     - ``pair0_data[119:0]``, ``pair0_valid``, ``pair0_ready``
     - M4
     - 122
     - 102.444 to 114.060
     - 0.096
   * - East
     - ``pair1_data[119:0]``, ``pair1_valid``, ``pair1_ready``
     - M4
     - 122
     - 68.748 to 80.364
     - 0.096
   * - East
     - ``pair2_data[119:0]``, ``pair2_valid``, ``pair2_ready``
     - M4
     - 122
     - 54.252 to 65.868
     - 0.096
   * - East
     - ``pair3_data[119:0]``, ``pair3_valid``, ``pair3_ready``
     - M4
     - 122
     - 20.556 to 32.172
     - 0.096

Buses run with bit 0 southmost. West pins have their centres at x = 0.042
and east pins at x = 186.960. The block routes its signals on M2 to M7 and
its power on M8 and M9, so chip signals route around it.


Pair lanes and the force pipelines
----------------------------------

The cluster abuts the east edge. Each pair lane has its own band of 122 rows
in the east strip, lane 0 northmost, which holds the lane's output register
and its four skid entries. The output register stands near x = 182.5, one
bit a row with bit 0 lowest, and takes 120 rows of its band. The lane's 122 pins lie inside its band, with
``pairK_data[0]`` southmost and then ``pairK_valid`` and ``pairK_ready`` at
the north end. The cluster's pins must meet these exactly, on M4 at the same
y. The rows of the output register below are the rows of its flops in the
final database of run 015, each at its bit-slice site.

.. list-table::
   :header-rows: 1
   :widths: 16 30 30 24

   * - Pair lane
     - Output register rows (y)
     - Pins (y)
     - ``pairK_ready`` (y)
   * - 0
     - 100.71 to 132.84
     - 102.444 to 114.060
     - 114.060
   * - 1
     - 67.77 to 99.90
     - 68.748 to 80.364
     - 80.364
   * - 2
     - 34.83 to 66.96
     - 54.252 to 65.868
     - 65.868
   * - 3
     - 1.89 to 34.02
     - 20.556 to 32.172
     - 32.172

``pairK_valid`` and ``pairK_data`` come straight from the output register, and
``pairK_ready`` goes to the skid select and the issue credits. The external
budget is 375 ps each way from the clock at the block's port registers. The
cluster must therefore register the pairs within that budget and drive
``pairK_ready`` from a register. A pair lane holds its pair until the
transfer, and a stalled lane stops the replay once it holds five pairs, with
no pair lost.


Fill and control on the west edge
---------------------------------

The fill port sits near the middle of the west edge, where it reaches both
columns of position banks that it writes. The memory fabric is across the
die, so the fill inputs and ``fill_ready`` each have 515 ps outside the
block. The fill
registers stand in the 6 um west strip beside the pins, and ``fill_ready``
comes from a register.

The register port takes the north end of the west edge, north of position
bank 0, and runs on ``cfg_clk`` with 2.5 ns each way. It uses the four-phase
handshake of *Cuprite-PLE interface*, section Register handshake.

The clock and reset pins sit just north of the fill port and the scan pins at
the south end.


Power
=====

The supply pins ``VDD`` and ``VSS`` are the block's M9 straps, nine of each.
They run north to south from y = 1.341 to y = 133.389 and stop 1.34 um short of
the die edge, so two copies placed north to south are not joined by them.

.. list-table::
   :header-rows: 1
   :widths: 12 14 12 12 50

   * - Net
     - Layer
     - Width
     - Pitch
     - Left edges (x)
   * - ``VSS``
     - M9, vertical
     - 1.6
     - 21.6
     - 4.280 + 21.6 k, k = 0 to 8
   * - ``VDD``
     - M9, vertical
     - 1.6
     - 21.6
     - 6.680 + 21.6 k, k = 0 to 8

The chip grid connects to these straps from the layer above, or by continuing
M9 straps of the same pitch and positions across the block. Copies keep
their straps on one chip grid when their origins are a multiple of 21.6 um
apart in x. The block uses M8 and M9 for its own grid, so the chip has no
other wiring on them over the block.

The grid under the pins has the layers below, as the power-grid script
builds them and as found in the final database of run 015.

.. list-table::
   :header-rows: 1
   :widths: 14 22 14 14 36

   * - Layer
     - Use
     - Width
     - Pitch
     - Note
   * - M9
     - Straps, supply pins
     - 1.6
     - 21.6
     - Vertical, VSS and VDD 2.4 um apart.
   * - M8
     - Straps
     - 1.6
     - 21.6
     - Horizontal, six of each net.
   * - M7
     - Straps
     - 0.544
     - 10.8
     - Vertical, 17 of each net.
   * - M6
     - Straps
     - 0.288
     - 5.4
     -
   * - M5
     - Straps
     - 0.12
     - 5.4
     - The SRAM macros get M5 straps of their own at 2.7 um, which reach
       their M4 supply pins.
   * - M1, M2
     - Followpins
     - 0.018
     - 0.54
     - Along every row.

The static IR drop of the block is at most 2% per rail, measured from its M9
pins. The chip grid's own drop down to these pins adds to it, so the chip's
limit has to be shared out between the chip grid and the block.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 18 18 18 46

   * - Clock
     - ``func``
     - ``shift``
     - Domain
   * - ``clk``
     - 941 ps
     - 10 ns
     - Fill, build, replay and the register file.
   * - ``cfg_clk``
     - 5 ns
     - 10 ns
     - The cfg_clk side of the register handshake only.

The two clocks are asynchronous. Every path between them stays inside the
block and is bounded by its own constraints, so the chip needs no exception
between them at this block. Setup uncertainty is 28 ps and hold uncertainty
8 ps.

The port budgets are the external share of the period, counted from the mean
clock arrival at the block's registers. That arrival lags the clock port by
the mean insertion delay below, so the chip's registers at these ports are
balanced against the block's registers and not against its clock port.

.. list-table::
   :header-rows: 1
   :widths: 36 20 44

   * - Interface
     - External budget
     - Clock
   * - Position fill
     - 515 ps
     - ``clk``
   * - Pair lanes
     - 375 ps
     - ``clk``
   * - Register port
     - 2.5 ns
     - ``cfg_clk``
   * - Scan ports
     - 3 ns
     - ``clk`` for chains 0 to 15, ``cfg_clk`` for chain 16, ``shift`` only

The insertion delay below runs from the clock port to the clock pins of the
flops and the SRAM macros (run 015, final database of release 1.0 with
its extracted parasitics). Each corner was timed in a session of its own with only that
corner's libraries loaded, with the timing models' edge rate at the port (40
ps at SS, 20 ps at FF), no driving cell and no derate, since the top applies
its own. The mean is taken over every sink, each midway between its early and
late arrival. The port budgets take the same mean over the flops alone. The SRAM clock pins are the
earliest sinks of ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 16 10 14 14 14 14 18

   * - Clock
     - Corner
     - Sinks
     - Earliest (ps)
     - Mean (ps)
     - Latest (ps)
     - Port net (fF)
   * - ``clk``
     - SS
     - 7,663
     - 231.5
     - 280.1
     - 309.0
     - 21.9
   * - ``clk``
     - FF
     - 7,663
     - 150.1
     - 180.2
     - 202.2
     - 22.8
   * - ``cfg_clk``
     - SS
     - 87
     - 68.3
     - 71.2
     - 74.4
     - 5.2
   * - ``cfg_clk``
     - FF
     - 87
     - 42.1
     - 44.5
     - 46.9
     - 5.7

The ``clk`` port drives the inputs of two BUFx24 cells and the ``cfg_clk``
port one, so the port nets are short.


Resets
======

``rst_n`` resets the clk domain and ``cfg_rst_n`` the cfg_clk domain. Both are
active low. Each enters its domain through a two-flop reset synchronizer, which
asserts the domain reset as soon as the pin falls and releases it two
rising edges of the domain's clock after the pin rises.

At power on both pins must be held low together for at least 40 ns, with
both clocks running and ``reg_req`` low, as given in *Cuprite-PLE interface*,
section Power-on. The interface sets no order for their release, and an
access made while one domain is still in reset completes after that reset
ends.

Each reset can also be asserted on its own while the other domain runs. A
reset of the clk domain alone stops any command, returns the block to IDLE,
resets the configuration and marks the list invalid, while the position
banks and the list buffers keep their contents. A reset of the cfg_clk domain
alone holds ``reg_ack`` low and leaves a running command alone. The outcome of an access in
flight at each reset is given in *Cuprite-PLE interface*, sections Reset of
the clk domain alone and Reset of the cfg_clk domain alone.

``fill_ready`` and every ``pairK_valid`` are gated by the clk-domain reset,
and ``reg_ack`` by the cfg_clk-domain reset. The synchronizer's flops are set
asynchronously, so these outputs go low as soon as the pin falls, with no
clock edge on the way. A receiving register that is not in reset samples the
falling output, so the top must time this path. From release 1.2 the block's
constraints bound it and the timing models carry it as an arc from the fall
of the reset pin (section Timing models). The bound counts from the clock's
mean arrival and leaves each output what the port budgets leave inside the
block, 398 ps to ``fill_ready``, 538 ps to each ``pairK_valid`` and 2,472 ps
to ``reg_ack``. At SS, at the models' input transition and 10 fF, the arcs
are up to 483.5 ps from ``rst_n`` to ``pair0_valid``, 331.0 ps to
``fill_ready`` and 189.1 ps from ``cfg_rst_n`` to ``reg_ack``. With the
constraints' drivers and loads the least slack against these shares is
27.6 ps, at ``fill_ready`` (run 016). A top that drives
a reset pin from a register on the domain's clock times that register, its
wire, the arc and its own receiving register as one path within the period.
A top that drives it from an asynchronous source can't time the path, and its
receivers must allow for a falling ``fill_ready``, ``pairK_valid`` or
``reg_ack`` at any moment.

The fall of a reset pin also reaches the synchronous reset of every register
and clock gate of its domain through the synchronizer. For all of them to
take the reset at one edge, at SS the fall of ``rst_n`` must reach its pin
594.4 ps before that edge at the ``clk`` pin, and the fall of ``cfg_rst_n``
367.9 ps before the edge at the ``cfg_clk`` pin. The models give these as the
setup of the falling pin (run 016). A later fall reaches some registers one
edge later, which a reset of several cycles allows.


Scan
====

The block has full scan. Every flop is a scan flop, except the four flops of
the two reset synchronizers, and the chains are stitched by placement with one
clock domain per chain. They shift at 100 MHz in mode ``shift``, with
``scan_en`` high and both reset pins held high, because the reset
synchronizers are not on a chain. ``scan_en`` also drives the test enable of
every clock gate, so the gated registers shift too.

Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. The clk flops are dealt
to chains 0 to 15 in bands from south to north, and chain 16 holds the
cfg_clk flops. The lengths below are those of release 1.0 in run 015
(``scan_chains.txt``), 7,740 flops in all.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Chains
     - Clock
     - Flops each
     - Flops
   * - 0, 1, 3, 5, 7, 8, 10, 12, 14
     - ``clk``
     - 478
     - 4,302
   * - 2, 4, 6, 9, 11, 13, 15
     - ``clk``
     - 479
     - 3,353
   * - 16
     - ``cfg_clk``
     - 85
     - 85

A full load or unload takes 479 shift cycles, 4.79 us at 100 MHz.

``scan_en`` reaches every scan flop through a tree of buffers, with no
register on the way. The tester or the chip's test controller has to change
it long enough before the next capture or shift edge for it to settle at
every scan flop. The figures below are at SS with the port's input delay at 0
and a 40 ps edge at the port (run 015, final database of release 1.0,
extracted parasitics).

.. list-table::
   :header-rows: 1
   :widths: 56 22 22

   * - ``scan_en`` at SS
     - Nominal (ps)
     - 5% late derate (ps)
   * - Latest arrival at a scan flop's SE pin
     - 374.6
     - 393.4
   * - First scan flop's SE pin to settle (its latest arrival)
     - 259.0
     -
   * - Latest arrival at a clock gate's test enable
     - 377.1
     - 396.0
   * - Worst transition at a scan flop's SE pin
     - 145.4
     -

The latest flop is ``filter[5].lane_unit/home_atom[58]``, four buffers from
the port. The port itself drives one buffer input, about 1.1 fF with its wire,
so the chip's driver adds little. The BUFx2 of the block's constraints
delays the port net by 4.2 ps on a rising edge and 3.7 ps on a falling one,
and its edge is sharper than 40 ps, so the latest SE pin settles 3.3 ps
earlier with it (run 015). A change at the port therefore settles at every
scan flop within about 400 ps at SS in release 1.0, and the flops' own setup
time comes on top.


Views
=====

The repository's Makefile builds every view from its own checkout. ``make
gds`` writes the layout and ``make views`` the rest, into
``build/flow/results/asap7/cuprite_ple/lanes6/`` and its ``views/`` folder.
The LEF and the four Liberty models of the signed-off database are also
committed, in the repository's own ``views/`` folder, and every sign-off run
compares them with the ones it has just built (Liberty figures within 1% or
0.5 ps). ``make update-views`` copies them there after a new sign-off. The
GDS, netlist, SPEF and SDC are large and are only built.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - View
     - File
     - Contents
   * - GDS
     - ``6_final.gds``
     - Layout of the block, with the SRAM macros as references to empty
       cells.
   * - LEF
     - ``views/cuprite_ple.lef``
     - Outline, signal pins on M4, supply pins on M9 and routing
       obstructions.
   * - Liberty, SS and FF
     - ``views/cuprite_ple_slow.lib``, ``views/cuprite_ple_fast.lib``,
       ``views/cuprite_ple_slow_early.lib``,
       ``views/cuprite_ple_fast_early.lib``
     - Late and early timing models at the slow and fast corners.
   * - Netlist
     - ``views/cuprite_ple.v``
     - Final Verilog netlist with the scan chains, without taps and fillers.
   * - SPEF
     - ``views/cuprite_ple_slow.spef``, ``views/cuprite_ple_fast.spef``
     - Extracted parasitics of the final routing.
   * - SDC
     - ``views/cuprite_ple.sdc``, ``constraints/shift.sdc``
     - Constraints of mode ``func`` as the tools read them, and of mode
       ``shift`` as written.


Timing models
-------------

Each corner has two Liberty models of the cell ``cuprite_ple``, a late one for
max analysis and an early one for min analysis. ``make views`` writes them
from the final database and its extracted parasitics, in one OpenROAD session
a corner with only that corner's libraries loaded. With both corners in one
session, the fast model took the slow corner's clock to output. In OpenSTA the
four models are read like this:

.. code-block:: tcl

   read_liberty -corner slow -max cuprite_ple_slow.lib
   read_liberty -corner slow -min cuprite_ple_slow_early.lib
   read_liberty -corner fast -max cuprite_ple_fast.lib
   read_liberty -corner fast -min cuprite_ple_fast_early.lib

.. list-table::
   :header-rows: 1
   :widths: 14 30 34 22

   * - Corner
     - Late model
     - Early model
     - Library conditions
   * - SS
     - ``cuprite_ple_slow.lib``
     - ``cuprite_ple_slow_early.lib``
     - 0.63 V, 100 C
   * - FF
     - ``cuprite_ple_fast.lib``
     - ``cuprite_ple_fast_early.lib``
     - 0.77 V, 0 C

The two models of a corner differ only in their clock-to-output tables. A
Liberty arc has one delay for early and late analysis, and OpenSTA keeps only
the first of two arcs between the same pins, so the earliest path to each
output needs a model of its own. A top that reads only the late model sees
every output at its latest and overrates hold at the receiving registers. The
difference is largest on ``pairK_valid``, which the clk-domain reset forces
low through a short path.

Every data input has a setup and a hold value, for a rising and a falling
input, against the clock that captures it. These values count from the clock
pin, so they contain the block's insertion delay, and they contain the
derates of the functional constraints (0.95 and 1.05 on cells and nets, 0.90
and 1.10 on the SRAM macros). ``write_timing_model`` leaves the derates out
while it searches, so the views script searches every input again with them
and writes those values. The top must not derate these checks again, so it
gives this cell no ``-cell_check`` derate.

Every output has a clock-to-output table over its load, with its transition,
written without derate. The top's own 5% on cell delays then gives the same
figure as the block's own derate, because no path between a port and its
register passes through an SRAM macro. Each input pin carries the capacitance
of its net inside the block. The clock pins carry their insertion delay
as ``min_clock_tree_path`` and ``max_clock_tree_path``, without derate, so
the top's clock tree can be balanced against them.

The models leave out the drivers, loads and port budgets of the functional
constraints. A driving cell there would add its delay to every arc from its
port (16 to 24 ps on the clock pins at SS), and the top would count its own
driver a second time. Every input, clock pins included, is modelled at one
transition a corner, 40 ps at SS and 20 ps at FF, which is about what the
constraints' drivers give at the clock and fill pins. The setup and hold
values are single numbers and hold at this edge rate only.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Pins
     - Clock
     - Arcs in the models
   * - ``fill_*``, ``pairK_*``, ``scan_in[0]`` to ``scan_in[15]``,
       ``scan_out[0]`` to ``scan_out[15]``
     - ``clk``
     - Setup, hold, clock to output
   * - ``reg_*``, ``scan_in[16]``, ``scan_out[16]``
     - ``cfg_clk``
     - Setup, hold, clock to output
   * - ``rst_n``, ``cfg_rst_n``
     - ``clk``, ``cfg_clk``
     - Setup of the release; from release 1.2 also the setup of the fall
       and an arc from the fall to ``fill_ready`` and every ``pairK_valid``
       (``rst_n``) or to ``reg_ack`` (``cfg_rst_n``)
   * - ``scan_en``
     - None
     - Capacitance only

Inside the block each reset pin is bounded by a path delay of one ``clk``
period that ignores clock latency, with no hold requirement. A Liberty model
can't hold a budget of that kind, so the top has to bound the two reset wires
in the same way. Only the fall of a reset pin has an arc to an output. The
kit's flop also has a rising arc from its set pin, but only while its clear
pin is low, and the synchronizers tie the clear pin high, so the release
reaches the domain only through the clock. The early models carry the
earliest arrival of each arc from a reset pin, as they do for the clock to
output. ``scan_en`` has no arcs, because mode ``func`` holds it low
and no model is written for mode ``shift``. ``VDD`` and ``VSS`` appear as
inputs without arcs.

No path between a port and its register passes through an SRAM macro, so
the setup, hold and clock-to-output values do not rest on the macros' delays.

``make check-models`` times the ports of the final database flat with each
corner's SPEF, and then through that corner's late and early models in a
wrapper of one instance, each in a session of its own. Both sides get ideal
clocks at the clock pins, zero port budgets, no uncertainty, the models'
input transition on every input and 10 fF on every output. The flat side
reads the functional constraints for their derates and case analysis, and the
wrapper gets the top's 5% derate on cells and nets. The check compares setup
and hold at every data input and the late and early clock to output at every
output, pin by pin. It times the fall of each reset pin through the
synchronizers' asynchronous set whatever the constraints say, and compares
its setup and its late and early arcs to every output that it reaches. It
fails on a difference over 2 ps, a quarter of the hold uncertainty, or on a
pin or an arc from a reset pin missing from one side. On the models of
releases 1.0 and 1.1, which have no arc from a reset pin, it fails.


Releases
========

Release 1.0 is commit d8bb6e1. Release 1.1 adds the ``REPLAY_CYCLES``
register at 0x0040 and a revision field in ``ID`` bits [19:16], which reads 1
from that release and 0 in release 1.0, so that software can tell whether the
register exists (*Cuprite-PLE interface*, sections Registers and Replay
cycles). It is made as an ECO on the final database of release 1.0.
Release 1.1 is commit f8ec717, signed off by a release run from a clean
checkout (run 015). For the integrator it changes only the following.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Release 1.1
   * - LEF
     - Unchanged. The release's LEF is the committed ``views/cuprite_ple.lef``,
       and every sign-off run of the release compares its rebuilt LEF with
       it byte for byte.
   * - Pins, outline, power grid
     - Unchanged, as are the clock ports, the port budgets and every other
       register.
   * - Liberty, SS and FF
     - New models in ``views/release-1.1/``, under the same cell name. The
       arcs from ``clk`` to ``pairK_valid`` and ``fill_ready`` are up to 38 ps
       longer at SS and 21 ps at FF. Both outputs are forced low by the clk
       reset, and the patch inverts the reset synchronizer's output with an
       inverter of its own beside the start one, so the flop drives one more
       load and the whole clk reset tree is later. At SS the slack of
       ``pair1_valid`` against its budget falls from 137.5 to 103.9 ps and
       that of ``fill_ready`` from 94.3 to 63.8 ps. The arc of
       ``scan_out[14]`` grows by 26 ps at SS, because the request synchronizer
       that ends chain 14 drives one more inverter of the patch in the same
       way. Every other arc changes by at most 7.5 ps (the clock insertion).
   * - Netlist, SPEF, SDC, GDS
     - Built by ``make eco-views`` and ``make eco-gds`` into
       ``build/flow/results/asap7/cuprite_ple/lanes6_replay_cycles/``.
   * - Clock insertion
     - The 21 new flops take their clock from the leaf nets of the nearest
       register flops, 7,684 sinks of ``clk`` in all. At SS the earliest,
       mean and latest insertion of ``clk`` are 237.0, 281.0 and 316.3 ps
       (231.5, 280.1 and 309.0 in release 1.0), and at FF 154.0, 180.8 and
       207.1 ps (150.1, 180.2 and 202.2). ``cfg_clk`` is unchanged within
       0.1 ps (run 015).
   * - Scan
     - The 21 new flops lengthen clk chain 14 from 478 to 499 flops, so a
       tester program of release 1.0 must take the new chain lengths from the
       release's ``scan_chains.txt``.
   * - ``scan_en``
     - The new flops get a scan enable buffer of their own on the net from
       the port's buffer at the south end of the west edge to the first
       buffer of the trunk. The patch adds about 60 um of wire to that net,
       so every scan flop sees ``scan_en`` later. At SS the latest SE pin
       settles at 406.8 ps (427.1 ps with the 5% late derate) and the latest
       clock gate test enable at 409.3 ps, 32.2 ps later than in release 1.0
       (run 015). A tester or test controller that changes ``scan_en`` about
       400 ps ahead of the next edge must allow 430 ps for release 1.1.

Release 1.2 is release 1.1's layout, cell for cell and wire for wire, with
the paths from the reset pins to the outputs that they force low timed and
carried in the models (section Resets). It is not signed off: its bound of
5 ns from ``cfg_rst_n`` to ``reg_ack`` is longer than the specification's
limit of 941 ps on a path delay, and that item stands open. For the
integrator it changes only the following against release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Release 1.2
   * - LEF, GDS, netlist, SPEF
     - Those of release 1.1. The release's final database is a copy of
       release 1.1's, and its sign-off run holds every cell and wire to it.
   * - Liberty, SS and FF
     - New models in ``views/release-1.2/``, under the same cell name. They
       add an arc from the fall of ``rst_n`` to ``fill_ready`` and to every
       ``pairK_valid``, one from the fall of ``cfg_rst_n`` to ``reg_ack``, and
       the setup of each falling reset pin. Every other arc equals release
       1.1's.
   * - SDC
     - ``eco/reset_paths/func.sdc`` reads release 1.0's ``constraints/func.sdc``
       and adds the reset paths. It sets OpenSTA's variable
       ``sta_preset_clear_arcs_enabled``, without which the timer does not
       follow the set arc of a flop. The hand-off SDC of ``make
       reset-paths-views`` sets it in its first lines. Mode ``shift`` keeps
       ``constraints/shift.sdc``, because the tester holds both reset pins
       high while the chains shift.

The layout of release 1.0 holds no spare cells. The ECO places its cells in
sites that fill cells had taken, next to their loads, and routes them on the
signal layers, so its masks differ from release 1.0 in the base layers too.
A later fix can't be made in metal only for the same reason.


Estimates
=========

Several figures rest on models that are not sign-off quality.

* The kit gives the six SRAM macros (four ``fakeram_256x64`` and two
  ``fakeram_256x128``) a single typical Liberty view. The block derates them
  by 10% at every corner. Every timing figure through a macro, such as the
  block's own SRAM read paths and its replay latency margin, is an estimate
  until the macros have slow and fast views. The macros' clock pins load the
  clock tree with their typical capacitance, so the insertion delays and
  every model arc that contains them rest on that view to a small extent.
* Power and static IR drop take 5 mW for each SRAM macro at full load. Both
  are estimates.
* The kit has one set of extraction rules, so the SS and FF SPEF files hold
  the same wires with the same resistance and capacitance, and both corners
  above were timed on them.
* The kit has no layout for the SRAM macros. The GDS holds each macro as a
  reference to an empty cell of the macro's name, and the integrator must
  merge the macros' own layout over those cells before the chip's DRC and
  LVS. In the GDS of run 015, ``fakeram_256x64`` is placed four times and
  ``fakeram_256x128`` twice, each at the location and orientation of the
  database, and neither cell holds a shape.
