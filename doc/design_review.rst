=========================
Cuprite-PLE design review
=========================

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan. Each row keeps a fault that could be shown with a
concrete failing case, the fix that the specification now carries and the run
that covers it.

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
       starts GROUP(0), NEIGHBOR(12), HOME(0), HOME(4) at ``LANES`` = 8 needs
       three reads of bank 0 before its first pair, which then reaches the
       port at cycle 7 to 9 instead of 6. In the middle of a list all four
       banks fetch every cycle, so the next group's loads either find no bank
       slot or stall the replay, and the single set is overwritten while the
       previous group's pairs are still in the pipeline.
     - High
     - Two home sets. The build records the list's first group and REPLAY
       loads it in parallel with the first list reads. Each later GROUP entry
       loads the idle set ahead of neighbor fetches, and the sets swap with
       the new group's first pair.
     - test=review with GROUP, NEIGHBOR and HOME in one bank at the start and
       in the middle of a list. test=workload with a group change every 40
       pairs at four fetches a cycle, checking every pair, the latency and
       the replay figure. test=traffic, which checks every pair against the
       model under back-pressure.
   * - R2
     - A group's first surviving cycle with three survivors writes GROUP,
       NEIGHBOR and three HOME entries, five in all, but the pointer advanced
       by four and the next cycle overwrote a pair. At ``LANES`` = 10 with
       the pointer at 9, twelve entries reach 21, and a single wrap by ten
       leaves 11, outside the word.
     - High
     - The pointer advances by every entry of the cycle, which is p, plus one
       when p is not zero, plus one on a group's first surviving cycle. The
       wrap subtracts 0, 10 or 20, and two completed words are written to
       the two list buffers in the same cycle.
     - test=review, comparing every list word with the model: all lanes
       passing on a group's first surviving cycle with the pointer at 0 and
       at 9, and a group's first survivors on a word boundary, at
       ``LANES`` = 8 and in a ``LANES`` = 10 trial build.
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
       flight at each reset is specified in ``interface.rst``.
     - test=reset_clk and test=reset_cfg, each asserting its reset at
       offsets across one transfer, for a read and for a command write. They
       check that ``reg_ack`` never falls while ``reg_req`` is high, that read
       data is never wrong, that a command runs at most once and that an
       access made during the reset completes right after it.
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
     - test=reset_clk, with ``rst_n`` asserted in the middle of a fill while
       ``fill_valid`` stays high, expecting no transfer from the first reset
       cycle, and again with one pair lane stalled, expecting
       ``pairK_valid`` low through the reset and until the next REPLAY.
   * - R5
     - The shadow home registers had no load path. The trunk carries a new
       slot every cycle, so the next group's atoms, read from idle banks,
       had no wires into the lanes. The choice was a gap of ``LANES`` cycles
       after each sweep, 7.7 instead of 8 candidate pairs a cycle at
       ``ATOM_COUNT`` = 200, or a second 64-bit trunk in the most crowded
       region.
     - Medium
     - Each lane captures its next home atom from the trunk when the
       broadcast slot is the next group's first slot plus the lane number.
       The first group is captured by a short pass before the first sweep.
     - test=workload, with the build figure and a sustained build whose
       cycle count is the number of groups times ``ATOM_COUNT`` plus the
       first pass. Every run checks ``BUILD_CYCLES``.
   * - R6
     - Both macros are 16.72 um wide, so each macro pair with a 20 um channel
       took 53.44 um and the regions added up to 177.9 um in a core of
       174.05 by 124.32 um (12,118 um² at 56% and 1.4:1).
     - Medium
     - The channels are 16 um and the region widths add up to the core
       width. The first synthesis sets the outline and the widths are
       derived again from it.
     - The floorplan check in CI (region widths, macro origins and
       utilization) and the density by region after global placement.
   * - R7
     - A lane strip has about 57 rows of 0.27 um at ``LANES`` = 8 and 46 at
       ``LANES`` = 10, while the home and shadow registers hold 64 bits and
       the squares 66. The four 121-bit output registers need 484 rows in a
       core of about 460. One column per stage cannot be placed, and the
       bits that spill over take sites scripted for other registers.
     - Medium
     - A stage takes as many bit-ordered columns as its bits need in the
       rows of its strip, derived for ``LANES`` from 6 to 10.
     - The bit-slice report on the first placed database, with every site on
       a legal row inside its strip and the largest distance after
       optimization at most 2 um, at ``LANES`` = 8 and in the ``LANES`` = 10
       trial.
   * - S1
     - A short home group lets the next GROUP load overwrite home positions
       that are still in use. Set 0 holds group A, whose last pairs are in
       flight, and the list continues GROUP(B), NEIGHBOR, HOME, GROUP(C). B
       loads set 1 and swaps with its single pair, and GROUP(C) then reloads
       set 0 before A's pairs have taken their home positions.
     - High
     - The unpack holds at a GROUP entry until the previous group's swap has
       happened and no pair in flight needs the set that is to be loaded.
     - The bench's short_groups case.
   * - S2
     - ``cfg_rst_n`` alone during an access in flight let the request level
       fall and rise again with ``reg_req`` still high, so a command was
       carried out twice.
     - High
     - During the cfg_clk domain reset the request level falls only when
       ``reg_req`` is low and never rises. The clk-side request synchronizer
       is not reset by ``rst_n``.
     - test=reset_cfg, which counts the pairs of one REPLAY.
