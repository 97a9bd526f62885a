Trona-BRU design review
=======================

The plan was reviewed before design work by reviewers who had only the requirements and the plan and
worked concrete cases through it (findings R1 to R10). A second set of cases, found by reading the
plan and the requirements, followed (findings S1 to S4). Findings D1 and D2 came from the first
synthesis and placement runs, D3 to D6 from the first clock-tree and routing runs, and D7 to D18 from
the later routing and sign-off runs. The architecture changes that followed (row-split banks,
decomposer stages, digit-pair windows, the parity rule, explicit slots and the key ring) had a second
review by a reviewer who had only the requirements and the plan (findings V1 to V10). Findings A1
to A6 came from reviews of the unit as built, of its interface specification, its constraints, its
flow and the project's own checks. The table keeps each failing case, its severity, the fix or the reason for none, and the
test or run that covers it. A cover marked open has either not run yet, and then says what would
cover it, or has run and still misses, and then gives the run and its figure.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Mask a = 300 makes the decomposer read accumulator address 0 and (0 - 44) mod 256 = 212 of the
       same single-port macros in one cycle, for 2,040 of the 2,048 masks.
     - serious
     - Two copies of the accumulator in the banks, written by the add-back pass and read at r and at
       (r - a) mod 256 by the fold pass from four fixed banks that nothing else uses then. Splitting
       add-back and fold into two passes also lets the inverse result be read once.
     - cycle model with ``--sweep`` (fold pass for all 2,048 masks, same length, no conflict); cycle
       model steps with masks 0, 1, 255, 256, 300, 1024 and 2047 (3,692 cycles each); bench run
       ``masks``
   * - R2
     - Eight key products a cycle read all four key macros, so an arriving beat finds no free port
       for 768 cycles a step.
     - serious
     - One row at a time runs its multiply-accumulate and reads two beats a cycle. The ring skews the
       macro by slot >> 9 so that a digit pair's beats never share a macro, and an arriving beat that
       meets a read waits in an eight-entry staging queue.
     - cycle model (staging peak 3 beats); SBY proof that the queue never overflows; bench runs
       ``workload`` and ``key_stalls``
   * - R3
     - Eight products a cycle need 18 bank accesses a cycle on 16 banks.
     - serious
     - Products are taken in digit pairs, so a partial sum is read and written once for two products
       (1.25 accesses a product). One row at a time multiplies, and each tile touches only its own
       two banks then.
     - cycle model port check in every cycle of every step
   * - R4
     - A unit reset at beat 1,000 of a key pass loses or repeats beats and counts the next beat as
       beat 0.
     - serious
     - ``key_ready`` falls while room for four beats remains, a start marker in bit 63 of the first
       beat (bit 127 tells a table load apart), and a unit out of reset drops beats until the next
       marker.
     - bench runs ``core_reset_rejoin`` and ``key_stalls``
   * - R5
     - A ciphertext with every mask 0 but the last returns the initial accumulator, because the last
       step's result is never added.
     - serious
     - Step 0's add-back pass adds nothing, and a closing add-back and copy-back follow the last step.
     - bench run ``last_mask_only``; cycle model result against the reference model
   * - R6
     - A registered ``key_ready`` is still high after ``rst_n`` falls, gated registers miss the reset,
       and a register read in flight across ``reg_rst_n`` lets a later write complete on its
       acknowledge.
     - moderate
     - Ready, valid and acknowledge outputs are gated by the synchronized reset, the reset opens every
       clock gate, the core drops an access whose request falls first, and after its reset the
       register port waits for the core's acknowledge to be low.
     - bench run ``resets``; register-port unit bench; four-state reset simulation (``make xcheck``
       passes, no unknown control output in 400 cycles after the resets)
   * - R7
     - The locked cell counts are twice the estimates, so a top of 48,000 cells would pass the size
       check.
     - moderate
     - Not changed: the locked count is a ceiling, and synthesis settings alone move a count by half.
       The estimates are held by the first synthesis's report.
     - first synthesis cell counts in the run records: the top 107,239 cells against its estimate of
       16,000 (run ``top-synth-1``) and the tile 36,362 against 28,000 (run ``tile-v2-flat``). The
       top's estimate is now 70,000 from the units as synthesized, with a ceiling of twice that (plan,
       Floorplan), and sign-off size counts 67,249 cells (at most 210,000) on the routed top of run
       ``top-route-6``
   * - R8
     - About 5,700 signals cross the SRAM column next to the spine, where only M6 runs east-west over a
       fakeram.
     - serious
     - Row-split mapping: row h of tiles works only on half h of every spectrum, each tile reads only
       its own two banks and writes only its row's eight. The SRAM field exchanges eight read lanes
       and eight write lanes with the spine, and each bank joins one read lane.
     - top global route without overflow: runs ``top-grt-3``, ``top-grt-5`` and ``top-grt-6``
       (0 after 10 and after 19 extra iterations in the first and the last; map of ``top-grt-6`` in
       ``runs/trona_bru_congestion.png``), after run ``top-grt-1`` had overflowed at the top of the
       spine and over the east tile of the south row and run ``top-grt-2`` over the SRAM field
       (17,556 units after five extra iterations). Runs ``top-route-5`` and ``top-route-6`` end their
       detailed routes with no violation, and sign-off routing passes on run ``top-route-6`` (no
       violation, short or open). Open on the current flow, which fails on overflow from its whole
       route on: the first routes of the tree of ``top-cts-16`` ended with 50 overflow (runs
       ``top-grt-18`` and ``top-grt-19``), that of ``top-grt-21`` with none, and no whole route of
       this flow has run yet
   * - R9
     - A tile placed MX cannot have its M4 and M6 link pins on the platform tracks (12 + 48k nm and
       16 + 64k nm) at any position.
     - serious
     - Both levels give M4 and M6 a track offset of 12 nm, and the north row sits at Y0 + H = 24 mod
       192 nm. The alignment script checks each link pin on a top-level track and opposite its partner.
     - alignment script (``flow/checks/link_pins.tcl``) on the placed top, runs ``top-place-1`` and
       ``top-place-2`` (new outline and tile): 7,410
       tile-to-tile pairs and 3,286 row entry pins at 0 nm offset; seen to fail with a north tile
       moved by one M4 track (48 nm)
   * - R10
     - A 2.2% top share of the IR drop does not close over the SRAM field at about 3.4 W/mm^2.
     - moderate
     - The split is 2.5% for the top and 0.5% for the tile, bumps feed as points on the M9 straps under
       each pad, and the M8 and M9 straps are widest over the SRAM columns.
     - ``signoff`` ir: the tile passes with 0.32% (VDD) and 0.34% (VSS) against its 0.5% (runs
       ``tile-eco-B``, ``tile-feed`` and ``tile-feed-2``). Open at the top: with the denser grid (M8
       four times a pitch, wider M5 and M9 straps, stacks to M8 in the channels) the routed top of run
       ``top-route-6`` drops 3.48% (VDD, worst at a clock leaf in the SRAM field) and 3.30% (VSS)
       against its 2.5%, where run ``top-route-5`` dropped 6.14% and 7.33%. The project's own estimate
       of 1.88% and 2.12% for that grid was low by about 1.5 points
   * - S1
     - An unscaled inverse in 30-bit fields needs an LSB near 2^16 torus units from its first stage,
       and after 630 steps the phase error (about 0.056 RMS) makes gates decide wrongly.
     - serious
     - Partly fixed. The inverse input is taken at S_I = 11 and the inverse halves only in stages 4
       to 1, which cuts the phase error from 2.6e-1 to 3.6e-2 RMS. Still open: with the forward
       halving at every stage, the NAND error probability is about 0.21 (run ``noise-1``), and about
       0.08 even with an error-free inverse. The assumptions behind the figure are in the plan's
       section Noise of the number formats. Not changed further, because the forward halving and the
       30-bit fields are requirements.
     - ``model/noise_study.py``, run ``noise-1`` (16 gate bootstrappings of 630 steps against exact
       arithmetic) and run ``noise-2`` on a second key
   * - S2
     - A unit left without a ciphertext, or held in reset, fills its buffer after the next marker and
       stalls the other 31 units for ever.
     - serious
     - ``CONTROL.JOIN``, cleared by reset and sampled at each marker. With JOIN at 0 the unit drops
       the pass with ``key_ready`` high. The key source leaves out units held in reset.
     - bench runs ``join_drop`` and ``core_reset_rejoin``
   * - S3
     - The asynchronous assertion of ``rst_n`` gates ``key_ready`` at any time, so the source's ready
       register can go metastable and miscount a beat for all units.
     - serious
     - Both edges of each reset are synchronized in its own domain, and every register resets
       synchronously. The reset takes effect two cycles after the pin, which the minimum reset length
       includes.
     - bench run ``resets``, passing on the RTL and on both netlists in sign-off of run
       ``top-route-6``; ``signoff`` crossings on runs ``top-route-5`` and ``top-route-6`` (8 of 8
       items, each reset pin entering through its own synchronizer)
   * - S4
     - Every bank slice needs all eight read and eight write lanes, about 9,000 track crossings in a
       column pair against about 8,000 available.
     - serious
     - Fixed by the row-split mapping of R8: a bank is read by one tile's lane only and written by the
       four return slots of its row only, so a lane needs to reach two banks (reads) or its row's
       eight (writes), not all sixteen.
     - top global route without overflow in runs ``top-grt-3``, ``top-grt-5`` and ``top-grt-6``
       (R8), and detailed routes with no violation in runs ``top-route-5`` and ``top-route-6``
   * - D1
     - The tile places at 66.8 x 167.9 um (36,362 cells at 56%), so two rows need about 346 um of
       height against the planned core of 296 um.
     - serious
     - A new top outline of 564 x 352 um, derived from the measured tile with the SRAM field widened
       to use the width (V1).
     - floorplan and place checks on the placed top, runs ``top-place-1`` (564 x 352 um) and
       ``top-place-3`` (590 x 364 um, after D4); sign-off placement passes on the routed top of run
       ``top-route-6``, both rows inside the 590 x 364 um outline
   * - D2
     - The top synthesizes to 107,239 cells (93,699 after the first feeder rework) against the locked
       ceiling of 32,000 and the size check's 48,000.
     - serious
     - Area reduction of the feeder (the feeder register stage, the write selects) and of the
       decomposer's pipelines, keeping every function; listed as pending until it fits.
     - top synthesis count in the run record
   * - V1
     - Two rows of the measured tile need 2 x 167.9 + 10 = 345.8 um of height in an outline 295 um
       tall, and tiles, macros, keep-out, top logic and channels come to 141,489 um^2 against
       138,650.
     - serious
     - The outline is derived from the measured tile, 564 x 352 um (1.60 : 1), in the plan's
       Floorplan section.
     - floorplan check at the top's place stage (rows, SRAM field and keep-out): run
       ``top-place-1`` at 564 x 352 um, and runs ``top-place-2`` and ``top-place-3`` and the database
       of run ``top-grt-5`` at 590 x 364 um, the outline that D4 needed; sign-off placement and the
       die-area goal pass on run ``top-route-6``
   * - V2
     - Only M6 crosses a macro, so at 295 um about 5,626 SRAM signals crossing the column next to the
       spine would take 92% of about 6,100 horizontal tracks, and 97% with columns four macros high.
     - serious
     - Two bands a column, with a 95.3 um corridor across the field at mid height in which M2 and M4
       run as well. About 9,900 horizontal tracks then cross the field, 57% for those signals.
     - top global route with no overflow in runs ``top-grt-3``, ``top-grt-5`` and ``top-grt-6``
       (R8). The map of run ``top-grt-6`` (``runs/trona_bru_congestion.png``) shows the macros alone,
       because the router writes no overflow report once nothing overflows
   * - V3
     - With a balanced tree of about 580 ps to the top's flops, ``key_ready`` leaves its register
       too late for a pin budget of 938 - 470 - 30 = 438 ps after the edge.
     - serious
     - Not a fault. The port budgets count from the mean clock arrival at the registers
       (``at_mean_arrival`` in the constraints, as sign-off defines them), so the insertion delay
       cancels. What remains is the skew of the port registers to that mean, which sign-off's clock
       check bounds.
     - open: ``signoff`` clocks on the routed top of run ``top-route-8`` (run ``top-signoff-10``):
       port skew 68.7 ps at SS, 59.7 ps at TT and 55.2 ps at FF against 46.9 ps, traced to the
       balance's reference (D16); the key inputs meet hold there. Run ``top-route-7`` had 51.5 ps at
       SS and hold misses of up to 38.3 ps at FF at the staging registers, which the gate copies
       removed (``runs/2026-12-28-key-port-tree.rst``)
   * - V4
     - A table load at full rate brings two table words a cycle, but each twiddle macro writes one a
       cycle, and nothing seems to hold the other 128 words.
     - moderate
     - Already handled in the RTL. A table beat stays at the head of the staging queue for two
       cycles, one for each word, and ``key_ready`` counts staging room, so a full-rate source is held
       to one beat every two cycles. The plan (Key ring) and the interface (Key stream) now say so.
     - every top-level bench run, which loads the table through the key stream with a source that
       follows ``key_ready``; key buffer unit bench (staging peak 5 of 8 during table loads)
   * - V5
     - The interface drops a table load that starts while ``BUSY`` is set but takes one whenever the
       unit is not in a key pass. A marker in the cycle after the last beat of a 630-step pass meets
       ``JOINED`` low and ``BUSY`` high, so the two rules disagree.
     - moderate
     - One rule in the interface, as the RTL has it: a load is taken only if ``BUSY`` is low while
       its marker is on the port, and a dropped load leaves the tables and ``TABLE_VALID`` unchanged.
       Inside a pass or load being taken, every beat counts as part of it.
     - key buffer unit bench ``+test=refuse`` (4 loads dropped, 2 taken), part of
       ``make unit-key-buffer`` and passing
   * - V6
     - Full scan puts ``reg_clk`` flops on a chain with ``clk`` flops, and a direct link between
       trees of 100 to 150 ps and 300 to 580 ps fails hold in shift by 150 to 450 ps.
     - moderate
     - Already handled. The scan script puts the register-clock flops first in chain 0 and hands over
       to the core flops through a lockup latch (DLLx1) on ``reg_clk``. The plan (Scan) now says so
       and that both shift clocks must rise together. The constraints leave the crossing exceptions out
       in shift, so static timing checks the hand-over there with both clocks in phase.
     - scan shift simulation on the netlists of run ``top-route-6`` (eight chains, the longest
       7,552 flops); ``signoff`` slack in shift on run ``top-route-6``, where the hand-over from
       ``u_register_port/read_data[19]`` into the lockup latch holds by 50.6 ps at SS and 18.3 ps at
       FF. Sign-off's crossings check searches func only. The other hold misses in shift are those
       of func, on the same endpoints (-158.6 ps on 1,616 at FF)
   * - V7
     - With the platform tracks (M4 at 12 + 48k nm, M6 at 16 + 64k nm) a mirrored north tile cannot
       put both its M4 and its M6 link pins on track.
     - moderate
     - Already fixed (R9). The project's track script gives M4 and M6 the 12 nm offset at both
       levels.
     - floorplan check of the tile (passed); link-pin script on the placed tops (runs
       ``top-place-1`` to ``top-place-3``) and on the routed top of run ``top-route-6``: 7,410 tile
       pairs and 3,286 row entry pins at 0 nm offset
   * - V8
     - (a) A window reads four partial sums and two digit words a tile in four even cycles, against
       the plan's one word a cycle. (b) A copy fills 256 rows of bank B, not rows 0 to 127, and so
       overlaps the inverse region.
     - minor
     - Plan text fixed (Bank mapping, Rounds and windows, Parity). A tile reads at most one word of
       each of its two banks in a cycle, and the digit words are read in the same even cycles as the
       partial sums. The copies take rows 0 to 255, which is safe because the inverse passes end
       before the add-back pass and no bank B is written before the first window.
     - cycle model port check in every cycle of every step
   * - V9
     - a = 2^28 and b = -2^28 give a - b = 2^29, which does not fit 30 bits, so a 30 x 30 multiplier
       would change the product's sign.
     - minor
     - Not a fault of the RTL. The tile multiplier takes a 31-bit data operand and the reference
       model forms the difference exactly. The plan's 30 x 30 is corrected to 31 x 30.
     - top-level bench against the reference model, though no vector reaches the 31st bit (peak
       difference about 2^28.3); tile unit bench (``make unit-tile``, passing) with 120 directed
       inverse butterflies whose differences need 31 bits, a = 2^28 and b = -2^28 among them. Seen to
       fail with the difference cut to 30 bits (90 of the 120 results differ, the other 30 are hidden
       by the 30-bit wrap of the result)
   * - V10
     - t = 1,024 splits into the digits (0, 0, 1), that is 2,048, where round half to even gives 0,
       so "all rounding is round half to even" is false for the digit split.
     - minor
     - Plan text fixed (Arithmetic). The split rounds half up, as the reference model and the RTL do,
       and round half to even holds for every other rounding.
     - bench vectors from the reference model, which hold 36 ties in all (none in ``workload``)
   * - D3
     - The first routed tile (60.4% after the tree) had not finished its detailed route after more
       than three hours, with its last violations between the side-by-side root nets of 24 gated
       clocks.
     - serious
     - Tile core sized for 56% after the tree, global-route guides moved up to M5 and M6, no double
       spacing in the tile's tree.
     - run ``tile-route-2``: clean detailed route in 34 minutes, 55.8% utilization
   * - D4
     - The first top global route overflowed at the top of a 13.9 um spine, where the north row's
       lanes meet the SRAM field, and over the south row's east tile, whose east pins lay 2 um from
       the die edge.
     - serious
     - Outline of 590 x 364 um, a 10 um strip east of the south row, and the north row moved west
       only as far as the keep-out needs, which widens the spine at its entry to 39.1 um.
     - run ``top-grt-2``: both places clear, with overflow left over the SRAM field; runs
       ``top-grt-3``, ``top-grt-5`` and ``top-grt-6`` route without overflow (R8)
   * - D5
     - SRAMs hung on shared register leaves saw clock slews of about 1.1 ns, which put their clocks
       about 500 ps late: hold -411 ps at their inputs and setup -212 ps behind their reads.
     - serious
     - A clock buffer beside each SRAM's clock pin, fed from a register leaf chosen by arrival.
     - run ``top-cts-2``: SRAM clocks between 872 and 1,059 ps and hold closed. Open: ``signoff``
       slack on the routed top of run ``top-route-6`` finds no SRAM input under hold at SS (worst
       +61.2 ps), 34 at FF (worst -17.5 ps), and 1,027 SRAM write-data pins among the 1,414 setup
       misses at SS (worst -350.2 ps into ``u_bank_9``, behind a hold cell)
   * - D6
     - The synchronized core reset, one register, opens every clock gate across the top, and with
       the gate's clock a branch ahead of its registers the enables miss setup by up to 353 ps.
     - serious
     - Fixed in the RTL. Each unit (and each of the feeder's paths, trackers and slices) takes the
       synchronized reset through a register of its own, and its outputs stay gated until that copy
       falls, so that no port accepts a transfer while a unit is still in reset. The units now leave
       reset one cycle after the synchronizer, with the first tile.
     - bench runs ``resets`` and ``core_reset_rejoin`` with the one-cycle-longer reset, passing in
       sign-off of run ``top-route-6``. Open: ``signoff`` slack at SS on that routed top has 14 of the
       54 clock-gate enables short by up to 107.2 ps, each worst path from a row tracker or a control
       register (``u_feeder/u_tracker_north/line[266]`` to ``u_feeder/tiles[4].u_path/u_lane_gate``)
       and none from a reset copy. Every endpoint whose worst path starts at a reset copy passes
       (+15.0 ps or better), but the reset paths into the 14 failing enables are not reported apart
   * - D7
     - ``key_valid`` gated the key buffer's eight staging entries. The port's budget of 470 ps from
       the mean clock arrival, with the gates clocked about 200 ps before their registers, left about
       150 ps for the port's fanout to the gates: -700 ps in the flow's estimate after the tree.
     - serious
     - Fixed in the RTL. The entry at the port is written in every cycle in which it is free, so
       that only registers feed the staging gates; a word that is not kept is written over later.
     - staging proof (a beat on the port always finds its entry free, seen to fail when the entry
       closes at four held beats); key buffer unit bench; bench runs ``key_stalls`` and ``workload``
   * - D8
     - The top's crossing exceptions listed the flops of each clock, and the flow's scan hook replaces
       every flop after reading the constraints. The exceptions lost the old flops: the core's bound
       to the register clock became a 938 ps bound from every core start to everything, and the hold
       false path from the core one to everything, so repair after the tree chased -722 ps on a path
       that sign-off does not bound and left real hold misses untimed.
     - serious (flow)
     - Fixed in the constraints: the crossings name the two clocks. The top's step before the global
       route repairs setup and hold again in a session that reads the written database.
     - sign-off's early run (sdc, exceptions, constrained); run ``top-cts-4``, a fresh session with
       the fixed constraints: setup -304.2 ps and hold -92.7 ps where the tree's session had seen
       -722 ps and +10 ps
   * - D9
     - The tile passes ``test_mode`` on to its neighbour by a bare wire (``scan_en`` got a buffer in
       the tile's flow). The tile's layout joins ``test_mode_in`` to ``test_mode_out``, so the top's
       test-mode nets along a row are one net in the layout and separate nets in the netlist.
     - moderate
     - Fixed in the tile: its second ECO round buffers the feedthrough by its output pin, and the
       tile signs off again (run ``tile-feed``).
     - ``signoff`` lvs on the routed top, one short through the north row (run ``top-route-5``), and
       no short once merged with the new tile (run ``top-merge-1``); the tile's whole sign-off (run
       ``tile-feed``)
   * - D10
     - The tile's timing views counted the driving cell of the tile's constraints (BUFx2 on the
       clock port) into the clock insertion and every arc, since ``set_drive 0`` does not remove a
       driving cell. The views of run ``tile-eco-B`` put the tile's registers at 364.3 ps after the
       clock pin at SS, and flat timing puts them at 277.6 ps. The top's tree was balanced to the
       views, so on the routed top the tiles' registers arrive at 620 to 627 ps at SS and the top's
       at 732 ps on average. Tile-to-top paths miss hold by up to 67.2 ps at FF in flat timing,
       top-to-tile paths miss setup by 23.3 ps at SS, and sign-off of the top, reading the views,
       saw neither.
     - serious
     - Fixed in the views: they are written from constraints without their driving cells, and the
       tile's clock-to-output arcs fall by about 82 ps at SS. The next layout of the top balances
       against the corrected views (one delay stage at the register tree's tap in place of three,
       run ``top-cts-6``). An ECO round that moved the routed top's tree one stage earlier was
       stopped before its route (run ``top-eco-1``).
     - flat timing and the clock check across tiles; the views' mean register arrival against flat
       timing (run ``top-route-5``); sign-off with the corrected views finds 1,620 hold endpoints at FF in
       place of 1,075 (run ``top-merge-1``)
   * - D11
     - The asynchronous reset pins carry the lock's 470 ps budget for other ports (``*``) from the
       mean clock arrival and a 938 ps ``set_max_delay -ignore_clock_latency`` bound. Sign-off counts
       the budget from the tree's arrival, and the bound then keeps that arrival, so ``rst_n`` misses
       by 636.5 ps behind the core tree's 775 ps; no tree at the 595 ps target leaves room for the
       bound.
     - moderate
     - Fixed in the constraints. In func each reset pin takes an input delay of 0 against its clock
       with no reference pin, so the bound counts from the pin. Every path from the pins ends on the
       bound, and sign-off holds them to no port budget. ``scan_in[0]`` (-502.9 ps) enters chain 0
       at a register-port flop, whose scan input the kit's flop times with scan enable low, so its
       470 ps budget in func counts from ``reg_clk``. A false path there failed sign-off's crossing
       check, because it left the path from ``clk`` without a bound (run ``top-sdc-1``).
     - ``signoff`` slack on the routed top of run ``top-route-5`` (``rst_n`` -636.5 ps). Run
       ``top-sdc-1``, with ``scan_in[0]`` as a false path in func, failed sign-off's crossings check.
       Run ``top-sdc-2`` on the same layout gives at SS ``rst_n`` +609.1 ps, ``reg_rst_n`` +770.7 ps
       and ``scan_in[0]`` +4,279.7 ps, with every other endpoint unchanged and the port budgets
       passing. The routed top of run ``top-route-6`` confirms it: ``rst_n`` +726.0 ps,
       ``reg_rst_n`` +782.2 ps and ``scan_in[0]`` +4,253.0 ps at SS, with sdc, constrained,
       exceptions and crossings passing
   * - D12
     - In shift every flop takes its scan input, but the kit's scan flop has no condition on its
       data-input hold arc, so sign-off times the register port's data into the core's D inputs with
       both clocks in phase at 10 ns. The register clock's tree is about 600 ps shorter than the
       core's, so those paths missed hold by up to 576.9 ps (222 endpoints at SS).
     - moderate (constraints)
     - Fixed in the constraints: in shift, hold from the register clock to the D inputs of the core's
       flops is a false path. The scan path between the clocks keeps its hold check through the
       lockup latch. A delay chain on the register clock was tried in the ECO round and dropped,
       because it moved the register reset behind the same bound as ``rst_n`` (D11).
     - ``signoff`` slack in shift: -576.9 ps on 222 endpoints at SS (run ``top-route-5``), and
       -62.6 ps on the key port's staging, as in func, with the exception (run ``top-merge-1``)
   * - D13
     - The tree builder clusters a clock net's registers only above 200 of them. Each key staging
       entry's gate drives 124 registers interleaved with the other seven entries over about
       100 x 70 um, so its H-tree hung them on leaves of 3 to 21 registers. On the routed top of run
       ``top-route-7`` one leaf reached 153 ps of slew, sign-off's clock slew at TT was 150.1 ps
       against 60 ps on 232 staging pins, and the eight registers that share one key input landed up
       to 70 ps apart, so hold repair found no delay on the shared net that served all eight.
     - serious
     - Before the tree, every gate with at most 200 registers spread over more than 50 um is copied
       for each group of about 16 registers within 60 um. After the tree, the gates and registers of
       the ``clk`` port paths move to tree nets that bring them within 8 ps of their mean
       (``runs/2026-12-28-key-port-tree.rst``).
     - run ``top-signoff-10`` on the routed top of run ``top-route-8`` with this tree: no hold miss
       at the key staging, clock slew at TT 84.1 ps on 2 of 12,129 pins (150.1 ps on 235 before);
       open: port skew 68.7 ps at SS, traced to the balance's mean (D16)
   * - D14
     - The tile's fast view gives ``ret_out[276]`` 260.1 ps from the clock pin, where flat timing
       finds about 239.8 ps, so the top's own timing passed hold paths out of ``u_tile_north_0`` that
       flat timing missed by 7.5 ps at FF (run ``top-route-7``).
     - moderate
     - The view holds one table for each arc, and its values are the tile's late arrivals at the fast
       corner without the derate. At the tile's 10 fF load the tile's own timing of ``tile-feed``
       without derates gives ``ret_out[276]`` 263.9 ps early and 271.4 ps late, and the view's
       tables give 270.9 ps there. The top's early derate of 0.95 then leaves it 7.4 ps after flat
       timing's 250.0 ps. The top's repairs time the tiles' cell arcs at an early derate of 0.92 in
       place of 0.95, in the flow only, and flat timing checks these paths.
     - open: flat timing at FF on a routed top repaired that way
   * - D15
     - The global route takes clock nets like signal nets. In run ``top-grt-13`` the upper nets of the
       feeder's slot trees, which cross the SRAM field, climbed the columns beside the spine in
       one-gcell steps, and 64 clock nets lost more than 15 ps from driver to sink at SS (103.3 ps on
       one). The slot registers then clocked late, and flat timing of run ``top-route-8`` missed
       setup by 151.1 ps into ``u_tile_south_0``.
     - serious
     - Before the global route, every clock net that drives no register gets double width and
       spacing on M4 to M7 (``top_route_prep.tcl``).
     - open: global route only (run ``top-grt-14a``: 26 nets over 15 ps, worst 33.3 ps); a route
       stage with the rule (run ``top-grt-15``) ends at -0.1 ps setup and +6.0 ps hold on the global
       route's parasitics, but its detailed route met twice the violations of run ``top-route-8`` in
       its first pass and was stopped unfinished (run ``top-route-9``); the detailed route of run
       ``top-grt-16`` clears them (59,978 after the first pass, 10,443 after the second, against
       32,952 and 4,294 without the rule) but was stopped in its third pass (run ``top-route-10``)
   * - D16
     - Sign-off holds each register on a ``clk`` port path within 46.9 ps of the mean arrival at every
       register of the clock. The tree stage balanced the port registers to their own mean instead. In
       run ``top-route-8`` they lay within 36 ps of that mean, but 42 to 97 ps after the clock's mean
       by the late arrival, and sign-off's port skew at SS was 68.7 ps on 128 of 1,227 registers.
     - moderate
     - The tree stage moves the port gates and registers toward the clock's mean over all of its
       registers, the SRAMs, tiles and clock gates aside (``port_clock_balance.tcl``).
     - open: tree stage only (run ``top-cts-14``, placement parasitics): 252 port registers over at
       the start, 3 after three passes (670.0 to 763.6 ps against a mean of 719.4 ps); the tree's
       repair left setup at -52.4 ps on one endpoint (``u_key_buffer/ready``); its route stage (run ``top-grt-16``) ends at -24.0 ps
       on the same endpoint and +3.6 ps hold on the global route's parasitics. Those three registers
       were moved 50 ps early by the third pass, so the passes now go on until none is over (run
       ``top-cts-15``: 0 over after four passes, setup -7.1 ps), but its route stage met -173.8 ps hold
       at the SRAMs' write data after the whole route (run ``top-grt-17``, stopped), where nine SRAMs
       shared one leaf of the tree (D17); no detailed route of a balanced tree has ended yet
   * - D17
     - Each SRAM's clock buffer took the leaf within 100 um whose arrival was nearest the registers'
       mean, with no bound on how many took one leaf. Nine SRAMs hung on ``delaynet_127_clk``, up to
       97 um from its driver, and after the whole route of run ``top-grt-17`` its wire took 234.9 ps
       to ``u_bank_6``'s buffer, so hold at the SRAMs' write data and addresses was -173.8 ps at FF.
     - serious
     - A leaf feeds at most two SRAM buffers, and an SRAM takes the nearest leaf within 100 um whose
       arrival lies within 20 ps of the mean, or else the one nearest the mean (``cts_repair.tcl``,
       ``runs/2026-12-29-sram-clocks.rst``).
     - open: route stage of run ``top-grt-19`` (tree of run ``top-cts-16``; its first start, run
       ``top-grt-18``, stopped on overflow of its first global route)
   * - D18
     - The tree builder leaves some registers on nets that also drive branch buffers. In run
       ``top-route-8`` ``u_feeder/tiles[6].u_path/word_source_data[0]`` hung 73 um from
       ``clkbuf_4_8_0_clk_regs``, and sign-off read 84.1 ps of clock slew at TT against 60 ps.
     - moderate
     - A register more than 30 um from its branch buffer moves to a leaf of the same arrival that is
       at most half as far, or else gets a clock buffer halfway along the wire
       (``cts_far_loads.tcl``).
     - open: sign-off of a routed top with this tree
   * - A1
     - The interface gives 3 ``reg_clk`` cycles from ``csr_req`` to ``csr_ack`` and 7 for back-to-back
       accesses without saying from which edge they count. After ``csr_ack`` falls the port takes no
       request until the synchronized acknowledge has fallen, so a request raised in the next cycle is
       acknowledged 5 cycles after it is first seen. A host that registers ``csr_ack`` gets 8 cycles
       back to back at 1.066 GHz, and at the 3:1 limit a single access can take 4.
     - moderate
     - Interface text fixed (Register handshake), the RTL unchanged. The figures count from the edge
       that takes the request, the next request is taken at the third edge after ``csr_ack`` falls,
       and the back-to-back period is given for a host that acts in the same cycle (7) and for one
       that registers ``csr_ack`` (8), with the ranges at the 3:1 limit.
     - register-port unit bench, handshake run in ``make unit-register-port`` (24 phases at each
       ratio), passing with the figures of the interface's Register handshake section: 3, 3, 7 and 8
       cycles at 1.066 GHz, 3 to 4, 3 to 4, 7 to 9 and 8 to 10 at 3:1, where the longer figures come
       from coincident edges; seen to fail with an expected back-to-back figure of 6
   * - A2
     - The specification's insertion delay of 595 ps holds for every register of the unit, but the
       clock-tree check judges it on the tiles' registers alone and only prints the top's. On the
       routed top of run ``top-route-6`` the top's own registers arrive at 570.4 to 831.4 ps at SS,
       so a tree that brought the tiles within 595 ps would pass the check with the top's latest
       register 236 ps over.
     - moderate (check)
     - The check judges the insertion on every register that ``clk`` reaches, the top's as well as
       the tiles', and keeps its skew limit across the tiles.
     - clock-tree check (``flow/checks/clock_tree_check.tcl``) on the routed top of run
       ``top-route-7``: it fails at SS on the unit's latest clock pin (``u_bank_12`` at 751.2 ps)
       while the tiles' latest register is at 648.5 ps, and passes at FF (521.8 ps)
   * - A3
     - A read of ``ID`` is taken at E0 and served by the core within that ``reg_clk`` cycle, and the
       host withdraws it at E1. At E2 the port takes a ``TABLE_DATA_LO`` read, legal since
       ``csr_ack`` is low, while the withdrawn read's acknowledge sits in the first synchronizer
       stage. ``csr_ack`` rises at E3 with the ``ID`` value, before the table word is fetched. The
       acknowledge that the core repeats after a core reset does the same to the next access.
     - serious
     - The port takes no request for two ``reg_clk`` edges after a request ends, acknowledged or
       withdrawn, so an acknowledge still in the core or in either synchronizer stage has cleared.
       The handshake figures do not change. RTL changed after the freeze for this failing case.
     - bench ``register_withdraw`` (withdrawn reads before table reads during a bootstrapping, and a
       core reset of 16 to 28 cycles over an acknowledge with ``csr_req`` held 0 to 3 edges), and a
       check in every bench run that ``csr_ack`` never rises before the third edge after the first
       edge that sees the request; both fail on the earlier RTL
   * - A4
     - A write of 0x0000_0405 to ``STEPS`` reads back 630, not 5, because the register ignored the
       whole write when any of bits 31:10 was set, where the interface ignores those bits alone.
     - minor
     - Only bits 9:0 decide whether a ``STEPS`` write is taken. No other register decodes bits that
       the interface ignores. RTL changed after the freeze for this failing case.
     - bench ``register_withdraw`` (writes 0x0000_0405 and 0x8000_0011, reads 5 and 17), failing on
       the earlier RTL
   * - A5
     - In shift, ``scan_in[0]`` took its input delay from the core clock's mean arrival, although it
       enters chain 0 at a register-port flop on ``reg_clk``. By the sign-off figures the two means lie
       340 to 490 ps apart, so that flop's hold check and the parent's shift budget counted from the
       wrong clock.
     - moderate
     - ``scan_in[0]`` is timed from ``reg_clk`` in every mode, and the integration notes' port-budget
       table states that reference.
     - open: sign-off's timing in shift on a layout built with the changed constraints, which has not
       been routed yet
   * - A6
     - The route stage passed ``-allow_congestion`` to every global route, the whole route and the
       incremental routes after it included, so a route over capacity could reach the detailed
       route while the flow's comments said that the whole route's overflow was judged.
     - moderate (flow)
     - The first route and the repairs' incremental routes before the whole route let congestion
       through. The whole route and every route after it stop the stage on overflow.
     - run ``top-grt-22``: the whole route and the incremental routes of the four passes after it
       ran without ``-allow_congestion`` and ended with no overflow
