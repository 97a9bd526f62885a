The top's placed slack, detailed route and first sign-off
=========================================================

This record follows run ``top-route-4``, whose detailed route of the top (RTL 4ff8c3a) did not end in
the previous session. Runs ``top-place-4`` (timed again) and ``top-route-5`` start from the databases
of runs ``top-place-4`` and ``top-grt-5``.

The top's placed slack
----------------------

Run ``top-place-4`` had been timed only with the broken crossing exceptions (design review D8), so it
gave no placed slack. A fresh session on its ``3_place.odb``, with the fixed constraints, placement
parasitics and ideal clocks, reads::

    worst slack max -101.1
    worst slack min -133.2
    tns max -60360.6

1,577 endpoints miss setup. 1,538 of them are SRAM write data (``wd_in``) of the sixteen banks whose
paths start in the decomposer, 37 are inside the decomposer, and two are on the key port
(``key_valid`` to the key buffer, and ``key_ready`` out). The worst path leaves
``u_decomposer/stage_index[49]`` (169 ps from clock to output into a 23.6 fF wire), crosses the
spine to ``u_feeder/slices[5]`` through five placement buffers and reaches ``u_bank_10`` at 959 ps
against a required time of 858 ps (the macro's 50 ps setup and 30 ps of uncertainty).

The target of a placed slack of -47 ps or better at SS is not met at the top. The cause is the
distance from the decomposer to the banks on the write path, which has one clock cycle from the
decomposer's register to the macro's pin. A register stage at each slice, next to its bank, would
take the spine crossing out of that cycle, but it moves the write by a cycle in the step schedule;
that is an RTL change after the freeze that needs the cycle model and the bank allocation checked
again, and it was not made here.

The top's detailed route
------------------------

Run ``top-route-5`` restarted the detailed route from the globally routed database of run
``top-grt-5`` (no change to it), with 12 threads in place of 10. The first two passes gave the same
counts as in run ``top-route-4`` (19,717 and 2,800), so the router repeats across these thread counts.
The route then converged::

    Completing 100% with 1554 violations.     (third pass, 19 min)
    Completing 100% with 32 violations.       (fourth pass, 7 min)
    Completing 100% with 0 violations.
    [INFO DRT-0198] Complete detail routing.
    [INFO DRT-0267] cpu time = 26:22:11, elapsed time = 02:27:04, memory = 28114.95 (MB), peak = 35252.37 (MB)

The antenna check after it found no net or pin violation. Fill, the final report and the GDS merge
with the tile's layout took 13 minutes more. The top's timing views (one session a corner) put the
mean clock arrival at its 11,116 register and macro clock pins at 773.3 ps (SS), 614.9 ps (TT) and
528.2 ps (FF).

The top's first sign-off
------------------------

The first whole run stopped at once on two gaps in the top's configuration: it listed no crossing
(1,916 crossings unlisted) and no allowance for the lockup latch of chain 0 or the spare key bits 62
and 126. With the register handshake's synchronizers, its held fields (qualified), the three reset
synchronizers and the two allowances written in, crossings passed 8 of 8 items and structure 7 of 7
alone, and the whole run was started again on the same layout:

=============  ==========  ===============================================================
Group          Verdict     Figure
=============  ==========  ===============================================================
size           open        66,851 cells, buffers and ties aside, against 48,000
slack          open        setup -636.5 ps at SS (rst_n), registers -275.9 ps; hold -95.9 ps at FF
electrical     fail        1,617 pins over the slew limit at SS (worst 783 ps), 6 over capacitance
clocks         fail        port skew 64.7 ps against 46.9; clock slew 259 ps at TT against 60
equiv, rtl     fail        8 tile scan inputs differ from the synthesized netlist and the RTL
lvs            fail        1 short, through the tiles' test-mode feedthrough
ir             fail        6.14% (VDD) and 7.33% (VSS) against 2.5%
others         pass        lock, design, bench, coverage, mutants, gatesim, crossings,
                           structure, placement, macros, grid, routing, power, corners,
                           parasitics, sdc, constrained, exceptions
=============  ==========  ===============================================================

Each miss has its row in the pending list with its cause. The main ones:

* The setup misses among registers are the SRAM write paths seen at placement, longer after the
  route (-275.9 ps from ``u_decomposer/pass_mode[1]`` to ``u_bank_11``). The two worst endpoints,
  ``rst_n`` into its synchronizer and ``scan_in[0]`` into the first register-port flop, are bounded by
  a ``set_max_delay -ignore_clock_latency`` of 938 ps, but their input delays count from the core
  clock's mean arrival (775 ps at SS), which the bound then holds as well. The register reset passes
  the same bound (+93.6 ps) because the register tree is short.
* Hold misses at FF (-95.9 ps, 1,075 endpoints) sit on the decomposer-to-feeder paths and the key
  buffer; the flow's estimate at global route was +4.1 ps, and no hold repair has run on the
  extracted top.
* In shift the register handshake's synchronizers miss hold by up to 576.9 ps, since shift times both
  clocks in phase and the register tree is far shorter than the core tree.
* The short in the trace comes from the tile: its test-mode feedthrough is a bare wire, so the tile's
  layout joins ``test_mode_in`` to ``test_mode_out``, and the trace of the top sees the north row's
  test-mode nets as one.
* The drop is highest in the top logic between the SRAM columns, at about x = 108 um.

The scan entry now also holds the west tiles' eastbound scan inputs at 0, which the tile reads only
with its scan enable high. A run of equiv and rtl alone on the same layout then passes both (6 of 7
items each, the seventh being the pending rows that the list no longer needs, since removed)::

    note: compared only with scan_en = 0, test_mode = 0, u_tile_south_0/scan_east_in* = 0, u_tile_north_0/scan_east_in* = 0

The project's own checks on the routed top
-------------------------------------------

=====================  =========  ============================================================
Check                  Verdict    Figure
=====================  =========  ============================================================
link pins              pass       7,410 tile pairs and 3,286 row entry pins at 0 nm
cell mix               pass       hold buffers 5.28% of cell area, SLVT 26.2% of 92,249 cells
flat timing, SS func   fail       top to tile setup -23.3 ps (6 endpoints), tile to top hold -11.4 ps
flat timing, FF func   fail       tile to top hold -67.2 ps (794 endpoints); setup +209.6 ps
flat timing, shift     fail       the same hold misses at each corner
clock tree, SS         fail       insertion 653.0 ps against 595; skew 59.1 ps across tiles
clock tree, FF         pass       insertion 435.0 ps, skew 42.7 ps
scan shift             pass       8 chains through both levels, the longest 7,420 flops
=====================  =========  ============================================================

Tile-to-tile paths pass in every corner and mode (setup +313 ps and hold +16.9 ps or better). The
clock check shows why the boundary paths to the top fail: the tiles' registers arrive at 620 to
627 ps on average at SS and the top's at 732 ps (660 to 874 ps), while the tree stage had
balanced both at about 800 ps on estimated wires (run ``top-cts-4``). The clock path to the
top's registers still passes the eight delay buffers (``delaybuf_61_clk`` to ``delaybuf_68_clk``,
about 21 ps each at SS) that matched the estimated trunk. The gap is 108 ps at SS and 86 ps at FF
(tile means 412 to 417 ps, top 501 ps). Taking out five of them (about 106 ps at SS) would move
every top register and SRAM earlier together, which helps the tile-to-top hold and the top-to-tile
setup alike; that is an ECO on the routed top, not yet written.

The flat timing and clock scripts first stopped with "2456 tile instances found, not 8": the flow
names tie cells after the instance they feed (``u_tile_north_1_1`` and so on), and the scripts found
the tiles by name. They now find them by their master.

What was not run
----------------

No repair or ECO has run on the routed top, and no whole sign-off run followed the scan entry's
change; equiv and rtl ran alone. DRC ran on the 437 windows that sign-off draws of the die's 2,183.
The next steps are, in order: the clock ECO of design review D10, a slew and hold repair round on the
extracted top (the tile's ECO script is the model), a buffer on the tile's test-mode feedthrough
(design review D9), a denser grid over the top logic between the SRAM columns for the drop, and a
register stage on the SRAM write path for the setup misses.
