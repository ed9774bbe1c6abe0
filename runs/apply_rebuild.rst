Rebuild after the apply-unit change
===================================

The apply unit's line RAM arbitration and its AXI error count changed at
commit ``67adf4e``, so the top is built again from synthesis. The slice's
RTL did not change. Both levels were built in an empty build folder, the
slice from the files of ``3b7f1a0`` and the top from those of
``fc47226`` and later, with eight threads.

Slice
-----

The slice went from synthesis to its views in 1 h 42 min (03:49 to 05:31
UTC). Its ECO changed 2 of 37,264 cells and routed with no violations,
and its ``5_1_eco.odb`` has the same SHA-256 (``209b01f3...``) as the
clean run of ``df5070f`` (``runs/clean_run.rst``), so the build repeats
exactly. ``signoff run signoff/rcu_slice.toml --record`` at ``fc47226``,
whose bench holds the new write-progress and error-pair checks and the
changed apply unit::

   PASS  slack        36 of 36 items passed
   PASS  bench        15 of 15 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS rcu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +14.0 ps, hold +9.2 ps, standard-cell area 5,731.6 um2. The
slice's floorplan check (9 passed) and scan shift (16 chains) pass.

Top, first pass
---------------

Synthesis, floorplan, placement, tree and shift stages ran at
``fc47226`` (05:50 to 06:28 UTC). The route stage stopped in its clock
rounds on the global routes::

   clock nets on the global routes before their repair: worst 545.7 ps at clock_split_33/A (net net20655)
   clock net net20655: 545.7 ps at clock_split_33/A against 90, driver wire20698 (BUFx24_ASAP7_75t_SL) at the top of its ladder, left as is
   Error: route.tcl, 36 cannot create top_clock_split_1 for clknet_3_4_0_clk_regs

Two faults of the top's own clock repair (``flow/rcu_top/clock.tcl``)
show here, neither seen in earlier builds because no earlier tree needed
them. The tree stage had already split ``net20655`` and named the copy
``top_clock_split_1``, and the route stage's rounds count their copies
from 1 again. The tree stage's split of slow nets (``flow/lib/cts.tcl``)
had also put the copy ``clock_split_33`` among the loads that it took,
131 um south of its driver (263.8, 146.6 um to 264.4, 15.1 um), so its
input became one long wire that no later step buffered. Commit
``04202ec`` takes the next free name for a copy and buffers long clock
wires once more (``repair_clock_nets``) at the start of the top's last
clock rounds in the tree stage. Since the top's clock file is an input
of its placement, the top was built again from placement at 07:15 UTC.

On that tree the top's floorplan check (9 passed) and the four-state
simulation pass. The scan shift simulation failed six of the 84 chains
(72, 73, 75, 76, 77 and 83), each with about half its bits wrong from
the first bit out. The kit's cell models switch in zero time, so a
register on a deeper clock leaf captured its neighbour's new value in the
same time step. With a 1 ps clock-to-output delay on each scan flop in
the simulation (commit ``a0ef5c7``, ``tb/scan_shift/flop_delay.sv``),
all 84 chains pass on the same tree. Hold in shift mode is timed by the
sign-off command, not by this simulation.

The changed check still fails a broken chain: the same tree's netlist
with the scan input of ``read_address[5]_reg`` (chain 72) tied low,
given as ``NETLIST``, gives ``SCAN FAIL: 1 of 84 chains failed``.

Top, second pass
----------------

Placement, tree and shift stages ran again at ``04202ec`` (07:15 to
07:50 UTC). The tree stage's new wire repair found 33 long clock wires
and inserted 39 buffers, but the feed that crossed ``u_slice1`` kept
its length: the two buffers that ``repair_clock_nets`` put on it were
legalized to the slice's north and south edges, since no cell can stand
over a slice. The route stage stopped again::

   clock nets on the global routes before their repair: worst 332.9 ps at wire31377/A (net net31335)
   clock repair round 10 on the global routes: 0 nets changed, worst 328.4 ps at wire31377/A (net net31335)
   Error: route.tcl, 36 a clock net reads 328.4 ps at wire31377/A (net net31335) on the global routes, over 105 ps

