# Trona-BRU

Trona-BRU is the blind-rotation unit of a TFHE bootstrapping accelerator. One unit runs the 630 CMux
steps of gate bootstrapping (N = 1,024, k = 1, 32-bit torus, three base-2^7 digits) on one
ciphertext while the bootstrapping key streams in, using a 512-point negacyclic fixed-point
transform. It is implemented on ASAP7 for 1.066 GHz at the slow corner as eight copies of one
logic-only butterfly tile (`bru_tile`) under a top level (`trona_bru`) that holds all 33 SRAMs.

![Routed tile](runs/bru_tile_routed.png) ![Placed top](runs/trona_bru_placed.png)

The pictures are the routed tile (run `tile-eco-2`, metal layers M1 to M6) and the top after its clock
tree (run `top-cts-3`): the SRAM columns stand at the west with the corridor between their south and
north bands, the two tile rows at the east, the north row shifted west to clear the keep-out at the
north-east corner, and the top logic (flops in red, logic in blue and green) in the corridor, the spine
and the pin channels.

**Status: not signed off.** The specification, the reference and cycle models, the RTL of every unit,
the top-level testbench (eleven runs, 3,692 cycles a step) and the unit benches are in place, and the
mutant and coverage bars are met on the RTL at both levels. The tile is routed to GDS, with its ECO
round, and has been through the whole `signoff` run (run `tile-eco-2`). It passes 23 groups, DRC, LVS,
equivalence, gate-level simulation, hold, power and IR drop among them, and fails three: setup by 48.5 ps
on nine endpoints, 14 pins over the slew limit and five clock pins over the clock-slew limit, which the
ECO round has not mended. The top has been placed, given its clock tree and globally routed without
overflow (run `top-grt-3`), but it misses setup by about 700 ps
at clock-gate enables that carry the synchronized reset and at SRAM write data (design review D6), and
it has not been detail-routed, so it has no GDS and no sign-off run. The RTL is not frozen, since D6
needs an RTL change. The top is far over its cell ceiling (design review D2). The noise study shows
that the specified number formats give a NAND error probability of about 0.21 after 630 steps (design
review S1), which no implementation choice inside the requirements removes.

The figures below come from commits 1787e22 (bench and coverage), c5f8d89 (top synthesis and mutants)
and a59dae0 (floorplans, layouts and sign-off of the tile), and from the runs named in `runs/`.

