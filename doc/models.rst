Bonin-RCU protocol models
=========================

Two Murphi models check the parts of Bonin-RCU whose ordering rules carry
its correctness. ``murphi/apply_line.m`` is the apply unit's line protocol
against an AXI4 memory, message by message. ``murphi/bank_pipeline.m`` is
one bank's pipeline, cycle by cycle, with its SRAM, merge buffer, row
register, merge stage, eviction FIFO, walk and clear. Both are written from
the specification and the interface page and are checked with Rumur. Each
is sized at the smallest point where requests collide, so that it finishes
in a few minutes.

Running the models
------------------

Run ``make model`` at the top of the checkout, or ``make -C murphi model``.
The Makefile generates each verifier with Rumur, compiles it with
``cc -O2 -mcx16``, runs it and prints its covers and state count. It fails
when a verifier reports an error, when a cover is not reached, or when a
run takes more than 300 s. You can change the build folder, the thread
count and the time limit:

.. code-block:: text

   make -C murphi model BUILD=/tmp/model THREADS=4 TIME_LIMIT=300

The full output of each run, with the error trace if there is one, is kept
in ``BUILD/apply_line.log`` and ``BUILD/bank_pipeline.log``. The verifiers
run with deadlock detection set to ``stuck``, and each model states a
liveness property, so that a state from which the run can never finish is
reported as well as a state with no move at all.

.. list-table:: Results with 4 threads
   :header-rows: 1

   * - model
     - states
     - rules fired
     - run time
     - result
   * - apply_line
     - 5,538,168
     - 23,613,500
     - 103 s to 114 s
     - no error, 3 covers reached
   * - bank_pipeline
     - 715,090
     - 1,863,651
     - 24 s
     - no error, 6 covers reached

Most of each run goes into proving the liveness property after the search.
The times were taken on a shared 15-core machine and vary with its load.

Apply unit line protocol
------------------------

The model holds the apply unit of the specification (Apply unit) with the
rules of the interface page (Applying to memory, AXI4 master, Log ring).
Evictions arrive one at a time from the arbiter. An eviction that hits a
slot in held or write merges into the line, and one that hits a slot in
write also sets the rewrite flag. One that hits a slot in read or release
waits, and the evictions behind it wait too. A miss takes a free slot and
issues the read. The read response (OKAY or error), the write (AW and W
together, one write at a time, shared with the log writer), the write
response (OKAY or error) and the log burst and its response are separate
steps. The memory answers the outstanding requests of the two slot IDs and
the log ID in any order. A response that arrives while its slot is in a
state that does not expect it stops the run.

.. list-table:: Sizes
   :header-rows: 1

   * - item
     - model
     - design
   * - line slots
     - 2
     - 32
   * - count lines
     - 2
     - any
   * - counts a line
     - 2
     - 8
   * - count range
     - 0 to 2, every count starts at 1
     - 0 to 2^32-1
   * - eviction deltas
     - -1, 0, +1
     - 20-bit signed
   * - evictions a run
     - 4
     - any
   * - error responses a run
     - at most 1
     - any
   * - flushes
     - 1 in mid traffic, then a final one
     - any
   * - free FIFO
     - 1 entry
     - 8 entries
   * - log RAM
     - 2 records, bursts in blocks of 2
     - 128 records, blocks of 8

The counts saturate at 2 in place of 2^32-1, so the second +1 on a count
that starts at 1 is clamped.

.. list-table:: Properties
   :header-rows: 1

   * - property
     - check
   * - one slot per line
     - invariant over every pair of busy slots
   * - one request per ID
     - assertion when the fabric takes a read or write for an ID that
       already has one
   * - no read of a line while its write is outstanding
     - assertion at every line read
   * - expected messages only
     - error when a read or write response finds its slot in another state
   * - memory holds the applied deltas
     - once idle, every count equals its initial value plus every
       accepted delta, clamped after each, in arrival order
   * - a free only for a zero count
     - assertion that memory holds zero for the count when its free is sent
   * - no duplicate free
     - assertion that the count was touched since its last free
   * - no lost free
     - once idle, a count that memory holds at zero and that was touched
       since its last free has had its free
   * - progress
     - no stuck state, and from every state the idle state can be reached

