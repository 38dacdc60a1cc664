=========================
Cuprite-PLE design review
=========================

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan. Each row keeps a fault that could be shown with a
concrete failing case, the fix that the specification now carries and the run
that covers it. A run named test=NAME is a testbench run with that plusarg, and
its register monitors check the handshake on every access.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With one set of replay home registers loaded on demand, a list that
       starts GROUP(0), NEIGHBOR(12), HOME(0), HOME(4) at ``LANES`` = 6 to 8
       needs three reads of bank 0 before its first pair, which then reaches
       the port at cycle 7 to 9 instead of 6. In the middle of a list all four
       banks fetch every cycle, so the next group's loads either find no bank
       slot or stall the replay, and the single set is overwritten while the
       previous group's pairs are still in the pipeline.
     - High
     - Two home sets. The build records the list's first group and REPLAY
       loads it in parallel with the first list reads. Each later GROUP entry
       loads the other set, and the group's pairs use that set. The load rule
       was later changed (rows A1 to A4).
     - test=review with r1_groups (GROUP, NEIGHBOR and HOME in one bank at
       the start and in the middle of the list, then a group change every 40
       pairs), replayed twice. test=workload for the latency and the replay
       figure. test=backpressure, which checks every pair under back-pressure.
   * - R2
     - A group's first surviving cycle with three survivors writes GROUP,
       NEIGHBOR and three HOME entries, five in all, but the pointer advanced
       by four and the next cycle overwrote a pair. At ``LANES`` = 10 with
       the pointer at 9, twelve entries reach 21, and a single wrap by ten
       leaves 11, outside the word.
     - High
     - The pointer advances by every entry of the cycle, which is p, plus one
       when p is not zero, plus one on a group's first surviving cycle. The
       wrap takes out 0, 10 or 20, and two completed words are written to the
       two list buffers in the same cycle.
     - test=review with r2_pointer, comparing every list word with the model
       (all lanes passing on a group's first surviving cycle at every pointer
       value, group starts and ends on word boundaries). The same testbench
       built at ``LANES`` = 8 and 10 (``make trial-bench``) runs the cases
       r2_pointer_l8 and r2_pointer_l10 word by word, including two words
       completed in one cycle at ``LANES`` = 10.
   * - R3
     - A REPLAY write is served and ``reg_ack`` rises. ``cfg_rst_n`` alone
       then cleared the forwarded request level, and after the reset the
       still-high ``reg_req`` was forwarded again, so REPLAY ran twice.
       ``rst_n`` alone in the same window cleared the acknowledge level and
       the read data, so ``reg_ack`` fell while ``reg_req`` was high and a
       read returned 0.
     - High
     - The request is synchronized into clk and served once. The clk side
       holds its served flag and read data until it sees the request low,
       and ``rst_n`` clears neither. ``reg_ack`` comes from cfg_clk state and
       never falls while ``reg_req`` is high. The outcome of an access in
       flight at each reset is specified in the interface specification.
     - test=clk_reset and test=cfg_reset, each asserting its reset at ten or
       twelve offsets across a read and across a REPLAY write, and making
       accesses in the first cycles after the reset. They check the read
       data, that REPLAY sends its list at most once and that a command
       served after ``rst_n`` is refused.
   * - R4
     - The synchronized reset rises after edge e, but a registered
       ``fill_ready`` clears only at e+1, so a beat is taken while the fill
       unit is in reset and is lost. A stalled pair lane whose output stage
       is clock gated sees no edge during the reset and keeps
       ``pairK_valid`` high with a pair of the aborted replay.
     - Medium
     - Every ready, valid and acknowledge output is forced low by the
       domain's reset directly, and the domain's reset opens every clock
       gate.
     - test=port_resets, with ``rst_n`` asserted in the middle of a fill
       while ``fill_valid`` stays high, in the middle of a replay with pair
       lane 1 stalled, and at 13 points of a build. The port monitors of
       every run check ``fill_ready`` and ``pairK_valid`` low as soon as
       ``rst_n`` falls.
   * - R5
     - The shadow home registers had no load path. The trunk carries a new
       slot every cycle, so the next group's atoms, read from idle banks,
       had no wires into the lanes. The choice was a gap of ``LANES`` cycles
       after each sweep, 5.8 instead of 6 candidate pairs a cycle at
       ``ATOM_COUNT`` = 200 and ``LANES`` = 6, or a second 64-bit trunk in
       the most crowded region.
     - Medium
     - Each lane captures its next home atom from the trunk when the
       broadcast slot is the next group's first slot plus the lane number.
       The first group is captured by a short pass before the first sweep.
     - test=workload with the build figure, and ``BUILD_CYCLES`` checked
       against the formula after every build of every run.
   * - R6
     - Both macros are 16.72 um wide, so each macro pair with a 20 um channel
       took 53.44 um and the regions added up to 177.9 um in a core of
       174.05 by 124.32 um (12,118 um² at 56% and 1.4:1).
     - Medium
     - The channels are 16 um and the lane array takes what is left of the
       core width. The outline now comes from the first synthesis at
       ``LANES`` = 6.
     - The floorplan check in CI (outline and aspect, utilization, macro
       origins from the region widths, orientations and keep-outs).
   * - R7
     - A lane strip had about 57 rows of 0.27 um at ``LANES`` = 8 and 46 at
       ``LANES`` = 10, while the home and shadow registers hold 64 bits and
       the squares 66. The four 121-bit output registers need 484 rows in a
       core of about 460. One column per stage cannot be placed, and the
       bits that spill over take sites scripted for other registers.
     - Medium
     - A stage takes as many bit-ordered columns as its bits need in the
       rows of its strip, derived for ``LANES`` from 6 to 10.
     - The bit-slice report after repair, with every register on a legal
       site inside its strip and the largest distance at most 2 um, at
       ``LANES`` = 8 (run 001), 6 (run 002) and in the ``LANES`` = 10 trial
       (run 003).
   * - S1
     - A short home group lets the next GROUP load overwrite home positions
       that are still in use. Set 0 holds group A, whose last pairs are in
       flight, and the list continues GROUP(B), NEIGHBOR, HOME, GROUP(C). B
       loads set 1 and swaps with its single pair, and GROUP(C) then reloads
       set 0 before A's pairs have taken their home positions.
     - High
     - A set is reloaded only when no waiting pair belongs to its old group,
       and each pair reads its home position two cycles after issue.
     - test=review with short_groups, replayed again with pair lane 2 ready
       40% of the time.
   * - S2
     - ``cfg_rst_n`` alone during an access in flight let the request level
       fall and rise again with ``reg_req`` still high, so a command was
       carried out twice.
     - High
     - During the cfg_clk domain reset the request level falls only when
       ``reg_req`` is low and never rises. The clk-side request synchronizer
       is not reset by ``rst_n``.
     - test=cfg_reset, which checks the pair count and ``REPLAY_PAIRS`` of
       every REPLAY written across the reset.


