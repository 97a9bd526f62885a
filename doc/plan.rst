Trona-BRU plan
==============

Trona-BRU is the blind-rotation unit of a TFHE bootstrapping accelerator. One unit holds one
accumulator and runs the 630 CMux steps of gate bootstrapping on it while the bootstrapping key
streams in on the west edge. Thirty-two units share the key stream in lockstep, so the step schedule
is fixed and does not depend on the mask coefficient or the data. The unit is hardened on ASAP7 at
1.066 GHz (period 0.938 ns) at the slow corner (SS, 0.63 V, 100 C), as eight copies of one logic-only
butterfly tile under a top level that holds all 33 SRAMs.

The ports, registers, stream formats and resets seen by a user are specified in the interface note
(Trona-BRU interface). This note fixes the arithmetic, the units, the memories and their mapping, the
step schedule, the tile slots, clocks, scan, floorplan and power. Two executable models go with it:
the reference model fixes every bit of the arithmetic, and the cycle model runs the schedule of this
note cycle by cycle, checks every SRAM port in every cycle and compares its result with the reference
model.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
   * - Polynomial size N, k
     - 1,024, k = 1 (the accumulator is two polynomials A and B)
   * - Torus
     - 32 bits
   * - Decomposition
     - three signed digits of base 2^7 a coefficient, six digit polynomials a step
   * - Steps
     - 630, mask coefficients 0 to 2,047
   * - Transform
     - 512-point complex, negacyclic, twist merged into the twiddles
   * - Complex value
     - two 30-bit two's-complement fields in a 64-bit slot
   * - Partial sum
     - 40-bit complex
   * - Clock
     - 0.938 ns (core), 5.0 ns (register port, asynchronous)

Arithmetic
----------

Every rounding in the unit is round half to even, except the digit split below, which rounds half up.
For an integer x and k >= 1 we write RHE(x, k) for x / 2^k rounded half to even. In hardware it is
(x + 2^(k-1) - 1 + x[k]) >> k, one addition and no compare.
Results are reduced to their field width in two's complement. The reference model counts every value
that would not fit, and none did in the study below.

Decomposition and fold
^^^^^^^^^^^^^^^^^^^^^^

A step with mask coefficient a forms D = X^a ACC - ACC with X^1024 = -1. Each 32-bit coefficient t of
D is rounded to 21 bits and split into three signed digits:
u = t + 2^31 + 2^24 + 2^17 + 2^10 mod 2^32, and digit i (1 to 3, 1 the most significant) is
((u >> (32 - 7i)) & 127) - 64, in [-64, 63]. Digit i of polynomial P (A = 0, B = 1) is digit
polynomial 3P + i - 1.

The offset 2^10 rounds t half up, which is the TFHE convention and what the reference model does, so
t = 1,024 gives the digits (0, 0, 1). A tie falls on 1 coefficient in 2,048, about once a step.

A digit polynomial d becomes 512 complex values z[j] = d[j] 2^22 + i d[j + 512] 2^22. The scale 2^22
is the largest that keeps the first stage inside 30 bits for digits of magnitude 64.

Forward transform
^^^^^^^^^^^^^^^^^

With zeta = e^(i pi/1024), the folded vector is the polynomial Z(x) = sum z[j] x^j reduced modulo
x^512 - i, and its transform is Z evaluated at the 512 roots of x^512 = i. These are zeta^(4k+1), so the
twist by zeta^j is part of the transform and the decomposer only folds.

The transform is a Cooley-Tukey splitting in nine stages. Stage s (1 to 9) has 2^(s-1) blocks of
1024 >> s positions, block m starting at position m (1024 >> s). Each block
stands for a remainder modulo x^h - zeta^E(s,m), with E(1,0) = 512, E(s+1,2m) = E(s,m)/2 and
E(s+1,2m+1) = E(s,m)/2 + 1024. In closed form E(s,m) = (512 + 2048 brev(m)) >> (s - 1), where brev
reverses the s - 1 bits of m. The block's twiddle is w = zeta^(E(s,m)/2), and for a = v[j], b = v[j + h]
(h = 512 >> s) the butterfly is

* v[j] = RHE(a 2^28 + w b, 29)
* v[j + h] = RHE(a 2^28 - w b, 29)

with the exact complex product w b. Every forward stage therefore halves. After nine stages position l
holds Z(zeta^E(10,l)) 2^22 / 512. We call l the leaf position. Leaf positions are never reordered, so
the multiply-accumulate and the inverse work on them directly.

Twiddles
^^^^^^^^

Every twiddle is a power zeta^e, e mod 2,048. The quarter-wave table holds
T[w] = floor(2^28 cos(pi w/1024) + 0.5) for w = 0 to 512, two points a 64-bit word: word w (0 to 255)
is T[w] in bits 29:0 and T[512 - w] in bits 61:32. For e with quadrant q = e >> 9 and rest r = e & 511:

* r < 256: (C, S) = (low, high) of word r
* r > 256: (C, S) = (high, low) of word 512 - r
* r = 256: C = S = T[256], a constant

and zeta^e = (C, S), (-S, C), (-C, -S) or (S, -C) for q = 0 to 3, in Q28. The inverse uses the
conjugate, exponent 2048 - e.

Multiply-accumulate
^^^^^^^^^^^^^^^^^^^

The key spectrum K(d,p) multiplies digit d into output polynomial p. The host computes it from the
key polynomial k (signed 32-bit coefficients) as K[l] = round(sum over j of (k[j] + i k[j + 512])
zeta^(E(10,l) j) / 2^9), saturated to 30 bits. The scale 2^-9 leaves 0.9 bits of headroom over the
largest value seen in the study.

For each output polynomial and leaf position the unit forms
psum = sum over d of RHE(X_d K(d,p), 16) in 40 bits, where X_d is the transform of digit polynomial d.
The partial sums peak 0.9 bits below the 40-bit limit.

Inverse transform
^^^^^^^^^^^^^^^^^

The inverse input is Y = RHE(psum, S_I). The inverse is the Gentleman-Sande reverse of the forward
splitting, stages 9 down to 1, with the conjugate twiddle w* of each block:

* v[j] = RHE((a + b) 2^28, 28 + H_s)
* v[j + h] = RHE((a - b) w*, 28 + H_s)

The difference a - b is exact and can need 31 bits (a = 2^28 and b = -2^28 give 2^29), so the
multiplier takes a 31-bit data operand and a 30-bit coefficient.

H_s is 1 for the stages that halve. The result is the folded product (real part coefficient j,
imaginary part coefficient j + 512), scaled by 2^-F with F = 3 + S_I + (number of halving stages). The
decomposer rounds it to the torus as RHE(o, -F) for F < 0 and o 2^F for F >= 0, and adds it into ACC.
With the chosen scaling F is 18, so this rounding has no fraction bits left and is an exact
shift.

Noise of the number formats
^^^^^^^^^^^^^^^^^^^^^^^^^^^