``net31335`` was the only clock net with pins both north and south of
the row of slices (a scan of the shift stage's database). It fed
``clkbuf_leaf_91_clk_regs``, a leaf buffer in the south band, from
north of ``u_slice1`` through three repeaters, so its wire can only
cross the slice on M7 or run round it. Commit ``123c3a9`` hangs such a
subtree, in the tree stage, on the input net of the nearest leaf buffer
of its clock south of the slices, past the repeaters, and removes the
buffers left idle. On a copy of the shift stage's database it moved
``clkbuf_leaf_91_clk_regs`` onto the input of ``clkbuf_leaf_90_clk_regs``,
36.7 um away, and removed six buffers. The top was built again from
placement at that commit.

Top, third and fourth passes
----------------------------

The third pass (placement, tree and shift at ``123c3a9``) found no feed
across the slices, because the tree stage looked for one before
legalizing the repeaters of the long clock wires, which then stood over
the slice. Its route read 436.1 ps on the same net and was stopped by
hand. Commit ``c176462`` legalizes first. In the fourth pass (08:38 UTC)
the tree stage reported::

   clock net net31335 crosses the slices: clkbuf_leaf_91_clk_regs now on net20642, the input of clkbuf_leaf_90_clk_regs 36.7 um away
   clock nets across the slices: 1 subtrees hung on a net south of them

The route stage's first global route then ended with 7 tracks of
horizontal overflow in one tile at the south-east corner of the line RAM
(379.05, 17.10 to 379.62, 17.67 um, 17 nets over a capacity of 10)::

   M2   1302594   391897   30.09%   2 / 0 / 2
   M4   1250597   239232   19.13%   4 / 0 / 4
   M6    848961    53550    6.31%   1 / 0 / 1
   Error: route.tcl, 30 GRT-0116

No earlier pass of this rebuild had overflow there. The route stage has
not run to its clock rounds on this tree, so whether the re-hung leaf
meets the clock targets is not known. The top's route, ECO, sign-off and
views are not built from the current RTL.

The overflow tile
-----------------

A global route of the fourth pass's shift database with congestion
allowed (a scratch session with the route stage's layers and
adjustment, ``-congestion_iterations 50``, guides written out) put the
tile's nets in context. Counting the guides on M2, M4 and M6 that cross
the line RAM's east edge (x = 379.62 um) in each tile row of the south
band:

.. code-block:: text

   tile row (y, um)   0.00  ...  13.68  14.25  14.82  15.39  15.96  16.53  17.10
   nets across           25  ...     24     23     23     24     26     27     16

Every row of the band under the line RAM carried 15 to 27 nets across
that edge (wdata registers and multiplexers under the RAM, near their
south pins, fed from the apply logic east of it), and the top row, which
the RAM's south edge (y = 17.568 um) cuts, held only 10 tracks there.
So the band under the RAM was nearly full at that edge, and the tree
stage's small changes of the fourth pass (hold buffers at x = 379 um)
tipped its top row over.

Commits ``3c3cafe`` and ``f970ddc`` lift both RAMs 5.4 um off the band
(to y = 22.992 um) with a hard placement blockage under each, from the
band's top row to the RAM, so that the band's wires under the RAMs get
about ten more tile rows of their own. tapcell had put 71 taps into the
new blockages, which the placement check counted as out of the rows
(``DPL-0004 Placed in rows check failed (71)``, ``DPL-0033``); the
floorplan now takes them out. The top was built again from synthesis.

Top, fifth pass
---------------

Synthesis, floorplan, placement, tree and shift at ``f970ddc``. Placed
setup slack -1.4 ps. The tree stage re-hung the feed across ``u_slice1``
again (``clkbuf_leaf_91_clk_regs`` onto ``clkbuf_leaf_90_clk_regs``'s
input, 46.7 um). The route stage's first global route now ended with no
overflow::

   M2   1302710   390309   29.96%   0 / 0 / 0
   M4   1251065   231172   18.48%   0 / 0 / 0
   M6    848963    48777    5.75%   0 / 0 / 0
   Total 7072321 1021660   14.45%   0 / 0 / 0

Its clock rounds on the global routes took every clock net to 89.1 ps
or less, but the stage stopped on a register clock pin::

   register clock pins on the global routes: worst 71.3 ps at u_apply/slot_line[925]_reg/CLK
   Error: route.tcl, 36 a register clock pin reads 71.3 ps at u_apply/slot_line[925]_reg/CLK on the global routes, over 70 ps

That pin's leaf (``clknet_2_0_0_u_apply/u_slots/g_slot[3].key_clk``)
hangs on a slot gate's output beside the leaf that the first round
split; the second and third rounds stepped its driver to ``BUFx16f`` and
``BUFx24``, and the log names it no more. A round changes one driver on
each input net and passes over the others without a word. Commit
``1189363`` adds up to three last rounds that take only the nets with
register clock pins over 65 ps. Since the change is in a procedure that
only the route stage calls, placement, tree and shift were not run
again for it: their stamps were brought up to date by hand and the
route stage was started on the fifth pass's shift database.

The last rounds of ``1189363`` did not clear that pin::

   clock net top_clock_split_77_net: 71.3 ps at u_apply/slot_line[925]_reg/CLK against 65, driver top_clock_split_77 (BUFx24_ASAP7_75t_R) at the top of its ladder, left as is

A scratch session stopped the route stage after its clock rounds and
read that net. With placement estimates its pins read 19.4 to 22.0 ps,
and its global routes ran on M1 to M4 (leaf nets take signal layers),
with 19 um of M3 up to ``slot_line[955]_reg`` at (378.5, 89.5) um. The
first round had split the leaf's 14 loads in halves by x, so that
``slot_line[955]_reg``, the load nearest the leaf's driver at
(382.2, 88.7) um, went with the six ``slot_line[925..930]`` registers to
a copy at their centre, (390.6, 73.8) um. Commit ``83d6fa0`` groups a
split net's loads by place (two means, seeded at the two ends of the
longer axis) and moves the group whose centre lies farther from the
driver. On the shift database the same leaf then keeps its seven
``slot_delta`` registers and ``slot_line[955]_reg``, and the copy takes
the six ``slot_line`` registers at (392.2, 71.2) um. The tree stage's
last repair rounds changed no net in this build, so the changed
procedure did not act there; the stamps of placement, tree and shift
were again brought up to date by hand, and the route stage started on
the same shift database.

