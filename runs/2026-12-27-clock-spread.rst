Clock spread of the top's own tree
==================================

Run ``top-route-6`` missed hold at FF by 158.6 ps on 1,616 endpoints. Of the 1,051 register-to-register
misses in sign-off's endpoint table, 1,005 have a capture clock later than the launch clock by more than
the miss, so the top's own tree is the cause. The worst case is a slot leaf of the feeder,
``clkbuf_leaf_9`` of ``u_feeder/tiles[4].u_path/slot_clk``, 120 um west of a branch buffer whose other
eight leaves lie east of it. We made three attempts at the tree stage on the placement of run
``top-place-6``, each one OpenROAD session at one thread as in "Clock insertion at the tree stage"
(section Method): the tree, the trunk and the SRAM clocks, without timing repair.

Measure
-------

``flow/scripts/clock_spread.tcl`` runs on a loaded design with propagated clocks. It puts every register
of the top (tiles and SRAMs left out) under its clock gate, or under the clock port when ungated, and
reports the spread of arrival within each gate tree, the worst trees, the median, the spread over all
12,041 registers at SS (late) and FF (early), and the clock buffers and gates placed more than 80 um from
their driver. The tree stage now runs it at the end of ``cts_repair.tcl``.

The estimate uses the M5 figure for clock wires, which the trunks earn but the leaf nets do not. The
routed worst case took 212 ps at FF for a branch wire and leaf that the estimate gives 64 ps at SS.
Each database was therefore measured again with the platform's clock wire figure of 51 ohm/um, which
comes closer to the routed top.

On the routed top of run ``top-route-6``, with its extracted parasitics, the measure finds the sign-off
case again::

    SPREAD tree u_feeder/tiles\[4\].u_path/u_slot_gate/u_icg, 258 registers, 669.5 to 882.7 ps, 213.2 ps at SS, 172.3 ps at FF, latest on clknet_leaf_9_u_feeder\/tiles\[4\].u_path\/slot_clk
    SPREAD 55 gate trees, worst 217.6 ps, median 13.5 ps at SS; worst 176.4 ps, median 9.7 ps at FF
    SPREAD 12041 registers, 606.9 to 882.7 ps (275.9 ps) at SS, 356.1 to 566.8 ps (210.7 ps) at FF
    SPREAD 77 clock buffers and gates over 80 um from their driver

The slot trees of ``tiles[0]``, ``tiles[4]`` and ``tiles[6]`` spread over 156 to 218 ps there, against
59 to 63 ps by the tree-stage estimate at M5. At 51 ohm/um the estimate gives 131 and 122 ps for
``tiles[0]`` and ``tiles[4]``, so it ranks the trees right but still reads low.

Cause
-----

In the unchanged tree (``clock-spread-base``) the slot tree of ``tiles[4]`` has 40 leaves over 228 um by
155 um and two levels of branches. The tree builder gives at most 60% of a branch's sinks to either
child, so the west half took 24 leaves and ``clkbuf_leaf_9`` and ``clkbuf_leaf_10``, at x = 85 um, went
to the east half. Both east branch buffers were then placed at 194.1, 262.3 um, in the channel between
two twiddle SRAMs, while five of their leaves lie 131 to 143 um away to the north-east, beside the tile
column. Of the 77 far loads, 51 are in
the eight slot trees. Of the others, 16 are SRAM clock buffers 82 to 170 um from their leaf, because
the SRAM step measured its 100 um reach from the SRAM's corner rather than from its clock pin, and one
ungated leaf (``clkbuf_leaf_21_clk_regs``) hangs 125 um from its branch and clocks two registers at
843 ps.

Attempts
--------

Each attempt keeps the one before.

* ``clock-split80``: ``set_cts_config -clustering_unbalance_ratio 0.8``, so a child may take 80% of the
  sinks. ``clkbuf_leaf_9`` and ``clkbuf_leaf_10`` join the west branch 21 and 25 um away.
* ``clock-reparent``: after the tree, a clock buffer over 80 um from its driver moves to the nearest
  buffer of the same gate tree whose output arrives within 10 ps of its driver's, if at most two thirds
  as far (2 moves, ``clkbuf_leaf_21_clk_regs`` among them). The SRAM step measures from the clock pin.
