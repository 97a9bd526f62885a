Detailed route of the route stage of run top-grt-22 (run top-route-12, stopped)
================================================================================

The route stage of run ``top-grt-22`` (commit 5bc555c) was taken into the flow's own detailed
route in one step (``do-5_2_route``, 12 threads, flow of commit a5981f3), from the kept
``5_1_grt.odb``. The route could not end within the working session, so it was stopped 5 h 8 min
after its start, 5 min into its third pass, and no routed database was written. GDS, the whole
sign-off run and the own checks were not run.

.. list-table::
   :header-rows: 1

   * - Pass
     - ``top-route-8`` (no clock rule)
     - ``top-route-10`` (clock rule)
     - ``top-route-12`` (clock rule)
   * - pin access
     - 14 min
     - 13 min
     - 13 min
   * - first pass
     - 32,952 violations, 1 h 26 min
     - 59,978 violations, 1 h 44 min
     - 58,178 violations, 1 h 59 min (peak 36.8 GB)
   * - second pass
     - 4,294 violations, 1 h 39 min
     - 10,443 violations, 2 h 47 min
     - 10,544 violations, 2 h 52 min (peak 39.2 GB)
   * - later passes
     - 0 after seven passes, 4 h 26 min in all
     - stopped in the third
     - stopped in the third

The first pass gave the same count as the first part of run ``top-route-11``, which ran the same
database at the same thread count::

    [INFO DRT-0199]   Number of violations = 58178.
    [INFO DRT-0267] cpu time = 22:24:48, elapsed time = 01:59:21, memory = 31810.93 (MB), peak = 36791.29 (MB)

and the second pass left about as many violations as that of run ``top-route-10`` (another route
stage with the same rule)::

    [INFO DRT-0199]   Number of violations = 10544.
    [INFO DRT-0267] cpu time = 33:07:27, elapsed time = 02:51:35, memory = 33452.51 (MB), peak = 39194.42 (MB)

Where the first pass's violations lie
-------------------------------------

The violation report of that first pass (``5_route_drc.rpt`` of ``top-route-11``) lists 52,295 of
the 58,178 violations, since two types stop at 10,000 entries. We counted them by layer, by source
net and by 50 um square:

* 16,382 (31%) involve a clock net. On M4 that is 6,952 of 13,980, and on M5 6,083 of 10,026. The
  upper clock nets carry double width and spacing on M4 to M7, and the leaves do not.
* 37,509 (72%) lie within x 50 to 250 um and y 100 to 350 um, with up to 3,814 in one square.
  Over the whole die, the decomposer, the feeder and the key buffer are the main named sources.
* By type, metal spacing and end-of-line keep-out (10,000 listed each, the cap), recheck (9,954),
  rect-only (7,205) and short (6,388) lead. M2 has 14,741.

The rule is the likeliest cause of the extra time. Against ``top-route-8``, which had no rule, the
first pass has 1.8 times the violations and the second pass takes 1.7 times as long.

What follows
------------

At this pace the detailed route takes more than 6 h at 12 threads (after 5 h 8 min, 10,544
violations were left), which together with fill, GDS (about 20 min) and sign-off (about 95 min)
does not fit one working session. A split at a pass
boundary failed in run ``top-route-11`` with DRT-1231 on the second part. That part ran the pin
access step again on the partly routed database, while the router can also reuse the access points
stored in the database (``detailed_route -no_pin_access``). Whether that removes DRT-1231 has not
been tried. A lighter clock rule (spacing alone, or M6 and M7 alone) would cut the route's time but
needs a new route stage, judged by the clock nets' detours at global route.
