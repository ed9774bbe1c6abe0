Top routing
===========

The top was routed from its third clock tree run (see ``top_clock.rst``)
with the slice as a hardened block, read through the routed slice's
abstract and timing views.

First route: overflow at the line RAM
-------------------------------------

The first global route (25% of the tracks held back on M2 to M7) needed 25
extra iterations and then ended with no overflow. After slew repair
added 370 buffers and resized 39 cells, the incremental global route
stopped::

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The congestion report names three global-route cells at the line RAM's
pin face, where it meets the south band (x = 379 um, y = 17 to 18 um)::

   violation type: Horizontal congestion
           srcs: net:_03005_ net:_12516_ ... net:u_apply\/line_read_data\[10\] ...
           comment: capacity:9 usage:15 overflow:6

The top uses 14% of its routing resources in all, but the line RAM's
read data leaves its east face next to the band that carries the 812
south pins, and a quarter of the tracks held back everywhere left six too
few there. The top now holds back 15% (the slice keeps 25%), and the
incremental global routes may end with overflow, which the last one must
clear before detailed routing starts.

Second route
------------

With 15% of the tracks held back, the first global route again needed 25
extra iterations and ended with no overflow. Slew repair fixed 79 nets,
and both incremental routes ended with no overflow. Detailed routing ran to
its iteration limit (about 140 minutes on eight threads, peak 21.7 GB) and
stopped with 35 violations::

   [INFO DRT-0199]   Number of violations = 21555.     (iteration 0)
   [INFO DRT-0199]   Number of violations = 4038.      (iteration 1)
   [INFO DRT-0199]   Number of violations = 301.       (iteration 3)
   [INFO DRT-0199]   Number of violations = 35.        (last iteration)
   detailed route left 35 violations

Every one of the 35 lies between y = 17.3 and 17.5 um, the south edge of
the slices and of the two RAMs: 25 metal spacing, 6 end-of-line keep-out
and 4 end-of-line spacing markers, 21 of them on M5, 7 on M4 and 7 on M3.
The M5 ones pair a net on a slice's south pin with the top's VSS strap::

   violation type: Metal Spacing
           srcs: net:slice_evict\[206\] net:VSS
           bbox = (81.8880, 17.3970) - (81.9000, 17.4130) on Layer M5

The top's M5 straps run north to south through the south band and end at
the slice's edge, where the slice's south pins sit on M5 as well. Where a
pin falls beside a strap's end, no wire can reach it with the M5 spacing.
The fix, not yet run, is to end the top's core straps short of the slices
and RAMs (a halo on their macro grids) or to keep the slices' south pins
off the top's strap tracks, and then to route again.

The routed database with violations (``5_route_violations.odb``) was
taken through the final stage and the hand-off views, so that the whole
sign-off run could be made once on the top.

.. list-table::
   :header-rows: 1

   * - figure
     - clock tree
     - global route
     - final (extracted)
   * - WNS at SS (ps)
     - +18.5
     - +1.1
     - -6.8
   * - TNS at SS (ps)
     - 0.0
     - 0.0
     - -18.0
   * - hold WNS, both corners in one session (ps)
     - +1.7
     - +3.2
     - -3.5
   * - global route overflow
     - n/a
     - 0
     - n/a
   * - detailed route violations
     - n/a
     - n/a
     - 35

The final stage reports 95,777 um2 of design area (macros included, 74%
utilization), a standard-cell area of 7,797.7 um2, 81.0% RVT, 17.8% LVT and
1.1% SLVT cells, and hold buffers of 307.1 um2 (3.9%). Its worst clock
transition is 155.3 ps at ``clkbuf_leaf_92_clk_regs/A``, over the 150 ps
limit and the 110 ps that the ECO needs. The 10% slew margin of global
routing did not cover the extracted wires here; where the nets over the
limit lie was not mapped.
The picture of that build was later replaced in ``rcu_top_route.png``.

Sign-off
--------

``signoff run signoff/rcu_top.toml --record -j 14`` on this build ended in
``SIGNOFF FAIL rcu_top (not signed off): 23 passed``, with structure,
routing, drc, slack, clocks and electrical failed. It wrote its figures to
``signoff.csv``: setup slack +7.7 ps, hold slack -19.5 ps, 41,527 cells,
7,804.6 um2 of standard cells, 149.5 mW with the slices. The misses:

.. list-table::
   :header-rows: 1

   * - check
     - what failed
   * - routing, drc
     - the 35 violations above (the deck, run on 272 of 1,360 windows,
       found 4 of them as M5.S.1)
   * - slack
     - hold at every corner, by at most 3.5 ps in func (12 of 20,273
       endpoints at FF) and 19.5 ps in shift (41 endpoints at SS, worst
       ``s_axil_arvalid`` to ``u_axil/read_pending_reg/D``)
   * - electrical
     - 50 pins over 150 ps at SS, worst 204.5 ps at ``_41188_/A``
   * - clocks
     - one clock pin at 65.9 ps at TT against 60 ps
       (``slice_evict_credit[1]_reg/CLK``)
   * - structure
     - 37 constant outputs and 26 unread inputs, each fixed by the
       interface, now listed under ``[[allow]]`` with their reasons