Top, sixth pass
---------------

Route stage at ``83d6fa0`` on the fifth pass's shift database
(12:21 UTC). The clock rounds now ended with every register clock pin at
60.1 ps or less on the global routes (worst
``g_slice[3].u_feed/credit_returned[2]_reg/CLK``) and every clock net at
90.7 ps or less, so the last rounds for clock pins had nothing to do.
Setup and hold on the global routes after the repairs: +9.1 ps and
+9.1 ps. Detailed routing then took 2 h 17 min on eight threads (peak
22.8 GB, 592,734 um of wire, 680,494 vias) and ended with one
violation::

   [INFO DRT-0199]   Number of violations = 23373.     (iteration 0)
   [INFO DRT-0199]   Number of violations = 4135.      (iteration 1)
   ...
   [INFO DRT-0199]   Number of violations = 1.         (last iteration)
   violation type: Short
           srcs: inst:u_slice1 net:clknet_leaf_6_clk
           bbox = (343.7330, 140.5440) - (343.9800, 140.5760) on Layer M6

A piece of M6 of the clock leaf ``clknet_leaf_6_clk`` reaches 0.5 to
0.8 um into ``u_slice1``'s outline at its east edge, where the slice's
abstract covers M6. Its cause was not looked into further. The top's ECO
takes the wires off every signal net, the clock nets included, and routes
them all again, so commit ``55a69f4`` hands such a database on to it:
for the top, the route stage's make recipe takes the wires off the nets
that the violations name (``flow/lib/route_violations.tcl``) and saves
the rest as the routed database. On scratch inputs the step stops on a
violation that names no net and on a net that the database lacks. Here
it took off the wires of ``clknet_leaf_6_clk``. The stamp of the route
stage was brought up to date by hand and the step run as the recipe runs
it, rather than routing again for 2 h 17 min; the top's ECO started at
15:14 UTC. Whether the ECO's route leaves the same short is not known
yet.