With the specified formats a gate bootstrapping leaves a phase error of 3.6e-2 RMS, against 2.2e-3
with exact integer arithmetic, and the NAND error probability is about 0.21. The figure comes from
run ``noise-1``, the noise study (``model/noise_study.py``) at its own defaults (16 bootstrappings of
630 steps, seed 2026) on one thread. No value leaves its field in that run, so the error is rounding
and not overflow.

The study runs the same ciphertexts through the fixed-point model and through exact integer
arithmetic, and compares the decrypted phases with the ideal rotation of the test polynomial. For
each placement of the inverse halvings it takes the smallest S_I that overflows nowhere and leaves
at least one bit of headroom in the inverse.

.. list-table::
   :header-rows: 1

   * - Scaling
     - S_I
     - F
     - Phase error RMS
     - NAND error probability
   * - exact integer arithmetic
     -
     -
     - 2.2e-3
     - 2e-57
   * - no halving
     - 15
     - 18
     - 2.6e-1
     - 0.86
   * - halving at stages 8, 6, 4, 2
     - 11
     - 18
     - 5.0e-2
     - 0.38
   * - halving at stages 4, 3, 2, 1
     - 11
     - 18
     - 3.6e-2
     - 0.21

We use the last: S_I = 11, the inverse halves in stages 4 to 1, and F = 18. Its smallest inverse
headroom is 1.1 bits, at stage 5. The error of a step is 246,000 torus units RMS a coefficient
(about 2^18). The forward transform gives half of its variance and the multiply-accumulate and
inverse the other half.

The figure rests on these assumptions:

* The parameters are the default gate-bootstrapping set of the TFHE library (n = 630). The LWE key
  (630 bits) and the RLWE key are binary. The noise of the input ciphertexts has a standard
  deviation of 2^-15 of the torus, and the bootstrapping key's noise 2^-25 (128 torus units). Both
  are rounded Gaussians, drawn independently for every coefficient. One seed draws one key set.
* The digits are those of the real accumulator. With F = 18 and a test polynomial that is a multiple
  of 2^18 it only ever moves by multiples of 2^18, so the third digit of every coefficient is zero.
  From the fifth step on, the first two digits of both polynomials are spread evenly over -64 to 63
  (mean -0.5, standard deviation 36.9 in a count over the bootstrappings of ``noise-1``). The error
  budget draws them uniform.
* The decomposer, fold, forward transform with the table twiddles, multiply-accumulate, inverse,
  final rounding and add-back are the reference model's integer arithmetic, bit-exact, with every
  field checked for overflow. The key spectra are computed in float64 and then rounded and saturated
  to 30 bits, as the host does. The exact product uses float FFTs on 16-bit key limbs, whose sums
  round back to exact integers. The one-stage error budget uses float64 twins of the forward
  transform.
* The output error is taken as Gaussian with the RMS over all 1,024 coefficients of the 16 outputs,
  although a gate extracts coefficient 0 alone. The two inputs of a NAND are independent with that
  RMS, and the modulus switching adds an independent Gaussian error of 2.45e-3 RMS, measured on 8,192
  random ciphertexts. A gate is counted wrong when the summed error exceeds 1/16 of the torus in
  either direction. The count over 16,384 pairs of outputs gives 0.24.

Note that the 1/16 rule is stricter than a NAND needs. The TFHE library gives 1/16 as the bound on
the noise of each gate input, and the study applies it to the sum. The phase of that sum lies 1/8
from the nearest decision boundary, and with a one-sided margin of 1/8 the same phase error gives
about 7e-3. The study does not print this figure, which is worked out from its phase error RMS.

The study searches the inverse scaling alone, which takes the probability from 0.86 to 0.21. It shows
the following about the rest of the datapath:

* With an error-free inverse it estimates 8.3e-2, because the forward transform and the key spectra
  give 51% of the step variance. No inverse scaling or wider inverse field alone can reach a usable
  rate.
* Almost all of the forward share comes from the rounding of the halving stages. Stage 9 alone gives
  25.5% of the step variance and each earlier stage about half of the next. The twiddle and
  key-spectrum roundings give under 1% together.
* By the same estimate a probability of 1e-4 needs a step error about 1.7 bits smaller throughout,
  or 0.6 bits smaller under the 1/8 margin.

The field width, the forward halving and the digit base are constants of the reference model, as
they are of this specification, so the study has no setting for them and gives no figure for any
of them. It also leaves out key switching, sample extraction and chained gates, and it draws one
key. Run ``noise-2`` (seed 2027) draws another key with 0.4 bits more headroom in the partial sums.
There the search chooses S_I = 10 with halving at stages 7 and 4 to 1 and reaches 0.13, so the
specified scaling was not evaluated on that key.

This is a limit of the specified number formats and not of the implementation, and it stands as an
open finding in the design review. The 40-bit partial sums also have only 0.9 bits of headroom
and the key spectra 0.9 bits, both set by the formats. At F = 17 the multiply-accumulate
overflowed in the study, because the accumulator then moves in steps that bias the third digit. With
F = 18 the third digit is zero, so a third of the transform and multiply work of a gate bootstrapping
carries zeros.

Units
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Function
   * - top
     - ``bru_sequencer``
     - ciphertext life cycle, step counter, decomposer passes, the two row programs, MAC arbitration
   * - top
     - ``bru_bank_feeder``
     - per row: slot streams for four tiles, bank reads and writes, twiddle expansion, key values,
       digit lane, return write select
   * - top
     - ``bru_decomposer``
     - add-back pass (last inverse stage, rounding, add), fold pass (rotation, digits, fold, first
       forward stage), copy-back pass
   * - top
     - ``bru_key_buffer``
     - key ring of four macros, staging, pass marker and join, table load
   * - top
     - ``bru_ciphertext_port``
     - ciphertext in and out, mask coefficients
   * - top
     - ``bru_register_port``, ``bru_registers``
     - register handshake in ``reg_clk`` and the register file in the core domain
   * - top
     - wrappers
     - ``bru_sram_*``, ``bru_clock_gate`` (ICGx1), ``bru_sync`` (two flops), ``bru_reset_sync``
   * - tile
     - ``tile_row_bus``
     - forward register by the west edge, return register by the east edge
   * - tile
     - ``tile_butterfly``
     - one radix-2 butterfly with one three-stage 31 x 30 complex multiplier for twiddle and key
       products
   * - tile
     - ``tile_accumulator``
     - two 40-bit complex accumulators, each accumulate closing in one cycle, and the pack registers
   * - tile
     - ``tile_repair_buffer``
     - re-pairing buffer, three sets of eight complex entries

Top-level datapath
^^^^^^^^^^^^^^^^^^

We keep the top small by sharing the wide buses between the decomposer and the rows.

* Each row has four write lanes of 128 bits, lane t for the two banks of tile t. A lane carries the
  tiles' returned words or the decomposer's words, never both in one cycle, because the tiles are
  idle during the decomposer's passes. The decomposer drives zeros on a lane it does not write.
