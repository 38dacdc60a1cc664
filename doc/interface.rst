======================
Cuprite-PLE interface
======================

Cuprite-PLE (module ``cuprite_ple``) takes atom positions on a fill port,
builds a pair list from them and sends the pairs on four output lanes, all on
``clk``. The host controls it through a register port on ``cfg_clk``. This
document gives what can be seen at the ports and registers, to the bit and the
clock edge, so that a testbench can be written from it alone. Normal operation
comes first, then resets and the cases where two requests meet.


Ports
=====

The module has one parameter, ``LANES``, the number of filter lanes. The block
is built with ``LANES`` = 6, and the RTL accepts 6 to 10.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 52

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Main clock, 941 ps.
   * - ``cfg_clk``
     - in
     - 1
     -
     - Register port clock, 5 ns, asynchronous to ``clk``.
   * - ``rst_n``
     - in
     - 1
     - async
     - Reset of the clk domain, active low.
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - Reset of the cfg_clk domain, active low.
   * - ``fill_valid``
     - in
     - 1
     - clk
     - A fill beat is offered.
   * - ``fill_ready``
     - out
     - 1
     - clk
     - The block takes a beat. High in the FILL state only.
   * - ``fill_data``
     - in
     - 128
     - clk
     - Fill beat, two atom words.
   * - ``pairK_valid`` (K = 0 to 3)
     - out
     - 1
     - clk
     - Pair lane K holds a pair.
   * - ``pairK_ready``
     - in
     - 1
     - clk
     - The force pipeline takes the pair on lane K.
   * - ``pairK_data``
     - out
     - 120
     - clk
     - The pair.
   * - ``reg_req``
     - in
     - 1
     - cfg_clk
     - Register access request, four-phase.
   * - ``reg_write``
     - in
     - 1
     - cfg_clk
     - 1 for a write, 0 for a read.
   * - ``reg_addr``
     - in
     - 16
     - cfg_clk
     - Byte address.
   * - ``reg_wdata``
     - in
     - 32
     - cfg_clk
     - Write data.
   * - ``reg_ack``
     - out
     - 1
     - cfg_clk
     - Access done.
   * - ``reg_rdata``
     - out
     - 32
     - cfg_clk
     - Read data, valid while ``reg_ack`` is high after a read.
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, low in functional mode.
   * - ``scan_in``
     - in
     - 17
     -
     - Scan chain inputs. Chains 0 to 15 are on clk and chain 16 on cfg_clk.
   * - ``scan_out``
     - out
     - 17
     -
     - Scan chain outputs, tied low in the RTL.

In functional mode the block is specified at these two periods, at any phase
between the clocks.

On the fill port and each pair lane a transfer takes place at a rising ``clk``
edge at which valid and ready are both high. Once ``pairK_valid`` is high it
stays high, with ``pairK_data`` unchanged, until the transfer or a reset.
``fill_ready`` and ``pairK_valid`` do not depend on ``fill_valid`` or
``pairK_ready`` in the same cycle, and depend on the reset pins only through
the reset gating described under Resets.


Data formats
============

An atom word has 64 bits. The position is bits 47:0.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - x
     - Unsigned fraction of the periodic box
   * - 31:16
     - y
     - Unsigned fraction of the periodic box
   * - 47:32
     - z
     - Unsigned fraction of the periodic box
   * - 63:48
     - index
     - Atom index, used by the half-shell rule

Fill beat i carries the atom word of slot 2i in bits 63:0 and that of slot
2i+1 in bits 127:64. Slot s is stored in bank ``s[1:0]`` at address ``s[9:2]``.

A pair has 120 bits. Slots are zero-extended to 12 bits, so bits 59:58 and
119:118 are always zero.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 47:0
     - Home position (bits 47:0 of the home atom word)
   * - 59:48
     - Home slot
   * - 107:60
     - Neighbor position
   * - 119:108
     - Neighbor slot

A list word has 128 bits. Entry j (0 to 9) is in bits 12j+11:12j, the count of
valid entries is in bits 123:120 and bits 127:124 are zero. Entries from the
count up are zero. Every word but the last has the count 10, and the last word
holds END. Word w is stored in list buffer ``w[0]`` at address ``w[8:1]``, so
the list holds 512 words or 5,120 entries.

