=================
Cuprite-PLE plan
=================

Cuprite-PLE builds and replays the Verlet pair list for one force-pipeline
cluster of the molecular dynamics accelerator. The host loads a cell group into
four position banks. Every few time steps the block tests every home atom
against every loaded atom and writes the pairs that pass into two list buffers.
On every step it reads the list back, fetches the positions and sends the pairs
to the force pipelines on four output lanes. The chip carries sixteen copies.
Each is one flat macro in ASAP7, closed at 941 ps (1.0625 GHz) at the slow
corner.

This document is the specification of the block with its floorplan and
clocking. Everything that can be seen at the ports and registers, bit by bit and
cycle by cycle, is specified in the interface specification.


Operation
=========

A cell group is the home atoms followed by the imported half shell. Each atom
has a slot from 0 to 1023. Home atoms occupy slots 0 to ``HOME_COUNT``-1 and
imported atoms the slots above them, up to ``ATOM_COUNT``-1. An atom word holds
the three coordinates as unsigned 16-bit fractions of the periodic box and a
16-bit atom index. The host drives the block with three commands, written to
the ``COMMAND`` register in the IDLE state.

Fill
   The host streams the cell group into the position banks over the 128-bit
   fill port, two atoms a beat and one beat a cycle. A full group of 1,024
   atoms takes 512 cycles. A fill makes the current list invalid.

Build
   The filter array holds ``LANES`` home atoms, one in each lane, while the
   broadcast unit sends every loaded atom past them, one a cycle. Each lane
   tests its pair and the compactor writes the survivors into the list buffers.
   One pass over all loaded atoms is a sweep, and there is one sweep for every
   group of ``LANES`` home atoms. The list then stays valid until the next fill
   or build.

Replay
   The replay unit reads the list from its first word, fetches each neighbor
   position from its bank, joins it with the home position and sends the pair
   on output lane k mod 4, where k counts the pairs of the replay. A list can
   be replayed any number of times.

The filter array follows the tensor processing engine of "In Search of the
Performance- and Energy-Efficient CNN Accelerators" (Sections 3.2 and 4.2).
There one weight vector is broadcast to every vector MAC unit each cycle while
each unit keeps its own pixel. Here one neighbor atom is broadcast to every lane
each cycle while each lane keeps its home atom. The loaded cell group is reused
for every home group until the next fill, much as the Xin FIFO of the same paper
reuses a pillar until it is flushed (Section 5).

Fill, build and replay never run at the same time, so the banks and list
buffers each serve one unit at a time. The only contention inside a command is
between the replay fetches for one bank, described under Replay below.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 18 26 56

   * - Unit
     - Module
     - Job
   * - Fill
     - ``ple_fill``
     - Accepts beats in the FILL state and writes two banks a cycle.
   * - Bank port
     - ``ple_bank_port`` (4)
     - Address, write and read select for one bank, chosen by state.
   * - Sequencer
     - ``ple_sequencer``
     - IDLE, FILL, BUILD and REPLAY, the home-group and sweep counters, and
       the build issue signals.
   * - Registers
     - ``ple_regs``
     - Configuration and status in the clk domain, and the served side of the
       register handshake.
   * - Register port
     - ``ple_reg_port``
     - The cfg_clk side of the handshake.
   * - Broadcast
     - ``ple_broadcast``
     - The bank read register and the broadcast trunk.
   * - Filter lane
     - ``ple_lane`` (``LANES``)
     - Home and shadow home registers, the lane test and the half-shell rule.
   * - Compactor
     - ``ple_compactor``
     - Packs each cycle's survivors into list words.
   * - Replay
     - ``ple_replay``
     - List reads, entry unpacking, the pair queues, issue on credits with
       bank arbitration, and the two replay home sets.
   * - Gather
     - ``ple_gather``
     - The fetch and crossbar registers, the neighbor reuse register, the
       output registers and the skid buffers.
   * - Wrappers
     - ``ple_sram_256x64``, ``ple_sram_256x128``, ``ple_clock_gate``,
       ``ple_sync``, ``ple_reset_sync``
     - The SRAM macros and the kit cells for clock gating, synchronizers and
       reset synchronizers.

The lane count moves the size most. The plan started at ``LANES`` = 8, but
trial synthesis at 8 gave 69,178 cells (66,040 after placement) against the
planned 50,000, while ``LANES`` = 6 gives 59,785. The block is therefore built
with ``LANES`` = 6, the low end of the accepted range of 6 to 10, and its build
tests six candidate pairs a cycle. The RTL still builds at 7 to 10 for trial
runs.


Build pipeline
--------------

