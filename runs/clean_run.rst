make signoff in a clean checkout of df5070f
===========================================

This is the run that item 9 of the closure and release 1.0 rest on:
``make signoff`` in a fresh clone with an empty build folder, eight
threads, on this machine (15 cores, 47 GB). The build folder of the
working checkout was empty at the start of the session, so every stage
of both levels and both revisions runs here from synthesis.

The clone was made at ``bd71252`` and ``make signoff`` started at 03:50
UTC on 2026-12-25. It was stopped during the slice's route stage and
started again at 04:15 on ``df5070f``, whose changes are only to the
Makefile: the sign-off of the base now runs beside the build of the ECO
revision, and the stamp rule writes its temporary file under the shell's
process id so that two makes can share the build folder. No stage's
inputs differ between the two commits, and make kept the finished
stages (synthesis to the shift stage of the slice) by their stamps.

Beside the make, by hand in the same clone at eight threads, ``make
rcu_slice_eco-views rcu_slice_eco-final`` built the slice's ECO revision
while the make built the top, as ``make signoff`` would build it later;
the make finds it up to date. The sign-off command was run by hand on
both slice configurations at four threads, the base without
``--record`` into ``build/hand/rcu_slice`` and the revision with
``--record`` into ``build/hand/rcu_slice_eco_rec``. ``make signoff``
runs all four configurations again with ``--record`` at its end.

Slice, base
-----------

Synthesis to views took 1 h 43 min (03:50 to 05:33, with the restart).
Every stage repeated the clean clone of ``9854012`` of the previous
record (``slice_rebuild.rst``) figure for figure: the route stage left 0
violations; the ECO stage found nothing to repair beyond 2 cells of
37,264 and routed every signal net again with 0 violations (setup
+14.0 ps, hold +6.3 ps, clock nets at most 70.7 ps, extracted func);
55% utilization.

::

   SIGNOFF PASS rcu_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Setup +14.0 ps, hold +9.2 ps, worst signal transition 137.2 ps
(``_38327_/C``, SS, limit 150 ps), clock pins at TT at most 36.8 ps,
port registers' skew 23.8 ps, cell area 5,731.6 um2, power 32.9 mW,
30,518 timed endpoints, wire 214,540 um. The lock was not compared in
that run, because the clone's folder had no locked limits beside it;
the limits in ``signoff/`` are the lock's copy, and the later runs
compare them.

Slice, ECO revision
-------------------

The revision (10 ps hold uncertainty, 110 ps transition, slew repaired
to 15% under the limit) ran from 05:42 to 06:27::

   before func: setup 14.0 ps, hold 1.3 ps, 309 slew, 0 capacitance violations, clock nets at most 70.7 ps
   cells since the routed database: 616 added, 56 resized (18 of them moved), 0 removed, 0 existing cells moved, 672 of 37266 standard cells (1.80%) added, resized or moved
   ECO route left 0 violations
   after route, extracted func: setup 23.9 ps, hold 3.9 ps, 0 slew, 0 capacitance violations, clock nets at most 71.5 ps
   2 drivers swapped to a faster threshold voltage, no wire changed

The sign-off command without ``--record`` failed only its record check,
since ``runs/signoff.csv`` held the revision of an earlier slice::

   FAIL  record       17 of 18 items passed, 0 s
           fail eco_changed_cells_pct: 1.8569, recorded as 1.9376 (within 0.0388)
   SIGNOFF FAIL rcu_slice_eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Run again with ``--record`` (07:13 to 07:35 UTC, beside the top's route, four
threads), which writes the figures to ``runs/signoff.csv``
in place of the comparison::

   SIGNOFF PASS rcu_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup +23.9 ps, hold +3.9 ps (10 ps of uncertainty), worst signal
