Top synthesis, first run
========================

``make -C flow top-synth`` synthesizes ``trona_bru`` with the tiles as black boxes. It gave 107,239
cells and 15,015 flops, 49,443 um2 with the SRAMs, about 13,000 um2 of logic. The plan estimates
16,000 cells for the top, and the locked ceiling is 32,000 (the size check allows 48,000).

A quick count of each unit (Yosys, flat, ASAP7 RVT at the slow corner) shows where the cells are.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
   * - feeder
     - 34,712
     - 8,589
   * - decomposer
     - 23,000
     - 4,287
   * - key buffer
     - 4,182
     - 1,316
   * - ciphertext port
     - 1,367
     -
   * - registers
     - 1,193
     -
   * - sequencer
     - 1,169
     -

The feeder carries eight 267-bit slot registers, a feeder register stage in front of them and a
write select of four return slots in front of each of the 16 banks (1,135 cells a bank). The
decomposer has seven pipeline stages over eight coefficients and two constant multiplications a
polynomial. Both follow the schedule of the plan, so the estimate of 16,000 was too low for it.

Fixes under way: drop the feeder register stage (reads 2 cycles and writes 10 cycles from the slot
register, which keeps the parity rule), and a cheaper write select. The top outline must also grow,
because the tile is 167.9 um high and two rows need about 346 um against the planned core of 296 um.
Until the top is smaller than the size check allows, the item stays in the pending list.

A second synthesis, in the CI run of commit 647bd64, comes to 93,699 cells: the feeder no longer has
its register stage, and the decomposer's writes share the rows' return lanes. The decomposer is now
the largest unit, at about 40,000 cells in the flow's synthesis.
