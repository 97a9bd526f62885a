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

This section is completed when the round ends.
