001 Trial synthesis and placement at LANES 8
============================================

The first full-size run took the RTL of commit 2174d10 at LANES 8 through ORFS synthesis and the
project's own stages to global placement and repair, on 8 threads. Its job was
to count cells and find the long paths while they are cheap to fix.

Synthesis (``-noabc``, no adder map, LVT then SLVT) gave 69,178 cells and
8,213 flops, 13,897 um2 with macros. The replay and gather units alone held
37,000 of those cells: their credit buffers, pair queues and skid buffers take
about 5,000 flops. Each filter lane took about 2,730 cells.

::

   global placement  WNS -41.9 ps, TNS -10.2 ns, 651 failing endpoints, all in replay
   repair_design     WNS -43.5 ps, TNS -11.4 ns
   repair_timing     WNS +1.3 ps, TNS 0; fast-corner hold -7.8 ps before hold repair
   66,040 placed cells (taps out), SLVT 15.9%, 8,851 um2 cells + 5,618 um2 macros = 54.9%

A rerun on an uncommitted revision of the replay read -31.7 ps at global
placement and +2.8 ps after repair, with 65,779 placed cells.

Every failing path ran from ``list_buffer0`` read data (240 ps with the 10%
derate on the typical-only view) through the list unpack into
``replay/queue_data``. Every other unit had more than 50 ps of slack.

Two faults were found and fixed in the flow. The legalizer moved 38 crossbar
registers by up to 2.86 um, past the 2 um bit-slice limit, so the sliced
registers now stay fixed through repair in columns sized for the largest scan
flop. Buffers kept by timing-driven placement had no supply connection until
``global_connect`` was added after placement and repair. The floorplan check
caught the second one.

Decision. At 66,000 placed cells LANES 8 is far above the planned 50,000.
LANES 6 takes out two lanes, about 5,500 synthesized cells, and comes nearest,
so the block is built at LANES 6 (run 002). Build throughput follows the lane
count, as the specification allows.

.. image:: 001-lanes8-placement.png