Replay changes
==============

Two later changes to the replay, the load rule for the home sets and the reuse
of neighbor positions, were reviewed in the same way by a reviewer who had no
part in them and got only the requirements and the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Row
     - Failing case
     - Severity
     - Fix or status
     - Covered by
   * - A1
     - With a one-entry skid buffer, a pair held between issue and its home
       read could take the position of a set that had been reloaded in the
       meantime.
     - High
     - Issue on credits, five per output lane (the output register and four
       skid entries), so no pair waits between issue and the crossbar
       register.
     - test=review with r1_groups replayed while pair lane 1 is ready 10% of
       the time, and test=backpressure.
   * - A2
     - A group change costs up to ceil(``LANES``/4) + 3/4 cycles under the
       load rule, not ceil(``LANES``/4).
     - Medium
     - Not changed. The plan now states the larger cost and the group size
       that it implies.
     - The replay figure of test=workload.
   * - A3
     - A second GROUP right after the first group's single pair could delay
       that pair past 6 cycles if loads took every bank whenever any pair
       waited.
     - Medium
     - The load takes every bank only when the new group's first pair is the
       oldest waiting pair.
     - test=review with a3_single_pair_group, a list that begins GROUP(0),
       NEIGHBOR, HOME, GROUP(6), replayed twice with the latency check on
       its first pair and every pair checked against the model. The latency
       check of test=workload on the first pair. As built, the unpack passes
       the second GROUP in the cycle the first pair issues, so the load reads
       no bank before that pair has gone. The case fails a copy of the replay
       whose load claims every bank one cycle earlier (latency 9).
   * - A4
     - The plan did not say when the condition that no waiting pair belongs
       to the old group is evaluated.
     - Low
     - A load issues at least one cycle after the old group's last pair has
       issued.
     - test=review.
   * - B1
     - The reuse rule and the rule for dropping the register must use one
       notion of a pair in flight.
     - Medium
     - The gather counts a pair from issue to its port, the same span as the
       rule for fetching again.
     - The reuse cases of test=review.
   * - B2
     - If its valid bit were on the gated clock, a stale register could
       survive a FILL.
     - Low
     - The valid bit is on the free-running clock and is cleared whenever
       the gather is empty.
     - reuse_moved in test=review.
   * - B3
     - The reuse register is a gather pipeline register that the bit-slice
       placement does not yet place, and it adds a fifth input to the
       crossbar mux.
     - Low
     - Open, listed for the flow.
     -