* ``clock-relocate``: a branch buffer that still has a buffer load over 80 um away moves to the centre of
  its loads (18 buffers), and detailed placement runs again.

.. list-table:: Tree stage, M5 clock wires (spreads in ps)
   :header-rows: 1

   * - Run
     - Worst gate tree, SS and FF
     - Median gate tree, SS
     - All registers, SS and FF
     - Far loads
     - Top registers, mean and max (ps)
     - SRAMs (ps)
   * - ``clock-spread-base``
     - 148.8, 120.6
     - 12.5
     - 210.7, 153.3
     - 77
     - 705.4, 843.4
     - 581.8 to 874.5
   * - ``clock-split80``
     - 123.5, 95.7
     - 12.1
     - 187.8, 130.4
     - 68
     - 719.0, 834.3
     - 605.2 to 876.8
   * - ``clock-reparent``
     - 70.8, 48.6
     - 12.1
     - 164.2, 79.7
     - 72
     - 718.7, 810.7
     - 759.8 to 826.7
   * - ``clock-relocate``
     - 70.6, 48.6
     - 12.1
     - 168.3, 81.6
     - 35
     - 720.3, 814.8
     - 720.6 to 830.9

.. list-table:: Same databases, clock wires at 51 ohm/um (spreads in ps)
   :header-rows: 1

   * - Run
     - Worst gate tree, SS and FF
     - Median gate tree, SS
     - All registers, SS and FF
   * - ``clock-spread-base``
     - 156.4, 126.3
     - 18.3
     - 177.0, 143.4
   * - ``clock-split80``
     - 124.8, 98.7
     - 16.8
     - 161.7, 136.5
   * - ``clock-reparent``
     - 115.3, 96.9
     - 16.8
     - 161.7, 136.5
   * - ``clock-relocate``
     - 98.5, 81.9
     - 16.8
     - 159.3, 133.1

The tile pins (431.9 ps) and the tile registers by their view (709.9 ps) are the same in every run,
since the trunk is unchanged. The top registers' mean follows the trunk tap, which aims at the tile
registers' 713.4 ps: the faster tree takes two delay stages at the tap instead of one and lands at
720 ps instead of 705 ps. Their latest arrival drops by 29 ps. Clock pins over 60 ps of slew rise from
293 to 308.

Findings
--------

* The split ratio alone takes the sign-off worst case off its far branch. At the M5 figure the slot trees
  of ``tiles[1]`` and ``tiles[4]`` lose 21 and 10 ps of spread, while those of ``tiles[3]`` and
  ``tiles[6]`` gain 4 and 12 ps. At 51 ohm/um the widest slot tree drops from 144.7 to 115.3 ps.
* Moving the two ungated leaves halves the spread of the ungated tree (123.5 to 56.0 ps) and brings the
  early spread over all registers at FF from 130.4 to 79.7 ps. Measured from the pin, the SRAMs clock
  within 67 ps of each other instead of 293 ps (110 ps after the branch buffers move).
* Moving the branch buffers halves the far loads. Of the 35 left, 12 are the moved buffers themselves,
  each now fed by one long wire, and 18 are SRAM clock buffers within the step's 100 um reach. At the
  M5 figure it changes little, but at 51 ohm/um the worst slot tree drops from 115.3 to 98.5 ps.
* The spread over all registers comes down only to 159 to 168 ps at SS. It is set between gate trees: the mean
  arrival of a tree ranges from 664 ps (the slot tree of ``tiles[3]``) to 791 ps (the lane tree of
  ``tiles[5]``) in the unchanged tree, and the lane gates sit behind the tree builder's balancing chains.
  None of the three attempts touches that.

``clock-relocate`` goes into the flow (``cts_setup.tcl`` and ``cts_repair.tcl``). Its flow version was run
through the same harness and repeats its figures to the digit.

Not run: timing repair, global or detailed route, and sign-off on any attempt. The hold figures at FF
after the route are therefore still open, and the balancing between gate trees is the next item.
