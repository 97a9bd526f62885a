Tile detailed route and first sign-off
======================================

The first routed tile (run ``tile-route-1``) was stopped in its detailed route after more than three
hours, at 45 violations after six passes. The next run (``tile-route-2``) changed the floorplan, the
clock tree and the global-route guides, routed clean in 34 minutes and went through the whole
``signoff`` run of the tile. Its misses led to run ``tile-route-3``.

Why the first route was slow
----------------------------

The router's passes of ``tile-route-1``::

    [INFO DRT-0199]   Number of violations = 16444.
    [INFO DRT-0267] cpu time = 04:21:16, elapsed time = 00:35:15, memory = 13189.29 (MB)
    [INFO DRT-0199]   Number of violations = 3670.
    [INFO DRT-0267] cpu time = 07:53:43, elapsed time = 01:00:56, memory = 14099.37 (MB)
    [INFO DRT-0199]   Number of violations = 3114.
    [INFO DRT-0199]   Number of violations = 330.

The 45 violations left after the sixth pass lay in one spot of about 3 x 3 um, between the root nets
of the repair buffer's 24 gated clocks (``clknet_0_u_repair_buffer.slot[*].entry_clk``), which the tree
builder gives double spacing. The global route had needed nine extra iterations to clear its overflow,
and its guides left M2 and M3 at about half their capacity, M5 and M6 at a quarter. The tile was at
60.4% utilization after the tree and hold repair.

Changes for ``tile-route-2``:

* The core is sized at 48% of the scan netlist instead of 52%, 69.45 x 174.67 um (2.52 : 1), so that
  the tree and hold repair end near the specification's 56%.
* Global-route layer adjustments of 0.45, 0.35, 0.25, 0.15 and 0.15 on M2 to M6, in place of the
  platform's flat 0.25, set before global routing (``flow/scripts/route_layers.tcl``).
* The tile's tree without double spacing (``-apply_ndr none``), and with SLVT buffers.

Results
-------

The global route needed two extra iterations and ended without overflow (M2 51%, M3 55%, M4 44%, M5
27%, M6 32% of the adjusted capacity). The detailed route::

    [INFO DRT-0199]   Number of violations = 10317.
    [INFO DRT-0267] cpu time = 01:07:30, elapsed time = 00:10:29, memory = 6821.96 (MB)
    [INFO DRT-0199]   Number of violations = 1752.
    [INFO DRT-0199]   Number of violations = 1352.
    [INFO DRT-0199]   Number of violations = 29.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 03:34:43, elapsed time = 00:33:31, memory = 7007.21 (MB)

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tile-route-1``
     - ``tile-route-2``
   * - Utilization at placement / final
     - 55.3% / 60.4% (after global route)
     - 51.0% / 55.8%
   * - Hold buffers
     - 3,432 (5.2% of cell area)
     - 3,252 (5.0%)
   * - SLVT share
     - 6.0%
     - 8.0%
   * - Mean clock arrival at the registers, SS / FF
     - 404.2 / 243.7 ps (global route)
     - 365.3 / 216.5 ps (extracted)
   * - Detailed route
     - stopped at 45 violations after more than 3 h
     - clean in 34 min
   * - Flow to GDS (8 threads)
     - not reached
     - 79 min

The cell-mix check passes on the routed tile (hold buffers 5.00% of cell area, SLVT 8.0% of cells,
utilization 55.8%).

Sign-off of ``tile-route-2``
----------------------------

