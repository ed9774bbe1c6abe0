Bonin-RCU interface
===================

Bonin-RCU takes signed reference-count deltas on two ingress lanes, nets
them in four slices of SRAM tables and applies the net deltas to 32-byte
count lines in memory over an AXI4 master. A count that reaches zero
leaves as a free on the free stream and as a 128-bit record in a log ring
in memory. This page gives everything that can be seen at the ports and
registers of ``rcu_top``. You can build a testbench from it alone.

Clocks and resets
-----------------

All ports except the AXI4-Lite slave are timed to ``clk`` (core_clk,
800 MHz). The AXI4-Lite slave is timed to lite_clk, which is core_clk
divided by two inside the block. ``lite_phase`` is high in the core cycle
that ends on a lite_clk rising edge, so an AXI4-Lite master outside can run
its own 400 MHz clock in phase with lite_clk. Sample ``lite_phase`` once
after a power-on reset and keep that phase.

Both resets are synchronous and active low.

.. list-table::
   :header-rows: 1

   * - reset
     - what it resets
     - what keeps running
   * - ``rst_n``
     - the whole core: lanes, tables, apply unit, AXI4 master, free
       stream, configuration and statistics registers
     - lite_clk and ``lite_phase``, the AXI4-Lite handshake state
   * - ``s_axil_aresetn``
     - the AXI4-Lite handshake state only
     - everything else, including configuration and statistics
   * - both together
     - all of the above, and the clock divider
     - nothing

Hold ``rst_n`` low for at least 3 core cycles. At power-on, hold both
resets low together for at least 8 core cycles. While both are low,
lite_clk follows every core_clk edge, so the AXI4-Lite slave is clocked
into its reset, and ``lite_phase`` is low. After ``rst_n`` rises, lite_clk
divides by two again, and the first high cycle of ``lite_phase`` gives the
new phase. The slave then leaves reset as after a reset of
``s_axil_aresetn`` alone, at the second lite_clk edge of the divided clock
at which ``s_axil_aresetn`` is high. ``s_axil_aresetn`` must still meet its
input delay against lite_clk. Inside the block it also passes a
synchronizer into the core domain, which only decides whether both resets
are asserted at power-on.

Each reset input is registered twice before it resets its logic. From the
core edge after the first one at which ``rst_n`` is sampled low until the
core logic has left reset, no core port completes a handshake:
``ing0_ready``, ``ing1_ready``, ``flush_ready``, ``m_axi_bready`` and
``m_axi_rready`` are low, ``free_valid``, ``m_axi_awvalid``,
``m_axi_wvalid`` and ``m_axi_arvalid`` are low. A transfer can still
complete on that first core edge. The AXI4-Lite readies are registers on
lite_clk, so they follow a core reset from the first lite_clk edge at which
``rst_n`` is sampled low, and they are low at every later lite_clk edge until
the core logic has left reset. A transfer can therefore still complete on
that first lite_clk edge, and its transaction counts as one in progress at
the core reset (see below). The AXI4-Lite readies are also low from the
first lite_clk edge at which ``s_axil_aresetn`` is sampled low. No port has
a combinational path from a reset input.

Dropping the AXI4-Lite readies at the core edge itself would need a path
from a core_clk register to the AXI4-Lite outputs within half a lite_clk
period, which leaves no time beside the output budget of 1.25 ns.

``rst_n`` is also the ARESETn of the AXI4 master interface and the reset of
the free stream. A memory fabric on the AXI4 port must be reset with it, so
no response to a request from before a core reset arrives after it.

After ``rst_n`` rises, the block clears its tables. Until the clear ends,
``ing0_ready``, ``ing1_ready``, ``flush_ready`` and ``ing_drained`` stay
low. The lane readies rise 261 cycles after the first core edge that
samples ``rst_n`` high. Every delta that had not reached memory before a
core reset is lost. Frees and log records not yet sent are lost as well.

A reset of the AXI4-Lite domain alone aborts the transaction in progress on
the slave without a response. A core reset during an AXI4-Lite transaction
whose address handshake is done still ends with exactly one response
(``OKAY``). The read data of such a transaction is undefined, and such a
write may or may not take effect.

Ports
-----

