Detailed route of run top-grt-22 in one part with a lighter clock rule (run top-route-14)
========================================================================================

The route stage of run ``top-grt-22`` (commit 5bc555c) was taken into the top's detailed route in
one part (``flow/scripts/top_detail_route.tcl``, part ``whole``, flow of commit ddd3890), 12 threads,
from the kept ``5_1_grt.odb``. Before routing, the part moves the 971 clock nets that carry the route
stage's rule ``clock_upper`` (double width and spacing on M4 to M7) to ``clock_upper_route``: double
spacing on M4 to M7 and double width only on M6 and M7.

Why the rule is lighter in the detailed route
---------------------------------------------

The router's report after the first pass of run ``top-route-13`` (``5_2_route_part1_drc.rpt``,
which lists at most 10,000 violations a type, 52,295 in all) names a clock net in 20,060 of them.
On M4 and M5 those are mostly RECTONLY (4,540 and 2,531) and metal spacing (2,849 and 3,466),
against 53 and 196 on M6 and 3 and 39 on M7. A wire of double width on M4 or M5 joined to a via
makes a shape that is not a rectangle, which the kit's RECTONLY rule forbids. The global route's
guides, made for the wider rule, still hold the narrower wires.

The global route's parasitics count the rule's width (on the tile's ``5_1_grt.odb``, a rule of four
times the width on every clock net took the estimated minimum period from 929.8 to 912.7 ps). On ``5_1_grt.odb`` with the global route's
estimate (``estimate_parasitics -global_routing``, both corners loaded, no repair):

.. list-table::
   :header-rows: 1

   * - Rule on the 971 nets
     - Worst setup
     - Setup TNS
     - Worst hold
   * - ``clock_upper`` (as routed globally)
     - +0.46 ps
     - 0
     - -5.98 ps
   * - ``clock_upper_route``
     - -11.73 ps (``u_key_buffer/staging[3].word[90]``)
     - -143.74 ps
     - -8.19 ps (``u_decomposer/port_lane[976]`` SI)

So the narrower wires on M4 and M5 cost about 12 ps of setup and 2 ps of hold by that estimate.
The routed figures come from sign-off's extraction, and misses of this size are for the ECO round
on the routed database.

The route
---------

The run started at 02:48 and loaded the design, moved the rule and ran pin access (4 min 27 s) before
its first pass.

.. list-table::
   :header-rows: 1

   * - Step
     - top-route-12 (rule ``clock_upper``)
     - top-route-14 (rule ``clock_upper_route``)
   * - pin access
     - 13 min
     - 4 min 27 s
   * - first pass
     - 58,178 violations, 1 h 59 min (peak 36.8 GB)
     - 40,240 violations, 1 h 46 min (peak 36.8 GB); none RECTONLY on M4 or M5
   * - second pass
     - 10,544 violations, 2 h 52 min (peak 39.2 GB)
     - 4,605 violations, 2 h 27 min (peak 38.6 GB), against 4,294 for run ``top-route-8``, which
       had no rule
   * - later passes
     - stopped 5 min into the third pass
     - third pass at 80% with 2,788 violations after 58 min, not at 90% after 1 h 10 min;
       stopped at 08:22, 5 h 34 min after the start

The run was stopped in its third pass so that the working session could end, and no routed
database was written. GDS, the whole sign-off run, the own checks and the hold ECO did not run.

What follows
------------

The second pass now leaves about as many violations as that of run ``top-route-8``, which had no
rule, and the passes converge. At this pace the whole route takes about 6 h at 12 threads: 9 min
for the load and pin access, 1 h 46 min, 2 h 27 min and more than 1 h 10 min for the first three
passes, then the last passes and the antenna repair. That does not fit a working session that must
end within 6 h. The same route started in a session's first minutes at 15 threads, with nothing else
on the machine, is the next step. Its peak was 38.6 GB at 12 threads, and 31.5 to 33.1 GB between
passes. The router's snapshot option, which writes a
database after each pass, was not tried. A route resumed from such a database runs its first
three passes again as incremental passes, and those stopped with DRT-1231 before (run
``top-route-13``).

