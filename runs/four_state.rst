Four-state power-on of the divider
==================================

The four-state simulation of the synthesized top (``scripts/four_state.sh``,
Icarus, all registers unknown at the start) failed at commit ``ba57282``.
The divider stopped only while ``rst_core_first`` and ``rst_lite_first``
were both set, and ``rst_lite_first`` is clocked by lite_clk, the output of
the gate whose enable it was to fix. With the toggle register unknown,
lite_clk was unknown and ``rst_lite_first`` never took the reset::

   FOUR-STATE FAIL: 6 control outputs unknown after reset:
     s_axil_awready in cycles 1 to 400
     ...
     lite_phase in cycles 1 to 400

The same loop has a case in silicon. When the toggle register powers up at
0 with both first-stage registers set, the divider stops before any
lite_clk edge, and BVALID and RVALID keep their power-up values through the
reset, where the AMBA AXI and ACE Protocol Specification, section A3.1.2
(Reset), requires them low.

Each attempt below was made on its own on a separate checkout of ``ba57282``. The
top was synthesized again (``make rcu_top-synth``) and the slice netlist
was taken from the current build. Each ran the four-state script and
``signoff run signoff/rcu_top.toml --only bench`` with 4 cores.

Attempt 1: a core copy taken on lite_clk edges
----------------------------------------------

A core_clk register took ``~s_axil_aresetn`` only in cycles with
``lite_rise`` set, so it samples at lite_clk edges, and replaced
``rst_lite_first`` in the divider's stop. Its input path would need a
multicycle path of 2 from ``s_axil_aresetn``, since the timer captures it at
every core edge. The enable ``lite_rise`` is a copy of the toggle register,
so it is unknown at power-on as well, and the copy never left its unknown
start::

   FOUR-STATE FAIL: 6 control outputs unknown after reset:
   PASS  bench        15 of 15 items passed, 31 s

Attempt 2: a synchronizer that starts the stop
----------------------------------------------

``s_axil_aresetn`` also passed a two-stage synchronizer on core_clk
(``rcu_synchronizer``), whose output started the stop from the second cycle
of a core reset. It lags ``rst_lite_first`` by at most one core cycle, so
while lite_clk runs it never stops the divider where the first-stage
registers would not. ``lite_phase`` became known, but the slave's registers
had no clock edge before the stop and stayed unknown until the first
lite_clk edge after it::

   FOUR-STATE FAIL: 5 control outputs unknown after reset:
     s_axil_awready in cycles 1 to 2
     ...
     s_axil_rvalid in cycles 1 to 2
   PASS  bench        15 of 15 items passed, 31 s

With every input held during the reset, each signal of a four-state
simulation goes from unknown to one value and keeps it. A known lite_clk
during the power-on reset is therefore either stopped or passes every core
edge. A stopped one leaves the slave unknown, so only the second can pass.

Attempt 3: the gate open while both resets hold the divider
-----------------------------------------------------------

The synchronizer of attempt 2 stays. While the divider is held, the toggle
register is 1, so the gate passes every core edge and the slave is clocked
into its reset. The hold ends when ``rst_core_first`` clears, as the stop
did. Two versions failed the bench first::

   BENCH FAIL: cycle 12: lite_phase is 1 in a core cycle that does not end on a lite edge
   BENCH FAIL: cycle 18: AXI4-Lite ready high during the lite reset (AWREADY 1 WREADY 1 ARREADY 1)

The first held ``lite_phase`` high, and the bench's master phased on a cycle
of the hold. ``lite_phase`` is now low while held. The second kept the
4-cycle counter after the restart, and the slave left reset before the
master's second lite_clk edge. ``rst_lite_first`` is now held set while the
divider is held, and the counter is removed. The final version passes::

   FOUR-STATE PASS: 103 control outputs known in each of 400 cycles after reset
   PASS  design       14 of 14 items passed, 8 s
   PASS  bench        15 of 15 items passed, 31 s

It also passes with 5 and 20 reset cycles. With the hold of
``rst_lite_first`` removed, all 12 bench runs fail on "AXI4-Lite ready high
during the lite reset".

Timing on the synthesized netlist
---------------------------------

The synchronizer's first stage has a maximum delay of one lite_clk period
from the launching edge (``set_max_delay -ignore_clock_latency 2500``) and
keeps its hold check, and ``signoff/rcu_top.toml`` lists it as a
synchroniser crossing. OpenROAD at SS with ideal clocks and no wires::

   u_clocks/u_lite_reset_sync/stage_first_reg/D  2470.51 1254.24 1216.28 (MET)
   u_clocks/u_lite_reset_sync/stage_first_reg    -15.31   slack (VIOLATED)   (hold, before repair)

The hold miss is the kind that the other AXI4-Lite inputs have before
repair (``rst_lite_first_reg`` -5.75 ps here, -8.40 ps at ``ba57282``). A
run with lite_clk defined on every core edge, as while held, gives +625.05
ps for the worst register-to-register path into a lite register. Paths from
the AXI4-Lite inputs fail in that run, which is expected: the master is in
reset, and every lite register that takes them is in reset or disabled.

.. list-table::
   :header-rows: 1

   * - figure
     - ``ba57282``
     - attempt 3
   * - unknown control outputs after power-on
     - 6, in cycles 1 to 400
     - none
   * - bench items passed
     - 15 of 15
     - 15 of 15
   * - setup WNS at SS, synthesized, ideal clocks (ps)
     - -165.55 (``u_apply/u_writer``)
     - -143.05 (same paths)
   * - hold WNS at SS, synthesized, ideal clocks (ps)
     - -17.34
     - -17.34
   * - timing exceptions added
     - none
     - one maximum delay

Not run: the crossings, constrained, exceptions, sdc and slack checks, gate
simulation, equivalence, the scan shift simulation, mutants and coverage.
They need the top rebuilt from synthesis through routing with this RTL. The
timing at the core rate during the hold was checked only on the
synthesized netlist, with ideal clocks and no sign-off mode of its own.

The change of attempt 3 was then taken into the design. ``make
check-four-state`` on the top synthesized from it by the flow gives the
same line::

   FOUR-STATE PASS: 103 control outputs known in each of 400 cycles after reset