The sequencer issues one slot a cycle. Slot s is read from bank ``s[1:0]`` at
address ``s[9:2]``, and a sweep visits the four banks in turn. The bank read
register drives the broadcast trunk, which runs north to south along the west
end of the lane array and reaches every lane in the same cycle.

Each lane keeps a home register and a shadow home register. The shadow register
captures its next home atom from the trunk in the cycle when the broadcast slot
is the next group's first slot plus the lane number. Every sweep passes every
slot, so the next group is loaded by the end of the current sweep without a
bank read or extra wires, and the next sweep starts in the following cycle. The
first group is captured by a short pass over its own slots before the first
sweep. The lanes do not store their home slots, which are the first slot of the
group plus the lane number.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Stage
     - Work
     - Register (bits per lane)
   * - 1
     - Bank read, broadcast register
     - Broadcast atom (64, shared by all lanes)
   * - 2
     - Modular differences, magnitudes, half-shell compare
     - Three 13-bit magnitudes, three over-range bits and the candidate bit,
       which holds lane valid and the half-shell keep (43)
   * - 3
     - Axis limits, three 11-bit squares
     - Three squares and the in-range bit (67)
   * - 4
     - Sum and compare with ``THRESHOLD``
     - Pass bit (1)
   * - 5
     - Compactor pointer stage, then its scatter stage
     - Scatter inputs, then the word register and the list write registers

With the home and shadow registers of 64 bits each, a lane holds 239 register
bits. The compactor receives the pass bits of all lanes together with the
broadcast slot, which the broadcast unit delays to match.


Lane test
---------

Coordinates are fractions of the periodic box, so the 16-bit modular difference
of two coordinates, read as a signed number, is the minimum-image component. An
axis whose magnitude exceeds ``RCUT_SKIN`` rejects the pair. Because
``RCUT_SKIN`` has 13 bits, cutoff plus skin stays below 8192, an eighth of the
box, and a magnitude that passes fits in 13 bits. Bits 12 to 2 of each magnitude
are squared and the three squares are summed. The sum is at most 3 x 2047² =
12,570,627, which fits in 24 bits. The pair passes when the sum is at most
``THRESHOLD``. The exact rule is in the interface specification.

We now show that the truncated test never rejects a pair that the exact test
keeps. Let R be cutoff plus skin in coordinate units, m the magnitude of one
axis and t = floor(m/4) the value of bits 12 to 2. Then 4t <= m, so 16t² <=
m². Summed over the axes, 16s <= d², where s is the sum the lane forms and
d² is the exact squared distance. A pair with d <= R therefore has s <=
R²/16, and because s is an integer it also has s <= floor(R²/16). Its axes
have m <= d <= R. The host therefore programs ``RCUT_SKIN`` = ceil(R) and
``THRESHOLD`` = floor(R²/16), and every pair within R passes.

The test keeps a few pairs just outside R. Since m <= 4t + 3 on each axis, a
passing pair has d <= 4 sqrt(s) + 3 sqrt(3) and lies within R + 5.2 units.
For example, with a 10 nm box one unit is 0.153 pm. A cutoff plus skin of 1.2 nm
is R = 7,864 units, which gives ``RCUT_SKIN`` = 7864 and ``THRESHOLD`` =
3,865,156, and the extra shell is under 0.001 nm thick. The force pipelines
apply the exact cutoff, and these pairs cost a little throughput and no
accuracy.

The half-shell rule runs in the same lane. A pair of two home atoms is kept when
the lane's atom index is below the broadcast atom's index, so it is kept once
and an atom never pairs with itself. A pair of a home atom with an imported atom
is always kept, because the host loads only half of the surrounding shell. Only
home atoms enter the lanes.


List format
-----------

All survivors of one cycle share the broadcast atom, so the list is written in
that order. Each list entry is a 2-bit tag above a 10-bit slot. For a broadcast
atom with p survivors the compactor appends one NEIGHBOR entry and p HOME
entries. A GROUP entry with the group's first slot goes ahead of the first
NEIGHBOR entry of each home group that has survivors, and END closes the list. A
list word holds ten entries and a 4-bit count. The list holds 512 words, which
is 5,120 entries.

The write pointer advances in a single cycle by every entry written in that
cycle, which is p, plus one when p is not zero, plus one on a group's first
surviving cycle. The worst cycle writes ``LANES`` + 2 entries. With the pointer
at 9 and ``LANES`` = 10 that reaches 21, and at ``LANES`` = 9 and 10 a cycle can
complete two words. Consecutive words go to different list buffers, so both
buffers are written in that cycle. A build that runs out of room sets
``OVERFLOW``, stops writing and finishes its sweeps, and an overflowed list is
not replayed.

