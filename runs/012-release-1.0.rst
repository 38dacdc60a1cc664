012 Release 1.0: a clean make signoff with --release
=====================================================

This run is one ``make signoff SIGNOFF_ARGS=--release`` from a fresh clone of
commit d8bb6e1 with an empty ``build/``, on 8 threads. The clone stood beside
the working checkout, so the lock check was judged too. Every stage ran, from
synthesis to the GDS and the views, then the whole sign-off run with the
release bars, then the project's own checks::

   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  faults       10 of 10 items passed, 675 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS cuprite_ple: 31 passed; not applicable: frozen, antenna, levels

The release run compared its figures with ``runs/signoff.csv`` from run 011
and found them all equal, and the rebuilt views equal byte for byte to those
committed in ``views/``. The layout is the one of run 011: the final SPEF
of this run equals run 011's once the checkout's path is taken out of the
net names that synthesis derives from RTL functions (such as
``compactor/encode$func$/work/rel10/rtl/ple_compactor.v:229$13368``).

The own checks then passed on the same database::

   pass: bit-slice: 4982 registers, 0 missing, 0 beyond 2.0 um, largest distance 0.000 um, 0 of the 4982 lane, compactor and gather registers without a site, 0 unknown lines, report exit 0
   pass: SLVT 13.2% of 60612 standard cells, taps, fillers and decaps left out (28% at most)
   check-models: PASS, every figure within 2.0 ps at both corners (largest 1.07 ps)
   scan-shift: PASS (17 chains, 7740 flops, build 69 s, run 0 s)
   XCHECK PASS

Bit-slice report
----------------

The report of the final database (``bitslice_6_final.rpt``) begins::

   # bit-slice registers: 4982 placed, 0 missing, 0 beyond 2.0 um, largest distance 0.000 um (), 0 pipeline registers without a site
   # filter.lane_unit       1416 registers,   1416 with a site,    0 without
   # compactor               597 registers,    597 with a site,    0 without
   # gather                 2969 registers,   2969 with a site,    0 without
   # register                                   group          site_x    site_y         x         y      um
   filter\[0\].lane_unit/shadow_atom\[0\]$_DFF_P_    lane0/shadow   60.210   113.670    60.210   113.670   0.000
   compactor/word_number\[0\]$_SDFFE_PP0P_         compactor/control  138.672  93.690  138.672   93.690   0.000
   gather/pair_data\[0\]$_DFFE_PP_                 pair0/out     182.466   100.710   182.466   100.710   0.000

The largest distance is 0.000 um, because the registers are fixed at their
sites through placement and every ECO legalizes only new and resized cells.
The columns are drawn in ``011-bitslice-columns.png`` (same database).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 012
   * - setup at SS, func (ps)
     - +14.7 (list buffer 0 to the replay queue, estimate)
   * - hold at SS / FF (ps)
     - +23.7 / +6.0 (fill register into position bank 1, estimate)
   * - shift setup at SS (ps)
     - +244.7
   * - port-register skew at SS (ps)
     - 16.6 (bar 47.05)
   * - synthesized / placed cells
     - 59,890 / 60,612
   * - cell area (um2)
     - 8,190.0
   * - SLVT share
     - 13.2%
   * - worst slew (ps)
     - 286 (limit 320)
   * - static IR drop, VSS / VDD (estimate)
     - 1.19% / 1.15%
   * - power at TT on the workload (mW, estimate)
     - 55.7
   * - DRC, routing
     - 258 deck rules pass, 0 router markers, 0 opens and shorts

Not run: ``make integration-figures`` and ``make bitslice-picture`` are not
part of ``make signoff``; their figures and picture come from run 011's
database, which this run reproduced.