transition 104.2 ps (``_43630_/B``, SS, limit 110 ps), clock pins at TT
at most 39.3 ps, port registers' skew 23.1 ps, cell area 5,796.0 um2;
the command counts 616 cells added, 58 resized, 18 moved and 0 removed
(1.86% of the base's cells, goal at most 4%), and 18,263 nets routed
again. The lock was compared in this run.

``make check-rcu_slice_eco-caps`` (run by hand in the clone; ``make
signoff`` runs it again among the revision's checks)::

   eco caps: cells changed: 616 added, 58 resized, 0 moved, 0 removed, 674 of 37266 base cells (1.81%, at most 4.0%)
   eco caps: hold buffers: 458.8 um2 of 5796.0 um2 standard cells (7.92%, under 10.0%), 2.1 um2 of them added by the revision
   ECO CAPS PASS

Almost all hold buffers are the base's own: the shift constraints that
leave ``test_mode`` free add hold buffers in the base's shift stage, and
the share is 2.1 points under the cap.

Top, base
---------

Synthesis to the shift stage took 38 minutes (05:33 to 06:11). The
route stage's global routes read setup +8.9 ps and hold +5.4 ps; the
clock rounds ended at 90.6 ps (stop at 105 ps), and after the port
registers' balance the port registers of ``core_clk`` spread from
-33.0 to +56.9 ps around their mean (ninth build: -36.1 to +45.2 ps),
against sign-off's 62.5 ps.

Port registers on the global routes: a trial of a wider balance
---------------------------------------------------------------

Sign-off holds the port registers within 62.5 ps of their mean at every
corner. The ninth build read -36.1 to +45.2 ps on the global routes and
57.3 ps at sign-off, so the +56.9 ps of this run's late side leaves
little room. The late registers are ``free_id`` and the free FIFO's
pointers on ``clknet_leaf_69`` to ``_71`` (free stream, south edge),
which the balance cannot move, since it only delays early leaves.

A scratch session repeated the route stage's global route, clock rounds
and balance from this run's shift-stage database at four threads. With
the head's settings it gave the same figures as the run (-33.0 to
+56.9 ps, clock nets at most 90.6 ps), so the four-thread scratch stands
for the eight-thread run up to that point. A second session changed the
balance to move leaves more than 20 ps early (not 35), to a target 10 ps
above the mean, in up to three rounds:

.. list-table::
   :header-rows: 1

   * - balance
     - port registers around their mean
     - clock nets after the balance
   * - the head's (35 ps, to the mean, two rounds)
     - -33.0 to +56.9 ps, mean 614.9 ps
     - 90.6 ps
   * - trial (20 ps, to the mean + 10 ps, three rounds)
     - -41.1 to +52.1 ps, mean 652.7 ps
     - 108.6 ps at ``wire20434/A``: the stage stops (over 105 ps)

The trial's mean rose by 38 ps, but its third round overshot (the early
side widened again) and the delay chains slowed a clock net past the
route stage's stop, so the change was not taken into the flow. The run
went on with the head's balance, and the port registers are read again
on the routed wires below.

The route stage's detailed routing left 0 violations after 1 h 28 min
on eight threads (peak 22.2 GB). A scratch session read the routed
database (``5_route.odb``) at one corner at a time with the func
constraints and the wires extracted, as the route stage's balance reads
the port registers::

   PROBE SS: core_clk: 819 port registers, mean 575.5 ps, from -48.3 to +37.3 ps; lite_clk: 100 port registers, mean 572.1 ps, from -5.0 to +4.9 ps
   PROBE FF: core_clk: 819 port registers, mean 326.1 ps, from -18.3 to +29.4 ps; lite_clk: 100 port registers, mean 287.9 ps, from -4.3 to +3.9 ps

On the routed wires the late side shrank to +37.3 ps (the read data's
gate, ``u_apply/read_response_data`` registers) and the early side grew
to -48.3 ps (the reset synchronizers' first stages on
``clknet_leaf_23``), so the spread is 14 ps inside sign-off's 62.5 ps at
SS; the make went on to the ECO stage.

The clock targets (``scripts/clock_targets.tcl``, the script of ``make
check-clock``) were run on a copy of the same routed database at SS and
TT. At SS the network passes (every clock pin at most 86.9 ps at
``wire20434/A``, clock pins at most 70.3 ps, against 110 ps). At TT three
register clock pins read over sign-off's 60 ps, all on
``clknet_2_2_0_u_apply/u_slots/g_slot[26].key_clk`` (a ``BUFx16f`` in
RVT with nine loads), the worst ``u_apply/slot_line[178]_reg/CLK`` at
65.6 ps; the next nets, driven by ``BUFx24``, read up to 58.2 ps. In a
scratch session on the same wires a faster threshold voltage for that
driver took the worst pin to 64.1 ps (LVT) and 63.2 ps (SLVT): the net
is bound by its wire. The base's ECO takes the wires off every net, the
clock nets included, and routes them again from their guides, so this is
not the wire that sign-off reads; in the ninth build the clock pins read
56.4 ps at TT after the ECO. Whether the ECO's route meets the 60 ps is
read at the top's sign-off.