The requirements describe this advance as a ``LANES``-input popcount, a
pointer add and a wrap mux that subtracts 0, 10 or 20, all in one cycle. We keep
the entry pointer one-hot over the ten entries of a word instead. The cycle's entry bits (the
pass bits, the NEIGHBOR bit and the GROUP bit, or the END bit alone) pass
through an odd-even transposition network of AND and OR gates, which sorts them
into a thermometer code of their count. The next pointer is the one-hot pointer
rotated by that count, and a word is complete where a pointer bit meets the
thermometer code past the end of the word. The popcount, add and wrap thus
become a rotate with no carry chain in the loop. The room left in the list is
checked against the same thermometer code, with the room register one cycle
behind, so its 13-bit subtract stays out of the loop too. A scatter stage after
the pointer stage rotates the entries to the pointer, merges them into the word
register and registers up to two completed words.


Replay pipeline
---------------

The replay reads both list buffers at the same address, two words a cycle, into
a queue of up to four words. The unpack takes up to one word a cycle and turns
each HOME entry into a pair record of neighbor slot, home slot and home set. The
records are dealt to four pair queues of ten entries, pair k of the replay to
queue k mod 4, which is also its output lane. A word without a GROUP or END
entry holds at least five pairs, so the unpack keeps ahead of the issue.

Each cycle the issue takes up to four queue heads in list order. The first pair
of each neighbor fetches its position from bank ``slot[1:0]``, and later pairs of
the same neighbor in that cycle share the read. When two fetches need the same
bank, the later one in list order waits a cycle, and so does every pair after
it. A pair issues only on a credit of its output lane. Each lane has five, one
for the output register and four for the skid entries behind it, and a credit
returns when its pair is transferred at the port. Five credits cover the loop
from issue to the port and back at one pair a cycle. An issued pair always has
room ahead of it, so nothing stalls between issue and the crossbar register. A
stalled lane stops the issue once its five credits are used.

When a neighbor's pairs issue over more than one cycle, the pair that opens a
later cycle takes the neighbor position from a reuse register in the gather and
needs no bank. The gather loads the register with the neighbor of the last pair
of every issue cycle. It drops the register on reset and whenever it holds no
pair, and the valid bit runs on the free-running clock rather than the gather's
gated clock, so a position cannot outlive a FILL. The issue therefore fetches
the neighbor again when no earlier pair of the replay is between issue and its
port. Banks are not written during a replay, so the register always matches the
bank.

The replay has two home sets of ``LANES`` positions, 288 bits each at
``LANES`` = 6. The build records the first
slot of the list's first group, and REPLAY loads that group into set 0 in
parallel with the first list reads. When the unpack meets a later GROUP entry it
starts loading that group into the other set, and the group's pairs carry that
set. Each pair reads its home position once, at the crossbar register two cycles
after issue.

A home-group load takes the banks that the neighbor fetches leave free. Once the
new group's first pair is the oldest waiting pair, it cannot issue until its set
is loaded, so no fetch issues and the load has every bank. A set is reloaded
only when no waiting pair belongs to its old group. The unpack therefore holds a
GROUP entry while the oldest waiting pair still uses the set that the entry
would load, or while the previous load is running. The load then issues at
least one cycle after the old group's last pair, which reads its home position
before the new one is written. This matters for short groups. If set 0 holds
group A, whose last pairs wait behind a stalled lane, and the list continues
GROUP(B), NEIGHBOR, HOME, GROUP(C), then C waits until A's pairs have issued.

Let A be the clk edge that registers the first list read address of a replay,
one edge after the state becomes REPLAY. The stages below are the cycles after
A. The output register takes the first pair at edge A+6, which meets the
specification's limit of 6 cycles with nothing to spare.

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Cycle
     - Ends at
     - Stage
   * - 1
     - A+1
     - List buffer read
   * - 2
     - A+2
     - Entry unpack into the pair queues
   * - 3
     - A+3
     - Issue with credit check and bank arbitration, bank address register
   * - 4
     - A+4
     - Position bank read
   * - 5
     - A+5
     - Crossbar, neighbor from its bank or the reuse register and home from
       its set, into the crossbar register halfway to the east edge
   * - 6
     - A+6
     - Output register beside the pair pins, pair valid at the port