## Targets

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Step length | at most 3,800 cycles | 3,692 cycles, every mask | bench `workload` (FIGURE step_cycles), cycle model | met on RTL |
| Function | bit-exact with the reference model | all eleven bench runs pass; tile gate-level simulation passes | `signoff` design, bench, gatesim | met on RTL and tile netlist |
| Mutants | 26 of 30 drawn, 14 of 20 in control | top 27 of 30 and 15 of 20; tile passes | `signoff` mutants | met on RTL |
| Coverage | 90% of lines and branches | top 100% of lines, 98.2% of branches; tile 100% and 100% | `signoff` coverage | met on RTL |
| Tile sign-off | SIGNOFF PASS | SIGNOFF FAIL: 23 groups pass; slack, clocks (5 clock pins at 67.4 ps against 60 at TT) and electrical (14 pins over 320 ps) fail | `signoff run signoff/bru_tile.toml`, run `tile-eco-2` | open |
| Clock, setup at SS | 0.938 ns with OCV | tile -48.5 ps on 9 of 11,977 endpoints; top -701.5 ps after its clock tree (flow's estimate) | sign-off; run `top-cts-3` | open at both levels |
| Hold at SS and FF | no violation | tile met at SS, TT and FF in both modes; top -49.2 ps after its clock tree | sign-off; run `top-cts-3` | tile met, top open |
| Tile utilization | 56% | 55.3% after routing (51.0% at placement) | cell-mix check | met |
| Tile aspect | about 2.5 : 1 | 2.52 (69.45 x 174.67 um) | floorplan check | met |
| SLVT share | at most 28% of cells | tile 7.3%, top 26.2% after its clock tree | cell-mix check | met so far |
| Hold buffers | under 10% of cell area | tile 5.62%; top 5.8% after its clock tree, hold not closed | cell-mix check | tile met, top open |
| Re-pairing depth | 8 to 24 entries, nearest 28,000 tile cells | 24 entries (three sets of eight); 16 would need a bubble every round and miss the step goal | plan, section Re-pairing depth | set |
| Tile cells | estimate 28,000, ceiling 56,000 | 36,362 | tile synthesis | over the estimate, under the ceiling |
| Top cells | estimate 16,000, ceiling 32,000 | 73,793 after three rounds of area work | top synthesis, run `top-synth-4` | open (D2) |
| Link pins face each other | zero offset, on track | 7,410 tile pairs and 3,286 row entry pins at 0 nm | link-pin check, run `top-place-3` | met at placement |
| Top outline | about 1.6 : 1, keep-out 30 x 30 um | 590 x 364 um (1.62), keep-out clear | floorplan check, run `top-place-3` | met at placement |
| Channels | at most 10 um | 7.93 um between tiles, 9.91 um between rows | cell-mix check | met |
| Clock skew and insertion | 100 ps across tiles, 595 ps | tile pins within 1 ps; top registers 1.4 ps from the tiles' mean; insertion about 800 ps (trunk about 435 ps, tile 364 ps) | run `top-cts-3` | insertion open |
| Top global route | no overflow (design review R8) | none after ten extra iterations | run `top-grt-3`, `runs/trona_bru_congestion.png` (the run before) | met at global route |
| Static IR drop | 3% a rail (2.5% top, 0.5% tile) | tile 0.34%; top not routed | `signoff` ir | tile met, top open |
| Sign-off | SIGNOFF PASS at both levels | tile as above; top not run | | open |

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

Beside it: unit benches of the tile (one tile's share of a cycle-model step), key buffer (with an SBY
proof that its staging queue never overflows), decomposer, ciphertext port and register port
(`make unit-benches`), the four-state reset check (`make xcheck`), and the cycle model, which checks
every SRAM port in every cycle of the schedule.

For the targets that `signoff` does not measure, `flow/checks/checks.mk` runs the project's own
scripts: the link-pin alignment across the top, flat timing across both levels at SS and FF in both
modes, clock skew and insertion across all tiles, the cell mix (hold-buffer area, SLVT share, tile
utilization, channel widths) and a scan shift simulation through every chain of the final netlists.
Each was seen to fail on a bad input. On the routed tile the cell mix and the scan shift simulation
(eight segments, the longest 746 flops) pass; the link pins pass on the placed top. Flat timing, the
clock check across tiles and the top's scan simulation need the routed top and have run on test data
only. No SDC limits clock-path slew, so no clock-slew script is needed.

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
with NumPy, Verilator, Icarus Verilog, Yosys, OpenROAD with OpenROAD-flow-scripts in
`/opt/orfs/flow` and its ASAP7 platform, and `signoff`, the sign-off command of this machine, which
judges every level (`signoff help`). Only its verdict SIGNOFF PASS means signed off.

## Commands

| Command | What it does |
|---|---|
| `make test` | the landing check: model self-tests, `signoff` lock, design, bench, coverage and mutants at both levels, the tile flow through global placement, `signoff --early` at both levels (run by `.ci/run`) |
| `make vectors` | regenerates `tests/cases/` from the reference model |
| `make unit-benches` | the unit benches of the tile, key buffer, decomposer and register port |
| `make xcheck` | the four-state reset simulation in Icarus |
| `make views` | every level to GDS (the tile with its ECO round), and its hand-off views (GDS, LEF, Liberty for both corners, netlist, SPEF, SDC) in `build/views` |
| `make pictures-routed` | the routed layout pictures in `runs/` |
| `make signoff` | the views, then `signoff` on each level, the project's own checks (`flow/checks/checks.mk`) and the four-state check |
| `python3 model/cycle_model.py --steps 2` | runs the schedule with values and checks it against the reference model |
