Repair on the global route's parasitics, and the ECO round
==========================================================

Run ``top-route-6`` routed with 2,321 pins over the slew limit and -350.2 ps of setup at SS, because
the repair before the route saw only placement parasitics. The route stage now repairs on the global
route's parasitics (``flow/scripts/top_route_repair.tcl``, run after the global route in its own
session). We tried it three times on the written global route of run ``top-grt-6``, each time in a
session of its own that loads that database, at 4 threads. The flow runs the same script in the
global route's session, which the next top (run ``top-grt-9``) does.

Passes and trials
-----------------

The first trial (``top-grt-7``, previous record) held the incremental route open across the whole
repair and spent about 3 s on each hold move. Here each pass runs without it and ends, as the flow's
own route stage does, with detailed placement and an incremental route of the moved nets.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - ``top-grt-8a``
     - slew and capacitance with 20% margin, then setup on the worst endpoint alone
     - slew repair in 15 min: 1,473 slew and 12 capacitance violations, 1,878 buffers in 1,291
       nets; setup stuck at -22.4 ps on ``u_key_buffer/ready`` with 528 endpoints short; stopped
       in hold repair to change its bound
   * - ``top-grt-8b``
     - setup on every violating endpoint; bound of 3,000 moves a pass
     - setup -22.4 ps, total -2,459.5 ps (8 min); hold from 2,310 endpoints and -144.7 ps to
       -92.6 ps and -1,642.3 ps in 34 min, with about 2,600 delay cells; the incremental route
       after their legalization (18.4 um at most) ended with congestion, which stopped the stage
   * - ``top-grt-8c``
     - as ``top-grt-8b``, with congestion let through after hold repair
     - the same figures to the digit; the second slew pass found 334 violations on the delay
       cells and added 14 buffers, and its incremental route ended with congestion again
       (stopped); each pass left its database

What stays after hold repair is the class where setup and hold fight: the key port's staging
registers (``u_key_buffer/staging[5].word[61]``, -92.6 ps) and the feeder's slot registers behind
the late leaf that the previous record names. Both are clock skew, which the tree stage now works on
(run ``top-cts-7`` below), and which the hold cells only pad.

The script now lets the last two incremental routes through with their congestion and then routes
the repaired netlist once more as a whole, with the stage's own rip-up iterations, so that its final
congestion report gives the overflow before any detailed route.

The next top at global route
----------------------------

Run ``top-cts-7`` builds the tree stage with the far-load moves (``runs/2026-12-27-clock-spread.rst``) on
the placement of run ``top-place-6``, and run ``top-grt-9`` is the flow's own route stage on it, with the
repair above in the global route's session (3 threads, 2 h 55 min, of which 2 h 11 min in the repair).

.. list-table:: Global route of the next top (global route parasitics at SS and FF)
   :header-rows: 1

   * - Step
     - Setup (ps)
     - Hold (ps)
     - Slew violations
     - Overflow
   * - ``top-grt-6``, before any repair at this stage
     - -346.9
     - -144.7
     - 1,473 and 12 of capacitance
     - 0
   * - ``top-grt-9``, before the repair
     - -270.1
     - -41.2
     - 1,393 and 9 of capacitance
     - 0
   * - after slew repair (1,725 buffers) and setup repair
     - +0.012
     - -64.8 on 1,918 endpoints
     -
     -
   * - after hold repair (about 1,700 delay cells)
     -
     - -30.6, total -428.7
     - 353 (32 buffers added)
     - no congestion message
   * - after the whole route
     - -116.1, total -7,782.6
     - -38.3
     - 146
     - 0 after 16 extra iterations

The tree stage's moves cut the hold work by about five: 1,918 endpoints and -8,974 ps in all before
hold repair, against 2,310 and -45,101 ps on the old tree (run ``top-grt-8c``), and the worst that remains is the key port's
staging (``u_key_buffer/staging[0].word[76]``). The whole route at the end clears every overflow but
routes the repaired nets anew, and it gives back setup and slew that the passes had won. The route
stage needs one more repair pass after that route before this top goes to detailed route, which at
-116.1 ps it has not.

The ECO round
-------------

Incremental global route from a written database does not serve a small round: run ``top-eco-1``
spent more than two hours in it for 5,689 nets, and run ``top-eco-2`` (the clock part of the round
alone on the routed top of run ``top-route-6``, 768 nets after legalization) more than 11 minutes
before it was stopped. The detailed router keeps the guides of every net in the database, so the
round now gives each new net the guides of the net it came from and routes with the detailed router
alone. Two probes on the routed tile, at 4 threads, show what that router does:

.. list-table::
   :header-rows: 1

   * - Probe
     - Setup
     - Result
   * - ``drt-probe-1``
     - routed tile loaded in a fresh session, wires of 20 nets removed
     - 24 min: pin access of every cell (8.5 min), track assignment and a first pass over every
       region (14.7 min); every net routed again on its own guides
   * - ``drt-probe-2``
     - the tile routed from its global route (51 min), then one clock leaf split in the same session
       (a buffer for 7 of its 14 sinks, guides from the leaf's net) and the router run again
     - 23 min: pin access again (8.6 min), a first pass with 7 violations (6.7 min), none after the
       third; 35 um more wire in all (349,898 to 349,933 um), so every other route was kept

The router visits every pin and every region in either case, at about half the time of a whole
route on the tile. It needs no session of its own with the route, so the round stays a stage after
the route (``make top-eco``, variant eco), on sign-off's extraction.

Run ``top-eco-3`` is that round on the routed top of run ``top-route-6``, at 8 threads. On sign-off's
extraction it fed 13 late leaves of port registers one level higher and split 54 clock nets with a
pin over 55 ps at SS (54 buffers). Legalization moved cells by up to 12.5 um, so 768 nets lost their
wires. The router took 5 minutes for pin access and reached 80% of its first pass after 68 minutes
with 4,149 violations and 36 GB, then stopped::

    [ERROR DRT-1231] Pin u_decomposer/fold_digit\[5\].u_fold/top_inverted\[8\]$_DFF_P_/SE does not have access point

The round had legalized without the flow's padding, which it now takes. Its figures after the round
are not known, and a top ECO round does not meet the aim of about an hour with this router: its first
pass alone takes well over an hour on the top, whatever the number of changed nets.

Not run: the detailed route of any database of this record. The overflow after hold repair was not
measured, since the incremental route prints none.