ECO stage of the top
--------------------

The three sessions (func, shift, func with the route) against the
repair constraints (the slices' early arcs derated to 0.86)::

   before func: setup -17.6 ps, hold -30.1 ps, 3 slew, 0 capacitance violations, clock nets at most 87.9 ps at wire20434/A
   cells since the routed database: 1252 added, 8 resized (1 of them moved), 0 removed, 0 existing cells moved, 1260 of 55912 standard cells (2.25%)
   before shift: setup 5169.3 ps, hold 1.2 ps
   cells since the routed database: 1260 added, 9 resized (1 of them moved), 0 removed, 0 existing cells moved, 1269 of 55912 standard cells (2.27%) added, resized or moved
   route: the wires of all 56177 routed signal nets were taken off
   ECO route left 0 violations
   after route, extracted func: setup 1.4 ps, hold 5.7 ps, 8 slew, 0 capacitance violations, clock nets at most 90.5 ps at wire20434/A

Detailed routing took 1 h 39 min (peak 22.4 GB). The clock targets on a
copy of the ECO's database (``5_1_eco.odb``) at TT still miss on the
same net, since its guides are the route stage's::

   core_clk  gated registers    7868    343.8    431.5    87.7    64.9     60  u_apply/slot_line[178]_reg/CLK MISS
   CLOCK FAIL: core_clk all sinks: 64.9 ps at u_apply/slot_line[178]_reg/CLK, against 60

In a scratch session on those wires at TT, the net's driver taken to
``BUFx24`` read 63.6 ps (RVT) and 61.5 ps (SLVT) at that pin, so no
change of its driver alone meets the 60 ps; the net needs its far loads
on a driver of their own.

Why the route stage let it through: on the global routes its rounds
against the 50 ps target for clock pins stepped the net's driver from
``BUFx12f`` to ``BUFx16f`` in the last of its five rounds with that
target (78.3 ps at ``u_apply/slot_line[178]_reg/CLK``), and the two
rounds after it judge only nets into buffers. The route stage stops on
a clock net over 105 ps, but not on a clock pin over the 50 ps target,
so the net went to detailed routing still over it (74.2 ps at SS on the
global routes of the scratch session above, 70.3 ps at SS and 65.6 ps
at TT on the routed wires). The ninth build had no such net and read
56.4 ps at TT after its ECO.

So the top of this run is expected to fail sign-off's clock-pin limit at
TT (three pins over 60 ps), and the base needs its route stage again
with the clock pins judged to the end of the rounds.

The route stage's clock pins: more rounds and a stop
----------------------------------------------------

``flow/rcu_top/clock.tcl`` now runs up to nine rounds against the
50 ps target for clock pins (``route_clock_sink_rounds``, was five),
ending early once a round changes nothing, and stops before detailed
routing if a register clock pin reads over 70 ps at SS on the global
routes (``route_clock_sink_stop``). The figure 70 lies between the pin
that missed 60 ps at TT in this run (74.2 ps on the global routes) and
the worst pin that met it (``u_apply/slot_delta[499]_reg/CLK``, 67.5 ps
on the global routes, 58.2 ps at TT routed).

A scratch session of the new stage's global route, clock rounds and
balance from this run's shift-stage database (four threads, which
repeated the eight-thread figures above) ran seven rounds against the
pin target (8 and 3 nets changed in the sixth and seventh, none in the
eighth) and passed the new stop::

   clock repair round 5 on the global routes: 8 nets changed, worst 88.0 ps at top_clock_split_39/A
   clock repair round 6 on the global routes: 3 nets changed, worst 88.0 ps at top_clock_split_39/A
   clock repair round 7 on the global routes: 0 nets changed, worst 88.0 ps at top_clock_split_39/A
   register clock pins on the global routes: worst 67.5 ps at u_apply/slot_delta[499]_reg/CLK

The pin that missed, ``u_apply/slot_line[178]_reg/CLK``, read 26.5 ps,
the clock nets at most 88.0 ps (90.6 before) and the port registers the
same -33.0 to +56.9 ps. The stop was seen to fail on the old stage's
global routes (a session on the saved database of the first scratch
session)::

   Error: stopcheck.tcl, 21 a register clock pin reads 74.2 ps at u_apply/slot_line[178]_reg/CLK on the global routes, over 70 ps

