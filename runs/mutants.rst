Surviving mutants
=================

The mutants check of the sign-off command passes at both levels (top: 30
of 30 all-logic mutants and 19 of 20 control mutants caught; slice: 29 of
30 and 20 of 20). Two mutants survive, slice 26 and top 100. Each was
studied for a test that would catch it from the top's ports. None was
found, because each is equivalent at those ports for every input that the
interface allows. No test was added for them, and the design was not
changed. A third survivor, slice 107, is now caught by a bench of the slice
itself (see below).

The studies used two kinds of scratch runs, which are not kept in the
repository. A copy of the bench drove the design and the command's mutated
model side by side and compared all 36 top outputs every cycle (caught
mutants differ within a few thousand cycles; the survivors never differed
in any of the 12 runs). Bounded and inductive proofs in SymbiYosys covered
the two FIFO survivors.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - survivor
     - mutation
     - why no input shows it
   * - slice 26
     - The full flag of bank 3's eviction FIFO (``rcu_fifo``) is never set.
     - The bank leaves ``full`` unconnected and pushes only while the FIFO
       count plus the updates in flight is at most 3 (lookups) or the count
       plus pending ways plus 2 is at most 4 (walk). A proof on
       ``rcu_bank`` with free inputs shows no push at a count of 4; the
       same property at a count of 3 fails, so the proof is not empty.
   * - top 100
     - The full flag of slice 3, bank 0's update queue is never set.
     - The feed sends to a bank only with one of its 8 credits, and a
       credit returns only when the queue pops, so a push never meets 8
       entries. An inductive proof on ``rcu_feed`` and ``rcu_fifo`` holds
       for every core reset of 2 cycles or more; with 1-cycle resets it
       fails at step 18. The interface asks for at least 3 cycles.

Survivor 107 and the slice bench
--------------------------------

Mutant 107 drops the eviction term of the slice's ``stat_busy``, so the pin
falls when the banks finish their walk even while walk evictions still wait
in the bank FIFOs. The top reads ``stat_busy`` only in its flush control,
which needs 4 quiet cycles in a row. Whenever the slice holds an eviction,
the top's eviction FIFO or the apply unit is busy within those 4 cycles, so
no top output differs (the slice's pin differed for up to 426 cycles a run
in the side-by-side runs).

The slice pin table of the specification (Slice boundary) defines ``stat_busy`` as high
during a clear or walk, or while one of the walk's evictions is still in
the slice, and high from the second cycle after ``walk_start`` reaches the
pin. A check of that rule in the top-level bench probed the pins of the
four slice instances by hierarchical name. It caught the mutant, but the
design check refused it, because the bench must stay at the design's
ports:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 15 s                (top, with the probe)
           fail bench/inside: 20 places where the bench reaches inside the design

The probe was taken out again. The slice now has a bench of its own,
``tb/slice/rcu_slice_tb.sv``, with ``rcu_slice`` as its design. It is
registered in ``signoff/rcu_slice.toml`` as an ``[[extra_bench]]``. It
drives the slice's pins as the top does: a reset of 3 to 8 cycles, updates
only with a bank credit, ``walk_start`` only while ``stat_idle`` is high
and nothing has been sent for 8 cycles, and a model of the top's 4-entry
eviction FIFO that returns ``evict_credit`` at random, slowly or not at all
for a few hundred cycles. It checks these rules from the Slice boundary
and Merge rule sections of the specification:

- ``stat_busy`` is high from the second cycle of a reset through the 256
  cycles of the clear, and falls within 16 cycles after that.
- ``stat_busy`` is high in the second cycle after ``walk_start``, rises at
  no other time, and no walk eviction (kind 3) leaves in or after a cycle
  in which it is low.
- A walk sends each ID at most once, and a second walk sends nothing.
- Victim and walk evictions lie within ``NEAR_LIMIT``, near-overflow
  evictions beyond it, and a send eviction follows a send update.
- After each walk, the net deltas that left equal the deltas sent for every
  ID, and every ID has an eviction after its last update.
- The top's FIFO never overflows, every update returns one bank credit,
  and ``stat_hits`` plus ``stat_misses`` count every update once.
- One ID sent in every cycle is taken at one update a cycle.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - run
     - what it does
   * - ``+test=walk``, ``+test=walk +seed=3``
     - 6,000 random updates over crowded rows (0, 254, 255) and single
       IDs, three walks, ``NEAR_LIMIT`` at its reset value and at 4,000
   * - ``+test=backpressure``
     - slow eviction credits, credits held for 200 to 600 cycles inside
       walks, a walk with victims still in the bank FIFOs
   * - ``+test=reset``
     - reset in mid-traffic, in a walk and in the clear; an update and a
       walk in the first cycle after the clear
   * - ``+test=single``
     - 400 updates of one ID in 400 cycles, then near-overflow and send
       evictions of that ID

The five runs take well under a second together. Each passes from a start of all
ones. On a copy of ``rcu_slice`` with the mutation, four runs fail and
``+test=single`` passes. The mutants check reports the mutant as caught by
the reset run:

.. code-block:: text

   [2429] walk 1: stat_busy fell after 522 cycles, 41 walk evictions
   BENCH FAIL: cycle 2429: walk eviction 593aec09e left 0 cycles after stat_busy fell

   PASS  mutants      2 of 2 items passed, 185 s
           note: all: 96.7% by the design's own bench alone, which is what binds at a release
           note: control: 95.0% by the design's own bench alone, which is what binds at a release
   107,control,caught,rcu_slice_tb.test=reset,"rtl/rcu_slice.sv:151: ..."

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - slice mutants check
     - top bench alone
     - with the slice bench
   * - all-logic mutants caught
     - 29 of 30
     - 29 of 30
   * - control mutants caught
     - 19 of 20
     - 20 of 20
   * - mutant 107
     - survived
     - caught by ``rcu_slice_tb``, ``test=reset``
   * - design and bench checks
     - pass
     - pass (14 of 14, 15 of 15)

Note that an extra bench counts for the coverage and mutants checks, but
not at a release, where only the design's own bench binds. At a release
mutant 107 still survives, and the slice's control figure is 19 of 20
(95.0%), which is above the bar of 70%. The bench check runs the top-level
bench alone, so it does not run the slice bench either. The top's
configuration does not name the slice bench, and its design and bench
checks still pass (14 of 14 and 15 of 15).

Not run: the coverage check with the slice bench, the mutants check of the
top, and gate-level runs, which use the design's own bench only.