* The decomposer's logic gathers at the west end of the corridor beside the accumulator macros,
  about 200 um from the feeder slices of the far SRAM columns. Every bank input that it drives
  (enable, write, row and lane) therefore comes from a port register in the decomposer, and only the
  slice's select lies between that register and the SRAM pin. Reads are registered one cycle ahead
  and keep their cycles, and writes reach their bank one cycle after the pipeline stage that forms
  them.
* Bank A of tile t and bank B of tile t ^ 2 are never written in the same cycle, so they share one
  write data bus from the feeder.
* The fold forms RHE(C s, 7) for each 8-bit digit sum s from two 16-entry tables of C times a nibble
  and one 29-bit addition. The only tie that rounds up, at s = 64, enters as the carry. The result
  is added to and subtracted from d 2^21 in the upper nine bits. Polynomial B is folded one cycle
  after polynomial A, so that in each cycle one polynomial's digits are written and the other's are
  held. Three folds take the digits to be written and three those to be held, chosen at the fold
  inputs, and one hold of three digits keeps the values of position m.
* The library's flops have only an inverted output. Registers that drive another unit or a chain of
  registers therefore hold the complement of their value where that saves the inverter, which is
  about one cell a bit.

Memories
--------

All 33 macros sit in the top behind wrappers. The wrappers' simulation models (``rtl/models``) write
whole words and return old data on a read in a write cycle.

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Word
   * - spectrum banks
     - fakeram_256x128
     - 16
     - two complex values (a pair of leaf positions), or one 40-bit complex partial sum, or four
       accumulator coefficients
   * - key ring
     - fakeram_256x128
     - 4
     - one key beat, K(d,0) in bits 63:0 and K(d,1) in bits 127:64
   * - twiddle tables
     - fakeram_256x64
     - 8
     - T[w] and T[512 - w], one table a tile, all eight alike
   * - accumulator
     - fakeram_256x64
     - 4
     - macro q, word r: {B[256q + r], A[256q + r]}
   * - mask coefficients
     - fakeram7_256x34
     - 1
     - three 11-bit coefficients a word (210 words for 630 steps)

Bank mapping
^^^^^^^^^^^^

The 16 banks are numbered 8 row + 2 tile + letter. Row 0 (south) and row 1 (north) each own eight
banks, and tile t of a row owns banks 2t (letter A) and 2t + 1 (letter B) of that row. Row h works on
half h of every spectrum, leaf positions 256h + p with p = 0 to 255, so a row's tiles never touch
the other row's banks. The decomposer does the first forward stage and the last inverse stage, the
only ones that mix the two halves.

Inside a row each of stages 2 to 9 of a transform is done in four passes of two stages. A pass has 16
blocks of four groups, and a group is the four positions that its two stages combine. The pass tables
below give the bits of the local position p (p7 to p0) that each role takes. The stage-1 bit u and the
stage-2 bit v span a group, the bits gh and pair order the four groups of a block, the tile function
picks the block's tile and the round function its round.

.. list-table:: Forward passes
   :header-rows: 1

   * - Pass
     - Stages
     - u, v
     - gh, pair
     - Tile
     - Round
   * - 1
     - 2, 3
     - p7, p6
     - p5, p4
     - p1p0 xor offset(d)
     - p3p2
   * - 2
     - 4, 5
     - p5, p4
     - p3, p2
     - p7p6 xor p1p0
     - p1p0
   * - 3
     - 6, 7
     - p3, p2
     - p1, p0
     - p7p6 xor p5p4
     - p7p6
   * - 4
     - 8, 9
     - p1, p0
     - p2, p3
     - p7p6 xor p5p4
     - p5p4

.. list-table:: Inverse passes
   :header-rows: 1

   * - Pass
     - Stages
     - u, v
     - gh, pair
     - Tile
     - Round
   * - 1
     - 9, 8
     - p0, p1
     - p2, p3
     - p7p6 xor p5p4
     - p5p4
   * - 2
     - 7, 6
     - p2, p3
     - p4, p5
     - p7p6 xor p1p0
     - p7p6
   * - 3
     - 5, 4
     - p4, p5
     - p6, p7
     - p3p2 xor p1p0
     - p1p0
   * - 4
     - 3, 2
     - p6, p7
     - p4, p5
     - p3p2 xor p1p0
     - p1p0

The tile functions are chosen so that in every pass the four words that the four tiles emit in one
slot go to four different tiles: the bits over which a pass's tiles differ are block bits of the next
pass, and the next pass's tile function is one-to-one on them. The first forward pass adds a digit
offset (0, 1, 2, 0, 1, 2 for digits 0 to 5) so that the fold pass can write three digits a cycle into
three tiles. Pass 4 of each direction emits its stage-2 pairs directly, which gives the
multiply-accumulate words of positions (2i, 2i + 1) and the add-back pass words of positions
(m, m + 128).

Each tile's 512 words hold these regions (rows of 256-word banks).

.. list-table::
   :header-rows: 1

   * - Bank, rows
     - Contents
   * - A, 32d to 32d + 31
     - digit d: first-pass input (from the fold pass), third-pass input, then its final spectrum at the
       tile that multiplies it (position pair 2i, 2i + 1 at tile i >> 5, row 32d + (i & 31))
   * - A, 192 to 255
     - second- and fourth-pass inputs of the two digits in flight; add-back input of polynomial p at
       tiles 2 and 3
   * - B, 0 to 127
     - partial sums, (position, polynomial) at row 4 (i & 31) + 2 (position & 1) + p
   * - B, 128 to 255
     - inverse passes 1 to 4 of both polynomials; add-back input at tiles 2 and 3
   * - B, 0 to 255 of tiles 0 and 1
     - accumulator copies, from the add-back pass to the end of the fold pass

The accumulator copies take all 256 rows of bank B of tiles 0 and 1: copy 0 (read at r in the fold
pass) in the south row, copy 1 (read at the rotated address (r - a) mod 256) in the north row,
polynomial A in tile 0 and B in tile 1, coefficient r + 256q in bits 32q + 31 to 32q of row r. The
copies overlap the partial sums and the inverse passes of those tiles, which hold nothing live while
the copies do. The inverse passes end before the add-back pass writes the copies, the add-back input
sits in tiles 2 and 3, and no bank B is written again until the first window after the fold pass.
The fold pass reads the copies from four fixed banks and writes digits only into banks A, so its
accesses never meet whatever the mask. The cycle model checks this for all 2,048 masks.

Key ring
^^^^^^^^