An entry is a tag in bits 11:10 above a slot in bits 9:0.

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Tag
     - Entry
     - Meaning
   * - 00
     - HOME
     - A home atom that pairs with the last NEIGHBOR entry before it.
   * - 01
     - NEIGHBOR
     - A broadcast atom with at least one survivor.
   * - 10
     - GROUP
     - First slot of the home group that the entries after it belong to.
   * - 11
     - END
     - End of the list. The slot field is zero.


Registers
=========

Registers are 32 bits wide at byte addresses. All 16 address bits are decoded.
Any address not in the table is unmapped, which means that a read returns 0, a
write is ignored and neither sets ``ERROR``. Bits above a field's width are
ignored on a write and read as 0.

.. list-table::
   :header-rows: 1
   :widths: 9 15 10 12 54

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - constant
     - [7:0] ``LANES``, [11:8] pair lanes (4), [15:12] position banks (4),
       [19:16] revision (1 from release 1.1, 0 in release 1.0).
       Reads 0x00014406 at ``LANES`` = 6 (0x00004406 in release 1.0).
   * - 0x0004
     - ``COMMAND``
     - WO
     - 0
     - Write 1 for FILL, 2 for BUILD, 3 for REPLAY. Reads 0.
   * - 0x0008
     - ``STATUS``
     - RO, W1C
     - 0
     - [1:0] state (0 IDLE, 1 FILL, 2 BUILD, 3 REPLAY), [2] ``LIST_VALID``,
       [3] ``OVERFLOW``, [4] ``ERROR``, sticky, cleared by writing 1.
   * - 0x000C
     - ``ATOM_COUNT``
     - RW
     - 0
     - [10:0] atoms loaded, slots 0 to ``ATOM_COUNT``-1.
   * - 0x0010
     - ``HOME_COUNT``
     - RW
     - 0
     - [10:0] home atoms, slots 0 to ``HOME_COUNT``-1.
   * - 0x0014
     - ``RCUT_SKIN``
     - RW
     - 0
     - [12:0] axis limit of the lane test.
   * - 0x0018
     - ``THRESHOLD``
     - RW
     - 0
     - [23:0] limit of the sum of squares.
   * - 0x001C
     - ``LIST_LENGTH``
     - RO
     - 0
     - [12:0] entries written by the last build, END included.
   * - 0x0020
     - ``PAIR_COUNT``
     - RO
     - 0
     - [20:0] pairs that passed in the last build, counted on after an
       overflow.
   * - 0x0024
     - ``BUILD_CYCLES``
     - RO
     - 0
     - [20:0] clk cycles that the last build spent in the BUILD state.
   * - 0x0028
     - ``REPLAY_PAIRS``
     - RO
     - 0
     - [12:0] pairs transferred by the last replay.
   * - 0x002C
     - ``LIST_INDEX``
     - RW
     - 0
     - [8:0] list word number. A write in IDLE reads that word into
       ``LIST_DATA0`` to ``LIST_DATA3``.
   * - 0x0030
     - ``LIST_DATA0``
     - RO
     - 0
     - Bits 31:0 of the list word read by ``LIST_INDEX``.
   * - 0x0034
     - ``LIST_DATA1``
     - RO
     - 0
     - Bits 63:32.
   * - 0x0038
     - ``LIST_DATA2``
     - RO
     - 0
     - Bits 95:64.
   * - 0x003C
     - ``LIST_DATA3``
     - RO
     - 0
     - Bits 127:96.
   * - 0x0040
     - ``REPLAY_CYCLES``
     - RO
     - 0
     - [20:0] clk cycles that the last replay spent in the REPLAY state,
       held at 0x1FFFFF once reached. From release 1.1. In release 1.0 the
       address is unmapped.

The reset values are those after ``rst_n``. Reads are allowed in every state.
While a command runs, the counters that it updates, and ``LIST_LENGTH`` during
a build, may be read in the middle of an update, and every other register
reads exactly. The reads of
``REPLAY_CYCLES`` are bounded as Replay cycles states. Their values are specified
once the state is IDLE again. A write to a read-only register is
ignored without error in every state. A write to ``STATUS`` with bit 4 set
clears ``ERROR`` in every state, and its other bits are ignored. After a write,
``reg_rdata`` has no defined value.

The ``COMMAND`` register has no field. The written 32-bit value must be exactly
1, 2 or 3.


Refused accesses
----------------