The limit holds for a pair whose home set is loaded and whose fetch meets no
conflict. The first group needs at most ceil(``LANES``/4) reads in one bank,
because a group is ``LANES`` consecutive slots spread over four banks. That is
two reads at ``LANES`` = 6 to 8 and three at 9 and 10. The first load has every
bank, so its reads are registered at A and A+1 (and A+2 at ``LANES`` = 9 and
10), ahead of the first fetch at A+3.


Throughput
==========

During a sweep every lane tests one candidate pair a cycle, which gives the
build ``LANES`` candidate pairs a cycle. With G = ceil(``HOME_COUNT``/``LANES``)
home groups, a build spends

    ``BUILD_CYCLES`` = min(``LANES``, ``HOME_COUNT``) + G x ``ATOM_COUNT`` + D

cycles in the BUILD state. The first term is the pass that captures the first
group and D is the fixed pipeline depth from the last broadcast to the return
to IDLE, whose value is given in the interface specification. For example, with
1,000 atoms, 200 home atoms and ``LANES`` = 6 there are 34 groups, and the build
takes 6 + 34,000 + D cycles. For any D up to 16 that is above 0.999 candidate
pairs per lane and cycle, against the sign-off floor of 0.95.

The replay sends four pairs a cycle when its fetches meet no conflicts. A group
change costs up to ceil(``LANES``/4) + 3/4 cycles. The cycle that issues the old
group's last pair may carry only that pair, because the new group's pairs wait
for their set, and the load may then need ceil(``LANES``/4) cycles of every bank
before the new group's first pair issues. At ``LANES`` = 6 that is 2.75 cycles,
so a group of n pairs takes n/4 + 2.75 cycles, and a stretch reaches 3.8 pairs a
cycle when groups average at least 209 pairs (285 at ``LANES`` = 9 and 10). The
workload case has 60 home atoms in ten groups that average 287 pairs. The bound
gives at least 3.85 pairs a cycle for it before conflicts. The testbench
measures 3.8652 with conflicts included, above the bound because loads can
overlap the fetches. The replay latency
is at most 6 cycles, as derived above.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 52

   * - Clock
     - ``func``
     - ``shift``
     - Domain
   * - ``clk``
     - 941 ps
     - 10 ns
     - Everything but the cfg_clk side of the register handshake.
   * - ``cfg_clk``
     - 5 ns
     - 10 ns
     - Request level, captured request, acknowledge and read data register.

The two clocks are asynchronous. Setup uncertainty is 28 ps and hold
uncertainty 8 ps in both modes. Timing is closed at SS (0.63 V, 100 C) with
5% on-chip variation on cells and nets, early and late, and hold is met at SS
and FF. The SRAM macros have only a typical Liberty view. They carry a 10%
derate instead, and every figure below that depends on their timing is an
estimate.


Timing budget
-------------

A register-to-register path in the clk domain has 941 - 28 = 913 ps. The 5%
late derate leaves 913 / 1.05 = 870 ps of nominal delay. An LVT scan flop at SS
takes about 80 ps from clock to output and needs about 30 ps of setup, which
leaves a stage about 760 ps for logic and wire, less a few picoseconds of clock
variation on the uncommon part of the tree.

The port budgets count from the clock at the port registers. What they leave
inside the block is below.

.. list-table::
   :header-rows: 1
   :widths: 24 12 12 16 36

   * - Interface
     - Period
     - Budget
     - Left inside
     - Use
   * - Position fill
     - 941 ps
     - 515 ps
     - 398 ps
     - Input buffer and wire to the fill register in the west strip, or clock
       to output of ``fill_ready`` and the reset gate.
   * - Pair output k
     - 941 ps
     - 375 ps
     - 538 ps
     - Output register beside the pins, or ``pairK_ready`` to the skid
       buffer select and the issue's credit counters.
   * - Register port
     - 5 ns
     - 2.5 ns
     - 2,472 ps
     - The cfg_clk side registers in the west strip.
   * - SRAM read (estimate)
     - 941 ps
     - 240 ps
     - 643 ps
     - Wire and logic from the macro output to the next register.

Left inside is the period less the budget and the 28 ps uncertainty. After the
5% derate and the flop's setup the fill inputs have about 350 ps. The fill
register is therefore placed within a few micrometers of the fill pins and
``fill_ready`` comes straight from a register. The pair ready input has about
480 ps for the output and skid select in the east strip and the credit
counters of the issue. The issue sees only the registered counters, so a stall
reaches it one cycle later, and the credits allow for that cycle.

The SRAM row rests on the typical-only view. The kit gives 218 ps from clock to
output for both macros, which is 240 ps with the 10% derate, and 50 ps of setup.
A macro read therefore leaves about 610 ps for wire and logic after derate and
setup. This covers the bank read into the broadcast register, the list read into
the unpack and the position read that crosses about 90 um to the crossbar
register. These figures are estimates until the macros have slow and
fast views.

