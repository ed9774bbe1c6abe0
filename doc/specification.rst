Bonin-RCU specification
=======================

Bonin-RCU is the reference-count update engine of the inline-dedup storage
controller. It is built in ASAP7 for 800 MHz at SS, 0.63 V, 100 C, with
hold also signed at FF. What the ports and registers do is given in the
interface page. This page gives the plan that meets it: levels, clocks,
resets, the pipeline with its cycle budget, the memories, the floorplan,
power and scan.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - own cells (plan)
     - routing layers
     - static IR share
   * - slice
     - ``rcu_slice``
     - ``u_slice0`` to ``u_slice3``, west to east
     - 27,000 (measured 26,170)
     - M1 to M6
     - 1.0%
   * - top
     - ``rcu_top``
     - one
     - 18,000 (measured 37,380)
     - M1 to M7
     - 2.0%

The slice is hardened once and placed four times. It is instantiated with
no parameter override, so its merge-buffer depth is the default of
``MERGE_DEPTH`` in ``rcu_slice``.

Sizes
~~~~~

The merge-buffer depth was set from the first synthesis of the slice.
Cells are counted in the synthesized netlist without the buffers and tie
cells that logic mapping adds, because placement removes those buffers and
repairs the nets again. Each count is from ``make rcu_slice-synth`` (or the
same script with ``MERGE_DEPTH`` given) on the RTL of the trial netlist.

.. list-table::
   :header-rows: 1

   * - ``MERGE_DEPTH``
     - cells without buffers and ties
     - all cells
     - flops
   * - 3
     - 24,694
     - 27,652
     - not counted
   * - 4
     - 26,170
     - 29,231
     - 7,263
   * - 5
     - 28,244
     - 31,552
     - not counted

A depth of 4 comes nearest the planned 27,000 cells, so it stays the
default. The four SRAM macros are not counted.

The top's own logic came out at 37,380 cells without buffers and ties
(41,533 with them, 8,925 um2, 9,655 flops), against the planned 18,000.
The plan did not count the registers that the architecture itself asks
for. The four feed FIFOs of 12 entries hold about 3,300 flops, the 32 line
slots about 1,900, the four eviction FIFOs of the top about 1,000, and the
configuration and statistics registers, the AXI4 write data and the log
staging most of the rest. Each of these is at the size that the
architecture gives, so the planned size of the top is corrected to about
37,000 cells, and the centre of the floorplan is sized for it (see
Floorplan).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - mode
     - drives
   * - core_clk
     - port ``clk``
     - 1.25 ns
     - func
     - everything but the AXI4-Lite slave
   * - lite_clk
     - GCLK of the divider's clock gate, edges 1 2 5 of core_clk
     - 2.5 ns
     - func
     - the AXI4-Lite slave
   * - scan_clk
     - port ``clk``
     - 10 ns
     - shift
     - every scan flop

The divider is a clock gate on core_clk whose enable is a toggle register,
so lite_clk rises on every second core_clk edge. Paths between core_clk and
lite_clk are ordinary synchronous paths of 1.25 ns. No multicycle path is
planned. In the func mode, ``scan_en`` and ``test_mode`` are held at 0 by
case analysis. In the shift mode both are held at 1 and scan_clk runs. With
``test_mode`` high every clock gate passes its clock and every SRAM chip
enable is held low.

Resets
------

``rst_n`` is registered twice on core_clk (``rst_core_first``,
``rst_core``) and ``s_axil_aresetn`` twice on lite_clk (``rst_lite_first``,
``rst_lite``). The first register of each clears the readies of the ports
in front of its logic, and they stay low until the second has released, so
no transfer is taken at the edge where the logic resets. The AXI4-Lite
readies also go low at the first lite_clk edge at which ``rst_n`` is low,
and stay low while either core reset register is asserted.

