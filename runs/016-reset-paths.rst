016 Release 1.2: the reset pins timed through their synchronizers
==================================================================

Cause
-----

``fill_ready``, every ``pairK_valid`` and ``reg_ack`` are forced low by their
domain's reset, which ``ple_reset_sync`` asserts through the asynchronous
set of its flops as soon as the pin falls. OpenSTA follows a flop's set and
clear arcs only when ``sta_preset_clear_arcs_enabled`` is set, and neither
the constraints nor any script of releases 1.0 and 1.1 set it. Their bound of
one clk period on each reset pin therefore ended at the synchronizer's set
pin, and no check timed the path on to the outputs. ``write_timing_model``
searches the same graph, so the models gave each reset pin only the setup of
its release, and the model check left the reset pins out.

On release 1.1's final database of this build, with release 1.1's
constraints, ``make eco-report-classes`` found no path from a reset pin to
those outputs in either mode or corner::

   classes: reset pins to the outputs                          -  no timed path in this mode

Fix
---

Release 1.2 leaves the layout of release 1.1 as it is (picture
``014-eco-final-layout.png``) and changes the constraints, the views and the
model check.

* ``eco/reset_paths/func.sdc`` reads ``constraints/func.sdc`` and sets the
  variable. The fall of ``rst_n`` to ``fill_ready`` and every
  ``pairK_valid``, and the fall of ``cfg_rst_n`` to ``reg_ack``, get a path
  delay of one period of their clock, which the timer shortens by the
  output's budget and the setup uncertainty. That leaves the block 398, 538
  and 2,472 ps, the plan's figures for what the port budgets leave inside.
  The rising arc from the kit flop's set pin needs its clear pin low, which
  the synchronizers tie high, so it is declared false.
* ``flow/views.tcl`` writes the arcs from the reset pins, which
  ``write_timing_model`` now finds, and lowers them in the early models by
  the spread between the latest and the earliest path, as it does for the
  clock to output.
* ``scripts/check_models.tcl`` sets the variable in its flat session,
  whatever the constraints say, and compares the setup of each falling reset
  pin and its late and early arcs to every output that it reaches.

The bound to ``reg_ack`` is 5 ns, and the specification's ``max_delay_ns``
allows 0.941 ns. A path delay that ends at ``reg_ack`` loses the port's
2.5 ns budget, so any bound within the limit fails by at least 1.6 ns. The
``sdc`` item of the release's configuration is open in ``signoff/pending``.

Mode ``shift`` was tried with the variable and ``set_case_analysis 1`` on both
reset pins, because the tester holds them high while the chains shift. The
early sign-off run rejected it::

   fail paths: 4 of 23 exceptions match no path in any mode: set_max_delay at constraints/shift.sdc:71, set_false_path at constraints/shift.sdc:73, set_max_delay at constraints/shift.sdc:75, set_false_path at constraints/shift.sdc:77

Without the case analysis, a path delay within 0.941 ns can't leave the 3 ns
output budget of mode ``shift``. Release 1.2 keeps ``constraints/shift.sdc``
for that mode, and the README lists it as open.

Before and after
----------------

The model check, on the final databases of this build:

.. list-table::
   :header-rows: 1

   * - models
     - result
   * - release 1.0 (equal to ``views/``)
     - FAIL, 18 findings: every arc from a reset pin and the setup of each falling pin missing from the models, and the early clock to output of ``fill_ready`` at SS 4.3 ps late (505.3 ps flat, 509.6 ps in the model), because the set arc now also sets the slew at the synchronizer's output
   * - release 1.1 (equal to ``views/release-1.1/``)
     - FAIL, 17 findings, the same kind
   * - release 1.2
     - PASS, every figure within 2 ps at both corners; the arcs from the reset pins within 0.73 ps

Lines of the check on release 1.1's models::

   slow: fill_ready from rst_n is timed flat and has no arc in the model
   slow: reg_ack from cfg_rst_n is timed flat and has no arc in the model
   check-models: FAIL, 17 findings beyond 2.0 ps or missing

and on release 1.2's::

   fill   rst_n     to output, late         slow       1     331.0     330.6     -0.36  fill_ready
   pair0  rst_n     to output, late         slow       1     483.5     482.7     -0.73  pair0_valid
   reg    cfg_rst_n to output, late         slow       1     189.1     188.7     -0.44  reg_ack
   reset  clk       setup                   slow       1     594.4     594.4      0.00  rst_n
   check-models: PASS, every figure within 2.0 ps at both corners

