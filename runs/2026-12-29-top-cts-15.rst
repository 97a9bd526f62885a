The key port's early registers, and the detailed route with the clock rule
===========================================================================

Run ``top-grt-16`` left its worst setup endpoint on ``u_key_buffer/ready``, the register behind
``key_ready``, whose clock landed 55 ps before the port budgets' reference register. This record
traces why the tree stage's balance left it there, gives the tree stage with the fix (run
``top-cts-15``) and the start of its route stage (run ``top-grt-17``, stopped), and the detailed
route of run ``top-grt-16`` with the upper clock rule (run ``top-route-10``, stopped).

Cause
-----

A probe of the tree of run ``top-cts-14`` (``4_cts.odb``, placement parasitics) lists, for every
port unit more than 30 ps from the clock's mean, the attach points of the free register tree
within the balance's reach. The three registers behind ``key_ready`` share ``delaynet_47_clk``
at 670.3 ps against a mean of 719.7 ps, and a point that would have brought them to the mean lay
close by::

    unit u_key_buffer/ready$_SDFF_PP1_/CLK arrival 670.3 regs 1 at 161.2 224.2 net delaynet_47_clk
      points within reach 441
      error 1.9 dist 17.5 arrival 721.7 net delaynet_69_clk

The balance was run again on the same placement with a line for each unit still over the limit
after each pass (``FLW-0936``). Before the first pass no port register was earlier than 697.1 ps.
The third pass moved the three registers onto ``delaynet_47_clk``, and they landed on the far side
of the window::

    [INFO FLW-0936] pass 3: moved u_key_buffer/ready$_SDFF_PP1_ at -49.7 ps on delaynet_47_clk
    [INFO FLW-0936] pass 3: moved u_key_buffer/unit_reset$_DFF_P_ at -49.6 ps on delaynet_47_clk
    [INFO FLW-0936] pass 3: moved u_key_buffer/arrived$_SDFF_PP0_ at -49.6 ps on delaynet_47_clk

The put-back step keeps a move whose unit ends nearer the mean than it started, and these had
started just over 49.7 ps late, so the move stood. The balance predicts a unit's arrival from a pin
already on the net, and units that move onto or off a net in the same pass change its load, so a
prediction can miss by as much as the window. In the second pass four gate copies moved onto
``delaynet_26_clk`` together and landed 50 ps late in the same way; the third pass corrected them.
The old balance stopped after the third pass, so nothing corrected the three registers.

Fix: the passes go on until no port register is over the limit, at most six
(``port_clock_balance.tcl``).

Tree stage (run ``top-cts-15``)
-------------------------------

The tree stage of the committed flow on the placement of run ``top-place-7``, at 2 threads
(23 min) beside the detailed route below. The balance at that run labelled a unit "moved" when its
pass had moved it, even if the move was then put back, and "unmoved" otherwise; the committed script
labels "moved" only a unit that stays on a new net, and "not moved" otherwise. The three registers
above stayed moved, and the balance itself is the same.

.. list-table::
   :header-rows: 1

   * - Pass
     - Port registers (ps)
     - Clock mean (ps)
     - Over 46.9 ps
     - Moved, put back
   * - 1
     - 697.1 to 795.3
     - 719.8
     - 252
     - 142, 32
   * - 2
     - 696.7 to 805.0
     - 720.4
     - 174
     - 86, 22
   * - 3
     - 700.8 to 772.1
     - 719.7
     - 61
     - 50, 24
   * - 4 (new)
     - 670.0 to 763.6
     - 719.4
     - 3
     - 30, 16
   * - end
     - 691.0 to 765.1
     - 719.5
     - 0
     -

The first three passes are the same as those of run ``top-cts-14``. The tree's repair then gives:

.. list-table::
   :header-rows: 1

   * - After the tree's repair
     - ``top-cts-14``
     - ``top-cts-15``
   * - setup (placement parasitics)
     - -52.4 ps on ``u_key_buffer/ready``
     - -7.1 ps on ``u_key_buffer/ready``, 1 endpoint
   * - hold cells in ``4_cts.odb`` (instances named ``hold``)
     - 5,421
     - 5,503
   * - hold at the end of the repair
     - +10.0 ps (the margin)
     - -2.0 ps on ``u_bank_6/u_macro/addr_in[7]``, total -4.3 ps (RSZ-0064)
   * - clock spread, registers of ``clk``
     - 670.0 to 813.8 ps
     - 697.1 to 816.1 ps

The hold repair of run ``top-cts-15`` found 6,799 endpoints within its 10 ps margin and brought
all but three to it, ending at -2.0 ps on one SRAM address pin. An earlier reading of this run took
the count of RSZ-0032 (36 here, 2,352 in run ``top-cts-14``) for the number of hold cells inserted;
it is the count of the repair's last pass only. A count of the databases' instances gives 5,503 and
5,421 hold cells, and 5,227 for run ``top-cts-13``, whose RSZ-0032 read 69. So the tree's repair
did reach the SRAM inputs. Why the route stage then met -173.8 ps at them is traced in
``2026-12-29-sram-clocks.rst``.

Route stage (run ``top-grt-17``, stopped)
-----------------------------------------

The route stage of that tree, as committed, ran at 3 threads beside the detailed route below and
was stopped at the end of the session, 4 h 44 min in, during its hold repair after the whole
route. The figures are OpenSTA's at SS with the flow's parasitics:

.. list-table::
   :header-rows: 1

   * - Point of the route stage
     - ``top-grt-16`` setup, hold (ps)
     - ``top-grt-17`` setup, hold (ps)
   * - end of the route preparation (placement parasitics)
     - -49.8, +9.7
     - -1.8, +6.8
   * - after the first global route
     - -151.8, -36.6
     - -124.0, -70.8
   * - after the whole route
     - -142.6, -29.2
     - -182.4, -173.8
   * - end of the stage
     - -24.0, +3.6
     - not reached (hold -119.4 ps on ``u_bank_7/u_macro/wd_in[16]`` when stopped)

Both global routes ended without overflow (29.7% and 30.2% of all layers). The hold repair after the
whole route found 836 endpoints, with the worst on the write data and addresses of the SRAMs
nearest the spine (``u_bank_6``, ``u_bank_7`` and both key ring macros; -173.7 ps, total
-71,842 ps). The repair goes slowly, about 25 buffers every 10 iterations, and was at -119.4 ps,
total -31,569 ps, after 790 iterations when it was stopped. A route stage that starts this far off
will spend its hours on hold buffers at the SRAMs. The cause, the SRAMs' clock wire rather than the
tree's hold repair, is traced in ``2026-12-29-sram-clocks.rst``.

Detailed route with the clock rule (run ``top-route-10``, stopped)
------------------------------------------------------------------

The detailed route of run ``top-grt-16`` (route stage of run ``top-cts-14`` with the rule on 979
clock nets) ran at 12 threads from 20:42 and was stopped 4 h 45 min in, during its third pass,
because it could not reach GDS and sign-off within the session. It shows that the doubled first
pass of run ``top-route-9`` does clear:

.. list-table::
   :header-rows: 1

   * - Pass
     - ``top-route-8`` (no rule)
     - ``top-route-10`` (rule)
   * - pin access
     - 14 min
     - 13 min
   * - first pass
     - 32,952 violations, 1 h 26 min
     - 59,978 violations, 1 h 44 min
   * - second pass
     - 4,294 violations, 1 h 39 min
     - 10,443 violations, 2 h 47 min
   * - later passes
     - 0 after seven passes, 4 h 26 min in all
     - stopped in the third
   * - peak memory
     - 39.6 GB
     - 39.2 GB

At this pace a detailed route with the rule takes about 6 h at 12 threads. Not run: the rest of
the detailed route, GDS, sign-off and the own checks on it. The route stage's database of run
``top-grt-16`` is kept.