Checks on the sixth pass's tree database (``build/rcu_top/4_cts.odb``):
``make check-rcu_top-floorplan`` passed 9 of 9 (channels 10.01 um,
blocked and empty; no row or cell in the 2 um halos of the six macros;
333 north and 812 south pins on M5; macro orientation; 20 own chains and
64 through the slices, longest 484 flops; 9,662 of 9,662 flops on
chains; 2.9% SLVT), and ``make check-rcu_top-scan`` shifted its patterns
through all 84 chains (``SCAN PASS``).

The ECO's first session (func) on that route, with
``ECO_EXTRACTED_REPAIR`` on the top for the first time::

   before func: setup -2.9 ps, hold -25.0 ps, 0 slew, 0 capacitance violations, clock nets at most 89.6 ps at top_clock_split_29/A
   213 nets over 108.0 ps on the extracted wires before repair_design
   6 of 213 nets over the target on the extracted wires were left by repair_design, and 6 of them got a stronger driver
   cells since the routed database: 971 added, 45 resized (22 of them moved), 0 removed, 0 existing cells moved, 1016 of 56657 standard cells (1.79%) added, resized or moved
   after repair, estimated func: setup -11.5 ps, hold -3.4 ps, 1 slew, 0 capacitance violations, clock nets at most 83.2 ps at top_clock_split_19/A

The ECO was stopped by the end of that session during its route, and
ran again from its first session at 16:37 UTC at ``379c1c6`` (the same
flow files as ``55a69f4``). Its first two sessions repeated the figures
above exactly. The third (func, with the route) changed 1,032 of 56,657
cells in all (1.82%; 986 added, 46 resized). Its detailed route of every
signal net took 2 h 23 min on eight threads (peak 24.1 GB, 596,149 um of
wire, 686,397 vias), with violations per iteration 23,522, 4,037, 2,961,
107, 7, 3, 3 and 0. The short of ``clknet_leaf_6_clk`` did not come
back. On the extracted wires: setup +2.2 ps and hold +4.7 ps against the
repair constraints, no slew or capacitance miss, clock nets at most
91.4 ps. The swap stage then swapped no driver (no net over 147 ps in
either mode; setup +3.9 ps, hold +5.5 ps in the sign-off constraints),
and the final stage and the views followed (19:28 UTC).

Top, sixth pass: sign-off and the clock swap
--------------------------------------------

``signoff run signoff/rcu_top.toml --record`` on that build failed on
one check, ``clocks`` (10 of 13 items). The 25 other checks that
finished passed (lvs, routing, slack, electrical, ir, gatesim and mutants
among them); drc had not finished when the run was stopped for the
change below::

   fail port_skew/func/SS/core_clk: 0.063241 ns (at most 0.0625), u_apply/u_free_fifo/read_pointer[0]_reg/CLK at 0.5748, mean 0.5115; 3 of 834 port registers over
   fail slew/func/TT: 60.103 ps (at most 60), u_apply/lookup_line[25]_reg/CLK; 1 of 9662 pins over
   fail slew/shift/TT: 60.103 ps (at most 60), u_apply/lookup_line[25]_reg/CLK; 1 of 9662 pins over

``make check-clock`` failed in the same way at TT (60.1 ps at the same
pin) and ``make check-flat`` passed on that build.

The pin at 60.1 ps is one of six registers on
``clknet_2_3__leaf_u_apply/lookup_clk``, behind the lookup clock gate,
whose ``BUFx24_ASAP7_75t_R`` driver switches in 18.1 ps: the net is
bound by its wire. The three late port registers are
``u_apply/u_free_fifo/read_pointer[2:0]_reg``, all on
``clknet_leaf_64_clk_regs``. The mean that sign-off names, 511.5 ps, is
the mean arrival of all 9,561 registers of core_clk in its timing
report, midway between early and late, as the constraints' port budgets
take it. The route stage's balance (``top_balance_port_registers``)
measures the late arrival and compares the port registers with their own
mean: on the extracted wires that read +51.5 ps against 567.8 ps for the
same registers, so the stage could not see this miss, and it moves only
early registers.