Setup, equivalence, LVS (traced, no device extraction), IR drop (1.28%
against the top's 2%), power, crossings, gate-level simulation, mutants
and the bench passed. Every miss stands in ``signoff/pending``.

Third route: straps ended short of the slices, views on extracted wires
-----------------------------------------------------------------------

Two changes went into the third route (commit ``aef37b7``). The top's
power grid over each slice and RAM now ends 1 um short of the macro
(a halo on the macro grids), so the M5 straps no longer end beside the
slices' M5 south pins. The slice's timing views are now written on the
slice's extracted parasitics, one corner a session; before, they were
written with no parasitics, and their clock insertion delays were 188 to
251 ps at SS where the routed slice has 316.4 ps. The top's clock tree
balances the slices against the mean register insertion delay of the
slice that the views now also write (316.4 ps at SS, 178.3 ps at FF).

The whole flow of both levels was run again from an empty build folder
(``make rcu_slice-views``, then ``make rcu_top-route``), on eight threads.
The slice came out the same as before: its whole sign-off run again ended
in ``SIGNOFF PASS`` with the same figures. The top's clock tree run
delayed its own registers by three stages to 544.6 ps and balanced the
four slices' clock pins to 219.8 to 232.2 ps against a target of
227.6 ps. At global route, setup was -2.5 ps and hold +3.6 ps (both
corners in one session) with no overflow.

Detailed routing ended with no violations after 1 hour 41 minutes
(peak 21.8 GB)::

   [INFO DRT-0199]   Number of violations = 21983.    (iteration 0)
   [INFO DRT-0199]   Number of violations = 3851.     (iteration 1)
   [INFO DRT-0199]   Number of violations = 197.      (iteration 3)
   [INFO DRT-0199]   Number of violations = 0.        (last iteration)
   detailed route left 0 violations

The final stage, from this route (``6_final.rpt``, both corners in one
session, extracted wires):

.. list-table::
   :header-rows: 1

   * - figure
     - global route
     - final (extracted)
   * - WNS at SS (ps)
     - -2.5
     - +4.2 (``ing0_ready_reg/D``)
   * - hold WNS (ps)
     - +3.6
     - -9.5 (FF, ``u_apply/slot_delta[109]_reg/SI``)
   * - pins over the 150 ps transition limit
     - not read
     - 14, worst 184.5 ps at ``output16887/A``
   * - detailed route violations
     - n/a
     - 0

It reports 95,849 um2 of design area (macros included, 74%
utilization) and 80.8% RVT, 18.1% LVT and 1.1% SLVT cells. The hold
misses are scan-in pins (``SI``) fed straight from a neighbouring
register, and the transition misses are the output buffers of the
``m_axi_wdata`` ports and a few data nets of the AXI writer.
The picture of that build was later replaced in ``rcu_top_route.png``.

ECO on the routed top: stopped
------------------------------

The ECO stage (``make rcu_top-eco``, ``flow/lib/eco.tcl``) was run in
func mode on this route. On the extracted wires it read setup +4.2 ps,
hold -9.5 ps, 14 transition misses and 144.7 ps on the clock network at
``clkbuf_leaf_0_clk_regs/A``. Its repairs inserted 26 buffers and resized
3 cells for transition, moved 4 clock drivers from ``BUFx12f`` to
``BUFx16f``, resized 1 cell for setup and inserted 281 hold buffers;
legalization moved no cell more than 3.8 um, and 897 nets were new or
changed, 590 of which lost their wires. The incremental global route left
no overflow.

Detailed routing then went wrong: 16 minutes into its first iteration it
counted 1,826,745 violations at 80% of the design, against 21,983 at the
end of the first iteration of the whole route. The run was stopped there,
and the top finishes from its route until the ECO works
(``ROUTED_rcu_top`` in the Makefile).

Three runs on the routed slice, each on four threads and stopped after
the first iteration, narrowed the cause. They used scratch copies of the
stage's commands, which are not part of the flow. Detailed routing of the
routed slice in a new session, with no change at all, counted 289
violations after its first iteration, so the router rips up and repairs
a routed design in a new session rather than keeping it. The same run
with the ECO's own steps around the repairs (fill taken out, incremental
global route, legalization, fill again, and no repair) counted the same
289. The steps that the ECO wraps around the repairs are therefore not the
cause on their own. A third run put the whole ECO stage on the routed
slice, with a hold margin of 20 ps to force a large change (7,089 hold
buffers, 15,386 nets new or changed, 8,296 of them without their wires).
Its first iteration ended with 936,517 violations, against 10,044 in the
first iteration of the slice's own route, and the router then reported
broken connectivity on nets, for example::

   Error: checkConnectivity break, net scan_in[4]

So the explosion follows the repairs on both levels, not the top alone.
Which nets keep wires that no longer fit, and whether the router in a new
session routes them twice, has not been found.

A fourth run repeated the third with one change: after the repairs, the
wires of every signal net were taken off, so that detailed routing
routed the whole slice again from its guides. On eight threads its first
iteration counted 10,776 violations (10,044 in the slice's own route),
and detailed routing ended with none after 30 minutes::

   [INFO DRT-0199]   Number of violations = 10776.
   [INFO DRT-0199]   Number of violations = 28.
   [INFO DRT-0199]   Number of violations = 0.
   ECO route left 0 violations

The ECO stage now takes the wires off every signal net after its
repairs. It has not yet been run on the top, where it will cost about as
much as the route stage (1 hour 41 minutes on eight threads), so the top
still finishes from its route.

Sign-off of the third route
---------------------------

``signoff run signoff/rcu_top.toml --record -j 10`` on this build (finish
from ``5_route.odb``, commit ``7268682``) ended in
``SIGNOFF FAIL rcu_top (not signed off): 24 passed; failed: routing, drc,
clocks; open: slack, electrical``. Routing, drc and clocks failed only
because their pending rows had nothing left to hold (``nothing fails under
the pending row``): routing passed with no violations, the deck on 272 of
1,360 windows found no judged marker, and every clock pin met 60 ps at
TT. Those rows are now removed. It wrote its figures to ``signoff.csv``:
setup slack +5.2 ps, hold slack -42.3 ps, 7,876.7 um2 of standard cells,
149.5 mW with the slices. The misses that stay open:

.. list-table::
   :header-rows: 1

   * - check
     - what failed
   * - slack
     - hold in func by 3.7 ps at SS, 2.0 ps at TT and 9.5 ps at FF (at
       most 9 of 20,273 endpoints, scan-in pins fed from a neighbouring
       register); hold in shift by 42.3 ps at SS (73 endpoints, worst
       ``s_axil_wdata[13]`` to ``u_axil/write_data[13]_reg/D``) and
       9.5 ps at FF
   * - electrical
     - 14 pins over 150 ps at SS, 5 at TT and 2 at FF, worst 184.5 ps at
       ``output16887/A``

The shift-mode hold misses are on the D pins of AXI4-Lite registers from
inputs whose minimum input delay is 0. With ``scan_en`` held at 1 those
D pins are not what the flops take, but the flop's Liberty arc from D has
no condition on the scan enable, so the constraints time them; no
exception is written for them, since none has a proof yet.

The project's own checks on this build: ``make check-flat`` failed on
hold only (func: -3.7 ps at SS, -9.5 ps at FF, the same paths as above;
setup +5.2 ps at SS; shift met, +21.9 ps at SS and +0.6 ps at FF);
``make check-clock`` failed on the top's clock network at SS (144.7 ps at
``clkbuf_leaf_0_clk_regs/A`` against 110 ps) and passed the rest, the
top's clock pins at TT reaching 54.3 ps; ``make check-ir`` passed
(1.70% summed on each rail against 3%). Why the flat run meets hold in
shift where the sign-off run misses it on the AXI4-Lite inputs was not
traced; both read the same shift constraints, whose input delays are
taken from the mean register arrival, and the flat run's registers
include the slices'.

