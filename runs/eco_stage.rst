ECO stage on the routed slice
=============================

The ECO stage (``flow/lib/eco.tcl``) repairs a routed level on its
extracted wires and routes it once. It was reworked after the runs in
``top_route.rst``, where detailed routing broke on both levels when only
the changed nets lost their wires. This record covers the trial runs of
the new stage on the routed slice (``build/rcu_slice/5_route.odb``,
copied to a scratch folder), on four threads.

Both modes before one route
---------------------------

The stage was meant to read the func and the shift constraints into one
session, as scenes of two modes. The OpenSTA in this OpenROAD has modes
(``set_mode``, ``define_scene -mode``, ``read_sdc -mode``), but the
constraints take each port budget at the mean clock arrival, which the
procedure at_mean_arrival measures from every path tag at the register clock
pins. With the func scenes loaded, the shift constraints stopped there,
because the procedure looks up the func clock while the shift mode is
current::

   Error: rcu_slice_shift.sdc, 33 invalid command name "NULL"

Reading the shift constraints over the func ones in a single mode
crashed the timer, which still held input delays referenced to the
replaced clock::

   Signal 11 received
    4# sta::ArrivalVisitor::enqueueRefPinInputDelays(sta::Pin const*, sta::Sdc const*)

So each session repairs one mode, and the stage runs three sessions
before a single route: func (slew, setup and hold), shift (hold), and
func again (``ECO_ROUTE=1``), which repairs what the shift buffers took
from setup or hold, routes, extracts the new wires and reports func on
them. Each session reads the routed database as ``ECO_REFERENCE`` too,
and counts the cells added, resized and moved since then. Each session
takes the wires off every net whose pins changed or moved, and the next
session extracts the wires that are left and estimates the rest from
placement.

Fixes found on the way
----------------------

* Legalization now runs with every cell that the repairs left unchanged
  set ``LOCKED``, and ``PLACED`` again after it. Before, it moved 41,373
  cells in the stress run of ``top_route.rst``, and their stale wires
  are a likely part of that run's breakage. Now it placed only the
  1,382 new and resized cells of the first session (at most 5.6 um
  from where the repair put them) and the 19 of the third, and every
  session counted 0 existing cells moved.
* The clock network is frozen unless ``eco_clock_repair`` is 1 (it
  defaults to 0). The 1,098 clock nets are set dont_touch during the
  repairs, and the stage stops if any clock net's pins, masters or
  places changed. It found none changed in any run. Setting the
  clock sinks dont_touch too stopped hold repair on their outputs
  (``RSZ-3009 insert_buffer failed on drvr_pin ...entries[158]_reg/QN``),
  so only the nets are set.
* The fill is taken out before the parasitics are estimated. Taken out
  after, it left the estimator with changed nets and stopped the first
  repair (``EST-0104 inconsistent parasitics state``).
* Repairs estimate new wires from placement. With estimates from global
  routes, the third session stopped in hold repair (``RSZ-0074 Failed to
  build tree from global routes for pin '_36196_/Y' ... found route to 1
  pins, expected 2``). The first session's estimates from global routes
  had also read a setup slack of +9.9 ps where placement read +23.2 ps.
  ``read_spef`` drops any estimate, so each net that an earlier session
  left without wires is estimated again after the read.

Trial
-----

The trial used a hold margin of 10 ps (``ECO_HOLD_MARGIN=10``) in place of
the default 5 ps, to make a change of about a thousand buffers, and the
default slew and setup margins of 10% and 5 ps. The first session took
1 min 50 s, and the shift session 1 min 19 s.

.. list-table::
   :header-rows: 1

   * - session
     - before (extracted)
     - repairs
     - after repair (estimated)
   * - func
     - setup +17.2 ps, hold +1.3 ps, 2 slew misses
     - 1 resized and 1 buffer for slew, no setup miss, 1,275 hold
       endpoints, 963 hold buffers reported (1,380 new cells in the
       database)
     - setup +23.2 ps, hold +5.0 ps
   * - shift
     - hold +10.1 ps
     - none
     - hold +5.0 ps
   * - func again
     - setup +17.3 ps, hold +9.7 ps
     - 18 hold endpoints, 19 hold buffers
     - setup +23.2 ps, hold +5.0 ps

Since the routed database, 1,400 cells were added and 1 resized (and
moved), none was removed and no existing cell moved, which is 1,401 of
34,283 standard cells (4.09%), over the ECO revision's 4%. Of the
34,899 routed signal nets, 2,772 were left without wires.

Routing only the nets without wires (``eco_reroute changed``) broke
again. Pin access took 3 min 25 s, and the first iteration of detailed
routing counted no violation up to 20% of the die and then::

   Completing 30% with 420227 violations.
   Completing 40% with 420227 violations.

The slice's own route ended its first iteration with 10,044. The run was
stopped there, 12 minutes into detailed routing (17 GB). Its report of
violations was not written, so their kind and place are not known.

Routing every signal net again from its guides (``eco_reroute all``),
from the same database after the shift session:

Pin access and the first iteration took about 22 minutes, and detailed
routing ended with no violations after 59 minutes on four threads (peak
16.8 GB). The whole session took 65 minutes::

   [INFO DRT-0199]   Number of violations = 10105.
   [INFO DRT-0199]   Number of violations = 1069.
   [INFO DRT-0199]   Number of violations = 614.
   [INFO DRT-0199]   Number of violations = 13.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.
   ECO route left 0 violations
   after route, extracted func: setup 17.5 ps, hold 7.6 ps, 0 slew, 0 capacitance violations,
   clock nets at most 80.6 ps at clkbuf_4_14_0_g_bank[2].u_bank/u_buffer/g_entry[0].entry_clk/A

