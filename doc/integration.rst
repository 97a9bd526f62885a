Trona-BRU integration notes
===========================

Trona-BRU is handed to the chip as one hard block, ``trona_bru``, 590 x 364 um. It holds eight
instances of the butterfly tile ``bru_tile`` in two rows and all 33 SRAMs, and the accelerator
places 32 units on one shared key stream. The ports, registers and stream formats are specified in
the interface note (Trona-BRU interface), and the floorplan, clocks and scan in the plan (Trona-BRU
plan). These notes give what the parent needs to place, feed, clock and test the unit.

The tile is signed off. The top is not, and the views of it that exist today come from the routed
top of run ``top-route-7``, whose sign-off fails (section Status).

Hand-off views
--------------

``make views`` builds both levels from the sources and gathers their views in ``build/views``. The
top's files are named ``trona_bru*`` and the tile's ``bru_tile*``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Corner
     - Mode
   * - ``trona_bru.gds``
     - layout, with the tiles and SRAMs merged
     - all
     - all
   * - ``trona_bru.lef``
     - abstract
     - all
     - all
   * - ``trona_bru_slow.lib``
     - timing view
     - SS, 0.63 V, 100 C
     - both, written with the test controls free
   * - ``trona_bru_typical.lib``
     - timing view
     - TT, 0.70 V, 25 C
     - as above
   * - ``trona_bru_fast.lib``
     - timing view
     - FF, 0.77 V, 0 C
     - as above
   * - ``trona_bru.v``
     - final netlist, without supply ports
     - all
     - all
   * - ``trona_bru_slow.spef``, ``trona_bru_typical.spef``, ``trona_bru_fast.spef``
     - parasitics of the final layout
     - SS, TT and FF
     - all
   * - ``trona_bru_func.sdc``
     - constraints
     - all
     - func
   * - ``trona_bru_shift.sdc``
     - constraints
     - all
     - shift

The tile's set has the same files. Its layout and timing views are those of its second ECO round
(flow variant ``feed``), which the top's flow and sign-off read.

* Each timing view is written by OpenSTA in a session with one corner loaded, from the routed
  database and its extracted parasitics, and from constraints without their driving cells, which
  the model would otherwise count into every arc (design review D10).
* The top's timing views are written by OpenSTA alone, from the top's netlist with each tile linked
  from its own netlist and parasitics, never from the tile's views. A tile's view has setup arcs
  that do not depend on the input slew, because OpenSTA's model writes them as single figures taken
  with an ideal edge, and the top drives the reset pin of the first tile in each row with a slow
  edge (97 ps at ``u_tile_north_0`` at SS). Written from the
  tiles' views, the top's view of run ``top-route-6`` put the setup of ``rst_n`` and ``test_mode``
  21.0 to 23.5 ps below flat timing.
* OpenSTA's model times each output without its load and then moves that load onto the driving
  cell's pin, which leaves out the resistance of the routed wire to the port. On the top, where
  some output buffers sit up to 111 ps of wire from their ports (``ct_out_data``), this made the
  view up to 20.5 ps early. Each of the top's clock-to-output tables is therefore moved by a
  constant, so that it gives the arrival and slew measured at the port under the constraints'
  10 fF, and keeps the driving cell's slope away from that load.
* OpenSTA's model drops every derate while it writes a view. The parent's own derates then apply to
  each arc as a cell delay.
* The views carry every arc of both modes, because a Liberty view has no logic through which a
  held ``scan_en`` or ``test_mode`` could act. The top's constraints hold each tile's test inputs
  for the same reason.
* The clock pin's clock tree path is the mean clock arrival at the level's registers, for a
  parent's tree that balances the block as one sink. The ``clk`` pin carries a second pair of clock
  tree path groups after it, OpenSTA's own earliest and latest arrivals. OpenSTA uses the first
  pair. In a session with ideal clocks OpenSTA takes the clock tree path out of every arc of the
  block, so the views are meant for propagated clocks.
* The kit has one extraction deck for all corners, so the three parasitics files of a level are the
  same extraction, from which each corner's timing view was also written. On the tile it equals
  sign-off's extraction in every line but the date.
