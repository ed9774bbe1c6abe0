ECO revision of the slice, trial
================================

The ECO revision re-signs each level with 10 ps of hold uncertainty and a
110 ps transition limit. It is built by ``flow/eco_revision.mk`` in
``build/LEVEL_eco`` from a copy of the base's ``6_final.odb``, with the
constraints ``constraints/LEVEL_eco_MODE.sdc``, which read the base's and
tighten both figures. The three sessions of the ECO stage (func, shift,
func with the route) repair against these constraints, then the final
stage and the views run as for the base. Its sign-off configurations are
``signoff/rcu_slice_eco.toml`` and ``signoff/rcu_top_eco.toml``.

This record covers one trial of the slice's revision in
``build/rcu_slice_eco_trial``, from the base slice's ``6_final.odb`` of
10:29 UTC, on four threads (``REVISION_SUFFIX=_eco_trial``,
``REVISION_THREADS=4``). The ECO sessions ran as plain commands equal to
the rules' recipes, and the final stage and the views ran through the
rules. The real revision, on eight threads in ``build/rcu_slice_eco``,
was not run, because the base slice's ``4_cts.sha256`` no longer matches
``flow/lib/cts.tcl`` and make would build the base slice again from its
clock tree. The top's revision was not run.

Repairs
-------

Against the revision's constraints the base slice had 268 pins over
110 ps and a hold slack of +1.6 ps. The first session sized 38 cells and
added 337 buffers for transition, and 34 hold buffers with the stage's
5 ps margin::

   before func: setup 13.7 ps, hold 1.6 ps, 268 slew, 0 capacitance violations, clock nets at most 67.5 ps at clkbuf_4_14_0_g_bank[2].u_bank/u_buffer/g_entry[0].entry_clk/A
   [INFO RSZ-0039] Resized 38 instances.
   [INFO RSZ-0038] Inserted 337 buffers in 195 nets.
   [INFO RSZ-0032] Inserted 34 hold buffers.
   cells since the routed database: 371 added, 38 resized (8 of them moved), 0 removed, 0 existing cells moved, 409 of 36986 standard cells (1.11%) added, resized or moved

Legalization placed the 409 new and resized cells at most 9.8 um from
where the repair put them, and moved no locked cell. The shift session
and the last func session found nothing more to repair. Detailed routing
of every signal net took 47 minutes and five iterations (10,380, 1,154,
701, 7, 0), with a peak of 17.2 GB::

   ECO route left 0 violations
   after route, extracted func: setup 16.9 ps, hold 3.6 ps, 6 slew, 0 capacitance violations, clock nets at most 68.1 ps at clkbuf_4_14_0_g_bank[2].u_bank/u_buffer/g_entry[0].entry_clk/A

Sign-off
--------

``signoff run signoff/rcu_slice_eco.toml -D build=build/rcu_slice_eco_trial
--out build/signoff/rcu_slice_eco_trial -j 3`` took 22 minutes and ended
in ``SIGNOFF FAIL``, with 28 checks passed, among them frozen (no change
to ports, pins, pin order, outline, clock tree or logic), equiv, rtl,
slack in both modes at every corner, routing, drc, ir and the goal of at
most 4% changed cells (1.13% by the command's figures, which count the 8
resized cells that moved once more)::

   FAIL  electrical   7 of 13 items passed, 407 s
         fail slew/func/SS: 6 pins over; worst place5024/A 0.127 ns (at most 0.11), _43605_/A1 0.1269 ns (at most 0.11)
         fail slew/func/TT: 1 pins over; worst wire8113/A 0.1181 ns (at most 0.11)
         fail slew/func/FF: 1 pins over; worst wire8113/A 0.1201 ns (at most 0.11)
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for rcu_slice_eco: run once with --record, and commit it

The shift mode reads the same six pins. The record check fails because
the trial was not run with ``--record``.

