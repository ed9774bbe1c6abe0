Integration notes
=================

Bonin-RCU is delivered as one hard block, ``rcu_top``, with four hardened
copies of ``rcu_slice`` inside it. You place it as a strip between the
front end (north) and the memory fabric (south). This page lists what the
chip around it must provide.

Placement and pins
------------------

The block is a strip of 799.0 x 162.5 um. Ingress, flush, AXI4-Lite,
status, ``clk``, ``rst_n`` and ``scan_in`` pins are on the north edge near
the centre. The AXI4 master, the free stream and ``scan_out`` are on the
south edge near the centre. The short edges have no pins. Signal pins are
on M5. The block routes on M1 to M7, so you can route over it on M8 and
above.

Power
-----

The supply pins are the M7 straps of the top, which run north to south
across the whole die. Connect VDD and VSS to every M7 strap from your grid
on M8. The static IR drop budget of the block is 2.0% of the supply at the
top and 1.0% in each slice, at the SS corner, with 5 mW for each
256x128 SRAM and 4 mW for each 64x256 SRAM.

Clocks
------

``clk`` is the 800 MHz core clock. It enters at the north centre. Every
AXI4-Lite port is timed to lite_clk, which the block makes by dividing
``clk`` by two with a clock gate. Your AXI4-Lite master runs its own
400 MHz clock, derived from the same source as ``clk``, and must be in
phase with lite_clk. ``lite_phase`` is high in the core cycle that ends on
a lite_clk rising edge. Sample it once after a power-on reset, or after
any reset in which ``rst_n`` and ``s_axil_aresetn`` were low together, and
align your clock to it. They count as low together when a core_clk edge
samples ``rst_n`` low while the last lite_clk edge sampled
``s_axil_aresetn`` low. A reset of one domain alone keeps the phase.

In scan shift mode, ``clk`` carries scan_clk at 100 MHz with ``scan_en``
and ``test_mode`` high. The delivered shift constraints hold ``scan_en``
at 1 but not ``test_mode``: with the clock gates' SE pins held constant,
the timer passes only the falling clock edge through the kit's clock
gates and leaves every register behind a gate untimed. They hold the
SRAMs' ``ce_in`` pins at 0 instead, which is what ``test_mode`` at 1
does beyond the gates. Keep ``test_mode`` free in your own shift timing
of the block for the same reason (``runs/shift_constraints.rst``).

Resets
------

``rst_n`` is the ARESETn of the AXI4 master interface and the reset of the
free stream. Reset your memory fabric port and the free-stream receiver
with it, so that no response to a request from before a core reset arrives
after it. ``s_axil_aresetn`` resets only the AXI4-Lite slave's handshake
state. At power-on hold both low together for at least 8 core cycles.

After ``rst_n`` rises, the block clears its tables before it accepts an
update or a flush (Bonin-RCU interface, Clocks and resets).

Port budgets
------------

The block leaves the listed share of the cycle to the outside. Input and
output delays count from the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - outside share
   * - ingress, flush, status
     - core_clk
     - 500 ps
   * - AXI4 master
     - core_clk
     - 560 ps
   * - free stream
     - core_clk
     - 680 ps
   * - AXI4-Lite slave
     - lite_clk
     - 1.25 ns
   * - scan
     - scan_clk
     - 40% of the period

Every input is expected to be driven by a cell as strong as
``BUFx4_ASAP7_75t_R``, and every output can drive 10 fF.

The flush barrier
-----------------

The front end may raise ``flush_valid`` at any time. The block waits for
every update accepted up to and including the cycle of the flush handshake
to reach its table before it walks the tables, so the flush is complete at
``flush_done`` whether or not the front end waits its fixed drain time.

Revisions
---------

The block is delivered in two revisions with the same ports, pins,
outline, power grid and clock tree. The base revision ships in the
engineering samples. The ECO revision is the production stepping, which
is signed with the tighter hold and transition limits of the
specification. It is made by a script on the base's routed database of
each level, so its netlist is the base's with hold buffers added and some
cells resized, and no RTL differs. Its route lays the signal nets again
but keeps the base's clock wires as they are: in the slice's ECO
revision every clock net has the base's metal and vias. The top's ECO
revision has not been built from the current RTL.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO revision
   * - hold uncertainty, every clock
     - 5 ps
     - 10 ps
   * - setup uncertainty, every clock
     - 40 ps
     - 40 ps
   * - signal transition limit
     - 150 ps
     - 110 ps
   * - standard cells added, resized or moved against the base
     - n/a
     - at most 4%
   * - hold buffers, share of the standard-cell area
     - n/a
     - under 10%