The change reaches the top's tree and shift stages' stamps too
(``flow/rcu_top/clock.tcl`` is among their inputs), so the next run
builds them again before the route; the new code runs only in the route
stage. Detailed routing, ECO and sign-off with it are not run yet.

The swap stage stopped
----------------------

The base's swap stage (``flow/lib/eco_swap.tcl``), which swaps the
drivers of nets still over 98% of the 150 ps limit on the ECO's
extracted wires to a faster threshold voltage, found one such net and
stopped, since its driver is already in SLVT::

   func, round 1: 1 nets over 147.0 ps (98% of 150.0 ps)
   Error: eco_swap.tcl, 101 _40379_/B reaches 156.9 ps and its driver place12450 (BUFx12f_ASAP7_75t_SL) has no faster flavour

The net (``net12450``, 29 pins) runs from its driver at (404, 77) um to
loads up to (442, 98) um; the driver switches in 25.3 ps and the far
pins read 138 to 157 ps, so the net is bound by its wire. On the route
stage's wires (a scratch session on a copy of ``5_route.odb``, extracted
at SS) its worst pin read 117.0 ps and its driver 34.5 ps; on the ECO's
wires the same pins read 151.0 ps in the same kind of session. The
ECO's repairs judged it on the route stage's wires, under their 135 ps
target, and left it alone. Its wire is not what changed: the ECO's route
gave it 85.95 um (M2 26.3, M3 34.4, M4 24.4, M5 0.9 um) against the
route stage's 86.64 um on the same layers, and its extracted
capacitance is 16.5 fF against 17.4 fF with the same resistance within
2%. The driver's own output slew also differs (25.3 against 34.5 ps).
Why the far pins read 34 ps slower on the ECO's database is traced in
the next section: the ECO's route laid the same length as another tree.
``make signoff`` stopped
there (make's exit status 2), so the top's finish, views, sign-off and
ECO revision did not run in this run.

The next run builds the top again from its tree stage with the route
stage's new clock rounds. Whether a net of this kind comes out of the
ECO's route over the limit again is not known; the swap stage has no
remedy for a driver already in SLVT, so such a net needs the ECO's
repair before the route (for instance a wider slew margin on long nets)
or a split of its far loads after it.

Why net12450 rose, and the ECO's slew margin at the top
--------------------------------------------------------

Two probes read the stopped run's databases (copies of ``5_route.odb``
and ``5_1_eco.odb`` of the top, run of ``df5070f``), each with the SS
parasitics extracted from it (the route stage's in a scratch session,
the ECO's own ``5_1_eco.spef``).

``scripts/net_elmore.py`` follows net12450's resistor tree from its
driver to each load in both parasitics files::

   route stage: 119 resistors, 4634.2 ohm, 17.45 fF; worst load *62232:B, path 2576.3 ohm, wire Elmore 22.59 ps
   ECO route:   123 resistors, 4708.8 ohm, 16.54 fF; worst load *62631:B, path 3300.0 ohm, wire Elmore 29.75 ps

The ECO's route laid nearly the same length and resistance as another
tree: its farthest loads sit behind 28% more resistance, and their wire
Elmore delay (the wire's own capacitance, the pins' left out) rose by 32%,
while the driver sees the far capacitance through more resistance and
switches faster (25.3 against 34.5 ps). That is the rise from 117.0 to
151.0 ps.

``scripts/net_slew.tcl`` lists every signal net whose worst pin reads
over 80 ps in func at SS, on each database, and
``scripts/net_slew_compare.py`` compares the nets found on both with the
same pins (first route stage, second ECO, 147 ps as the line)::

   nets over 80 ps: 3111 on the first, 3129 on the second, 2962 on both with the same pins
   largest rises (second / first):
     1.291 net12450     117.0 to 151.0 ps, 29 pins
     1.191 net17313     98.7 to 117.6 ps, 26 pins
     1.190 net14807     107.5 to 127.9 ps, 21 pins
     1.183 net14620     119.4 to 141.2 ps, 31 pins
     1.182 _34994_      85.0 to 100.5 ps, 2 pins
     1.182 net17375     102.8 to 121.5 ps, 98 pins
   first  80.0 to 100.0 ps: 2482 nets, rise max 1.191, 99th percentile 1.085, median 1.000, 0 over 147.0 ps
   first 100.0 to 112.5 ps:  349 nets, rise max 1.190, 99th percentile 1.099, median 0.997, 0 over 147.0 ps
   first 112.5 to 125.0 ps:  108 nets, rise max 1.291, 99th percentile 1.069, median 1.002, 1 over 147.0 ps
   first 125.0 to 135.0 ps:   20 nets, rise max 1.040, 99th percentile 1.039, median 0.993, 0 over 147.0 ps
   first 135.0 to 999.0 ps:    3 nets, rise max 0.777, 99th percentile 0.606, median 0.606, 0 over 147.0 ps
   rise max: 1.291 on nets of 12 pins or more (800 nets), 1.182 on smaller nets (2162)

The committed ``net_slew.tcl`` read 55,674 signal nets on the route
stage's database and 56,934 on the ECO's; a first scratch copy with an
extra column gave the same comparison.

The top's base ECO therefore repairs to 28% under the 150 ps limit
(``ECO_SLEW_MARGIN=28`` in ``ECO_SETTINGS_rcu_top`` of the Makefile,
108 ps, was 10%: 135 ps): a net that the route stage leaves at 108 ps
and the ECO's route raises by 29.1% ends at 139.4 ps, under the swap
stage's 147 ps. On the route stage's wires 128 nets read between 112.5
and 135 ps, and more between 108 and 112.5 ps, so the ECO changes a few
hundred cells more than at 10%. The slice's ECO and the ECO revision's
margins are unchanged. Not known: whether another route lays a tree with
a rise over 36% (108 to 147 ps); the swap stage still stops on such a
net. The ECO revision of the top repairs to 15% under its 110 ps (93.5
ps) and its own route can raise a net in the same way; a rise of 17.6%
takes such a net over 110 ps, and 6 of the 2,962 nets above rose more.

Hand-off of the slice's two revisions
-------------------------------------

``scripts/handoff.sh`` (the script that ``make handoff`` runs for each
revision and level) was run by hand on the clean run's slice, base
(``build/rcu_slice``) and ECO revision (``build/rcu_slice_eco``), into a
scratch folder. Each wrote 14 files: GDS, LEF, netlist, Liberty,
parasitics and clock insertion at SS, TT and FF, the func and shift SDC
(the revision's from its own constraints) and a checksum manifest, with
status 0. The top's hand-off was not run.

Second pass of the top: tree, shift and route at 3834bbc, ECO and swap at 5130bff
---------------------------------------------------------------------------------

The clean folder was kept, so the slice's two revisions and the top's
synthesis, floorplan and place stage stood as built above. ``make
build/rcu_top/5_route.odb`` ran from 11:19 to 14:02 UTC at commit
``3834bbc``, and ``make signoff`` at ``5130bff`` followed from 14:02
(the Makefile's top ECO margin of 28%; nothing else of the slice's or the
top's stage inputs differed).

* Tree and shift stages: their databases came out the same size to the
  byte as in the first pass (the new code runs in the route stage only).
* Route stage: the clock rounds ran to round 7, which changed no net;
  clock nets at most 88.0 ps and register clock pins at most 67.5 ps on
  the global routes (stop at 70 ps not reached), port registers -33.0
  to +56.9 ps, as in the scratch run. Detailed routing ended with 0
  violations, antenna check clean.
* ECO (three sessions, margin 28%): it read setup -22.3 ps, hold
  -28.4 ps and 1 transition pin on the routed wires; 1,530 of 55,928
  cells added, resized or moved (2.74%; first pass 2.27%), 797 of the
  1,489 added cells in the south band beside the log and line RAMs'
  pins (x 330 to 470 um, y under 30 um; first pass 725 of 1,260). The
  first session's incremental global route ended with congestion
  (GRT-0115). The ECO's route: 0 violations; extracted setup -6.8 ps,
  hold +4.6 ps, 18 transition pins.
* Swap stage: stopped again, now on 8 nets, after two rounds of swaps::

     func, round 1: 8 nets over 147.0 ps (98% of 150.0 ps)
     func: 373.5 ps at eco_slow_net_1_func34593/A, driver wire20139 from BUFx16f_ASAP7_75t_R to BUFx16f_ASAP7_75t_L
     func: 218.0 ps at u_slice2/scan_en, driver eco_slow_net_3_func33355 from BUFx12f_ASAP7_75t_R to BUFx12f_ASAP7_75t_L
     func: 191.8 ps at _41745_/B, driver _41744_ from AND2x2_ASAP7_75t_R to AND2x2_ASAP7_75t_L
     (five more from 147.4 to 189.2 ps)
     Error: eco_swap.tcl, 101 func: nets stay over 147.0 ps after two rounds of swaps

  ``make signoff`` ended there with status 2 at 15:58 UTC.

Two of the eight came from a fault in the ECO's split of slow nets
(``repair_slow_nets`` in ``flow/lib/eco.tcl``): it measured and placed
by the instances' origins, and for ``net20100`` (119.9 ps, two loads,
one of them ``u_slice2/scan_en``) it placed the new buffer at the
slice's origin (456, 14) um, while the pin sits at (583.4, 144.3) um.
The net then ran to the slice's corner and back, and the next two
sessions added two more buffers there. The first pass's ECO split no
net, so it did not show. Commit ``d9e58ea`` takes the pins' centres
(a scratch read of the ECO database gives (583.4, 144.3) um for that
pin against the origin (454.5, 17.6) um).

The other six are short nets in the south band by the log RAM's read
outputs (AND2x2 gates at x 414 to 419 um driving AO21x2 gates 38 um
west, and a 9-pin net from a BUFx3 over 51 um). On the route stage's
wires (a scratch extraction at SS) they read 82.9 to 127.8 ps; on the
ECO's, 147.4 to 191.8 ps. ``scripts/net_elmore.py`` shows longer wires,
not another tree: ``_16171_`` went from 22 resistors, 1,141 ohm and
9.0 fF to 65 resistors, 2,936 ohm and 18.0 fF; ``_16208_`` from 12.8 to
22.1 fF; ``net11933`` from 13.8 to 25.8 fF. The ECO's route detoured
them where its added cells crowd the RAMs' pins. Whether the 28%
margin's extra cells (72 more in that band), the two misplaced buffers'
wires or the hold buffers of both passes caused the detours was not
separated. Four of the six read over 108 ps on the route stage's wires
(113.9 to 127.8 ps), yet the ECO left their drivers as they were. A
scratch session ran the ECO's func session as far as its
``repair_design`` on a copy of this pass's ``5_route.odb`` (the stage's
own lines, cut before the repair, with ``-verbose`` added) and read the
pins before and after it::

   before _41637_/B 113.9 ps net _16148_ driver _41636_ AND2x2_ASAP7_75t_R
   before _41745_/B 115.6 ps net _16208_ driver _41744_ AND2x2_ASAP7_75t_R
   before _54376_/A2 127.8 ps net net11933 driver place11933 BUFx2_ASAP7_75t_L
   after  _41637_/B 64.4 ps net _16148_ driver _41636_ AND2x2_ASAP7_75t_R
   after  _41745_/B 67.2 ps net _16208_ driver _41744_ AND2x2_ASAP7_75t_R
   after  _54376_/A2 85.6 ps net net11933 driver place11933 BUFx3_ASAP7_75t_R

The AND2x2 nets were not touched, yet they read about 50 ps less after
the repair. ``repair_design`` times on placement estimates, not on the
extracted wires that the session read. The session calls
``estimate_parasitics -placement`` before it reads the parasitics, and
the resizer evidently estimates the nets again when it repairs; whether
leaving that call out keeps the extracted wires was tried once, in a
second scratch session (below). Its margin
therefore works on estimates. Nets whose routed wires are much longer
than their estimates, like these by the log RAM, stay as they were, and
the split of slow nets that follows reads estimates too. The first
pass's net12450 fits the same pattern.

The second scratch session was the same with ``estimate_parasitics
-placement`` left out. ``repair_design`` warned ``EST-0027 no estimated
parasitics. Using wire load models`` and found 212 slew violations
(205 with the call), inserting 256 buffers in 186 nets. The untouched
nets kept their extracted values (``_41678_/B`` 82.9 ps, ``_41701_/B``
88.8 ps before and after). The nets over 108 ps were repaired:
``_41637_/B`` and ``_41745_/B`` now sit on new nets behind BUFx2
buffers. Those new nets read 13 ps, though, because a net without
parasitics is timed by the kit's wire load (none), that is without its
wire, and ``net11933``'s far part still read 111.6 ps. So the repair
then sees the routed wires, but its new nets need an estimate of their
own (as the session already gives the nets that an earlier session left
without wires) before anything reads them. Changing the ECO stage this
way changes the slice's ECO too, so it was not done in this session.

A scratch session on the ECO's database and parasitics (both corners,
func) made the swaps that the stage had chosen for the six (R to L for
four, R to SLVT for ``_41744_`` and ``place11933``) and read them at
135.8, 145.0, 141.1, 142.1, 125.5 and 146.6 ps, all under the stage's
147 ps, with setup -6.8 ps and hold +4.6 ps unchanged. So on this
database the stage stopped on the two misplaced buffers' nets alone;
the last of the six passes by 0.4 ps.