* Each mode's constraints are written with OpenSTA's ``write_sdc`` from the source constraints on
  the routed layout, with ``SIGNOFF_MODE`` set to the mode. The port budgets count from the clock
  pin of one register near the mean clock arrival (``-reference_pin``), picked with the slow and
  fast corners loaded. The files need no sign-off helper and serve every corner. A session with the
  slow corner alone picks another register from the source constraints. On the tile both give the
  same worst setup slack in func at SS (+14.7 ps), and the worst shift path, which starts at an
  input, differs by 9.7 ps. The source constraints hold the written reason of each exception.
* The SRAMs have a typical view only, which every corner reads, with a 10% derate in the
  constraints and none in the views. Every figure of the top that passes an SRAM is an estimate.

The project's views check (``views-check`` in the own checks) holds each level's LEF and its three
Liberty corners to the netlist's ports (names, directions, bus widths). It also compares each
Liberty clock-to-output and setup figure at SS with flat timing of the routed level, within 10 ps
and 1 ps. On the tile, 2,740 clock-to-output and 2,986 setup arcs agree. The worst is
``fwd_out[274]``, whose view is 6.7 ps early, because OpenSTA's model moves the outside load onto
the driving cell and so leaves out the resistance of the routed wire to the pin. On the routed tops
of runs ``top-route-6`` and ``top-route-7``, with their views written as above, 216 clock-to-output
and 508 setup arcs agree within 0.1 ps. The views written from the tiles' views had missed on 45 arcs.

Outline, pins and layers
------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Top (``trona_bru``)
     - Tile (``bru_tile``)
   * - Outline
     - 590 x 364 um
     - 69.45 x 174.672 um, symmetric in X and Y
   * - Signal layers
     - M1 to M7
     - M1 to M6
   * - Supply layers
     - mesh on M8 and M9 with its pins on M9, rails and straps below on M1, M2, M5 and M7
     - rails on M1 and M2, straps on M5 and M6, pins on M6
   * - Keep-out
     - 30 x 30 um at the north-east corner (x 560 to 590 um, y 334 to 364 um)
     - none

The keep-out holds the chip's thermal sensor and process monitor. The unit has no cell and no
signal or clock wire there on M1 to M7, and only the M8 and M9 mesh crosses it. Inside the layout
it is a placement blockage with routing obstructions on M1 to M7. Note that the abstract obstructs
the whole outline on every layer, the keep-out included, so a parent tool that reads the LEF alone
sees the corner as blocked.

Every signal pin of the top is on the west or south edge. The positions below are the pins' lower
edges (west) or left edges (south), in um from the unit's origin, from the abstract of run
``top-route-5``. They follow from the floorplan script and will not move unless the floorplan does.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Position (um)
   * - West
     - M4
     - ``ct_out_data[63:0]``, ``ct_out_ready``, ``ct_out_valid``
     - y 10.61 to 93.70
   * - West
     - M4
     - ``ct_in_data[63:0]``, ``ct_in_ready``, ``ct_in_valid``, ``rst_n``
     - y 94.99 to 179.33
   * - West
     - M4
     - ``clk``
     - y 181.97
   * - West
     - M4
     - ``key_data[127:0]``, ``key_ready``, ``key_valid``
     - y 184.66 to 353.33
   * - South
     - M5
     - ``reg_clk``, ``reg_rst_n``, ``csr_ack``, ``csr_addr[15:0]``, ``csr_rdata[31:0]``,
       ``csr_req``, ``csr_wdata[31:0]``, ``csr_write``
     - x 11.23 to 220.22
   * - South
     - M5
     - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - x 222.72 to 265.06

The tile's row-bus pins face their neighbours on M4 and M6: ``fwd_in``, ``ret_out``,
``scan_east_in``, ``scan_west_out``, ``rst_in``, ``scan_en_in`` and ``test_mode_in`` on the west
edge, their counterparts on the east edge, and ``clk`` on M5 at the middle of the north edge.

Supply
------

