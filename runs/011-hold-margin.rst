011 Hold margin for flat timing at the chip level: SIGNOFF PASS
===============================================================

Run 010 signed off with +1.9 ps of hold at FF, on the scan link from
``replay/bank_re[2]`` to ``broadcast/trunk_atom[24]/SI``. A chip that places
sixteen copies and times them flat sees a block's inner hold paths a few
picoseconds worse than the block alone, so 1.9 ps is too thin to hand over.
The timing pass of the ECO repaired hold with a 5 ps margin and sign-off still
found 1.9 ps, because the pass judges hold on the extraction before its own
rerouting.

The fix is a 10 ps hold margin in the ECO's timing pass (``flow/eco.tcl``),
with nothing else changed. This run is that change in the working checkout
over a copy of run 010's build, so only the two ECO passes, the final stage,
the GDS and the views ran again, on 8 threads. The slew pass gave the same
result as in run 010 (its SPEF equals run 010's apart from the date line).
The timing pass then found 59 endpoints under the margin and inserted 52
delay cells::

   [INFO RSZ-0046] Found 59 endpoints with hold violations.
       final |       0 |      52 |            0 |    +0.0% |  10.002 |   0.000 | gather/cross_data[352]$_DFFE_PP_/D
   [INFO RSZ-0032] Inserted 52 hold buffers.
   eco: timing pass, 118 nets touched, 0 routing violations left

The whole sign-off run with ``--record`` passed and renewed
``runs/signoff.csv``. Lock and the new rebuilt check passed in the working
checkout, and the faults check caught all ten planted faults, among them the
new scaled table in the SS Liberty model::

   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  faults       10 of 10 items passed, 687 s
   SIGNOFF PASS cuprite_ple: 30 passed; not applicable: frozen, antenna, levels, record

The worst hold path at FF is now a fill data register into position bank 1
(+6.0 ps), which rests on the macro's typical-only view and is an estimate.
The worst path between flops is +10.0 ps. The project's own checks passed
on the same database: ``make check-final`` (4,982 bit-slice registers,
largest distance 0.000 um, SLVT 13.2%), ``make report-classes``, ``make
check-models`` (every figure within 2 ps, largest 1.07 ps), ``make
scan-shift-final`` (17 chains, 7,740 flops) and ``make xcheck``. ``make
integration-figures`` gave the clock insertion and ``scan_en`` figures of the
integration notes, and ``make bitslice-picture`` drew the columns below.

.. image:: 011-bitslice-columns.png

The LEF and the four Liberty models of this database are committed under
``views/``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 010
     - run 011
   * - setup at SS, func (ps)
     - +15.4
     - +14.7
   * - hold at FF (ps)
     - +1.9 (scan link)
     - +6.0 (fill register to bank 1, estimate)
   * - hold at FF between flops (ps)
     - +1.9
     - +10.0
   * - hold at SS (ps)
     - +19.4
     - +23.7
   * - hold cells
     - 753
     - 802
   * - placed cells
     - 60,557
     - 60,612
   * - cell area (um2)
     - 8,184.4
     - 8,190.0
   * - port-register skew at SS (ps)
     - 16.6
     - 16.6
   * - worst slew (ps)
     - 286
     - 286
   * - power at TT (mW, estimate)
     - 55.7
     - 55.7

Not run here: a clean checkout of this flow. That is the release run, which
starts from an empty ``build/``.