``make reset-paths-report-classes``, worst setup path at SS in mode ``func``::

   classes: reset pins to the outputs                       27.6  rst_n -> fill_ready

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - reset pins to the outputs, least setup slack at SS
     - not timed
     - +27.6 ps (``fill_ready``)
   * - arcs from a reset pin in each model
     - none
     - 6 (5 from ``rst_n``, 1 from ``cfg_rst_n``)
   * - setup and hold at SS and FF, ``func``
     - +10.3 ps, +5.8 ps
     - +10.3 ps, +5.8 ps
   * - exceptions, excepted endpoints
     - 18, 1,076
     - 22, 3,578
   * - database, netlist, SPEF and GDS against release 1.1
     -
     - equal byte for byte

Sign-off
--------

``signoff run signoff/cuprite_ple_reset_paths.toml --record`` over this
build ended::

   ERROR frozen       0 of 1 items passed, 9 s
           error run: frozen.start is the final layout itself
   OPEN  sdc          22 of 23 items passed, 578 s
           fail limits/func: set_max_delay: 5 (at most 0.941)
   ERROR goals        5 of 9 items passed, 0 s
           error cells_added: this run measured no figure cells_added; ...
   PASS  faults       2 of 2 items passed, 595 s
   SIGNOFF FAIL cuprite_ple_reset_paths (not signed off): 28 passed; failed: frozen, goals; open: sdc; not applicable: antenna, levels, record

Every other check passed, among them timing in both modes at both corners,
the rebuilt views against ``views/release-1.2/``, gate-level simulation,
equivalence, DRC and LVS, and the new fault ``model_reset_arc_dropped``,
which takes the arc from ``rst_n`` to ``fill_ready`` out of the slow model
and is caught by ``make reset-paths-check-models``. Mutants reached 29 of
30: mutant 2 was set aside by the command's rule and mutant 20 survived, as
in the README's open items.

The command refuses a ``[frozen]`` start that is the final layout itself,
and release 1.2's final database is a copy of release 1.1's. The ``frozen``
item and the four goals that rest on its figures now stand in
``signoff/pending`` with reasons that begin with ``tool:``, and ``make
reset-paths-check-final`` compares the database, netlist, SPEF and GDS with
release 1.1's byte for byte in their place. That comparison was seen to fail
with release 1.0's database in place of the copy::

   FAIL: 6_final.odb differs from release 1.1's

``--record`` wrote the release's 20 figures to ``runs/signoff.csv``.

The own checks on release 1.2's final database passed: ``check-final``
(SLVT 13.2% of 60,968 cells, every bit-slice register on its site),
``report-classes``, ``check-models``, the scan shift through 17 chains of
7,761 flops and the four-state simulation of the patched RTL.

This build
----------

The build started from an empty ``build/`` in the working checkout of
a76d5ad while release 1.2's files were written. No input of a layout stage
of releases 1.0 and 1.1 changed, ``flow/views.tcl`` took its final content
before the first views stage ran, and the LEF and Liberty models of both
releases came out equal to the committed ones byte for byte. Release 1.0's
stages took 1 h 36 min to the views on 8 threads, and release 1.1's 1 h
17 min, most of it beside a second build.

After release 1.1's views, a check was started with ``NUM_CORES=4`` on the
command line, which is part of every stage stamp. It rebuilt release 1.0's
stages from the floorplan to the fill before it was stopped, so the
intermediate databases of release 1.0 in this build are no longer those of
its final database. The final databases of releases 1.0 and 1.1 were not
touched, and every later step ran with ``-o`` on them. ``make signoff`` over
this build would start again from the floorplan.

Clean checkout
--------------

``make signoff`` ran from a fresh clone of 994eb33 with an empty ``build/``
from 05:10 to 08:38. During release 1.1's stages the clone was moved to
2e868d3, which adds the committed models of release 1.2, the record and
documents and the byte comparison in ``make reset-paths-check-final``, and
changes no input of a stage that had run. It ended::

   SIGNOFF OPEN cuprite_ple_reset_paths (not signed off): 29 passed; open: frozen, sdc, goals; not applicable: antenna, levels
   pass check_final
   pass report_classes
   pass check_models
   pass scan_shift_final
   pass xcheck

with ``record`` 22 of 22 against the figures above, so the script reported
"not signed off" for the open items only.