.. list-table::
   :header-rows: 1

   * - figure
     - base slice, revision's constraints
     - trial of the revision
   * - setup WNS at SS (ps)
     - +13.7
     - +16.9 (func)
   * - hold WNS, every mode and corner (ps)
     - +1.6 (func, flow)
     - +3.6 (FF, both modes)
   * - pins over 110 ps (SS / TT / FF)
     - 268 at SS (flow)
     - 6 / 1 / 1
   * - worst transition (ps)
     - 130.2 (base sign-off)
     - 127.0 at ``place5024/A`` (SS)
   * - clock network transition at SS (ps)
     - 67.5
     - 68.1
   * - cells added, resized or moved
     - n/a
     - 409 of 36,986 (1.11%, at most 4%)
   * - hold buffers, share of standard-cell area
     - 7.6%
     - 7.6% (438.8 of 5,748.9 um2), 2.5 um2 of it new
   * - routing violations
     - 0
     - 0

The revision's own checks passed on the trial. ``scripts/eco_caps.tcl``
counted 409 of 36,986 cells changed (1.11%) and hold buffers at 7.63% of
the standard-cell area, and it failed as it should against the base's
``4_cts.odb`` (``ECO CAPS FAIL: 39.44% of the base's cells changed``) and
against a missing database. The floorplan check passed 9 of 9 items on
the final database with the fill set apart (54.9% utilization). The clock
targets passed at SS (clock network at most 68.1 ps against 110 ps) and
at TT (clock pins at most 44.4 ps against 60 ps). ``scripts/handoff.sh``
wrote the 14 files of the revision's slice to a scratch folder, with
constraints that name their reference registers, 10 ps of hold
uncertainty and the 110 ps limit.

Most hold buffers are the base's own, from its 12 ps hold margin, and
``scripts/eco_caps.tcl`` counts all of them against the 10% cap.

Open
----

The six pins lie on three nets. The net of ``_33430_`` (an ``AO21x1``
driving ``place5024`` and ``_43605_``) read under the repair's target
before the route and 127 ps after it, since every signal net was routed
again and this one came out longer. The net ``net8092`` runs from the
``BUFx16f`` ``load_slew8116`` to 16 scan-enable pins of the bank queues'
clock gates and to ``wire8113``. It is over 110 ps at every corner, was
over in the load measurement too (``eco_load.rst``), and the repair left
it as it was in all three sessions. Two changes are open for the next
trial: a larger slew margin for the revision (``ECO_SLEW_MARGIN``, for
example the 25% of the top's route), and a way to split ``net8092``,
whose driver is already the strongest buffer.

Not run or not checked:

* The real revision in ``build/rcu_slice_eco`` and its sign-off run.
* The top's revision, its repair constraints
  (``constraints/rcu_top_eco_repair_MODE.sdc``) and its configuration,
  which was only validated.
* The revision's flat timing (``make check-flat-eco``) and IR sum
  (``make check-ir-eco``), and the top's caps, clock and floorplan
  checks, which need the top's revision. Their scripts were checked only
  for their options and for failing on a missing input.
* The hold cap of ``scripts/eco_caps.tcl`` was not seen to fail.
* The third session reported its figures after the route and then
  stopped with ``invalid command name "ics_read"`` at the last line of
  ``flow/lib/eco.tcl``, because that file was edited while the session
  ran. Its database had been written before, so the trial went on from
  it.

The slice's revision, signed off
--------------------------------

Three changes followed the trial's two misses, and the revision was then
built in ``build/rcu_slice_eco`` from the base slice's ``6_final.odb`` by
``make REVISION_THREADS=4 rcu_slice_eco-views rcu_slice_eco-final``, with
the files of commit ``51792d2`` (the base slice's clock tree and ECO
stamps held with ``-o``, since ``flow/lib/cts.tcl`` and
``flow/lib/eco.tcl`` changed after the base slice was built):

* ``flow/lib/eco.tcl`` repairs slew in both modes, and then gives the
  farther half of the loads of each signal net still over the repair's
  target a buffer of their own. ``repair_design`` leaves out nets that
  hold a constant in the mode: ``net8092`` carries the scan enable to 16
  clock gates, is constant under case analysis in both modes, and
  sign-off still limits its transition.
* The revision repairs slew to 15% under its limit
  (``REVISION_SLEW_MARGIN``). A first try at 25% changed 1,904 added and
  184 resized cells in its first session, 5.65% of the slice's cells,
  over the 4% cap, and was stopped there.
* A new stage, ``flow/lib/eco_swap.tcl``, runs on the routed database
  after the ECO: it swaps the driver of each net over 98% of the limit to
  the next faster threshold voltage of the same cell, whose layout is the
  same, so that no wire changes, in func and then shift.

The first session found 368 slew violations, sized 59 cells and added
616 buffers, buffered the far loads of three constant nets (the scan
enable's ``net8092`` at 119.4 ps, ``net8091`` at 103.5 ps and
``net8090`` at 99.5 ps, against a target of 93.5 ps), and added 39 hold
buffers. The shift session added nothing, and the last func session 2
hold buffers. Detailed routing of every signal net took 52 minutes on
four threads and five iterations (10,447, 1,280, 747, 27, 0)::

   cells since the routed database: 660 added, 59 resized (15 of them moved), 0 removed, 0 existing cells moved, 719 of 36986 standard cells (1.94%) added, resized or moved
   ECO route left 0 violations
   after route, extracted func: setup 30.0 ps, hold 4.0 ps, 2 slew, 0 capacitance violations, clock nets at most 67.7 ps at clkbuf_4_14_0_g_bank[2].u_bank/u_buffer/g_entry[0].entry_clk/A

The swap stage then took the two nets left over 107.8 ps::

   func: 110.6 ps at _43721_/B, driver _43719_ from AO21x1_ASAP7_75t_R to AO21x1_ASAP7_75t_L
   func: 110.0 ps at place5224/A, driver _31517_ from AOI21x1_ASAP7_75t_R to AOI21x1_ASAP7_75t_L
   func: setup 29.8 ps, hold 4.0 ps, 0 pins over 110.0 ps

``signoff run signoff/rcu_slice_eco.toml --record -j 4`` took 23 minutes
and ended in ``SIGNOFF PASS rcu_slice_eco: 29 passed``, with frozen
(ports, pins, pin order, outline, clock tree and logic unchanged against
the base's ``6_final.odb``), equiv, slack in both modes at every corner,
electrical, the goal of at most 4% changed cells and drc among them. It
wrote its figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - base slice, its own sign-off
     - revision, its own sign-off
   * - hold uncertainty / transition limit
     - 5 ps / 150 ps
     - 10 ps / 110 ps
   * - setup WNS at SS (ps)
     - +13.7
     - +29.8 (func)
   * - hold WNS, worst corner (ps)
     - +7.2 (FF)
     - +4.0 (FF, both modes)
   * - worst transition (ps)
     - 130.2
     - 106.2 at ``_40301_/B`` (SS)
   * - cells added, resized or moved (at most 4%)
     - n/a
     - 721 of 36,986 (1.95%): 660 added, 61 resized, 0 moved
   * - hold buffers, share of standard-cell area (under 10%)
     - 7.64%
     - 7.60% (439.3 of 5,778.5 um2), 3.0 um2 of it new
   * - standard-cell area (um2)
     - 5,711.2
     - 5,778.5
   * - power at SS (mW)
     - 32.9
     - 32.9
   * - routing violations
     - 0
     - 0

The cell counts are ``scripts/eco_caps.tcl``'s (``ECO CAPS PASS``); the
command's own figure is 1.99%. The floorplan check passed 9 of 9 items on
the revision's final database, and the clock targets passed at SS (clock
network at most 67.7 ps, sinks at most 50.7 ps, against 110 ps) and at TT
(sinks at most 44.3 ps against 60 ps). The cap check was seen to fail on
a bad input: a copy of the base with 500 unplaced ``BUFx24`` cells named
``hold_bad_*`` added gave ``ECO CAPS FAIL: hold buffers take 11.05% of
the standard-cell area, not under 10.0%``.

Open on the slice's revision:

* In this build the ECO's route laid the clock nets again with every
  other net. The revision's route now keeps the base's clock wires
  exactly (``ECO_CLOCK_WIRES=keep``), so the committed stage differs from
  the one that built these figures. A first try at keeping them as
  routed wires left in place stopped detailed routing on DRT-0206 (Top
  routing, "Clock repair before the ECO, second try").
* The top's revision, which is timed on this revision's views, was not
  run.

The slice's revision on the base built from an empty folder
-----------------------------------------------------------

Once the slice's base had been built again from synthesis in an empty
build folder (``slice_rebuild.rst``, last section),
``make rcu_slice_eco-views rcu_slice_eco-final`` built the revision on it
with the files of commit ``38e0b10`` and later, whose changes touch neither
the slice nor the revision's scripts. The base's stamps were not held, so
this is the revision that a clean checkout builds. It took about 65
minutes on eight threads, beside the top's tree stage.

::

   cells since the routed database: 648 added, 55 resized (12 of them moved), 0 removed, 0 existing cells moved, 703 of 37004 standard cells (1.90%) added, resized or moved
   after route, extracted func: setup 26.2 ps, hold 3.7 ps, 0 slew, 0 capacitance violations, clock nets at most 72.2 ps at clkbuf_4_14_0_g_bank[2].u_bank/u_buffer/g_entry[0].entry_clk/A

``signoff run signoff/rcu_slice_eco.toml --record -j 4`` ended in
``SIGNOFF PASS rcu_slice_eco: 29 passed``. The project's own checks of the
revision's slice passed: ``make check-rcu_slice_eco-caps``
(``ECO CAPS PASS``), ``make check-rcu_slice_eco-floorplan`` (9 of 9), and
``scripts/clock_targets.tcl`` at SS and TT on both the base and the
revision (``CLOCK PASS`` four times; run by hand with the variables of
``make check-clock-eco``, whose top half needs the top's revision).

.. list-table::
   :header-rows: 1

   * - item
     - base (limits of the base)
     - ECO revision (10 ps hold uncertainty, 110 ps)
   * - setup, func SS
     - +14.4 ps
     - +26.2 ps
   * - hold, worst corner and mode
     - +7.6 ps (FF)
     - +3.7 ps (FF, a scan input)
   * - worst signal transition at SS
     - 138.6 ps (limit 150)
     - 106.1 ps (limit 110, ``_28917_/A1``)
   * - clock network at SS (``clock_targets.tcl``)
     - 67.8 ps
     - 72.2 ps
   * - clock pins at TT
     - 39.4 ps
     - 38.3 ps
   * - port registers' skew at SS
     - 23.7 ps
     - 24.2 ps
   * - IR drop, worse rail
     - 0.43%
     - 0.43%
   * - standard-cell area
     - 5,712.5 um2
     - 5,779.4 um2
   * - cells added, resized or moved (``eco_caps.tcl``)
     - n/a
     - 705 of 37,004 (1.91%): 648 added, 57 resized, 0 moved
   * - hold buffers' share of standard-cell area
     - 7.66% (437.5 um2, the check's 440.6 um2 less the 3.1 new)
     - 7.62% (440.6 um2, 3.1 um2 of it new)

The sign-off command's figure is 1.94% changed (``eco_changed_cells_pct``)
and the own check's 1.91%; the difference was not traced. Both are under
the 4% cap.

The top's revision on the sixth route's base, stopped before its route
----------------------------------------------------------------------

``make rcu_top_eco-views`` started the top's revision on the sixth
route's final database (``build/rcu_top/6_final.odb`` after the swap
stage of commit ``6398cf7``, place, tree and shift stamps of the base held
with ``-o``), timed on the slice revision's views above. Its first two
sessions repaired on the base's extracted wires against the revision's
limits::

   before func: setup -1.3 ps, hold 0.3 ps, 689 slew, 0 capacitance violations, clock nets at most 79.4 ps at top_clock_split_2/A
   [INFO RSZ-0034] Found 713 slew violations.
   [INFO RSZ-0038] Inserted 986 buffers in 652 nets.
   [INFO RSZ-0046] Found 1647 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1640 hold buffers.
   cells since the routed database: 2633 added, 145 resized (68 of them moved), 0 removed, 0 existing cells moved, 2778 of 60915 standard cells (4.56%) added, resized or moved
   cells in this shift session: 72 added, 0 resized (0 of them moved), 0 removed, 0 existing cells moved
   cells in this func session: 52 added, 14 resized (0 of them moved), 0 removed, 0 existing cells moved
   cells since the routed database: 2757 added, 158 resized (68 of them moved), 0 removed, 0 existing cells moved, 2915 of 60915 standard cells (4.79%) added, resized or moved
   after repair, estimated func: setup -6.0 ps, hold -7.2 ps, 6 slew, 0 capacitance violations, clock nets at most 80.3 ps at top_clock_split_23/A

``scripts/eco_caps.tcl`` on the shift session's database (the last one
saved) read::

   cells changed: 2705 added, 145 resized, 0 moved, 0 removed, 2850 of 60915 base cells (4.68%, at most 4.0%)
   hold buffers: 867.9 um2 of 8924.0 um2 standard cells (9.73%, under 10.0%), 124.1 um2 of them added by the revision
   ECO CAPS FAIL: 4.68% of the base's cells changed, over 4.0%

The revision was stopped at the start of its route: it was over the 4%
cap before routing, and the base itself was open on clocks, which the
revision freezes. The base does not leave the revision enough room: its
ECO repaired data nets to 135 ps (10% under 150 ps) and hold to a margin
of 8 ps over its 5 ps of uncertainty (13 ps in all), against the
revision's 8 ps over 10 ps (18 ps), so 689 pins between 110 and 135 ps
and 1,647 endpoints between the two hold targets fell to the revision.
From commit ``0ff2c9d`` the base's ECO repairs to the revision's targets:
slew to 93 ps (38% under 150 ps) and hold to a margin of 13 ps over its
5 ps of uncertainty (18 ps in all, as the revision). A trial of that func
session on the sixth route changed 4,014 of the base's 59,713 cells
(6.72%; the base has no cap) and read ``after repair, estimated func:
setup -11.8 ps, hold -3.6 ps, 0 slew``. The hold buffers' share is the
other limit: the base's own hold buffers took 8.6% of its cell area in
the sixth route (10,180 ``BUFx2``), and with the revision's hold repair
moved into the base that share grows towards the 10% cap. Two readings bear on it:

* A trial of the same func session with the kit's hold cells
  (``HB*xp67``, which the flow's list of cells that no tool may use
  bars) freed for hold repair inserted 1,545 hold buffers of 232.4 um2,
  against 1,555 of 211.6 um2 without them, and left the hold buffers at
  9.95% of the cell area. They do not save area here, and the flow keeps
  them barred.
* The sixth route's final database holds 10,201 cells named ``hold*``.
  Following each one's output through any further hold buffers to the
  pins that it serves: 6,037 of them (440.1 um2, 5.1% of the top's cell
  area) end only on scan-in pins, 409 on data pins of registers, 391 on
  logic and scan-in pins, 3,263 on logic and 101 on SRAM pins. Most of
  the top's hold buffers serve scan-in pins: 3,421 of the 9,656 scan-in
  pins are driven by a hold buffer. One link was read at FF in func,
  whose constraints leave ``scan_en`` free so that scan-in pins are
  timed: ``u_apply/line_capture[188]_reg`` launches at 271.3 ps on the
  capture gate's branch, ``u_apply/slot_delta[116]_reg`` captures at
  331.5 ps on a slot key gate's branch, and four hold buffers give it
  +27.2 ps. So at least there the skew between the gated branches of
  chain neighbours, which are stitched by place before the tree exists,
  sets the buffers. The links were not counted by cause: a script that
  tried to pair every link's launch and capture clocks matched only 47
  links and was not relied on. Stitching chains again after the tree by
  clock branch, or lockup latches on links from a late branch to an early
  one, are the candidates; neither was tried.

The seventh route's ECO with those targets added 4,308 cells and left
setup at -61.3 ps and 120 pins over 150 ps on its extracted wires
(``top_route.rst``, seventh route), so the Makefile went back to the
base's own ECO margins; the revision's fit stays open.

Scan chains restitched by clock leaf: trials on the tree stage and on the sixth route
-------------------------------------------------------------------------------------

The place stage stitches the top's 20 own chains by location before the
tree exists. On the sixth route's final database (commit ``6398cf7``),
each scan-in pin was followed back through any hold buffers to the
register that drives it, and the two registers' leaf clock nets
compared: of the 9,636 links between two registers, 2,250 join registers
of one leaf net and carry no hold buffer, and 7,386 join registers of two
leaves and carry all 6,424 hold buffers on scan-in paths (3,424 links
have at least one). The top's chain registers hang on 1,111 leaf nets of
at most 20 registers (8.7 on average).

``flow/lib/scan_restitch.tcl`` reorders the registers inside each of the
level's own chains after the tree is built: each chain keeps its
registers, its first and last register and its ports; the others are
grouped by leaf net, the leaves follow the serpentine order of their
centres along the chain's stripe (as the place stage runs its stripes),
and the registers of a leaf follow one another from the one nearest the
last register linked. It runs at the start of the top's last clock step
of the tree stage (``level_clock_stage`` in ``flow/rcu_top/clock.tcl``);
the slice is not changed.

Trial scripts outside the flow judged it before any build:

* On the sixth route's final database with its extracted wires, func at
  FF, the hold demand of each link was estimated as the capture clock's
  arrival less the launch clock's, plus the 5% early and late derates on
  the two clock paths below their last common driver. Summed over the
  links, and counted above 10 ps, for the stitched order and three
  reorderings computed on the same database (not applied):

  .. list-table::
     :header-rows: 1

     * - order
       - links within one leaf
       - demand summed
       - links over 10 ps
       - links over 20 ps
       - link length, centre to centre
     * - as stitched by place
       - 2,252
       - 84,064 ps
       - 2,619
       - 1,343
       - 18,127 um
     * - by leaf, leaves in serpentine order (the flow's choice)
       - 7,274
       - 31,768 ps
       - 985
       - 526
       - 35,210 um
     * - by leaf, leaves walked by their parent driver
       - not counted
       - 22,188 ps
       - 616
       - 333
       - 52,209 um
     * - by leaf, leaves walked by the whole tree
       - not counted
       - 18,652 ps
       - 504
       - 248
       - 76,460 um

  The tree walks gain less than the leaf grouping and add 17,000 to
  41,000 um of link length against 562,267 um of routed wire in the
  seventh route, where the south band was already crowded, so the flow
  groups by leaf alone. The demand is an estimate: it leaves out each
  link's own data delay and the scan-in hold time, so it ranks orders but
  does not count buffers.
* On the tree stage's database held for the sixth and seventh routes
  (``build/rcu_top/4_cts.odb``), the restitch ran in 7 minutes with 3
  threads and left the 84 chains tracing with no error and the top's 20
  chains at 482 or 483 registers; ``scripts/scan_shift.sh`` shifted its
  patterns through all 84 chains of the restitched database
  (``SCAN PASS``, longest 483 flops). On the tree stage's placed-wire
  estimates, shift at FF, scan-in pins under 18 ps of hold slack went
  from 77 to 37, and the half-perimeter of the scan-in nets (the whole
  QN nets that the scan-in pins hang on) from 28,256 to 52,701 um. That
  reading used the shift constraints of before commit ``e14f858``, which
  left the registers behind clock gates untimed in shift
  (``shift_constraints.rst``), so it counts only ungated registers and is
  not a result.

The top's tree and shift stages were then run in the flow at commit
``d2384bb`` (``make -o build/rcu_top/3_place.sha256 -o
build/rcu_slice/6_final.gds -o build/rcu_slice/views.sha256
build/rcu_top/4_1_shift.odb``, 8 threads, place stage held from
``38e0b10``). The tree stage's log reads ``scan restitch: links within
one leaf and across leaves, stitched 2252/7384, restitched 7274/2362``.
The restitch comes after the tree stage's own hold repair, which had
inserted 4,005 hold buffers for the stitched order, and takes off those
that the moved scan-in pins leave with no load. Cells named ``hold*``,
counted by a script outside the flow on each database:

.. list-table::
   :header-rows: 1

   * - database
     - standard cells
     - hold buffers
     - share of standard-cell area
   * - tree stage, stitched order (eighth build)
     - 57,443
     - 7,650
     - 6.66%
   * - tree stage, restitched
     - 52,239
     - 2,543
     - 2.32%
   * - shift stage, stitched order, old shift constraints (eighth build)
     - 57,584
     - 7,791
     - 6.78%
   * - shift stage, restitched, new shift constraints
     - 54,042
     - 4,346
     - 3.90%

On the restitched tree database, before the shift stage, 484 endpoints
missed hold in func and in shift (worst -74.9 ps at
``u_apply/slot_line[739]_reg/SI``, a link from an ungated register at
462.8 ps to a slot key gate's register at 635.7 ps), against 7 on the
stitched one, whose misses the tree stage had repaired; the shift stage
repaired them with 1,803 hold buffers, its timing then reading hold
+7.0 ps. ``make check-rcu_top-scan`` on the restitched tree database:
``SCAN PASS: 84 chains shifted their patterns through, longest 483
flops``. The route and ECO of this build have not been run, so its
effect on the ECO's hold buffers and the final share is not measured.

The ninth build's route and ECO (``top_route.rst``, ninth build) ended
with 465.3 um2 of hold buffers in 8,428.9 um2 of standard cells (5.52%,
``scripts/eco_caps.tcl``), against 9.16% in the eighth build, and its
base ECO changed 1,084 cells (1.93%) against 1,386 (2.29%).

The top's revision on the ninth build, first two sessions
---------------------------------------------------------

The revision's func and shift sessions were run by hand outside make on
a copy of the ninth build's final database (commit ``47cc558``), with
the settings that ``flow/eco_revision.mk`` gives the top (the revision's
repair constraints, slew margin 15%, hold margin 8 ps, the slice
revision's views of the build folder, two threads), in a scratch
folder. Their route was not run::

   before func: setup 0.9 ps, hold -0.9 ps, 809 slew, 0 capacitance violations, clock nets at most 79.7 ps at clock_split_15/A
   [INFO RSZ-0034] Found 832 slew violations.
   [INFO RSZ-0039] Resized 150 instances.
   [INFO RSZ-0038] Inserted 1213 buffers in 763 nets.
   [INFO RSZ-0046] Found 530 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 545 hold buffers.
   cells in this func session: 1762 added, 155 resized (70 of them moved), 0 removed, 0 existing cells moved
   after repair, estimated func: setup -1.2 ps, hold -9.0 ps, 2 slew, 0 capacitance violations, clock nets at most 81.9 ps at clock_split_15/A
   before shift: setup 5218.8 ps, hold 5.4 ps, 1 slew, 0 capacitance violations, clock nets at most 79.0 ps at clock_split_15/A
   cells in this shift session: 21 added, 0 resized (0 of them moved), 0 removed, 0 existing cells moved

``scripts/eco_caps.tcl`` on the shift session's database::

   cells changed: 1783 added, 155 resized, 0 moved, 0 removed, 1938 of 57316 base cells (3.38%, at most 4.0%)
   hold buffers: 506.2 um2 of 8605.6 um2 standard cells (5.88%, under 10.0%), 40.9 um2 of them added by the revision
   ECO CAPS PASS

.. list-table::
   :header-rows: 1

   * - base
     - cells changed before the revision's route
     - hold buffers' share
   * - sixth route
     - 2,850 of 60,915 (4.68%)
     - 9.73%
   * - ninth build
     - 1,938 of 57,316 (3.38%)
     - 5.88%

Slew now takes most of the change (1,213 buffers and 150 resized cells
for 832 pins over the 93.5 ps target), and hold 545 buffers. The third
session (func again, with the route) added 137 cells on the sixth
route's base; with as many here the revision would change about 3.6% of
the top's cells, inside the cap with a margin of about 230 cells. The
estimate ``hold -9.0 ps`` after the func session is on placement
estimates of the new buffers' wires; the route session repairs again on
its own extraction. The revision's route, sign-off and checks on this
base are not run.

Clock wires kept through the revision's route
---------------------------------------------

With ``ECO_CLOCK_WIRES=keep`` the revision's route session writes the
clock nets' wires as FIXED and takes their guides off, routes the other
signal nets, writes the clock wires back in their original encoding, and
stops unless every clock net keeps its pins and its wire encoding.

First version (commit ``ce41f85``): kept wires from the session's input
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The first version kept the clock wires as the route session read them.
A scratch build of the slice's revision (four threads) and then the
build folder's (eight threads, 2026-12-26) both reported::

   route: 1101 of 1101 clock nets kept their pins and wires exactly
   ECO route left 0 violations

and a scratch script had found no clock net whose segments and vias
differed from the base. Sign-off of that revision failed on the clock
nets::

   SIGNOFF FAIL rcu_slice_eco (not signed off): 27 passed; failed: routing, drc
   fail rules/Min_Area/M2: 4378 in build/signoff/rcu_slice_eco/routing/violations.txt: clknet_0_clk at 127.521 48.447 um, ...
   fail rules/Min_Area/M3: 232 ..., Min_Area/M4: 329 ..., Min_Area/M5: 25 ...
   fail rules/Corner_Spacing/M3: 8 ..., Corner_Spacing/M4: 4 ...
   fail rule/V1.M2.EN.2: 1787 of 'enclosure of V1 by M2 on one side : 5nm' at (117.98, 31.27) in rcu_slice, ...

Cause: the earlier sessions extract their parasitics, and extraction
writes every wire again in its own encoding and drops pieces of it. The
route session kept those wires, not the base's. A scratch comparison of
each clock net's encoding (objects by name) and shapes against the
base's final database: the revision's shift database (the route
session's input) has 0 of 1,101 encodings and 283 of 1,101 shape sets
the same as the base; the base's ``clknet_0_clk_regs`` has 56 shapes,
the failed revision's 57. The earlier comparison looked at segments and
vias only and missed this.

Second version (commit ``7278730``): kept wires from the base
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The route session now reads the reference database (the base's final
database, ``5_base.odb``), writes each clock net's wire from it into the
session's net (layers, rules, vias and pins matched by name), checks
that its shapes are the base's, and keeps that through the route. The
revision was built again in the build folder (eight threads; the base's
ECO was not made again, since the change leaves the default setting as
it was)::

   route: the wires of 1101 clock nets taken from build/rcu_slice_eco/5_base.odb
   route: the wires of all 36306 routed signal nets other than clock nets were taken off
   route: the wires of 1101 clock nets held as FIXED, their guides taken off
   route: 1101 of 1101 clock nets kept their pins and wires exactly
   ECO route left 0 violations
   after route, extracted func: setup 11.7 ps, hold 4.6 ps, 5 slew, 0 capacitance violations, ...

Its swap stage, final stage and views followed, and the sign-off
command passed::

   SIGNOFF PASS rcu_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The same scratch comparison, on the final databases: 1,101 of 1,101
clock nets with the base's encoding and shapes. The clock figures of
``scripts/clock_targets.tcl`` (the script of ``make check-clock``) and of
the sign-off command, base against revision:

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - revision, clock wires kept
   * - clock nets whose encoding or shapes differ from the base
     - n/a
     - 0 of 1,101
   * - all sinks' latency at SS (min to max, skew)
     - 309.0 to 383.1 ps, 74.1 ps
     - 309.1 to 381.4 ps, 72.3 ps
   * - worst clock network pin, SS / TT
     - 70.7 / 58.6 ps
     - 70.5 / 58.4 ps
   * - sign-off clock latency, port-register skew
     - 324.3 ps, 23.8 ps
     - 323.5 ps, 22.7 ps
   * - sign-off setup / hold
     - +14.0 / +9.2 ps
     - +11.7 / +4.6 ps
   * - changed cells (sign-off's figure)
     - n/a
     - 1.86%

With the wires kept, clock arrivals still move by a few ps through
coupling to the signal wires laid again beside them. The revision that
routed the clock nets again read 72.2 ps against the base's 67.8 ps at
SS on the build of ``df5070f``. Detailed routing with FIXED nets present
has not been tried on the top; the top's revision has not been built.