The ring holds 1,024 beats. Beat n of a pass (counted from its marker) lives at slot n mod 1,024, in
macro (slot + (slot >> 9)) & 3 at row slot >> 2. The skew by slot >> 9 puts the two digits of a
multiply-accumulate pair, 512 beats apart, into different macros. A row in its multiply-accumulate
reads two beats a cycle, and an arriving beat is written in the cycle after it arrives unless one of
those reads takes its macro, in which case it waits in an eight-entry staging queue. The beat on the
port goes straight into the queue's next free entry, which is written in every cycle in which it is
free, so that the key port reaches no clock gate; the staging proof shows that a beat always finds it
free. The cycle model saw
at most three beats waiting. ``key_ready`` is high while the slots of the next five beats are free and
five staging entries are empty.

A table load passes through the same staging queue but not the ring. Its beat carries two table words
and each twiddle macro takes one write a cycle, so the beat stays at the head of the queue for two
cycles, one for each word, and all eight tables take the word together. Beats that arrive meanwhile
wait in the queue, and ``key_ready`` falls when its free entries run out. A source at full rate is
therefore held by ``key_ready`` to one beat every two cycles, and a load takes about 256 cycles.

Step schedule
-------------

A step has three phases: the decomposer's add-back and fold passes, then the two row programs, which
run side by side.

* Add-back pass, 256 cycles (copy writes 7 cycles after each read). For r in the order 0, 128, 1,
  129 and so on, the decomposer reads the four accumulator macros at r and the add-back inputs of
  both halves, does the last inverse stage, rounds by 2^F, adds into ACC and writes the new
  coefficients into both copies. Step 0 adds nothing.
* Fold pass, 256 cycles (digit writes 7 and 8 cycles after the read of position m + 128). It reads
  copy 0 at r and copy 1 at (r - a) mod 256, rotates, subtracts, splits into digits, folds, does the
  first forward stage and writes each digit's words into the first forward pass's banks. It also
  writes the new ACC into the accumulator macros.
* Row program, the same in both rows. For each digit pair (0,1), (2,3), (4,5): the four forward passes
  of both digits, interleaved by pass (32 rounds of 16 cycles), then the pair's multiply-accumulate (32
  windows of 8 cycles). Then the four inverse passes of both polynomials (32 rounds).

A closing add-back pass after the last step adds the last result, and a copy-back pass puts the final
accumulator into the macros for the ciphertext-out stream.

The fold pass (or the copy-back) reads from 263 cycles after the add-back's first read, and the last
copy write lands in the cycle before. The last digit write of the fold lands 263 cycles after its
first read, and the rows' first access to that bank comes 4 cycles later. A write placed one cycle
later in the add-back would meet the fold's first read of bank 1, so the copy write latency has no
spare cycle.

Rounds and windows
^^^^^^^^^^^^^^^^^^

A round gives each of the four tiles of a row one block. The even slots 0 to 14 of the round carry the
block's eight stage-1 butterflies (word A and word B of each group), the odd slots carry the stage-2
butterflies, two a group, of the block's first pair of groups in slots 9 to 15 and of its second pair
in slots 1 to 7 of the next round. The emits of the block's eight words take the odd slots 13 to 27,
each 8 cycles after its slot. A round therefore overlaps its neighbours like a software pipeline, and
the next round can be any pass of any digit.

A window gives each tile one group of eight multiply-accumulate products: two positions, two output
polynomials and the two digits of the pair, in the order (position, polynomial, digit), so that the
second digit's product is added to the first's in the next cycle by the same accumulator. The partial
sums are read in the even slots and written back in the odd ones. The digit words come on the lane in
the eight slots before the window. Each of the two is read once from bank A, in the first and the
fifth of those slots, and goes out 32 bits a slot over four slots. Those reads fall in the same even
cycles as the previous window's partial-sum reads from bank B, so a tile reads six words in the four
even cycles of a window.

Parity
^^^^^^

Every read of a round or window leaves an even slot, and every emit an odd slot. Reads reach the SRAMs
2 cycles before their slot and writes 10 cycles after theirs (plus 2 a row position, which the issue
skew of 2 cycles a position cancels), so all reads land in even cycles and all writes in odd cycles.
A tile reads only its own two banks, at most one word of each in a cycle, and the four writes of a slot
go to four different tiles, except the inverse results, which go to both banks of tiles 2 and 3. No bank
therefore sees two accesses in a cycle, whatever the mix of passes, digits and windows. Bank A of
tile t and bank B of tile t ^ 2 are never written in the same cycle, so they share one write select
in the feeder.

Rules of the row programs
^^^^^^^^^^^^^^^^^^^^^^^^^

* Rounds and windows start at even cycles. The sequencer fixes each one 20 cycles ahead, which covers
  the earliest read of its last tile.
* A row's first window starts at least 28 cycles after its last round, when the round's odd slots are
  free.
* One row at a time runs windows, because the ring gives two beats a cycle. The other row's first
  window starts at least 12 cycles after the first row's last.
* Window w of pair (d, d + 1) in row h starts only when beat 3072 n + 512 (d + 1) + 256 h + 8 w + 7 of
  step n is in the ring.
* The next step's add-back pass starts in the cycle after the rows' last bank write.

Cycle budget
^^^^^^^^^^^^

