The next top, routed and signed off
===================================

Run ``top-route-6`` routes the next top from the global route of run ``top-grt-6``: the decomposer's
port register (commit a40ee22), the tile's corrected views (D10), the buffered tile (D9) and the new
grid. The flow is that of commit 7042666; later commits changed only documents, checks and the
sign-off constraints of func (D11), which the flow does not read. Sign-off ran whole on it with the
constraints of commit aab3aa0.

Detailed route
--------------

The router took 2 h 51 min at 12 threads and 37.2 GB at its peak, 24 minutes longer than run
``top-route-5``:

==============  ==========  ==========
Iteration       Violations  Time
==============  ==========  ==========
0               29,714      66 min
1               3,818       69 min
2               1,884       23 min
3 to 5          down to 1   31 min
6 (stubborn)    0
==============  ==========  ==========

It ended with no violation and 2,400,514 um of wire, 546,215 um of it on M3 and 545,774 um on M5.
The fill, the final report and the GDS merge with the buffered tile took another 40 minutes.

Sign-off
--------

The whole run (``signoff run signoff/trona_bru.toml -j 10 --record``) gives the groups below.

.. list-table::
   :header-rows: 1

   * - Group
     - Run ``top-route-5`` (frozen RTL)
     - Run ``top-route-6``
   * - lvs
     - fail (tile feedthrough short), pass after the merge with the buffered tile
     - pass
   * - equiv, rtl, gatesim
     - equiv and rtl failed on the scan entry, passed alone later
     - pass
   * - size
     - open (66,851 against 48,000)
     - pass; the pending row is removed
   * - setup, func, SS
     - -636.5 ps (rst_n), -275.9 ps among registers, 1,221 endpoints
     - -350.2 ps, 1,414 of 37,367 endpoints
   * - setup, func, TT
     - -365.8 ps
     - -11.9 ps, 2 endpoints
   * - hold, SS and FF
     - -62.6 ps and -95.9 ps (1,620 endpoints)
     - -124.3 ps (437) and -158.6 ps (1,616)
   * - slew, SS
     - 1,617 pins
     - 2,321 pins, worst 890 ps against 320 ps
   * - port skew at the key port, SS
     - 64.7 ps
     - 109.5 ps against 46.9 ps, 40 of 1,227 registers
   * - clock slew, TT
     - 259 ps on 59 register-port pins
     - 296 ps on 181 pins of the key staging
   * - static drop, VDD and VSS
     - 6.14% and 7.33%
     - 3.48% and 3.30% against 2.5%

The reset bound of D11 is gone from the setup list, as run ``top-sdc-2`` had shown on the older
layout. The grid halves the drop, but its own analysis before the route (1.88% and 2.12%) was too
low by about 1.5 points. The worst VDD point is a clock leaf in the SRAM field (24.4 mV at 88.2,
276.8 um).

Causes
------

The global route's estimate (-10.7 ps of setup, -1.9 ps of hold) did not survive the route, for one
reason above all: no repair before the route saw the long wires as routed.

* Slew. Repair at placement and at the tree stage uses placement parasitics, and the route stage
  skips the flow's own repair (``SKIP_INCREMENTAL_REPAIR``, set after run ``top-grt-3``). With the
  global route's parasitics, a session on the database of run ``top-grt-6`` lists 797 slew and
  capacitance violations before any detailed route. The worst pins are scan inputs and lane flops
  of the feeder across the SRAM field.
* Setup. The worst path runs from ``u_feeder/u_return_north/slots[3].return_valid`` through a hold
  cell (``u_feeder/hold38199``, HB4xp67) that drives three loads at 531 ps of slew and takes 424 ps,
  into ``u_bank_9/u_macro/wd_in[9]``. The hold repair before the route put a delay cell on a net that
  a setup path shares, and nothing after it repaired the slew that the cell makes.
