008 Skid columns, a 20 um east strip and a clean make signoff
==============================================================

This run is one ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone
of commit 864e9f2 with an empty ``build/``, on 8 threads. It is the first
clean run with the gather's skid entries and reuse register in the
bit-slice script, the east strip at 20 um, and stages stamped by content.
Every stage reached GDS, the views were written, and the project's own
checks passed. The sign-off run failed on one item: setup at SS missed by
0.2 ps on ``pair2_ready`` into the skid buffer.

::

   FAIL  slack        41 of 42 items passed, 196 s
         fail setup/func/SS: -0.000227 ns (at least 0), pair2_ready to gather/skid_data[1324]$_DFFE_PP_/D; 2 of 16054 endpoints miss, by 0.000244 ns in all
   PASS  clocks       16 of 16 items passed, 548 s
   SIGNOFF FAIL cuprite_ple (not signed off): 26 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Bit-slice columns
-----------------

Each pair lane's four skid entries stand in four columns west of its output
register, and bit k of a pair lies in one row of the crossbar, skid and
output registers. At 12 um the east strip could not hold them, so it is now
20 um wide and the lane array 8 um narrower. The report on the final
database counts every register of the three units::

   # bit-slice registers: 4982 placed, 0 missing, 0 beyond 2.0 um, largest distance 0.000 um (), 0 pipeline registers without a site
   # filter.lane_unit       1416 registers,   1416 with a site,    0 without
   # compactor               597 registers,    597 with a site,    0 without
   # gather                 2969 registers,   2969 with a site,    0 without

At global placement the east strip held 62.6% cell density and the lane
array 54.8%. Global routing ended with no overflow.

Port-register skew
------------------

In run 007 one skid register, which the placer had put far from the rest,
hung on a shallow leaf of the gather's gated tree and was clocked 46.6 ps
ahead of the mean (bar 47.05 ps). With the skid entries in columns beside
the output register, the gated tree is uniform. At the clock-tree stage
every one of the 2,862 registers behind the gather's clock gate sits seven
levels below the ``clk`` port (the gate at level two, five buffer levels
below it), and the port registers lay between -13.6 and +27.6 ps of their
mean with placement parasitics. Sign-off on the extracted layout::

   port_skew/func/SS/clk pass 0.016674 ns (at most 0.04705), clk_reset_sync/settled$_DFF_PN1_/CLK at 0.3105, mean 0.2939; 0 of 2527 port registers over

That is 35% of the bar, so the margin asked for (three quarters) holds.

The slew that repair_design missed
----------------------------------

The ECO stage's ``repair_design`` was run again by hand on this run's routed
database with its SPEF, in the ECO's own order (``read_spef``,
``global_route -start_incremental``, ``remove_fillers``,
``repair_design -verbose``). It reported::

   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   [INFO RSZ-0034] Found 3 slew violations.
   [INFO RSZ-0038] Inserted 3 buffers in 3 nets.

So the resizer sees the extracted slews of the nets it starts from (the
three nets over 320 ps, up to 389 ps), but it judges each net that it
changes on wire load models, with no wire, and so takes one buffer as
enough for a net that is still long once routed. Estimating placement
parasitics before ``read_spef``, so that the resizer has wire estimates of
its own, stopped ``repair_design`` with ``EST-0104 inconsistent parasitics
state``. The cause lies in the tool, so the ECO keeps its own split of each
net with a load over 300 ps (three nets here) and says why in
``flow/eco.tcl``. The sign-off run found no pin over the slew limit (worst
285.6 ps at SS).

The setup miss
--------------

The flow's report of the same path on the same final database read +11.1
ps. The two reports agree cell by cell and wire by wire, and differ only in
the reference of the port budget: the flow measured from
``replay/queue_data[100]`` at 302.2 ps, sign-off from
``replay/word_store[445]`` at 313.5 ps. The SDC picks the register nearest
the mean clock arrival when it is read, and the ECO and final stages read
it before the SPEF, so their mean came from the unextracted tree. Read
again after the SPEF, the flow's report gave -0.2 ps, as sign-off did. The
stages now read the SPEF ahead of the SDC (commit f9ac39e), and run 009
rebuilds from that commit.

.. list-table::
   :header-rows: 1

   * - figure (sign-off, extracted)
     - run 007
     - run 008
   * - setup, func, SS (ps)
     - +11.4
     - -0.2
   * - hold, func, FF (ps)
     - +6.8
     - +5.7
   * - port-register skew, clk, SS (ps)
     - 46.6
     - 16.7
   * - bit-slice registers with a site
     - 3,053
     - 4,982
   * - pins over the slew limit
     - 0
     - 0
   * - placed cells
     - 60,787
     - 60,559
   * - router markers
     - 0
     - 0
   * - IR drop, VSS
     - 1.19%
     - 1.19%

``make check-final``, ``make report-classes``, ``make scan-shift-final``
and ``make xcheck`` passed in the same run. Its class report was read with
the SDC before the SPEF, so its port figures carry the same 11.3 ps offset
and are not quoted here.

Stage reuse by content
----------------------

Run 008's ``build/`` was copied under the working checkout, whose files
have other dates. After a one-line change in ``flow/eco.tcl`` (the setup
margin), ``make final`` started ``5_4_eco`` and nothing before it (it was stopped
once the change was superseded).

Not done: the working-tree run that preceded this one was stopped in
detailed routing to leave memory for this run's router, so only its
placement, clock-tree and global-route figures were read.