The divider is held only while both resets are asserted. The hold starts
at the core edge after ``rst_core_first`` and ``rst_lite_first`` are both
set, and it ends when ``rst_core_first`` clears. While it is held, the gate
passes every core_clk edge and ``lite_phase`` is low, so the lite-domain
registers are clocked into their reset. ``rst_lite_first`` is also set
while the divider is held, so the lite domain leaves reset through its two
registers on the divided clock, as after a reset of its own.

At power-on the toggle register has no defined value, and ``rst_lite_first``
is clocked by the gate that its hold would fix. ``s_axil_aresetn`` therefore
also passes a two-stage synchronizer on core_clk (``rcu_synchronizer``), and
from the second cycle of a core reset its output starts the hold as well.
It lags ``rst_lite_first`` by at most one core cycle, so once lite_clk runs
it never starts a hold that the first-stage registers would not start at
the same edge or earlier. The AMBA AXI and ACE Protocol Specification,
section A3.1.2 (Reset), lets ARESETn be asserted asynchronously, and the
assertion is the only edge that the synchronizer passes on, since the hold
ends with the core reset. Its first stage has a maximum delay of one
lite_clk period from the launching edge instead of a core_clk path.

After ``rst_core`` releases, every bank writes zero to its 256 rows, with
the lanes, ``flush_ready`` and ``ing_drained`` held low. The slice
registers ``rst_n`` once more at its pin before it fans out.

Data flow and pipeline
----------------------

Cycle 0 is the edge at which a lane accepts an update.

.. list-table::
   :header-rows: 1

   * - cycle
     - where
     - what
   * - 0
     - top, north centre
     - hash of the lane input, lane register
   * - 1
     - top
     - feed FIFO of its slice (12 entries, two write ports)
   * - 2
     - top
     - feed register, drives the north band to the slice's ``upd_*`` pins
   * - 3
     - slice
     - input register
   * - 4
     - slice
     - bank queue (8 entries)
   * - 5
     - bank
     - lookup register, merge-buffer compare
   * - 6
     - bank
     - hit: merge. Miss: write-back of the chosen entry if dirty
   * - 7
     - bank
     - miss: SRAM read
   * - 8
     - bank
     - miss: row register takes ``rd_out``
   * - 9
     - bank
     - miss: merge

An update is in its table at most 9 cycles after acceptance, against the
limit of 10. The status that ``ing_drained`` needs returns from the slice
in 4 more cycles.

The lane ready is a register. It is high for the next cycle only when every
feed FIFO has room for two more updates beyond those already accepted,
because both lanes may hash to one slice. With twelve entries, uniform
traffic drops a ready for a cycle about once in several million cycles.
Each feed register holds one credit counter for each bank queue of its
slice (8 credits) and sends the FIFO head only when its bank has a credit.
The slice returns a credit on ``upd_credit[bank]`` when an entry leaves the
queue. The round trip is 5 cycles, inside the 8 credits, so one bank can
take one update in every cycle.

Bank pipeline
-------------

Each bank has one single-port 256x128 SRAM, an 8-entry queue, a merge
buffer of ``MERGE_DEPTH`` entries (default 4, allowed 3 to 8), a lookup
register, a row register, the merge stage and a 4-entry eviction FIFO. A
merge-buffer entry holds a row index, the row's 128 bits, valid, dirty,
filling (a miss has allocated it and its merge has not happened yet) and
its recency rank.