A refused access sets ``STATUS.ERROR`` and changes nothing else. Its handshake
completes as usual. The state that an access is judged against is the state in
the cycle before its serving edge.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Access
     - Refused when
   * - Write to ``COMMAND``
     - The state is not IDLE, or the value is not 1, 2 or 3.
   * - FILL
     - ``ATOM_COUNT`` is 0 or above 1024.
   * - BUILD
     - ``HOME_COUNT`` is 0, ``HOME_COUNT`` is above ``ATOM_COUNT``, or
       ``ATOM_COUNT`` is above 1024.
   * - REPLAY
     - ``LIST_VALID`` is 0.
   * - Write to ``ATOM_COUNT``, ``HOME_COUNT``, ``RCUT_SKIN``, ``THRESHOLD``
       or ``LIST_INDEX``
     - The state is not IDLE.

A configuration register can be written with any value in IDLE. The limits are
checked only when a command is written. ``ERROR`` is set by refused accesses
only. ``OVERFLOW`` is a separate bit.


Commands
========

The state leaves IDLE only on an accepted command, and every command returns
to IDLE by itself. A command changes ``STATUS.state`` at its serving edge E3.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Command
     - At E3
     - Return to IDLE
   * - FILL
     - State FILL, ``LIST_VALID`` and ``OVERFLOW`` cleared.
     - At the edge that transfers beat ceil(``ATOM_COUNT``/2)-1.
   * - BUILD
     - State BUILD, ``LIST_VALID``, ``OVERFLOW``, ``LIST_LENGTH`` and
       ``PAIR_COUNT`` cleared, ``BUILD_CYCLES`` restarts.
     - At edge E3 + ``BUILD_CYCLES``.
   * - REPLAY
     - State REPLAY, ``REPLAY_PAIRS`` cleared, ``REPLAY_CYCLES`` restarts.
     - After END has been read and the last pair has been transferred.


Fill
----

``fill_ready`` is high from E3 until the edge that transfers the last beat, so
the first beat can be transferred at E3+1. Beats are taken in order, and beat i
writes slots 2i and 2i+1. Both halves are always written. With an odd
``ATOM_COUNT`` the last beat therefore also writes slot ``ATOM_COUNT``. Other
slots keep their contents. A fill leaves ``LIST_LENGTH``, ``PAIR_COUNT``,
``BUILD_CYCLES``, ``REPLAY_PAIRS`` and ``REPLAY_CYCLES`` unchanged.


Build
-----

The build reads the banks as they are. The block does not record which slots a
fill has written, and a slot that no fill has written since power-up holds an
unknown value. With G = ceil(``HOME_COUNT``/``LANES``) groups the build spends

    ``BUILD_CYCLES`` = min(``LANES``, ``HOME_COUNT``) + G x ``ATOM_COUNT`` + D

cycles in the BUILD state, where D = 9 is a pipeline constant, the same for
every build, overflowed or not.

At the return to IDLE ``LIST_VALID`` is 1 unless ``OVERFLOW`` is set, and
``LIST_LENGTH`` and ``PAIR_COUNT`` hold their final values. ``OVERFLOW`` is set
at the return to IDLE, with ``LIST_VALID``, and reads 0 while the build runs. A
build leaves ``REPLAY_PAIRS`` and ``REPLAY_CYCLES`` unchanged.


Replay
------

The replay sends every pair of the list and leaves ``LIST_VALID`` set, and it
can be repeated. A list that holds only END sends no pair and returns to IDLE
with ``REPLAY_PAIRS`` at 0.

The state returns to IDLE at edge T+2, where T is the edge of the replay's
final transfer, on whichever lane. A list that holds only END returns
at E3+5.


Replay cycles
-------------

From release 1.1 ``REPLAY_CYCLES`` counts the replay as ``BUILD_CYCLES`` counts
the build. It restarts at E3 and counts each cycle in the REPLAY state, so at
the return to IDLE it holds

    ``REPLAY_CYCLES`` = min(T + 2 - E3, 0x1FFFFF)

and 5 for a list that holds only END. Bank conflicts, home-set loads and
stalled pair lanes all lengthen it. A pair lane whose ready stays low holds the
replay in REPLAY for as long, and the count then stays at 0x1FFFFF.

While the replay runs, a read of ``REPLAY_CYCLES`` returns a value between 0
and the final value, and no value below that of an earlier read in the same
replay. The reset of the clk domain clears it, also in the middle of a replay.
The reset of the cfg_clk domain alone does not change it.


Lane test and half-shell rule
=============================

The build tests candidate pairs of a home slot h and a broadcast slot b. For
group g (0 to G-1) and lane l (0 to ``LANES``-1) the home slot is
h = g x ``LANES`` + l, and the lane is valid only if h < ``HOME_COUNT``. Each
group is tested against every b from 0 to ``ATOM_COUNT``-1.