The covers show that the run reaches a merge into a line whose write data
held a zero and has already gone, two line writes and a log burst
outstanding together, and a release held by a full free FIFO. The case of
a -1 whose write data has gone, followed by a +1 before the write
response, is therefore checked to end at 1 with no free.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

- The cycle timing of the CAM, the line RAM and the four-cycle
  read-modify-write. Only the order of the messages is checked.
- Addresses, the 256-bit data beyond two counts, ``COUNT_BASE``,
  ``LOG_BASE`` and ``LOG_SIZE``, record contents, ``LOG_HEAD``, statistics
  and interrupts. They do not change the order of messages.
- The numeric AXI4 IDs. A response is routed by its request's owner, two
  slot IDs and the log ID, which is what ID = {log, slot} provides.
- ``arready``, ``awready`` apart from the wait for the write handshake,
  ``bready`` and ``rready``. The memory's free choice of when to answer
  covers any delay they add.
- The eviction kinds, which the apply unit treats alike, and the
  arbiter's order, since evictions arrive in any order.
- The core reset, which the interface defines as dropping every pending
  delta, free and log record.

Decisions
~~~~~~~~~

- A slot enters write when it raises ``awvalid`` and ``wvalid``, with its
  data captured, not when the handshake completes. The W data must stay
  unchanged while ``wvalid`` is high, so a merge in that time sets the
  rewrite flag like a merge after the handshake.
- An error write response may or may not have written the line, and both
  cases are explored. After any error the deltas of that line are treated
  as lost, and no free is owed for its counts.
- A write error on a slot that has the rewrite flag releases it without a
  further write, as the specification says for every write error.
- Log RAM space is released at the burst's response, so frees wait while
  records are in flight.
- A free is checked when it enters the free FIFO. It can leave the port
  after a later eviction has raised the count again, which the interface
  allows ("sent after the memory holds a zero count").

What it found
~~~~~~~~~~~~~

With every response OKAY, every property holds. The apply unit's rules in
the specification need no change.

The interface page (Applying to memory) closes with "an ID whose last
applied write left its count at zero has had a free sent after that
write". That is not true when a response of the line was not OKAY. The
model finds it in five steps:

1. Count x holds 1. An eviction of x with -1 takes a free slot and issues
   the read.
2. The read answers OKAY with 1, and the line RAM holds 0.
3. The write is issued with x at 0.
4. The fabric writes the line and answers SLVERR.
5. The slot is released without frees, as the AXI4 master section says.
   Memory holds 0 for x, and no free for x is ever sent.

The same happens when an OKAY write leaves x at zero, a later merge sets
the rewrite flag and the second write answers an error without writing.
The smallest fix is to end that sentence with "for a line whose responses
were all OKAY". The model's lost-free check has that exception.

Bank pipeline
-------------

The model holds one bank of the specification (Bank pipeline, Merge rule,
Walk and clear) as one rule per clock edge. In each cycle the slice input
may offer one update, and the eviction FIFO may lose its head to the
slice's arbiter. The cycle computes every register from the values at the
edge: the queue, the lookup register, the merge buffer with its tags,
dirty, filling and recency ranks, the write-back, read and rd_out stages of
a miss, the row register and its three sources (rd_out, a buffer entry,
the merge result of the same cycle), the merge stage, the single SRAM port,
the eviction FIFO, the walk and the clear. The SRAM starts with every way
valid, which is what random contents look like to the merge rule.

