The routed top with the upper clock rule
========================================

Run ``top-route-8`` missed setup and hold on the feeder's slot registers, whose clocks arrived late
through upper tree nets that the global route had detoured (design review D15). This record gives
the route stage and detailed route with the clock rule (runs ``top-grt-15`` and ``top-route-9``),
the whole sign-off of run ``top-route-8`` (run ``top-signoff-10``), the cause of its port skew
(design review D16), and the tree and route stages that follow from it (runs ``top-cts-14`` and
``top-grt-16``).

Route stage with the rule (run ``top-grt-15``)
----------------------------------------------

A route stage from the tree takes about three hours, which left no time for a detailed route after
it on the same day. So run ``top-grt-15`` resumed the stage of run ``top-grt-13`` from its
database after the second slew pass (``5_1_grt_repair_design_2.odb``), which holds every repair
before the whole route. A script outside the flow put the rule of ``top_route_prep.tcl`` (double
width and spacing on M4 to M7) on the 989 clock nets that drive no register, and then ran the
stage's own passes from the whole route on (``top_route_repair.tcl`` with ``route_resume_after``
set to ``repair_design_2``), at 8 threads. A route stage from the tree, as ``make`` runs it, puts the
rule on before its first global route, so its early repairs see the straightened clocks too; this
run does not reproduce that exactly.

