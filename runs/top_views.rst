The top's timing views: AXI4-Lite arcs and the input driver
===========================================================

``flow/lib/views.tcl`` writes each level's timing view with OpenSTA's
``write_timing_model`` after reading the level's func constraints with
``timing_view`` set. The top's constraints had two faults there. They set
the ``BUFx4_ASAP7_75t_R`` input driver without the ``timing_view`` guard
that the slice's constraints use, so the driver went into every arc of the
top's views. And every ``s_axil_*`` port that starts or ends only at a
register on lite_clk was written with no timing group at all.

Cause
-----

``write_timing_model`` relates each setup, hold and clock-to-output arc
to the pins of the arc's clock, and writes it only where that pin is a
port of the block. lite_clk is a generated clock on
``u_clocks/u_lite_gate/u_icg/GCLK``, which is no port, so the writer
drops every arc whose register is on lite_clk. ``s_axil_aresetn`` kept
arcs only through its synchronizer on core_clk.

Fix
---

With ``timing_view`` set, the top's func constraints now leave lite_clk
out. core_clk then reaches the lite registers through the divider's
clock gate, and their ports' arcs are related to ``clk``. The AXI4-Lite
port budgets take core_clk in that session, because ``at_mean_arrival``
has no lite_clk to measure there (the writer sets port delays aside in
any case). The driver is set only without ``timing_view``, in both
modes, as in the slice. The registers behind these ports are clocked at
every second ``clk`` edge only, so the chip must time the arcs as
two-cycle paths. The integration notes (Hand-off views) give the
multicycle settings.

Small case
----------

A scratch netlist of a few ASAP7 cells, unplaced: a toggle flop on
``clk`` enabling an ``ICGx1_ASAP7_75t_R`` whose SE pin is
``test_mode`` (held at 0), a ``DFFHQNx1`` on the gate's GCLK between
input ``a`` and output ``y`` (through a ``BUFx2``), a flop on ``clk``
between ``b`` and ``z``, and a buffer from ``c`` to ``w``. Its
constraints follow the top's: core_clk of 1250 ps, lite_clk generated
with ``-edges {1 2 5}`` on GCLK, the driver, 10 fF loads and the port
budgets through ``at_mean_arrival``. Each model was written in
OpenROAD with the kit's RVT Liberty as ``flow/lib/kit.tcl`` finds it,
with clocks propagated as in the views. Before the change, the model
has no group on ``a`` or ``y``:

.. code-block:: text

   pin("a") {
     direction : input;
     capacitance : 0.6213;
   }
   pin("y") {
     direction : output;
     capacitance : 0.0000;
   }

After it, ``a`` has ``hold_rising`` and ``setup_rising`` groups and ``y``
a ``rising_edge`` group, all with ``related_pin : "clk"``.

Each model was then read by ``sta`` in a wrapper, with ``clk`` at
800 MHz, a 400 MHz clock in phase for the outside of ``a`` and ``y``,
zero external delays, 10 fF, propagated clocks, no derates or
uncertainty, and the multicycle settings of the integration notes. The
flat column times the netlist itself with lite_clk, in the same way.
Slack in ps:

.. list-table::
   :header-rows: 1

   * - corner
     - path, check
     - flat, lite_clk
     - model, old constraints
     - model, driver left out
     - model, driver and lite_clk left out
   * - FF
     - ``a`` rise, setup
     - 2497.65
     - no arc
     - no arc
     - 2497.65
   * - FF
     - ``a`` fall, hold
     - -18.39
     - no arc
     - no arc
     - -18.39
   * - FF
     - ``y`` rise, setup
     - 2431.98
     - no arc
     - no arc
     - 2431.98
   * - FF
     - ``y`` fall, hold
     - 64.80
     - no arc
     - no arc
     - 66.25
   * - FF
     - ``b`` fall, hold
     - -9.20
     - -13.80
     - -9.20
     - -9.20
   * - FF
     - ``z`` rise, setup
     - 1191.54
     - 1185.18
     - 1191.54
     - 1191.54
   * - SS
     - ``a`` fall, setup
     - 2512.81
     - no arc
     - no arc
     - 2512.81
   * - SS
     - ``a`` fall, hold
     - -35.03
     - no arc
     - no arc
     - -35.03
   * - SS
     - ``y`` rise, setup
     - 2355.34
     - no arc
     - no arc
     - 2355.34
   * - SS
     - ``y`` fall, hold
     - 139.33
     - no arc
     - no arc
     - 143.14
   * - SS
     - ``z`` rise, setup
     - 1124.95
     - 1111.30
     - 1124.95
     - 1124.95
   * - SS
     - ``w`` rise, setup
     - 1198.76
     - 1192.88
     - 1198.76
     - 1198.76

