Slice rebuild for the ECO revision's margins
============================================

The slice was built again from synthesis with a hold margin of 12 ps (it
was 5 ps), so that the ECO revision's 5 ps more of hold uncertainty finds
no miss, and with the stage that repairs hold in the shift mode. The
measurement of the ECO revision's load on the earlier base
(``eco_load.rst``) had found 77 endpoints under 10 ps at FF, worst
-3.65 ps. Both builds ran ``make rcu_slice-views`` on eight threads.

First build
-----------

The build of commit ``fa62daf`` routed with no violations, and its sign-off
run met setup (+30.2 ps) and hold (+7.3 ps). It failed on the clock pins at
TT only::

   FAIL  clocks       8 of 10 items passed
        fail slew/func/TT: 63.295 ps (at most 60), g_bank[0].u_bank/u_queue/read_pointer[0]_reg/CLK; 10 of 7263 pins over

All ten pins hang on ``clknet_leaf_36_clk_regs``, 21 registers on one
``BUFx12f``. A slew that the wire binds is about the same at TT as at SS,
so the flow's 100 ps clock limit at SS did not cover the 60 ps that
sign-off allows clock pins at TT.

Second build
------------

The build of commit ``f147312`` gives nets that reach clock pins a target of
52 ps on placed wires, strengthens their drivers, and gives half the loads
to a copy of the driver where ``BUFx24`` still misses. The tree stage
reported::

   clknet_leaf_36_clk_regs: 11 of its loads moved to clkbuf_leaf_36_clk_regs_split, 45.1 and 22.6 ps
   strengthened the drivers of 11 clock nets

It routed to no violations in seven iterations (10,210, 1,109, 678, 10, 2,
2, 0). The clock targets (``make check-clock``, slice part) pass with a
clock network of at most 69.2 ps at SS and clock pins of at most 44.4 ps
at TT.

``signoff run signoff/rcu_slice.toml --record -j 6`` ended in
``SIGNOFF FAIL rcu_slice: 27 passed; failed: electrical``::

   fail slew/func/SS: 2 pins over; worst _43844_/B 0.1562 ns (at most 0.15), _43843_/Y 0.1545 ns (at most 0.15)

One net is over the limit by 6.2 ps. The global-route repair aims 10%
under the limit, and this net's routed wire came out longer than its
global route. It stands in ``signoff/pending`` (``rcu_slice:electrical``).
The ECO stage repairs slew on the extracted wires, and a trial of it on
this route is recorded in ``eco_stage.rst``.

.. list-table::
   :header-rows: 1

   * - figure
     - build of ``7268682``
     - first build
     - second build
   * - setup WNS at SS (ps)
     - +17.2
     - +30.2
     - +14.7
   * - hold WNS (ps)
     - +1.3
     - +7.3
     - +6.9
   * - hold buffers at the tree stage
     - not read
     - 5,649
     - 5,634
   * - clock network at SS (ps)
     - 82.0
     - not read
     - 69.2
   * - clock pins at TT (ps)
     - under 60
     - 63.3
     - 44.4
   * - pins over 150 ps at SS
     - 0
     - 0
     - 2
   * - standard-cell area (um2)
     - 5,511.8
     - 5,710.1
     - 5,711.1
   * - utilization, macros included
     - 54%
     - 55%
     - 55%

The die and core are unchanged (21,188 um2 of die, within the goal of
21,200 um2). The hold buffers add 199 um2 of standard-cell area.

Not run on the second build: the flat timing and the IR sum with the top,
which need the routed top.

Build from an empty build folder
--------------------------------

The slice was built again from synthesis with ``make rcu_slice-views`` in
an empty build folder, on eight threads. Synthesis, floorplan and
placement ran the files of commit ``bb3ece4``; the tree stage and every
later stage ran those of commit ``3f27191`` and after, whose new hooks in
the tree and route stages are defined for the top only and do nothing at
the slice. This build has no stamp held with ``-o``: its tree stage, its
ECO stage (with the slew repair in both modes and the buffering of
constant nets that ``flow/lib/eco.tcl`` gained after ``3125272``) and its
views all ran from the committed files. The whole build took about
1 h 50 min. Its ECO stage changed 3 of 37,002 cells (2 added, 1 resized)::

   cells since the routed database: 2 added, 1 resized (0 of them moved), 0 removed, 0 existing cells moved, 3 of 37002 standard cells (0.01%) added, resized or moved
   after route, extracted func: setup 14.4 ps, hold 6.6 ps, 0 slew, 0 capacitance violations, clock nets at most 67.8 ps at clkbuf_4_14_0_g_bank[2].u_bank/u_buffer/g_entry[0].entry_clk/A

``signoff run signoff/rcu_slice.toml --record -j 4`` on this build ended in
``SIGNOFF PASS rcu_slice: 28 passed`` (about 19 minutes). From its
report:

.. list-table::
   :header-rows: 1

   * - item
     - build of ``3125272`` (stamps held)
     - this build
   * - setup, func SS
     - +13.7 ps
     - +14.4 ps
   * - hold, worst corner and mode
     - +7.2 ps (FF)
     - +7.6 ps (FF, a scan input)
   * - worst signal transition at SS
     - 130.2 ps
     - 138.6 ps (``_38327_/C``)
   * - clock pins at TT
     - 39.1 ps
     - 39.4 ps
   * - port registers' skew at SS
     - 23.9 ps
     - 23.7 ps
   * - IR drop, worse rail
     - 0.43%
     - 0.43% (VSS)
   * - standard-cell area
     - 5,711.2 um2
     - 5,712.5 um2
   * - power at SS
     - 32.9 mW
     - 32.9 mW

``make check-rcu_slice-floorplan`` passed on its placement (9 of 9) and
``make check-four-state`` passed on the new synthesis of both levels
(``FOUR-STATE PASS: 103 control outputs known in each of 400 cycles after
reset``).

The slice in a clean checkout of the head, under the new shift constraints
--------------------------------------------------------------------------

``make signoff`` was started in a fresh clone of commit ``9854012`` with
an empty build folder (eight threads). Before any of the top's stages
ran, the clone was fast-forwarded to ``47cc558``, whose only change is
the top's route stage (``flow/rcu_top/clock.tcl``); no slice input
changed. The make built the slice to its views, then the top through its
shift stage, and was stopped at the start of the top's route, so that
two routes of the top would not run at once on this machine's 47 GB; the
slice's ECO revision was then built there with ``make
rcu_slice_eco-views rcu_slice_eco-final``, and the make was started
again for the top's route. The sign-off command was run by hand in the
clone, without ``--record``:

* ``SIGNOFF PASS rcu_slice: 28 passed`` (setup +14.0 ps, hold +9.2 ps,
  cell area 5,731.6 um2, 30,518 timed endpoints).
* ``SIGNOFF FAIL rcu_slice_eco: 28 passed; failed: record``: every
  check passed but the comparison with ``runs/signoff.csv``, whose
  recorded ``eco_changed_cells_pct`` of 1.9376 is the revision on the
  earlier slice; this build reads 1.8569 (setup +23.9 ps, hold +3.9 ps
  with 10 ps of uncertainty). ``make signoff`` runs the command with
  ``--record`` from commit ``9854012``, which writes the new figures.

The top of that run had not been routed when this record was written.