The ECO revision repairs slew to 15% under its limit, buffers the far
loads of nets that hold a constant in both modes (the scan enable's), and
after its route swaps the driver of any net still over 98% of the limit
to a faster threshold voltage of the same cell, with no wire changed. In
the slice's revision two drivers were swapped from RVT to LVT.

At the time of writing, the slice is signed off in both revisions
(``SIGNOFF PASS rcu_slice`` and ``SIGNOFF PASS rcu_slice_eco``; 1.86% of
the slice's cells differ between them, as sign-off counts), and the
top's base revision is signed off (``SIGNOFF PASS rcu_top``) with its
hand-off views written, all built from an empty build folder after the
last RTL change. The top's ECO revision has not been built, so it has no
hand-off views yet, and release 1.0 is not made (see the README).

The two revisions have the same cell names (``rcu_top`` and
``rcu_slice``), so a chip takes the views of one revision only. The
LEF abstracts of the two revisions describe the same pins and outline.
The timing views, netlists, parasitics and layouts differ, and the top
of the ECO revision contains the slices of the ECO revision.

Hand-off views
--------------

``make handoff-revisions`` collects each revision of each level in
``build/handoff/REVISION/LEVEL``, where REVISION is ``base`` or ``eco``.
You can read every file without the repository's flow.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``LEVEL.gds``
     - layout, with the slices' layout inside the top's
   * - ``LEVEL.lef``
     - abstract
   * - ``LEVEL.v``
     - netlist, with ``rcu_slice`` as a cell in the top's
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - timing views of the routed level
   * - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - extracted parasitics (ASAP7 has one set of extraction rules, so
       the three are equal)
   * - ``LEVEL_SS.clock``, ``LEVEL_TT.clock``, ``LEVEL_FF.clock``
     - mean clock insertion delay at the registers, from the clock port
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of each mode, as written by OpenSTA
   * - ``MANIFEST.sha256``
     - checksum of every file

The clock-to-output arcs of the timing views, at both levels and in both
revisions, are built from the late arrival with the derates set aside, so
they read later than the early path (the slice's status output reads
250.9 ps in its FF view and 228.0 ps on the early path of flat timing at
FF). Chip hold signed with the views is therefore optimistic. Sign chip
hold flat from the delivered netlists and parasitics.

The timing views contain no input driver, so your own drivers and wires
time the inputs. They are also written without lite_clk, because the
Liberty writer gives no arc to a port whose registers are on a generated
clock inside the block. ``clk`` reaches the AXI4-Lite registers through
the divider's clock gate instead, so every arc of an ``s_axil_*`` port is
related to the rising edge of ``clk``. Those registers are clocked only at
the lite_clk rising edges, which are every second ``clk`` rising edge, the
one that ends a core cycle in which ``lite_phase`` is high. You must
therefore time the paths between your AXI4-Lite master and the
``s_axil_*`` ports as two-cycle paths. With your master on a 400 MHz clock
``axil_clk`` in phase with lite_clk, and ``core_clk`` on ``clk``:

.. code-block:: tcl

   set_multicycle_path 2 -setup -end -from [get_clocks axil_clk] -to [get_clocks core_clk]
   set_multicycle_path 1 -hold -end -from [get_clocks axil_clk] -to [get_clocks core_clk]
   set_multicycle_path 2 -setup -start -from [get_clocks core_clk] -to [get_clocks axil_clk]
   set_multicycle_path 1 -hold -start -from [get_clocks core_clk] -to [get_clocks axil_clk]

Add ``-through`` the block's ``s_axil_*`` pins if other paths cross
between the two clocks. The arcs of ``rst_n`` also reach the AXI4-Lite
registers and stay one-cycle paths of ``clk``. The hand-off constraints
keep lite_clk, for timing the block flat. With these settings, the top's
views give the ``s_axil_*`` ports' setup within 32 ps of the block's own
sign-off, and their hold 17 to 85 ps better than it
(``runs/top_views.rst``), so sign their hold flat as well.

The committed constraints take each port budget from the mean clock
arrival at the registers through a helper of the sign-off command. The
hand-off constraints are written from a session on the routed level
at SS, in which that helper named a reference register for each budget,
so they read in any OpenSTA session and name that register's clock pin
(``-reference_pin``). The SRAMs of the kit have an abstract but no
layout, so the GDS of either revision leaves their cells empty.