The cycle model runs these rules with a key source at full rate that sees ``key_ready`` one cycle
late. Its figures (``python3 model/cycle_model.py --masks 0,1,255,256,300,1024,2047 --sweep``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Step
     - 3,692 cycles for every mask
   * - Decomposer passes
     - 527 cycles (two passes of 256 and their pipelines)
   * - Row work, each row
     - 96 forward rounds, 96 windows, 32 inverse rounds: 2,816 cycles
   * - Key port
     - 3,072 beats a step, 83% busy
   * - Multipliers
     - 22,528 products a step on 8 tiles, 76% busy
   * - Bank accesses a step
     - 13,312 reads and 14,336 writes on 16 banks
   * - Key staging
     - at most 3 beats
   * - Margin to the goal of 3,800
     - 108 cycles (2.8%)

The first forward stage and the last inverse stage run in the decomposer, so the tiles do 22,528
products a step instead of 24,576. The rest of the step, 349 cycles beyond the decomposer passes and
the row work, is pipeline fill, the gaps before and after each row's windows, and the wait for the
second row's windows. A ciphertext adds a closing add-back and copy-back, about 540 cycles.

Re-pairing depth
^^^^^^^^^^^^^^^^

A block's 16 values live from their stage-1 butterfly to their emit, about 20 cycles, and a block
starts every 16. The parity rule moves the stage-2 butterflies and emits half a round later than a
contiguous program would, so the buffers of three pairs of groups are live at once. The depth is
therefore 24 entries, three sets of eight, the top of the accepted range. A depth of 16 would need a
bubble in every round and would not meet the step goal.

Tile slots
----------

Forward slot
^^^^^^^^^^^^

Each cycle the feeder sends four slots into a row. Slot 0 is the first tile's, and each tile passes
slots 1 to 3 east as slots 0 to 2 of its neighbour. Tile q of a row is issued 2q cycles before tile 0
for the same lockstep time, so that the four return words of a slot reach the feeder together.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - valid
     - the slot carries something
   * - 2:1
     - op
     - 0 none, 1 butterfly on the word, 2 butterfly on two buffer entries, 3 multiply-accumulate
   * - 3
     - inverse
     - butterfly arithmetic, 0 forward, 1 inverse
   * - 4
     - halve
     - the inverse butterfly halves
   * - 6:5
     - set
     - buffer set, 0 to 2
   * - 9:7
     - entry0
     - entry {gh, u, v} of out0, or of a and out0
   * - 12:10
     - entry1
     - entry of out1, or of b and out1
   * - 13
     - mac_acc
     - accumulator, the output polynomial
   * - 14
     - mac_chain
     - 1 adds to the accumulator, 0 adds to the partial sum in the word
   * - 16:15
     - mac_digit
     - {digit of the pair, position of the word}
   * - 17
     - mac_round
     - round the result by S_I into the pack register
   * - 19:18
     - emit
     - 0 none, 1 buffer pair, 2 this slot's product sum, 3 pack register
   * - 21:20
     - emit_set
     - buffer set of the emit
   * - 24:22
     - emit_low
     - entry for bits 63:0
   * - 27:25
     - emit_high
     - entry for bits 127:64
   * - 28
     - emit_pack
     - pack register of the emit
   * - 29
     - lane_shift
     - shift the lane into the digit register
   * - 30
     - digit_swap
     - the eight lane words become the current digit pair
   * - 42:31
     - addr
     - destination (bank 11:8, row 7:0) of the word emitted 8 cycles later
   * - 106:43
     - coef
     - twiddle (Q28) or key value
   * - 138:107
     - lane
     - 32 bits of a digit word
   * - 266:139
     - word
     - two complex values, or a partial sum in bits 79:0

Return slot
^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - valid
   * - 12:1
     - addr
   * - 140:13
     - word

Tile behaviour
^^^^^^^^^^^^^^

For a slot in the tile's forward register in cycle T:

* op 1 butterflies the word's two values (low value a) with the coefficient and writes out0 and out1
  into entry0 and entry1 of the set. The entries can be read from cycle T + 7 and keep their old
  value for every read before.
* op 2 reads entry0 and entry1 in cycle T, butterflies them and writes the results back in place.
* op 3 multiplies the selected digit value by the key value, rounds the product by 2^-16 and adds it
  to the accumulator (chain) or to the word's partial sum, into accumulator mac_acc. A chained op in
  the next slot sees the result, so each accumulate closes in one cycle. With mac_round the sum is
  rounded by 2^-S_I into pack register mac_acc, half mac_digit[0].
* emit puts a word on the tile's return slot 0 in cycle T + 8 with this slot's address: the two
  buffer entries (read in cycle T + 7), the product sum of this slot, or the pack register including
  this slot's rounding.

Row buses
---------

* Forward link: three slots of 267 bits east of each tile (the first tile takes four from the feeder).
  Return link: three slots of 141 bits west into each tile. With reset, scan enable, test mode and
  eight scan segments a link is 1,235 signals.
* Reach: the SRAM address is registered in cycle 0, its data comes in cycle 1 and goes straight into
  the slot register, which holds it in cycle 2. The first tile holds its slot in cycle 3 and the last
  in cycle 6, within the required 8.
* Each tile registers the forward bus once by its west edge and the return bus once by its east edge,
  so every tile-to-tile path crosses one tile width of wire.
* West and east pins of one signal are on the same track (M4 and M6) with the same track offset of
  12 nm at both levels, so neighbours join with straight wires and the mirrored north row stays on
  track when its lower edge plus the tile height is 24 nm above a multiple of 192 nm.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Mode func
     - Mode shift
   * - core
     - ``clk``
     - 0.938 ns
     - 10 ns
   * - register
     - ``reg_clk``
     - 5.0 ns, asynchronous to ``clk``
     - 10 ns

* Uncertainty 30 ps for setup and 8 ps for hold. Derates 5% on cells and nets, 10% on the SRAMs, whose
  only view is typical.
* The port budgets count from the mean clock arrival at the registers, as sign-off defines them
  (``at_mean_arrival`` in the constraints). The insertion delay therefore cancels, and what the ports
  see is the skew of their own registers to that mean, which sign-off bounds.
* The reset pins are the exception. In func each ends only on its synchronizer, so its paths are
  bounded to one core period (938 ps) from the pin, with an input delay of 0 and no reference register.
  ``scan_in[0]`` enters chain 0 at a register-port flop, so its budget counts from ``reg_clk``.
* Mode func holds ``scan_en`` and ``test_mode`` at 0, mode shift holds both at 1 and runs both clocks
  at 100 MHz.
* Each reset pin is synchronized on both edges by two flops in its own domain, and every register
  resets synchronously. An asynchronous assertion would reach ``key_ready`` and the clock-gate enables
  in the setup window of their receivers, and the shared key source would then miscount a beat.
  ``test_mode`` bypasses the synchronizers.
* Every ready, valid and acknowledge output is gated by its domain's synchronized reset, and the reset
  opens every clock gate so that gated registers see it. Each unit takes the synchronized core reset
  through a register of its own, so that its reset fanout and the clock-gate enables start inside the
  unit; the units' outputs stay gated until that copy falls, one cycle after the synchronizer's.
* The only crossings are the register handshake (request and acknowledge levels through ``bru_sync``).
  The address and write data are held from the request until it falls, and the core uses them only
  while the synchronized request is high, also while a ``TABLE_DATA_LO`` read waits for its table
  word. The read data is held from the core's acknowledge and taken with the synchronized
  acknowledge.
* Clock gates (ICGx1 in ``bru_clock_gate``) are enabled by slot valid bits and unit phases, with SE on
  ``scan_en``.

Scan
----

There are eight chains at the top. Chain k runs through row k >> 2: from ``scan_in[k]`` through a
share of the top's flops into the first tile's eastbound segment k & 3, through every tile of the row,
back through the westbound segment k & 3 of every tile, and out of the first tile to ``scan_out[k]``.
Each tile has four eastbound and four westbound segments whose pins face their neighbours. The flops
are swapped for scan flops and stitched by location by the project's own scripts after synthesis.
SDFH has only an inverted output, so every chain inverts at each flop. No chain ends on a
synchronizer's first stage.

The register-port flops (``reg_clk``) go first in chain 0, beside the register port, and hand over to
the core flops through a lockup latch (DLLx1) on ``reg_clk``. The latch is open only while
``reg_clk`` is low, so its output moves half a shift period after the register-port flops change.
The two shift clocks must rise together, driven from one tester clock, and the latch then covers any
difference between the insertion delays of the two trees.

Floorplan
---------

The tile places at 69.450 x 174.672 um (2.52 : 1) with 51.0% utilization, from 36,362 cells in its
flat synthesis. The clock tree and hold repair add about five points, which brings it to the 56% of
the requirements. The top outline is derived from that tile.

* Height. The two rows and the channel between them take 2 x 174.672 + 9.912 = 359.3 um, and 363.3 um
  with a 2 um core margin on each side. The outline is 364 um high.
* Width. From the west, the SRAM field takes 215.3 um, the spine 39.1 um, the north row's shift
  20.0 um, a row of four tiles 301.6 um and the strip east of the south row 10.1 um. With the margins
  the outline is 590 um wide, 1.62 times its height.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um^2)
   * - 20 x fakeram_256x128 (16.72 x 84 um)
     - 28,090
   * - 12 x fakeram_256x64 (16.72 x 42 um)
     - 8,427
   * - 1 x fakeram7_256x34 (8.93 x 42 um)
     - 375
   * - 8 tiles (69.450 x 174.672 um)
     - 97,047
   * - keep-out
     - 900
   * - top logic, channels, corridor, spine and margins
     - 79,921
   * - outline, 590 x 364 um
     - 214,760

