Top clock tree
==============

The top's clock tree was built three times. The first run (at commit
``d0c38a0``, slice views from the routed slice) met setup but missed hold
badly. The second (a trial on slice views written from the slice's clock
tree database, not its routed one) found the two causes, and the third
(commit ``de399d0``, routed slice views) is the one that was routed.

First run: the divided clock 429 ps late
----------------------------------------

Setup slack after the tree was +4.8 ps, but hold slack was -606 ps, with
2,120 hold endpoints left after repair (RSZ-0064). The lite_clk registers
were clocked about 900 ps after the clock root, against about 480 ps for
the core registers. The tree builder's latency balancing found no timing
paths to the lite registers, which are clocked by a generated clock::

   [INFO CTS-0033] Balancing latency for clock core_clk
   [WARNING CTS-0179] No paths found for pin s_axil_rdata\[0\]_reg/CLK.
   ...
   [INFO CTS-0036]  inserted 57 delay buffers

and chained 19 of those delay buffers ahead of the divider's clock gate.
The clock tree script then moved each late gated branch up its tree past
the buffers whose measured delay came nearest its lateness, which took the
divider's gate past 19 buffers and the lite registers to within 11 ps of
the core registers.

Second run: a false hold miss at the fast corner
------------------------------------------------

With the lite registers balanced, hold slack was still -193.8 ps at FF
(after 1,254 hold buffers), on paths from core registers into the lite
registers' scan inputs. The same path had +46.5 ps at SS. The clock tree,
repair and routing stages load the slow and the fast corner in one session,
and the timer then gives a generated clock the slow corner's latency up to
its divider at the fast corner too::

   s_axil_rdata[11]_reg/SI (SDFHx1_ASAP7_75t_R)  516.27  322.49 -193.78 (VIOLATED)

So hold repair was mending misses that one corner at a time does not have,
and missed those in the other direction. The divider's gate now hangs on
the clock root, where the latency up to it is only the root wire, and its
branch takes its delay after the gate: ``BUFx2`` stages between the gate
and the lite_clk tree. The slices' delay buffers are also added one at a
time, each stage measured, since the first run had assumed a clock
buffer's 20 ps stage and put the slices' registers 25 to 60 ps late.

Third run: balanced
-------------------

::

   block clock pins 230.3 134.7 133.7 228.2 ps, inside the block 219.8 ps, own registers 479.7 ps
   added 1 delay buffers before u_slice0, now 6.5 ps from the target
   added 5 delay buffers before u_slice1, now 8.4 ps from the target
   added 5 delay buffers before u_slice2, now 7.3 ps from the target
   added 1 delay buffers before u_slice3, now 4.4 ps from the target
   divider gate u_clocks\/u_lite_gate\/u_icg moved to the root past 29 buffers: its registers 159.4 ps, the others 493.6 ps
   added 14 delay buffers after u_clocks\/u_lite_gate\/u_icg: its registers 490.2 ps, the others 493.6 ps

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - third run
   * - WNS at SS (ps)
     - +4.8
     - +18.5
   * - hold WNS, both corners in one session (ps)
     - -606
     - +1.7
   * - lite registers against core registers (ps)
     - about +420
     - -3.4
   * - slices' registers against the target (ps)
     - +25 to +60
     - +4.4 to +8.4

The hold repair of the third run found 2,003 endpoints below the 5 ps
margin and added 3,805 hold buffers. Counted on the saved database by the
pins that each buffer drives, 1,186 drive a scan input (the chains are
stitched by location across branches of different latency), 361 a flop's
data input, 1,013 a gate input, 104 an input of the line or log RAM, and
1,189 the next buffer of a chain (a buffer that drives pins of several kinds
is counted under each).

The clock gate of the divider is now timed against an enable from a
register about 480 ps later in the tree, which leaves the enable path
about 700 ps.

Not checked in these runs: the timing with extracted wires, which the
routed top's records give.

Clock transition on the routed tree
-----------------------------------

The routed top of commit ``7268682`` reached 144.7 ps at SS on the clock
network (``make check-clock``), against the 110 ps that the ECO revision
needs with the tree frozen. The worst nets were five of the eight nets one
level above the leaf buffers of ``clk_regs``, each driven by a
``BUFx12f``::

   144.7 clkbuf_leaf_0_clk_regs/A   clknet_3_2_0_clk_regs  fo=11 hpwl=140.5
   124.1 clkbuf_leaf_53_clk_regs/A  clknet_3_0_0_clk_regs  fo=21 hpwl=54.5
   114.4 clkbuf_leaf_42_clk_regs/A  clknet_3_1_0_clk_regs  fo=14 hpwl=84.6

Estimated on the placed wires with propagated clocks, the same nets read
129.6, 117.3 and 112.1 ps at the end of the clock tree stage, and on the
global routes 144.0, 123.7 and 124.8 ps. The flow's 100 ps clock limit was
therefore missed in the tree stage itself, and placed estimates can judge
the tree. Two causes show: long wires on M4 and M5 (140 um, 3.7 kohm) and
21 leaf buffers on one driver.

Trials of the tree stage on the placed top of ``7268682``, up to the
legalized tree, at 4 threads (placed estimates at SS):

.. list-table::
   :header-rows: 1

   * - trial
     - worst clock net (ps)
     - nets over 100 ps
     - result
   * - stock tree
     - 130.9
     - 5
     - as built
   * - ``-distance_between_buffers 40``
     - 130.9
     - 5
     - no change
   * - ``repair_clock_nets -max_wire_length 60`` after balancing
     - 116.8
     - 2
     - the long nets split, the 21-buffer net left
   * - wires split and drivers up to ``BUFx24`` ahead of balancing
     - 167.3
     - 4
     - the free tree 34 ps faster, so balancing hung 125 late gates on
       upper nets and their wires grew
   * - wires split and drivers up to ``BUFx24`` after balancing
     - 90.4
     - 0
     - taken into the flow

The flow now splits clock wires over 60 um and moves each overloaded driver
along ``BUFx12f``, ``BUFx16f`` and ``BUFx24`` after balancing, and where the
strongest buffer still misses, gives half of the net's loads to a copy of
the driver on the same input. In the build of the slice views that the top
now reads, that copy took ``delaynet_40_core_clk`` from 160.8 ps to 72.2 and
37.4 ps. Nets that reach clock pins have a target of 52 ps, since their
slew is bound by the wire and is about the same at TT, where sign-off allows
60 ps. A last pass after hold repair strengthens or splits drivers only, so
that the repaired hold keeps its tree.

A full tree stage of the same placed top with a hold margin of 20 ps found
7,161 endpoints and stopped at the buffer limit (``RSZ-0060``) after 10,457
hold buffers. With 10 ps it found 3,372 and added 6,054, and its worst clock
net read 78.8 ps at SS.

The tree stage of commit ``f147312`` stopped in its last pass, after hold
repair had added 6,546 buffers::

   Error: cts.tcl, 362 invalid command name "NULL"

The first pass had split ``delaynet_40_core_clk`` and named the copy after
the net, and the last pass split the same net again under the same name,
so ``odb::dbNet_create`` returned no net. The copies are now named by a
running count (commit ``b2c6e94``). Since that commit changes the tree
script, the slice, whose tree was built by commit ``f147312`` and hit no
second split, was kept as built, and the top was run with
``make -o build/rcu_slice/4_cts.sha256 rcu_top-route``. A build from a
clean checkout builds the slice with the new script. The change renames
the split clock drivers and touches nothing else, but that build has not
been made.
