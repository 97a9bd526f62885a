The routed top with the port tree
=================================

Run ``top-grt-13`` took the tree of run ``top-cts-13`` (copied gates and balanced port registers)
into the route stage. This record gives the rest of its route stage, the cause of its hold misses
at global route, the cause of the late arcs in the tile's fast view, and the detailed route of run
``top-route-8``.

Route stage
-----------

The stage resumed after its setup pass (``flow/scripts/route_repair_resume.tcl``,
``ROUTE_RESUME_AFTER=repair_setup``, 6 threads). Figures are on the global route's parasitics.

.. list-table::
   :header-rows: 1

   * - Pass
     - Time
     - Setup (ps)
     - Hold (ps)
   * - before the hold pass
     -
     - +0.2
     - -101.6 on 2,873 endpoints
   * - hold
     - 15 min
     - 
     - -15.1 (``u_feeder/tiles[0].u_path/slot_inverted[31]``, RSZ-0064)
   * - slew again (503 violations, 23 buffers)
     - 2 min
     -
     -
   * - whole route
     - 23 min
     - -288.8
     - -33.2
   * - slew after the whole route (798 violations, 531 buffers)
     - 14 min
     - -160.1
     -
   * - setup after the whole route
     - 5 min
     - +0.4
     -
   * - hold after the whole route
     - 14 min
     -
     - -8.8 on 576 endpoints at the start
   * - slew at the end (12 buffers)
     - 2 min
     - -0.9
     - +0.1

The whole route ended with no overflow (29.8% of all layers, M3 at 41.2%). The stage ran from
05:40 to 08:43 in all, with the pause between the two sessions.

Hold at the feeder slot registers
---------------------------------

Before the hold pass the worst hold paths all ended at the feeder's slot registers, for example
(FF, global route parasitics)::

    hold  u_feeder/u_return_south/slots[2].return_word[5] -> u_feeder/tiles[0].u_path/slot_inverted[85] SI
      282.4   94.1  558.2 ^ clkbuf_2_3_0_u_feeder/tiles[0].u_path/slot_clk/A (BUFx12_ASAP7_75t_SL)
                     -101.6   slack (VIOLATED)

The capture clock loses 94 ps on one wire of the slot gate's tree: ``clkbuf_1_1_0`` at (193.6,
75.9) drives two branch buffers 60 to 70 um east of it, and the global route took that net down a
staircase of one-gcell steps between M4 and M7 near x = 195 um. The same net in the route of run
``top-route-7`` ran east mostly on one M6 segment of 42 um. A probe of every clock net on the stage's last database
(``5_1_grt.odb``) finds 64 of 2,599 nets with more than 15 ps from driver to sink or more than 60
ps of slew at SS, the worst 103.3 ps and 325.2 ps on a slot tree of ``tiles[1]``; most are the upper
nets of the eight feeder slot trees, whose registers spread across the SRAM field. The hold pass
put delay cells in front of the registers that these late clocks capture, and the setup passes
found room, so the stage ended within 1 ps. The cause, clock nets routed like signal nets through
the crowded columns beside the spine, is not fixed in this run.

The tile's fast view
--------------------

Flat timing of run ``top-route-7`` missed hold at FF by 7.5 ps on paths out of
``u_tile_north_0``, which the top's own timing through the tile's fast view passed. The tile's
database of run ``tile-feed`` was timed again at FF alone, in the session that ``write_views.tcl``
uses (no driving cell, the flow's extraction, propagated clock), for ``ret_out[276]`` at the
constraints' 10 fF load:

.. list-table::
   :header-rows: 1

   * - ``clk`` to ``ret_out[276]`` at FF
     - Early (ps)
     - Late (ps)
   * - with the constraints' derates of 0.95 and 1.05
     - 250.0
     - 285.0
   * - without derates
     - 263.9
     - 271.4
   * - the view's tables at 10 fF, rise and fall
     - 270.9 and 270.4
     - 270.9 and 270.4

The view holds one table for each arc, with the late arrival and without the derates. At the top,
the early derate of 0.95 makes that 257.4 ps, 7.4 ps after the tile's own early arrival, which is
the flat-timing miss. Early and late differ by 5.5 ps at the launching register's clock pin and by
2.0 ps along the data path, with no derate set. The top's repairs time the tiles' cells at an early
derate of 0.92 (from run ``top-grt-12`` on), which gives 249.2 ps. Sign-off reads the views with the
committed constraints, so its hold figures on paths out of the tiles stay up to about 7 ps
optimistic, and flat timing is the check of those paths.

Detailed route (run ``top-route-8``)
------------------------------------

The detailed route of ``5_1_grt.odb`` ran at 12 threads from 08:43 and ended in 4 h 26 min (peak
38.7 GB), slower than the 3 h 12 min of run ``top-route-7`` because other jobs shared the machine for
part of it. The router's passes left 32,952, 4,294, 2,206, 35, 1, 1 and 0 violations, so it ended
clean after seven passes. Fill, the final report and the GDS merge followed (16 min).

Sign-off's timing groups on it (``signoff run --only parasitics,slack,clocks,electrical``, sign-off's
extraction, run ``top-signoff-9``) and the project's first checks on the flow's own extraction:

.. list-table::
   :header-rows: 1

   * - Item
     - ``top-route-7``
     - ``top-route-8``
   * - setup at SS, func
     - -79.8 ps on 258 endpoints
     - -43.5 ps on 69 endpoints, into ``u_bank_0`` write data
   * - hold at FF, both modes
     - -38.3 ps on 150 endpoints, key staging
     - -21.7 ps on 38 endpoints, into the feeder's slot scan inputs
   * - slew, capacitance and fanout
     - 346 pins over at SS
     - pass
   * - port skew at SS, TT, FF (limit 46.9 ps)
     - 51.5, within, within
     - 68.7, 59.7, 55.2 ps (``u_key_buffer/staging[2].word[80]``, 128 of 1,227 over at SS)
   * - clock slew at TT (limit 60 ps)
     - 150.1 ps on 235 pins
     - 84.1 ps on 2 pins (``u_feeder/tiles[6].u_path/word_source_data[0]``)
   * - flat timing, SS func (flow's extraction)
     - pass (+17.0 ps)
     - setup -151.1 ps on 8 endpoints, from ``u_feeder/tiles[0].u_path/slot_inverted[130]`` into
       ``u_tile_south_0``; hold +30.4 ps
   * - clock-tree check, SS
     - insertion 751.2 ps
     - insertion 801.3 ps (``u_feeder/tiles[2].u_path/slot_inverted[122]``), tile skew 57.5 ps
   * - cell mix
     - pass
     - pass (hold buffers 7.17% of cell area, SLVT 24.8%)
   * - link pins
     - pass
     - pass (7,410 pairs, offset 0 nm)

The port tree removed the staging's clock slew and most of its hold misses, and the route-prep slew
repair cleared the electrical group. The new misses sit on the feeder's slot registers, whose clocks
arrive late through the detoured upper nets of their trees (above): they launch late into
``u_tile_south_0`` (flat setup) and capture late from the decomposer (hold). The port skew is worse
than the tree stage's estimate (28 ps on placement parasitics); its cause is design review D16
(``runs/2026-12-28-top-route-9.rst``). On sign-off's extraction, flat timing in shift at SS passes
(hold +30.4 ps), at FF in both modes it meets setup and misses hold by 4.2 ps on 15 endpoints out of
``u_tile_south_0`` (13) and ``u_tile_north_0`` (2) into the feeder's return registers, and the
clock-tree check at FF passes (insertion 547.6 ps, tile skew 41.4 ps). The whole sign-off (DRC, LVS,
IR, power and the rest) has not run on this layout.

Upper clock nets at global route
--------------------------------

Two global routes of the stage's last netlist (``5_1_grt.odb``) were compared, at 2 threads, with
the same probe of every clock net (global route's parasitics, SS):

.. list-table::
   :header-rows: 1

   * - Global route
     - Clock nets over 15 ps or 60 ps
     - Worst net (ps, delay and slew)
     - Usage, overflow
   * - route of the stage (``top-grt-13``)
     - 64
     - 103.3 and 325.2
     - 29.8%, none
   * - clock nets on M4 to M7 (run ``top-grt-14b``)
     - 56
     - 103.2 and 310.1
     - 29.8%, none
   * - and double width and spacing on M4 to M7 for the 989 clock nets that drive no register (run
       ``top-grt-14a``)
     - 26
     - 33.3 and 110.6
     - 30.2%, none

The rule is what helps, so the step before the route (``top_route_prep.tcl``) now puts it on those
nets. No route stage has run with it yet.