Hold at the ports is checked with a minimum delay of zero, and each input path
needs at least the flop's hold time plus 8 ps and the port-register skew. The
flow inserts hold buffers where the fast corner needs them. The last ECO
repairs hold with a margin of 10 ps over the 8 ps uncertainty, because a
chip that times the sixteen copies flat sees a block's inner hold paths a few
picoseconds worse than the block alone does.


Crossings and resets
--------------------

The register file is in the clk domain and the cfg_clk domain holds only the
handshake. The request level crosses into clk through ``ple_sync``. The clk side
serves the request once, on the third clk edge after the level rises, and then
holds a served flag and the read data until it sees the level low. The served
flag crosses back through ``ple_sync``. Address, write data and read data cross
as held buses qualified by those levels. The timing of every step, and the
outcome of an access in flight at each reset, is given in the interface
specification.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Crossing
     - Direction
     - Method
   * - Request level
     - cfg_clk to clk
     - ``ple_sync``, two flops, not reset by ``rst_n``
   * - ``reg_write``, ``reg_addr``, ``reg_wdata``
     - cfg_clk to clk
     - Held while the level is high, read at the serving edge
   * - Served flag
     - clk to cfg_clk
     - ``ple_sync``, two flops
   * - Read data
     - clk to cfg_clk
     - Held while the served flag is high, registered in cfg_clk
   * - ``rst_n``, ``cfg_rst_n``
     - pin to domain
     - ``ple_reset_sync``, asynchronous assert and synchronous release

A held bus is read at least two clk periods (1,882 ps) after it changes when it
crosses into clk, and at least one cfg_clk period after when it crosses into
cfg_clk. Every crossing path therefore gets ``set_max_delay
-ignore_clock_latency`` of 941 ps with ``set_false_path -hold``, which leaves at
least 941 ps of margin. The reset pins keep a bound of the same kind rather than
a false path.

The fall of a reset pin also reaches the outputs that its reset forces low,
through the synchronizer's asynchronous set and the reset gate, with no clock
edge on the way. From release 1.2 the constraints time that path too. It counts
from the clock's mean arrival, as the port budgets do, and gets what the table
of the timing budget leaves inside for the output: 398 ps to ``fill_ready``,
538 ps to each ``pairK_valid`` and 2,472 ps to ``reg_ack``. The top drives each
reset pin from a register on the domain's clock and times its wire against the
rest of that share, with the arcs of the timing models. The rise of a pin
reaches the domain only through the clock, because the kit's rising arc from
the set pin needs the flop's clear pin low, and the synchronizers tie it high.
In mode ``shift`` the tester holds both reset pins high.

Each reset pin enters its domain through ``ple_reset_sync``, whose output
``reset`` is active high. Every other flop has a synchronous reset, because
ASAP7's scan flops have no asynchronous reset. A reset of the clk domain alone
returns the sequencer to IDLE, empties the pipelines and marks the list invalid,
while the banks and list buffers keep their contents. A reset of the cfg_clk
domain alone leaves the clk domain running. While a domain is in reset its ports
accept nothing. For that reason ``fill_ready``, every ``pairK_valid`` and
``reg_ack`` are forced low by the domain's reset directly and not one cycle
later through their registers.


Clock gating and scan
---------------------

Each unit with idle periods has its own ``ple_clock_gate`` around an ICG cell,
with ``scan_en`` on its test enable. The gated groups are each filter lane
with its home and shadow registers, the broadcast trunk, the gather's crossbar
and output stages, and the fill path. The
domain reset opens every clock gate, so gated registers see the reset too. The
SRAM clock pins join the register tree rather than a separate macro tree.

Every flop becomes an SDFH scan flop after synthesis, except the flops of the
reset synchronizers, which need an asynchronous clear. Chains are stitched by
placement with one clock domain per chain. There are 16 chains on clk
(``scan_in[15:0]`` to ``scan_out[15:0]``) and one on cfg_clk (``scan_in[16]`` to
``scan_out[16]``). The scan outputs are tied low in the RTL until insertion. The
scan swap of the ``LANES`` = 6 netlist gives 7,740 scan flops, about 480 on each
clk chain, which shift in about 4.8 us at 100 MHz. The scan ports have 3 ns each way, 30% of the shift
period.


Floorplan
=========

The core is 1.4 times as wide as it is tall, and data flows from west to east.
Utilization is standard-cell plus macro area over core area, about 56% at the
floorplan of the scan-inserted netlist.

