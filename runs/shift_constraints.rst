Scan shift constraints: registers behind clock gates untimed
============================================================

What was found
--------------

Both levels' shift constraints held ``test_mode`` at 1 by case analysis,
as the chip does in shift. ``test_mode`` drives the SE pin of every
integrated clock gate (``rcu_clock_gate``, the kit's ``ICGx1``). With that
pin constant, the timer passed only the falling edge of the clock through
the gates: no register behind a gate had a rising clock arrival in shift,
so neither setup nor hold was checked at those registers in that mode.
The sign-off command's audit of unconstrained endpoints did not list
them, since it counts a register whose clock pin the constraints hold
constant as idle.

Read on the sixth route's final databases with their extracted wires
(``build/rcu_top/6_final.odb`` of commit ``6398cf7`` and
``build/rcu_slice/6_final.odb`` built with the slice's files of commit ``0297dab``), in a script that
reads each level as the flow's stages do and counts the register clock
pins with no rising arrival in shift:

.. list-table::
   :header-rows: 1

   * - level
     - register clock pins
     - no rising arrival, ``test_mode`` held at 1
     - no rising arrival, ``test_mode`` free
     - worst hold in shift, ``test_mode`` held
     - worst hold in shift, ``test_mode`` free
   * - top
     - 9,662
     - 7,868
     - 0
     - +9.27 ps
     - +5.29 ps
   * - slice
     - 7,267
     - 4,928
     - 0
     - +11.10 ps
     - +6.59 ps
   * - slice, ECO revision (its own shift constraints)
     - 7,267
     - not counted
     - not counted
     - +6.09 ps
     - +3.67 ps

With ``test_mode`` freed after the old constraints were read, the top
showed three hold misses of up to -16.2 ps at AXI4-Lite input D pins on
the divided clock. That reading is not a result: the shift port delays
count from the mean clock arrival of the registers, which the old
constraints took over the ungated registers alone, and with the new
constraints read from the start (below) the same database has no hold
miss in shift. The ECO revision's slice, read with ``test_mode`` free but
the SRAM enables not held, showed one miss of -1.1 ps at an SRAM
``ce_in`` pin, a path that ``test_mode`` at 1 blocks in the chip; with
the enables held it has none.

The change
----------

The shift constraints of both levels (and so of both ECO revisions, whose
constraints read the base's) no longer hold ``test_mode``. The timer then
passes the clock through every gate, as the gates do with ``test_mode``
at 1. What ``test_mode`` at 1 holds beyond the gates is the SRAM chip
enable: the SRAM wrappers ``rcu_sram_256x128`` and ``rcu_sram_64x256``
drive ``macro_enable = chip_enable & ~test_mode``, so the constraints hold
the macros' ``ce_in`` pins at 0. ``test_mode`` keeps its shift input
delays and is timed as an input into the gates' SE pins.

Consequences
------------

* The slice's tree-stage database, taken through its shift stage again
  with the new constraints in a trial, found 384 endpoints under the
  stage's 12 ps hold margin (worst +7.3 ps) and inserted 445 hold buffers,
  against 10 with the old constraints. A rebuild of the slice from its
  shift stage therefore changes the slice, its views and, through them,
  the top from its place stage. The slice's present build was signed
  again under the new constraints on its existing final database, at
  commit ``e14f858``'s files with 4 cores: ``SIGNOFF PASS rcu_slice: 28
  passed``, setup +14.4 ps and hold +7.6 ps as before, 30,518 timed
  endpoints against 30,454 under the old constraints. The slice's ECO
  revision, whose own shift constraints read the base's, was signed
  again the same way: ``SIGNOFF PASS rcu_slice_eco: 29 passed``, setup
  +26.2 ps, hold +3.7 ps, 1.94% of cells changed, 30,518 timed
  endpoints.
* The top's eighth build took its ECO sessions under the old shift
  constraints and its swap stage and sign-off under the new ones
  (``top_route.rst``).