The supply pins of the top are its M9 straps, 23 for each rail, every 25 um across the full height
(y 2.151 to 361.809 um). The unit assumes that the chip feeds each rail from bumps on a 50 um grid,
VDD and VSS in a checkerboard about 25 um apart. Each bump feeds the strap under its 16 um pad at
three points, 6 um apart along the strap, which are the feed points of the static drop analysis.

.. list-table::
   :header-rows: 1

   * - Rail
     - Bump columns, strap centre x (um)
     - Bump rows, y (um)
     - Bumps
   * - VDD
     - 6.052 to 556.052, every 50
     - 25 to 325, every 50
     - 84
   * - VSS
     - 35.852, 85.852, 135.852, 185.852, then 234.252 to 534.252 every 50
     - 50 to 350, every 50
     - 77

The specification's static drop of 3% for each rail is shared between the levels, since their
drops add: 2.5% for the top and 0.5% for the tile, against an ideal supply at the bumps above. The
analysis counts 6 mW for each 256x128 SRAM and 4 mW for each smaller one, the specification's
figures in place of a power model, so the drop of the top is an estimate. Any drop in the chip's
own grid and bumps comes on top of this budget.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Func
     - Shift
   * - core
     - ``clk``
     - 0.938 ns (1.066 GHz)
     - 10 ns
   * - register
     - ``reg_clk``
     - 5.0 ns, asynchronous to ``clk``
     - 10 ns, in phase with ``clk``

The port budgets of each clock count from the mean clock arrival at the unit's registers of that
clock, so the insertion delay cancels at the ports and what is left is the skew of the port
registers to that mean. The parent must therefore balance the unit's ``clk`` pin as one sink whose
insertion is the clock tree path of the timing view, so that the parent's registers on the unit's
ports are clocked at the unit's mean register arrival. Any difference comes out of the port budgets
below. The specification allows 595 ps of insertion inside the unit and 100 ps of skew across all
tiles. In shift both clocks must come from one tester clock and rise together at the unit's pins.

The figures below come from the routed top of run ``top-route-7``: the flat ones from the
clock-tree check (``flow/checks/clock_tree_check.tcl``) with the routed tile inside, the port figures
from its sign-off run ``top-signoff-8``. That top is not signed off, and its timing view has not been
written, so the view's clock tree path is still open. Every figure rests on the SRAMs' typical
model, so it is an estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - ``clk`` insertion to the latest tile register (flat)
     - 648.5 ps
     - not run
     - 431.5 ps
   * - ``clk`` skew across all tiles' registers (flat)
     - 57.6 ps
     - not run
     - 41.5 ps
   * - ``clk`` mean arrival at the top's own registers (flat; tile means 617.5 to 622.8 ps at SS,
       409.5 to 413.2 ps at FF)
     - 648.0 ps
     - not run
     - 433.6 ps
   * - ``clk`` latest clock pin of the unit (flat; ``u_bank_12`` at SS, the feeder at FF)
     - 751.2 ps
     - not run
     - 521.8 ps
   * - ``clk`` mean arrival at the registers (sign-off)
     - 647.8 ps
     - 509.4 ps
     - 433.5 ps
   * - skew of the ``clk`` port registers to their mean (sign-off, limit 46.9 ps)
     - 51.5 ps
     - 42.7 ps
     - 44.1 ps
   * - ``reg_clk`` mean arrival at the registers (sign-off)
     - 154.5 ps
     - 114.6 ps
     - 93.9 ps
   * - skew of the ``reg_clk`` port registers to their mean (sign-off)
     - 6.2 ps
     - 6.3 ps
     - 6.8 ps
   * - ``clk`` clock tree path of the timing view
     - open
     - open
     - open

The insertion misses the specification's 595 ps at SS at the top's own clock pins, and the port skew
misses at SS (``u_ciphertext_port/queue_0[14]`` at 699.3 ps). Both are open in the pending list.

The view gives ``reg_clk`` only OpenSTA's own earliest and latest arrivals, not the mean from which
the register port's budgets count, so the parent has no balance point for it from the views yet.

Resets
------