Fourth route: the repaired clock tree and the larger hold margin
----------------------------------------------------------------

The top was built again from synthesis at commit ``b2c6e94``, on the slice
of commit ``f147312`` (``slice_rebuild.rst``), with the new clock slew
repair, a hold margin of 10 ps, the shift hold stage and signal wires split
at 60 um. The tree stage added 6,546 hold buffers (3,555 endpoints), the
shift stage 5 more. On placed wires the worst clock net read 83.1 ps at
SS, and hold buffers took 477.6 um2, 5.9% of the standard-cell area
(``top_clock.rst``).

Global routing ended with no overflow. Its repairs split 268 long wires
and fixed 178 slew misses (600 buffers, 29 resized), 96 setup endpoints
and 818 hold endpoints (136 buffers), leaving::

   worst slack max 6.4
   worst slack min 8.9

Detailed routing did not finish in the session. It fell to 2 violations
at iteration 12 and kept them through iteration 30, about 2 h 55 min in,
when the run was stopped, since the stage saves its database only at the
end::

   [INFO DRT-0199]   Number of violations = 25350.   (iteration 0)
   [INFO DRT-0199]   Number of violations = 6423.    (iteration 1)
   [INFO DRT-0199]   Number of violations = 420.     (iteration 6)
   [INFO DRT-0199]   Number of violations = 2.       (iteration 12 to 30)

Every violation of the iteration reports lay in x = 350 to 450 um and
y = 0 to 20 um, where the AXI4 master's pins meet the south band at a
pitch of 0.144 um. The last two::

   Short          M2  m_axi_rdata[149] and net17130 at (438.19, 0.61)
   Metal Spacing  M4  VDD and net17108 at (438.38, 6.76)

The earlier route of commit ``7268682`` had 21,983 violations after its
first iteration and none at the end. The buffers that the split wires and
the larger hold margin add near the south pins are the likely cause; a
keep-out band for buffers along the south pins, or fewer repair buffers
there, is the next change to judge at global route. This route has no
final stage, views or sign-off run, so the top's figures stay those of
commit ``7268682``.

Fifth route: spread south pins and placement, then the ECO stage
------------------------------------------------------------------

The fourth route's violations sat at the feet of the south pins, where
rows under the log RAM reached 85 to 94% after the tree's buffers. Commit
``3125272`` gave each south pin four M5 tracks (0.192 um, so the 812 pins
span 156 um) and placed the top at a density of 0.45. At placement the
rows beside the south pins came to 45 to 60%, and setup read +1.6 ps
(was -2.4 ps). The top was built from synthesis on the slice views of
``f147312``, before the slice's ECO stage changed 2 of its cells; the
slice views were then rewritten, and the top's placement and tree stamps
were held with ``-o``.

Global routing ended with no overflow at setup -22.7 ps (``slice0``
``scan_out`` paths) and hold +1.1 ps. Detailed routing reached no
violations in 8 iterations and 1 h 18 min::

   [INFO DRT-0199]   Number of violations = 22873.
   [INFO DRT-0199]   Number of violations = 3881.
   [INFO DRT-0199]   Number of violations = 9.
   [INFO DRT-0199]   Number of violations = 0.

A sign-off run on that route (``--out build/signoff/rcu_top_pre``, not
recorded) showed three kinds of miss. Setup failed by 34.7 ps from
``free_ready`` and hold by 14.1 ps on the AXI4-Lite inputs in shift, both
26 ps worse than the flow read them, because sign-off derates the clock
arrival at each port budget's reference pin and the flow's timer does
not. Four pins were over 150 ps, one of them a clock wire (``wire20554/A``,
152.2 ps). Clock pins at TT reached 133.4 ps.

The ECO stage of commit ``6027f17`` then ran on this route. A first
session (``flow/lib/eco_clock.tcl``) stepped up the drivers of the two
clock nets over 100 ps, and the three ECO sessions repaired against the
port budgets tightened by 26 ps (``flow/rcu_top/repair_*.sdc``), with
buffer removal off in setup repair. Two earlier tries stopped on
GRT-0703 inside the ECO's incremental global route, once on the replaced
clock driver and once on the first setup move::

   cells since the routed database: 1176 added, 26 resized (5 of them moved), 0 removed, 0 existing cells moved, 1202 of 59432 standard cells (2.02%) added, resized or moved
   ECO route left 0 violations
   after route, extracted func: setup -0.0 ps, hold 4.2 ps, 0 slew, 0 capacitance violations, clock nets at most 140.8 ps at wire20554/A

The ECO's detailed routing took nine iterations (24,274 to 0). On the
base constraints the final stage read setup +10.2 ps and hold +4.2 ps.

.. list-table::
   :header-rows: 1

   * - sign-off item
     - route of ``3125272``
     - ECO stage, commit ``6027f17``
   * - setup, func SS
     - -34.7 ps (40 endpoints)
     - met
   * - hold, func and shift
     - -14.2 ps (func FF), -14.1 ps (shift SS)
     - met
   * - pins over 150 ps at SS
     - 4, worst 172.4 ps
     - 0
   * - clock pins at TT
     - 133.4 ps (194 pins over 60)
     - 88.8 ps (195 pins over 60)
   * - port register skew at SS
     - 78.0 ps
     - 77.7 ps

The clock misses stay open (``rcu_top:clocks``). The slowest clock nets
run through small buffers that ``repair_design`` with its 60 um wire
limit put on clock wires in the tree stage. On placed wires they read
under the tree's targets, and routed they reach up to 152 ps. Stepping
up their drivers did not reach the targets. The next tree stage should
keep that repair off clock nets, or judge them on routed wires, and that
needs a new tree and route of the top.