.. list-table::
   :header-rows: 1
   :widths: 34 14 20 32

   * - Macro
     - Count
     - Size
     - Area
   * - ``fakeram_256x64`` (position bank)
     - 4
     - 16.72 x 42 um
     - 2,809 um²
   * - ``fakeram_256x128`` (list buffer)
     - 2
     - 16.72 x 84 um
     - 2,809 um²
   * - Total
     - 6
     -
     - 5,618 um²

The outline comes from the first synthesis at ``LANES`` = 6. It was sized for
about 8,060 um² of standard cells in the scan-inserted netlist, so the core area
is (8,060 + 5,618) / 0.56 = 24,425 um², and at 1.4:1 it would be 132.08 um tall.
We round that to 489 rows of 0.27 um, which is 132.03 um, and the width is
1.4 x 132.03 = 184.842 um, exactly 3,423 sites of 0.054 um. The scan netlist
came out at 7,971 um², so utilization at the floorplan is
13,589 / 24,405 = 55.7%, and the cells fill 42% of the area outside the macros.
The cell figures are from the first synthesis. The outline is fixed at RTL
freeze.


Regions
-------

The region widths come from the macros' LEF width of 16.72 um, and the lane
array takes what is left of the core width.

.. list-table::
   :header-rows: 1
   :widths: 18 12 20 50

   * - Region, west to east
     - Width
     - x range
     - Contents
   * - West strip
     - 6.00 um
     - 0 to 6.00
     - Fill input registers, register-port logic, reset synchronizers.
   * - Bank pair
     - 49.44 um
     - 6.00 to 55.44
     - Banks 0 and 1 stacked (MY, pins east), a 16 um bank channel with the
       bank ports and the broadcast register, banks 2 and 3 stacked (R0, pins
       west). The sequencer and the register file use the rows above and below
       the banks.
   * - Lane array
     - 59.962 um
     - 55.44 to 115.402
     - ``LANES`` strips stacked north to south with their stages west to east,
       the broadcast trunk along the west end, and the fetch and crossbar
       registers and replay home sets in a column at the east end.
   * - List pair
     - 49.44 um
     - 115.402 to 164.842
     - List buffer 0 (MY, pins east), a 16 um list channel with the compactor
       word registers and the replay unpack, list buffer 1 (R0, pins west).
   * - East strip
     - 20.00 um
     - 164.842 to 184.842
     - Output registers and skid buffers of pair lanes 0 to 3, each beside its
       pins.

The sum is 6.00 + 49.44 + 59.962 + 49.44 + 20.00 = 184.842 um. The east
strip holds 2,416 flops of the output registers and skid buffers and the
output multiplexers in front of them, about 11 um of cells in every row of a
pair band, so it is 20 um wide (18 um of rows inside the list buffer's
halo). At 12 um it could not take the skid columns beside the output
registers. The stacked
banks are 84.96 um tall, two banks of 42 um standing 0.96 um apart, and the
list buffers 84 um. Abutted, the wire to the lowest pin of an upper bank
broke M4 spacing to the bank below (run 005). Each macro column is centered
with 24 um of rows above and below it. Every macro has a 2 um halo, which
leaves 12 um of placeable width in each channel. The macros block M1 to M4
only, so the broadcast, the bank addresses and the crossbar route over them on
M5 to M7.

The long wires follow the data flow. The position crossbar runs about 90 um
from the bank pins to the crossbar column and about 60 um over the list buffers
to the east strip, and each half closes in one cycle. The bank addresses of the
replay run about 115 um west from the list channel in cycle 3.


Bit-slice columns
-----------------

A placement script puts every lane, compactor and gather pipeline register in
bit-ordered columns, bit 0 southmost. After optimization each register stays
within 2 um of its scripted site, and the script reports the largest distance.
``make bitslice-picture`` draws the sited registers of the final database in
the colour of their group over the other cells.

A lane strip is 132.03/``LANES`` um tall and has floor(489/``LANES``) rows, 81
at ``LANES`` = 6. A column leaves the edge row of its strip free on each side. A
stage takes as many columns as its bits need in those rows, and at ``LANES`` = 8
and above that is more than one for the 64-bit home register. The bits are
spread evenly over a stage's columns, in order from the westmost column. The
derivation below holds for the fixed core.

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 12 12 12 10 18

   * - ``LANES``
     - Rows
     - Home (64)
     - Shadow (64)
     - Magnitudes (43)
     - Squares (67)
     - Pass (1)
     - Columns, width
   * - 6
     - 81
     - 1
     - 1
     - 1
     - 1
     - 1
     - 5, 8.6 um
   * - 7
     - 69
     - 1
     - 1
     - 1
     - 1
     - 1
     - 5, 8.6 um
   * - 8
     - 61
     - 2
     - 2
     - 1
     - 2
     - 1
     - 8, 13.8 um
   * - 9
     - 54
     - 2
     - 2
     - 1
     - 2
     - 1
     - 8, 13.8 um
   * - 10
     - 48
     - 2
     - 2
     - 1
     - 2
     - 1
     - 8, 13.8 um