Both resets are active low and may change at any time. Each is synchronized on both edges by two
flops in its own clock domain, and its clock must run during the reset. The interface note, section
Resets, specifies what each one clears and keeps.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Minimum length
     - Behaviour
   * - ``rst_n``
     - ``clk``
     - 16 cycles
     - Takes effect at the ports two cycles after the pin falls. ``key_ready``, ``ct_in_ready`` and
       ``ct_out_valid`` are 0 from then until three cycles after the pin rises, and the unit takes
       no stream beat and serves no register access meanwhile. SRAM contents are kept.
   * - ``reg_rst_n``
     - ``reg_clk``
     - 4 cycles
     - Resets the register handshake alone (``csr_ack`` low, a pending request dropped) and leaves
       the core running. The host must lower ``csr_req`` while it is asserted.

* When both are applied together, ``rst_n`` must stay asserted until at least 4 ``reg_clk`` cycles
  after ``reg_rst_n`` falls.
* A core reset clears ``CONTROL.JOIN``, so a unit that leaves reset never stalls the others. A unit
  held in reset drives ``key_ready`` low, and the key source must leave it out of the ANDed ready.
* ``test_mode`` bypasses both synchronizers, so in shift the reset pins act at once and are timed
  as ordinary inputs.
* In func each reset pin takes an input delay of 0 from its clock's edge at the pin and has no port
  budget. It is bounded to 938 ps from the pin to its synchronizer, and the routed top meets that
  bound (design review D11).

Key stream across 32 units
--------------------------

The 32 units of the accelerator step through one bootstrapping key in lockstep, from one key source
that drives ``key_valid`` and ``key_data`` to all of them.

* The source forms the AND of the units' ``key_ready``, leaving out every unit held in reset. It may
  raise ``key_valid`` in cycle t only if that AND was high in at least one of cycles t - 4 to t - 1,
  so it may see the ready late and take up to four cycles to stop.
* Each unit takes a beat in every cycle in which ``key_valid`` is high while it is out of reset, and
  never refuses one. ``key_ready`` is flow control only.
* The first beat of a key pass or a table load carries the start marker in bit 63. Bit 127 of that
  beat is 0 for a key pass and 1 for a table load. Both bits are 0 in every other beat.
* A key pass is ``STEPS`` x 3,072 beats, and every unit on the stream must hold the same ``STEPS``.
  A step takes 3,692 cycles and 3,072 beats, so the key port is 83% busy, from a source that sends
  in cycle t whenever the AND was high in cycle t - k, for one fixed k from 1 to 4. A source that
  sends whenever the AND was high in any of the four cycles before also keeps up, and its steps take
  3,688 to 3,692 cycles.
* A table load is 128 beats and writes all eight twiddle tables of a unit. A unit takes it only if
  its ``STATUS.BUSY`` is low while the marker is on the port, and drops it otherwise. After the
  first beats, which the staging queue takes at full rate, ``key_ready`` holds a source to one table
  beat every two cycles. After a core reset a key pass must not start before a table load,
  though its marker may follow the last beat of that load at once.
* Each unit samples ``CONTROL.JOIN`` at every key-pass marker. With ``JOIN`` at 1 it joins the
  pass, and if no ciphertext has been loaded yet its buffer fills, its ``key_ready`` falls and the
  whole stream stalls until the ciphertext arrives. With ``JOIN`` at 0 it drops the whole pass and
  holds ``key_ready`` high, so it never stalls the others. A write to ``CONTROL`` in the cycle of
  the marker leaves the old ``JOIN`` in force.
* A unit that leaves reset in the middle of a pass drops beats until the next marker.
* A unit whose ciphertext-out beats are not taken does not start its next ciphertext. Its key buffer
  then fills and stalls the shared stream.

Scan
----

The top has eight chains, ``scan_in[k]`` to ``scan_out[k]``. Chain k runs through row k >> 2: from
``scan_in[k]`` through a share of the top's flops, east through segment k & 3 of every tile of the
row, back west through the westbound segment k & 3 and out to ``scan_out[k]``. Each tile has four
eastbound and four westbound segments. The scan flops have an inverted output only, so a chain of
odd length shifts out the complement of its input. The lengths below are from the scan shift
simulation of run ``top-route-5``. The decomposer's port register adds flops, so the next top's
chains will differ.