.. list-table::
   :header-rows: 1

   * - Pass
     - Time
     - Setup (ps)
     - Hold (ps)
   * - before the whole route (``top-grt-13``'s routes)
     -
     - -38.4
     - -10.5
   * - whole route
     - 29 min
     - -243.4 (``top-grt-13``: -288.8)
     - -17.5 (``top-grt-13``: -33.2)
   * - slew after the whole route (860 violations, 659 buffers)
     - 16 min
     - -165.0
     -
   * - setup after the whole route (194 endpoints at the start)
     - 4 min
     -
     -
   * - hold after the whole route (428 endpoints at the start, 20 buffers)
     - 10 min
     -
     -
   * - slew at the end
     - 2 min
     - -0.1
     - +6.0

The whole route ended with no overflow (30.1% of all layers, M3 at 41.7%, M5 at 38.0%), and the
stage took 63 minutes in all.

Detailed route (run ``top-route-9``, stopped)
---------------------------------------------

The detailed route of ``5_1_grt.odb`` started at 12 threads and was stopped after 77 minutes, 70%
through its first pass, because at its pace it would not have ended within the session. It met about
twice the violations of run ``top-route-8`` at the same point of the same pass:

.. list-table::
   :header-rows: 1

   * - First pass
     - ``top-route-8``
     - ``top-route-9``
   * - 10%
     - 4,072 at 14 min
     - 9,997 at 10 min
   * - 50%
     - 13,131 at 36 min
     - 29,830 at 38 min
   * - 70%
     - 19,435 at 58 min
     - 42,777 at 71 min

The two route stages start from the same netlist and differ in the rule on 989 clock nets and in
the repairs after the whole route, which added 659 buffers here against 531. The rule is the likely
cause, but this has not been shown. The first pass of run ``top-route-8`` left 32,952
violations and its later passes cleared them; whether the same holds here, and at what time, is
not known. The route stage's database is kept, so the detailed route can run again from it.

Whole sign-off of run ``top-route-8`` (run ``top-signoff-10``)
---------------------------------------------------------------

With the machine free of the detailed route, the whole sign-off ran on the layout of run
``top-route-8`` from a clean checkout of commit 9d8a1f2 (``signoff run signoff/trona_bru.toml -j 10
--record``, 95 minutes). Its last line::

    SIGNOFF OPEN trona_bru (not signed off): 26 passed; open: slack, clocks; not applicable: lock, frozen, antenna, rebuilt, ...

.. list-table::
   :header-rows: 1

   * - Item
     - ``top-signoff-8`` (``top-route-7``)
     - ``top-signoff-10`` (``top-route-8``)
   * - verdict
     - FAIL, 24 groups pass
     - OPEN, 26 groups pass
   * - setup at SS, func
     - -79.8 ps on 258
     - -43.5 ps on 69
   * - hold at FF, both modes
     - -38.3 ps on 150
     - -21.7 ps on 38
   * - electrical
     - 346 pins over
     - pass
   * - port skew at SS
     - 51.5 ps
     - 68.7 ps
   * - clock slew at TT
     - 150.1 ps on 235 pins
     - 84.1 ps on 2 pins
   * - static drop VDD, VSS
     - 2.34%, 2.34%
     - 1.77%, 2.34%
   * - power at the workload
     - 486.6 mW
     - 490.6 mW (435.8 mW of it the tiles and SRAMs, an estimate)
   * - DRC, LVS
     - pass
     - pass (DRC on 437 of the 2,183 windows that the command draws; 229,451 markers in the 18 rules
       that stock blocks break, not judged)

The lock group had nothing to compare in that checkout, which has no lock folder beside it; the lock
was compared in the project's own checkout (LOCK PASS). The worst setup path launches from
``u_feeder/u_return_south/slots[0].return_valid``, whose clock arrives at 756.2 ps (late, derated),
and ends at ``u_bank_0``'s write data, whose clock arrives at 659.2 ps; a hold cell of 106 ps
(``u_feeder/hold36411``) sits on the path, inserted when the path still had slack.

Port skew
---------

Sign-off gave run ``top-route-8`` a port skew of 68.7 ps at SS against 46.9 ps, where the tree
stage had put the port registers within 28 ps of each other. Sign-off measures each register on a
``clk`` port path against the mean arrival at every register of the clock (the SRAMs and tiles
aside), the same mean from which the port budgets count. The tree stage's balance
(``port_clock_balance.tcl``) had used the mean of the port registers alone. A probe of the routed
top at SS (sign-off's extraction, late arrivals without sign-off's midpoint) gives::

    clock mean over 12,041 registers         679.5 ps
    port registers (1,221), own mean 740.1   721.8 to 776.0 ps
    latest  u_key_buffer/staging[2].word[14]  776.0 ps

So the port registers lay within 36 ps of their own mean and 42 to 97 ps after the clock's. The
latest is clocked through nine of the tree builder's delay buffers and the gate copy
``u_icg_split_6`` below the trunk.

The balance now moves each gate or lone port register toward the clock's mean, and each pass puts
back every move that ended further from the mean. Run ``top-cts-14`` is the tree stage on the
placement of run ``top-place-7`` with this balance (placement parasitics, late arrivals at SS):

.. list-table::
   :header-rows: 1

   * - Pass
     - Port registers (ps)
     - Port mean, clock mean (ps)
     - Over 46.9 ps
     - Units moved, put back
   * - start
     - 697.1 to 795.3
     - 754.5, 719.8
     - 252
     - 142, 32
   * - after pass 1
     - 696.7 to 805.0
     - 743.0, 720.4
     - 174
     - 86, 22
   * - after pass 2
     - 700.8 to 772.1
     - 734.9, 719.7
     - 61
     - 50, 24
   * - after pass 3
     - 670.0 to 763.6
     - 731.0, 719.4
     - 3
     -

A first try without the put-back step ended its second pass with 50 registers over, where its first
had left 4. The tree's repair then gave:

.. list-table::
   :header-rows: 1

   * - After the tree's repair
     - ``top-cts-13``
     - ``top-cts-14``
   * - setup at SS
     - +0.2 ps
     - -52.4 ps on 1 endpoint (``u_key_buffer/ready``)
   * - hold cells in ``4_cts.odb`` (instances named ``hold``; RSZ-0032 gives only the last pass, 69
       and 2,352)
     - 5,227
     - 5,421
   * - spread of the free register tree at SS
     - 740.7 to 795.4 ps
     - 670.0 to 813.8 ps

The two trees carry about the same number of hold cells (194 more in this one). Whether the route stage keeps setup and the hold share within their
limits is judged at its global route (run ``top-grt-16``).

Run ``top-grt-16`` is the route stage of this tree as the committed flow runs it, the clock rule on
979 nets before the first global route, at 3 threads beside the sign-off run (3 h 13 min, 5.5 GB).
Figures are on placement parasitics before the route and on the global route's parasitics after:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup (ps)
     - Hold (ps)
   * - after the step before the route
     - -49.8
     - +9.7
   * - first global route
     - -151.8
     - -36.6
   * - whole route after the first repairs (no overflow, 30.3% of all layers)
     - -142.6
     - -29.2
   * - setup after the whole route (101 endpoints at the start)
     - -24.0 on 1 (``u_key_buffer/ready``)
     -
   * - end of the stage
     - -24.0 (total -87.7)
     - +3.6

The worst endpoint is the one that the tree's repair had left at -52.4 ps. A probe of the stage's
last database (global route's parasitics, SS) shows the path::

    key_valid (input, 470 ps after the reference register's clock at 715.8 ps)
      -> five gates of u_key_buffer -> u_key_buffer/ready D          1501.6 ps
    u_key_buffer/ready CLK (delaybuf_19_clk to delaybuf_47_clk)       588.2 ps after the edge
                                                                      -24.0   slack (VIOLATED)

``u_key_buffer/ready`` drives ``key_ready`` and is itself a port register. Its clock pin shares one
tree net with ``arrived``, ``unit_reset`` and a staging gate copy. By late arrival it lands at
661.0 ps, 55 ps before the reference register of the port budgets (715.8 ps), and the capture
check takes its early, derated arrival of 588.2 ps, with no common path to credit. At the tree stage
the net already sat at 670.3 ps against the clock's mean of 719.4 ps, the early edge of the
balance's window; why the balance found no better net for these registers has not been traced. The same probe finds
35 of 2,599 clock nets over 15 ps or 60 ps of slew (64 in run ``top-grt-13``, 26 in the trial
``top-grt-14a``), the worst ``delaybuf_127_clk`` at 84.4 ps and 252.8 ps. The stage's database is
kept for a detailed route.
