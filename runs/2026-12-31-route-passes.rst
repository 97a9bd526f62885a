Rebuild on a new machine and the detailed route one pass at a time (runs tile-feed-4 to top-route-15)
====================================================================================================

The working session began on a new machine with an empty build folder, so the kept global route of
run ``top-grt-22`` was gone. The tile and the top were built again from commit ef97331 with
``make`` targets and the flow's own steps, and the detailed route of the whole part was changed to
run the router one pass at a time.

Rebuild from the committed files
--------------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Step
     - Threads
     - Time
     - Result
   * - ``tile-feed-4``
     - tile to its hand-off views (``make tile-views``)
     - 12
     - 1 h 14 min
     - views in ``build/views``; sign-off not run again
   * - ``top-synth-6``
     - top synthesis
     - 3
     - 2 min 18 s
     - netlist written
   * - ``top-place-9``
     - floorplan and placement
     - 12
     - 26 min
     - placement check: worst slack -55.7 ps (max), -73.6 ps (min); floorplan check passes at
       69.4% utilization, 590 x 364 um, channel 9.912 um, 7,410 facing link pins
   * - ``top-cts-18``
     - tree stage
     - 12
     - 17 min
     - 0 of 1,221 port registers over 46.9 ps after the third balance pass (697.8 to 770.2 ps)
   * - ``top-grt-23``
     - route stage
     - 12
     - stopped at the end of the session, about 3 h 20 min in
     - first route 20 min 44 s without overflow (30.04% of all layers); setup pass ended at +0.2 ps;
       hold pass not ended (below)

The placement check gives the same figures as run ``top-place-8`` on the same RTL and scripts, and
the route stage's setup pass ends at +0.2 ps as in run ``top-grt-21``, so the rebuild repeats the
earlier layout up to that point.

The route stage's hold pass did not end. It found the same 915 endpoints as run ``top-grt-21`` and
was down to -7.5 ps (total -24.6 ps) on ``u_bank_10/u_macro/wd_in[59]`` by about its 220th
iteration, then retried that endpoint until the end of the session, past its 740th iteration and
more than 1 h 40 min into the pass::

      440 |      30 |       6 |            0 |    +0.0% |  -7.466 | -24.554 | u_bank_10/u_macro/wd_in[59]
      740 |      34 |      25 |            0 |    +0.1% |  -7.466 | -24.554 | u_bank_10/u_macro/wd_in[59]

The pass has a bound of 500 iterations (``TOP_ROUTE_HOLD_ITERATIONS``), which ended it in run
``top-grt-22``. That run was resumed from the setup pass's database, after a detailed placement,
while this one ran the stage from its start. Why the bound held there and not here was not traced.
So ``make`` from an empty build folder does not at present get through the route stage, and this
session's layout has no ``5_1_grt.odb``. The pass databases ``5_1_grt_repair_design.odb`` and
``5_1_grt_repair_setup.odb`` were written.

The router's passes
-------------------

In this OpenROAD build the router's own sequence runs three passes that rip up and route every net
(the first following the global route's guides), then repair passes that work only in regions that
hold a violation, then passes of its own choice ("guides tiles", "stubborn tiles"). On the top, the
second and third full passes are the long part: 2 h 27 min and more than 1 h 10 min at 12 threads
in run ``top-route-14``, after a first pass of 1 h 46 min.

The whole part of ``flow/scripts/top_detail_route.tcl`` now drives the router one pass at a time
(``detailed_route -single_step_dr``, then ``drt::step_dr`` and ``drt::step_end``). It runs the
router's first pass unchanged and then the rows of the router's own table from its fourth pass on,
and stops at the first pass that leaves no violation. It was tried first on the tile's global route
(run ``tile-route-steps-1``, 3 threads, beside the tile's own route at 12 threads). Processor time is
compared, since the thread counts differ.

.. list-table::
   :header-rows: 1

   * - Pass
     - Tile flow, router's sequence: violations
     - processor time
     - ``tile-route-steps-1``: violations
     - processor time
   * - 1 (every net, guides)
     - 10,357
     - 53 min 49 s
     - 10,357
     - 58 min 12 s
   * - 2
     - 1,486 (every net)
     - 54 min 4 s
     - 2,197 (nets of a violation)
     - 1 h 4 min 24 s
   * - 3
     - 1,260 (every net)
     - 35 min 21 s
     - 32
     - 16 min 49 s
   * - 4
     - 36
     - 14 min 9 s
     - 3
     - 29 s
   * - 5 to 7
     - 1, 1, 0
     - 2 min 21 s
     - 2, 2, 0
     - 3 min 36 s
   * - all
     - clean after 7 passes
     - 2 h 39 min 48 s
     - clean after 7 passes
     - about 2 h 23 min

The repair pass costs about as much as a full pass while 10,000 violations are open, so the gain is
only the third full pass, about 10% of the tile's processor time. On the top the second full pass
took 1.4 times the first, so the saving there may be larger, but that rests on the tile alone.

The top's detailed route with this sequence did not run, since the route stage did not end.

What was not run
----------------

No routed top came of this session, so GDS, the whole sign-off run, the own checks and the hold ECO
did not run, and every routed figure in the README is still that of run ``top-route-8``.