Commit ``5ae9506`` adds two sessions at the end of the top's swap stage
(``flow/lib/eco_clock_swap.tcl``), each of one corner, on the ECO's
extracted wires. At TT it swaps the driver of each clock net with a
register clock pin over 58.8 ps (98% of 60 ps) to the next faster
threshold voltage of the same cell; at SS it takes arrivals and mean
from the constraints' own helper, and swaps the driver of each port
register's clock net that is more than 56.3 ps (90% of 5% of the period)
late; an early one stops the stage. No wire changes. In this build:

.. code-block:: text

   u_apply/lookup_line[25]_reg/CLK at 60.1 ps: driver clkbuf_2_3__f_u_apply\/lookup_clk ... from BUFx24_ASAP7_75t_R to BUFx24_ASAP7_75t_L
   u_apply/lookup_line[25]_reg/CLK at 58.9 ps: driver clkbuf_2_3__f_u_apply\/lookup_clk ... from BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_SL
   SS, round 1: core_clk: mean 511.5 ps, 819 port registers from -19.6 to +63.3 ps; ...; 40 outside 56.3 ps
   (leaf drivers of clknet_leaf_63, _64 and _65_clk_regs and of top_port_leaf_9_net from R to L)
   SS, round 2: core_clk: mean 511.4 ps, 819 port registers from -19.6 to +54.1 ps; ...; 0 outside 56.3 ps
   SS and FF after: setup 3.9 ps, hold 5.5 ps

On a scratch copy of the swap database, the TT session stopped with a
50 ps target (``clock pins stay over 50 ps at TT after two rounds``)
and the SS session with a 15 ps target
(``u_clocks/u_lite_reset_sync/stage_first_reg/CLK clocks 18.9 ps before
the mean``). The route stage's balance is unchanged, since a change
there would lay the top out again; its use of the port registers' own
mean stays a weakness. The flow counts 819 port registers of core_clk
where sign-off counts 834; the difference was not looked into.

The swap stage then ran as the Makefile runs it at ``5ae9506`` (its three
earlier sessions as before: no driver swapped, setup swap none), with the
swaps above, and the final stage and the views followed (20:03 to 20:16
UTC). ``signoff run signoff/rcu_top.toml --record -j 8`` on that build
(20:20 to 21:08 UTC)::

   SIGNOFF PASS rcu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures (``runs/signoff.csv``; report of the run): setup +3.9 ps
(func, SS), hold +5.5 ps (FF; +14.8 ps at SS), worst transition
145.2 ps (``_41883_/B``, SS), clock pins at TT at most 58.3 ps, port
registers within 57.2 ps of the mean, static IR drop 1.28%, 41,600
cells at synthesis, 57,802 placed cells, 8,472.6 um2 of standard cells,
utilization 74.9%, 596,149 um of wire, 150.4 mW at SS with the slices,
0 deck violations on 272 of 1,360 windows (115,260 markers in the 17
rules that stock blocks break too, not judged).

The project's own checks on that build, at ``5ae9506``:
``make check-flat`` passed (setup +3.9 ps at SS, hold +5.5 ps at FF in
func and shift, 0 unannotated nets), ``make check-clock`` passed (clock
pins at TT at most 58.3 ps at ``u_apply/lookup_line[25]_reg/CLK``;
every clock network pin at SS at most 91.4 ps against 110 ps), ``make
check-ir`` passed (sum of the levels 1.68% on VDD and 1.70% on VSS
against 3%), and ``make check-rcu_top-floorplan`` passed 9 of 9 on the
tree database. ``make check-ir`` first ran before the sign-off run had
written its report and failed, as it should, on the missing report.
``make check-rcu_top-scan`` passed again on the unchanged tree database
(84 chains). The pictures ``rcu_top_place.png`` and ``rcu_top_route.png``
are this build's placement and final stages.
