Trona-BRU interface
===================

Trona-BRU runs the 630 CMux steps of TFHE gate bootstrapping for one ciphertext at a time.
The host loads the initial accumulator and the mask coefficients on the ciphertext-in stream,
the bootstrapping key arrives on the key stream, and the final accumulator leaves on the
ciphertext-out stream. Thirty-two units share one key stream in lockstep. A register port in its
own clock domain controls the unit and reads its status.

Every port below is synchronous to the clock named in its row. Inputs are sampled on the rising
edge, and outputs change only after a rising edge.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.066 GHz
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - Core reset, active low
   * - ``key_valid``
     - in
     - 1
     - ``clk``
     - A key beat is on ``key_data``
   * - ``key_ready``
     - out
     - 1
     - ``clk``
     - The unit has room for at least five more beats
   * - ``key_data``
     - in
     - 128
     - ``clk``
     - Key beat or twiddle-table beat
   * - ``ct_in_valid``
     - in
     - 1
     - ``clk``
     - A ciphertext-in beat is on ``ct_in_data``
   * - ``ct_in_ready``
     - out
     - 1
     - ``clk``
     - The unit takes the beat
   * - ``ct_in_data``
     - in
     - 64
     - ``clk``
     - Ciphertext-in beat
   * - ``ct_out_valid``
     - out
     - 1
     - ``clk``
     - A ciphertext-out beat is on ``ct_out_data``
   * - ``ct_out_ready``
     - in
     - 1
     - ``clk``
     - The host takes the beat
   * - ``ct_out_data``
     - out
     - 64
     - ``clk``
     - Ciphertext-out beat
   * - ``reg_clk``
     - in
     - 1
     -
     - Register clock, 200 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - ``reg_clk``
     - Register-port reset, active low
   * - ``csr_req``
     - in
     - 1
     - ``reg_clk``
     - Register request
   * - ``csr_write``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write, 0 for a read
   * - ``csr_addr``
     - in
     - 16
     - ``reg_clk``
     - Byte address of a 32-bit register
   * - ``csr_wdata``
     - in
     - 32
     - ``reg_clk``
     - Write data
   * - ``csr_ack``
     - out
     - 1
     - ``reg_clk``
     - Register acknowledge
   * - ``csr_rdata``
     - out
     - 32
     - ``reg_clk``
     - Read data, valid while ``csr_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - Test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - Scan chain outputs

In functional mode ``scan_en`` and ``test_mode`` must be 0. The scan chains are described in the
plan, section Scan.

Number formats
--------------

A torus value is a 32-bit unsigned integer taken modulo 2^32. A complex value is two 30-bit
two's-complement fields in a 64-bit slot, with the real part in bits 29:0 and the imaginary part in
bits 59:30. Bits 63:60 of a slot are spare. The transform, its rounding and its scaling are defined
in the plan, section Arithmetic.

Streams
-------

Every stream transfers a beat in each cycle in which its valid and ready are both high. A beat that
is presented with valid high must stay unchanged until it is taken or until a core reset takes
effect.

Key stream
^^^^^^^^^^

The key stream carries key passes and twiddle-table loads. Bit 63 of the first beat of either is a
start marker, and bit 127 of that beat tells them apart (0 for a key pass, 1 for a table load). In
every other beat bits 63 and 127 are 0. Spare bits 62:60 and 126:124 must be 0.

A key pass holds the key of one bootstrapping, ``STEPS`` x 3,072 beats, in this order:

* steps n = 0 to ``STEPS`` - 1
* digits d = 0 to 5 within a step (digit 3P + i - 1 is digit i of polynomial P, with A = 0 and B = 1,
  and digit 1 the most significant)
* halves h = 0 and 1 within a digit
* beats j = 0 to 255 within a half

Beat (n, d, h, j) carries K(d,0)[l] in bits 63:0 and K(d,1)[l] in bits 127:64, at leaf position
l = 256h + 64 j[2:1] + 2 j[7:3] + j[0] (bit fields of j, so that j = 0 to 7 carry positions 0, 1,
64, 65, 128, 129, 192 and 193). K(d,p) is the key spectrum that multiplies digit d into output
polynomial p. The order follows the multiply-accumulate, which takes one position pair from each of
the four tiles of a row at a time. The plan, section Arithmetic, defines leaf positions, the scaling
of a key spectrum and its saturation to 30 bits.

