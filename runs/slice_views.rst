The slice's timing view and the early clock-to-output path
===========================================================

The top reads each slice through the timing view that
``flow/lib/views.tcl`` writes with OpenSTA's ``write_timing_model``, one
corner a session and without the input drivers. At FF the view's
clock-to-output table for ``stat_misses[1]`` is about 23 ps later than
the early path that flat timing finds through the slice
(``top_route.rst``, eighth build), and the top's repair constraints
derate the slices' early arcs to 0.86 to make up for it. This record
finds the cause.

What was run
------------

A scratch session on the slice of the clean run of commit ``df5070f``
(``build/rcu_slice/6_final.odb``, the view session's own
``rcu_slice_FF.spef``, the FF libraries, the func constraints read as the
view session reads them), one thread, reported the min and the max path
from the clock port to ``stat_misses[1]``, with the constraints' derates
and with them removed (``unset_timing_derate``). The output port carries
the constraints' 10 fF load. The view of the same run was read for the
same arc. The scratch script is not kept.

.. list-table::
   :header-rows: 1

   * - figure, FF
     - arrival at ``stat_misses[1]`` (ps)
   * - min path, derates 0.95 early, 10 fF
     - 226.3 (falling)
   * - min path, no derate, 10 fF
     - 238.2 (falling)
   * - max path, no derate, 10 fF
     - 250.1 (rising)
   * - max path, derates 1.05 late, 10 fF
     - 262.7
   * - view table at its smallest load (1.44 fF)
     - 252.4 rising, 250.9 falling
   * - view table at 10 fF (between its points 5.76 and 11.52 fF)
     - about 264 rising, 262 falling

Cause
-----

The public source of OpenSTA's timing-model writer (``MakeTimingModel``)
builds every clock-to-output arc from the late (max) arrival at the output
pin, in a single table that the reading timer uses for early and late
paths alike, and it sets the constraints' derates aside while it builds
the model. The hold check tables of the inputs take the largest margin,
which is the safe side. At FF the slice's late arrival at the pin is
12 ps after its early arrival before any derate (250.1 against
238.2 ps, from the min and max slews and loads along the same register's
clock path), and the early derate of 0.95 takes another 12 ps off the
flat path. Together that is the 23 to 26 ps by which the view is later
than flat timing's early path. The remaining 2 ps between the view at
its smallest load and the max path at 10 fF were not traced.

So the top's own timing reads hold on paths that start in a slice
optimistically by about a tenth of the slice's clock-to-output delay at
FF, whatever the path; the same is true of the ECO revision's views.
Flat timing (``make check-flat``) times those paths through the slices'
own cells and is the check that binds; the repairs' 0.86 early derate on
the slices keeps the top's hold repair on the safe side of it. The
writer has no option for an early table, so the derate stays. The
figure of 0.86 is still taken from this one path.