For each axis (x, y, z), with h\ :sub:`a` and b\ :sub:`a` the coordinates
of that axis in the atom words of h and b:

* d = (b\ :sub:`a` - h\ :sub:`a`) mod 2¹⁶, read as a signed 16-bit number.
* m = \|d\|, which is 32768 for d = -32768.

The pair is rejected if any m is above ``RCUT_SKIN``. Otherwise
s = sum over the three axes of (m[12:2])², formed in 24 bits without
overflow, and the pair passes if s <= ``THRESHOLD``.

The half-shell rule then decides whether a passing pair is kept. If b <
``HOME_COUNT``, the pair is kept only if the 16-bit unsigned index of h is below
the index of b. If b >= ``HOME_COUNT``, the pair is kept. A pair of an atom with
itself, or of two home atoms with the same index, is never kept.

A pair enters the list and ``PAIR_COUNT`` when its lane is valid, it passes the
test and it is kept.

For example, a home atom at x = 100 and a broadcast atom at x = 65500 give
d = 65400 mod 2¹⁶, which is -136 as a signed number, so m = 136.


List contents
=============

The list is written group by group, g = 0 to G-1, and within a group in the
order of the broadcast slot b = 0 to ``ATOM_COUNT``-1. For each b with p > 0
kept pairs in group g the list gets:

1. GROUP(g x ``LANES``), if this is the first b of group g with kept pairs,
2. NEIGHBOR(b),
3. HOME(h) for each kept pair, in lane order 0 to ``LANES``-1.

END follows the last group. A group without kept pairs leaves no entry, and a
build without kept pairs writes a list of one word that holds only END.

The list overflows when the entries of one broadcast cycle would not fit while
leaving room for END, that is when n + e + 1 > 5,120 with n entries already
written and e entries in the cycle. Then ``OVERFLOW`` is set, that cycle's
entries and all later ones are not written, and no END is written. The sweeps
run to their end, so ``BUILD_CYCLES`` is unchanged, and ``PAIR_COUNT`` counts
every kept pair. ``LIST_VALID`` stays 0 and ``LIST_LENGTH`` holds n. Words 0
to floor(n/10)-1 hold the list as written, and the contents of later words are
not specified.

Example
-------

Take ``LANES`` = 6, ``ATOM_COUNT`` = 4 and ``HOME_COUNT`` = 3, with atom index
10 + s in slot s. Suppose that the atoms of slots 0 and 1, 0 and 3, and 2 and 3
are in range and no other two are. Slots 0 and 1 are both home atoms, so they
are tested twice, as home 0 against broadcast 1 and as home 1 against broadcast
0. Only the first is kept, because index 10 is below 11. The list is GROUP(0),
NEIGHBOR(1), HOME(0), NEIGHBOR(3), HOME(0), HOME(2), END, which is one word:

.. code-block:: text

   07000000000c00002000403000401800

``LIST_LENGTH`` is 7, ``PAIR_COUNT`` is 3 and ``BUILD_CYCLES`` is
3 + 1 x 4 + D, which is 16. The replay sends (home 0, neighbor 1) on lane 0,
(home 0, neighbor 3) on lane 1 and (home 2, neighbor 3) on lane 2.


Replay order
============

The replay reads the list from word 0. Each HOME entry gives one pair, whose
home is the HOME entry's slot and whose neighbor is the slot of the last
NEIGHBOR entry before it. The positions are bits 47:0 of the atom words that
the banks hold. Pairs are numbered k = 0, 1, 2 and so on in list order, and pair
k leaves on lane k mod 4. Lane j therefore carries pairs j, j+4, j+8 and so on,
in that order. The timing between lanes is free, and a pair can be offered on
its lane before an earlier pair on another lane has been taken. No pattern of
``pairK_ready`` loses, repeats or reorders a pair on its lane. ``REPLAY_PAIRS``
counts the transfers.

A lane holds at most five pairs between issue and transfer, one at the port and
four inside. A lane that stays stalled therefore holds up the replay once five
of its pairs wait, and the other lanes then send only the pairs that come
before the stalled lane's next pair in list order.

Inside, the replay keeps two sets of home positions and reuses a neighbor
position across issue cycles. Bank conflicts, home-set loads and neighbor reuse
change the timing only, and not the order or the content of the pairs. Every
pair carries the home position of its own group, also when groups of a single
pair follow each other while a lane is stalled, and the neighbor position that
the banks hold, also in the first pairs of a replay after a FILL.


