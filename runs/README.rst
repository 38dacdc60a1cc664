Runs
====

One row for each run that decided something. Slack is at the slow corner in
mode ``func`` with the 5% derates (10% on the SRAM macros), the 28 ps setup
uncertainty and scan flops in. Up to run 003 the clocks are ideal and hold is
the worst fast-corner hold slack before any hold repair. From run 004 the
clocks are propagated and hold is after repair, and from run 005 both come
from the sign-off command on extracted parasitics. Area is standard cells
without taps and fill, in um2. DRC counts the router's markers in the
sign-off command's check of the routed database.

.. list-table::
   :header-rows: 1

   * - run
     - RTL commit
     - LANES
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - cell area
     - placed cells
   * - 001 trial
     - 2174d10, LANES 8 by parameter
     - 8
     - placement and repair
     - +1.3 (-41.9 at global placement)
     - 0 (-10.2)
     - -7.8
     - not routed
     - not routed
     - 8,851
     - 66,040
   * - 002 main
     - 3bdf67a
     - 6
     - placement and repair
     - +3.6 (-40.5 at global placement)
     - 0 (-7.37)
     - -7.8
     - not routed
     - not routed
     - 7,874
     - 57,914

   * - 003 trial
     - e214c14, LANES 10 by parameter
     - 10
     - placement and repair
     - +2.2 (-63.9 at global placement)
     - 0 (-26.2)
     - -7.9
     - not routed
     - not routed
     - 9,974
     - 73,904

   * - 004 trial
     - 3bdf67a
     - 6
     - clock tree; global route failed
     - -11.2
     - -0.16
     - +17.3
     - 95 (GRT-0116)
     - not routed
     - 8,766
     - 68,830

   * - 005 main
     - e214c14
     - 6
     - GDS, whole sign-off run (FAIL)
     - -11.9
     - -0.11
     - +3.0
     - 0
     - 2
     - 8,163
     - 60,118

   * - 006 main
     - e214c14
     - 6
     - GDS after the ECO stage, whole sign-off run (OPEN, slew)
     - +11.4
     - 0
     - +5.3
     - 0
     - 0
     - 8,216
     - 60,784

   * - 007 ECO
     - e214c14
     - 6
     - GDS after the ECO with slew splits, whole sign-off run (SIGNOFF PASS)
     - +11.4
     - 0
     - +6.8
     - 0
     - 0
     - 8,216
     - 60,787

   * - 008 main
     - e214c14
     - 6
     - GDS from a clean checkout, whole sign-off run (FAIL, setup)
     - -0.2
     - -0.0002
     - +5.7
     - 0
     - 0
     - 8,184
     - 60,559

   * - 009 ECO
     - e214c14
     - 6
     - ECO and final stages of run 008 again, slack, clocks and slew only (FAIL, setup)
     - -2.3
     - -0.011
     - not read
     - 0
     - not read
     - not read
     - not read

   * - 010 main
     - e214c14
     - 6
     - GDS from a clean checkout with a two-pass ECO, whole sign-off run (SIGNOFF PASS)
     - +15.4
     - 0
     - +1.9
     - 0
     - 0
     - 8,184
     - 60,557

   * - 011 ECO
     - e214c14
     - 6
     - ECO with a 10 ps hold margin on run 010's routed database, GDS, views, whole sign-off run (SIGNOFF PASS)
     - +14.7
     - 0
     - +6.0
     - 0
     - 0
     - 8,190
     - 60,612

   * - 012 release
     - e214c14
     - 6
     - Release 1.0: GDS from a clean checkout of d8bb6e1, whole sign-off run with --release (SIGNOFF PASS)
     - +14.7
     - 0
     - +6.0
     - 0
     - 0
     - 8,190
     - 60,612

   * - 013 ECO
     - e214c14 and ``eco/replay_cycles/rtl.patch``
     - 6
     - Release 1.1 ECO on the release 1.0 database, working checkout: patch stage routed in three of seven trials (DRT-1231 in the others); both repair passes and the final database on trial 7; frozen, equivalence and the ECO goals passed; no GDS, views or whole sign-off run (flow's own timing)
     - +10.3
     - 0
     - +5.8
     - 0
     - 0 (router)
     - 8,225
     - 60,968

   * - 014 ECO
     - e214c14 and ``eco/replay_cycles/rtl.patch``
     - 6
     - Release 1.1 from the committed ECO scripts over the release 1.0 build, working checkout: GDS and views, then ``make signoff --record`` with SIGNOFF PASS for both configurations; the ECO's four-state check failed on release 1.0's expected ID, and after its fix a second ``make signoff`` ended signed off (not a release run)
     - +10.3
     - 0
     - +5.8
     - 0
     - 0
     - 8,225
     - 60,968

   * - 015 release
     - e214c14 and ``eco/replay_cycles/rtl.patch``
     - 6
     - Release 1.1: both releases from a clean checkout of f8ec717, release 1.0 to GDS and the ECO on its final database, both sign-off runs with --release (SIGNOFF PASS, 31 and 32 checks) and every own check; figures equal to runs 012 and 014
     - +10.3
     - 0
     - +5.8
     - 0
     - 0
     - 8,225
     - 60,968

   * - 016 release 1.2
     - e214c14 and ``eco/replay_cycles/rtl.patch``
     - 6
     - Release 1.2: release 1.1's database with the reset pins timed through their synchronizers (``eco/reset_paths/func.sdc``) and models with those arcs; every stage from an empty ``build/``, sign-off run with --record (28 passed, ``sdc`` open, ``frozen`` and ``goals`` refused for a start equal to the final layout) and every own check
     - +10.3
     - 0
     - +5.8
     - 0
     - 0
     - 8,225
     - 60,968

Records: ``001-trial-lanes8.rst``, ``002-lanes6-placement.rst``,
``003-trial-lanes10.rst``, ``004-trial-cts-grt.rst``, ``005-route.rst``,
``006-eco.rst``, ``007-eco-slew.rst``, ``008-clean-skid-columns.rst``,
``010-clean-two-pass-eco.rst`` (run 009 is described there),
``011-hold-margin.rst``, ``012-release-1.0.rst``, ``013-eco-replay-cycles.rst``,
``014-eco-sign-off.rst``, ``015-release-1.1.rst``, ``016-reset-paths.rst``.