.. list-table:: Sizes
   :header-rows: 1

   * - item
     - model
     - design
   * - rows
     - 3
     - 256
   * - ways
     - 2
     - 2
   * - merge-buffer entries
     - 2
     - ``MERGE_DEPTH``, 2 to 8
   * - queue
     - 2 entries
     - 8 entries
   * - eviction FIFO
     - 3 entries
     - 4 entries
   * - updates a run
     - 4, then a flush walk
     - any
   * - IDs
     - three on row 0, one each on rows 1 and 2
     - 2^36
   * - deltas
     - row 0: -1, +1, +2 and op 1 with +1. Rows 1 and 2: +1
     - 16-bit signed
   * - ``NEAR_LIMIT``
     - 1
     - up to 2^18-1

A FIFO of 3 entries makes the reservation stall reachable with four
updates. With 4 entries it needs five. Rows 1 and 2 serve to force misses
and write-backs, so one delta on them is enough, and limiting them keeps
the run at 24 s instead of about 170 s.

.. list-table:: Properties
   :header-rows: 1

   * - property
     - check
   * - no read of a row while a newer copy waits to be written
     - error at every SRAM read when a dirty buffer entry or a pending
       write-back holds that row
   * - table plus evictions equals the merged sum
     - invariant after the clear, for every ID, over the newest copy of
       its row (buffer entry, pending write-back, or SRAM row)
   * - one way per ID
     - invariant over the newest copy of every row
   * - in-order merge per row
     - error when an update merges ahead of one that entered the queue
       before it for the same row
   * - one SRAM user a cycle
     - error when two stages use the port in one cycle
   * - rd_out used only after a read
     - error otherwise
   * - no FIFO overflow
     - error on a push into a full eviction FIFO
   * - no garbage leaves
     - invariant that no eviction carries the pre-clear contents
   * - every delta leaves once after the walk
     - after the walk, the evicted sum of every ID equals its merged
       sum, every update has merged and every row is empty
   * - progress
     - from every state the end of the walk with an empty FIFO can be
       reached

The covers show a dirty write-back, a hit that waits for a filling entry,
a merge result forwarded to the next update, a lookup held for eviction
room, a victim about to leave, and the walk waiting for FIFO room.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

- The 7-bit ages and the merge counter. Each row keeps only the index of
  its older way, which is what ``tick - age`` gives while fewer than 128
  merges separate the two ways. The victim choice cannot change the sums.
- The hash and the feed credits. Each ID has a fixed row, and the queue
  takes an update when it has room.
- The contents of the eviction FIFO. A delta is counted when it is pushed,
  and the FIFO keeps only its occupancy, since it is in order and the
  shared FIFO is not under test.
- The timing of ``walk_start`` at the top. The walk starts in the first
  cycle after the last update has merged, when the FIFO may still hold
  evictions.
- Statistics, ``stat_idle``, ``stat_busy`` and ops 2 and 3.

Decisions
~~~~~~~~~

- The write-back stage takes the old row index, data and dirty bit of the
  chosen entry in the lookup cycle, because the entry's tag changes at
  that edge.
- An allocation counts as a use for the recency ranks, like a hit.
- The reservation compares the FIFO count at the start of the cycle with
  the updates in the write-back, read, rd_out and row-register stages plus
  the one in the lookup register. A pop in the same cycle is not counted,
  because the shared FIFO drops a push when it is full at the start of the
  cycle.
- The FIFO has one push port, so the walk pushes one way a cycle. In the
  rd_out cycle it pushes way 0 and writes the row to zero. In the next
  cycle it pushes way 1 and reads the next row if the FIFO still has room
  for two after that push. A row takes two cycles, which matches the
  interface's 527 cycles for a flush with nothing pending.
- The write-back phase of the walk takes one cycle for each entry, clean
  or dirty.

What it found
~~~~~~~~~~~~~

The specification (Bank pipeline) lets a miss take the entry that the
merge stage is writing in the same cycle. "Allocate the least recently
used entry that is not filling" excludes only entries whose miss has not
merged. An entry with a hit merge in the merge stage is not filling. With
a depth of 2, when the other entry is filling, it is the only candidate.
The write-back then takes the row without the merge result, the entry
takes the new tag, and the merged delta is lost. In the steps below A is
an ID on row 0, B on row 1 and C on row 2, and the cycles count from the
end of the clear.

