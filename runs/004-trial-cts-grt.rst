004 First clock tree and global route trial
===========================================

This trial took the stitched placement of run 002 (RTL of commit 3bdf67a,
LANES 6) through a first clock-tree stage and global routing, on 6 threads,
to find what stands between placement and a routed block. It ran the stage
scripts committed with this record (``make cts global-route``), except that
the clock-tree session cut the setup paths of the scan ports, whose func
budget was then 3,000 ps on the 941 ps clock. That budget has since been
fixed in the func constraints and the cut removed from the script.

The clk tree uses M5 wire estimates, BUFx8 and BUFx12 LVT buffers and a
BUFx24 root. The six SRAM clock pins leave the tree builder and each gets a
BUFx8 beside its pin, fed from the net above the nearest leaf. ``scan_en``
gets a three-level buffer tree (193 leaves), because func holds it by case
analysis and repair skips it.

::

   after the clock trees   worst slack max -23.2, tns max -3490.0, worst slack min -63.8
   after repair            worst slack max -11.2, tns max -162.6, worst slack min 17.3
   placed: 68830 cells (taps and fill left out), 12.4% SLVT, 579 clock tree and 8959 hold cells, cells 8765.5 um2, utilization 58.9%
   [ERROR GRT-0116] Global routing finished with congestion.
   Total overflow 95 (M2 13, M4 29, M5 1, M6 52), average usage 26.6%

Clock latency on clk is 300 to 375 ps at the slow corner with about 30 ps
mean sink slew. The pair port registers sit 35.9 ps off their mean, inside
5% of the period but over 30 ps. The list buffers' clock arrives 60 ps after
the replay registers that capture their data, which is most of the
remaining -11.2 ps on the list unpack path.

Every overflowing gcell lies in the west strip beside bank 0 (x 4 to 8.5 um,
y 80 to 106 um), where only M5 to M7 cross the macro. Hold repair put 822
buffers into that 7 by 43 um strip, mostly on the fill and register-port
inputs, whose minimum input delay is 0, and on the scan links from QN to SI.

Next run, with the causes above: allow the HB delay cells for hold repair
(the ``*xp*`` entry of the don't-use list bars them today), keep hold
buffers out of the strip beside bank 0 with a soft blockage, feed the SRAM
clock buffers one level higher in the tree, and clone the gather's clock gate
near its 2,863 sinks.

Not checked: detailed routing and everything after it, clock slew at the
typical corner (the 60 ps limit), and shift-mode timing of the registers
behind clock gates, which OpenSTA leaves untimed with the test enable held
at 1.