``signoff run signoff/bru_tile.toml`` was run in groups. Placement, size, grid, crossings,
parasitics, corners, routing, constraints (sdc, constrained, exceptions), equivalence (RTL to netlist
and netlist to layout), power, static IR drop, DRC and LVS passed. Four groups failed::

    FAIL  structure    4 of 6 items passed
          fail constant_output: ... ret_out[137], ret_out[138], ret_out[139], ret_out[140]
          fail unread_input: 8 unread inputs ... fwd_in[103], fwd_in[104], fwd_in[105], fwd_in[106], fwd_in[263] and 3 more
    FAIL  electrical   6 of 13 items passed
          fail slew/func/SS: 38 pins over; worst _37905_/B1 0.3565 ns (at most 0.32)
          fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_east_out[0], ...
    FAIL  slack        27 of 30 items passed
          fail hold/shift/SS: -0.032147 ns (at least 0), fwd_in[262] to u_row_bus.forward[0].data[261]$_DFF_P_/D
    FAIL  clocks       8 of 10 items passed
          fail slew/func/TT: 62.584 ps (at most 60), u_row_bus.forward[3].valid$_SDFF_PP0_/CLK; 3 of 5961 pins over

* Structure. The bits are the spare top bits of the coefficient and word fields of the tile's own slot
  and of its result word, which the slot formats carry. They are now listed under ``[[allow]]`` in
  ``signoff/bru_tile.toml`` with that reason, and the check passes.
* Slew. Routing raised 38 pins up to 11% over the 320 ps limit. The flow now repairs to 15% under it
  (``SLEW_MARGIN``).
* Port buffers. The scan script hung the segment outputs on the last flop's net, which also feeds its
  functional loads, and left the buffer that the flow had put on the port with its tie cell. It now
  gives the port buffer the chain's net and removes the tie.
* Hold in shift. The constraints gave the link inputs a minimum of 0 ps in shift against 40 ps in
  ``func``, though the same registers launch them in both modes. Shift now keeps the link minimum of
  ``func``, in the constraints and in the port budgets of ``signoff/bru_tile.toml``.

* Clock slew. The three pins hang on a leaf buffer whose 15 registers spread over about 26 x 24 um,
  within the tree builder's automatic cluster diameter of 50 um. The diameter is now 30 um.

Run ``tile-route-3`` repeats the flow with these changes.

Third run and the ECO round
---------------------------

Run ``tile-route-3`` routed clean in 37 minutes (10,357 violations after the first pass, none after
the seventh) and ended at 55.1% utilization. Its whole sign-off run passed 23 groups, structure and the
hold in shift among them, and failed three::

    FAIL  electrical   7 of 13 items passed
          fail slew/func/SS: 24 pins over; worst _57612_/B 0.3459 ns (at most 0.32)
    FAIL  slack        29 of 30 items passed
          fail setup/func/SS: -0.019787 ns (at least 0), u_row_bus.forward[0].data[9]$_DFF_P_/QN to u_butterfly.operand_second[31]$_DFF_P_/D; 3 of 11977 endpoints miss
    FAIL  clocks       8 of 10 items passed
          fail slew/func/TT: 70.615 ps (at most 60), u_row_bus.forward[0].data[10]$_DFF_P_/CLK; 5 of 5961 pins over

The slew margin had cut the pins over the limit from 38 to 24, but sign-off's extraction gives the vias
a resistance that the flow's estimate and its own final extraction leave out, so the flow cannot see
the last of them. The worst nets are select lines of the repair buffer with 29 to 54 loads. The smaller
cluster diameter did not help the clock pins: the five pins over 60 ps hang on two buffers, a leaf of the
slot-0 gated clock and a first-level buffer of the register tree.

These are mended by an ECO round on the routed database (``flow/scripts/eco.tcl``, run ``tile-eco-1``),
which reads sign-off's own extraction for both corners::

    [INFO FLW-0971] 2 clock buffers sized up: {clkbuf_leaf_5_u_row_bus.forward\[0\].slot_clk} clkbuf_1_0__f_clk_regs
    [INFO RSZ-0034] Found 6 slew violations.
    [INFO RSZ-0038] Inserted 6 buffers in 6 nets.
    [INFO RSZ-0094] Found 3 endpoints with setup violations.
    [INFO RSZ-0032] Inserted 243 hold buffers.
    [INFO FLW-0970] 808 nets to route again
    [INFO DRT-0199]   Number of violations = 2444.
    [INFO DRT-0199]   Number of violations = 0.

