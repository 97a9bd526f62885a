Views and an ECO round on the routed top of run top-route-7
============================================================

Run ``top-route-7`` is the best routed top so far. This record writes its hand-off views (run
``top-views-7``), checks them, and runs an ECO round on it (run ``top-eco-4``), while the next top's
route stage runs beside it (``runs/2026-12-28-key-port-tree.rst``).

Views (run ``top-views-7``)
---------------------------

The steps of the ``top-views`` target ran on the routed database at 2 threads in 33 minutes: the
Liberty view at SS, FF and TT, each in an OpenSTA session of its own with the tiles linked from their
netlists and parasitics (``flow/scripts/write_flat_view.tcl``), then the abstract LEF and the
constraints of each mode. With the tile's views they were gathered as the ``views`` target does.

The views check (``flow/checks/views_check.tcl``), run on them with sign-off's extraction of the
same layout, passes::

    trona_bru SS             arcs       worst (ps)  at
    clock to output           216             +0.0  ct_out_data[54] rise
    setup                     508             +0.0  csr_wdata[12] rise
    VIEWS PASS: trona_bru, 23 ports (367 bits) against the LEF and 3 Liberty corners, 216
    clock-to-output arcs (to 10 ps) and 508 setup arcs (to 1 ps) against flat timing at SS, 2 arcs
    across a crossing bound not compared

These views describe a top that is not signed off. The scan shift simulation
(``tb/scan/scan_bench.py`` with Verilator, on sign-off's netlists of the same layout) passes as
well::

    chain scan_in[0]: 7552 flops, data through
    SCAN PASS: 8 chains, longest 7552 flops

ECO round (run ``top-eco-4``)
-----------------------------

The round (``flow/scripts/top_eco.tcl``, the ``top-eco`` target's steps at 8 threads) reads
sign-off's extraction of the routed top (``signoff run --only parasitics``, 12 minutes) and adds
three steps to the earlier clock and port-leaf repairs:

- repair of slew and capacitance at a 10% margin;
- a delay cell of its own in front of each register that misses hold on a net shared with registers
  that need none, where its setup slack is at least 60 ps (the key port's staging), then hold repair
  at a 5 ps margin;
- legalization with every unchanged cell locked, and for each net whose pins changed, moved or
  changed cell, its wires and guides removed and a guide over the box of its pins on M1 to M7.

The figures are OpenSTA's at each step, with sign-off's extraction on the nets that the round has
not touched; the changed nets are timed without parasitics (EST-0027), so the figures after the
repairs are estimates:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup (ps)
     - Hold (ps)
     - Pins over the slew limit
   * - before (same as sign-off run ``top-signoff-8``)
     - -79.8, total -4,972.8
     - -51.9
     - 346
   * - clock leaves (9 late port leaves lifted, 33 leaves split) and slew repair (377 buffers in 481
       nets, 164 cells resized)
     - -126.0, total -7,400.3
     - -73.5
     - 15
   * - hold: 320 delay cells on shared nets, then 444 hold buffers
     - -126.0, total -8,428.1
     - +3.1
     - 15

Slew and hold come nearly clean, but setup loses 46 ps in the first step. A probe that stops the
round after its clock step (the same script up to there) already reads -126.0 ps, so the loss comes
from the clock changes, not from the slew repair. The worst path::

    420.5 ^ wire34845/Y (BUFx16f_ASAP7_75t_SL)
    528.2 ^ clkbuf_leaf_6_clk/Y (BUFx24_ASAP7_75t_SL)          107.7 ps, leaf sized up
    741.8 ^ u_feeder/u_tracker_north/line[92]$_DFF_P_/CLK      launch
   1311.2 ^ wire34845/Y (BUFx16f_ASAP7_75t_SL)
   1332.8 ^ eco_clock_split_4/Y (BUFx24_ASAP7_75t_SL)          21.6 ps, the leaf's twin
   1355.0 ^ u_feeder/tiles[7].u_path/u_slot_gate/u_icg/GCLK    capture gate
           -126.0   slack (VIOLATED)

The leaf ``clkbuf_leaf_6_clk`` was split because one of its sinks saw more than 55 ps of slew, and its
far half, which holds the slot gate of ``tiles[7]``, moved to a twin on the same input net. The twin
clocks that gate 86 ps earlier than the leaf clocks the line register that launches into it. The
changed nets are timed without extraction here, so the size of the gap is an estimate, but a gate
moved to a twin leaves its whole tree behind the balance of the tree stage. With gates kept on their leaf,
the same probe reads -93.9 ps, on a path into ``u_bank_10``'s write data whose SRAM clock buffer had
moved to a twin and now comes 100 ps before the launching register. The split now moves registers
only, and the probe then reads -80.7 ps after the clock step (total -5,120.0), against -79.8 ps before
the round. The whole round has not been run again with it.

The round stopped in the detailed router. With 2,528 nets to route again, its first pass had not
reached 10% of the die after 10 minutes and held 37.0 GB at 8 threads, while the route stage of run
``top-grt-12`` ran beside it, so the round was stopped 24 minutes in to keep that run alive. The
whole-die detailed route of run ``top-route-7`` had reached 10% after 8 minutes at 12 threads with
26.5 GB. The router visits the whole die in every pass even when few nets changed, and the guides
over whole pin boxes on seven layers widen its search, so an ECO round on the top does not fit in
about an hour this way. Not run: the final report, GDS and sign-off of the round.
