# Trona-BRU

Trona-BRU is the blind-rotation unit of a TFHE bootstrapping accelerator. One unit runs the 630 CMux
steps of gate bootstrapping (N = 1,024, k = 1, 32-bit torus, three base-2^7 digits) on one
ciphertext while the bootstrapping key streams in, using a 512-point negacyclic fixed-point
transform. It is implemented on ASAP7 for 1.066 GHz at the slow corner as eight copies of one
logic-only butterfly tile (`bru_tile`) under a top level (`trona_bru`) that holds all 33 SRAMs.

![Placed tile](runs/bru_tile_placed.png)

The picture is the tile after global placement (run `tile-v2-flat`): flops in red gather at the west
and east edges, where the forward and return bus registers sit, and the multiplier's logic in blue fills
the middle.

**Status: not signed off.** The specification, the reference and cycle models, the RTL of every unit,
the top-level testbench and the unit benches are in place, and the bench passes all ten runs on the
RTL at 3,692 cycles a step. The tile has been taken through global placement. The top has been
synthesized but not placed: it is far over its cell ceiling, and the tiles came out taller than the
planned outline allows (design review D1 and D2). Clock trees, routing, hand-off views and the whole
sign-off run are still to come, and the RTL is not frozen. The noise study shows that the specified number formats give a NAND
error probability of about 0.21 after 630 steps (design review S1), which no implementation choice
inside the requirements removes.

The figures below come from commit 7b01610 and the runs named in `runs/`.

## Targets

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Step length | at most 3,800 cycles | 3,692 cycles, every mask | bench `workload` (FIGURE step_cycles), cycle model | met on RTL |
| Function | bit-exact with the reference model | all ten bench runs pass | `signoff --only design,bench` | met on RTL |
| Mutants | 26 of 30 drawn, 14 of 20 in control | tile passes; top catches 25 of 30 | `signoff --only mutants` | open at the top |
| Clock, setup at SS | 0.938 ns with OCV | tile WNS +68.5 ps at placement, ideal clocks | run `tile-v2-flat` | open until routed |
| Hold at SS and FF | no violation | tile -9.6 ps at placement, before repair | run `tile-v2-flat` | open |
| Tile utilization | 56% | 55.3% | floorplan check | met at placement |
| Tile aspect | about 2.5 : 1 | 2.51 (66.8 x 167.9 um) | floorplan check | met at placement |
| SLVT share | at most 28% of cells | 5.8% (tile) | floorplan check | met at placement |
| Tile cells | estimate 28,000, ceiling 56,000 | 36,362 | tile synthesis | over the estimate, under the ceiling |
| Top cells | estimate 16,000, ceiling 32,000 | 93,699 | top synthesis in the CI run of commit 647bd64 | open (D2) |
| Link pins face each other | zero offset, on track | 1,235 tile pin pairs at equal height on M4/M6 tracks | floorplan check | tile side met; top script not written |
| Top outline | about 1.6 : 1, keep-out 30 x 30 um | not placed | | open (D1) |
| Clock skew and insertion | 100 ps across tiles, 595 ps | not run | | open |
| Hold buffers | under 10% of cell area | not run | | open |
| Channels | at most 10 um | not placed | | open |
| Static IR drop | 3% a rail (2.5% top, 0.5% tile) | not run | | open |
| Sign-off | SIGNOFF PASS at both levels | not run whole | | open |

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

Beside it: unit benches of the tile (one tile's share of a cycle-model step), key buffer (with an SBY
proof that its staging queue never overflows), decomposer, ciphertext port and register port
(`make unit-benches`), the four-state reset check (`make xcheck`), and the cycle model, which checks
every SRAM port in every cycle of the schedule.

## Documents

- `doc/plan.rst`: the specification (arithmetic, units, memories and bank mapping, step schedule,
  tile slots, clocks, scan, floorplan, power).
- `doc/interface.rst`: ports, stream formats, registers, handshake and resets, complete enough to
  verify from.
- `doc/design_review.rst`: the review table of the plan, with the fix and the cover of each case.
- `runs/`: the run table and a record of each run that decided something.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file; `rtl/models/` holds the SRAM simulation models |
| `model/` | bit-exact reference model, noise study, cycle model of the schedule |
| `tb/` | top-level testbench, unit benches, the four-state reset check |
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
| `make test` | the landing check: model self-tests, `signoff` lock, design, bench and mutants at both levels, the tile flow through global placement, `signoff --early` at both levels (run by `.ci/run`) |
| `make vectors` | regenerates `tests/cases/` from the reference model |
| `make unit-benches` | the unit benches of the tile, key buffer, decomposer and register port |
| `make xcheck` | the four-state reset simulation in Icarus |
| `python3 model/cycle_model.py --steps 2` | runs the schedule with values and checks it against the reference model |
