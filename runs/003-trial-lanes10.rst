003 Trial placement at LANES 10
===============================

The top of the accepted lane range was taken through the same flow to check
the bit-slice columns at their tightest, where a lane strip has the fewest
rows. It used the RTL of commit e214c14 at LANES 10 by parameter, in the LANES 6
outline, on 8 threads (``make repair LANES=10 FLOW_DIR=build/trial10``).

::

   synthesis         75,882 cells, 14,900 um2 with macros
   scan netlist      cells 10035.1 um2, macros 5617.9 um2, utilization 64.1%
   global placement  worst slack max -63.9, tns max -26219.9
   repair_design     worst slack max -68.0, tns max -28810.1
   repair_timing     worst slack max 2.2, tns max 0.0; worst slack min -7.9
   placed: 73904 cells (taps and fill left out), 14.3% SLVT, cells 9974.0 um2, macros 5617.9 um2, utilization 63.9%
   bitslice: 4020 registers, 0 missing, 0 beyond 2.0 um, largest distance 0.000 um

Every register of the lanes, the compactor and the gather pipelines found a
site in its strip at LANES 10, and none moved after repair, so the column
rule holds across the range. The worst path is the replay's list unpack, as
in runs 001 and 002, and it is worse here only because the outline was sized
for LANES 6 and the core is at 64%.

The same RTL at LANES 10 passes the testbench's r2_pointer_l10 case, list
word by list word (``make trial-bench LANES=10 CASE=r2_pointer_l10``).

Not checked: anything after placement repair. This is a trial, and the block
stays at LANES 6.