``signoff run signoff/rcu_top.toml --record -j 10`` on this build ended in
``SIGNOFF OPEN rcu_top (not signed off): 28 passed; open: clocks``, after
the pending rows of slack and electrical were removed (a run before their
removal failed on them with nothing left under them). It wrote setup
+0.7 ps and hold +4.2 ps, 8,630.6 um2 of standard cells and 150.1 mW with
the slices to ``signoff.csv``. ``make check-ir`` passed (1.68% on VDD and
1.70% on VSS, summed over both levels, against 3%). ``make check-clock``
failed on the top (134.5 ps at ``wire20554/A`` at SS against 110 ps, and
88.8 ps at TT on gated clock pins against 60 ps) and passed on the slice.
``make check-flat`` failed: the top's netlist view now lists fill, tap and
decap cells, which the flat run reads as unknown modules and the check
counts as unparsed lines, and func setup at SS read -23.9 ps on 40
endpoints, which was not traced.

The picture ``rcu_top_route.png`` showed the final stage of this build
(commit ``6027f17``), drawn by ``flow/lib/finish.tcl``; it was later
replaced.

Clock repair before the ECO, first try
--------------------------------------

``flow/lib/eco_clock.tcl`` of commit ``6264428`` repairs the clock
network on the extracted wires of the route of ``3125272`` before the
ECO freezes it. It decides on those wires first and changes them after:

* a clock gate whose registers clock more than 40 ps after the mean of
  all registers (540.4 ps at SS, without derates) moves up its tree past
  the buffers whose delay comes nearest to its lateness. Six gates moved:
  the read data's (256 registers, 53.0 ps late, past its two delay
  buffers), the log's incoming gate, two slot key gates, a slot mask gate
  and a feed FIFO entry's;
* a clock net over its target (100 ps to buffers, 55 ps to clock pins)
  gets a copy of its driver for its farther loads where the driver
  switches in under half the pins' slew (50 nets), a repeater half way
  where it has one load (the 131 um wire to ``wire20554``), or else the
  next drive strength of its driver at the same threshold voltage (28
  nets).

A dry run (``CLOCK_DRY_RUN=1``) listed the decisions first. The stage
changed or added 85 cells and left 171 nets without wires. Legalization,
with every other cell locked, put the repeater 66.3 um from its planned
place, which lies over a macro.

The three ECO sessions then repaired 879 hold endpoints that the moved
gates opened (``before func: setup -37.2 ps, hold -49.0 ps``) and
changed 1,233 of 59,432 cells (2.07%). Detailed routing of every net,
the clock nets included, took eight iterations (22,828 to 0). On the
extracted wires the result was far worse than the route it started
from::

   after route, extracted func: setup -54.1 ps, hold -37.2 ps, 11 slew, 0 capacitance violations, clock nets at most 186.4 ps at clkbuf_leaf_9_u_apply/read_data_clk/A

The read data's branch now reached its gate 45 ps earlier, but the net
from ``clkbuf_1_0__f_u_apply/read_data_clk`` to its seven leaf buffers,
routed again, read 183 ps at their inputs from a driver at 71 ps, and the
clock pin of ``u_apply/update_add_index[0]_reg``, which launches the
worst setup path, read 111.9 ps. The ECO's route had laid every clock net
again with the signals. This build had a final stage and views but no
sign-off run, since its own reports already failed.

Two changes followed (commit ``9a987b1``): the ECO's route keeps the
clock nets' wires, so that only the nets that the clock repair left
without wires are routed again, and the clock repair's legalization lets
cells off clock nets make room (133 moved), their nets losing their
wires.

Clock repair before the ECO, second try
---------------------------------------

With the ECO's route keeping the clock nets' wires (commit ``9a987b1``),
the clock repair moved the same 6 gates and repaired the same 79 nets,
legalization moved 133 cells off clock nets to make room and still put
the repeater 65.7 um from its planned place, and 470 nets were left
without wires. The three ECO sessions changed 1,361 of 59,432 cells
(2.29%, the 133 moved cells included). Detailed routing then ended its
first iteration with 171,180 violations (the first try: 22,828) and
stopped in post-processing::

   [ERROR DRT-0206] checkConnectivity error.

The ECO revision of the slice, built again in ``build/rcu_slice_eco2``
with the same change, stopped the same way after 97,357 violations in
its first iteration (its full route had 10,447). Keeping some nets' wires
while the router lays all others again breaks detailed routing here, as
the route of only the changed nets did on the slice (``eco_stage.rst``).
The change was taken back: ``flow/lib/eco.tcl`` is again the file of
commit ``51792d2``, which built the slice's signed-off revision, and the
ECO's route lays every net again, the clock nets included.

Clock repair before the ECO, third try
--------------------------------------

With ``flow/lib/eco.tcl`` back at the file of ``51792d2`` (every net
routed again) and the clock repair's room-making legalization of
``9a987b1``, commit ``75538b6`` ran the same repair and ECO again. The
ECO changed 1,361 of 59,432 cells (2.29%), and detailed routing reached
no violations (22,374 after its first iteration), but on the extracted
wires::

   after route, extracted func: setup -44.3 ps, hold -23.1 ps, 11 slew, 0 capacitance violations, clock nets at most 125.4 ps at wire20554/A

The repeater of the 131 um wire, legalized 65.7 um from its planned
place over a macro, leaves the net into ``wire20554`` at 125.4 ps, and
the clock nets routed again with the signals lose what the repair
gained. No sign-off run was made on this build. The top's clock network
needs its own fix in the tree and route stages: ``repair_design`` kept
off clock nets, clock nets judged on routed wires, and a clock route
that later routes keep. That needs a new top run from its tree stage.

Sixth route: the tree's ladder for every clock buffer, and a clock repair on the global routes
----------------------------------------------------------------------------------------------

The build folder was empty at the start of this run, so the top was built
from synthesis on the slice built again at the same time
(``slice_rebuild.rst``, last section). Three changes aim at the clock
network in the stages that build and route it, ahead of the ECO:

* The tree stage's driver ladder (``BUFx12f``, ``BUFx16f``, ``BUFx24``)
  now takes any buffer on a clock net that misses its target, such as the
  small buffers that the long-wire repair of clock nets
  (``repair_clock_nets -max_wire_length 60``) puts there; before, a driver
  outside the ladder was passed over (commit ``3f27191``). In this tree
  stage 28 of those buffers stepped up, for example
  ``net20418: driver wire20457 to BUFx12f_ASAP7_75t_R, 109.3 to 30.4 ps``.
  At its end a hook of the top (``level_clock_stage`` in
  ``flow/rcu_top/clock.tcl``) steps up clock gates that drive their
  registers directly; it changed one net, and the worst clock net read
  83.8 ps on placed wires.
* The route stage calls a hook of the top (``level_global_route``) after
  the first global route and ahead of its signal repairs. It judges every
  clock net on the global routes, which read within 10 ps of the routed
  wires (``top_clock.rst``), against 90 ps for nets to buffers and a
  lower target for nets to clock pins, steps up drivers of any buffer or
  clock gate, or gives half a net's loads to a copy of its driver, in up
  to five rounds, each legalized and routed again incrementally, and stops
  the stage if a clock net is still over 105 ps.
* The hooks are defined for the top alone, so the slice's stages are
  unchanged.

Before any repair on the global routes the worst clock net read 98.1 ps
(``clknet_3_1_0_clk_regs``, into ``clkbuf_leaf_4_clk_regs``), and the net
into ``wire20554``, 140.8 ps after the ECO of ``6027f17``, read 50.5 ps.

The first try (commit ``38e0b10``, a target of 50 ps to clock pins) made
it worse: stepping up wire-bound leaf drivers bought 2 to 4 ps each, and
their larger inputs and the copies of their drivers, several in one round
on the same clock-gate net, took those nets up::

   clock repair round 0 on the global routes: 88 nets changed, worst 86.5 ps at clkbuf_leaf_0_clk_regs/A (net clknet_3_1_0_clk_regs)
   clock repair round 2 on the global routes: 42 nets changed, worst 105.1 ps at top_clock_split_23/A (net clknet_0_u_apply\/u_slots\/g_slot\[7\].key_clk)
   clock repair round 4 on the global routes: 13 nets changed, worst 153.9 ps at top_clock_split_62/A (net u_apply\/u_slots\/g_slot\[15\].key_clk)

and the stage stopped before detailed routing, as meant. The second try
(commit ``ac58225``) judges clock pins at 56 ps and changes a driver only
where the net into it reads under 85% of the driver target, one driver a
round on each such net, largest slews first::

   clock repair round 0 on the global routes: 40 nets changed, worst 86.5 ps at clkbuf_leaf_0_clk_regs/A (net clknet_3_1_0_clk_regs)
   clock repair round 4 on the global routes: 9 nets changed, worst 92.3 ps at top_clock_split_2/A (net clknet_0_u_apply\/u_slots\/g_slot\[22\].key_clk)

A few nets to clock pins stayed over 56 ps (up to 74.2 ps into a copy).
The route stage's ``repair_design`` then stopped on
``[ERROR EST-0104] inconsistent parasitics state``. A trial on the
slice's tree, with targets tight enough to make the same kinds of edit,
stopped the same way, and ran clean once the hook estimated the placed
wires before the stage estimated the global routes again; the third try
(commit ``91564a3``) does that. These three tries ran the top's placement,
tree and shift stages of the first one, held with ``-o``: the commits
after ``38e0b10`` changed only procedures and settings that the route
stage calls.

The third try (commit ``91564a3``) ran the same clock repair on the
global routes (worst 92.3 ps after five rounds), and the stage's signal
repairs then ran: 838 buffers on 586 nets and 78 resized for slew and long
wires, 46 buffers for 99 setup endpoints, 155 hold buffers for 1,081 hold
endpoints, leaving on the global routes::

   worst slack max 2.7
   worst slack min 5.2

Detailed routing ended with no violations after nine iterations and
1 h 46 min on eight threads (peak 22.5 GB)::

   22987, 3808, 3023, 241, 96, 56, 50, 50, 0

A dry run of the clock repair ahead of the ECO (``flow/lib/eco_clock.tcl``
with ``CLOCK_DRY_RUN=1`` and a gate tolerance of 20 ps) on the extracted
wires of this route read the registers' mean clock arrival at 550.1 ps
and 41 clock gates whose registers clock more than 20 ps after it: the
read data's gate (256 registers) 38.4 ps late, where the route of
``3125272`` had it 53.0 ps late; the latest, a slot key gate of 56
registers, 54.4 ps. The run then stopped on a leaf net that it could not
repair::

   Error: eco_clock.tcl, 199 clock net clknet_leaf_74_clk_regs reaches 56.4 ps at u_apply/u_slots/g_slot[20].rewrite_reg/CLK, its driver clkbuf_leaf_74_clk_regs (BUFx24_ASAP7_75t_R) switches in 47.9 ps and has no stronger step

so its other decisions were not listed. The top's ECO (commit ``38bd5b8``)
now starts from the route with no clock session ahead of it, since the
three tries with one gave no usable build. Its three sessions repaired
on the route's extracted wires; the clock nets read at most 80.3 ps there
(``top_clock_split_23/A``)::

   5_1_eco_func:  1083 of 59713 standard cells (1.81%) added, resized or moved; estimated func: setup -11.5 ps, hold 2.4 ps, 1 slew
   5_1_eco_shift: 1203 of 59713 standard cells (2.01%); estimated shift: hold 5.6 ps, 1 slew
   5_1_eco:       1202 added, 57 resized (1 of them moved), 0 existing cells moved, 1259 of 59713 (2.11%); estimated func: setup -2.9 ps, hold 2.4 ps, 1 slew

