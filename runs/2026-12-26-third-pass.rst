Third pass: reset copies, a targeted ECO, and the top's broken crossing exceptions
==================================================================================

This pass follows the second pass's open items: the top's clock-gate enables behind the synchronized
reset (design review D6), the tile's ECO rounds that made setup and slew worse, and the top's detailed
route. Runs ``top-route-3``, ``tile-eco-A``, ``tile-eco-B``, ``top-place-4``, ``top-cts-4``,
``top-grt-4`` and ``top-grt-5`` come from commits 4735356 to 26e5485 and their successors named below.

Where the top's enables lost their time
---------------------------------------

A fresh timing session on the database of run ``top-cts-3`` (clock wires on M5, as the tree was built)
gave the worst setup paths by group:

* ``u_feeder/tiles[*].u_path/u_lane_gate`` and ``u_slot_gate`` enables: the synchronized reset leaves
  the synchronizer's second stage through the test-mode multiplexer (OA21, 132 ps) and a tree of
  placement buffers across the spine (about 800 ps to the gate).
* ``u_key_buffer/staging[*].u_gate`` enables: ``key_valid`` arrives 470 ps after the mean clock
  arrival and fans out to the eight staging gates, which are clocked about 200 ps before their
  registers (design review D7).
* SRAM write data (``wd_in``) from the decomposer's mode registers through the feeder's slices, and
  the decomposer's capture registers, both after a 61-fanout select.