Every input has an input delay and every output an output delay, both
against the rising edge of its clock, as given in the table. Inputs are
driven by ``BUFx4_ASAP7_75t_R`` and outputs drive 10 fF.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - delay (ns)
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     - 
     - 
     - north
     - core clock; scan clock in shift mode
   * - ``rst_n``
     - in
     - 1
     - core
     - 0.50
     - north
     - core reset
   * - ``ing0_valid``, ``ing1_valid``
     - in
     - 1
     - core
     - 0.50
     - north
     - lane has an update
   * - ``ing0_ready``, ``ing1_ready``
     - out
     - 1
     - core
     - 0.50
     - north
     - lane accepts
   * - ``ing0_data``, ``ing1_data``
     - in
     - 64
     - core
     - 0.50
     - north
     - ingress word, below
   * - ``ing_drained``
     - out
     - 1
     - core
     - 0.50
     - north
     - every accepted update is in its table
   * - ``flush_valid``
     - in
     - 1
     - core
     - 0.50
     - north
     - flush request
   * - ``flush_ready``
     - out
     - 1
     - core
     - 0.50
     - north
     - flush accepted
   * - ``flush_done``
     - out
     - 1
     - core
     - 0.50
     - north
     - one-cycle pulse, flush complete
   * - ``s_axil_*``
     - 
     - 
     - lite
     - 1.25
     - north
     - AXI4-Lite slave, 12-bit address, 32-bit data, no PROT
   * - ``s_axil_aresetn``
     - in
     - 1
     - lite
     - 1.25
     - north
     - AXI4-Lite reset
   * - ``lite_phase``
     - out
     - 1
     - core
     - 0.50
     - north
     - high in the core cycle that ends on a lite_clk rising edge
   * - ``irq``
     - out
     - 1
     - core
     - 0.50
     - north
     - interrupt, level
   * - ``m_axi_*``
     - 
     - 
     - core
     - 0.56
     - south
     - AXI4 master, 40-bit address, 256-bit data, 6-bit ID
   * - ``free_valid``, ``free_ready``
     - 
     - 1
     - core
     - 0.68
     - south
     - free stream handshake
   * - ``free_id``
     - out
     - 36
     - core
     - 0.68
     - south
     - chunk ID whose count reached zero
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan
     - 40%
     - north
     - shift enable; test mode
   * - ``scan_in``
     - in
     - N
     - scan
     - 40%
     - north
     - chain inputs
   * - ``scan_out``
     - out
     - N
     - scan
     - 40%
     - south
     - chain outputs

In functional mode, hold ``scan_en`` and ``test_mode`` at 0. The number of
scan chains N is given in the specification.

The AXI4 master ports are ``m_axi_awvalid``, ``awready``, ``awid[5:0]``,
``awaddr[39:0]``, ``awlen[7:0]``, ``awsize[2:0]``, ``awburst[1:0]``,
``wvalid``, ``wready``, ``wdata[255:0]``, ``wstrb[31:0]``, ``wlast``,
``bvalid``, ``bready``, ``bid[5:0]``, ``bresp[1:0]``, ``arvalid``,
``arready``, ``arid[5:0]``, ``araddr[39:0]``, ``arlen[7:0]``,
``arsize[2:0]``, ``arburst[1:0]``, ``rvalid``, ``rready``, ``rid[5:0]``,
``rdata[255:0]``, ``rresp[1:0]`` and ``rlast``, each with the prefix
``m_axi_``. The AXI4-Lite ports are ``s_axil_awvalid``, ``awready``,
``awaddr[11:0]``, ``wvalid``, ``wready``, ``wdata[31:0]``, ``wstrb[3:0]``,
``bvalid``, ``bready``, ``bresp[1:0]``, ``arvalid``, ``arready``,
``araddr[11:0]``, ``rvalid``, ``rready``, ``rdata[31:0]`` and
``rresp[1:0]``, each with the prefix ``s_axil_``.

Every valid/ready pair follows the AXI rule: a transfer happens in a cycle
in which both are high, and a valid once raised stays high with its data
unchanged until the transfer.

Ingress lanes
-------------