Setup and input hold of the lite paths match flat timing exactly at both
corners. Output hold reads 1.4 ps (FF) to 3.8 ps (SS) optimistic, as it
does at ``z`` (0.8 to 2.3 ps), since the writer builds one
clock-to-output table from the late arrival (the slice's view has the
same limit, recorded in its own run record). Every setup and hold figure
of ``b``, ``z`` and ``w`` is the same with lite_clk left out as with the
driver alone left out. The clock-tree arcs of ``clk`` do change: the lite
register is now a sink of ``clk``, so ``max_clock_tree_path`` rises from
0 to 7.84 ps (FF) and 15.35 ps (SS). With propagated clocks in the
reading session this cancels, as the table shows. A session with ideal
clocks takes the largest clock-tree delay off the block's hold and
clock-to-output arcs, so there the hold and output figures of ``b`` and
``z`` also moved by 7.84 ps. The register clock
arrivals that the views' ``.clock`` figure averages are the same with and
without lite_clk (``u_lite/CLK`` 7.84 ps at FF). The old driver added
3.05 ps (FF) and 5.97 ps (SS) to the clock pins, and 6.4 ps (FF) and
13.7 ps (SS) to the clock-to-output of ``z``. Setting 10 ps of hold
uncertainty before the writer changed no value of the model.

The top's constraints on its netlist
------------------------------------

The top was synthesized into a scratch folder with the Makefile's
command (``LEVEL=rcu_top OUT=... RTL="<designs/rcu_top.json files>"
PACKAGE=rtl/rcu_pkg.sv yosys -c flow/synth.tcl``), 9,809 cells named
``DFF`` or ``ICG`` among them. The slice's views did not exist, so
``rcu_slice`` was read through a scratch Liberty and LEF that give only
its pins, and paths through the slices are not timed. A scratch script
read this netlist in OpenROAD at SS and read each constraints file with
the flow's strict reader (``read_sdc_strict``, which fails on any query
that matches nothing), with and without ``timing_view``.

.. list-table::
   :header-rows: 1

   * - constraints
     - without ``timing_view``
     - with ``timing_view``
   * - ``rcu_top_func.sdc``
     - no error; core_clk and lite_clk; 564 driver lines
     - no error; core_clk only; no driver
   * - ``rcu_top_shift.sdc``
     - no error; scan_clk; 564 driver lines
     - no error; no driver
   * - ``rcu_top_eco_func.sdc``, ``rcu_top_eco_shift.sdc``
     - no error; as the base
     - no error; as the base
   * - flow's repair constraints, both revisions (func)
     - no error
     - not read (no views session reads them)

Both settings leave the same 992 unconstrained endpoints, all behind the
pin-only slice (928 eviction FIFO registers fed by slice outputs and 64
``scan_out`` bits). Without ``timing_view``, ``write_sdc`` gives exactly
the same file for the func and the shift constraints as before the
change, so the flow and sign-off read the same constraints as before.
``timing_view`` is set by ``flow/lib/views.tcl`` alone.

Models of this unplaced top, written under ``timing_view`` with ideal
and with propagated clocks:

.. list-table::
   :header-rows: 1

   * - constraints
     - ``s_axil_*`` bits with a timing group
     - pins with a timing group
   * - before the change
     - 1 of 107 (``s_axil_aresetn``)
     - 812 of 1,145
   * - after the change
     - 101 of 107
     - 912 of 1,145