The antenna check found no violation, every net was routed
(``design_is_routed``), and the router reported no broken connectivity.
The shift mode was timed on the new routes in a separate scratch session
(extracted, both corners): setup +5,715.9 ps, hold +9.3 ps at FF and
+28.5 ps at SS.

.. list-table::
   :header-rows: 1

   * - figure
     - routed slice
     - ECO, changed nets routed
     - ECO, every signal net routed
   * - violations after the first iteration
     - 10,044
     - 420,227 at 30% of it, stopped
     - 10,105
   * - violations at the end
     - 0
     - n/a
     - 0
   * - detailed routing time
     - 24 min, eight threads
     - stopped after 12 min, four threads
     - 59 min, four threads
   * - setup WNS, func, extracted (ps)
     - +17.2
     - n/a
     - +17.5
   * - hold WNS, func, extracted (ps)
     - +1.3
     - n/a
     - +7.6
   * - hold WNS, shift, extracted (ps)
     - not read
     - n/a
     - +9.3 (FF)
   * - worst clock net transition (ps)
     - 82.0
     - n/a
     - 80.6
   * - cells added, resized or moved
     - n/a
     - 1,401 (4.09%)
     - 1,401 (4.09%)

The func hold slack came out 2.4 ps under the 10 ps margin once the new
wires were extracted, since the repairs estimate the new wires from
placement.

The stage therefore defaults to ``eco_reroute all``.

Not run or not checked
----------------------

* The shift mode was not timed on the final routes. Sign-off times both
  modes.
* The stage reads the base constraints (5 ps hold uncertainty, 150 ps
  transition), not the ECO revision's 10 ps and 110 ps. The margins
  stand in for the difference.
* The clock-repair branch (``eco_clock_repair 1``) did not run.
* The DRT-1231 fallback (take the wires off the nets that the error
  names, or off every signal net) did not trigger and is untested.
* Why the route of the changed nets alone breaks was not found. Locked
  legalization did not cure it. The fill, which is placed again around
  the new cells, was not ruled out.
* The stage was not run on the top.

The stage on the slice's rebuilt route
--------------------------------------

The slice build of commit ``f147312`` missed the transition limit on one
net (``slice_rebuild.rst``). The stage of commit ``edacfc4`` was run on
that route in a scratch folder, with the three sessions that
``make rcu_top-eco`` runs at the top, at 6 threads and the stage's default
margins::

   before func: setup 14.7 ps, hold 6.7 ps, 2 slew, 0 capacitance violations, clock nets at most 69.2 ps
   cells since the routed database: 1 added, 1 resized (0 of them moved), 0 removed, 0 existing cells moved, 2 of 36985 standard cells (0.01%) added, resized or moved
   ECO route left 0 violations
   after route, extracted func: setup 13.7 ps, hold 6.6 ps, 0 slew, 0 capacitance violations, clock nets at most 67.5 ps

Detailed routing of every signal net took 40 minutes and five iterations
(10,117, 1,104, 756, 8, 0), peak 17.6 GB. The shift session found nothing
to repair. The result is not in the flow: the slice still finishes from
its route, because a slice changed after its views were written would
send the top, placed on those views, back to placement. Taking the stage
into the slice's flow and building the top on its views is the next
build. The sign-off command was not run on this trial's database.

The stage in the slice's flow
-----------------------------

From commit ``3125272`` the slice finishes from its ECO stage
(``ROUTED_rcu_slice = 5_1_eco``), and one make rule serves both levels.
``make rcu_slice-views`` ran the three sessions on the slice's route of
``f147312`` (tree stage of ``f147312``, since the renaming of split clock
drivers in ``b2c6e94`` was held back with ``-o``) at eight threads, then
the final stage and the views. The sessions repeated the trial above cell
for cell::

   cells since the routed database: 1 added, 1 resized (0 of them moved), 0 removed, 0 existing cells moved, 2 of 36985 standard cells (0.01%) added, resized or moved
   ECO route left 0 violations
   after route, extracted func: setup 13.7 ps, hold 6.6 ps, 0 slew, 0 capacitance violations, clock nets at most 67.5 ps

``signoff run signoff/rcu_slice.toml --record -j 6`` on this build gave
``SIGNOFF PASS rcu_slice: 28 passed`` once the pending row of the
transition miss was removed (the run before the removal failed only on
that row, with nothing left under it).

.. list-table::
   :header-rows: 1

   * - figure
     - route of ``f147312``
     - ECO stage, commit ``3125272``
   * - setup slack, func SS
     - +14.7 ps
     - +13.7 ps
   * - hold slack, func FF
     - +6.9 ps
     - +7.2 ps
   * - worst signal transition, SS
     - 156.2 ps (2 pins over 150)
     - 130.2 ps
   * - worst clock pin transition, TT
     - 44.4 ps
     - 39.1 ps
   * - IR drop, worst rail
     - 0.43%
     - 0.43%
   * - standard-cell area
     - 5,711.1 um2
     - 5,711.2 um2
   * - verdict
     - ``SIGNOFF FAIL`` (electrical)
     - ``SIGNOFF PASS``