Each lane carries one update a cycle in a 64-bit word.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 35:0
     - id
     - chunk ID
   * - 51:36
     - delta
     - signed delta, two's complement
   * - 53:52
     - op
     - 0 add, 1 add and send, 2 and 3 invalid
   * - 63:54
     - 
     - write 0; ignored

Op 1 adds the delta and then sends the chunk's net delta to memory at once,
instead of leaving it in the table. Ops 2 and 3 are accepted and dropped.
Each increments ``STAT_OP_ERRORS`` and sets ``IRQ_STATUS.OP_ERROR``.

The readies are registers. With uniformly hashed IDs that hit the table,
both lanes accept two updates a cycle on average. A burst to one slice can
still drop a ready for a cycle, about once in several million cycles. A
single ID offered on both lanes in every cycle is accepted at one update a
cycle on average.

Updates are applied in the order in which they are accepted. Of two
updates accepted in the same cycle, the one on lane 0 comes first. This
order matters only where a near-overflow limit or an op 1 cuts a run of
updates to one ID into several evictions.

The table
---------

Each chunk ID hashes to one row of one bank of one slice. With ``x`` the
ID,

.. code-block:: text

   h[11:0] = x[11:0] ^ x[23:12] ^ x[35:24]
   slice = h[1:0]    bank = h[3:2]    row = h[11:4]

A row holds two ways. Each way holds an ID, its net delta (20 bits, two's
complement) and its age. An update to an ID that is in a way adds its
delta to the way. An update to an ID that is not in the row takes an empty
way, or else replaces the way that was updated least recently, whose ID and
net delta leave as a victim eviction. After the add, a way whose net delta
lies outside -``NEAR_LIMIT`` to +``NEAR_LIMIT`` leaves as a near-overflow
eviction and its way is emptied. An op 1 update leaves as a send eviction,
near-overflow or not, with its way's new net delta, and its way is emptied.
A net delta of zero stays in the table like any other, and is applied to
memory when its way is evicted or flushed.

An eviction carries an ID and a net delta. ``ing_drained`` is high when
every accepted update has reached its table. With no other traffic it is
high again at most 13 cycles after the cycle in which an update was
accepted. It is low in the cycle after any acceptance.

Applying to memory
------------------

Count line and count address:

.. code-block:: text

   line address = (COUNT_BASE + {id[35:3], 5'b00000}) mod 2^40
   count        = bytes 4*id[2:0]+3 to 4*id[2:0] of the line, unsigned, little-endian

For each eviction the block reads the count line, adds the net delta to the
count and writes the line back. A result below 0 is written as 0, and a
result above 2^32-1 is written as 2^32-1. Either increments
``STAT_COUNT_ERRORS`` and sets ``IRQ_STATUS.COUNT_ERROR``. A result of zero
is not an error.

The block holds up to 32 lines in flight. An eviction to a line in flight
is merged into it. Then:

- A line is never read while a write of it is outstanding. The next read
  of a line is issued only after the write response of its last write.
- A line that changes after its write data has been sent is written again
  after that write's response.
- When the last write of a line has its response (``OKAY``), the block
  sends one free and one log record for each count of that line that an
  eviction touched while the line was in flight and whose written value is
  zero. A count touched only by a net delta of zero is included.
- Frees of one line leave in the order of the count index. Log records are
  appended in the same order as frees.

Consequently, a free for ID ``x`` is always sent after the memory holds a
zero count for ``x``, and an ID whose last applied write left its count at
zero has had a free sent after that write, for a line whose read and write
responses were all ``OKAY``, unless a core reset came first. After an error
response the line's deltas count as lost (see AXI4 master), and no free is
owed for its counts.

AXI4 master
-----------

.. list-table::
   :header-rows: 1

   * - request
     - ID
     - address
     - LEN
     - SIZE
     - BURST
     - WSTRB
   * - line read
     - slot (0 to 31)
     - line address
     - 0
     - 5
     - INCR
     - 
   * - line write
     - slot (0 to 31)
     - line address
     - 0
     - 5
     - INCR
     - all ones
   * - log write
     - 32
     - LOG_BASE + 16 * (record index mod ring size), rounded down to 32 bytes
     - 0 to 3
     - 5
     - INCR
     - the 16-byte halves that hold records

Each slot has at most one request outstanding, so an ID has at most one
read or one write outstanding, and the log has at most one burst
outstanding. Responses may come in any order across IDs. The master issues
one write at a time: it raises ``awvalid`` and the first ``wvalid``
together, and starts the next write only after the last W beat of the
current one. ``wlast`` marks the last beat. ``m_axi_rlast`` is not used.
The master may hold ``bready`` and ``rready`` low.

A read response other than ``OKAY`` drops every delta merged into that
line, releases the line without a write and without frees, increments
``STAT_AXI_ERRORS`` and sets ``IRQ_STATUS.AXI_ERROR``. A write response
other than ``OKAY`` on a line releases it without frees, increments
``STAT_AXI_ERRORS`` and sets ``IRQ_STATUS.AXI_ERROR``. A log write response
other than ``OKAY`` does the same, and its records are lost.

Log ring
--------

A log record is 128 bits:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 35:0
     - chunk ID of the free
   * - 95:64
     - record index, counting from 0 after each core reset
   * - others
     - 0

Record ``k`` is written at ``LOG_BASE + 16 * (k mod 2^LOG_SIZE)``, so a
32-byte beat holds records ``2j`` (bytes 15 to 0) and ``2j+1`` (bytes 31 to
16). The block writes a burst when the records from the first one not yet
written to the end of its aligned 128-byte block are ready, and during a
flush whatever is pending. A burst never crosses a 128-byte boundary. The
ring overwrites old records: the block never reads it.

Free stream
-----------

``free_id`` carries a chunk ID, one per transfer, in the order given above.
The block holds ``free_valid`` until ``free_ready``. Back-pressure on the
free stream stops the release of lines and, once the 32 slots are full,
the ingress lanes.

Flush
-----

A flush is accepted in a cycle with ``flush_valid`` and ``flush_ready``
high. ``flush_ready`` is high only while no flush is in progress and the
block is out of reset and its clear has ended. It rises in the cycle after
``flush_done``. From the cycle after the acceptance, both ingress readies
are low until the cycle after ``flush_done``.

The block first waits until every update accepted up to and including the
cycle of the flush handshake is in its table (``ing_drained``). Each bank
then writes its merge buffer back
and walks its 256 rows, and every valid way leaves as a walk eviction, net
delta zero included. ``flush_done`` is a one-cycle pulse after every
eviction of the flush has been written to memory with an ``OKAY`` or error
response, every free that it caused has left on the free stream, and every
log record up to then has been written with a response. After a flush, the
tables hold nothing, and the counts in memory are the sums of the deltas
of those updates, clamped as above, with errors as above.

A flush with nothing pending still walks every row and takes 527 cycles
from its acceptance to ``flush_done``. ``IRQ_STATUS.FLUSH_DONE`` is set
with ``flush_done``.

Registers
---------

The AXI4-Lite slave takes one write and one read at a time. It accepts AW
and W in either order or together, and answers B after both. A write takes
effect at the lite_clk edge that raises its B, so a read that follows the B
returns the written value. Byte lanes with
``wstrb`` low keep their value. A read or write to an address outside the
table answers ``SLVERR`` with data 0, and a write there has no effect. A
write to a read-only register has no effect and answers ``OKAY``. Bits
outside the listed fields read 0, and writes to them have no effect.
Addresses are byte addresses, and bits 1:0 are ignored.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5243_5501
     - block identifier
   * - 0x004
     - ``STATUS``
     - RO
     - 
     - 0: ``ing_drained``, 1: flush in progress, 2: clear in progress,
       3: a line is in flight
   * - 0x008
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - 0: OP_ERROR, 1: AXI_ERROR, 2: COUNT_ERROR, 3: FLUSH_DONE
   * - 0x00C
     - ``IRQ_ENABLE``
     - RW
     - 0
     - same bits as ``IRQ_STATUS``
   * - 0x010
     - ``COUNT_BASE_LO``
     - RW
     - 0
     - 31:12: COUNT_BASE[31:12]; 11:0 read 0
   * - 0x014
     - ``COUNT_BASE_HI``
     - RW
     - 0
     - 7:0: COUNT_BASE[39:32]
   * - 0x018
     - ``LOG_BASE_LO``
     - RW
     - 0
     - 31:7: LOG_BASE[31:7]; 6:0 read 0
   * - 0x01C
     - ``LOG_BASE_HI``
     - RW
     - 0
     - 7:0: LOG_BASE[39:32]
   * - 0x020
     - ``LOG_SIZE``
     - RW
     - 10
     - 4:0: ring of 2^LOG_SIZE records. Bits 4:0 of a write are stored,
       clamped to 3 to 24.
   * - 0x024
     - ``LOG_HEAD``
     - RO
     - 0
     - records whose write has had a response, OKAY or not, since reset,
       wrapping
   * - 0x028
     - ``NEAR_LIMIT``
     - RW
     - 0x3FFFF
     - 17:0: near-overflow limit of a net delta
   * - 0x040
     - ``STAT_UPDATES``
     - RO
     - 0
     - updates accepted with op 0 or 1
   * - 0x044
     - ``STAT_OP_ERRORS``
     - RO
     - 0
     - updates dropped for op 2 or 3
   * - 0x048
     - ``STAT_HITS``
     - RO
     - 0
     - updates whose row was in its bank's merge buffer
   * - 0x04C
     - ``STAT_MISSES``
     - RO
     - 0
     - updates whose row was read from the table SRAM
   * - 0x050
     - ``STAT_VICTIMS``
     - RO
     - 0
     - victim evictions
   * - 0x054
     - ``STAT_NEAR``
     - RO
     - 0
     - near-overflow evictions
   * - 0x058
     - ``STAT_SENDS``
     - RO
     - 0
     - op 1 evictions
   * - 0x05C
     - ``STAT_WALKS``
     - RO
     - 0
     - walk evictions
   * - 0x060
     - ``STAT_LINE_READS``
     - RO
     - 0
     - line reads issued
   * - 0x064
     - ``STAT_LINE_WRITES``
     - RO
     - 0
     - line writes issued
   * - 0x068
     - ``STAT_FREES``
     - RO
     - 0
     - frees sent
   * - 0x06C
     - ``STAT_AXI_ERRORS``
     - RO
     - 0
     - responses other than OKAY
   * - 0x070
     - ``STAT_COUNT_ERRORS``
     - RO
     - 0
     - clamped counts
   * - 0x074
     - ``STAT_FLUSHES``
     - RO
     - 0
     - flushes completed

Counters are 32 bits and wrap. An event is visible in its counter at most
32 cycles after it happens, so after ``flush_done`` every counter is exact.
Every accepted update with op 0 or 1 counts once in ``STAT_HITS`` or
``STAT_MISSES``. ``irq`` is high while any bit is set in both
``IRQ_STATUS`` and ``IRQ_ENABLE``. An event and a clear of its
``IRQ_STATUS`` bit in the same cycle leave the bit set. A change of
``COUNT_BASE``, ``LOG_BASE``, ``LOG_SIZE`` or ``NEAR_LIMIT`` while traffic
runs applies to later evictions in an order that is not defined. Change
them only while ``STATUS`` shows no flush and no line in flight and
``ing_drained`` is high. Log records that wait for the rest of their block
are written with ``LOG_BASE`` and ``LOG_SIZE`` as they stand at their
burst. Flush first to keep the old values.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two updates to one ID on consecutive cycles, or in one cycle
     - merged in acceptance order, no bubble on the lanes
   * - a victim of ID x and a new update to x
     - both reach memory; x's count is the sum of both
   * - two evictions to one count line, or to one count
     - merged into the line in flight; one read, and one write or more
   * - an eviction to a line whose write data has gone
     - the line is written again after the write response
   * - a flush against traffic on the lanes
     - updates accepted up to and including the cycle of the flush
       handshake are in memory at ``flush_done``; the lanes accept nothing
       in between
   * - a flush request while a flush runs
     - ``flush_ready`` is low; it waits
   * - a register write while a read is in progress
     - order not defined; each completes
   * - core reset alone in mid-traffic
     - pending deltas lost; AXI4 and free stream reset with the core;
       AXI4-Lite keeps its phase and answers every accepted address
   * - AXI4-Lite reset alone in mid-traffic
     - core traffic goes on; configuration and statistics keep their values