The six bits left without a group have no path: ``s_axil_awaddr[1:0]``
and ``s_axil_araddr[1:0]`` have no load, and ``s_axil_bresp[0]`` and
``s_axil_rresp[0]`` are tied. After the change:

.. code-block:: text

   pin("s_axil_awready") {
     direction : output;
     capacitance : 2.9829;
     timing() {
       related_pin : "clk";
       timing_type : rising_edge;
   ...
   pin("s_axil_wdata[0]") {
     direction : input;
     capacitance : 0.4525;
     timing() {
       related_pin : "clk";
       timing_type : hold_rising;
   ...
       timing_type : setup_rising;

Against a model written with the driver alone left out, every pin of the
propagated model is the same except the 100 new AXI4-Lite bits,
``s_axil_aresetn`` and ``rst_n``. The last two now carry their paths to
the lite registers, which the old views left out. On this unplaced
netlist the gate drives the lite registers without a tree, so their
hold arcs rose by 290 to 410 ps. The routed top, whose lite branch is
balanced with the rest of its tree, was not measured. The mean register
clock arrival that the views write to the ``.clock`` file read 196.82 ps
on this netlist with propagated clocks in both sessions.

The routed top's views
----------------------

The top rebuilt from the current RTL (route stage at ``83d6fa0``, ECO
with the flow files of ``55a69f4``, swap stage with its clock sessions,
finish and views at ``5ae9506``, ``runs/apply_rebuild.rst``) had its
views written by ``make rcu_top-views``, one corner a session. The same
counts and differences below were also read on the views written before
the swap stage's clock sessions existed. A
scratch script counted the pins of each Liberty file that have a
``timing()`` group:

.. list-table::
   :header-rows: 1

   * - view
     - ``s_axil_*`` bits with a timing group
     - pins with a timing group
   * - ``rcu_top_SS.lib``, ``rcu_top_TT.lib``, ``rcu_top_FF.lib``
     - 101 of 107, each
     - 1,080 of 1,147, each
   * - FF, written from the old constraints (before ``d77a63c``)
     - 1 of 107 (``s_axil_aresetn``)
     - 978 of 1,147

The six ``s_axil_*`` bits without a group are the same six as on the
unplaced top, with no path. The other 61 pins without one are
``scan_en`` and ``test_mode`` (held by case analysis), the two supply
pins, 22 inputs that no cell of the final netlist reads
(``ing0_data[63:54]``, ``ing1_data[63:54]``, ``m_axi_rlast`` and
``m_axi_rid[5]``) and 35 outputs of ``m_axi_ar*`` and ``m_axi_aw*``
(address bits 4 to 0, length, size, burst and ``m_axi_arid[5]``), each
driven by a buffer; ``m_axi_araddr[0]``, traced in the netlist, is a tie
cell through a buffer. Every ``s_axil_*`` arc is
related to ``clk``: ``s_axil_awready`` has a ``rising_edge`` group of
373.6 to 494.1 ps at FF and 754.4 to 1,046.3 ps at SS, and
``s_axil_wdata[0]`` has ``setup_rising`` and ``hold_rising`` groups.

For the before column, a scratch copy of ``flow/lib/views.tcl`` that
reads a given constraints file and writes to a scratch folder was run on
the same final database at FF with ``rcu_top_func.sdc`` as it stood
before ``d77a63c`` (lite_clk created, the ``BUFx4_ASAP7_75t_R`` driver
set on every input). A scratch script then compared every table value of
each timing group present in both FF views (new minus old, ps):

.. list-table::
   :header-rows: 1

   * - timing group
     - values
     - mean
     - range
   * - ``rising_edge`` (clock to output), rise and fall
     - 3,535 each
     - -8.77
     - -8.78 to -8.70
   * - ``max_clock_tree_path`` of ``clk``, rise / fall
     - 1 each
     - -8.78 / -9.46
     -
   * - ``min_clock_tree_path`` of ``clk``, rise / fall
     - 1 each
     - -8.09 / -8.68
     -
   * - ``hold_rising``, rise and fall constraint
     - 472 each
     - -4.71 / -4.76
     - -6.39 to +1.95
   * - ``setup_rising``, rise and fall constraint
     - 472 each
     - +3.97 / +4.06
     - -2.78 to +76.69 (``s_axil_aresetn``)

The old FF view counted the driver of the ``clk`` port into every
clock-to-output arc, 8.8 ps, more than the 5 ps hold uncertainty of the
base, so chip hold at every output of the top read about that much
optimistic from it. The mean register clock insertion that the views
write to ``rcu_top_FF.clock`` is 300.4 ps with the current constraints
and read 309.6 ps from the old ones. ``s_axil_aresetn``'s setup arcs
rose by up to 76.7 ps, since they now include its paths to the lite
registers. The new view has 165 timing groups that the old one lacks
(the 100 ``s_axil_*`` bits, and the lite-register paths of
``s_axil_aresetn`` and ``rst_n``), and none that it lacks.

The integration notes' multicycle settings on the routed views
--------------------------------------------------------------

A scratch OpenSTA session read ``rcu_top_SS.lib`` (then
``rcu_top_FF.lib``) as the only cell of a wrapper netlist that ties each
port of ``rcu_top`` to a chip port, with ``core_clk`` of 1,250 ps on
``clk``, propagated, and a virtual ``axil_clk`` of 2,500 ps (rising at 0)
for the AXI4-Lite master, whose source latency was set to the arrival of
the reference register of lite_clk in the top's own sign-off run (538.1
ps at SS, 271.8 ps at FF), so that the chip's port delays count from the
same point as the block's budgets. Port delays as the top's budgets
(1,250 ps max, 0 min), 10 fF loads, 40 and 5 ps of uncertainty, no
derates, and the four ``set_multicycle_path`` lines of the integration
notes. Worst slack of the ``s_axil_*`` ports against the top's own
sign-off run (flat inside, lite_clk, 5% derates), in ps:

.. list-table::
   :header-rows: 1

   * - corner, check
     - chip session on the view
     - top's sign-off run
   * - SS, output setup
     - 896.7 (``s_axil_wready``)
     - 907.1 (``s_axil_wready``)
   * - SS, output hold
     - 187.8 (``s_axil_rvalid``)
     - 151.5 (``s_axil_rvalid``)
   * - SS, input hold
     - 154.1 (``s_axil_wvalid``)
     - 69.5 (``s_axil_wvalid``)
   * - FF, output setup
     - 1,056.0 (``s_axil_rdata[24]``)
     - 1,060.0 (``s_axil_rdata[24]``)
   * - FF, input setup
     - 998.5 (``s_axil_wvalid``)
     - 966.7 (``s_axil_wvalid``)
   * - FF, output hold
     - 86.7 (``s_axil_rvalid``)
     - 69.2 (``s_axil_rvalid``)
   * - FF, input hold
     - 73.0 (``s_axil_wdata[10]``)
     - 34.1 (``s_axil_wdata[22]``)

With the settings, the view's ``s_axil_*`` arcs are timed as two-cycle
paths of ``clk``: output setup comes within 11 ps of the block's own at
both corners and input setup 32 ps better at FF, where a one-cycle
relation would have taken 1,250 ps off each. Hold reads 17 to 85 ps
better from the view than in the block's sign-off. The
view is written with the derates set aside and relates every arc to the
clock port, while the block's run derates the 270 to 550 ps clock paths
by 5% each way; how much of the gap each of these makes was not split
out. So the views carry the AXI4-Lite interface's two-cycle relation,
and chip hold on these ports must be signed flat, as the integration
notes already say for every port.

What was not run
----------------

The old constraints' views were written at FF only, not at SS or TT.
The top's ECO revision's views have not been written from the current
RTL. The chip-level session on the routed views had no flat counterpart
with the same (derate-free) settings. The scratch scripts are not kept.
