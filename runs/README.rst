Runs
====

Each row is one run of the flow or of the sign-off command that decided
something. Slack is in ps at SS for setup and at the corner named for
hold. Overflow and DRC count are for routed runs only. Area is the
standard-cell area of the level without macros, from the run's report.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - slice synthesis at ``MERGE_DEPTH`` 3, 4 and 5
     - ``72e426e``
     - synthesis
     - not timed
     - not timed
     - not timed
     - n/a
     - n/a
     - 3,883 / 4,179 / 4,561
     - slice_depth.rst
   * - slice trial placement
     - ``72e426e``
     - placement
     - -0.6
     - -0.6
     - +19.4 (SS, ideal clocks)
     - n/a
     - n/a
     - 5,093
     - slice_place.rst
   * - top trial placement, slice as a placed abstract
     - ``72e426e``
     - placement
     - +0.3
     - 0.0
     - +23.6 (SS, ideal clocks)
     - n/a
     - n/a
     - 7,267
     - top_place.rst
   * - slice clock tree, route and final stage, with sign-off
     - ``de399d0``
     - GDS, ``SIGNOFF PASS``
     - +17.2
     - 0.0
     - +1.3 (FF)
     - 0
     - 0
     - 5,511.8
     - slice_route.rst
   * - top clock tree, first run
     - ``d0c38a0``
     - clock tree
     - +4.8
     - not read
     - -606 (both corners)
     - n/a
     - n/a
     - not read
     - top_clock.rst
   * - top clock tree, trial on the slice's clock tree views
     - uncommitted, between ``d0c38a0`` and ``de399d0``
     - clock tree
     - +16.8
     - 0.0
     - -193.8 (FF, both corners)
     - n/a
     - n/a
     - not read
     - top_clock.rst
   * - top clock tree
     - ``de399d0``
     - clock tree
     - +18.5
     - 0.0
     - +1.7 (both corners)
     - n/a
     - n/a
     - 7,860.3
     - top_clock.rst
   * - top route, 25% of the tracks held back
     - ``de399d0``
     - global route, stopped (GRT-0232)
     - not read
     - not read
     - not read
     - 6 tracks at the line RAM
     - n/a
     - not read
     - top_route.rst
   * - top route, 15% of the tracks held back, final stage and sign-off
     - ``576d106``
     - GDS with violations, ``SIGNOFF FAIL``
     - +7.7
     - 0.0
     - -19.5 (shift, SS)
     - 0
     - 35
     - 7,804.6
     - top_route.rst
   * - both levels again from an empty build folder: slice views on
       extracted wires, top straps ended short of the slices; top final
       stage from the route, sign-off of both levels
     - ``aef37b7`` flow, ``7268682`` Makefile
     - GDS; slice ``SIGNOFF PASS``; top ``SIGNOFF FAIL``, open slack and
       electrical
     - +5.2
     - 0.0
     - -42.3 (shift, SS); -9.5 (func, FF)
     - 0
     - 0
     - 7,876.7
     - top_route.rst
   * - top ECO, func, on that route
     - ``c1af4d3``
     - stopped in the first detailed-route iteration (1,826,745
       violations at 80%)
     - +4.2 before
     - not read
     - -9.5 before (both corners)
     - 0
     - not reached
     - not read
     - top_route.rst
   * - ECO stage on the routed slice, 20 ps hold margin as a stress run,
       every signal net routed again
     - uncommitted, between ``1fcbd31`` and the next commit
     - ECO route with no violations
     - not read
     - not read
     - not read
     - 0
     - 0
     - not read
     - top_route.rst
   * - ECO load: both routed bases timed at the ECO revision's limits
       (10 ps hold uncertainty, 110 ps transition), repaired in the
       session and not saved
     - ``7268682`` bases, ``9819acf`` script
     - timing on extracted wires
     - +5.2 (top), +25.7 (slice) after repair
     - not read
     - -14.5 (top, func, FF); -3.7 (slice, func, FF)
     - n/a
     - n/a
     - 652 of 52,213 top cells and 178 of 34,283 slice cells changed
     - eco_load.rst
   * - four-state power-on, three attempts on the divider's reset
     - ``ba57282`` with each attempt; taken in ``7232b9e``
     - synthesis, four-state simulation and bench
     - not timed
     - not timed
     - not timed
     - n/a
     - n/a
     - n/a
     - four_state.rst
   * - top clock tree trials on the placed top: buffer distance, wire
       split, drivers strengthened before and after balancing
     - ``7268682`` with uncommitted trials; taken in ``fa62daf``
     - legalized clock tree, not repaired
     - not read
     - not read
     - not read
     - n/a
     - n/a
     - not read
     - top_clock.rst
   * - top clock tree stage, hold margin 20 ps, then 10 ps
     - ``fa62daf``, then uncommitted
     - stopped at the buffer limit after 10,457 hold buffers; with 10 ps
       6,054 hold buffers
     - -2.3 (10 ps)
     - -2.3 (10 ps)
     - +8.4 (10 ps, placed)
     - n/a
     - n/a
     - not read
     - top_clock.rst
   * - slice rebuild, hold margin 12 ps and shift hold stage, sign-off
     - ``fa62daf``
     - GDS, ``SIGNOFF FAIL`` (clock pins at TT, 63.3 ps)
     - +30.2
     - 0.0
     - +7.3
     - 0
     - 0
     - 5,710.1
     - slice_rebuild.rst
   * - slice rebuild with the clock-pin slew target, sign-off
     - ``f147312``
     - GDS, ``SIGNOFF FAIL`` (2 pins over 150 ps, 156.2 ps)
     - +14.7
     - 0.0
     - +6.9
     - 0
     - 0
     - 5,711.1
     - slice_rebuild.rst
   * - ECO stage in three one-mode sessions on the routed slice of
       ``7268682``, 10 ps hold margin: changed nets routed, then every
       signal net routed
     - uncommitted, taken in ``edacfc4``
     - changed nets stopped at 420,227 violations; every net routed with
       no violations
     - +17.5
     - 0.0
     - +7.6 (func), +9.3 (shift, FF)
     - 0
     - 0
     - not read
     - eco_stage.rst
   * - top clock tree stage with the clock-pin target
     - ``f147312``
     - stopped in the last slew pass after hold repair (a split net's
       name was taken)
     - not read
     - not read
     - not read
     - n/a
     - n/a
     - not read
     - top_clock.rst
   * - ECO stage on the slice's route of ``f147312``, three sessions
     - ``edacfc4``, scratch folder
     - ECO route with no violations
     - +13.7
     - 0.0
     - +6.6 (func)
     - 0
     - 0
     - 2 of 36,985 cells changed
     - eco_stage.rst
   * - top from synthesis on the slice of ``f147312``: repaired tree,
       10 ps hold margin, shift hold stage, 60 um wires
     - ``b2c6e94``
     - detailed route, stopped at iteration 30 with 2 violations
     - +6.4 (global route)
     - 0.0
     - +8.9 (global route)
     - 0
     - 2
     - not read
     - top_route.rst
   * - slice ECO stage in the flow on the route of ``f147312``, final
       stage, views and sign-off
     - ``3125272``
     - GDS, ``SIGNOFF PASS``
     - +13.7
     - 0.0
     - +7.2 (FF)
     - 0
     - 0
     - 5,711.2
     - eco_stage.rst
   * - top from synthesis, south pins at four tracks and placement
       density 0.45, on the slice of ``f147312``; sign-off of the route
       (not recorded)
     - ``3125272``
     - GDS, sign-off with setup, hold, transition and clock misses
     - -34.7 (sign-off)
     - not read
     - -14.2 (func, FF)
     - 0
     - 0
     - not read
     - top_route.rst
   * - top ECO stage (clock drivers, port budgets tightened by 26 ps),
       final stage, views and sign-off
     - ``6027f17``
     - GDS, ``SIGNOFF OPEN`` on clocks
     - +0.7
     - 0.0
     - +4.2 (FF)
     - 0
     - 0
     - 8,630.6
     - top_route.rst
   * - slice ECO revision trial on the final slice of ``3125272``
     - ``4d02a7c``, scratch folder
     - GDS, ``SIGNOFF FAIL`` on electrical (6 pins over 110 ps)
     - +16.9
     - 0.0
     - +3.6 (FF)
     - 0
     - 0
     - 409 of 36,986 cells changed (1.11%)
     - eco_revision.rst
   * - slice ECO revision at a slew margin of 25%
     - ``1545e19`` with the margin not yet committed, ``build/rcu_slice_eco``
     - first ECO session; stopped at 5.65% of cells changed, over the 4% cap
     - not read
     - not read
     - not read
     - n/a
     - n/a
     - 2,088 of 36,986 cells changed
     - eco_revision.rst
   * - slice ECO revision (slew margin 15%, constant nets buffered,
       threshold-voltage swap), final stage, views and sign-off
     - ``51792d2``
     - GDS, ``SIGNOFF PASS rcu_slice_eco``
     - +29.8
     - 0.0
     - +4.0 (FF)
     - 0
     - 0
     - 5,778.5
     - eco_revision.rst
   * - top clock repair ahead of the ECO, first try, ECO, final stage
       and views (no sign-off run)
     - ``6264428``
     - GDS; the flow's extracted timing failed
     - -54.1 (flow)
     - not read
     - -37.2 (flow)
     - 0
     - 0
     - not read
     - top_route.rst
   * - top and slice ECO revision with the clock nets' wires kept
     - ``9a987b1``
     - detailed routing stopped on DRT-0206 after its first iteration
     - not read
     - not read
     - not read
     - 0
     - 171,180 (top), 97,357 (slice) after one iteration
     - not read
     - top_route.rst
   * - top clock repair ahead of the ECO, third try (room-making
       legalization, every net routed again)
     - ``75538b6``
     - routed; the flow's extracted timing failed, no sign-off run
     - -44.3 (flow)
     - not read
     - -23.1 (flow)
     - 0
     - 0
     - not read
     - top_route.rst
   * - slice from synthesis in an empty build folder, no stage held,
       with sign-off
     - ``0297dab`` (slice files), ``build/rcu_slice``
     - GDS, ``SIGNOFF PASS rcu_slice``
     - +14.4
     - 0.0
     - +7.6 (FF)
     - 0
     - 0
     - 5,712.5
     - slice_rebuild.rst
   * - slice ECO revision on that base, with sign-off
     - ``38e0b10``, ``build/rcu_slice_eco``
     - GDS, ``SIGNOFF PASS rcu_slice_eco``
     - +26.2
     - 0.0
     - +3.7 (FF, 10 ps uncertainty)
     - 0
     - 0
     - 5,779.4
     - eco_revision.rst
   * - top from synthesis on that slice, clock repair on the global
       routes, first try (50 ps to clock pins)
     - ``38e0b10``
     - stopped before detailed routing: a clock net at 153.9 ps
     - not read
     - not read
     - not read
     - not read
     - n/a
     - not read
     - top_route.rst
   * - same, second try (56 ps, headroom rule)
     - ``ac58225``, tree stage of ``38e0b10`` held
     - stopped in the route stage's repair_design on EST-0104
     - not read
     - not read
     - not read
     - not read
     - n/a
     - not read
     - top_route.rst
   * - same, third try (placed wires estimated after the clock repair)
     - ``91564a3``, tree stage of ``38e0b10`` held
     - routed, no violations
     - +2.7 (global route)
     - 0.0 (global route)
     - +5.2 (global route)
     - 0
     - 0
     - not read
     - top_route.rst
   * - top, sixth route's ECO, swap and final stage, sign-off run
     - ``6398cf7``, tree stage of ``38e0b10`` held
     - final; ``SIGNOFF OPEN rcu_top``: 28 passed, open clocks
     - +1.3
     - 0.0
     - +5.3
     - 0
     - 0
     - 8,686.6
     - top_route.rst
   * - top ECO revision on the sixth route's base
     - ``6398cf7``
     - stopped before its route: 4.79% of cells changed, over the 4% cap
     - -6.0 (estimate)
     - not read
     - -7.2 (estimate)
     - n/a
     - n/a
     - not read
     - eco_revision.rst
   * - top seventh route, trial 1 (whole nets against 50 ps)
     - ``0ff2c9d`` less its per-pin judgement
     - stopped before detailed routing: a clock net at 110.8 ps
     - not read
     - not read
     - not read
     - not read
     - n/a
     - not read
     - top_route.rst
   * - top seventh route, trial 2 (port registers balanced, pins at 50 ps)
     - ``0ff2c9d``, tree stage of ``38e0b10`` held
     - routed, no violations (9 iterations); ECO routed clean but setup -61.3 ps and 120 pins over 150 ps extracted; swap stopped
     - -2.4 (global route)
     - -2.4 (global route)
     - +6.9 (global route)
     - 0
     - 0
     - not read
     - top_route.rst
   * - shift constraints read with ``test_mode`` held and free, both levels' final databases
     - ``e14f858``
     - timing only: 7,868 top and 4,928 slice register clock pins had no rising clock in shift with ``test_mode`` held
     - not read
     - not read
     - +5.29 (top), +6.59 (slice), shift, new constraints
     - n/a
     - n/a
     - not read
     - shift_constraints.rst
   * - slice sign-off again under the new shift constraints, existing final database
     - ``e14f858``
     - ``SIGNOFF PASS rcu_slice: 28 passed``
     - +14.4
     - 0
     - +7.6 (FF)
     - n/a
     - 0
     - 5,712.5
     - shift_constraints.rst
   * - top scan chains restitched by clock leaf, trials on the tree stage and the sixth route's final database
     - ``e14f858``
     - trial scripts only; ``SCAN PASS`` on the restitched tree database
     - not read
     - not read
     - SI pins under 18 ps at the tree stage: 77 to 37
     - n/a
     - n/a
     - not read
     - eco_revision.rst
   * - top eighth build: seventh route, ECO at the base's margins, swap, finish, sign-off
     - ECO ``3eebd91``; swap, finish and sign-off ``e14f858``; place, tree and shift held from ``38e0b10``
     - routed, no violations; see the sign-off rows of top_route.rst
     - +2.4
     - 0
     - +5.9
     - 0
     - 0
     - 8,767.3
     - top_route.rst
   * - slice ECO revision sign-off again under the new shift constraints, existing final database
     - ``e14f858``
     - ``SIGNOFF PASS rcu_slice_eco: 29 passed``
     - +26.2
     - 0
     - +3.7 (FF, 10 ps uncertainty)
     - n/a
     - 0
     - 5,779.4
     - shift_constraints.rst
   * - top ninth build, tree and shift stages only (restitched chains, new shift constraints)
     - ``d2384bb``, place stage held from ``38e0b10``
     - shift stage; ``SCAN PASS``; hold buffers 3.90% of cell area (eighth build 6.78% at the same stage)
     - not read
     - not read
     - +7.0 (after the shift stage's repair, placed estimates)
     - n/a
     - n/a
     - 8,122.1 (all standard cells, script count)
     - eco_revision.rst
   * - top ninth build, route, two runs stopped at the clock check on the global routes
     - ``9854012``, ``6d1cd82``; place held from ``38e0b10``, tree and shift from ``d2384bb``
     - global route; a clock net at 118.5 ps over the 105 ps stop, wire-bound after two splits of a four-register net
     - not read
     - not read
     - not read
     - n/a
     - n/a
     - n/a
     - top_route.rst
   * - top ninth build: route, ECO, swap, finish (restitched chains, slice-arc derate)
     - ``47cc558``; place held from ``38e0b10``, tree and shift from ``d2384bb``
     - routed, no violations; ECO 1,084 of 56,244 cells (1.93%); hold buffers 5.52% of cell area
     - +0.9 (swap stage, port budgets)
     - 0
     - +4.1 (FF, extracted)
     - 0
     - 0
     - 8,428.9 (script count)
     - top_route.rst
   * - top ECO revision on the ninth build, func and shift sessions only, by hand in a scratch folder
     - ``47cc558``
     - before its route; 1,938 of 57,316 cells (3.38%), hold buffers 5.88% (``ECO CAPS PASS``)
     - -1.2 (estimated)
     - not read
     - -9.0 (estimated)
     - n/a
     - n/a
     - 8,605.6
     - eco_revision.rst
   * - clean clone: slice base, sign-off by hand
     - ``9854012`` (slice inputs as ``47cc558``)
     - ``SIGNOFF PASS rcu_slice: 28 passed``
     - +14.0
     - 0
     - +9.2
     - 0
     - 0
     - 5,731.6
     - slice_rebuild.rst
   * - clean clone: slice ECO revision, sign-off by hand without ``--record``
     - same
     - ``SIGNOFF FAIL``: 28 passed, record failed (1.86% changed against the recorded 1.94%)
     - +23.9
     - 0
     - +3.9 (FF, 10 ps uncertainty)
     - 0
     - 0
     - 5,796.0
     - slice_rebuild.rst
   * - top ninth build sign-off
     - ``47cc558``
     - ``SIGNOFF PASS rcu_top: 29 passed``; check-flat, check-clock, check-ir pass
     - +0.9
     - 0
     - +4.1
     - 0
     - 0
     - 8,435.9
     - top_route.rst
   * - slice view probe at FF (clean run's slice)
     - ``df5070f``
     - scratch timing session, clock to ``stat_misses[1]``
     - n/a
     - n/a
     - early 226.3, view 250.9 to 252.4 (arrivals)
     - n/a
     - n/a
     - n/a
     - slice_views.rst
   * - clean run: slice base, sign-off by hand
     - ``df5070f`` (clone of ``bd71252``, Makefile only changed)
     - ``SIGNOFF PASS rcu_slice: 28 passed``
     - +14.0
     - 0
     - +9.2
     - 0
     - 0
     - 5,731.6
     - clean_run.rst
   * - clean run: slice ECO revision, sign-off with ``--record``
     - same
     - ``SIGNOFF PASS rcu_slice_eco: 29 passed``, 1.86% of cells changed
     - +23.9
     - 0
     - +3.9 (FF, 10 ps uncertainty)
     - 0
     - 0
     - 5,796.0
     - clean_run.rst
   * - scratch: top port-register balance at 20 ps, to the mean + 10 ps, on the global routes
     - ``df5070f`` with a changed balance
     - stopped: clock net 108.6 ps over the 105 ps stop; port registers -41.1 to +52.1 ps
     - not timed
     - not timed
     - not timed
     - n/a
     - n/a
     - n/a
     - clean_run.rst
   * - clean run: top route stage
     - ``df5070f``
     - route, 0 violations; port registers -48.3 to +37.3 ps at SS on the routed wires
     - +8.9 (global routes)
     - 0
     - +5.4 (global routes)
     - 0
     - 0
     - n/a
     - clean_run.rst
   * - clean run: top ECO stage
     - ``df5070f``
     - 1,269 of 55,912 cells (2.27%), 0 violations; clock pins at TT 64.9 ps, over 60 (check-clock on a copy)
     - +1.4 (extracted)
     - n/a
     - +5.7 (extracted)
     - 0
     - 0
     - n/a
     - clean_run.rst
   * - scratch: top route stage's global routes with nine clock-pin rounds and a 70 ps stop
     - head's ``flow/rcu_top/clock.tcl`` on ``df5070f``'s shift stage
     - global routes: clock pins at most 67.5 ps, the missed pin 26.5 ps, clock nets 88.0 ps
     - not timed
     - not timed
     - not timed
     - n/a
     - n/a
     - n/a
     - clean_run.rst
   * - probe: every net's worst transition on the clean run's route-stage and ECO databases of the top (``scripts/net_slew.tcl``, ``scripts/net_slew_compare.py``)
     - ``df5070f``'s databases, scripts of ``5130bff``
     - 2,962 nets over 80 ps on both compared; largest rise 29.1% (net12450, 117.0 to 151.0 ps), next 19.1%; top's base ECO margin set to 28%
     - not timed
     - not timed
     - not timed
     - n/a
     - n/a
     - n/a
     - clean_run.rst
   * - ECO load of the revision on the clean run's top ECO database (``scripts/eco_load.sh``, ``LEVELS=rcu_top``)
     - ``df5070f``'s database, script of ``5130bff``
     - 260 of 57,172 cells changed (0.45%), no hold endpoint failing at 10 ps; ECO LOAD FAIL on pins left over 110 ps
     - +1.4 before, +5.9 after (func SS)
     - n/a
     - +0.7 (FF, 10 ps uncertainty)
     - n/a
     - n/a
     - n/a
     - eco_load.rst
   * - clean run, second pass: top tree, shift and route stages
     - ``3834bbc``
     - route, 0 violations; clock pins at most 67.5 ps on the global routes; port registers -33.0 to +56.9 ps (global routes)
     - -22.3 (extracted, as the ECO read it)
     - n/a
     - -28.4 (extracted, as the ECO read it)
     - 0
     - 0
     - n/a
     - clean_run.rst
   * - clean run, second pass: top ECO at a 28% transition margin, swap stage
     - ``5130bff``
     - ECO 1,530 of 55,928 cells (2.74%), 0 violations; swap stage stopped on 8 nets (two misplaced split buffers, six detoured south-band nets)
     - -6.8 (extracted)
     - n/a
     - +4.6 (extracted)
     - 0
     - 0
     - n/a
     - clean_run.rst
   * - clean run, third pass: top ECO with the split at the pins, swap stage
     - ``d9e58ea``
     - ECO 1,528 of 55,928 cells (2.73%), 0 violations; swap stage stopped: after its swaps the worst south-band net reads 147.2 ps against its 147 ps target (limit 150)
     - -8.8 (extracted)
     - n/a
     - +3.0 (extracted)
     - 0
     - 0
     - n/a
     - clean_run.rst
   * - top timing views: constraints read with and without ``timing_view`` on the synthesized top (slice as pins only), models of a small case and of the unplaced top
     - ``d77a63c``
     - synthesis, timing models only; ``s_axil_*`` bits with a timing group 1 of 107 before, 101 after; no driver in the views
     - not read
     - not read
     - not read
     - n/a
     - n/a
     - n/a
     - top_views.rst
   * - rebuild after the apply-unit change: slice from an empty folder
     - ``3b7f1a0`` (sign-off at ``fc47226``)
     - ``SIGNOFF PASS rcu_slice``; ECO database identical to the clean run of ``df5070f``
     - +14.0
     - n/a
     - +9.2
     - 0
     - 0
     - 5,731.6
     - apply_rebuild.rst
   * - rebuild after the apply-unit change: top, four passes to the route stage
     - ``fc47226`` to ``c176462``
     - route stage: stopped on clock repair faults (passes 1 to 3), then on 7 tracks of global-route overflow at the line RAM's corner
     - not read
     - not read
     - not read
     - 7
     - n/a
     - n/a
     - apply_rebuild.rst
   * - slice ECO revision with the clock wires kept, scratch build at four threads
     - ``ce41f85``
     - ECO route, 0 violations; 1,101 of 1,101 clock nets kept; 672 of 37,266 cells (1.80%)
     - +11.8 (extracted)
     - n/a
     - +4.6 (extracted)
     - 0
     - 0
     - n/a
     - eco_revision.rst
   * - slice ECO revision with the clock wires kept as the route session read them, build folder
     - ``70bb240``
     - ``SIGNOFF FAIL rcu_slice_eco``: routing and drc on the clock nets (4,378 M2 minimum-area, 1,787 V1 enclosure markers)
     - +11.8
     - n/a
     - +4.6 (FF)
     - 0
     - 4,976 routing, 1,788 deck markers
     - 5,796.0
     - eco_revision.rst
   * - slice ECO revision with the base's clock wires, build folder
     - ``7278730``
     - ``SIGNOFF PASS rcu_slice_eco``; 1,101 of 1,101 clock nets with the base's encoding and shapes; 675 of 37,266 cells (1.81%)
     - +11.7
     - n/a
     - +4.6 (FF)
     - 0
     - 0
     - 5,796.0
     - eco_revision.rst
   * - rebuild after the apply-unit change: top, fifth pass (RAMs lifted off the band)
     - ``f970ddc`` (route at ``1189363``)
     - route stage: no global-route overflow; stopped on a register clock pin at 71.3 ps on the global routes
     - -1.4 (placed)
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - apply_rebuild.rst
   * - rebuild after the apply-unit change: top, sixth pass (route stage)
     - ``83d6fa0`` (hand-off step at ``55a69f4``)
     - route stage: detailed routing 2 h 17 min, 1 violation (clock net short with ``u_slice1`` on M6), handed on to the ECO
     - +9.1 (global routes)
     - 0.0
     - +9.1 (global routes)
     - 0
     - 1
     - n/a
     - apply_rebuild.rst
   * - rebuild after the apply-unit change: top, sixth pass (ECO, swap, finish, views) and its sign-off
     - ``379c1c6`` (flow files of ``55a69f4``)
     - ``SIGNOFF FAIL rcu_top``: clocks only (one clock pin at 60.1 ps at TT; 3 of 834 port registers 63.2 ps late of the mean); ECO 1,032 of 56,657 cells (1.82%), route 0 violations
     - +3.9
     - 0.0
     - +5.5 (FF)
     - 0
     - 0 routing (drc not finished)
     - n/a
     - apply_rebuild.rst
   * - rebuild after the apply-unit change: top, sixth pass, swap stage with clock-driver swaps, finish, views and sign-off
     - ``5ae9506``
     - ``SIGNOFF PASS rcu_top: 29 passed``; check-flat, check-clock, check-ir and the floorplan check pass; 1 clock driver swapped at TT, 4 at SS
     - +3.9
     - 0.0
     - +5.5 (FF)
     - 0
     - 0
     - 8,472.6
     - apply_rebuild.rst
   * - top timing views of the sixth pass, and an FF view from the constraints before ``d77a63c``
     - ``5ae9506``
     - views; ``s_axil_*`` bits with arcs 101 of 107 (old constraints: 1); clock-to-output 8.8 ps lower without the driver
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - top_views.rst