The first synthesis of the full top gave about 90,000 cells, about 12,100 um^2 with its scan flops,
far over the planned 16,000 (finding D2 of the design review). Besides the pin channels, the
corridor, the spine, the area west of the south row and the empty SRAM slots give it about
37,000 um^2.

After the area work and the decomposer's port register the top synthesizes to 73,731 cells (run
``top-place-6``). The estimate is now 70,000 cells, taken from the units as synthesized rather than
from the plan's first guess, and the size ceiling is twice that. The feeder and the decomposer
hold three quarters of the cells, since the fixed schedule keeps a 128-bit word moving through each
of them in every cycle.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells at synthesis
   * - decomposer (rotate, fold, digit products, add-back, port register)
     - 32,193
   * - bank feeders (slices, tile paths, trackers, returns)
     - 27,833
   * - key buffer
     - 7,084
   * - ciphertext port
     - 2,153
   * - registers
     - 1,731
   * - sequencer
     - 1,419
   * - register port
     - 565
   * - reset synchronizers, SRAM wrappers and top glue
     - 753
   * - top
     - 73,731

The counts are the synthesized netlist's cells by instance, ties included and the tiles excluded.

Tile rows
^^^^^^^^^

* The core starts 2 um inside the die. The south row ends 10.1 um short of the core's east edge. That
  strip holds the ties of the last tile's return inputs and the scan turns, which in the first top
  run (``top-grt-1``) had no room by the die edge and routed across the tile.
* The north row sits 20.0 um further west than the south row, just enough to keep the 30 x 30 um
  keep-out at the north-east corner 2.1 um clear of it, and is mirrored (MX), so that every clock pin
  faces the row channel. Each micron of that shift is taken from the spine at the north row's entry.
* The tile pitch is 69.450 um plus an 8 um channel, rounded down to a multiple of 192 nm, which gives
  77.376 um and channels of 7.926 um. The row channel is 9.912 um.
* A south tile's lower edge is a multiple of 192 nm and a north tile's upper edge lies 24 nm above one,
  which keeps the link pins on track (section Row buses).
* The strip east of the north row holds the keep-out and no planned logic.

SRAM field
^^^^^^^^^^

* Ten columns of 16.72 um stand in pairs from the west edge of the core. The west column of a pair is
  mirrored (MY), so the pins of both face a shared 8 um pin channel, which holds the feeder slices of
  their banks. Pairs stand 2 um apart, and the field ends at 217.3 um.
* Each column has a south band (a 256x128 macro at the core edge and a smaller macro beside the
  corridor) and a north band, its mirror image. The 107.1 um between the bands form a corridor across
  the field at mid height, spanning the row channel.
* The south row's banks (0 to 7) take the south bands of columns 0 to 7 and the north row's banks (8
  to 15) their north bands, so the read lanes of one row never cross the other's. The key ring takes
  columns 8 and 9, against the spine.
* Among the small slots, the accumulator macros take columns 0 and 1, by the west-edge stream pins,
  the mask macro the south slot of column 2, and the twiddle tables columns 6 to 9. The slots of
  column 2 (north) to column 5 are empty and hold feeder logic.
* Only M6 runs east and west over a macro. About 5,400 M6 tracks cross the whole field, and in the
  corridor about 2,000 M4 and 2,500 M2 tracks run as well, about 9,900 in all. If all of the roughly
  5,600 SRAM signals that cannot face the spine directly crossed the field, they would take 57% of
  them, before the corridor's own logic takes its share of M2 and M4.

Top logic
^^^^^^^^^

* The spine is the 39.1 um strip between the field and the north row. Together with the area west of
  the south row under the north row's shift (about 59 x 175 um) and the corridor (217 x 107 um), it
  holds the feeders, the decomposer, the sequencer and the key buffer logic.
* The register port sits at the south edge beside its pins.
* The keep-out holds no cells and no signal or clock wire on any layer. The M8 and M9 mesh may cross
  it.

Clock tree and power
--------------------

* ``clk`` enters the west edge at mid height and runs east through the corridor to the row channel,
  then along it with balanced taps to the eight tile clock pins. Each tile's clock pin is mid-edge on
  the side that faces the row channel.
* We plan about 280 ps inside the tile and 300 ps from the port to a tile's pin, against the 595 ps
  insertion target, with a skew of 100 ps or less across all tiles.
* SRAM clock pins join the register tree after clock-tree synthesis. Each SRAM gets a buffer beside
  its clock pin, fed from a leaf of the register tree within 100 um whose arrival lies within 20 ps
  of the registers' mean, the nearest such leaf, and no leaf feeds more than two SRAMs. A leaf shared
  by nine SRAMs up to 97 um away clocked them about 250 ps late at FF after one global route (run
  ``top-grt-17``, ``runs/2026-12-29-sram-clocks.rst``).
* A register that the tree builder leaves more than 30 um from a branch buffer moves to a nearby
  leaf of the same arrival, or else gets a buffer of its own halfway along the wire.
* The tree builder clusters a clock net's sinks only above 200 of them. Below that its branch
  buffers drive the registers directly, and in run ``top-route-7`` one key staging entry's 124
  registers came out on leaves of 3 to 21 registers, one at 153 ps of slew. So before the tree is
  built, every clock gate with at most 200 registers spread over more than 50 um is copied, one
  copy for each group of about 16 registers within 60 um of half-perimeter, placed at the group's
  centre with the same enable (``clock_gate_split.tcl``).
* The port budgets count from the mean clock arrival of all of the clock's registers, and each port
  register must lie within 5% of the period (46.9 ps) of that mean. Once the tree is built, each gate
  or lone register on a ``clk`` port path that lies more than 8 ps from the mean moves to the net of
  the ungated tree, within 80 um, that brings it nearest the mean, in passes until none is over
  (``port_clock_balance.tcl``). This
  also brings the eight staging entries that share each key input to one arrival, which hold repair
  needs, since one buffer serves all eight.