.. list-table::
   :header-rows: 1

   * - Chain
     - Row
     - Flops
     - Output
   * - 0
     - south
     - 7,420
     - true
   * - 1
     - south
     - 7,334
     - true
   * - 2
     - south
     - 7,333
     - complement
   * - 3
     - south
     - 7,338
     - true
   * - 4
     - north
     - 7,333
     - complement
   * - 5
     - north
     - 7,334
     - true
   * - 6
     - north
     - 7,333
     - complement
   * - 7
     - north
     - 7,338
     - true

* Each tile segment holds 745 flops, and the westbound segment 3 holds 746 (run ``tile-eco-B``).
* ``scan_en`` and ``test_mode`` are held low in func and high in shift. Shift runs at 100 MHz.
* Both shift clocks, ``clk`` and ``reg_clk``, must be driven from one tester clock and rise together
  at the unit's pins.
* The register-port flops (``reg_clk``) come first in chain 0 and hand over to the core's flops
  through a lockup latch (DLLx1) on ``reg_clk``. The latch is open while ``reg_clk`` is low, so its
  output moves half a shift period after the register-port flops change, which covers the
  difference between the insertion delays of the two trees.

Port budgets
------------

Each figure is the time outside the unit, as ``set_input_delay`` or ``set_output_delay``, counted
from the unit's mean register clock arrival of the clock named. Every input is driven by a
BUFx2_ASAP7_75t_R and every output is loaded with 10 fF. The uncertainty is 30 ps for setup and
8 ps for hold.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Func, max and min (ps)
     - Shift, max and min (ps)
   * - ``key_valid``, ``key_data`` in, ``key_ready`` out
     - ``clk``
     - 470 and 0
     - 4,000 and 0
   * - ``ct_in_valid``, ``ct_in_data``, ``ct_out_ready`` in, ``ct_in_ready``, ``ct_out_valid``,
       ``ct_out_data`` out
     - ``clk``
     - 375 and 0
     - 4,000 and 0
   * - ``csr_req``, ``csr_write``, ``csr_addr``, ``csr_wdata`` in, ``csr_ack``, ``csr_rdata`` out
     - ``reg_clk``
     - 2,250 and 0
     - 4,000 and 0
   * - ``scan_en``, ``test_mode``, ``scan_in[7:1]`` in, ``scan_out`` out
     - ``clk``
     - 470 and 0
     - 4,000 and 0
   * - ``scan_in[0]`` in
     - ``reg_clk`` (chain 0 enters at a register-port flop)
     - 470 and 0
     - 4,000 and 0, from ``reg_clk``
   * - ``rst_n`` in
     - ``clk``
     - none (section Resets)
     - 4,000 and 0
   * - ``reg_rst_n`` in
     - ``reg_clk``
     - none (section Resets)
     - 4,000 and 0

In func the paths between the two clocks are bounded to one core period (938 ps) and have no hold
check, since they pass only through the register handshake's synchronizers. In shift every path
between the clocks is timed with both clocks in phase, except hold from the register clock into
the D inputs of the core's flops, which take their scan inputs there (design review D12).

Status
------

* The tile passes its whole sign-off (SIGNOFF PASS, runs ``tile-feed`` and ``tile-feed-2``) and its
  views check.
* The top's views come from the routed top of run ``top-route-7`` (run ``top-views-7``), whose
  sign-off fails on setup, hold at the key port's staging, slew and the key and ciphertext ports'
  clocks, so they describe a block that is not signed off. Its LEF, GDS, netlist, per-corner
  parasitics and per-mode constraints were written by the flow's view steps, and its Liberty views
  with ``write_flat_view.tcl``. The views check passes on them at SS (216 clock-to-output and 508
  setup arcs within 0.1 ps). Since the clock-to-output tables are set from flat timing at the
  constraints' 10 fF, the check confirms them at that load only, and no check compares their slope
  away from it.
* The kit has one set of interconnect figures, so the three parasitics files of a level are the
  same extraction.
