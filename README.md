# Trona-BRU

Trona-BRU is the blind-rotation unit of a TFHE bootstrapping accelerator. One unit runs the 630 CMux
steps of gate bootstrapping (N = 1,024, k = 1, 32-bit torus, three base-2^7 digits) on one
ciphertext while the bootstrapping key streams in, using a 512-point negacyclic fixed-point
transform. It is implemented on ASAP7 for 1.066 GHz at the slow corner as eight copies of one
logic-only butterfly tile (`bru_tile`) under a top level (`trona_bru`) that holds all 33 SRAMs.

![Routed tile](runs/bru_tile_routed.png) ![Routed top](runs/trona_bru_routed.png)

The pictures are the routed tile (run `tile-eco-B`, metal layers M1 to M6; the feedthrough buffer of
run `tile-feed` is one cell more) and the routed top (run `top-route-8`, M1 to M7): the SRAM columns
and the top logic between them at the west, and the two tile rows at the east, the north row shifted
west to clear the keep-out at the north-east corner.

**Status: the tile is signed off; the top is routed to GDS but not signed off.** The tile (`bru_tile`)
is routed to GDS with two ECO rounds, the second of which buffers its test-mode feedthrough, and
passes its whole `signoff` run (SIGNOFF PASS, run `tile-feed`, commit 1bc5d8c): setup +14.7 ps and
hold +6.9 ps at every corner and mode, 20.27 mW, static drop 0.34%, DRC and LVS clean. A second whole
run on the current RTL (run `tile-feed-2`, commit 59f8140) passes again with 27 groups and the same
figures, so the top's levels check can read it.

The routed top (`trona_bru`, run `top-route-8`, flow of commit 89eba49) has the placement of run
`top-place-7` (M5 straps every 5.4 um), the port registers' tree of run `top-cts-13` and the route
stage of run `top-grt-13`, and its detailed route ended with no violation. Its whole `signoff` run
(run `top-signoff-10`, commit 9d8a1f2) gives SIGNOFF OPEN: 26 groups pass, DRC, LVS, IR, power,
routing, electrical, equivalence, the gate-level runs, size and levels among them, and two stay open
on the pending list:

* slack: setup at SS in func -43.5 ps on 69 endpoints into the SRAMs' write data, where the SRAM's
  clock lands 97 ps before the launching register's; shift, TT and FF meet setup. Hold at FF
  -21.7 ps on 38 endpoints in both modes, into the feeder's slot scan inputs;
* clocks: port skew 68.7 ps at SS against 46.9 ps, and clock slew at TT 84.1 ps against 60 ps on 2 of
  12,129 pins.

The static drop is 1.77% on VDD and 2.34% on VSS (limit 2.5% at the top), so 2.09% and 2.68% with the
tile's 0.32% and 0.34%. The power at the workload is 490.6 mW, of which 435.8 mW are the macros:
the eight tiles at the 20.27 mW of their own run and the SRAMs, whose figures come from their
typical-only models, so the total is an estimate.

Two causes are traced (`runs/2026-12-28-top-route-8.rst`, `runs/2026-12-28-top-route-9.rst`). The
global route took the upper nets of the feeder's slot trees through one-gcell staircases beside the
spine (design review D15), so the slot registers clock late: they miss hold from the decomposer and,
in flat timing, setup into the first tiles. And the tree stage balanced the port registers to their
own mean, while sign-off holds them to the mean of every register of the clock, 42 to 97 ps earlier
(design review D16). The route stage now gives clock nets that drive no register double width and
spacing on M4 to M7, and the tree stage balances toward the clock's mean. Neither fix has reached a
routed top: the route stage with the rule (run `top-grt-15`) reached setup -0.1 ps and hold +6.0 ps
on the global route's parasitics with no overflow, but its detailed route met twice the violations
of run `top-route-8` in its first pass and was stopped unfinished (run `top-route-9`); the tree stage
with the new balance (run `top-cts-14`) leaves 3 of 1,221 port registers over on placement
parasitics.
The route stage of that tree with the clock rule (run `top-grt-16`) ends at setup -24.0 ps and hold
+3.6 ps on the global route's parasitics with no overflow; its worst endpoint is the register behind
`key_ready`, whose clock the balance's third pass had moved 50 ps early. Its detailed route (run
`top-route-10`) clears the rule's extra violations (10,443 after the second pass against 4,294
without the rule) but runs about 6 h, and was stopped in its third pass. The balance now goes on
until no port register is over (run `top-cts-15`: 0 of 1,221 over, setup -7.1 ps at the tree
stage), but its route stage met -173.8 ps hold on the SRAMs' write data after the whole route and
was stopped (run `top-grt-17`). The cause was the SRAMs' clocks: nine SRAMs hung on one leaf of the
tree up to 97 um from its driver, whose wire took 235 ps after that route (design review D17,
`runs/2026-12-29-sram-clocks.rst`). A leaf now feeds at most two SRAMs, each taking a near leaf
within 20 ps of the registers' mean, and a register left far from a branch buffer (the clock slew
at TT) moves to a leaf or gets a buffer of its own (D18). The tree with both fixes (run `top-cts-16`)
ends at -7.1 ps setup and +4.3 ps hold on placement parasitics with no port register over.
The first global route of that tree ended with 50 overflow in four gcells beside the spine (runs
`top-grt-18` and `top-grt-19`), and its route stage was not finished (run `top-grt-20`).