* Tile grid: rails on M1 and M2, straps on M5 and M6, power pins on M6. Top grid: rails in the
  standard-cell areas with a pair of M5 straps every 5.4 um (10.8 um up to run ``top-route-7``), M5
  straps over the SRAMs, M7 straps over the tiles, and an M8 and M9 mesh, widest over the SRAM
  columns. The mesh's M5 straps stop 0.5 um from each SRAM, inside the rows' 1 um halo, so that
  they cross the last rail beside it. It is fed at bump sites, each rail on a 50 um grid, as points on the M9 straps
  under each bump's pad.
* The 3% static drop for each rail is shared as 2.5% for the top and 0.5% for the tile. The top counts
  6 mW for each 256x128 macro and 4 mW for each smaller one.

Power
-----

Sign-off times power at TT with the activity of the bench's workload run (six steps, 13,852 ns). On the
routed top of run ``top-route-8`` (sign-off run ``top-signoff-10``) it gives 490.6 mW. The SRAMs have a
typical view only, so every figure that includes them is an estimate.

.. list-table::
   :header-rows: 1

   * - Share
     - Power (mW)
     - Source
   * - top logic (standard cells outside the tiles: clock 16.6, registers 10.0, logic 28.3)
     - 54.8
     - sign-off's instance table and figures
   * - 20 SRAMs of 256x128, by their typical view
     - 62.0
     - same
   * - 12 SRAMs of 256x64 and one of 256x34, by their typical view
     - 39.6
     - same
   * - the SRAM allowance of the specification, 6 mW for each 256x128 and 4 mW for each smaller one
     - 172.0
     - added by sign-off to each SRAM instance (``power.macro_mw``)
   * - eight tiles at 20.27 mW each
     - 162.2
     - each tile counts with its own sign-off run (``tile-feed``, the tile's own bench activity)

Sign-off adds the allowance to what the SRAMs' views give, so each SRAM counts about 9 mW (256x128)
or 7 mW (smaller) in the total and in the drop analysis, against the specification's 6 and 4 mW. The
drop figures below are therefore on the safe side. The rows add up to sign-off's 490.6 mW within
rounding. Run ``top-route-7`` gave 486.6 mW, with 50.8 mW of top logic (clock 13.9, registers 10.8,
logic 26.2). The rise of 4.0 mW is mostly clock power, and its cause has not been traced.

The static drop is 0.32% on VDD and 0.34% on VSS in the tile (runs ``tile-feed`` and ``tile-feed-2``)
against its 0.5% share. At the top it is 1.77% on VDD (at ``u_bank_14``) and 2.34% on VSS (at
``u_bank_0``) in run ``top-route-8`` against its 2.5% (2.34% on both rails in run ``top-route-7``,
3.48% and 3.30% in run ``top-route-6``), so 2.09% on VDD and 2.68% on VSS in all, within 3%.

Known risks
-----------

Three hazards of this floorplan are followed on each routed top. The figures below come from the
routed top of run ``top-route-7`` and, where it has not been measured, from earlier runs, which are
named.

Hold against setup on the row links
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A tile-to-tile link carries 1,235 signals, and a row entry more. Its two ends are clocked by trees
that are balanced apart from each other, the tile's own tree behind its clock pin on one side and a
neighbour's tree or the top's tree on the other. A difference in arrival moves slack between setup and
hold on a whole bundle, and hold buffers that make up for it take the setup margin of the same paths.

The table gives the flat timing of run ``top-route-7`` in mode func (``flow/checks/flat_timing.tcl``
on sign-off's netlists and extraction), south row first in each cell. The clock difference is the
capture side's mean register arrival less the launch side's, from the clock-tree check of the same
run. For the top, the mean is taken over all 12,074 of its clock pins.

.. list-table::
   :header-rows: 1

   * - Link (south / north)
     - Setup SS (ps)
     - Hold SS (ps)
     - Setup FF (ps)
     - Hold FF (ps)
     - Clock SS (ps)
     - Clock FF (ps)
   * - top to tile 0
     - 59.2 / 38.9
     - 44.3 / 82.0
     - 338.6 / 364.4
     - 13.9 / 49.9
     - -25.2 / -25.9
     - -20.4 / -21.1
   * - tile 0 to tile 1
     - 418.0 / 419.0
     - 58.6 / 58.1
     - 635.9 / 637.1
     - 19.4 / 18.8
     - -0.6 / 0.2
     - -0.9 / -0.1
   * - tile 1 to tile 2
     - 408.7 / 408.7
     - 55.7 / 56.3
     - 631.2 / 630.8
     - 16.4 / 17.1
     - -3.8 / -4.0
     - -1.9 / -2.1
   * - tile 2 to tile 3
     - 417.1 / 418.3
     - 59.7 / 59.5
     - 635.8 / 636.4
     - 21.4 / 19.7
     - -0.9 / -0.8
     - -0.9 / -0.8
   * - tile 3 to itself, through the east strip
     - 524.4 / 524.7
     - 184.8 / 184.6
     - 721.1 / 721.2
     - 82.8 / 82.7
     - 0.0 / 0.0
     - 0.0 / 0.0
   * - tile 3 to tile 2
     - 315.3 / 315.9
     - 70.7 / 69.9
     - 599.4 / 599.8
     - 24.4 / 23.8
     - 0.9 / 0.8
     - 0.9 / 0.8
   * - tile 2 to tile 1
     - 311.2 / 312.9
     - 59.8 / 59.8
     - 595.7 / 596.9
     - 18.2 / 18.0
     - 3.8 / 4.0
     - 1.9 / 2.1
   * - tile 1 to tile 0
     - 313.9 / 314.1
     - 69.2 / 69.8
     - 598.9 / 598.6
     - 23.3 / 24.0
     - 0.6 / -0.2
     - 0.9 / 0.1
   * - tile 0 to top
     - 33.3 / 17.0
     - 57.1 / 50.2
     - 217.1 / 190.5
     - 8.3 / -7.5
     - 25.2 / 25.9
     - 20.4 / 21.1

* Along a row the tiles' mean arrivals agree within 5 ps at both corners. Every tile-to-tile link
  keeps at least 311 ps of setup at SS and 16.4 ps of hold at FF, so the risk does not show there.
* The top's registers come 20 to 26 ps after the tiles' on average. Setup into and out of the row
  entries is the tight side at SS (17.0 ps out of ``u_tile_north_0``), and hold out of
  ``u_tile_north_0`` misses by 7.5 ps at FF on 23 endpoints, into the feeder's north return
  registers, whose clock lands 130 ps after the launching tile register's. The tile's fast view puts
  that arc about 7 ps later than flat timing does, so the top's own timing passes it; the route
  stage now repairs with the tiles' arcs derated for it (``runs/2026-12-28-key-port-tree.rst``).
* In run ``top-route-6`` setup into ``u_tile_north_0`` missed by 78.0 ps at SS and hold out of it by
  88.8 ps at FF (271 endpoints), and in run ``top-route-5`` the hold repair had put 919 HB4 cells
  on the return outputs of ``u_tile_north_0``, timed with views whose register clocks came late
  (design review D10).


Read data converging on the first tiles
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Every read of the SRAM field reaches a row through the west edge of its first tile. That tile takes
four forward slots (1,068 inputs) from the feeder and gives back four return slots (564 outputs, 20 of
them unconnected at the top). The lanes of all ten columns turn into the spine beside the corridor,
and only M6 crosses a macro.

.. list-table::
   :header-rows: 1

   * - Global route
     - Overflow after 5 extra iterations
     - After 10
     - After 15
     - End
   * - ``top-grt-5`` (routed as ``top-route-5``)
     - 64
     - 10
     - not reported
     - 0 after 13
   * - ``top-grt-6``
     - 95
     - 21
     - 9
     - 0 after 19

* After five iterations most of the overflow lies over the north band of the field (47 of 64 units
  and 74 of 95). The overflow that lasts longest sits in both runs at the south-east corner of the
  north twiddle table of column 9 (x = 216.6 to 217.7 um, y = 234.8 to 237.1 um), where the corridor
  meets the spine below the north row's entry. All 10 units of ``top-grt-5`` after ten iterations lie
  there, and 20 of 21 and 8 of 9 of ``top-grt-6`` after ten and fifteen. Among the nets there are
  the twiddle read data (``table_rdata``) and nets of the feeder's north return and row tracker.
* Both routes end with no overflow, at 30.4% and 30.7% of M6 and 28.1% and 29.4% of all layers. The
  detailed route of run ``top-route-5`` ended with no violation.
* The routed top of run ``top-route-7`` comes from a route stage that ends with a whole global
  route (run ``top-grt-9``), which left no overflow, with M5 at 36.1% of its capacity; the next top's
  (run ``top-grt-11``) has none either, at 38.2%. The detailed route of run ``top-route-7`` ended
  with no violation.
* In its flat timing the paths into the first tiles pass: setup +59.2 ps into ``u_tile_south_0`` and
  +38.9 ps into ``u_tile_north_0`` at SS, hold +44.3 and +82.0 ps at SS and +13.9 and +49.9 ps at FF.
  In run ``top-route-5`` setup into ``u_tile_south_0`` had missed by 23.3 ps, with the feeder's slot
  register clocked 175 ps after the tile's.

.. figure:: ../runs/trona_bru_congestion.png

   Global route of run ``top-grt-6`` after its last extra iteration, macros and tiles in grey,
   overflow in red. No gcell overflows, so the map shows no red.

Keep-out at the north-east corner
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The keep-out covers x = 560 to 590 um and y = 334 to 364 um. The north row spans y = 186.888 to
361.560 um and shares 27.6 um of height with it. At the south row's origin (x = 276.288 um) the north
row would end at 577.866 um, 17.9 um inside the keep-out. The floorplan script puts the row's east
edge 2 um clear of the keep-out and rounds its origin down to a multiple of 192 nm. The row then
starts at 256.320 um and ends at 557.898 um, 2.102 um clear, and the shift is 19.968 um.

.. list-table::
   :header-rows: 1

   * - Item
     - Shifted north row
     - Unshifted north row
   * - Spine at the north row's entry
     - 39.068 um
     - 59.036 um
   * - Spine area beside the north row
     - 6,824 um^2
     - 10,312 um^2
   * - Trunk from the port to each tile pin
     - 543 um, 11 buffer stages
     - 543 um, 12 buffer stages
   * - Trunk wire, horizontal runs
     - 806 um, 23 buffers
     - 736 um, 24 buffers

* The spine width is the floorplan script's report (FLW-0945) in runs ``top-route-5`` and
  ``top-grt-6``. The unshifted figure is the south row's origin less the field's east edge at
  217.252 um, and the areas take the tile height of 174.672 um.
* The trunk figures follow from the trunk script's rules (a chain of stages at most 60 um apart to the
  mean of the eight clock pins, then a balanced split along the row channel) and the pin positions.
  The 23 trunk buffers of run ``top-grt-6`` stand where these rules put them (the register tree's
  delay stage is not counted). The tree is balanced, so the shift moves its root 10 um west and
  leaves every pin 543 um from the port. The pins of a north and a south tile then stand 19.968 um
  apart, and each needs a leaf run of about 10 um. The change of insertion delay has not been
  estimated.

The wire into the first tiles is measured on each run's database by ``flow/scripts/entry_wires.tcl``.
For every forward input it sums the Manhattan distances between pin centres along the repeater chain
back to the flop that launches it, and for every return output along the chain to the farthest flop
that takes it. The north row's entry is the shifted one, and the south row's serves as the
comparison. The rows of run ``top-route-5`` come from an earlier session with the same method; the
script gives run ``top-grt-6``'s figures again on the routed top of run ``top-route-6``, within
0.4 um on the medians.

.. list-table::
   :header-rows: 1

   * - Run
     - Row
     - Forward inputs, mean / median / max (um)
     - Return outputs, mean / max (um)
   * - ``top-route-5``
     - south
     - 96.4 / 63.4 / 293.4
     - 30.4 / 160.8
   * - ``top-route-5``
     - north
     - 100.1 / 99.8 / 261.9
     - 12.7 / 53.4
   * - ``top-route-6``
     - south
     - 111.4 / 81.8 / 333.2
     - 16.3 / 86.7
   * - ``top-route-6``
     - north
     - 101.6 / 110.0 / 243.9
     - 12.7 / 51.4
   * - ``top-route-7``
     - south
     - 111.3 / 81.8 / 333.2
     - 16.3 / 86.7
   * - ``top-route-7``
     - north
     - 102.0 / 114.5 / 243.9
     - 12.9 / 51.4

* The north row's forward wires are within 10 um of the south row's on average and 31 and 89 um
  shorter at the worst, although their median is 28 to 37 um higher. The shift shows no cost in wire
  length into the north row. What it takes is spine area beside the row.
* The floorplan check measures no distance at the corner. It fails on any instance that overlaps the
  30 x 30 um box, on a routing layer up to M7 without an obstruction over it, on a missing hard
  placement blockage and on a supply shape below the M8 and M9 mesh inside it. It passes on the
  placements of runs ``top-route-5`` and ``top-grt-6``. The floorplan script stops if the north row
  reaches into the keep-out (FLW-941) or the spine falls under 10 um (FLW-944).

Verification
------------

* The reference model (``model/trona_model.py``) fixes the arithmetic and checks its own transform
  against floating point (``--selftest``).
* The cycle model (``model/cycle_model.py``) runs the schedule of this note with real values and stops
  on any bank, ring or slot conflict, on a read before its write and on a wrong tag. It matches the
  reference model bit for bit over several steps and masks.
* The top-level testbench is written from the interface note and checks the final accumulator against
  the reference model. Its runs and their purpose are listed in the README's verification table.
