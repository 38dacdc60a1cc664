002 Placement at LANES 6
========================

This run set the outline and is the block's current placement. It used the
RTL of commit 3bdf67a (neighbor reuse in the replay) at LANES 6 and the flow
as committed with this record, on 8 threads.

Synthesis gave 59,896 cells, 12,900 um2 with macros. The scan netlist holds
7,971 um2 of standard cells. The outline is 184.842 by 132.03 um (489 rows,
1.40:1), sized for 8,060 um2, which puts the scan netlist at 55.7%.

::

   scan netlist      cells 7970.8 um2, macros 5617.9 um2, utilization 55.7%
   global placement  worst slack max -40.5, tns max -7373.1
   repair_design     worst slack max -45.7, tns max -9560.6
   repair_timing     worst slack max 3.6, tns max 0.0; worst slack min -7.8
   placed: 57914 cells (taps and fill left out), 13.6% SLVT, cells 7873.7 um2, macros 5617.9 um2, utilization 55.3%
   bitslice: 3053 registers, 0 missing, 0 beyond 2.0 um, largest distance 0.000 um

Global placement is within the 5% bar (-47 ps), and repair closes setup at
the slow corner with ideal clocks. The worst path is the same as in run 001::

   list_buffer0 rd_out -> replay unpack -> replay/word_store, slack +3.6 ps after repair

Before and after, against run 001:

============================  ==========  ==========
figure                        LANES 8     LANES 6
============================  ==========  ==========
synthesized cells             69,178      59,896
placed cells                  65,779      57,914
WNS at global placement       -31.7 ps    -40.5 ps
WNS after repair              +2.8 ps     +3.6 ps
SLVT share                    14.8%       13.6%
============================  ==========  ==========

Not checked in this run: clock trees, hold repair, routing, scan stitching and
everything that follows. The fast-corner hold of -7.8 ps is with ideal clocks
before any hold repair. The SRAM timing rests on the kit's typical-only view
with a 10% derate, so every slack through a macro is an estimate. The bank
columns are left mostly empty by the placer, and the reuse registers of the
gather are not yet placed by the bit-slice script.

.. image:: 002-lanes6-placement.png