A table load holds the quarter-wave twiddle table in 128 beats. Beat b carries table word 2b in bits
63:0 and word 2b + 1 in bits 127:64 (the marker and flag bits of beat 0 are outside the table word,
whose bits 63:62 are 0). Table word w holds T[w] in bits 29:0 and T[512 - w] in bits 61:32, with
T[w] = floor(2^28 cos(pi w / 1024) + 0.5). A load writes all eight tables.

The unit takes a table load if ``STATUS.BUSY`` is low in the cycle in which its marker is on the
port, and drops the whole load otherwise, because the tables are in use. A marker in the cycle right
after the transfer of the last ciphertext-out beat is therefore dropped, and one in the cycle after
that is taken (section One bootstrapping). A dropped load leaves the tables and
``STATUS.TABLE_VALID`` unchanged. A load that is taken sets ``TABLE_VALID`` once its last word is
written, and ``TABLE_VALID`` stays set through any later load. Note that while the unit is taking a
key pass or a table load it counts every beat as part of it, so a marker inside one is not seen.
After a core reset a key pass must not start before a table load, though its marker may follow the
last beat of that load at once.

The tables take one word a cycle, so they use a table beat every two cycles and take 256 cycles to
write a load. Beats that arrive faster wait in the key buffer's staging queue, which takes the first
beats at full rate, and ``key_ready`` falls before it fills. After those first beats a source that
follows ``key_ready`` is held to one beat every two cycles.

Unlike the other streams, the key stream has no transfer handshake: the unit takes a beat in every
cycle in which ``key_valid`` is high while it is out of reset, and never refuses one. ``key_ready``
is flow control. The source may raise ``key_valid`` in cycle t only if ``key_ready`` was high in at
least one of cycles t - 4 to t - 1, so a source that sees ``key_ready`` one cycle late, or that needs
up to four cycles to stop, never overruns the unit. Beats that the unit takes while it has not joined
a pass are dropped.

Joining a pass
^^^^^^^^^^^^^^

The unit samples ``CONTROL.JOIN`` at each key-pass marker.

* If ``JOIN`` is 1, the unit joins the pass: it buffers the pass's beats and runs the pass on the
  loaded ciphertext. If no ciphertext has been loaded yet, the unit waits for it and its buffer
  fills, so ``key_ready`` falls and the shared stream stalls until the ciphertext arrives.
* If ``JOIN`` is 0, the unit drops the whole pass, holding ``key_ready`` high.

``JOIN`` is cleared by a core reset, so a unit that leaves reset never stalls the others. A unit
that leaves reset in the middle of a pass drops beats until the next marker. The key source must
leave out the ``key_ready`` of a unit held in reset when it forms the ANDed ready of the 32 units.
The host sets ``JOIN`` after it has loaded, or while it is about to load, the ciphertext for the next
pass, and clears it when it has no more work.

Ciphertext in
^^^^^^^^^^^^^

A ciphertext is 1,024 accumulator beats followed by ceil(``STEPS`` / 3) mask beats.

.. list-table::
   :header-rows: 1

   * - Beats
     - Bits
     - Contents
   * - 0 to 1,023 (beat m)
     - 31:0
     - A[m], coefficient m of the accumulator's mask polynomial
   * -
     - 63:32
     - B[m], coefficient m of the accumulator's body polynomial
   * - 1,024 + i
     - 10:0, 21:11, 32:22
     - mask coefficients a[3i], a[3i + 1], a[3i + 2] (0 to 2,047)
   * -
     - 63:33
     - 0

