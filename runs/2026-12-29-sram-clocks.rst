The SRAMs' clock leaves, and registers on branch nets
=====================================================

The route stage of run ``top-grt-17`` met -173.8 ps hold at the SRAMs' write data and addresses
after its whole route, against -29.2 ps in run ``top-grt-16``. This record traces it to the way the
tree stage hangs the SRAMs' clock buffers on the register tree, and gives the fix, together with a
second one for the clock slew that sign-off found at TT on run ``top-route-8``.

Cause: nine SRAMs on one leaf
-----------------------------

A probe loaded the whole route's database of run ``top-grt-17`` (``5_1_grt_whole.odb``, the global
route's parasitics) and reported the worst hold paths in full. The capture clock of the worst one,
into ``u_bank_6/u_macro/wd_in[115]`` at FF, ends::

    16   83.5   17.6   19.6  433.8 ^ delaybuf_127_clk/Y (BUFx12_ASAP7_75t_SL)
               705.8  234.9  668.7 ^ u_bank_6_u_macro_clock_buffer/A (BUFx6f_ASAP7_75t_SL)
     1   25.4   43.7   26.4  695.1 ^ u_bank_6_u_macro_clock_buffer/Y (BUFx6f_ASAP7_75t_SL)
                                     ...
                            -173.8   slack (VIOLATED)

The wire from the leaf buffer ``delaybuf_127_clk`` to the SRAM's own clock buffer took 234.9 ps, with
705.8 ps of slew, so the SRAM was clocked about 250 ps after the registers around it. On the
database before the whole route (``5_1_grt_repair_design_2.odb``) the same wire took 110.2 ps, and
in run ``top-grt-16`` after its whole route 77.2 to 83.8 ps. A second probe listed the SRAM buffers
of the tree of run ``top-cts-15`` by the leaf that feeds them::

    net delaynet_127_clk driver delaybuf_127_clk at 108.6 78.8 loads 16 clk-pins 7 srams 9
      u_bank_3 ... at 70.2 87.2 distance 46.8      u_key_buffer_ring[0] ... distance 92.0
      u_bank_6 ... at 150.2 85.9 distance 48.6     u_key_buffer_ring[1] ... distance 97.3
      u_twiddle_1 ... at 157.1 129.6 distance 99.2
    net clknet_leaf_16_clk driver clkbuf_leaf_16_clk at 105.5 276.5 loads 12 clk-pins 4 srams 8

The tree stage gave each SRAM a buffer beside its clock pin and fed it from the leaf within 100 um
whose arrival was nearest the registers' mean. Nothing bounded how many SRAMs took one leaf, and the
leaves with the best arrival won again and again: nine SRAMs hung on ``delaynet_127_clk``, up to
97 um from its driver, and eight on ``clknet_leaf_16_clk``. Such a net is one long, branched wire
without a buffer, the clock rule of the route stage does not apply to it because it drives
registers, and how long it takes depends on where the global route puts it. The trees of runs
``top-cts-14`` and ``top-cts-15`` share this structure; the two route stages only routed that net
differently. The tree's hold repair was not the cause: it left 5,503 hold cells in run
``top-cts-15`` and 5,421 in run ``top-cts-14`` (the RSZ-0032 count of 36 that an earlier reading
took for the total is that of its last pass).

Fix: a leaf takes at most two SRAM buffers, and among the leaves within 100 um with room the SRAM
takes the nearest whose arrival lies within 20 ps of the mean, or else the one nearest the mean
(``cts_repair.tcl``, one ``FLW-0937`` line for each SRAM). A first try with a reach of 60 um left
no leaf with room near the north row, whose clock pins face the north edge 46 um or more from any
leaf, and put ``u_bank_14`` and ``u_bank_15`` on a leaf 191 ps from the mean; a second, taking the
leaf nearest the mean within 100 um, chose leaves 80 to 97 um away for most SRAMs. Both were
stopped at the balance and not routed.

Cause: registers on branch nets
-------------------------------

Sign-off of run ``top-route-8`` found the clock slew at TT over 60 ps on 2 of 12,129 clock pins,
the worst 84.1 ps at ``u_feeder/tiles[6].u_path/word_source_data[0]``. A probe on its final database with the flow's
extraction shows that register on an upper net of the top's register tree, 73 um from the driver,
with five other loads of which four are leaf buffers::

    pin u_feeder/tiles[6].u_path/word_source_data[0]$_SDFF_PP0_/CLK net clknet_4_8_0_clk_regs
        driver clkbuf_4_8_0_clk_regs/Y BUFx12_ASAP7_75t_SL
    slew pin 91.293091 driver 43.386074
      u_feeder/tiles\[6\].u_path/word_source_data\[0\]$_SDFF_PP0_/CLK at 111.1 291.9
      u_decomposer/carry_negate\[1\]$_DFF_P_/CLK at 71.0 202.2
      clkbuf_4_8_0_clk_regs/Y at 86.9 243.5