1. Cycle 1: A +1 enters the queue. It misses in cycle 3, takes entry 0
   and merges in cycle 7.
2. Cycle 4: B +1 enters the queue. It misses in cycle 6 and takes
   entry 1, which stays filling until its merge in cycle 10.
3. Cycle 5: A -1 enters the queue. In cycle 7 it hits entry 0 while that
   entry's merge is in the merge stage, takes the forwarded row and merges
   in cycle 8.
4. Cycle 6: C +1 enters the queue. In cycle 8 it misses. Entry 1 is
   filling, so entry 0 is chosen while A -1 merges into it.
5. The write-back of row 0 carries A at +1, and the result of A -1 is
   lost. A flush walk later sends A with +1 instead of 0.

The smallest fix is to the allocation rule: "Miss: allocate the least
recently used entry that is neither filling nor being merged in this cycle
(invalid entries first)", with the stall "it is a miss and every entry is
filling or being merged". With that rule the model holds every property,
which is the form it is checked in.

By timing, only a depth of 2 can reach this state. A hit that merges in
cycle T left the lookup register in cycle T-1, which needs no rd_out in
that cycle, so no miss left the lookup register in cycle T-4. Misses are at
least two cycles apart, so at most one entry is filling in cycle T. The
merging entry is also the most recently used, so with three or more
entries another one is chosen. Restricting ``MERGE_DEPTH`` to 3 to 8 is the
other possible fix.

Checking the checks
-------------------

Each property was broken once in a copy of its model, and the checker
reported it.

.. list-table::
   :header-rows: 1

   * - model
     - change
     - report
   * - apply_line
     - the CAM ignores slots in release
     - invariant "one slot per line" failed
   * - apply_line
     - a slot with the rewrite flag writes again before its response
     - "second request on one ID"
   * - apply_line
     - a read error leaves its request in place
     - "second request on one ID"
   * - apply_line
     - the CAM ignores slots in write
     - "line read while its write is outstanding"
   * - apply_line
     - a slot is freed when the fabric takes its write
     - "write response in a slot that is not writing"
   * - apply_line
     - a merge after the write data sets no rewrite flag
     - invariant "memory holds the applied deltas" failed
   * - apply_line
     - a write response frees the slot without frees
     - invariant "no free lost" failed
   * - apply_line
     - a merge after the write data updates the zero mask instead of the
       rewrite flag
     - "free of a count that memory does not hold at zero"
   * - apply_line
     - a sent free leaves its touched bit set
     - "free without an eviction since the last free"
   * - apply_line
     - a flush writes only whole blocks of the log
     - deadlock
   * - apply_line
     - an error leaves the free owed
     - invariant "no free lost" failed (the finding above)
   * - bank_pipeline
     - the allocation rule as the specification words it
     - invariant "table plus evictions equals the merged sum" failed
   * - bank_pipeline
     - the lookup ignores filling entries
     - "row read while a newer copy waits in the merge buffer"
   * - bank_pipeline
     - no miss-after-miss stall
     - "two users of the SRAM port in one cycle"
   * - bank_pipeline
     - no one-source stall for a hit while the row register takes rd_out
     - invariant "every delta leaves once after the walk" failed
   * - bank_pipeline
     - no eviction reservation
     - "eviction FIFO overflow"
   * - bank_pipeline
     - a waiting hit lets the next queued update pass
     - "row merged out of order"
   * - bank_pipeline
     - no clear after reset
     - invariant "no garbage leaves" failed
   * - bank_pipeline
     - the walk stops one row early
     - invariant "every delta leaves once after the walk" failed
   * - bank_pipeline
     - the walk never finds room
     - liveness "walk finishes" violated
