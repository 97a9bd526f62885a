The next top through detailed route, and the grid's hot spots
=============================================================

This record carries the next top of ``runs/2026-12-27-route-repair.rst`` (placement of run
``top-place-6``, tree of run ``top-cts-7``, global route and repair of run ``top-grt-9``) through a
last repair pass, detailed route and GDS (runs ``top-grt-10``, ``top-route-7``), and traces the
static drop of run ``top-route-6`` to the grid, whose fix starts a further top (runs
``top-place-7``, ``top-cts-8``, ``top-grt-11``).

Repair after the whole route (run ``top-grt-10``)
-------------------------------------------------

Run ``top-grt-9`` ended its route stage with a whole global route, which cleared every overflow but
gave back what the repair passes had won (setup from +0.012 to -116.1 ps). Its worst paths, read on
its written database with the global route's parasitics (``flow/scripts/grt_paths.tcl``):

- ``u_decomposer/port_enable[10]`` into ``u_bank_10/u_macro/wd_in[37]``, -116.1 ps: the buffer
  ``u_feeder/slices[5].u_slice/place28622`` (BUFx5, six loads, 51.1 fF) reaches its far load
  ``_357_/B2`` through 180.8 ps of wire, with 542.6 ps of slew there, and the path then runs through
  the delay cell ``hold43837`` (108.1 ps);
- ``u_feeder/u_tracker_south/line[207]`` into ``u_feeder/key_beat_q[4]``, -115.5 ps: a BUFx2 drives
  51.0 fF, 250.7 ps of slew at its pin and 500.1 ps at its load, after the delay cell
  ``u_feeder/tiles[0].u_read/hold40803`` (131.5 ps);
- ``u_key_buffer/head[0]`` into ``u_key_buffer/ring[3].u_sram/u_macro/wd_in[100]``, -109.7 ps: a
  wire of 162.4 ps (485.0 ps of slew at its load) and two delay cells.

Each is a long wire that the whole route laid differently from the incremental routes that the
passes had timed, on a path that took a delay cell while it still had setup slack. So the route
stage now repeats its repairs once after the whole route, with incremental routes only, and ends
there (``flow/scripts/top_route_repair_after.tcl``, sourced at the end of
``flow/scripts/top_route_repair.tcl``). Run ``top-grt-10`` is that pass alone, on the written
database of run ``top-grt-9``, in a session of its own at 4 threads
(``flow/scripts/route_repair_after_only.tcl``); it took 17 minutes.

.. list-table:: Global route parasitics, worst of the slow and fast corners
   :header-rows: 1

   * - Step
     - Setup (ps)
     - Hold (ps)
     - Changes
   * - after the whole route (``top-grt-9``)
     - -116.1, total -7,782.6
     - -38.3
     - 146 pins over the slew limit
   * - slew and capacitance, 20% margin
     - -147.1 (168 endpoints)
     -
     - 493 violations: 321 buffers in 430 nets, 112 cells resized
   * - setup, every violating endpoint
     - -6.0 (1 endpoint)
     -
     - 47 buffers removed, 28 added, 88 cells resized (67 of them to a faster threshold)
   * - hold, 10 ps margin
     -
     - from -37.9 (772 endpoints, total -3,245.6) to -26.2 (total -212.1)
     - 1,015 buffers and delay cells
   * - slew and capacitance again
     - -6.0, total -19.9
     - -26.2
     - 237 violations repaired; none left by the limits

The incremental routes of the pass printed no congestion, and none wrote a congestion report
(the incremental route prints no overflow figure when it has none to report). Slew and capacitance
are clean by the limits on the global route's parasitics (``5_1_grt_electrical_after.rpt`` empty).

The key port's staging, before and after the pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Setup and hold of each of the 992 staging registers at the slow and fast corners, on the global
route's parasitics (``flow/scripts/staging_slacks.tcl``; the rows are in the run's report folder,
``staging_5_1_grt_whole.txt`` and ``staging_5_1_grt.txt``, and on the routed layout with the flow's
own extraction, ``staging_6_final.txt``):