Replay latency
--------------

Let E3 be the serving edge of the REPLAY write and A = E3+1, the edge that
registers the first list read address. The replay latency is the number of clk
cycles from A to the edge after which ``pair0_valid`` is high with the first
pair, which can then be transferred at the next edge. It is at most 6. The
figure is measured on the first pair of a replay and on the first pair of a
second replay that starts after an idle gap, and the larger of the two counts.


Register handshake
==================

The requester sets ``reg_write``, ``reg_addr`` and ``reg_wdata``, then raises
``reg_req``, and holds all four until ``reg_ack`` is high. It then lowers
``reg_req``, and it raises ``reg_req`` for the next access only after
``reg_ack`` has fallen. ``reg_rdata`` is valid while ``reg_ack`` is high after a
read.

The block serves each access once, on ``clk``. The edges below are named for a
testbench.

* C is the first ``cfg_clk`` rising edge at which the request-level register
  samples ``reg_req`` high. The level rises at C, and write, address and data
  are captured at C and held while the level is high. After a served access
  the level rises no earlier than the third ``cfg_clk`` edge after that
  access's C' (below).
* E1, E2 and E3 are the first three ``clk`` rising edges strictly after C. The
  level passes two synchronizer flops at E1 and E2, and the access is served at
  E3 unless the clk domain is in reset then (see Resets). A write takes effect
  at E3, and a command changes the state at E3. A read returns the value that
  the register held in the cycle before E3.
* F1, F2 and F3 are the first three ``cfg_clk`` rising edges strictly after E3.
  The served flag passes two synchronizer flops at F1 and F2, and ``reg_ack``
  rises at F3 with ``reg_rdata`` valid from that edge. In mode ``func`` E3
  comes less than one ``cfg_clk`` period after C, so F1 is the first
  ``cfg_clk`` edge after C and ``reg_ack`` rises at the third ``cfg_clk`` edge
  after C on every access.
* C' is the first ``cfg_clk`` edge at which the level samples ``reg_req`` low,
  and the level falls at C'. The clk side clears its served flag at the third
  clk edge after C', and ``reg_ack`` falls at the third ``cfg_clk`` edge after
  C', when ``reg_rdata`` returns to 0.

``reg_ack`` never falls while ``reg_req`` is high, except when the cfg_clk
domain is reset. These edges are exact in RTL simulation. In silicon a
synchronizer can take one more edge when its input changes close to its clock
edge, so E3 can become E4 and each ``reg_ack`` edge can come one ``cfg_clk``
edge later.

In mode ``func`` two accesses are served more than 39 ns apart, which is more
than 41 clk cycles. Counting ``cfg_clk`` edges from C, a requester that answers
at the next edge sees ``reg_ack`` rise at C+3, is seen low at C' = C+4 and sees
``reg_ack`` fall at C+7, so the next C comes 40 ns after the first at the
earliest. Each E3 lies
between two and three clk periods after its C. ``LIST_DATA0`` to
``LIST_DATA3`` are therefore loaded long before a read can follow a
``LIST_INDEX`` write, and the state change of a command is visible to the next
access.


Resets
======

Each reset pin enters its domain through a reset synchronizer. The domain reset
is asserted as soon as the pin falls, and in RTL simulation it is released at
the second rising edge of the domain's clock after the pin rises. In this
section R is the clk edge that releases the clk-domain reset and Rc the
``cfg_clk`` edge that releases the cfg_clk-domain reset.


Reset of the clk domain alone
-----------------------------

From the moment ``rst_n`` falls, ``fill_ready`` and every ``pairK_valid`` are
low, because the reset forces them directly. No fill or pair transfer takes
place during the reset. The sequencer returns to IDLE, the pipelines are
emptied and every clk-domain register takes its reset value, configuration and
status included, with ``LIST_VALID`` at 0. Three things keep their state,
because ``rst_n`` does not reset them: the request synchronizer, the served
flag and the held read data. The banks and list buffers keep their contents.