* Hold. The worst hold paths end on the feeder's slot registers, on scan inputs and data inputs alike
  (``u_decomposer/rotate_select[6]`` to ``u_feeder/tiles[4].u_path/slot_inverted[136]`` SI, -158.6 ps
  at FF, and ``lane_third[24]`` to ``slot_inverted[131]`` D, -158.3 ps). The cause is the capture clock,
  not the scan input. The branch buffer ``clkbuf_2_2_0`` of ``u_feeder/tiles[4].u_path/slot_clk`` drives
  eight leaves 50 to 90 um to its east and one, ``clkbuf_leaf_9``, 120 um to its west, on a net of 366 um.
  The branch wire and that leaf take 212 ps at FF, and its six registers are clocked 230 ps after their
  launch registers.
  The same holds across the top. Of the 1,051 register-to-register hold misses in sign-off's endpoint
  table at FF, 1,005 have a
  capture clock later than the launch clock by more than the miss (77 ps on average, over 80 ps on
  571). The slot trees of the feeder span about 230 um with three levels, and 77 clock buffers and gates
  of the top sit more than 80 um from their driver (``flow/scripts/clock_branches.tcl`` on the routed
  database).
* Port skew. One leaf of the staging clock of ``u_key_buffer/staging[3]`` drives six registers spread
  over 80 um (116 to 197 um in x), 296 ps of slew at TT, and its register is 110 ps later than the
  port registers' mean.

Fix for the next top
--------------------

The route stage now runs ``flow/scripts/top_route_repair.tcl`` after the global route, in the same
session: slew and capacitance repair on the global route's parasitics with a margin of 20%, then hold
repair, each followed by an incremental global route of the nets it changed. Run ``top-grt-7`` tried
it on the tree-stage database of run ``top-cts-6`` (section below). The next top has not been routed
with it.

Not run: the project's flat timing, clock-tree and views checks on this layout are in the section
below where they ran. No ECO round was run on this routed top.

Repair on the global route's parasitics (run top-grt-7)
--------------------------------------------------------

Run ``top-grt-7`` repeats the route stage of run ``top-grt-6`` on the same tree-stage database, with
the new hook at 3 threads. The global route itself is unchanged (no overflow after 19 extra
iterations, 32 min). Then, in the same session::

    [INFO RSZ-0034] Found 1473 slew violations.
    [INFO RSZ-0036] Found 12 capacitance violations.
    [INFO RSZ-0039] Resized 373 instances.
    [INFO RSZ-0038] Inserted 1864 buffers in 1263 nets.

Legalization moved cells by at most 15.4 um, and the incremental global route of the changed nets
ended without a message of overflow. The slew repair took about 67 minutes. Hold repair on the same
parasitics then found 2,291 endpoints, against 194 by the placement estimate. Its worst endpoint (a
scan input of ``u_feeder/tiles[4].u_path``, -125.7 ps) had not moved after 650 iterations in
about 30 minutes, and the run was stopped there. The electrical report after the repair and the detailed
route of this database have not been seen, so the hook's figures after repair are open, and its
hold step needs a bound before the next top runs it.

The tile's second whole run
---------------------------

The top's ``levels`` check failed because the tile's pass of run ``tile-feed`` predates the RTL
change in the decomposer, sequencer and feeder slice, which the check counts although none of them is
in the tile. A second whole run of the tile on the current sources (run ``tile-feed-2``, 4 threads,
about 50 minutes) gives SIGNOFF PASS with 27 groups and the figures of run ``tile-feed`` to the digit:
setup +14.7 ps, hold +6.9 ps, 20.27 mW. The top's ``levels`` check has not been run again since.

The top's second whole run
--------------------------

A second whole run on the same layout (run ``top-signoff-7``, 10 jobs, about 100 minutes, commit
f0e5b67) gives the same setup (-350.2 ps), hold (-158.6 ps) and power (486.3 mW) as the first and
passes 24 groups. The levels check itself
passes now that the tile's pass of run ``tile-feed-2`` is newer than every RTL change; the group
failed only because its pending row was still listed, and the row is removed. The size group passes
as well, since its stale row went before.