The tree builder leaves such registers on branch nets. Fix: after the tree, a register more than
30 um from the driver of a net that also drives clock buffers moves to the nearest leaf of its gate
tree whose arrival lies within 20 ps of the mean of the leaves below that branch, if that leaf is at
most half as far; with none, it gets a clock buffer of its own halfway along the wire
(``cts_far_loads.tcl``, ``FLW-0967`` and ``FLW-0968``). Two earlier forms of this step were
stopped, the first at the start of its route stage and the second in its tree stage. The first took the nearest leaf of the gate tree and put
``u_decomposer/carry_negate[1]`` on a leaf of the gates' tree, which the tree builder keeps earlier
than the register tree: it landed at 624.7 ps against a mean of 719 ps. The second kept the
register below its branch, where the nearest leaf of ``word_source_data[0]`` lay 70.5 um away, no
nearer than the branch buffer.

Tree stage (run ``top-cts-16``)
-------------------------------

The tree stage of the committed flow (commit ``84a23da``) on the placement of run ``top-place-7``,
at 4 threads (16 min). The far-load step moved two registers and buffered one::

    [INFO FLW-0967] u_feeder/tiles\[6\].u_path/word_source_data\[0\]$_SDFF_PP0_ buffered on clknet_4_8_0_clk_regs, 72.6 um from its driver
    [INFO FLW-0967] u_decomposer/carry_negate\[1\]$_DFF_P_ moved from clknet_4_8_0_clk_regs to clknet_leaf_21_clk_regs, 20.5 um from its new driver, -5.7 ps from the branch's leaves
    [INFO FLW-0968] 2 registers moved from branch nets to a leaf, 1 buffered

The 33 SRAMs went onto 19 leaves, at most two a leaf, 4.3 to 97.4 um from the leaf's driver. Of
them 25 lie within 20 ps of the registers' mean; ``u_bank_8`` and ``u_bank_9`` are 38.0 ps from
it, and ``u_bank_14`` and ``u_bank_15`` 61.3 ps, since no leaf with room within 100 um of the north
row comes nearer. The balance ended as in run ``top-cts-15``, with no port register over.

.. list-table::
   :header-rows: 1

   * - After the tree's repair (placement parasitics)
     - ``top-cts-15``
     - ``top-cts-16``
   * - setup
     - -7.1 ps on ``u_key_buffer/ready``
     - -7.1 ps on ``u_key_buffer/ready``
   * - hold at the end of the repair
     - -2.0 ps on ``u_bank_6/u_macro/addr_in[7]``
     - +4.3 ps on ``u_bank_12/u_macro/wd_in[91]``
   * - hold cells in ``4_cts.odb``
     - 5,503
     - 5,339
   * - port registers, clock mean
     - 691.0 to 765.1 ps, 719.5 ps, 0 over
     - 691.0 to 765.1 ps, 719.4 ps, 0 over
   * - spread of the register tree ``clk`` at SS
     - 697.1 to 816.1 ps
     - 700.3 to 800.2 ps

Route stage, first start (run ``top-grt-18``, stopped by the router)
--------------------------------------------------------------------

The route stage of that tree at 4 threads. Its preparation ended at -1.8 ps setup and +9.8 ps hold
on placement parasitics. Its first global route then ran all 30 of its extra iterations and ended
with overflow, which stops the stage::

    M4             2138295        630589           29.49%             4 /  0 /  5
    M6             2836521        884946           31.20%             1 /  0 / 42
    Total         14065337       4426991           31.47%             7 /  1 / 50
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The overflow lies in four gcells beside the spine, at x = 216 um and y = 235 to 237 um, among read
data of the twiddle tables and the feeder's lanes. The cells in that window are the same as in the
tree of run ``top-cts-15``, whose first route ended without overflow after 17 extra iterations
(2,604,672 um of wire against 2,747,530 um here). The first route only gives the repairs their
parasitics, and the whole route after the repairs gives the overflow that is judged, so the first
route and the incremental routes of every pass now let congestion through (``config.mk``,
``top_route_repair.tcl``). The database that the router wrote on failure holds no global route, so
the stage was started again from the tree.

Route stage, second and third starts (runs ``top-grt-19`` and ``top-grt-20``)
-----------------------------------------------------------------------------

Run ``top-grt-19`` started the stage again from the tree at 8 threads, with the first route letting
congestion through. Its first route took 58 min, ran all 30 extra iterations and ended with the
same overflow as run ``top-grt-18`` (50, 31.47% of all layers), now as a warning (GRT-0115). The
flow's own stage then ends an incremental route around its power recovery, without
``-allow_congestion``, and that call stopped the stage on the first route's overflow::

    global_route -end_incremental -congestion_report_file .../congestion_post_recover_power.rpt
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    Error: global_route.tcl, 121 GRT-0116

The stage's session now adds ``-allow_congestion`` to every incremental route
(``top_route_prep.tcl``). Run ``top-grt-20`` started the stage a third time with that change, at
8 threads. It passed the first route and the flow's incremental route after it, finished its setup
pass and was in its first hold pass (614 endpoints, 165 hold cells in the pass's last iteration)
when the session ended and stopped it. Its log and databases were lost with the build folder when
the machine was replaced, so no further figure of it is kept.

Why this tree's first route meets a hot spot that the tree of run ``top-cts-15`` did not has not
been traced. The 50 overflow lies in four gcells, and the question for the detailed route is
whether the whole route after the repairs clears it.
