ECO load on the routed bases
============================

This run measures how much the ECO revision asks of each routed level,
before the ECO is written. It read the routed bases of commit 7268682
(top) and the slice build of the same commit (``6_final.odb`` with its
``6_final.spef`` at each level, the top with the slice's SS and FF views)
on 2026-12-23. You repeat it with ``scripts/eco_load.sh``, which writes
its figures to ``build/checks/eco_load``.

Each session reads one level at one corner in one mode, reads the
extracted wires, applies the mode's constraints and then the ECO
revision's limits (hold uncertainty 10 ps on every clock, transition
110 ps on the design, on clock paths and on data paths). It reports the
base, then runs ``repair_design`` and ``repair_timing -hold`` on the
extracted wires with no margin and no cap on buffers, legalizes with
``detailed_placement -incremental`` and counts the cells against the
instance list from before. Nothing is saved. Cells are the instances of
LEF class CORE, so macros, the slices, fill, decap, taps and ties are
left out. The repair of each session stands alone, so a level's figure
joins its four sessions. An inserted cell counts once for each connection
(original driver and loads) at its largest count over the sessions, and a
resized or moved cell counts once by name. The sum over the sessions is
given as the upper bound.

The top
-------

.. list-table::
   :header-rows: 1

   * - mode, corner
     - hold WNS (ps)
     - hold TNS (ps)
     - endpoints failing
     - data / clock pins over 110 ps
     - worst data / clock (ps)
     - added / hold buffers
     - resized
     - setup after (ps)
   * - func, SS
     - -8.72
     - -88.5
     - 26
     - 974 / 23
     - 184.5 / 144.7
     - 366 / 27
     - 57
     - +5.16
   * - func, FF
     - -14.53
     - -398.6
     - 240
     - 52 / 4
     - 177.1 / 133.9
     - 242 / 231
     - 0
     - +268.9
   * - shift, SS
     - +19.08
     - 0.0
     - 0
     - 974 / 23
     - 184.5 / 144.7
     - 339 / 0
     - 57
     - met
   * - shift, FF
     - -4.37
     - -30.5
     - 21
     - 52 / 4
     - 177.1 / 133.9
     - 24 / 13
     - 0
     - met

Joined over the four sessions, the repair adds 581 cells (971 summed),
resizes 57 and moves 24, so 652 of the 52,213 cells change against the
cap of 2,088 (4%). The hold buffers take 17.4 um2 of 7,870 um2 against
787 um2. On cell counts the top fits with a wide margin. It does not fit
in two ways that no buffer count shows. First, 23 clock pins are over
110 ps at SS (worst 144.7 ps at ``clkbuf_leaf_0_clk_regs/A``, four of them
still over at FF), and with the tree frozen the ECO cannot repair them.
The base tree has to be built to 110 ps on the extracted wires (the flow
judges 100 ps on estimates, which the leaf nets of ``clk_regs`` pass by
up to 45 ps once routed). Second, ``repair_design`` left 18 data pins over
110 ps at SS (worst 156.7 ps at ``output16892/A``), among them the
scan-enable pins of the eviction FIFO's clock gates. A tighter slew target
on data nets in the base flow would take these and most of the 974 pins
off the ECO.

The slice
---------

.. list-table::
   :header-rows: 1

   * - mode, corner
     - hold WNS (ps)
     - hold TNS (ps)
     - endpoints failing
     - data / clock pins over 110 ps
     - worst data / clock (ps)
     - added / hold buffers
     - resized
     - setup after (ps)
   * - func, SS
     - +11.27
     - 0.0
     - 0
     - 294 / 0
     - 148.6 / 82.0
     - 78 / 0
     - 12
     - +25.68
   * - func, FF
     - -3.65
     - -75.1
     - 77
     - 25 / 0
     - 122.1 / 67.2
     - 86 / 84
     - 0
     - +189.6
   * - shift, SS
     - +14.17
     - 0.0
     - 0
     - 294 / 0
     - 148.6 / 82.0
     - 78 / 0
     - 12
     - met
   * - shift, FF
     - -2.49
     - -3.9
     - 2
     - 25 / 0
     - 122.1 / 67.2
     - 4 / 2
     - 0
     - met