Its detailed routing of every net read 24348, 4710, 3197, 255, 59, 39, 39, 1, 1, 1
violations over its first ten iterations and then 0 in the eleventh
(``ECO route left 0 violations``). The session wrote its database and
was stopped while it extracted the new wires, at the end of the session
of 2026-12-23; the extraction was run again on the saved database with
the same commands (``extract_parasitics`` with the kit's rules), and its
SPEF equals the final stage's, date aside.

Sixth route: final stage, a threshold-voltage swap and the sign-off run
-----------------------------------------------------------------------

The final stage and the views of the ECO's database were built by make
with the place, tree and shift stamps held (``-o``), as for the route. A
sign-off run on it (not recorded, stopped at its DRC once the cause was
known) failed electrical on two pins at SS::

   fail slew/func/SS: 2 pins over; worst _40975_/A 0.16 ns (at most 0.15), _40971_/A 0.1549 ns (at most 0.15)

Both are single loads of ``BUFx2_ASAP7_75t_L`` placement buffers
(``place15346``, ``place15344``) at the south edge, 40 um from their
loads, whose wires the ECO's route laid again after its repair had judged
them on estimates (the ECO's estimate left 1 pin over). The top now
finishes from a swap stage after its ECO (commit ``6398cf7``,
``flow/lib/eco_swap.tcl``, the ECO revision's stage run with the base's
constraints): it reads the ECO's extracted wires and moves the driver of
each net over 98% of the limit to the next faster threshold voltage of
the same cell, whose layout is the same, so that no wire changes::

   func: 160.0 ps at _40975_/A, driver place15346 from BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL
   func: 154.9 ps at _40971_/A, driver place15344 from BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL
   func: setup 1.3 ps, hold 5.3 ps, 0 pins over 150.0 ps
   shift, round 1: 0 nets over 147.0 ps (98% of 150.0 ps)

``signoff run signoff/rcu_top.toml --record -j 6`` on the swapped build
ended in ``SIGNOFF OPEN rcu_top (not signed off): 28 passed; open:
clocks``, with setup +1.3 ps and hold +5.3 ps, 8,686.6 um2 of standard
cells and 150.2 mW with the slices (``signoff.csv``). Electrical passed,
its worst pin the swapped net's load at 145.1 ps at SS.
Clocks failed on fewer pins than in ``6027f17``::

   fail port_skew/func/SS/core_clk: 0.072841 ns (at most 0.0625), u_flush/state[0]_reg/CLK at 0.4349, mean 0.5077; 23 of 830 port registers over
   fail slew/func/TT: 68.844 ps (at most 60), u_apply/slot_line[576]_reg/CLK; 14 of 9656 pins over

``make check-clock`` passed the top at SS (every clock network pin at
most 79.4 ps against 110 ps, 134.5 ps in ``6027f17``) and failed it at
TT (68.8 ps on gated clock pins against 60 ps); the slice passed at both
corners. ``make check-ir`` passed (1.677% on VDD and 1.700% on VSS,
summed over both levels, against 3%). ``make check-flat`` failed on hold at FF, in
func and in shift, by 2.7 ps on one path from a slice's status register
to the top (``u_slice1/stat_misses[1]_reg/QN`` to
``u_registers/misses_seen[7]_reg/D``); setup passed (+1.3 ps func SS),
and the top's own sign-off read that path through the slice's timing view
with at least 5.3 ps. The closing notes of ``signoff help closing`` give
4 to 6 ps worse hold in flat timing than in a block's view; the seventh
route's ECO repairs hold with 5 ps more margin.

A reading of the final database at each corner (without derates, on the
final stage's SPEF) traced both:

* The 14 clock pins over 60 ps at TT hang on five nets at the south edge
  under slot key gates: four are driven by the long-wire repair's
  buffers (``BUFx12f``/``BUFx16f`` in SL) with 11 or 12 loads across 30
  to 35 um, at 60.0 to 61.7 ps, and one by a ``BUFx24`` with 19 loads
  over 17 by 29 um fed at 36.9 ps, at 68.8 ps. The route stage judged
  clock pins at 56 ps on the global routes, and the ECO's route laid these
  nets again.
* The port registers (819 found by the reading, 830 by sign-off) spread
  from 79.3 ps early to 53.5 ps late around their mean. The early ones sit
  on free-tree leaves near the root (``clknet_leaf_41``, ``_30``, ``_31``,
  ``_11`` and others, 430 to 450 ps against a mean of 528 ps), the late
  ones behind the read data's gate. On the tree stage's placed wires the
  same registers spread from -57 to +36 ps, so the routed wires widened
  the spread by about 40 ps, most on the early side.

Seventh route: port registers balanced on the global routes
-----------------------------------------------------------

Two changes to the route stage's clock repair of the top (commit
``0ff2c9d``, ``flow/rcu_top/clock.tcl``):

* After the clock nets' rounds, the port registers of each leaf net that
  clock more than 35 ps before their clock's mean move to a copy of the
  leaf's buffer, placed at their centre, whose input comes through delay
  buffers (``BUFx2``, about 20 ps each) from the leaf's input net; the
  leaf's other registers stay. Two rounds, each legalized and routed
  again incrementally.
* Clock pins are judged at 50 ps on the global routes (was 56), and each
  pin against its own target: buffer inputs at 90 ps, clock pins of
  registers, gates and SRAMs at 50 ps. Two rounds against the driver
  target alone follow the five, where a net is still over it.

A first trial (the 50 ps target judged against whole nets, as before)
stepped up and copied drivers for buffer pins that were under 90 ps, and
its fifth round ended at 110.8 ps on a slot key gate's first net, so the
stage stopped before detailed routing, as meant. The second trial, run
from the held tree of the sixth route, read::

   clock repair round 0 on the global routes: 59 nets changed, worst 88.7 ps at u_apply/slot_line[576]_reg/CLK
   clock repair round 4 on the global routes: 11 nets changed, worst 86.5 ps at clkbuf_leaf_0_clk_regs/A
   port registers on the global routes, round 0: core_clk: 819 port registers, mean 590.3 ps, from -66.4 to +55.3 ps
   port registers on the global routes after balancing: core_clk: 819 port registers, mean 610.0 ps, from -34.3 to +35.5 ps
   clock nets on the global routes after the port registers' balance: worst 89.9 ps at clkbuf_leaf_0_clk_regs/A

The balance moved the port registers of 30 leaves behind two or three
delay buffers each. After the stage's signal repairs the global routes
read::

   worst slack max -2.4
   worst slack min 6.9

against +2.7 and +5.2 ps in the sixth route; the setup miss is one
endpoint, ``ing0_ready_reg/D``, a port register that the balance clocks
later. The stage went on to detailed routing. This route runs in a
folder of its own with the command and files of the make rule (commit
``0ff2c9d``, the tree of the sixth route held), so that it can be taken
into the build once routed; its ECO then repairs to the targets of the
ECO revision (``eco_revision.rst``, last section).

Detailed routing ended with no violations after nine iterations and
1 h 45 min on eight threads (peak 22.7 GB)::

   23290, 4191, 3080, 328, 97, 29, 27, 27, 0

The routed database, its log and reports were then taken into
``build/rcu_top``: the route stage's stamp was written by make from the
committed files, and make built the ECO, swap, final stage and views from
it, with the place, tree and shift stamps held as before. The ECO's
first session read the route against its new targets::

   cells since the routed database: 4077 added, 172 resized (76 of them moved), 0 removed, 0 existing cells moved, 4249 of 60458 standard cells (7.03%) added, resized or moved

Its other two sessions added 57 cells (4,308 of 60,458, 7.13%, before
its route; estimated func setup -9.4 ps, hold -3.6 ps, 0 slew). Its
detailed routing of every net ended with no violations after ten
iterations (24199, 4791, 3382, 314, 75, 37, 8, 1, 1, 0), but on the
extracted wires::

   after route, extracted func: setup -61.3 ps, hold 8.6 ps, 120 slew, 0 capacitance violations, clock nets at most 80.8 ps at clkbuf_leaf_0_clk_regs/A

The swap stage then found 31 nets over 147 ps in its first round (up to
517.0 ps at ``u_apply/slot_delta[196]_reg/D``) and stopped, as meant, on
a driver with no faster flavour::

   Error: eco_swap.tcl, 101 _41098_/A reaches 161.9 ps and its driver wire33530 (BUFx3_ASAP7_75t_SL) has no faster flavour

so this build has no final stage and no sign-off run. A reading of the
ECO's database put the drivers of the worst nets (``_37823_``,
``place14451``, ``load_slew33284``, ``hold22822``, ``_53763_``,
``_41562_``, ``wire33530``) all within x 352 to 373 um and y 2 to 15 um,
the south edge at the centre where the line RAM's pins and the
``m_axi_wdata`` registers meet the south band, on nets of 14 to 34 um
of half-perimeter: the 4,308 cells that the ECO added or changed, about
twice the sixth route's, crowded that band, and the route laid its nets
around it. The congestion map of that route was not read.

The clock changes did what they were for. On the ECO's extracted wires,
read as on the sixth route's (no derates)::

   core_clk: 819 port registers, mean 546.2 ps, from -48.2 to +39.0 ps   (sixth route: -79.3 to +53.5)
   core_clk  all sinks  9658  ... worst slew 57.0 ps at TT (limit 60)    (sixth route: 68.8)
   CLOCK PASS (scripts/clock_targets.tcl at TT on 5_1_eco.odb)

So the next build keeps the seventh route and changes the ECO: its
revision targets brought too many cells into the south band at once.
Candidates are a lower slew target in the route stage, whose repair is
legalized and routed incrementally with the rest of the design, so that
the ECO's share falls back to the sixth route's, and the restitched scan
chains that would take most hold buffers off (``eco_revision.rst``).

Eighth build: the seventh route with the base's own ECO margins
---------------------------------------------------------------

The seventh route (``5_route.odb`` of commit ``0ff2c9d``, its place, tree
and shift stages held from ``38e0b10``) went through the ECO again with
the margins of ``flow/rcu_top/setup.tcl`` (10% slew margin, 8 ps hold
margin), as the Makefile has them from commit ``3eebd91``. Run with
``make -o build/rcu_top/3_place.sha256 -o build/rcu_top/4_cts.sha256
-o build/rcu_top/4_1_shift.sha256 rcu_top-views`` at 8 threads; the
ECO's three sessions ran with the shift constraints of ``3eebd91``.

* ECO, func then shift: 1,379 of 60,458 standard cells added or resized
  (2.28%), none moved; the func session inserted 411 hold buffer sites
  and read ``after repair, estimated func: setup -9.4 ps, hold -3.5 ps``.
* ECO, third session: 5 more hold buffers, 1,386 cells in all (2.29%,
  against 4,308 in the seventh route's ECO at the revision's targets);
  detailed routing left 0 violations in 1 h 45 min, 570,170 um of wire,
  and read on the extracted wires ``setup -10.8 ps, hold 5.9 ps, 0 slew,
  clock nets at most 81.9 ps``.
* The shift constraints changed while the ECO routed
  (``shift_constraints.rst``, commit ``e14f858``), so the swap stage and
  everything after it read the new ones. Swap stage: func swapped one
  driver (147.9 ps at ``place14639/A``), shift none, and the setup
  session swapped 9 cells on the one failing endpoint against the port
  budgets (``setup -10.8 ps`` to ``+1.2 ps``, hold 5.9 ps).
* The make then went on to rebuild the slice, whose shift stage the new
  constraints changed, and was stopped during the slice's route; the
  slice's shift-stage database and its shift and route stamps in the
  build folder were overwritten by that run, while its route, ECO, final
  stage and views stayed those that the slice signed off with. The top's
  finish and views were run again with the slice's final GDS and views
  held as well (``-o build/rcu_top/5_1_eco.sha256 -o
  build/rcu_slice/6_final.gds -o build/rcu_slice/views.sha256`` added).

Results on its final database:

* ``make check-clock``: ``CLOCK PASS`` at both levels and corners; the
  top's clock network at SS at most 81.9 ps (limit 110), register clock
  pins at TT at most 56.4 ps at ``u_apply/slot_line[47]_reg/CLK`` (limit
  60; sixth route 68.8 ps).
* ``make check-ir``: ``IR PASS``, 1.700% on VSS (limit 3.0%).
* ``make check-flat``: ``FLAT FAIL``, hold at FF misses by 0.4 ps in func
  and shift on ``u_slice1/stat_misses[1]_reg/QN`` to
  ``u_registers/misses_seen[7]_reg/D`` (sixth route: 2.7 ps on the same
  path); setup +2.8 ps at SS.
* Hold buffers (cells named ``hold*``): 11,004 of 61,826 standard cells,
  802.3 um2 of 8,760.4 um2 (9.16%), read by a script outside the flow.
* The first sign-off run ended ``SIGNOFF FAIL rcu_top: 28 passed;
  failed: clocks``, whose only failing item was the pending row for
  clocks with nothing failing under it; with the met clock rows taken out
  of ``signoff/pending`` the command was run again (below).

The flat miss comes from the slice's timing view. Read through the view
(the top's own timing at FF, the same database and wires), the path has
+21.3 ps: the view's clock-to-output table for ``stat_misses[1]`` gives
250.9 ps at its smallest load, derated to 237.2 ps, where flat timing
reaches the slice's output buffer 216.6 ps after the slice's clock pin
(228.0 ps before derating). The view's writer keeps one table per arc,
and it is about 23 ps later than the flat path's early arrival; why it
is not the early path was not traced. The flow's repair constraints for
the next build (base and ECO revision) derate the slices' early arcs to
0.86; read with them, the same path shows -1.2 ps through the view, so
the ECO's hold repair would fix it. No build has been run with that
derate.

Ninth build: restitched chains, new shift constraints, slice-arc derate
----------------------------------------------------------------------

The tree and shift stages of commit ``d2384bb`` (``eco_revision.rst``,
restitch section) went on with ``make -o build/rcu_top/3_place.sha256
-o build/rcu_slice/6_final.gds -o build/rcu_slice/views.sha256
rcu_top-views`` at 8 threads: the place stage held from ``38e0b10``, and
the slice's final GDS and views held as the slice signed off (see the
eighth build).

Two route runs stopped at the clock check on the global routes, before
detailed routing:

* At commit ``9854012``: after the port registers' balance a clock net
  read 118.5 ps at ``top_clock_split_32/A`` (net ``net20419``), over the
  105 ps stop. Commit ``6d1cd82`` added up to three rounds against the
  driver target after the balance. They stepped the net's driver up from
  ``BUFx6f`` to ``BUFx24`` and the net still read 118.5 ps.
* At commit ``6d1cd82``, the same miss. A scratch session that ran the
  stage's global routing and clock rounds and then reported the net
  showed it wire-bound: ``max_length20458`` at x = 403 um drove two
  registers, ``wire20457`` at x = 376 um and three ``BUFx24`` copies at
  x = 336 to 352 um (16.0 fF of wire), which the route stage's rounds had
  made from ``wire20457``'s net of four registers. That net read 53 to
  58 ps against the 50 ps target for clock pins, and after its driver
  reached ``BUFx24`` it was split twice with no change to its slew
  (56.6 ps before each split), each copy's input adding a long wire to
  the net above.

Commit ``47cc558`` lets the route stage split a net only with at least
eight loads. The tree and shift stages are unchanged by both commits (the
new code runs only in the route stage), so their databases were kept and
their stamps written again for the new ``flow/rcu_top/clock.tcl``. With
it, the route run passed the check: clock nets at most 90.0 ps on the
global routes after the balance (one more round after it), and port
registers of ``core_clk`` from -36.1 to +45.2 ps around their mean.

The rest of the build, at commit ``47cc558``:

* Route: detailed routing left 0 violations in 1 h 44 min on eight
  threads (peak 22.4 GB); the global routes read setup +0.8 ps and hold
  +7.7 ps.
* ECO, func session, with the slices' early arcs derated to 0.86 in the
  repair constraints: ``before func: setup -9.1 ps, hold -25.1 ps, 4
  slew``; 552 hold endpoints took 688 hold buffers and 9 slew violations
  7 buffers; ``after repair, estimated func: setup -3.9 ps, hold
  -3.9 ps``. The shift session added 4 hold buffers (8 endpoints).
* ECO, third session: every signal net routed again, 0 violations after
  2 h 02 min (peak 23.4 GB). Since the routed database 1,072 cells were
  added and 12 resized (1 moved), none removed and no existing cell
  moved: 1,084 of 56,244 standard cells (1.93%; eighth build 1,386 of
  60,458, 2.29%). Extracted: ``setup -4.6 ps, hold 4.1 ps, 0 slew, clock
  nets at most 79.7 ps``.
* Swap stage: func and shift swapped no driver (no net over 147 ps); the
  setup session swapped 25 cells on 7 failing endpoints to a faster
  threshold voltage, setup -4.6 to +0.9 ps against the port budgets,
  hold 4.1 ps.
* ``scripts/eco_caps.tcl`` with the final database as both base and
  revision, read for the base's own hold buffers: 465.3 um2 of
  8,428.9 um2 of standard cells (5.52%) in 57,316 standard cells; the
  eighth build had 9.16% in 61,826.

Checks on the ninth build's final database (``make check-flat``, then
``make check-clock``, four threads each, while the sign-off command ran):