The host computes the initial accumulator (the test polynomial rotated by the ciphertext's body).
Mask coefficients past ``STEPS`` - 1 in the last beat are ignored. ``STEPS`` must not change between
the first beat of a ciphertext and the end of its bootstrapping, because it sets both the number of
mask beats and the length of the key pass. ``ct_in_ready`` is high from
the end of a core reset until the last beat of a ciphertext has been taken, and rises again within
16 cycles after that ciphertext's last output beat has left on the ciphertext-out stream.

Ciphertext out
^^^^^^^^^^^^^^

When a bootstrapping ends, the unit sends the final accumulator as 1,024 beats in the layout of the
first 1,024 ciphertext-in beats. The host may hold ``ct_out_ready`` low. Note that a unit whose
output is not taken will not start its next ciphertext, and its key buffer then fills and stalls the
shared stream.

One bootstrapping
^^^^^^^^^^^^^^^^^

For each step n the unit forms D = X^a[n] ACC - ACC, splits D into six digit polynomials, transforms
them, multiplies them by the step's key spectra and adds the rounded inverse transform into ACC. The
reference model fixes every bit of this. A step takes a fixed number of cycles when the key stream
keeps up at a fixed lag, whatever the mask coefficient and the data (Trona-BRU integration notes,
section Key stream across 32 units). ``STATUS.BUSY`` is high from the first step until the last
ciphertext-out beat has been taken, and low from the second cycle after the one in which that beat
is transferred. A joined pass that waits for its ciphertext shows ``JOINED`` without ``BUSY``.
``JOINED`` falls once the pass's last key beat has been taken. ``STEP`` and ``STEP_CYCLES`` keep
their last values after a bootstrapping. ``STEP_CYCLES`` is written at the start of every step from
step 1 on, so its first value covers step 0, and once more when the closing add-back pass after the
last step starts, so its last value covers the last step. With ``STEPS`` = 1 it is written only
then.

Registers
---------

Registers are 32 bits wide at byte addresses. Reads of an address not listed, or not a multiple of
4, return 0, and writes to it are ignored. Writes to read-only registers are ignored. All are
acknowledged. Fields not listed read 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x5442_0100
     - Identification
   * - 0x0004
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``JOIN``
   * - 0x0008
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``BUSY``, bit 1 ``LOADED`` (a ciphertext is loaded and waits for a pass), bit 2
       ``JOINED`` (the unit is in a key pass), bit 3 ``TABLE_VALID``, bit 4 ``OUT_PENDING``
       (set from the end of the bootstrapping, before the first ciphertext-out beat, until the last
       beat has been taken)
   * - 0x000C
     - ``STEP``
     - RO
     - 0
     - Index of the step in progress, bits 9:0
   * - 0x0010
     - ``STEP_CYCLES``
     - RO
     - 0
     - Cycles from the start of the last completed step to the start of the next, bits 15:0,
       saturating at 65,535
   * - 0x0014
     - ``DONE_COUNT``
     - RO
     - 0
     - Ciphertexts completed since the core reset, each counted when its last ciphertext-out beat
       has been taken
   * - 0x0018
     - ``STEPS``
     - RW
     - 630
     - Steps in a bootstrapping, bits 9:0. A write whose bits 9:0 are 0 or more than 630 is ignored,
       and bits 31:10 of a write are ignored. The value is taken at each key-pass marker. Every unit
       on one key stream must hold the same value.
   * - 0x0020
     - ``TABLE_INDEX``
     - RW
     - 0
     - bits 7:0 table word w, bits 10:8 table (tile) t
   * - 0x0024
     - ``TABLE_DATA_LO``
     - RO
     - 0
     - Reads word w of table t, returns bits 31:0 and captures bits 63:32
   * - 0x0028
     - ``TABLE_DATA_HI``
     - RO
     - 0
     - Bits 63:32 captured by the last ``TABLE_DATA_LO`` read

A register write takes effect in the core clock domain before ``csr_ack`` rises. A write to
``CONTROL`` and a key-pass marker in the same core cycle: the marker sees the old ``JOIN``. A
``TABLE_DATA_LO`` read during a bootstrapping waits for a cycle in which the feeder does not read
that table, which happens at least once in every step, so its acknowledge can take one step.

Register handshake
^^^^^^^^^^^^^^^^^^

Accesses use a four-phase handshake on ``reg_clk``.

#. The host sets ``csr_write``, ``csr_addr`` and ``csr_wdata`` and raises ``csr_req``. They must
   stay unchanged while ``csr_req`` is high.
#. The unit performs the access in the core domain and raises ``csr_ack``. For a read,
   ``csr_rdata`` is valid while ``csr_ack`` is high.
#. The host lowers ``csr_req``.
#. The unit lowers ``csr_ack``. The host must not raise ``csr_req`` again before ``csr_ack`` is low.

At most one access is in flight, so requests cannot meet on one register. A ``csr_req`` lowered
before its ``csr_ack`` withdraws the request without an acknowledge, though the core may already have
performed it.

The request and the acknowledge each reach the other clock through a two-flop synchronizer, and the
core answers a synchronized request one ``clk`` cycle after it arrives. ``clk`` must run at least
three times as fast as ``reg_clk``. ``reg_clk`` may stop between and during accesses, though it must
run while ``reg_rst_n`` is asserted. The port takes a request at the first rising edge of
``reg_clk`` that sees ``csr_req`` high once the acknowledge of the previous access has cleared, and
at the earliest at the third edge after the edge that saw ``csr_req`` low, if the port had taken
that request. A request withdrawn before it was taken adds no wait. The wait applies after a
withdrawn request too, because an acknowledge that the core raised just before the request ended
(for an access that was withdrawn, or repeated after a core reset) can still be on its way through
the core and the two synchronizer stages. For an access that the core serves at once (a
``TABLE_DATA_LO`` read can wait), the handshake then runs as follows, counted in rising edges of
``reg_clk``:

* ``csr_ack`` rises at the third edge after the one that took the request.
* ``csr_ack`` falls at the first edge that sees ``csr_req`` low.
* The next request is taken at the third edge after the one at which ``csr_ack`` fell, or later if
  ``csr_req`` rises later. A request raised in the cycle after ``csr_ack`` falls therefore waits two
  cycles and is acknowledged 5 cycles after the first edge that sees it.

In each crossing the core takes three ``clk`` cycles (two synchronizer stages and the acknowledge
register), and the figures above assume that they end before the next ``reg_clk`` edge. At 1.066 GHz
they take 2.8 ns of the 5 ns ``reg_clk`` cycle, so the figures hold at every phase of the two clocks.
At the 3:1 limit the three ``clk`` cycles fill the ``reg_clk`` cycle, and a ``clk`` edge in the
sampling window of a ``reg_clk`` edge can delay a change by one edge. Each crossing then takes 3 or 4
cycles.

For back-to-back accesses, a host that acts in the cycle in which it sees ``csr_ack`` change lowers
``csr_req`` so that the port sees it low at the edge after ``csr_ack`` rose. A host that registers
``csr_ack`` on ``reg_clk`` is seen one edge later. Either host raises the next request before the port
can take it, so only the fall of ``csr_req`` adds to the period. The period counts from one rise of
``csr_ack`` to the next.

.. list-table::
   :header-rows: 1

   * - Figure (``reg_clk`` cycles)
     - ``clk`` at 1.066 GHz
     - ``clk`` at three times ``reg_clk``
   * - Single access, from the edge that takes ``csr_req`` to ``csr_ack`` high
     - 3
     - 3 or 4
   * - From the fall of ``csr_ack`` to the edge that takes the next request
     - 3
     - 3 or 4
   * - Back-to-back period, host acting in the same cycle
     - 7
     - 7 to 9
   * - Back-to-back period, host registering ``csr_ack``
     - 8
     - 8 to 10

Resets
------

Each reset pin is synchronized on both edges to its own clock by two flip-flops, so a reset takes
effect at the ports two cycles after its pin falls and ends two cycles after it rises. Each unit of
the core and the first tile register the synchronized core reset once more, so they are held in reset
one cycle longer, and the later tiles one further cycle each. Its clock must run during the reset. In test mode the synchronizers are bypassed. The table below gives the minimum length of
each reset, which covers the synchronizer, the row-bus registers that carry the reset to the last
tile, and the handshake synchronizers.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Keeps
   * - ``rst_n``
     - 16 ``clk`` cycles
     - the sequencer, the key buffer and its pass state, the ciphertext ports and the loaded
       ciphertext, every tile pipeline, ``CONTROL``, ``STEPS``, ``STATUS``, ``STEP``,
       ``STEP_CYCLES``, ``DONE_COUNT``, ``TABLE_INDEX``, ``TABLE_DATA_HI``
     - SRAM contents (the twiddle tables among them, though ``TABLE_VALID`` is cleared)
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles
     - the register-port handshake (``csr_ack`` low, a pending request dropped)
     - every core register and the bootstrapping in progress

While ``rst_n`` is asserted (from two cycles after the pin falls), ``key_ready``, ``ct_in_ready``
and ``ct_out_valid`` are 0, beats on the key and ciphertext streams are not taken, and register
accesses are not served. They stay 0 for one cycle more while the units' own copies of the reset
fall, so ``key_ready`` and ``ct_in_ready`` rise in the first cycle after the units leave reset,
three cycles after the pin rises. The unit takes key and ciphertext beats from the cycle in which
these outputs rise, and a source may count the unit as held in reset until then. A register access
that is pending when the core reset ends is served then.

A ``reg_rst_n`` reset alone leaves the core running. A write whose request the core has already seen
is performed even if the register port is reset before its acknowledge, and a request that the core
has not seen is dropped. After its reset, the register port takes no ``csr_req`` until the core has
lowered its acknowledge, so a later access never completes on the acknowledge of an earlier one. The
host must lower ``csr_req`` while ``reg_rst_n`` is asserted.

An access that the core served just before a core reset is acknowledged after the reset ends but is
not performed again. A request seen while both domains are in reset is not performed. When both
resets are applied together, ``rst_n`` must stay asserted until at least 4 ``reg_clk`` cycles after
``reg_rst_n`` falls, so that the register port's reset reaches the core first.