Joined, the repair adds 163 cells (246 summed), resizes 12 and moves 6,
so 178 of the 34,283 cells change against 1,371. The hold buffers take
6.1 um2 of 5,512 um2 against 551 um2. The slice fits with a wide margin on
both caps, and its clock pins stay under 82 ps. Three data pins stay over
110 ps after the repair at SS (worst 123.0 ps at ``wire8113/A``), so the
slice too needs a tighter slew target on its data nets, or a repair that
sizes the drivers of these nets, before the ECO can close.

Legalization
------------

The ECO stage legalizes with the whole detailed placer. Run from the same
start, that placer moved up to 1,740 cells of the top in one session
(59 in the slice), which puts the top at 2,378 or more changed cells, over
its cap. Incremental legalization moved 24 (6 in the slice), so the ECO
should legalize incrementally.

What was not run
----------------

No ECO database was written, routed or extracted, so the figures rest on
the extracted wires of the base, with placement estimates on the nets
that the repair changes. Each session times one corner, so a hold buffer
added at FF is never timed at SS for setup. Setup was met after every
repair in its own corner. The density beside the banks after the hold
buffers was not measured, though their area is under 0.3% of the cells'
at either level. The SRAM views are typical only, so the figures
near the banks are estimates. The sign-off command was not run.

The check was seen to fail on a bad input: with ``SLICE_SPEF`` set to a
missing file it stopped at once with ``ECO LOAD FAIL:
build/rcu_slice/missing.spef is missing`` and status 1. The full run ends
in ``ECO LOAD FAIL`` on the clock pins and on the data pins left over
110 ps.

The top's ECO database of the clean run
---------------------------------------

``scripts/eco_load.sh`` was run again on the top alone (``LEVELS=rcu_top``)
with the clean run's ECO database of commit ``df5070f`` (a copy of
``5_1_eco.odb`` and its ``5_1_eco.spef``, the database that the swap stage
stopped on, so one net reads 151.0 ps at SS and 156.9 ps at FF), four
sessions of four threads, script of commit ``5130bff``::

   run                  hold      hold   hold   data  clock   data  clock   setup   setup   hold   data  added   hold   hold  sized  moved  moved
                         WNS       TNS  fails   >110   >110  worst  worst  before   after  after   >110          bufs    um2          incr   full
   rcu_top_func_SS      3.60      0.00      0    772      0  151.0   89.4    1.44    5.92   3.60      9    236      0   0.00     13      3   1497
   rcu_top_func_FF      0.72      0.00      0    121      0  156.9   90.5  257.62  257.62   0.72     27      5      0   0.00      0      0     18
   rcu_top_shift_SS     3.60      0.00      0    772      0  151.0   89.4 5195.25 5188.83   3.60      3    238      0   0.00     13      3   1501
   rcu_top_shift_FF     0.72      0.00      0    121      0  156.9   90.5 5479.11 5481.33   0.72     23      6      0   0.00      0      0     19

   level         cells  cell area     added     added  resized    moved  changed    4% cap  hold area   10% area verdict
                              um2    joined    summed                     joined               joined        um2
   rcu_top       57172    8420.84       244       485       13        3      260      2286       0.00      842.1   fits

With 10 ps of hold uncertainty no hold endpoint fails (+3.6 ps at SS,
+0.7 ps at FF), so the revision's load at the top is the transition
repair: 772 data pins over 110 ps at SS, mended by 244 cells added and 13
resized, 260 changed (0.45% of 57,172, against 2,286 allowed). The
check's verdict is ``ECO LOAD FAIL``, as in the runs above, on the pins
that its simple repair leaves over 110 ps: the slot key gates' ``SE``
pins in func (131.9 ps, a net that is constant in func and that the ECO
stage's split of slow nets, not ``repair_design``, mends) and the slice
ports' scan enable in shift (126.6 ps at ``u_slice3/scan_en``). The check's
``repair_design`` repairs to the 110 ps limit itself, while the
revision's ECO repairs to 15% under it (93.5 ps), which on the ninth
build changed 3.38% of the top's cells in its first two sessions
(``eco_revision.rst``); so 0.45% is the least load, not the revision's.
The base that the next run builds repairs its transition to 108 ps in
its ECO (``clean_run.rst``), so it starts the revision with fewer pins
over 110 ps than this one.
