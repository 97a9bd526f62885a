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