Hold repair, with the flow's margin of 10 ps, added 243 buffers under sign-off's extraction. The round
took about 20 minutes on 8 threads.

Sign-off of the first round still found 13 pins over the slew limit (worst 0.3575 ns) and setup 39.4 ps
short on five endpoints, from the slot-0 forward registers into the butterfly's operands::

    fail slew/func/SS: 13 pins over; worst _61447_/C1 0.3575 ns (at most 0.32)
    fail setup/func/SS: -0.039379 ns (at least 0), u_row_bus.forward[0].data[10]$_DFF_P_/QN to u_butterfly.operand_second[3]$_DFF_P_/D; 5 of 11977 endpoints miss

The round's own timer had seen neither: after ``read_spef`` the resizer warns that it has no estimated
parasitics and uses wire-load models for its own estimates (EST-0027), and it found only 6 nets over
85% of the Liberty limits. Sign-off also reads its own modified copy of the kit's sequential Liberty, and
its setup slack came out up to 40 ps below the round's. A second round (``tile-eco-2``, from sign-off's
extraction of the first) therefore repairs setup to a margin of 40 ps and holds every pin to 320 ps::

    [INFO RSZ-0034] Found 2 slew violations.
    [INFO RSZ-0094] Found 15 endpoints with setup violations.
    [INFO RSZ-0032] Inserted 19 hold buffers.
    [INFO FLW-0970] 67 nets to route again
    [INFO DRT-0199]   Number of violations = 0.

The slew limit made no difference to what the resizer saw, which confirms that it does not see sign-off's
slews. The flow runs both rounds (variants ``eco1`` and ``eco``); the tile's views, the top and
sign-off read the second.

The whole sign-off run of the second round (``signoff run signoff/bru_tile.toml``, run ``tile-eco-2``)
passed 23 groups, among them equivalence, gate-level simulation, hold in both modes at every corner,
constraints, power (20.2 mW in the workload), static IR drop (0.34% against the tile's 0.5%), DRC and
LVS, and failed three::

    fail slew/func/SS: 14 pins over; worst _61498_/B1 0.4059 ns (at most 0.32), _61624_/B1 0.4053 ns (at most 0.32)
    fail setup/func/SS: -0.048453 ns (at least 0), u_row_bus.forward[0].data[10]$_DFF_P_/QN to u_butterfly.operand_second[15]$_DFF_P_/D; 9 of 11977 endpoints miss
    fail slew/func/TT: 67.364 ps (at most 60), u_row_bus.forward[0].data[10]$_DFF_P_/CLK; 5 of 5961 pins over

So the second round made both misses larger, and the round does not converge on sign-off's figures as
written. All three stay listed in ``signoff/pending`` (``bru_tile:slack``, ``bru_tile:electrical`` and
``bru_tile:clocks``).
The next round should take its slew pins and setup endpoints from the timer's own pin slews and from
sign-off's reports, rather than from the resizer's estimates. The five clock pins improved only from
70.6 to 67.4 ps with their leaf buffer at BUFx24, so that leaf needs splitting.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tile-route-2``
     - ``tile-route-3``
     - ``tile-eco-1``
     - ``tile-eco-2``
   * - Utilization
     - 55.8%
     - 55.1%
     - 55.3%
     - 55.3%
   * - Hold buffers (share of cell area)
     - 5.00%
     - 5.22%
     - 5.59%
     - 5.62%
   * - SLVT share
     - 8.0%
     - 7.3%
     - 7.3%
     - 7.3%
   * - Mean register clock arrival, SS / FF
     - 365.3 / 216.5 ps
     - 364.1 / 214.0 ps
     - 364.1 / 214.0 ps
     - 364.2 / 214.0 ps
   * - Sign-off setup at SS
     - +7.1 ps
     - -19.8 ps (3 endpoints)
     - -39.4 ps (5 endpoints)
     - -48.5 ps (9 endpoints)
   * - Pins over the slew limit at SS
     - 38
     - 24
     - 13
     - 14
