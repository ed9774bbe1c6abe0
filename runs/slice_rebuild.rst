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