Two RTL faults found after the freeze were then mended: the register port could take a request
while the acknowledge of a withdrawn or repeated access was still on its way, and a `STEPS` write
with any of bits 31:10 set was ignored whole (design review A3 and A4, bench run
`register_withdraw`). `scan_in[0]` is now timed from `reg_clk` in shift as well (A5), and the route
stage fails again when its whole route, or any route after it, ends with overflow (A6). The top was
laid out again with these changes from a clean build folder
(`runs/2026-12-29-register-port-route-gate.rst`, `runs/2026-12-30-route-stage-hold.rst`). The tree
of run `top-cts-17` ends at -6.8 ps setup and -0.8 ps hold on placement parasitics with no port
register over. Its route stage (runs `top-grt-21` and `top-grt-22`) ends with no overflow in the
whole route and in every route after it, and with setup +0.5 ps and hold -6.0 ps on one SRAM
write-data pin on the global route's parasitics. Its hold passes now stop after 500 iterations, and
each endpoint that the resizer leaves gets a delay cell of its own. A detailed route split into two
parts, to span two working sessions, was tried and withdrawn (run `top-route-11`): its first pass
ended with 58,178 violations, and the second part stopped on a pin without access point (DRT-1231).
The stage's detailed route in one step (run `top-route-12`, `runs/2026-12-30-top-route-12.rst`)
was stopped in its third pass at the end of a working session, since at more than 6 h it does not
fit one together with GDS and sign-off. Clock nets take part in 31% of its first pass's
violations, most on M4 and M5, where the upper clock nets carry double width and spacing. The
detailed route was then run in parts with a database between them (run `top-route-13`,
`runs/2026-12-31-top-route-13.rst`): the parts after the first reuse the stored access points and
remove the wires of the nets with a pin on a boundary of the router's first-pass worker grid, which
had stopped the second part with DRT-1231, but each later part routes those 20,229 nets again and
was not faster. The detailed route (`flow/scripts/top_detail_route.tcl`) now runs in one part by
default and moves the upper clock nets to a lighter rule for it, double spacing on M4 to M7 and
double width on M6 and M7 only (commit ddd3890), since the double width on M4 and M5 made most of
the clock nets' violations (RECTONLY and spacing). By the global route's estimate the narrower wires
cost 12 ps of setup (-11.7 ps) and 2 ps of hold (-8.2 ps), misses for the ECO round. With it (run
`top-route-14`, `runs/2026-12-31-top-route-14.rst`) the first pass left 40,240 violations (58,178
with the full rule) in 1 h 46 min and the second 4,605 in 2 h 27 min, about as many as run
`top-route-8` without a rule (4,294). The third pass was at 2,788 when the run was stopped at the
end of a working session, 5 h 34 min after its start. The whole part now runs the router one pass
at a time (commit 0823a00): the router's first pass, then its own table from the fourth pass on,
without the second and third passes that rip up every net. On the tile's global route this was clean
after 7 passes in 2 h 23 min of processor time, against 2 h 40 min for the router's own sequence
(run `tile-route-steps-1`, `runs/2026-12-31-route-passes.rst`). The top was built again from an
empty build folder up to its route stage (runs `tile-feed-4` to `top-grt-23`, same placement figures
as before), but the route stage's hold pass ran past its bound of 500 iterations without ending,
retrying one endpoint at -7.5 ps, and was stopped at the end of a working session (run `top-grt-23`). So
`make` from an empty build folder does not at present get through the route stage, and the new
sequence has not run on the top. No routed layout has these changes yet, so every figure of the routed
top here is still that of run `top-route-8`, whose RTL predates them.