The make was started again at ``d9e58ea`` at 16:10 UTC in the same
folder. The change to ``flow/lib/eco.tcl`` reaches the slice's ECO
stage too; the slice's split of slow nets found no net in the first
pass, so its ECO is expected to write the same database, which the
stamps compare by content. It did: the slice's three ECO sessions ran
again (16:10 to 16:45 UTC, no net split, 2 of 37,264 cells changed,
setup +14.0 ps and hold +6.3 ps extracted) and wrote a ``5_1_eco.odb``
with the same SHA-256 as the first pass (``209b01f3...``), so the
slice's final stage and views were not built again and the make went on
to the top's ECO. There the first session split the same three nets,
now at their pins, and left 1 transition pin over (3 in the second
pass). The run will be cut at the session's end.

Third pass of the top's ECO at d9e58ea
--------------------------------------

``make signoff`` at ``d9e58ea`` (16:10 to 18:22 UTC) rebuilt the top's
ECO on the second pass's route: split of slow nets at the pins (3 nets,
as before), 1,528 of 55,928 cells changed (2.73%), route 0 violations,
extracted setup -8.8 ps, hold +3.0 ps, 15 transition pins. The swap
stage stopped again, on the same south-band nets by the log RAM::

   func, round 1: 6 nets over 147.0 ps (98% of 150.0 ps)
   (place13346/A 147.1, _41637_/B 150.6, _41678_/B 173.5, _41701_/B 160.9, _41745_/B 190.4, _54376_/A2 188.7 ps)
   func, round 2: 3 nets over 147.0 ps (98% of 150.0 ps)
   Error: eco_swap.tcl, 101 func: nets stay over 147.0 ps after two rounds of swaps

