Register port and STEPS repairs, the route-stage gate and scan_in[0], laid out again
===================================================================================

Two RTL faults, a route stage whose global routes could no longer fail on overflow, and a shift
constraint that timed ``scan_in[0]`` from the wrong clock were mended together (design review A3 to
A6), and the top was laid out again from a clean build folder with the tile rebuilt beside it. This
record gives the causes, the tests and the runs of that layout as far as they reached.

Register port: a request taken on an old acknowledge
----------------------------------------------------

The port took a request when ``csr_req`` was high, no request was held and the second stage of the
acknowledge synchronizer was low. After a withdrawn read that the core had already served, the
core's acknowledge sat in the first stage while the second still read 0, so a request raised at the
next edge was taken and completed one edge later on that old acknowledge, with the old read data.
The acknowledge that the core raises again after a core reset did the same. The bench run
``register_withdraw`` (seed 12) on the earlier RTL::

    ERROR ... in core reset over an acknowledge: csr_ack rose at edge +1 from the first edge that saw
      csr_req, +3 at the earliest
    ERROR ... table 2 word 225 reads 0753340b_54420100, the load wrote 0a302d350c56438f
    BENCH FAIL (20 errors in test register_withdraw)

The low word 0x5442_0100 is the value of ``ID``, the withdrawn read. With the error limit raised the
same run gave 117 errors: 32 table words with that low word, 82 early acknowledges and no
withdrawn read that met a waiting table read. The port now takes no request for two edges after
``request_level`` falls. By then the core, which sees the request fall within four ``clk`` cycles,
has lowered its acknowledge, and the first stage holds 0. An acknowledge that the first stage
missed never reaches the second. The ``~acknowledge_synced`` term still covers the edge after that
at the 3:1 limit, so the handshake figures of the interface note are unchanged (unit bench
``handshake``: 3, 3, 7 and 8 cycles at 1.066 GHz, 3 to 4, 3 to 4, 7 to 9 and 8 to 10 at 3:1).

On the current RTL ``register_withdraw`` passes with 36 withdrawn reads during a three-step
bootstrapping, 14 of which met a table read that waited for its word, and 14 of the 52 reset
lengths and holds of its core-reset sweep ended the reset across the fall of ``csr_req``. Every
bench run now checks that ``csr_ack`` rises no earlier than the third edge after the first edge
that sees the request. The register-port unit bench has a case ``withdraw`` (56 sequences), which
fails on the earlier RTL with 56 early acknowledges and wrong read data (0xefabb33d, the value just
written, for an expected 0x38383838).

STEPS: high bits dropped the whole write
----------------------------------------

``steps_allowed`` also required bits 31:10 of the write to be 0, so writes of 0x0000_0405 and
0x8000_0011 both left ``STEPS`` at 630 (``STEPS reads 00000276, expected 00000005``). Only bits 9:0
decide now. No other register decodes bits that the interface note ignores. ``register_withdraw``
writes both values and reads 5 and 17.

scan_in[0] in shift, and the route-stage gate
---------------------------------------------

In shift every ``scan_in`` bit took its input delay from the core clock's mean arrival, although
``scan_in[0]`` enters chain 0 at a register-port flop. It now counts from ``reg_clk`` in every mode,
the flow's included, and the flow's false path from the scan inputs to ``reg_clk`` is gone. The
integration notes' port-budget table gives that reference. Sign-off has not yet timed shift with
this constraint on a routed layout.

The route stage had ``-allow_congestion`` on every global route, its whole route and the
incremental routes after it included, so nothing could stop a route over capacity from reaching
the detailed route. The first route, the flow's own incremental route after it and the repairs'
incremental routes before the whole route still let congestion through. The whole route sets
``::route_overflow_judged``, and from then on ``global_route`` runs without the option, so
GRT-0116 stops the stage, as it stopped run ``top-grt-18`` on its first route.

The layout again
----------------

The machine's build folder was empty at the start, so the tile was rebuilt too, on unchanged RTL and
scripts (run ``tile-feed-3``: ``make -C flow tile-views`` at 4 threads, 2 h 35 min, of which the
first detailed route took 58 min). Its sign-off was not run again.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Figures
   * - ``top-synth-5``
     - synthesis (3 min 43 s)
     - 73,748 cells (73,731 before)
   * - ``top-place-8``
     - floorplan and placement (8 threads, 28 min)
     - utilization 69.4%; the flow's place check, ideal clocks: setup -55.7 ps (total -625.6 ps),
       hold -73.6 ps before repair
   * - ``top-cts-17``
     - tree stage (8 threads, 16 min)
     - 33 SRAMs on 19 leaves, 6.1 to 99.8 um from their drivers, 22 within 20 ps of the registers'
       mean (``u_bank_10`` and ``u_bank_11`` 72.4 ps, ``u_bank_8`` and ``u_bank_9`` 57.8 ps); 3
       registers moved off branch nets and 2 buffered; port registers 697.8 to 770.2 ps against a
       clock mean of 734.3 ps, 0 over after three passes; setup -6.8 ps (``u_key_buffer/ready``),
       hold -0.8 ps (``u_key_buffer/staging[4].word[47]``); 4,965 hold cells

Route stage (run ``top-grt-21``, 12 threads)
--------------------------------------------

The step before the route repaired 3,054 slew and 16 capacitance violations on placement
parasitics with 5,701 buffers in 2,467 nets, and ended at setup -5.7 ps and hold -4.4 ps (592 hold
endpoints, ``u_bank_11/u_macro/wd_in[54]``); after its detailed placement it read -55.9 ps setup
(total -61.6 ps), not traced. The first global route (23.5 min) needed its extra iterations
(61 overflow in 57 gcells after 5, 21 in 14 after 10, spread over the SRAM field and the spine) and
then ended with none::

    Total         14065621       4225426           30.04%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 2639140 um

On its parasitics setup read -163.4 ps and hold -35.8 ps. The slew pass found 1,530 violations and
inserted 1,352 buffers in 1,139 nets, and the setup pass ended at +0.2 ps (240 endpoints). The hold
pass found 915 endpoints and stayed at -7.5 ps on ``u_bank_10/u_macro/wd_in[59]`` from its 810th
iteration to its 830th, where the end of the session stopped the run. ``u_bank_10`` is one of the
two SRAMs whose leaf lies 72.4 ps from the registers' mean, so its write-data hold needs that much
more delay; this is the likeliest cause, not yet checked by a probe. The whole route, where the
overflow gate first judges, was not reached.

Not run or not checked
----------------------

* The detailed route, GDS, the whole ``signoff run`` of the top and the project's own checks on a
  layout with these changes. The top's sign-off figures in the README and the pending list are
  still those of run ``top-route-8``, built before them.
* Sign-off's timing of shift with ``scan_in[0]`` on ``reg_clk`` (design review A5).
* The tile's sign-off on the rebuilt tile, whose RTL and scripts did not change.