* ``make check-flat``: ``FLAT PASS``; setup +0.9 ps (func, SS), hold
  +4.1 ps at FF and +6.2 ps at SS in both modes, no unannotated net. The
  eighth build's miss (-0.4 ps on ``u_slice1/stat_misses[1]_reg`` to
  ``u_registers/misses_seen[7]_reg/D``) is gone, since the ECO repaired
  the slice-to-top paths against the derated view.
* ``make check-clock``: ``CLOCK PASS`` at both levels and corners; the
  top's clock network at SS at most 79.7 ps at ``clock_split_15/A``
  (limit 110), register clock pins at TT at most 56.4 ps at
  ``u_apply/slot_delta[590]_reg/CLK`` (limit 60).

Sign-off of the ninth build: ``signoff run signoff/rcu_top.toml --record
-j 4`` at commit ``47cc558`` (1 h 34 min, most of it in drc, beside
the checks above and a route of another build)::

   SIGNOFF PASS rcu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +0.9 ps, hold +4.1 ps, worst transition 137.7 ps at
``_54265_/B1`` (SS), register clock pins at TT at most 56.4 ps at
``u_apply/slot_delta[590]_reg/CLK`` (0 of 9,656 over 60 ps), port
registers of ``core_clk`` within 57.3 ps of their mean at SS (0 of 830
over 62.5 ps), cell area 8,435.9 um2, power 150.3 mW, wire 582,630 um.
``make check-ir`` then read ``IR PASS``, 1.700% on VSS (limit 3.0%).
The mutant check passed with a survivor noted (mutant 100, in the
eviction queue's full flag of a slice copy) that the run's draw names;
it was not followed up.
