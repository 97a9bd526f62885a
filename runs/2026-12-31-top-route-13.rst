Detailed route of the route stage of run top-grt-22 in parts (run top-route-13, stopped)
========================================================================================

The route stage of run ``top-grt-22`` (commit 5bc555c) was taken into the top's detailed route in
parts (``flow/scripts/top_detail_route.tcl``, make target ``top-route``), 12 threads, from the kept
``5_1_grt.odb``. The route could not end within the working session, so the second part was stopped
in its second pass. No routed database was written; GDS, the whole sign-off run and the own checks
were not run.

.. list-table::
   :header-rows: 1

   * - Part
     - What ran
     - Result
   * - first (bound 0)
     - pin access, then the router's first pass on the global route
     - 58,178 violations after 1 h 45 min (peak 37.3 GB), the same count as runs ``top-route-11``
       and ``top-route-12``; ``5_2_route_part1.odb`` written
   * - next (bound 3), first try
     - from ``5_2_route_part1.odb``, without pin access (``-no_pin_access``)
     - stopped in its first pass with DRT-1231 (``u_decomposer/port_lane[53]$_DFF_P_/D`` has no
       access point), as in run ``top-route-11``, which had redone pin access
   * - next (bound 3), second try
     - as before, with the wires of 20,229 of 113,735 nets removed (below)
     - first pass ended with 49,295 violations after 2 h 5 min (peak 38.1 GB), no DRT-1231;
       stopped 25 min into its second pass at the end of the session

The first part's own run ended with exit status 2 after it had written its database: the script
was edited while that run was still reading it, and the run read a line of the new text after
``write_db``. The database loaded without error in both later tries. The second try ran from a copy of the
script that no edit touched.

Why the router stopped on a routed database
-------------------------------------------

On a database with wires the router's first three passes only route nets that have none, in
workers of 7 by 7 gcells (3.99 um) from the die's corner. The D pin of
``u_decomposer/port_lane[53]$_DFF_P_`` (an ``SDFHx1_ASAP7_75t_L`` at x 127.278 um) has an M2
shape from x 127.562 to 127.714 um, across the worker boundary at x 127.68 um, with its access
point at x 127.593 um. Stored access points survive a write and a reload (148,279 instance pins
kept a preferred access point, counted on the tile's database; the top's was not counted), and the
same stop came with pin access redone (run ``top-route-11``) and without it. The likeliest reading,
not proven in the router's code: the wire reaches the pin inside a worker that holds none of its
access points.

The script's parts after the first therefore remove the wires of every net with a pin on a
boundary of that worker grid (20,229 nets on ``5_2_route_part1.odb``), and the router routes them
again from their guides. With that, the first pass of the second part ran through.

What follows
------------

The second part's first pass took 2 h 5 min and left 49,295 violations, fewer than the 58,178 it
started from but far more than the 10,544 that the second pass of the one-step route left (run
``top-route-12``). Every part after the first removes and routes those 20,229 nets again, so the
route in parts is not faster than the route in one step. Whether its later passes converge was not
seen. The one-step route (more than 6 h at 12 threads) and the lighter clock rule (spacing alone,
or M6 and M7 alone) remain the other ways on.