RTL changes (commit 4ff8c3a): each unit registers the synchronized reset once more and gates its
outputs until that copy falls; the staging entry at the port is written whenever it is free, with
the staging proof extended to show that a beat always finds it free. The benches follow the unit's
extra reset cycle (the interface note says the ports' readies rise three cycles after the pin). The
top bench passes, coverage and mutants pass with the same counts as before (27 of 30 and 15 of 20).

The top's first detailed route
------------------------------

Run ``top-route-3`` took the third pass's globally routed top (old RTL) into the detailed router with
8 threads. Its first pass reached 70% after about 70 minutes with 16,248 violations and 31 GB of
memory; it was stopped so that the next top (new RTL) could use the memory, since two such routes do
not fit beside each other on this machine.

The top's broken crossing exceptions
------------------------------------

Run ``top-cts-4`` (RTL 4ff8c3a, 73,611 cells at synthesis) ended its tree's repair at::

    final |       3 |     511 |       31 |     21 |    33 |    +0.0% | -722.325 |  -103393.9 |  -778981.6 |   2432 | u_key_buffer/ready$_SDFF_PP1_/D
    final |     173 |    5236 |            0 |    +0.4% |  10.002 |   0.000 | u_feeder/holds[0].u_hold/first[57]$_DFF_P_/SI

A fresh session on the written database, reading the constraints themselves, found -25.4 ps on that
endpoint. Loading the flow's written constraints (``4_cts.sdc``) instead reproduced the -722 ps, on a
path of group ``path delay`` with a required time of ``938.0 max_delay``. The written file held a
``set_max_delay -ignore_clock_latency`` from every core start with no ``-to`` at all; the floorplan's
written constraints already had it, the synthesis's did not. The flow's scan hook replaces every flop
with its scan twin (destroy and create) after the constraints are read, and the crossing exceptions
listed the flops of each clock: the bound from the core to the register clock lost all its endpoints
and became a bound to everything, and the hold false path from the core became a false path to
everything, so that repair after the tree saw no hold check on core paths.

With the fixed constraints the same database timed at setup -304.2 ps (total -123,389 ps) and hold
-92.7 ps. Changes (commit 26e5485):

* The crossings name the two clocks instead of their registers. Sign-off's early run on the top's
  netlist passes sdc, exceptions and constrained.
* The top's step before its global route (``flow/scripts/top_route_prep.tcl``) repairs setup and hold
  again, in the route's own session. For this run only, ``4_cts.sdc`` was written again from the fixed
  constraints in a session of its own, since the tree's session had read the broken file; a rebuild
  reads the fixed constraints from the start.

Run ``top-grt-4`` was that repair's first try: setup from -304.2 to -126.5 ps and its total to about
-33,500 ps within 570 iterations, then no gain up to 1,920, where it was stopped. Run ``top-grt-5``
repeated it with a bound of 600 iterations, which did not take effect: it ran 2,041 iterations in about
20 minutes and ended at -47.3 ps on 136 endpoints (total -1,357 ps); hold repair after it then gave::

    worst slack max -97.3
    worst slack min 4.1
    tns max -5141.5

with 462 hold buffers.

The tile's targeted ECO
-----------------------

Sign-off's reports of run ``tile-eco-2`` showed that all 14 pins over the slew limit lie on one net
(``net11188``, a BUFx12f driving 28 operand-select inputs of the butterfly, 59 ps at the driver and
406 ps at the far pins), which also carried the failing setup paths (194 ps through an OAI22 behind it),
and that the five clock pins over 60 ps hang on the slot-0 forward leaf, already a BUFx24 with 30 sinks.
The ECO (``flow/scripts/eco.tcl``) no longer calls repair_design; on the routed state with sign-off's
extraction it takes the clock pins over 55 ps and the signal pins over 288 ps at SS, splits each such
clock leaf (sized up, the farther half of its sinks on a second buffer from the same net), splits each
such signal net into groups of at most eight loads behind buffers at their centres, swaps thresholds
only on failing setup paths (footprints and pins unchanged), repairs hold and routes the changed nets.
One round from the routed database of ``tile-route-3`` replaces the two resizer rounds.

* ``tile-eco-A`` (leaf sized up, not split): setup +49.2 ps and hold +7.2 ps at sign-off, no pin over
  the slew limit, but the five clock pins still at 66.9 ps at TT.
* ``tile-eco-B`` (leaf split as above)::

      [INFO FLW-0972] 2 clock nets with a pin over 55.0 ps, 4 signal nets with a pin over 288.0 ps
      [INFO FLW-0971] 2 clock buffers sized up (...), 2 clock leaves split
      [INFO FLW-0973] 13 buffers split 4 signal nets
      [INFO FLW-0970] 889 nets to route again

  The first netlist of this run gave a split buffer and its net one name, which broke sign-off's
  netlist reading and extraction; the nets were renamed in the database and the final report and GDS
  written again, and the script now names them apart.

Sign-off of the tile after ``tile-eco-B``
-----------------------------------------

The whole ``signoff run signoff/bru_tile.toml`` on the result::

    figures: ... cell_area_um2=6379.7 ... power_mw=20.272 period_ns=0.938 setup_slack_ns=0.014667 hold_slack_ns=0.006901 ...
    SIGNOFF PASS bru_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The tile's three pending rows (slack, electrical, clocks) are removed. On the same database the cell
mix passes (hold buffers 5.61% of cell area, SLVT 7.3% of cells, utilization 55.4%), and the scan
shift simulation passes through all eight segments (longest 746 flops).

The top's second detailed route
-------------------------------

Run ``top-route-4`` takes the globally routed top of run ``top-grt-5`` (no overflow; the place,
floorplan, link-pin and cell-mix checks pass on it: hold buffers 5.28% of 12,952.9 um2 of cell area,
SLVT 26.2% of 92,249 cells, link pins at 0 nm offset) into the detailed router with 10 threads. Its
first pass took 60 minutes and left::

    [INFO DRT-0199]   Number of violations = 27819.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    EOL                  0      0   1391      0    228      0    154      0     50      0     22      0      7
    Metal Spacing      234      0    589      0    584      0    543      0    354      0    174      0     30
    Recheck             14      0   4230      0   2404      0    933      0    388      0    100      0     33
    Short                0      1   1721     71    585     10    388     81    674      3     95      0     35
    eolKeepOut           0      0   8592      0    721      0    742      0    259      0     63      0     23

with a peak of 33 GB. The second pass took 77 minutes and left 3,159 violations; the third was at 20%
with 2,774 when this record was written. The session ended before the route did, so the top has no GDS
and no sign-off run from this pass. Two thirds of the violations lie on M2, the cells' pin layer, as end-of-line keep-outs,
rechecks and shorts, where the spine and the pin channels pack the top's logic between the SRAM
columns. The next run needs room on M2 there: padding of the channel cells or a lower target density
in the channels, and a larger M2 adjustment in the global route, judged at global route before the
detailed route starts.