The misplaced buffers' nets are gone. A scratch session on this ECO
database made all the stage's swaps and read the six at 123.6, 126.4,
132.9, 137.5, 141.0 and 147.2 ps (setup -8.8 ps, hold +3.0 ps
unchanged). So the stage stopped on ``_54376_/A2`` at 147.2 ps, 0.2 ps
over its own target and under the 150 ps limit. The target was not
changed.

The same six nets came out of the ECO's route detoured in both passes,
so the detour is not chance. Their estimates are short, so the ECO's
``repair_design``, which times estimates (above), leaves them alone. The
next change is the one that the two scratch sessions point to: let the
ECO's repairs time the extracted wires of untouched nets and estimate
only the nets that they change. That change reaches the slice's ECO
stage too.

Repair on the extracted wires
-----------------------------

Two ways to let ``repair_design`` itself time the extracted wires were
tried in scratch sessions on the slice's ``5_route.odb`` of the rebuild
of 2026-12-26 (files of ``3b7f1a0``, ``runs/apply_rebuild.rst``). Setting the estimator's source with
``est::set_parasitics_src placement`` instead of ``estimate_parasitics
-placement`` crashed the first ``est::estimate_parasitic_net`` (a stack
trace in ``computeAverageCutResistance``), and setting it to
``detailed_routing`` after the read of the parasitics stopped
``repair_design`` on ``RSZ-0074`` (a route to 1 of 3 pins), as global
routes did before. Neither is usable.

``flow/lib/eco.tcl`` therefore keeps the estimate and, with
``ECO_EXTRACTED_REPAIR=1``, records the nets over the repair's target on
the extracted wires before ``repair_design`` and steps up the driver of
each one that ``repair_design`` leaves untouched to the next stronger
cell of its family. The Makefile sets it for the top's base ECO only.
A scratch func session on the same slice database, at the top's 28%
margin (108 ps), found 72 such nets, of which ``repair_design`` changed
69; the other three (BUFx16f drivers, 108.4 to 120.8 ps) got BUFx24,
and the split of slow nets then took two of them further. With the
setting off, the stage runs the same commands as before. On the top it
has not run yet.
