Route stage to its end, and the detailed route in two parts
===========================================================

The route stage of run ``top-grt-21`` (tree of run ``top-cts-17``, repaired register port and
``STEPS``, overflow gate) was stopped in its hold pass, which had retried one endpoint for 530
iterations. This record traces that endpoint, gives the change to the hold passes, the stage taken
to its end from the setup pass's database (run ``top-grt-22``), and a detailed route split into two
parts, whose second part failed (run ``top-route-11``).

The stuck hold endpoint
-----------------------

The hold pass of ``top-grt-21`` found 915 endpoints, most of them SRAM write data, and was down to
a total of -25.5 ps by its 310th iteration. From then on it tried ``u_bank_10/u_macro/wd_in[59]``
at -7.5 ps in every iteration and kept none of its moves, until the session ended at iteration 840,
about two hours into the pass. A probe on the setup pass's database (global route parasitics, FF)::

    394.2  394.2   clock network delay (propagated)
           435.1 ^ u_decomposer/port_lane[955]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
           488.4 ^ u_feeder/slices[5].u_slice/_523_/Y (AO21x2_ASAP7_75t_SL)
           565.2 ^ u_bank_10/place24026/Y (BUFx2_ASAP7_75t_L)
           566.4 ^ u_bank_10/u_macro/wd_in[59] (fakeram_256x128)
    531.1  531.1   clock network delay (propagated)     u_bank_10/u_macro/clk
            50.0   library hold time
            -3.6   slack (VIOLATED)

The SRAM's clock arrives 137 ps after the launching register's at FF, and the SRAM asks for 50 ps
of hold, so the path needs about 190 ps. Setup on the same pin had 147.3 ps to spare. One
``HB1xp67`` placed by ``insert_buffer`` in front of the pin gave +21.0 ps of hold and left 89.8 ps
of setup, so the miss was not a conflict with setup; the resizer simply did not find that move.

Change (``route_repair_procs.tcl``, ``config.mk``):

* The hold passes stop after 500 iterations (``TOP_ROUTE_HOLD_ITERATIONS``); the setup passes keep
  3,000.
* After a hold pass, each endpoint still below 0 ps whose setup slack is at least 80 ps gets a delay
  cell of its own in front of its pin, in up to four rounds, each legalized and routed before the
  next.
* The resume script runs a detailed placement before the first resumed pass, because
  ``insert_buffer`` stopped in ``dpl::Opendp::pointOffMacro`` (SIGFPE) in a session whose placer
  had no grid yet. The written placement is legal, and no cell moved.

Two tries failed before the third ran through. The first read path objects after a later path
search had freed them (an assertion in ``sta::Properties::getProperty``). The second estimated the
parasitics after inserting the cells and legalized them afterwards, and the next incremental route
stopped with ``[ERROR EST-0104] inconsistent parasitics state``. Each round now places and routes its
cells before the estimate.

Route stage (run ``top-grt-22``)
--------------------------------

Resumed from ``5_1_grt_repair_setup.odb`` of ``top-grt-21`` at 12 threads (44 min), with commit
5bc555c. The prep, first route, slew pass and setup pass are those of ``top-grt-21``.

.. list-table::
   :header-rows: 1

   * - Pass
     - Result
   * - hold
     - 915 endpoints at -55.4 ps; the resizer's 500 iterations inserted 261 hold buffers and
       resized 11 cells, and ended at -11.6 ps (total -27.6 ps) on ``u_bank_10`` ``wd_in[59]``;
       6 delay cells then gave +0.7 ps
   * - slew and capacitance
     - 466 slew violations; 40 cells resized, 26 buffers in 429 nets
   * - whole route
     - no overflow after 10 extra iterations, 29.63% of all layers, 2,586,454 um, 16 min 12 s;
       setup -73.4 ps, hold -15.1 ps
   * - slew and capacitance
     - 546 slew and 2 capacitance violations; 93 cells resized, 295 buffers in 481 nets
   * - setup
     - 41 endpoints; 29 buffers removed and 10 cells resized; +0.3 ps
   * - hold
     - 210 endpoints; 1 hold buffer, 11 cells resized; +7.4 ps; no delay cell needed
   * - slew and capacitance
     - 321 slew violations; 4 cells resized, 4 buffers in 317 nets