After the reset the block is in IDLE. ``fill_ready`` stays low until the next
FILL and the pair lanes stay idle until the next REPLAY. REPLAY is refused until
a new BUILD. A BUILD needs ``ATOM_COUNT`` and ``HOME_COUNT`` written again, and
it can use the bank contents without a new fill.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Register access when ``rst_n`` falls
     - Outcome
   * - Served (E3 before ``rst_n`` falls)
     - Completes normally. ``reg_ack`` rises, or stays high, and a read
       returns the value of E3. A write took effect at E3 and is then cleared
       by the reset. A command started at E3 is stopped by the reset.
   * - Not yet served, or made during the reset
     - Served at the later of E3 and R+1. A write takes effect then. A read
       returns the value after the reset. A command is judged against the
       reset values and is refused, because ``ATOM_COUNT``, ``HOME_COUNT`` and
       ``LIST_VALID`` are 0. It sets ``ERROR`` and is not carried out.

The cfg_clk side is not affected, and ``reg_ack`` stays high while ``reg_req``
is high once it has risen.


Reset of the cfg_clk domain alone
---------------------------------

``reg_ack`` is low from the moment ``cfg_rst_n`` falls until Rc. From the
fall of ``cfg_rst_n`` until the third ``cfg_clk`` edge after Rc, ``reg_rdata``
has no defined value while ``reg_ack`` is low. During the
reset the request level can fall, at a ``cfg_clk`` edge at which ``reg_req`` is
low, but it never rises. The clk domain is not affected, and a command that is
running goes on.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Register access when ``cfg_rst_n`` falls
     - Outcome
   * - Level high, ``reg_req`` high through the reset
     - The access is served once, at its E3. After Rc ``reg_ack`` rises again
       no later than the third ``cfg_clk`` edge after Rc, with the read data of
       E3, and falls after ``reg_req`` falls.
   * - Level high, ``reg_req`` falls during the reset
     - The level falls. The access is still served once, at its E3, because
       the level was high at E1. ``reg_ack`` stays low after the reset.
   * - ``reg_req`` rises during the reset
     - The level rises at the first ``cfg_clk`` edge after Rc that the rule
       for C in Register handshake allows, which is C, and the access
       completes normally.

A command is carried out exactly once in each case.


Power-on
--------

The request synchronizer and the served flag have no reset. They take a known
value from the request level. Both reset pins must be held low together,
with ``reg_req`` low and both clocks running, for at least 40 ns. The level
falls at the first ``cfg_clk`` edge, the clk side clears its flag three clk
edges later and the acknowledge synchronizer settles two ``cfg_clk`` edges after
that, which takes under 20 ns. After that no control output is unknown.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - Two replay fetches for one bank in the same cycle
     - The later fetch in list order waits a cycle, and so does every pair
       after it.
   * - A home-set load and a neighbor fetch for one bank
     - The fetch goes first. The load takes the banks that fetches leave
       free, and every bank once the new group's first pair is the oldest
       pair waiting for issue. Timing only.
   * - A GROUP entry whose set still serves waiting pairs of its old group
     - The load waits until the old group's last pair has issued.
   * - A neighbor position from the reuse register or from its bank
     - Always the same value, because banks are not written during a replay
       and the register is dropped whenever no pair is in flight.
   * - Two list words completed in one cycle (``LANES`` = 9 or 10)
     - Both buffers are written in that cycle, word w in buffer ``w[0]``.
   * - Banks and list buffers between units
     - Never shared. Fill, build, replay and the ``LIST_INDEX`` read each run
       in their own state.
   * - Fill beat offered outside FILL
     - Held. ``fill_ready`` is low, the beat is not taken and nothing is
       written.
   * - ``COMMAND`` write outside IDLE
     - Refused, ``ERROR`` set. The running command is not affected.
   * - ``COMMAND`` write served at the edge where a command returns to IDLE
     - Judged against the state before that edge, so refused.
   * - Configuration write during a command
     - Refused, ``ERROR`` set. The configuration stays fixed while a command
       runs.
   * - ``LIST_INDEX`` write (debug list read) outside IDLE
     - Refused, ``ERROR`` set, ``LIST_DATA0`` to ``LIST_DATA3`` unchanged.
   * - Register read during a command
     - Allowed. The counters that the command updates, and ``LIST_LENGTH``
       during a build, may be mid-update, and every other register reads
       exactly.
   * - ``STATUS`` write during a command
     - Allowed. It clears ``ERROR`` when bit 4 is set.
   * - ``ERROR`` set and cleared in the same cycle
     - Cannot happen. Only register accesses set or clear it, and they are
       served one at a time.
   * - Pair lanes stalled unequally
     - The replay stops once a stalled lane holds five pairs. The order on
       each lane is kept and the timing between lanes is free.