Each column entry is ceil(bits/(rows - 2)). The column pitch is 1.728 um, which
holds the widest scan flop (SDFHx4, 1.674 um). The columns take at most 13.8 um
of the 59.96 um lane array and leave the rest for the subtractors, squarers and
adders between them.

The gather registers do not depend on ``LANES``. The east strip and the
crossbar column are split into four bands of 122 rows, one per pair lane and
lane 0 northmost, with 120 usable rows in each. In each band bit k of a pair
stands in the same row in the crossbar register, in the four skid entries
and in the output register, so that every bit of the output stage is one
horizontal slice. The skid entries stand west of the output register, entry
0 nearest, since the output register loads from entry 0 and each entry from
the one behind it. The neighbor reuse register feeds the crossbar of all
four pair lanes, so it stands once, west of the fetch registers and centred
on the two middle bands.

Which registers are placed
~~~~~~~~~~~~~~~~~~~~~~~~~~

The rule is simple: every register of ``ple_lane``, ``ple_compactor`` and
``ple_gather`` is a pipeline register and gets a site, control bits
included, because each of them sits in the data flow of its unit and a
column beside its data keeps its wires short. The replay unit is not among
the units that the specification names, and its registers are storage
rather than stages. The list word store and the four pair queues are read
out of order by pointers, so they have no bit order to keep, and the placer
puts them in the list channel beside the list buffers' pins. The broadcast
trunk, the sequencer, the fill port and the register port are left to the
placer too.

.. list-table::
   :header-rows: 1
   :widths: 22 40 14 24

   * - Group
     - Registers
     - Bits
     - Columns
   * - ``laneN/shadow``
     - ``shadow_atom``
     - 64
     - 1 at 3% of the lane array
   * - ``laneN/home``
     - ``home_atom``
     - 64
     - 1 at 10%
   * - ``laneN/distance``
     - ``distance``, ``far``, ``candidate_distance``
     - 43
     - 1 at 40%
   * - ``laneN/square``
     - ``square_held``, ``candidate_square``
     - 64
     - 1 at 70%
   * - ``laneN/pass``
     - ``pass``
     - 1
     - 1 at 84%
   * - ``pairN/fetch``
     - ``fetch_valid``, ``fetch_set``, ``fetch_lane``, ``fetch_home_slot``,
       ``fetch_neighbor_slot`` of pair lane N
     - 26
     - 1, 3 pitches inside the lane array's east end
   * - ``pairN/cross``
     - ``cross_data``, ``cross_valid`` of pair lane N
     - 117
     - 2 at the lane array's east end
   * - ``pairN/skid0`` to ``skid3``
     - the four ``skid_data`` entries of pair lane N
     - 4 x 116
     - 1 each, west of the output register
   * - ``pairN/out``
     - ``out_data`` (named ``pair_data`` after synthesis), ``out_valid``,
       ``skid_count`` of pair lane N
     - 120
     - 2 beside the pins
   * - ``reuse``
     - ``reuse_position``, ``reuse_slot``, ``reuse_valid``, ``last_lane``
     - 61
     - 1, 5 pitches inside the lane array's east end
   * - ``compactor/write0``, ``write1``
     - ``list_wdata0``, ``list_waddr0`` and the same for list buffer 1
     - 132 each
     - 1 beside each list buffer
   * - ``compactor/word``
     - ``word_entries``
     - 120
     - 1 in the list channel
   * - ``compactor/control``
     - every other compactor register (pointer, counts, delay line, scatter
       registers)
     - 213
     - 1 between the write columns

The bit counts are those of the synthesized netlist at ``LANES`` = 6 (run
008), 4,982 registers in all. Synthesis removes registers that only ever
hold zero, such as the two spare bits above each 10-bit index in a pair and
the top bits of a square, so a pair takes 116 bits in a skid entry. The same
bits are missing in the crossbar, skid and output registers, so bit k of a
pair still shares its row with the same bit in the others. The sites are
written to ``bitslice_sites.txt`` beside the databases. The
report on a database gives each register's distance from its site, then
counts every register of the three units and fails when one of them has no
site, as well as when a register lies over 2 um from its site.