The whole route and every incremental route after it ran without ``-allow_congestion`` and ended
with no overflow::

    Total         14065621       4167332           29.63%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 2586454 um

At the end of the stage the global route's parasitics give setup +0.5 ps (total 0.0 ps) and hold
-6.0 ps on one endpoint, ``u_bank_7/u_macro/wd_in[100]``, with no pin over the slew or
capacitance limits. The last slew pass made that miss after the hold pass. Its path is of the same
kind: the SRAM's clock at 500.7 ps and the launching register's (``u_decomposer/port_lane[228]``)
at 391.8 ps at FF.

Detailed route in two parts (withdrawn)
---------------------------------------

The top's detailed route took 3 h 12 min and 4 h 26 min in runs ``top-route-7`` and
``top-route-8``, and about 6 h by its pace with the upper clock rule (run ``top-route-10``). After a
route stage, or before sign-off, that does not fit into one working session, so the route was
split into two parts with a database between them (commits 5bc555c and 085902f):

* part ``first`` ran the router's first pass on ``5_1_grt.odb`` (``-droute_end_iter 0``) and wrote
  ``5_2_route_first.odb``;
* part ``rest`` read that database and ran the router again, to go on from its wires and
  violations.

On the flow's own small ASAP7 example (``gcd``), a first part that ended with 9 violations was read
by a second, which counted 13, left routed nets alone in its passes 0 to 2 and reached 0 in pass 3.
A first try at the top with a bound of 1 ran two passes, since the router counts its passes from 0,
and was stopped after its pin access.

The first part of run ``top-route-11`` (12 threads, commit 085902f) took 2 h 16 min, of which the
router's first pass took 2 h 9 min (1 h 44 min in run ``top-route-10``, 1 h 26 min in
``top-route-7``), with a peak of 36.7 GB (five of the report's eight kinds of violation)::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0   1752      0   3400      0    320      0    154      0
    EOL                  0   1376      0    376      0    584      0    213      0     83      0     14
    Metal Spacing      158    655      0   1418      0   4298      0   4180      0    398      0    214
    Short                0   1931     88    513     67   1331    296   1978     13    270      3    365
    eolKeepOut           0   8680      0   1223      0   3293      0   1045      0    273      0     48
    [INFO DRT-0199]   Number of violations = 58178.
    Total wire length = 2372652 um.

That is about as many as the first pass of ``top-route-10`` (59,978), the other run with the upper
clock rule, and 1.8 times the 32,952 of ``top-route-8`` without it.

The second part on that database completed its pin access (5 min 17 s) and track assignment, and
stopped in its first pass, 26 min after its start::

    [INFO DRT-0195] Start 0th optimization iteration.
    [ERROR DRT-1231] Pin u_decomposer/port_lane\[53\]$_DFF_P_/D does not have access point

The router found no access point for a pin among the first part's wires. Removing the wires of such
nets and routing again would take one try for each error found, at about 25 min a try, with no
bound on the count, so the split was withdrawn (commit 20bc0a7), and the top's detailed route is
again the flow's own single step on ``5_1_grt.odb``, which is kept.

Not run or not checked
----------------------

* The detailed route of ``top-grt-22``, fill, the final report and GDS, the whole ``signoff run``
  of the top and the project's own checks on this layout. The README's figures of the routed top
  and the pending list stay those of run ``top-route-8``.
* The SRAMs' clocks remain the likeliest cause of most hold work at the top. In the two paths
  probed, the launching register of the write data clocks 137 ps and 109 ps before the SRAM at FF,
  since the tree stage balances each SRAM to the mean of all registers, not to the registers that
  feed it. Not changed here.
* The hold miss of -6.0 ps that the last slew pass leaves, which no hold step after it mends.