.. list-table::
   :header-rows: 1

   * - Database
     - Setup at SS
     - Hold at SS
     - Setup at FF
     - Hold at FF
   * - after the whole route (``top-grt-9``)
     - 63 short, worst -92.5 ps (``staging[0].word[85]``)
     - 3 short, worst -5.3 ps
     - none short
     - 38 short, worst -26.3 ps (``staging[4].word[69]``)
   * - after the pass (``top-grt-10``)
     - 3 short, worst -4.5 ps (``staging[4].word[72]``)
     - none short
     - none short
     - 21 short, worst -26.2 ps (``staging[4].word[69]``)
   * - routed (``top-route-7``, the flow's extraction)
     - 3 short, worst -8.1 ps (``staging[4].word[78]``)
     - none short
     - none short
     - 61 short, worst -33.2 ps (``staging[3].word[69]``)

The hold misses that stay have setup to spare on their own register (``staging[4].word[69]``: setup
+145.8 ps at SS, hold -26.2 ps at FF), but each key input reaches the same word of all eight entries
through one input buffer (``input2846``, eight loads), and the same word of entry 0 has 20.3 ps of
setup at SS and 67.2 ps of hold at FF. By those slacks entry 4's clock lands 125 to 150 ps after entry 0's, so no
delay on the shared net serves all eight, and hold repair did not split the net. The cause is the
key port's register skew (``trona_bru:clocks``), which the tree must fix.

The key port's clocks at this stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the same database, the 992 staging registers' clocks arrive at 735.4 to 798.7 ps at SS (mean
758.6 ps) and 431.1 to 480.2 ps at FF (``flow/scripts/clock_paths_probe.tcl``). By entry, the
means lie between 749.2 and 769.9 ps; the spread is inside the entries, on 128 leaves, from 736.2 ps
(``clkbuf_4_3__f`` of entry 4) to 798.7 ps (``clkbuf_4_4_0`` of entry 3, 23 registers). Each
register sits 19 to 21 clock cells from the port. Their path runs east along the trunk to
x 178.8 um, back west to x 13.9 um near the clock port, and east again to the key buffer at
x 155 um, where four buffers at one place lead to the entry's gate: the register tree's tap on the
tile trunk and the tree builder's root by the port, as found at the tree stage in
``runs/2026-12-27-clock-insertion.rst``.

On the routed layout with the flow's extraction the staging registers' clocks arrive at 663.6 to
733.9 ps at SS (mean 690.0 ps), 70 ps apart, against 63 ps by the global route's estimate.

Detailed route (run ``top-route-7``)
------------------------------------

The database of run ``top-grt-10`` went through the flow's detailed route, fill, final report and
GDS at 12 threads (``do-5_2_route`` to ``do-gds`` on that build). The router ended clean after eight
passes in 3 h 12 min, at 37.3 GB at most:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5 to 7
   * - Violations, ``top-route-7``
     - 30,768
     - 4,390
     - 2,406
     - 228
     - 2
     - 1, 1, 0
   * - Violations, ``top-route-6``
     - 29,714
     - 3,818
     - 1,884
     - 207
     - 1
     - 1, 0

Wire length is 2,371,653 um (2,400,514 um in run ``top-route-6``) with 1,162,677 vias. Fill, the
final report and the GDS merge with the tile took 16 minutes. The final report's own drop analysis
(platform resistances, its own power) reads 4.68% on VDD and 5.22% on VSS, against 5.88% and 5.24%
on run ``top-route-6``; sign-off's figure is the one judged.

Sign-off (run ``top-signoff-8``)
--------------------------------

The whole ``signoff run`` of ``trona_bru`` on this layout, at 10 cores, in a checkout at commit
e716e43 with the build of this run (the lock is not compared there, since that checkout has no lock
folder beside it). It took 1 h 56 min and ends::

    SIGNOFF FAIL trona_bru (not signed off): 24 passed; failed: ir; open: slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

DRC (1 h 52 min), LVS, equivalence, the gate-level runs, routing, power (486.6 mW), size, macros,
levels and the constraint groups pass. The ir group failed only on its pending row, which had
nothing left to fail under it and is removed. Against run ``top-signoff-7`` on the layout of run
``top-route-6``:

.. list-table::
   :header-rows: 1

   * - Item
     - ``top-route-6``
     - ``top-route-7``
   * - setup at SS, func
     - -350.2 ps on 1,414 endpoints
     - -79.8 ps on 258 endpoints
   * - setup at TT and FF, and in shift
     - -11.9 ps at TT
     - met
   * - hold at SS, TT, FF (both modes)
     - -124.3, -145.0, -158.6 ps on 437, 939, 1,616 endpoints
     - -4.5, -22.5, -38.3 ps on 3, 15, 150 endpoints, all at the key port's staging
   * - slew at SS (both modes)
     - 2,321 pins, worst 890 ps
     - 346 pins, worst 449.8 ps
   * - static drop, VDD and VSS
     - 3.48% and 3.30%
     - 2.34% and 2.34% (limit 2.5%)
   * - port skew at SS (limit 46.9 ps)
     - 109.5 ps, at the key staging
     - 51.5 ps on 53 of 1,227 port registers (``u_ciphertext_port/queue_0[14]`` at 699.3 ps, mean
       647.8 ps); TT and FF within the limit
   * - clock slew at TT (limit 60 ps)
     - 296 ps on 181 pins
     - 150.1 ps on 235 pins (``u_key_buffer/staging[5].word[116]``)

The worst setup path runs from ``u_feeder/u_return_south/slots[3].return_addr[9]`` into
``u_bank_1/u_macro/wd_in[92]``. The SRAM's clock lands 57 ps before the launch register's (613.8
against 670.6 ps at SS), and an AO21x1 in the feeder's slice drives 28.9 fF at 312 ps of slew on
the way::

     2   28.8871    0.3123    0.1368    1.4812 ^ u_feeder/slices[2].u_slice/_501_/Y (AO21x1_ASAP7_75t_SL)
                                       -0.0798   slack (VIOLATED)

The slew pins sit mostly in the feeder's return and tracker logic of the north row
(``u_feeder/u_return_north`` 53, ``u_feeder/u_tracker_north`` 32), worst 449.8 ps at
``u_feeder/u_return_south/slots[0].return_word[4]`` SI. The global route's parasitics showed none
after the last pass, so on these nets the detailed route and extraction add more than the 20% margin.

The static drop now passes on the old grid, with the same power (487 mW). Its worst points moved:
VDD at ``clkbuf_2_0_0`` of the feeder's ``tiles[0]`` slot tree on the rail at y 87.21 um, which is
the second rail of the rail feed report (21.6 um from a stack), and VSS at ``u_bank_0``. The pass
depends on which cells the placement puts on the rails fed from far, so the next top keeps the
denser grid.

Own checks
----------

On the same layout, with sign-off's netlist and extraction (``flow/checks/checks.mk``):

- link pins pass (7,410 tile pairs and 3,286 row entry pins at 0 nm);
- flat timing passes at SS in both modes (worst setup +17.0 ps out of ``u_tile_north_0`` into the
  top, hold +44.3 ps) and fails at FF in both modes by 7.5 ps of hold on 23 endpoints, from
  ``u_tile_north_0/u_row_bus.westbound[0].data[134]`` into
  ``u_feeder/u_return_north/slots[1].return_word[122]``, where the capture clock lands 130 ps after
  the launch and one delay cell (45.5 ps) stands between them. The top's own timing through the
  tile's Liberty view passes these paths. Run ``top-route-6`` missed by -78.0 ps of setup and -88.8 ps
  of hold;
- the clock-tree check fails insertion: 751.2 ps at SS on ``u_bank_12/u_macro/clk`` (831.4 ps on run
  ``top-route-6``); the top's 12,074 clock sinks (its registers and SRAMs) arrive at 568.5 to 751.2 ps (mean 648.0 ps), the tiles'
  at 590.9 to 648.5 ps, and skew across the tiles is 57.6 ps (limit 100 ps).

- the cell mix passes: hold buffers 6.59% of the top's cell area (8,796 cells), SLVT 24.5% of its
  cells, channels 7.93 um in a row and 9.91 um between the rows.

Not run on this layout: the scan shift simulation and the views check (the top's views were not
written again).

The grid's hot spots
--------------------

Sign-off's static drop on the layout of run ``top-route-6`` (3.48% on VDD, 3.30% on VSS, against
the top's 2.5%) is local. Read from its per-pin voltages (``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv`` of that sign-off): the mean drop is 2.3 mV (0.33%), and only 65 VDD pins and
18 VSS pins of 396,708 are over 2.5%, in four places of about 20 um:

- VDD at x 80 to 100, y 276.75 um, the top row under ``u_bank_11`` and ``u_bank_12`` (24.4 mV at
  ``clkbuf_leaf_2_clk``), and x 80 to 100, y 87.2 um, the bottom row over ``u_mask`` and the
  twiddle SRAMs. The M5 straps of the mesh stop at the SRAM grid's halo (1 um), and pdngen cut
  them back to the rail below it, so these rails have no stack to M5 over the SRAMs' width: the
  rail at y 276.75 um is fed from x 68.7 and 112.1 um only, 43 um apart.
- VSS at x 193.6 to 199.5, y 262.44 um, in the channel between ``u_twiddle_6`` and ``u_twiddle_7``
  (23.1 mV at ``clkbuf_2_2_0`` and ``clkbuf_2_3_0`` of the feeder's slot tree), and at x 107,
  y 66.4 um. The channel has one VSS strap (x 198.74 um); the two clock buffers sit 4.7 um from it
  at the rail's far end, and 13 mV of the drop lies on that rail, the rest on the strap.

A report of the grid (``flow/scripts/rail_feed.tcl``) gives, for each M2 rail, the farthest point
from its nearest stack to M3. On the grid of runs ``top-place-6`` to ``top-route-6`` it is 24.4 um
(VDD, y 276.75 um) and 21.6 um (VDD, y 87.2 um), then 8.7 um on 482 rails, and 5 um or less on
the rest.

The grid changes in two ways (``flow/scripts/top_pdn.tcl``):

- M5 straps every 5.4 um, the platform's own pitch, in place of 10.8 um: a rail fed from one side
  drops with the square of its length, and the channels between SRAM columns get a second pair;
- the SRAM grid's halo at 0.5 um, half the rows' halo, so that the mesh's straps cross the last
  rail beside each SRAM.

On the new floorplan (run ``top-place-7``) the farthest rail point from a stack is 5.1 um on VDD
and 5.2 um on VSS, against 24.4 and 8.7 um before. The M5 straps take about 9% of M5's tracks, twice
as many as before. Whether the drop meets 2.5% is known only from sign-off of a routed top with
this grid.

The next top with this grid went through the tree stage and the whole route stage, the last pass
included (runs ``top-cts-8`` and ``top-grt-11``, 4 h 51 min at 3 threads). Its first global route
has no overflow, with M5 at 38.2% of its capacity (36.1% in run ``top-grt-9``). After the stage:
setup -19.7 ps (total -21.5 ps), hold -71.0 ps, no slew or capacitance violation, and no congestion
message. The hold misses are the key port's staging again, worse than in run ``top-grt-10``
(-26.2 ps), so this top waits for a fix of the key port's tree before its detailed route.

