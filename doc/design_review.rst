Bonin-RCU design review
=======================

The plan was reviewed twice before design work, each time from the
requirements and the plan alone. Each finding below was shown with a
concrete failing case, and the plan was fixed as the fix column says. The
first ten rows come from the architecture review, the next five from the
second review of the plan, the next two from the Murphi models, and the
last from a change of the clocking after the RTL freeze. The fix column
states what the design does, as the specification gives it.

Each row names what covers it. A bench run is named by its plusargs, so
``+test=review`` is the run ``signoff run`` calls ``test=review``, and the
check is quoted from the message that the bench prints when it fails. You
can repeat one run by building the bench as ``signoff help function``
describes and passing the same plusargs. The Murphi models run with
``make model``.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 14 26 7 25 28

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - SRAM read overtakes a pending write-back
     - The merge buffer holds dirty rows 10, 20, 30 and 40. A miss to row
       50 evicts row 10 and reads before row 10 is written back. The next
       update to row 10 reads the old row, a victim already sent is applied
       twice and the newer way is lost.
     - high
     - A miss writes its dirty entry back in the cycle before its read, and
       only an entry that is not filling can be chosen. An update is in its
       table 9 cycles after acceptance.
     - ``+test=review``, "five rows of one bank round robin" (1,000 updates,
       then a flush checked by "after the flush ID ... holds ..., expected
       ...") and "victim then update of the same ID". Model
       ``murphi/bank_pipeline.m``, "no read of a row while a newer copy
       waits to be written" and "table plus evictions equals the merged
       sum".
   * - Feed FIFOs too shallow for uniform traffic
     - With 8 entries and 4 held in reserve, both lanes hashing to one
       slice for three cycles drop a lane ready, about once in 1,000
       cycles, so the rate stays below 2.0 updates a cycle.
     - high
     - The hash is taken before the lane register, and each feed FIFO has
       12 entries. A burst to one slice still drops a ready for a cycle,
       about once in several million cycles.
     - ``+test=uniform``: 100,000 counted cycles of uniform IDs with both
       lanes aimed at one slice for three cycles every 2,000 cycles, check
       "... cycles with a lane not ready" (must be 0 in this run).
   * - No AXI ID left for log bursts
     - With {epoch, slot} using all 64 IDs, a log burst on slot k's ID
       answers first, slot k retires early and its frees leave before its
       line is written.
     - high
     - The ID is {log, slot}. Line requests carry their slot, log bursts
       carry ID 32, and there is no epoch.
     - ``+test=review``, "32 line writes and a log burst outstanding",
       check "... line writes and ... log writes outstanding, expected 32
       and 1", with responses out of order across IDs. The bench memory
       checks "second request outstanding on ID ..." and the free check
       "free of ID ... without a write response that left its count at
       zero". Model ``murphi/apply_line.m``, "one request per ID".
   * - Bank tables not cleared after reset
     - The SRAMs start with random contents. The first update to a row
       finds two valid ways with garbage IDs and evicts one, which can
       decrement an unused count and free a live chunk.
     - high
     - After reset every bank writes zero to its 256 rows, with the lanes,
       ``flush_ready`` and ``ing_drained`` held low.
     - ``+test=core_reset``, "reset, then flush with no AXI traffic": any
       AXI request fails "AXI read of ... while no AXI traffic is
       expected", and "flush with nothing pending took ... cycles" (limit
       1,000). Every run checks "... during the table clear". Model
       ``murphi/bank_pipeline.m``, "no garbage leaves". Sign-off
       ``gatesim`` runs every run from random starts and from all ones.
   * - Core reset alone breaks the AXI4 master
     - AW is accepted with WREADY low and ``rst_n`` pulses. The master drops
       WVALID, the fabric pairs the next W with the old AW, and every later
       write lands one line behind.
     - high
     - ``rst_n`` is the ARESETn of the AXI4 interface, as the integration
       notes state, and the epoch is removed.
     - ``+test=core_reset``, "reset with WREADY held low", then a flush
       compared with the model. The bench memory resets with ``rst_n`` and
       checks "WVALID dropped or W changed before WREADY" and "write at ...
       has ... W beats for AWLEN ...".
   * - Core reset alone stops or moves lite_clk
     - A divider reset by ``rst_n`` stops lite_clk, so a frozen RVALID is
       taken twice, or restarts it on a random phase, which leaves no time
       for the AXI4-Lite budget.
     - high
     - The divider and ``lite_phase`` are reset only while both resets
       are asserted, and run free through a reset of either domain alone.
     - ``+test=core_reset``: ``rst_n`` alone for 3 to 5 cycles during
       back-to-back AXI4-Lite reads and writes, against
       a master clocked once from ``lite_phase``. Checks "lite_phase is
       ... in a core cycle that ... on a lite edge", "RVALID without a read
       whose address was accepted", "read of ... returned ..., expected
       ..." and "... had no response in 400 lite cycles".
   * - Ready high at the reset edge
     - ``ing0_ready`` registered high before ``rst_n`` falls completes a
       handshake at the edge where the lane register resets, and the update
       is lost.
     - high
     - Each reset input is registered twice. The first register clears the
       readies, which stay low until the second has released.
     - Every run checks "ready high during core reset" and "valid high
       during core reset" on the core ports. The AXI4-Lite master checks
       "AXI4-Lite ready high during the core reset" and "... the lite
       reset". ``+test=core_reset`` pulses ``rst_n`` at both lite phases in
       traffic on every port.
   * - Scan chains too long
     - About 6,000 flops in a slice over 8 chains is 750 a chain, and the
       top's 4,000 over 8 is 500, against a limit of 400.
     - medium
     - At most 500 flops a chain, with the chain count of each level taken
       from its trial synthesis (16 in the slice, 20 at the top).
     - The placement stage stops when a level's flops exceed its chains
       times 500 (``flow/lib/scan_stitch.tcl``). The floorplan and scan
       script ``scripts/check_floorplan.tcl``, items "scan chain length"
       and "scan coverage", and the scan shift simulation
       ``scripts/scan_shift.sh``.
   * - Slice outline too small
     - 5,200 um2 of cells, 5,618 um2 of SRAM and 100 um2 of taps in a 158 x
       124 um core is 55.7%, and 61% at a depth of 8.
     - high
     - The slice outline is derived from the trial synthesis at 54%
       utilization before pins and grid (165.89 x 125.82 um at depth 4).
     - The slice floorplan stage sizes the core from the netlist. The
       floorplan check ``scripts/check_floorplan.tcl``, item
       "utilization", and the areas that sign-off ``placement`` reports.
   * - Merge loop from rd_out misses 1.25 ns
     - From ``rd_out`` through the row select, compare, 20-bit add,
       near-overflow compare and result select is about 1,340 ps with
       derate and uncertainty.
     - medium
     - The row is registered before the merge, and both sums and their
       flags are computed beside the compare, which leaves one select.
     - ``+test=review``, "back-to-back updates across NEAR_LIMIT and
       through zero", checks "400 updates of one ID through zero took ...
       cycles" and "... across NEAR_LIMIT ..." (at most 420). Setup at SS
       in sign-off ``slack`` on the slice.
   * - Delta merged into a line whose write has gone
     - Count 1, a -1 eviction is written, and a +1 arrives before the write
       response. The +1 is lost, or the chunk is freed while it is live.
     - high
     - The slot is marked for rewrite and written again after the
       response. Frees are decided at the last write response.
     - ``+test=extra``, "+1 behind a -1 whose write data was accepted",
       checks "count ended at ... after -1 and +1 on a count of 1" and "a
       free was sent for a count that ended at 1". Model
       ``murphi/apply_line.m``, cover of a merge after the write data.
   * - Flush walks past updates in the feed FIFO
     - A flush arrives while updates wait in a feed FIFO behind misses of a
       busy bank. The walk passes their rows first, and the updates stay in
       the table after ``flush_done``.
     - high
     - The top raises ``walk_start`` only after ``ing_drained``, before any
       bank writes back and walks.
     - ``+test=extra``, "update behind 15 misses of one bank, flush 10
       cycles later", checks "ing_drained high with 16 updates queued for
       one bank ..." and "the update behind the queued misses was not in
       memory at flush_done".
   * - AXI4-Lite slave without a clock in reset
     - While both resets are asserted lite_clk stops, so the slave keeps
       the handshake state it had, and after the restart it can answer a
       transfer that was never made.
     - high
     - While both resets hold the divider, the gate passes every core
       edge and ``rst_lite_first`` is held set, so the slave is clocked
       into its reset and leaves it through its two reset registers on the
       divided clock. The AXI4-Lite readies are low while either core reset
       register is set.
     - ``+test=lite_reset``, "reset both in mid-traffic" and "both resets
       with AXI4-Lite responses waiting, then a write and a read". Checks
       "BVALID without a write whose address and data were accepted",
       "RVALID without a read whose address was accepted", "AXI4-Lite
       ready high during the core reset" and "register ... reads ...,
       expected ...". Every run starts with both resets and a first read
       of ``ID``.
   * - New chunk that returns to zero in the table
     - +1 and -1 to a chunk whose count is 0 cancel in the table. A way
       cleared at zero sends nothing, and the chunk is never freed.
     - medium
     - A way with a net delta of zero stays valid and is sent to the apply
       unit. A free and a log record go out whenever the written count is
       zero.
     - ``+test=extra``, "+1 then -1 on a count of 0", check "... frees for
       a chunk left at zero in the table" (must be 1) and the log record
       check at the end of the run.
   * - Base clock tree beyond the ECO's transition limit
     - The ECO may not touch the clock tree, so a base tree built to the
       base limit of 150 ps keeps clock transitions that the ECO's 110 ps
       limit cannot repair.
     - medium
     - The clock trees of both levels are built and repaired to 85 ps
       (top) and 75 ps (slice) on placed wires at SS, and nets that reach
       clock pins to 52 ps, gated branches and SRAM clock pins included.
     - ``make check-clock`` (the clock target script), which reads each
       routed level's extracted parasitics at SS and fails on any clock
       pin over 110 ps. This is a physical check, not a bench test. It
       passes on the slice and on the slice's ECO revision. On the top it
       failed at 134.5 ps in commit ``6027f17`` and passes at SS in the
       sixth route's build of ``6398cf7`` (79.4 ps), whose clock pins at
       TT still miss sign-off's 60 ps (68.8 ps; ``runs/top_route.rst``).
   * - A miss can take the entry being merged
     - With a merge-buffer depth of 2, a miss can choose the entry whose
       hit merge is in the merge stage in the same cycle, and a write-back
       that takes the row before the merge loses the merged delta.
     - low
     - ``rcu_slice`` refuses a depth below 3 at elaboration. From a depth
       of 3 timing rules the case out (Bonin-RCU protocol models, Bank
       pipeline). The RTL's write-back also reads the entry in the cycle
       after the allocation, when the merge result is already in it, but
       no directed test shows that at a depth of 2.
     - Model ``murphi/bank_pipeline.m``, "table plus evictions equals the
       merged sum", with the allocation rule that excludes the merging
       entry. The elaboration check fails a lint of ``rcu_slice`` with
       ``-GMERGE_DEPTH=2``. The bench cannot set the depth; the 12 runs
       passed once with the default changed to 2 in a scratch copy of the
       RTL, which is not part of any check.
   * - Free promised after an error response
     - A -1 leaves a count at zero, the write answers SLVERR, and the line
       is released without frees, so no free is ever sent for a count that
       memory may hold at zero.
     - low
     - A line with any response other than ``OKAY`` is released without
       frees, and its deltas count as lost. The promise of a free holds
       only for a line whose responses were all ``OKAY``.
     - ``+test=errors``, "write errors on line writes", check "a free
       followed a write error". Model ``murphi/apply_line.m``, "no lost
       free", with its exception for error responses.
   * - Divider unknown at power-on
     - The toggle register powers up at 0 with ``rst_core_first`` and
       ``rst_lite_first`` both set. The divider stops before any lite_clk
       edge, so BVALID and RVALID keep their power-up values through the
       reset, where the AXI protocol requires them low. In four-state
       simulation the same loop never resolves, and ``lite_phase`` and the
       AXI4-Lite readies and valids are unknown for 400 cycles.
     - medium
     - ``s_axil_aresetn`` also passes a two-stage synchronizer on core_clk
       that starts the divider's hold from the second cycle of a core
       reset. While held, the gate passes every core edge with
       ``lite_phase`` low. The synchronizer's first stage has a maximum
       delay of one lite_clk period and a crossing entry.
     - ``scripts/four_state.sh`` on the synthesized top, "FOUR-STATE PASS:
       103 control outputs known in each of 400 cycles after reset".
       ``+test=lite_reset``, "reset both in mid-traffic" and "both resets
       with AXI4-Lite responses waiting", checks "lite_phase is ... in a
       core cycle that ... on a lite edge" and "AXI4-Lite ready high during
       the lite reset".

Notes
-----

Removing the hold of ``rst_lite_first`` while the divider is held is seen
by the bench. The slave then leaves reset before the master's second
lite_clk edge, and every run fails on "AXI4-Lite ready high during the
lite reset".

The scan and floorplan rows rest on the flow and its check scripts, since
no bench can see them. The clock slew row is checked on the routed
levels, and its figures are in the README.