A whole `make signoff` of the top from a clean checkout (placement, tree, a route stage of about
3 h and a detailed route of 4.5 h to more than 6 h, then about 95 min of sign-off) takes more than
eight hours on this machine, and has not been run.

Flat timing across both levels (the project's own check) on `top-route-8` misses setup at SS in func
by 151.1 ps into `u_tile_south_0` from the late slot registers, passes SS in shift, and misses hold
at FF by 4.2 ps on 15 endpoints out of the first tiles into the feeder's return registers, in both
modes. The tile's fast view puts such arcs about 7 ps late (design review D14), so the route stage's
repair derates the tiles' arcs early by 0.92, in the flow only. The clock-tree check passes skew
(57.5 ps at SS, 41.4 ps at FF) and insertion at FF (547.6 ps), and misses insertion at SS (801.3 ps,
the latest register a late slot register; the tiles' latest 655.3 ps). The scan shift simulation
passes on all eight chains (longest 7,552 flops).

An ECO round on the routed top (`make top-eco`) routes only with the detailed router, since an
incremental global route from a written database took hours. On `top-route-7` (run `top-eco-4`) its
repairs on sign-off's extraction left 15 pins over the slew limit (346 before) and hold at +3.1 ps
by estimate, but setup at -126.0 ps (-79.8 before, not traced), and the router's first pass had not
reached 10% of the die after 10 minutes at 37 GB, so the round was stopped
(`runs/2026-12-28-top-views-eco.rst`). A top ECO round does not yet meet the aim of about an hour.
The reset inputs' bound (design review D11) is fixed in the constraints and passes.

The clock insertion misses 595 ps, which holds for every register. Three kinds of change were tried
at the tree stage (stronger trunk stages, repeater spacing, a clock entry on the east edge), and none
brings every register within the target by the estimate (`runs/2026-12-27-clock-insertion.rst`). The
noise study gives the specified number formats a NAND error probability of about 0.21 after 630
steps by its 1/16 decision rule (run `noise-1`, design review S1), which no implementation choice
inside the requirements removes.

**RTL freeze: commit 4ff8c3a.** The last RTL changes before the freeze gave each unit its own register
of the core reset and kept the key port off the staging clock gates (design review D6 and D7). After the
freeze an RTL change needs a reason from a report, a review or a failing test, named in its commit. Three
have been made since: the decomposer's port register (commit a40ee22), for the placed-timing report of
run `top-place-4`, and two for failing bench cases of `register_withdraw` (design review A3 and A4):
the register port takes no request for two edges after a request ends, and a `STEPS` write ignores
bits 31:10 alone.

The figures below come from commits 4ff8c3a (coverage and top synthesis of the frozen RTL), 4570a58
(bench and mutants of the frozen RTL), 1bc5d8c (the tile's layout and sign-off), a40ee22 (the changed
RTL's bench, coverage, mutants and placement), and, for the routed top of run `top-route-8`, 89eba49
(its flow) and 9d8a1f2 (its whole sign-off, run `top-signoff-10`, and its own checks), b8ece38 (the
repaired RTL's bench, coverage and mutants, run `ci-27`), 5bc555c (the route stage of run
`top-grt-22`), 085902f (the detailed route in two parts, run `top-route-11`), a5981f3 (the stopped
detailed route of run `top-route-12`, the flow's own step), 74b5ca9 (the stopped route in parts of
run `top-route-13`), ddd3890 (the detailed route of run `top-route-14`), 0823a00 (the route passes of run
`tile-route-steps-1`), and from the runs
named in `runs/`. The top's hand-off views are still those of the previous routed top (run
`top-views-7`, layout of run `top-route-7`, scripts of e716e43), on which the views check passes
(216 clock-to-output and 508 setup arcs at SS); no views have been written from `top-route-8`.

## Targets

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Step length | at most 3,800 cycles | 3,692 cycles, every mask | bench `workload` (FIGURE step_cycles), cycle model | met on RTL |
| Function | bit-exact with the reference model | every bench run passes; tile gate-level simulation passes | `signoff` design, bench, gatesim | met on RTL and tile netlist |
| Mutants | 26 of 30 drawn, 14 of 20 in control | top 27 of 30 and 17 of 20 (changed RTL); tile 30 of 30 and 18 of 20 (survivors listed under Verification) | `signoff` mutants | met on RTL |
| Coverage | 90% of lines and branches | top 100% of lines, 98.2% of branches; tile 100% and 100% | `signoff` coverage | met on RTL |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 groups | `signoff run signoff/bru_tile.toml`, run `tile-feed` | met |
| Placed slack at SS | about 5% of the period (-47 ps or better) at both levels | tile +68.5 ps (run `tile-v2-flat`); top -15.8 ps with the changed RTL (run `top-place-5`; -101.1 ps at the frozen RTL) | placement with the fixed constraints, ideal clocks | met |
| Clock, setup at SS | 0.938 ns with OCV | tile +14.7 ps (sign-off); top -43.5 ps on 69 endpoints in func, into the SRAMs' write data (shift, TT and FF met); the reset pins' bound passes (design review D11) | sign-off; runs `tile-feed`, `top-signoff-10` (layout `top-route-8`) | tile met, top open |
| Hold at SS and FF | no violation | tile +6.9 ps in both modes at SS, TT and FF; top +16.4 ps at SS and -21.7 ps at FF on 38 endpoints, both modes, into the feeder's slot scan inputs | sign-off; runs `tile-feed`, `top-signoff-10` | tile met, top open at FF |
| Tile utilization | 56% | 55.4% after routing (51.0% at placement) | cell-mix check | met |
| Tile aspect | about 2.5 : 1 | 2.52 (69.45 x 174.67 um) | floorplan check | met |
| SLVT share | at most 28% of cells | tile 7.3%; top 24.8% (run `top-route-8`) | cell-mix check | met |
| Hold buffers | under 10% of cell area | tile 5.61%; top 7.17% (run `top-route-8`) | cell-mix check | met |
| Re-pairing depth | 8 to 24 entries, nearest 28,000 tile cells | 24 entries (three sets of eight); 16 would need a bubble every round and miss the step goal | plan, section Re-pairing depth | set |
| Tile cells | estimate 28,000, ceiling 56,000 | 36,362 | tile synthesis | over the estimate, under the ceiling |
| Top cells | estimate 70,000 (corrected from 16,000 after synthesis of the full design, plan section Floorplan), ceiling 140,000 | 73,731 at synthesis with the changed RTL; 67,249 routed, buffers and ties aside (at most 210,000) | top synthesis, run `top-place-6`; `signoff` size, run `top-route-6` | met |
| Link pins face each other | zero offset, on track | 7,410 tile pairs and 3,286 row entry pins at 0 nm | link-pin check, run `top-route-8` | met |
| Top outline | about 1.6 : 1, keep-out 30 x 30 um | 590 x 364 um (1.62), keep-out clear | floorplan check, run `top-place-3` | met at placement |
| Channels | at most 10 um | 7.93 um between tiles, 9.91 um between rows | cell-mix check | met |
| Clock skew and insertion | 100 ps across tiles, 595 ps for every register | skew across all tiles 57.5 ps at SS and 41.4 ps at FF; insertion 801.3 ps at SS (latest a feeder slot register, the tiles' latest 655.3 ps) and 547.6 ps at FF; tree-stage attempts in `runs/2026-12-27-clock-insertion.rst` and `runs/2026-12-27-clock-spread.rst` | clock-tree check, run `top-route-8` | skew met, insertion open at SS |
| Flat timing across levels | no violation at SS and FF, both modes | SS func misses setup by 151.1 ps on 8 endpoints into `u_tile_south_0` and by 54.4 ps on 2 into `u_tile_north_0` (hold +30.4 ps); SS shift passes; FF meets setup and misses hold by 4.2 ps on 15 endpoints out of the first tiles into the top, both modes | flat-timing check, run `top-route-8` | open |
| Scan shift | every chain shifts | tile: 8 segments, longest 746 flops; top: 8 chains through both levels, longest 7,552 flops | scan shift simulation, runs `tile-eco-B`, `top-route-8` | met |
| Top global route | no overflow (design review R8) | no overflow in the whole route and in every incremental route after it, which the current flow judges (run `top-grt-22`: 29.63% of all layers after 10 extra iterations); the first route, which the flow lets through, ended with none after its extra iterations (run `top-grt-21`); the first routes of the tree of run `top-cts-16` ended with 50 overflow in four gcells beside the spine (runs `top-grt-18`, `top-grt-19`); congestion map `runs/trona_bru_congestion.png` (run `top-grt-6`) | runs `top-grt-21`, `top-grt-22` | met at global route |
| Static IR drop | 3% a rail (2.5% top, 0.5% tile) | tile 0.32% (VDD) and 0.34% (VSS); top 1.77% (VDD) and 2.34% (VSS), so 2.09% and 2.68% a rail in all | `signoff` ir, runs `tile-feed`, `top-signoff-10` | met |
| Top detailed route | no violation, GDS | 0 violations after seven passes (4 h 26 min, 12 threads, shared), GDS merged with the buffered tile | run `top-route-8` | met |
| Sign-off | SIGNOFF PASS at both levels | tile SIGNOFF PASS (runs `tile-feed`, `tile-feed-2`); top SIGNOFF OPEN: the whole run on the layout of `top-route-8` (run `top-signoff-10`, commit 9d8a1f2) passes 26 groups, DRC, LVS, IR, size and levels among them, and leaves slack and clocks open | `signoff run`, runs `tile-feed`, `top-signoff-10` | open at the top |

## Verification

The top-level testbench (`tb/trona_bru_tb.sv`) is written from the interface note and checks every
output beat against vectors from the reference model. `signoff` runs it on the RTL.

| Run | What it shows |
|---|---|
| `workload` | six steps with the key stream at full rate; prints the step length and is the activity for power |
| `masks` | steps with masks 0, 1, 255, 256, 300, 1024 and 2047 take the same cycles |
| `key_stalls` | key-stream gaps, and beats in the four cycles after `key_ready` falls |
| `core_reset_rejoin` | `rst_n` alone in mid-pass; the unit drops beats until the next marker and rejoins |
| `last_mask_only` | every mask 0 but the last; the closing pass adds the last result |
| `resets` | each reset alone in mid-traffic at its minimum length, across a register transfer, from a random start, and both together |
| `register_port` | register accesses during a bootstrapping, table reads, ignored writes |
| `join_drop` | a pass with `JOIN` at 0 is dropped with `key_ready` high |
| `back_to_back` | two ciphertexts one after the other |
| `register_phase` | the register handshake at several `reg_clk` phases |
| `rounding_ties` | a step whose partial sums are all exact ties of the inverse input rounding, and a table load refused while busy |
| `register_withdraw` | `STEPS` writes with bits 31:10 set; a withdrawn, already-served read followed at once by a table read during a bootstrapping; a core reset of 16 to 28 cycles over an acknowledge with `csr_req` held 0 to 3 edges |

Beside it: unit benches of the tile (one tile's share of a cycle-model step, and inverse butterflies
whose differences need 31 bits), key buffer, decomposer, ciphertext port and register port, which also
measures the handshake's cycle counts at 1.066 GHz and at the 3:1 limit (`make unit-benches`), an SBY
proof that the key buffer's staging queue never overflows and that a beat on the key port always finds
its staging entry free (`make proof`, in the landing check; seen to fail when the entry closes at four
held beats), the four-state reset check (`make xcheck`), and the cycle model, which checks every SRAM
port in every cycle of the schedule.

The mutant check at the top leaves six survivors (27 of 30 and 17 of 20). The register port's
`accept` (`bru_register_port.v:65`) survived until the `resets` run withdrew a write while the core
was in reset and moved the address at once, which the interface allows; the core can still serve a
waiting request for two cycles after `csr_req` falls, and the mutant then wrote the new address. The
six left are a tracker's line reset (`feeder_row_tracker.v:131`), the tile operand gate's enable
(`tile_butterfly.v:172`), a key window's next base (`key_window_free.v:37`), a tracker's
`round_arrives` (`feeder_row_tracker.v:67`), and the tile's `product_mac` and `operand_valid`
(`tile_butterfly.v:343` and `:177`). None has a better test, and by reading of the RTL (not proved)
none changes anything at the ports under the interface's rules:

| Survivor | Why the ports cannot show it |
|---|---|
| line reset | the line is a nine-stage shift of a register that the reset clears, so any reset of the specified 16 cycles or more empties it |
| operand gate enable | clock power only; the operand registers are read only when the issue register loads valid operands |
| next window base | differs only for the window after the reader's, where it reports less room; an unread slot keeps `key_ready` low either way |
| `round_arrives` | the sequencer holds the job fields between decisions and no job reaches the row within eight cycles of a round |
| `product_mac` | butterfly products only overwrite accumulator 0, which every window starts afresh |
| `operand_valid` | the multiplier repeats its last operation, which rewrites the same entries with the same values |

The bench may not reach inside the design (sign-off's bench check refuses hierarchical references),
so no internal assertion stands in for these. The tile's check leaves two in control logic, both
argued the same way: a repair-buffer write valid (`tile_repair_buffer.v:48`), whose result register
changes only with a valid write, and the multiplier's sum gate enable (`tile_multiplier.v:264`),
clock power only; it notes that the tile's own bench alone catches 90% and 80%.

For the targets that `signoff` does not measure, `flow/checks/checks.mk` runs the project's own
scripts: the link-pin alignment across the top, flat timing across both levels at SS and FF in both
modes, clock skew and insertion across all tiles, the cell mix (hold-buffer area, SLVT share, tile
utilization, channel widths), a scan shift simulation through every chain of the final netlists, and
a check of each level's hand-off views (LEF and Liberty pins against the netlist, Liberty
clock-to-output and setup figures against flat timing at SS). Each was seen to fail on a bad input.
On the routed tile the cell mix, the scan shift simulation (eight segments, the longest 746 flops)
and the views check (2,740 clock-to-output arcs within 6.7 ps, 2,986 setup arcs within 0.1 ps) pass.
On the routed top of run `top-route-8` the link pins, the cell mix (hold buffers 7.17%, SLVT 24.8%)
and the scan shift simulation (eight chains through both levels, the longest 7,552 flops, on
sign-off's netlists) pass. Flat timing misses setup at SS in func by 151.1 ps and hold at FF by
4.2 ps, and the clock check passes skew (57.5 ps at SS) but misses insertion, which it judges on
every register of the unit (801.3 ps at SS). The views check passes on the views of the previous
routed top (216 clock-to-output and 508 setup arcs within 0.1 ps, run `top-views-7`); it has not run
on views of `top-route-8`, which have not been written.
The top's Liberty views are written from flat timing with the tiles' netlists;
written from the tiles' views they had missed on 45 arcs. Their clock-to-output tables are set from
flat timing at the constraints' 10 fF, so the check confirms them at that load only. No SDC limits
clock-path slew, so no clock-slew script is needed.

## Documents

- `doc/plan.rst`: the specification (arithmetic, units, memories and bank mapping, step schedule,
  tile slots, clocks, scan, floorplan, power).
- `doc/interface.rst`: ports, stream formats, registers, handshake and resets, complete enough to
  verify from.
- `doc/design_review.rst`: the review table of the plan, with the fix and the cover of each case.
- `doc/integration.rst`: the hand-off views and what the parent must provide.
- `runs/`: the run table and a record of each run that decided something.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file; `rtl/models/` holds the SRAM simulation models |
| `model/` | bit-exact reference model, noise study, cycle model of the schedule |
| `tb/` | top-level testbench, unit benches, the four-state reset check, the scan shift simulation |
| `tests/cases/` | vectors that the project generates, with their generator |
| `constraints/` | SDC of each level, both modes |
| `flow/` | OpenROAD-flow-scripts configuration and the project's Tcl hooks |
| `signoff/` | sign-off configuration of each level, the locked limits and the pending list |
| `designs/`, `design.json` | design descriptions of the tile and the top for `signoff` |

## Tools

The project needs the tools installed on the build machine and nothing from the network: Python 3
with NumPy, Verilator, Icarus Verilog, Yosys with SymbiYosys (`sby`), OpenROAD with OpenROAD-flow-scripts in
`/opt/orfs/flow` and its ASAP7 platform, and `signoff`, the sign-off command of this machine, which
judges every level (`signoff help`). Only its verdict SIGNOFF PASS means signed off.

## Commands

| Command | What it does |
|---|---|
| `make test` | the landing check (14 to 19 minutes on this machine from a clean clone with an empty HOME, runs `ci-22`, `ci-24`, `ci-25`, `ci-27`, `ci-28` and `ci-29`): model self-tests, the staging proof, `signoff` lock, design, bench, coverage and mutants at both levels, the tile flow through global placement, `signoff --early` at both levels (run by `.ci/run`) |
| `make proof` | the key buffer's staging proof in SBY |
| `make vectors` | regenerates `tests/cases/` from the reference model |
| `make unit-benches` | the unit benches of the tile, key buffer, decomposer and register port |
| `make xcheck` | the four-state reset simulation in Icarus |
| `make views` | every level to GDS (the tile with its two ECO rounds), and its hand-off views (GDS, LEF, netlist, Liberty and SPEF for each corner, SDC for each mode) in `build/views` |
| `make pictures-routed` | the routed layout pictures in `runs/` |
| `make signoff` | the views, then `signoff` on each level, the project's own checks (`flow/checks/checks.mk`) and the four-state check |
| `python3 model/cycle_model.py --steps 2` | runs the schedule with values and checks it against the reference model |