A table row holds way 0 in bits 63:0 and way 1 in bits 127:64. A way holds
valid (bit 63), ID (62:27), net delta (26:7, two's complement) and age
(6:0).

The lookup register holds the queue head. In its cycle it compares the row
with every entry and does one of these:

- Hit on an entry that is not filling: the row register takes the entry's
  data, or the merge result of this cycle if the merge stage is working on
  the same entry. The update merges in the next cycle.
- Hit on a filling entry: wait until the cycle in which that entry's merge
  is in the merge stage, then proceed as a hit with the forwarded result.
  Two updates to one row therefore merge on consecutive cycles.
- Miss: allocate the least recently used entry that is not filling
  (invalid entries first), and set its tag and filling. In the next cycle
  the port writes the old row back if the entry was dirty; in the cycle
  after it reads the new row. The row register takes ``rd_out`` in the
  cycle after the read, and the update merges in the cycle after that.

The architecture allows a depth of 2, but there the miss rule above can
choose the entry whose hit is being merged in the same cycle, while the
only other entry is filling. The write-back then carries the row without
that merge, and its delta is lost (the bank pipeline model finds this in
five updates, see the protocol models page). With three or more entries
the merging entry is the most recently used and another one is chosen, so
``rcu_slice`` refuses a depth below 3 at elaboration. The design uses 4.

The lookup register waits when:

- the row register takes ``rd_out`` in this cycle and the update is a hit
  (one source a cycle);
- it is a miss and a miss left the lookup register in the previous cycle
  (the port is busy with that miss's read);
- it is a miss and every entry is filling;
- the eviction FIFO could not take one eviction from every update that has
  left the lookup register and not yet merged, plus this one.

The write-back is always issued before the read of the same miss, so a row
is never read while a newer copy of it waits in the buffer. A hit counts
as a use for the recency ranks.

Merge rule
----------

The merge stage takes the row register, the update (ID, delta ``d``, op)
and the bank's 7-bit merge counter ``tick`` (incremented on every merge).
Both candidate sums ``w0.delta + d`` and ``w1.delta + d`` and their
near-overflow flags are computed in parallel with the ID compare, which
leaves one select after it. ``near(v)`` is true when ``v > NEAR_LIMIT`` or
``v < -NEAR_LIMIT``.

1. A valid way whose ID matches: ``s = delta + d``. With op 1 or
   ``near(s)`` the way leaves as a send or near-overflow eviction (a send
   when op is 1, whatever ``near(s)``) with ``s`` and is emptied. Otherwise
   its delta becomes ``s`` and its age ``tick``. A sum of zero stays.
2. No match and op 1: the update itself leaves as a send eviction with
   ``d``. The row is unchanged.
3. No match and ``near(d)``: the update leaves as a near-overflow eviction
   with ``d``. The row is unchanged.
4. No match and an empty way (way 0 first): the way takes the ID, ``d``
   and ``tick``.
5. No match and both ways valid: the older way (larger ``tick - age``
   modulo 128, way 0 on a tie) leaves as a victim and the update takes its
   place.

Every merge makes at most one eviction. The merge result is written into
the entry and marks it dirty.

Walk and clear
--------------

The walk sequencer of each bank owns the port while it runs. After reset
it writes zero to rows 0 to 255 (256 cycles). On ``walk_start`` it writes
every dirty merge-buffer entry back, empties the buffer, and then for each
row reads it, sends every valid way as a walk eviction and writes the row
as zero. It reads a row only when the eviction FIFO has room for two.

The top raises ``walk_start`` only after ``ing_drained`` is high, so no
update accepted up to and including the cycle of the flush handshake can
arrive after its bank has walked past its row.

Slice boundary
--------------

Every slice input is registered at its pin, and every output comes from a
register. The slice's constraints therefore give the top 900 ps of each
cycle on either side of the boundary (input and output delays of 900 ps
against the mean clock arrival at the slice's registers), and 40% of the
scan clock period in shift mode. Inputs are driven by ``BUFx4_ASAP7_75t_R``
and outputs drive 10 fF, as in the top.

.. list-table::
   :header-rows: 1

   * - pin
     - dir
     - width
     - edge
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - north
     - core clock; the top's registered core reset
   * - ``upd_valid``
     - in
     - 1
     - north
     - update
   * - ``upd_id``, ``upd_delta``, ``upd_op``
     - in
     - 36, 16, 1
     - north
     - ID, delta, send
   * - ``upd_bank``, ``upd_row``
     - in
     - 2, 8
     - north
     - hash
   * - ``upd_credit``
     - out
     - 4
     - north
     - one pulse for each entry that leaves a bank queue
   * - ``walk_start``
     - in
     - 1
     - north
     - one-cycle pulse, start the flush walk
   * - ``cfg_near_limit``
     - in
     - 18
     - north
     - ``NEAR_LIMIT``
   * - ``scan_en``, ``test_mode``, ``scan_in``
     - in
     - 1, 1, S
     - north
     - scan
   * - ``evict_valid``
     - out
     - 1
     - south
     - eviction
   * - ``evict_id``, ``evict_delta``, ``evict_kind``
     - out
     - 36, 20, 2
     - south
     - ID, net delta, kind (0 victim, 1 near, 2 send, 3 walk)
   * - ``evict_credit``
     - in
     - 1
     - south
     - one pulse for each entry that leaves the top's eviction FIFO of
       this slice (4 entries)
   * - ``stat_idle``
     - out
     - 1
     - south
     - no update in the input register, queues or bank pipelines
   * - ``stat_busy``
     - out
     - 1
     - south
     - clear or walk in progress, or one of its evictions still in the
       slice
   * - ``stat_hits``, ``stat_misses``
     - out
     - 3, 3
     - south
     - lookups that hit, and misses, in this cycle
   * - ``scan_out``
     - out
     - S
     - south
     - scan

``stat_busy`` is high from reset until the clear ends, and from the second
cycle after ``walk_start`` reaches the pin. The top ignores it for 8 cycles
after it sends ``walk_start``. The top treats a slice as drained when
``stat_idle`` is high and it has sent that slice nothing for 8 cycles.

The slice's eviction arbiter takes one eviction a cycle from the four bank
FIFOs in round-robin order and holds a credit counter for the top's FIFO.

Apply unit
----------

The top's eviction arbiter takes the four slice streams into 4-entry FIFOs
at the centre and passes one eviction at a time, in round-robin order, to
the apply unit. The apply unit keeps 32 line slots, each with the line
address (``id[35:3]``), a state, the count index and delta of the eviction
that allocated it, a touched mask, a zero mask and a rewrite flag. The
lines are held in rows 0 to 31 of the line RAM, whose row is the slot
number.

.. list-table::
   :header-rows: 1

   * - state
     - meaning
     - on an eviction to its line
   * - free
     - unused
     - 
   * - read
     - read issued, data not back
     - waits
   * - held
     - line in the line RAM, write not yet issued
     - merged by read-modify-write of the row
   * - write
     - write issued, response not back
     - merged, and the rewrite flag set
   * - release
     - last response in, frees being sent
     - waits

An eviction that misses every slot takes a free slot, or waits until one
is free, and issues the read. The read data plus the allocating delta
enters the line RAM, and the slot becomes held. A held slot issues its
write, which records the zero mask of its eight counts. On the write
response, a slot with the rewrite flag goes back to held, and otherwise
goes to release, sends a free and a log record for each count that is both
touched and zero, and becomes free. An eviction is processed in about 4
cycles, which the eviction rate of traffic that hits the table leaves far
from the limit. Each count update is a 32-bit add of a 20-bit signed delta,
clamped at 0 and 2^32-1.

The line RAM has one port. A merge reads its row and writes it back three
cycles later, a fill writes the read data with the delta added, and a line
write reads its row for the W beat. The held slots are picked for writing
one at a time in round-robin order of slot number, and the picked line and
the log writer take turns on the write channel. A picked line that finds
the channel free, or a read response that waits for its fill, holds off new
merges until the update pipeline has drained for it. A fill therefore
starts at most 3 cycles after its read data is registered, and the picked
line's write at most 3 cycles after the channel is free for it. With AW and
W taken at once, a line write holds the channel for 4 cycles and a log
burst for at most 21. The first line write after a slot becomes held then
starts within 27 cycles, and each later one within 28 cycles of the one
before. At most 31 slots are written ahead of it, so a held slot issues its
write at most 895 cycles after it becomes held.

The log RAM keeps the last 128 records, two to a row, ahead of the log
writer. A record whose partner has not arrived is held in a register, so
the RAM is written a whole row at a time. Frees wait while the log RAM is
full or the free FIFO (8 entries) is full.

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - wrapper
     - macro
     - count
     - size (um)
     - IR power
   * - bank tables
     - ``rcu_sram_256x128``
     - ``fakeram_256x128``
     - 16, four a slice
     - 16.72 x 84.0
     - 5 mW each
   * - line RAM, log RAM
     - ``rcu_sram_64x256``
     - ``fakeram7_64x256``
     - 2, at the top
     - 33.25 x 46.8
     - 4 mW each

Every pin of both macros is on the west edge on M4. The Liberty is typical
only (clock to output 218 ps), so sign-off applies a 10% derate. The
project's own models of both macros write on a write cycle and read on a
read cycle, and give an undefined ``rd_out`` after a cycle with the chip
enable low.

Floorplan
---------

Both levels are drawn by the floorplan scripts of the flow, which find the
macros by name and derive every size from the synthesized netlist. The
figures below are from the floorplan stage of the trial netlist.

The slice core is 466 rows high (125.82 um). Its width follows from the
utilization target of 54%, counted over the core with the SRAMs, from the
netlist's cell area with the scan flops swapped in (4,823 um2), a growth of
15% for the clock tree, repair and hold buffers, the taps and the four
SRAMs (5,618 um2). That gives a core of 165.89 x 125.82 um and a die of
166.97 x 126.90 um. The four SRAMs stand 18 um above the south core edge,
bank 0 (MY) and bank 1 (R0) facing the west logic channel, bank 2 (MY) and
bank 3 (R0) facing the east one. The free width between them is split into
two logic channels of 37.15 um and a common column of 24.73 um. The slice
pins are on M5, with ``clk`` at the centre of the north edge, the update,
walk and configuration pins north, the eviction and statistics pins south,
and each scan port above or below its chain's vertical stripe. The slice
routes on M1 to M6.

The top is a strip of slice 0, a channel, slice 1, the centre, slice 2, a
channel and slice 3 between a north and a south band. Each band is 15.12 um
of rows and a 2 um halo. The channels are 10 um wide, with a hard
placement blockage, and carry wires only. The centre is sized from the
top's own cells in the same way as the slice. Its 5,890 um2 of cells, the
704 um2 that the scan flops add and a growth of 15%, at 55% utilization
beside the two RAMs with their halos (3,785 um2), need 110 um of width over
the slice height and both bands. The core is then 797.90 x 161.46 um,
against the 780 x 156 um of the first plan. The line RAM (MY) and the log
RAM (R0) stand at the south of the centre and face each other across the
apply logic. The top's pins are on M5 at the middle of the north edge
(lanes, flush, AXI4-Lite, status) and of the south edge (AXI4 master, free
stream, scan outputs). The top routes on M1 to M7, and M7 runs north to
south only over the slices.

Power grid
~~~~~~~~~~

Both levels have M1 and M2 rails on every row, M5 straps north to south
and M6 straps east to west at a pitch of 5.4 um. The M6 straps are the
slice's supply pins. The top adds M7 straps at a pitch of 10.8 um, which
land on the slices' M6 straps and are the top's supply pins. Each SRAM is
crossed by M5 straps at a pitch of 2.7 um that land on its M4 supply pins.

Clock trees
-----------

Each level's tree is built on M4 to M6 (M4 to M7 at the top) from
``BUFx12f`` buffers, with the clock wires estimated on M5. The SRAM clock
pins are taken off the clock before the tree is built and hung on the
nearest leaf of the register tree afterwards, so that the SRAMs are
clocked with the registers around them. Clock gates whose registers come
early are delayed by ``BUFx2`` stages until their branch is within 10 ps of
the ungated tree's mean. At the top, a gate whose registers come late is
moved up its tree past the buffers whose delay is nearest its lateness.

The tree builder leaves some nets that pass the ECO revision's 110 ps once
routed, either long wires on M4 and M5 or many leaf buffers on one driver,
and the ECO may not touch the tree. After balancing, clock wires over 60 um
are therefore split at the top, and the driver of each clock net over its
target on placed wires is moved up from ``BUFx12f`` to ``BUFx16f`` and
``BUFx24``. Where ``BUFx24`` still misses, half of the net's loads go to a
copy of the driver on the same input, which adds no stage. The target is
85 ps at the top and 75 ps in the slice, and 52 ps for nets that reach
clock pins, because a slew that the wire binds is about the same at TT,
where 60 ps is allowed at clock pins. Placed estimates read about 10% under
the routed wires. A last pass after hold repair strengthens and splits
drivers only, so that the repaired hold keeps its tree.

Hold is repaired after the tree and again on the global routes, 12 ps over
its target in the slice and 10 ps at the top, so that the ECO revision's
hold uncertainty, 5 ps over the base's, finds few misses. A margin of 20 ps
at the top found 7,161 endpoints and stopped at the resizer's buffer limit.
The shift mode's hold is repaired in a stage of its own after the tree,
because its port budgets count from the mean clock arrival of every
register, and the divided clock's registers clock later than that mean.

At the top, the slices are also taken off the clock before the tree is
built. Each slice's clock pin is then driven from the root through its own
buffer, and the long wires to the outer slices are buffered. The slice's
mean insertion delay is read from its slow timing view. Delay stages are
added before the top's own tree while a slice's registers would come later
than the top's, and then before each slice whose registers come earlier,
until both are within 15 ps. Each slice takes its delay buffers one at a
time, with each stage measured, since a ``BUFx2`` stage is slower than a
``BUFx12f`` one.

The ``lite_clk`` divider's gate hangs directly on the clock root, and its
branch gets the delay after the gate: ``BUFx2`` stages between the gate and
the ``lite_clk`` tree, added until the lite registers are within half a
stage of the core registers' mean. This has two reasons. The tree builder
finds no timing paths to the lite registers and chains delay buffers ahead
of the gate as if their branch had no delay, which left them 429 ps late
at the first top clock tree run. And with the slow and the fast corner in
one session, the timer gives a generated clock the slow corner's latency
up to its divider at the fast corner too, so hold repair would mend misses
that one corner at a time does not have; with the gate on the root, that
latency is only the root wire. The enable of the gate then comes from a
register about 480 ps later in the tree than the gate's clock, which the
clock gating check times. The flat timing script checks the result across
the hierarchy.

Scan
----

Every flop is a scan flop (``SDFHx1``, QN only, so chains invert). Chains
are stitched by location and hold at most 500 flops. The chain count of
each level is derived from its flop count at the trial synthesis, and the
top's ``scan_in`` and ``scan_out`` are four times the slice's chains plus
its own.

.. list-table::
   :header-rows: 1

   * - level
     - flops at the trial synthesis
     - chains
     - flops a chain, at most
   * - slice
     - 7,263
     - 16 (``SLICE_SCAN_CHAINS``)
     - 454
   * - top
     - 9,655
     - 20 (``TOP_SCAN_CHAINS``)
     - 483

The top therefore has 84 ``scan_in`` and 84 ``scan_out`` ports.

RTL freeze
----------

The RTL of both levels is frozen as it stands at commit ``eb11c0c``, the
last commit that changed a file under ``rtl/``. From the freeze on, an RTL
change needs a reason from a report, a review finding or a failing test,
and the commit that makes it must give that reason. Testbench, constraint
and flow changes are not bound by the freeze.

One RTL change was made after the freeze, for a failing check. In
four-state simulation the divider's toggle register started unknown, and
``rst_lite_first``, which had to be set before the divider stopped, was
clocked by the unknown lite_clk. ``lite_phase`` and the AXI4-Lite readies
and valids stayed unknown after power-on. The hold now also starts from the
synchronized ``s_axil_aresetn``, and the gate passes every core edge while
it is held (see Resets).

