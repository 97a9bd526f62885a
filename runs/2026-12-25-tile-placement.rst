Tile placement, first two runs
==============================

Both runs take ``bru_tile`` through synthesis (slow corner, ``-noabc``, LVT, RVT and SLVT), the scan
swap, floorplan, power grid, pin placement and global placement with the project's configuration,
then run the placement and floorplan checks (``make -C flow tile-place``). Slack is the placer's
estimate with ideal clocks at the slow corner.

The first run kept the hierarchy and gave 46,711 cells, 1.67 times the estimate of 28,000. Most of the
excess was the multiplier: kept as separate modules, its compressors could not fold the constant bits
of the Booth rows. The second run synthesizes flat (``SYNTH_HIERARCHICAL = 0``), with the tile of the
explicit-control slot contract and its 24-entry re-pairing buffer.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Cell area (um2)
     - Outline (um)
     - Utilization
     - WNS
     - Hold
     - SLVT
   * - hierarchical, first tile
     - 46,711
     - 6,416
     - 73.8 x 185.8
     - 55.8%
     - +81.8 ps
     - -8.9 ps
     - 20.3%
   * - flat, slot-contract tile
     - 36,362
     - 5,156
     - 66.8 x 167.9
     - 55.3%
     - +68.5 ps
     - -9.6 ps
     - 5.8%

From the floorplan check of the second run::

    outline 66.804 x 167.898 um (aspect 2.513), utilization 55.3%
    SLVT cells: 2339 of 40314 (5.8%)
    link pins: 1643 west pins, 1235 partners checked
    chain scan_east_in[0] -> scan_east_out[0]: 745 flops, 0 tile segments
    FLOORPLAN CHECK PASS

The flat synthesis is kept. The tile is still 1.3 times its cell estimate and 1.6 times the plan's
7,200 um2, so two rows of tiles no longer fit the planned top outline (see the top synthesis record).
The picture ``bru_tile_placed.png`` shows the second run: flops (red) gather at the west and east
edges, where the forward and return registers sit, and the multiplier logic (blue) fills the middle.

Not run: clock-tree synthesis, timing repair after the tree, routing and sign-off.