Pins
----

The block has 740 signal pins, all on M4, the horizontal pin layer.

.. list-table::
   :header-rows: 1
   :widths: 12 50 12 26

   * - Edge
     - Ports, north to south
     - Pins
     - Pitch
   * - West
     - Register port (83), ``cfg_clk``, ``cfg_rst_n``, ``clk``, ``rst_n`` (4),
       fill port (130), scan (35)
     - 252
     - 0.096 um
   * - East
     - Pair lanes 0, 1, 2 and 3 (122 each)
     - 488
     - 0.096 um

Each group of ports has a band of the edge, and the pin placer packs the group
in order at two M4 tracks (0.096 um) somewhere inside it, so a pair lane's 122
pins take 11.6 um of its 31 um band, with the data bits in order, bit 0
southmost. The output register of a lane spans the 32 um of its band, so its
outputs fan in to the pins over up to 20 um. The pins were meant to spread
over the band beside the register rows, and they do not yet (run 008). The fill port
sits near the middle of the west edge because it feeds both bank columns. The
register port takes the top 15% of the west edge, north of bank 0. Only M5 to
M7 cross a bank, and the west strip beside it is 6 um wide, so the register
port's 83 wires and the hold buffers on its inputs would crowd there. A trial
with the port beside bank 0 overflowed in that strip (run 004).


Power grid
----------

The grid has followpins on M1 and M2 along every row, intermediate straps on M5,
M6 and M7, and the top straps on M8 and M9. Each macro has M5 straps of its own,
which pick up its supply pins on M4. The block's supply
pins ``VDD`` and ``VSS`` are on M9.

The static IR drop is at most 2% per rail, which is 14 mV of the 0.7 V typical
supply at which the drop is analysed. The power figure uses 5 mW for each SRAM
macro at full load, an estimate. The macros alone then draw 30 mW, or 43 mA on
each rail. The cells' share comes from the workload's activity. The core straps are
5.4 um apart on M5 and M6, 10.8 um on M7 and 21.6 um on M8 and M9, and the IR
analysis decides whether they stay.


Cells and layers
----------------

Cells are LVT, with SLVT on at most 28% of them. Timing repair may use SLVT on
the squarers, the compactor popcount and pointer add, and the crossbar drivers.
Signals route on M2 to M7. M1 carries only the cells' own shapes and the
followpins, and M8 and M9 carry power only.


Changes after release
=====================

A change to a released block is made as an ECO on its signed-off routed
database, so that the released design stays buildable exactly as it was.
``rtl/``, the flow scripts, the sign-off configuration and the committed views
of release 1.0 stay as they are. Each ECO has a folder of its own in ``eco/``
with its RTL, bench and model changes as patches, which ``make eco-src``
applies to a copy in ``build/eco/``.

Release 1.1 is the ECO ``replay_cycles``, which adds the ``REPLAY_CYCLES``
register and the revision field of ``ID`` (*Cuprite-PLE interface*, section
Replay cycles). Its stages are:

1. Synthesis of the patched RTL with the settings of release 1.0.
2. ``cones.py`` flattens the synthesized netlists of both releases and takes
   the fan-in cones of the registers that the patch changes, named in
   ``eco/replay_cycles/registers``: the read data ``read_hold`` and the new
   counter. Synthesis rebuilds the gates of a changed unit afresh, so the
   registers cannot be found by comparing structure. The sign-off command's
   equivalence check proves the result against the patched netlist.
3. ``patch.tcl`` builds the cones in the final database of release 1.0 under
   names of the change, gives the changed registers their new D inputs and
   removes the old gates that nothing reads any more. The new registers get
   the scan twin that the scan swap of release 1.0 would give them, the
   clock leaf of the nearest register of the same unit, a scan enable buffer
   of their own on the trunk of the scan enable tree, and a place in the clk
   chain that passes nearest. New cells are legalized with a free site on
   either side and every other cell held, the fill of the start goes back
   where it is free with plain filler cells in the rest, and only the nets
   whose pins changed are routed again.
4. ``repair.tcl`` runs the two repair passes of release 1.0 with their
   margins, slew and then setup and hold, each on the extraction of the
   database before it. Cells of the start database keep their places: a
   start cell that repair sizes to another width gets its old cell back, and
   repair removes none.
5. The final database, GDS and views of release 1.0's scripts.

Its sign-off configuration, ``signoff/cuprite_ple_replay_cycles.toml``,
includes the same limits and holds the final database to the start database
with a ``[frozen]`` table. Its own goals bound the cells added, removed and
moved and the nets routed again.

