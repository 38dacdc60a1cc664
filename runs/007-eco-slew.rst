007 A slew repair in the ECO stage
==================================

This run repeated only the ECO stage of run 006 and the stages after it, on
the same routed database (``5_3_route.odb``), in the working build on 8
threads. The ECO stage now also splits each net with a load over 300 ps of
slew at either corner on the extracted wires: a BUFx6f placed among the
farther half of the loads takes them over. In run 006, ``repair_design``
had left one gather net of 72 loads at 342 ps against the 320 ps limit.

::

   eco: gather/net4901, 71 loads, the farther 36 moved behind gather_net4901_split
   eco: gather/net4446, 79 loads, the farther 40 moved behind gather_net4446_split
   eco: replay/net3732, 117 loads, the farther 59 moved behind replay_net3732_split
   eco: 3 nets split for slew
   [INFO DRT-0267] cpu time = 01:41:27, elapsed time = 00:14:14, memory = 22603.27 (MB), peak = 24907.05 (MB)
   eco: 18 nets touched, 0 routing violations left

The whole sign-off run (``signoff run signoff/cuprite_ple.toml --record``,
which renewed ``runs/signoff.csv``) then passed every check. Its only
failure was the pending row for ``electrical``, which no longer had a miss
to cover. With the row taken out of ``signoff/pending``, a second whole run
ended::

   SIGNOFF PASS cuprite_ple: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

::

   electrical slew/func/SS pass 0 pins over; worst gather/_20404_/A1 0.2904 ns (at most 0.32)
   slack setup/func/SS pass 0.011449 ns (at least 0), list_buffer0/macro/rd_out[47] to replay/queue_data[271]$_DFF_P_/D
   slack hold/func/FF pass 0.00683 ns (at least 0), gather/fetch_lane[3]$_DFF_P_/QN to gather/skid_data[786]$_DFFE_PP_/SI
   clocks port_skew/func/SS/clk pass 0.046575 ns (at most 0.04705), gather/skid_data[1480]$_DFFE_PP_/CLK at 0.2606, mean 0.3072
   ir drop/VSS pass 1.1901 % (at most 2), 8.33 mV at position[1].bank_sram/macro (15.434, 45.648)

.. list-table::
   :header-rows: 1

   * - figure (signoff, extracted)
     - run 006
     - run 007
   * - pins over the slew limit, SS / FF
     - 22 / 26
     - 0 / 0 (worst 290 ps)
   * - setup, func, SS (ps)
     - +11.4
     - +11.4
   * - hold, func, FF (ps)
     - +5.3
     - +6.8
   * - placed cells
     - 60,784
     - 60,787
   * - router markers
     - 0
     - 0

``make check-final`` (9 checks) and ``make scan-shift-final`` (17 chains,
7,740 flops) passed on this final database.

Not done: run 007 was built in the working tree from the scripts of its
commit, with every stage before the ECO taken from run 006, not from a
clean checkout. Port-register skew stays 0.5 ps inside its bar, and hold at
FF is +6.8 ps.
