=========================
Fantail-KVA specification
=========================

Fantail-KVA computes decode attention for one KV head over a 4-bit quantized
KV cache. A sequence arrives on the ingress as a header, four BF16 query heads
of dimension 128 and a stream of 32-token pages. The block returns the four
attention outputs, 512 BF16 values, as one 32-beat message on the egress. The
host scales the query by log2(e)/sqrt(128), so the scores are base-2 logits.

The block is built in ASAP7 at 1.067 GHz (937 ps) as two levels. The top,
``fantail_kva``, holds the buffers, the dequantizer, the sequencer, the spine,
the softmax and the normalizer. Sixteen copies of one hardened tile,
``kva_tile``, sit in two rows of eight, and tile k owns channels 8k to 8k+7.
Tiles 0 to 7 form row 0 (channels 0 to 63) and tiles 8 to 15 form row 1
(channels 64 to 127). Row position i of a row is tile i of row 0 or tile 8+i of
row 1.

Everything you see at the top's ports and registers is given in the interface
specification. This document gives the structure, the numerics, the internal
timing and the physical plan.


Block plan
==========

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Unit
     - Module
     - Work
   * - Ingress
     - ``kva_ingress``
     - Parses beats. Sends codes to the page buffer, key scales to the
       key-scale bank, value scales to the scale buffer and query slices to
       the tiles.
   * - Page buffer
     - ``kva_page_buffer``, four ``kva_sram_256x64``
     - SRAMs 0 and 1 hold key codes, SRAMs 2 and 3 value codes, for two page
       slots (words 0 to 127 and 128 to 255). A 128-bit beat writes one word
       into each SRAM of a pair in one cycle.
   * - Scale buffer
     - ``kva_scale_buffer``, one ``kva_sram_256x64``
     - Value scales of both slots, 32 words a page.
   * - Key-scale bank
     - in ``kva_dequant``
     - Two banks of 128 (scale, zero) pairs, 8,192 flops. One bank fills from
       the next page's key-scale beats while the other serves the current
       page.
   * - Sequencer
     - ``kva_sequencer``
     - Schedules work in 8-cycle frames on a fixed grid. A frame carries the key
       wave of one token and the value wave of the oldest token whose
       probabilities are ready.
   * - Dequantizer
     - ``kva_dequant``
     - 16 key and 16 value elements a cycle, one slice per row and slot.
   * - Spine
     - ``kva_spine``
     - For each row, a key slot and a value slot a cycle, with one register
       stage per tile pitch, and each position's selects and strobes delayed
       exactly as much as the data.
   * - Tile
     - ``kva_tile`` (16 copies)
     - Query-key partial scores with the west-to-east chain, and value
       accumulation.
   * - Softmax
     - ``kva_softmax``, ``kva_exp_table``
     - Adds the two row sums, keeps the running maximum and the denominator of
       each head.
   * - Normalizer
     - ``kva_normalize``
     - Divides each drained word by its head's denominator and rounds to BF16.
   * - Egress
     - ``kva_egress``
     - Output buffer and message queue, 32 beats of 16 BF16 per message.
   * - Registers
     - ``kva_regs``
     - AXI4-Lite control, status, sticky error flags and counters.

SRAMs, clock gates and reset synchronizers sit behind the wrappers
``kva_sram_256x64``, ``kva_clock_gate`` (around ``ICGx1_ASAP7_75t_R``, with
``test_enable`` tied to ``scan_en``) and ``kva_reset_sync``. The SRAM wrapper
reads ``mem[address]`` into ``read_data`` for the next cycle, returns the old
word on a write and holds ``read_data`` while disabled. Every flop other than
the four synchronizer stages has a synchronous reset or none. The block has no
latch and no other asynchronous reset.


Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 15 15 20 50

   * - Clock
     - Port
     - Period
     - Use
   * - ``clk``
     - ``clk``
     - 937 ps
     - Everything but the register block. 17.07 GB/s over a 16-byte beat is
       1.0669 GHz.
   * - ``axi_clk``
     - ``axi_clk``
     - 1874 ps
     - AXI4-Lite register block.

``axi_clk`` is the chip clock controller's divide-by-2 of ``clk``, delivered on
its own port with a rising edge on every second rising edge of ``clk``. The
constraints declare it synchronous to ``clk``, so a path between the domains is
timed as a single-cycle ``clk`` path and needs no synchronizer. An event that
the core raises for one ``clk`` cycle is kept for two ``clk`` cycles in a
two-stage shift register, and the register block adds both stages at every
``axi_clk`` edge. Each event is then counted exactly once.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Mode
     - Clocks
     - Settings
   * - ``func``
     - ``clk`` 937 ps, ``axi_clk`` 1874 ps
     - ``scan_en`` and ``scan_mode`` at 0
   * - ``shift``
     - both clock ports at 10 ns (100 MHz)
     - ``scan_en`` and ``scan_mode`` at 1

Every mode has 28 ps setup and 8 ps hold uncertainty and 5% OCV on cells and
nets, and 10% on the SRAMs, whose only timing view is typical. Setup is signed
off at SS (0.63 V, 100 C) and hold at both SS and FF. The ports have these
budgets in ``func``:

.. list-table::
   :header-rows: 1
   :widths: 25 15 20 40

   * - Interface
     - Clock
     - Input and output delay
     - Edge
   * - Ingress
     - ``clk``
     - 420 ps
     - west
   * - Egress
     - ``clk``
     - 375 ps
     - east
   * - AXI4-Lite
     - ``axi_clk``
     - 940 ps
     - north
   * - Scan
     - both, in ``shift``
     - 4 ns (40% of 10 ns)
     - south

The reset pins are asynchronous. Their paths to the asynchronous pins of the
synchronizer stages are not timed, because the synchronizer resamples the
release. The synchronizer outputs and everything after them are timed as
ordinary ``clk`` or ``axi_clk`` paths.


Resets
======

``rst_n`` resets the ``clk`` domain and ``axi_rst_n`` the ``axi_clk`` domain.
Both are active low. Each passes a ``kva_reset_sync`` in its own domain, two
``DFFASRHQNx1`` stages that assert at once and release after two rising edges.
While a domain is in reset its ports accept nothing. ``ingress_ready`` and
``egress_valid`` are ANDed with the ``clk`` synchronizer output, and the AXI
ready and valid outputs with the ``axi_clk`` synchronizer output. That output
falls as soon as the reset pin falls, so no transfer happens on the edge at
which a reset is asserted.

Core reset alone
----------------

The synchronized ``clk`` reset travels to the tiles through
``RESET_PIPE_STAGES`` = 4 flops in the spine channel. The top holds its own
logic in reset while the synchronizer output or any of these stages is low, so
a pulse of one cycle still resets the far tiles before the top lets traffic in.
The tile samples its ``rst_n`` pin into its input flop and then clears its
accumulators and flags and drives ``chain_out_valid`` low.

A ``clk`` reset alone has these effects:

* The sequence in flight is discarded, together with its page slots, scales,
  probabilities and denominators.
* The output message in flight is truncated. Its remaining beats and its
  ``egress_last`` are never sent, and it is not counted in ``MESSAGES``.
* The registers keep their contents, including ``CONTROL`` and
  ``TOKEN_LIMIT``. Events still in the two-stage shift registers can be lost.
  ``STATUS.BUSY`` reads 0 from the reset on.
* After the release, a header is expected. Beats without ``ingress_first`` are
  accepted, dropped and counted in ``DROPPED`` until a header comes.

After ``rst_n`` rises, the top stays in reset for two synchronizer edges and
four pipeline edges. The interface specification, section Resets at the ports,
gives the cycles you see at the ports.

Register reset alone
--------------------

An ``axi_clk`` reset alone returns every register to its reset value and drops
the AXI transaction in flight without a response. The core keeps running with
the configuration it latched at the current sequence's header. A header
accepted while ``axi_rst_n`` is held sees the reset values (``ENABLE`` 1,
``TOKEN_LIMIT`` 0xFFFF). Events from the core that arrive while the registers
are held in reset are lost. The register block leaves reset two ``axi_clk``
edges after ``axi_rst_n`` rises.

Scan mode
---------

With ``scan_mode`` at 1 both synchronizers are bypassed, so ``rst_n`` and
``axi_rst_n`` drive the reset nets directly in both directions. During shift
you must hold both reset pins high. The reset pipeline to the tiles consists
of scan flops and shifts with the chains. Because the tile reset is synchronous
and acts on the functional data input, the shifted values never disturb the
chains. The clock gates are forced on through ``scan_en``. During capture
(``scan_en`` at 0) the reset pins act directly and the tile reset follows the
captured pipeline values.


Numerics
========

The reference model implements these rules bit-exactly.

Formats and rounding
--------------------

BF16 has 1 sign, 8 exponent (bias 127) and 7 fraction bits. FP32 is IEEE
single precision. The following rules apply everywhere:

* An input with exponent 0 (zero or subnormal) reads as zero. An input with
  exponent 255 is not special. It reads as the finite number 2^128 x 1.f, and
  the block recognises no Inf or NaN.
* A zero result is +0. A result whose magnitude after rounding is below
  2^-126 is flushed to +0.
* A BF16 result that rounds above 0x7F7F in magnitude saturates to 0x7F7F with
  its sign. An FP32 result above 0x7F7FFFFF saturates to 0x7F7FFFFF with its
  sign.
* Rounding is to nearest, ties to even, of the exact value, once, unless a
  rule below says otherwise.

Dequantizer
-----------

Each element is x = code x scale + zero, with an unsigned 4-bit code and BF16
scale and zero, computed exactly and rounded once to BF16. A key element uses
its channel's (scale, zero) from the token's page. A value element uses the
token's (scale, zero) of its 64-channel group (channels 0 to 63 are group 0,
64 to 127 group 1).

Query-key sum
-------------

For head h, a tile forms the exact products P_c = q[h][c] x k[c] of its
channels c = 0 to 7. A product with a zero operand is zero and takes no part in
the alignment. Let x_max be the largest exponent of the leading bit of a
nonzero product (value in [2^x, 2^(x+1))). Each nonzero product's magnitude is
truncated toward zero to a multiple of 2^(x_max - 47), which keeps 48 bits from
the largest product's leading bit down. The truncated signed terms are added
exactly and the sum is rounded once to FP32. If every product is zero the sum
is +0.

Chain add and row join
----------------------

A tile adds the west partial and its own sum as FP32 + FP32, rounding the
exact sum once to FP32. Position 0 of each row receives +0.0 on its west pin.
The softmax joins the two row sums with the same rule, s = row0 + row1.

Softmax
-------

For each head, S = floor(s x 256) as a two's complement integer, clamped to
[-2^23, 2^23 - 1]. Then i = S >> 8 (arithmetic, range -32768 to 32767) and
f = S & 255. The running maximum m is 16-bit signed. At the first token of a
sequence m = i and the shift is 0. At a later token, if i > m, then
shift = min(i - m, 31) and m = i, and otherwise the shift is 0. The exponent
e = i - m is at most 0 after the update. The probability p is the BF16 number
with sign 0, biased exponent 127 + e and fraction T[f]. If 127 + e < 1, p is
+0. The table entry is T[f] = round_half_even((2^(f/256) - 1) x 128), 7 bits,
with T[255] = 127. The reference model generates the table as
``rtl/kva_exp_table.sv``.

Because e is at most 0 and T[f] at most 127, p is below 2. The first token of
a sequence has e = 0, and every token that raises the maximum has e = 0 after
the update, so at least one term of at least 1 is always in the denominator.

Accumulators
------------

The denominator and the numerators are 32-bit fixed point with 12 fraction
bits (value = integer x 2^-12).

* The softmax keeps one unsigned denominator per head,
  den = (den >> shift) + fix(p) with fix(p) = floor(p x 2^12). The first token
  of a sequence loads den = fix(p).
* Each tile keeps one signed numerator per head and channel,
  acc = sat32((acc >>> shift[h]) + fix(p[h] x v[c])). Here >>> is an
  arithmetic (flooring) shift, p x v is exact, fix() truncates toward zero and
  saturates to [-2^31, 2^31 - 1], and sat32 saturates the sum.
* Each numerator word has a sticky saturation flag, set when fix() or the sum
  saturates and cleared with the word.

The binary point follows from the largest token count and the value range.
With F fraction bits the denominator of 65,535 tokens, each term below 2, is
below 2^17 in value and 2^(17+F) as an integer, so it fits 32 unsigned bits for
F up to 15. A numerator is bounded by the denominator times the largest value magnitude,
so it stays below 2^31 as long as every value is below 2^(14-F) in magnitude. F = 12 is the largest choice
that keeps every value below 4 in magnitude free of saturation at the largest
count, and it leaves the denominator below 2^29. A term keeps 2^-12 of
resolution, so tokens whose scores lie more than 12 below the running maximum
drop out of both sums. A numerator can saturate only when the denominator
(as a value) times the largest value magnitude reaches 2^19.

Normalizer
----------

Each output is num / den, the exact quotient of the two integers, rounded once
to BF16 under the rules above. If num or den is 0 the output is +0.


Data flow
=========

A sequence on the ingress is one header beat marked by ``ingress_first`` with
the token count N, 64 query beats (one 8-channel slice of one head per beat),
and ceil(N/32) pages of 304 beats. A page holds 32 key-scale beats, then for
each token 4 key beats and 4 value beats, and after every second token one
value-scale beat. That is 9.5 beats per token. Tokens at or past N in the last
page are padding. A header with N = 0 or N above ``TOKEN_LIMIT`` is malformed.
Its query beats are consumed, no page follows and its message is 32 beats of
zero. The bit layouts of every beat and the message rules are given in the
interface specification, sections Ingress and Egress.

The ingress writes key and value codes into the page slot of their page and
the value scales into the scale buffer. The key scales of a page fill the free
key-scale bank. Query slices go to the tiles through the key slot of their row
(beat b carries head b / 16 for tile b % 16).

The sequencer processes pages as they arrive. A token's key wave may start
once its four key beats are in the page buffer, its page's key scales are
complete and the interlocks allow. Its value wave may start once its value
beats and value scales are in and its probabilities are ready. The sequencer
sends no wave for a padding token, so padding never touches the running
maximum or the denominator. Each slice is dequantized with its own page's
key-scale bank, so the waves of two pages may overlap. A page slot and a
key-scale bank are released once the last wave that reads them has read them.

A key wave delivers one 8-channel key slice to each of the 16 tiles. Each row's
partial scores travel east through the chain and leave position 7 of both rows
in the same cycles. The softmax adds the two row sums, updates the maximum and
produces one probability word (4 BF16 and 4 shift counts) per token in token
order. A value wave delivers one 8-channel value slice with the token's
probabilities and shifts to each tile. The tiles pair value slices with
probabilities by count, which is why every tile has the same chain latency.

After the last value wave, the softmax hands the four denominators to the
normalizer and the accumulators drain east through the chain, tagged as drain
words, 256 words a row. The sequencer starts a head's drain only when the
output buffer has room for its 128 words, so egress backpressure never loses a
word. Each drain word carries its saturation flag on ``chain_out_sat``, and the
normalizer reports it to ``ERROR.SATURATED``. The egress sends one message per
header, in header order.


Tile
====

``kva_tile`` has the parameter ``LANES`` = 8, which is never overridden at the
instance. Every input goes straight into a flop at the pin and every output
comes straight from a flop.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 54

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk``
     - in
     - 1
     -
   * - ``rst_n``
     - in
     - 1
     - Synchronous, active low.
   * - ``spine_key_select``
     - in
     - 1
     - Latch ``spine_key_data`` this cycle.
   * - ``spine_key_query``
     - in
     - 1
     - 1 writes query head ``spine_key_head`` (W0), 0 loads the key holding
       register.
   * - ``spine_key_head``
     - in
     - 2
     - Query head.
   * - ``spine_key_data``
     - in
     - 128
     - 8 BF16, channel n at [16n+15:16n].
   * - ``spine_value_select``
     - in
     - 1
     - Latch the value slot into the value holding register.
   * - ``spine_value_data``
     - in
     - 128
     - 8 BF16 values.
   * - ``spine_value_prob``
     - in
     - 64
     - 4 BF16 probabilities, head h at [16h+15:16h].
   * - ``spine_value_shift``
     - in
     - 20
     - 4 shift counts, head h at [5h+4:5h].
   * - ``spine_start``
     - in
     - 1
     - Start a frame.
   * - ``spine_start_qk``
     - in
     - 1
     - The frame runs the query-key half.
   * - ``spine_start_pv``
     - in
     - 1
     - The frame runs the probability-value half.
   * - ``spine_drain_select``
     - in
     - 1
     - Drain head ``spine_drain_head``.
   * - ``spine_drain_head``
     - in
     - 2
     -
   * - ``chain_in_valid``, ``chain_in_drain``, ``chain_in_sat``
     - in
     - 1
     - West.
   * - ``chain_in_data``
     - in
     - 32
     - West.
   * - ``chain_out_valid``, ``chain_out_drain``, ``chain_out_sat``
     - out
     - 1
     - East.
   * - ``chain_out_data``
     - out
     - 32
     - East.
   * - ``scan_en``
     - in
     - 1
     -
   * - ``scan_in``
     - in
     - 2
     -
   * - ``scan_out``
     - out
     - 2
     - Tied to 0 in RTL, stitched in the layout flow.

Pin timing
----------

Cycle n is the clock period in which a value is present at a pin. An input
present in cycle n is captured at the edge that ends cycle n.

* Chain. A word present at the west pin in cycle n is on the east pin in cycle
  n + 5 (``CHAIN_LATENCY``: input register, three adder stages, output
  register). For a score word (valid 1, drain 0) the east data is the chain add
  of the west data and the tile's sum for that head. The east valid, drain and
  sat bits follow the west word, and a drain word passes with its data and sat
  bit unchanged. A cycle with ``chain_in_valid`` at 0 gives
  ``chain_out_valid`` at 0 five cycles later, unless the tile inserts its own
  drain word.
* Frame. ``spine_start`` present in cycle n starts a frame. The query-key half
  reads the key holding register and query head h in the tile's cycles
  n + 1 + h (h = 0 to 3). The probability-value half follows for heads 0 to 3.
  Starts of one tile are at least 8 cycles apart.
* Query-key timing (``QK_LATENCY`` = 8). For a frame started in cycle n with
  ``spine_start_qk`` at 1, the west partial of head h must be at the west pin
  in cycle n + 8 + h, and the sum leaves the east pin in cycle n + 13 + h.
* Select windows. For a frame started in cycle n, the key select (key slice)
  must be present in one cycle of n - 4 to n - 1 and the value select in one
  cycle of n to n + 3. A holding register keeps its slice until its next
  select.
* Query load. A key select with ``spine_key_query`` at 1 writes query head
  ``spine_key_head`` (W0). It is allowed only while no query-key half is in
  progress in the tile.
* Probability-value half. For head h,
  acc[h][c] = sat32((acc[h][c] >>> shift[h]) + fix(p[h] x v[c])) for the
  8 channels, from the value holding register. The first value wave of a
  sequence finds the accumulators cleared by reset or by the previous drain.
* Drain. A drain select for head h present in cycle n puts the tile's 8 words
  of head h (channel 0 first) on the east pin in cycles n + 5 to n + 12, as if
  they had entered the west pin in cycles n to n + 7. The words carry valid 1,
  drain 1, their saturation flag and the accumulator value. After the last word
  is read, head h's accumulators and flags are cleared (W2). The top keeps the
  west pin empty in cycles n to n + 7, keeps drain selects of one tile at least
  8 cycles apart, and sends a tile's first drain select no earlier than
  16 cycles after that tile's last start.
* Reset. While the tile's internal reset is active, all accumulators and flags
  are cleared and ``chain_out_valid`` is 0.

The top drives the west pin of position 0 with +0.0, valid 1, drain 0 and
sat 0 in cycles n + 8 to n + 11 of each of its query-key frames, and with
valid 0 otherwise. It takes the row sums from the east pin of position 7.

Register file
-------------

``kva_tile_regfile`` holds the query (4 heads x 8 channels, 512 bits) and the
accumulators (4 heads x 8 channels x 32 bits, 1,024 bits) with their 32 flags.
It is built from scan flops and standard-cell muxes with plain ``always_ff``,
in one contiguous region beside the lanes. Write enables go through
``kva_clock_gate`` per head.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Port
     - Width
     - Use
   * - R0
     - 128
     - Query of one head to the lanes.
   * - R1
     - 256
     - Accumulators of one head to the accumulate stage.
   * - R2
     - 32
     - One accumulator word to the drain.
   * - W0
     - 128
     - Query load from the spine.
   * - W1
     - 256
     - Accumulator write-back.
   * - W2
     - clear
     - Clear of one head's accumulators and flags after its drain.


Spine
=====

Each row has its own spine register chain in the spine channel. A slice that
leaves the spine head in cycle c (the spine-head cycle) is at the pins of row
position i in cycle c + D_i, with D_i = ``SPINE_HEAD_DEPTH`` + i = 2 + i. The
first two stages sit at the west end of the channel, and one more stage
follows at every tile pitch. Position i taps the chain after stage 2 + i, so
each row has 9 stages. Every select, start strobe and drain select of position
i is delayed by exactly D_i.

The start strobe of position i reaches its pin 5 cycles after that of position
i - 1, which is the chain latency, so a tile's sum is ready when its west
partial arrives. At the spine head the strobes are therefore 4 cycles apart.
The sequencer starts frames only at spine-head cycles that are multiples of 8.
Let F be the spine-head cycle in which position 0's start of a frame leaves the
head, and n_i the pin cycle of position i's start. The slots of one frame are:

.. list-table::
   :header-rows: 1
   :widths: 8 10 6 10 10 12 8 9 12 8 9

   * - i
     - Tiles
     - D_i
     - Start (head)
     - n_i (pin)
     - Key slot (head)
     - Key phase
     - Key at pin
     - Value slot (head)
     - Value phase
     - Value at pin
   * - 0
     - 0, 8
     - 2
     - F
     - F + 2
     - F - 4
     - 4
     - n - 4
     - F
     - 0
     - n
   * - 1
     - 1, 9
     - 3
     - F + 4
     - F + 7
     - F
     - 0
     - n - 4
     - F + 4
     - 4
     - n
   * - 2
     - 2, 10
     - 4
     - F + 8
     - F + 12
     - F + 5
     - 5
     - n - 3
     - F + 9
     - 1
     - n + 1
   * - 3
     - 3, 11
     - 5
     - F + 12
     - F + 17
     - F + 9
     - 1
     - n - 3
     - F + 13
     - 5
     - n + 1
   * - 4
     - 4, 12
     - 6
     - F + 16
     - F + 22
     - F + 14
     - 6
     - n - 2
     - F + 18
     - 2
     - n + 2
   * - 5
     - 5, 13
     - 7
     - F + 20
     - F + 27
     - F + 18
     - 2
     - n - 2
     - F + 22
     - 6
     - n + 2
   * - 6
     - 6, 14
     - 8
     - F + 24
     - F + 32
     - F + 23
     - 7
     - n - 1
     - F + 27
     - 3
     - n + 3
   * - 7
     - 7, 15
     - 9
     - F + 28
     - F + 37
     - F + 27
     - 3
     - n - 1
     - F + 31
     - 7
     - n + 3

The phase is the spine-head cycle modulo 8. Even positions take key phases 4,
5, 6 and 7 and value phases 0, 1, 2 and 3, and odd positions the other way
round. Every key slice falls in its tile's window n - 4 to n - 1 and every
value slice in n to n + 3. When frames follow each other every 8 cycles, each
row's key slot carries one slice in every cycle from four frames in flight, and
so does its value slot.

The fixed grid matters. If a frame started 9 cycles after the previous one,
position 2 of the earlier frame and position 0 of the later one would both need
key slot F + 5. With starts on the grid two frames are a multiple of 8 cycles
apart, and no two entries of the key column, or of the value column, differ by
a multiple of 8, so no two positions ever share a slot.
``kva_spine`` carries an immediate assertion that, in every cycle, at most one
position of a row takes the key slot and at most one takes the value slot. It
is active in every top-level run.

Query loads use the key slot of their row and are sent only between sequences,
after the previous sequence's last key slice has left the spine head and
before the next sequence's first one.

Drain stagger
-------------

Drain selects of position i leave the spine head 12 cycles after those of
position i - 1 and reach the pins 13 cycles later. If position 0's drain select
for a head leaves the head in cycle T, the select of position i is at its pin
in cycle T + 13i + 2 and the words of position i leave position 7 in cycles
T + 42 + 8i to T + 49 + 8i. A row's 64 words of one head therefore arrive at
the row end in 64 consecutive cycles, position 0's 8 words first. The next
head follows 64 cycles later, so a sequence drains in 256 cycles per row, both
rows in lockstep. Every drain select finds its west pin empty, because the
words of position i - 1 have passed position i by cycle T + 13i + 1.


Sequence switch
===============

Sequences never overlap in the array. When sequence B follows sequence A, three
interlocks apply:

* The ingress accepts B's header only after A's last query-key half has read
  its query at every position. Position 7 starts the last frame at its pin in
  cycle F + 37 and reads its last query head in cycle F + 41, so the header can
  be accepted from cycle F + 42 on, where F belongs to A's last key frame.
* B's first key slice leaves the spine head only after A's last drain word has
  left position 7 of both rows.
* A head's accumulators are cleared only after its words have drained.

The switch time also depends on latencies of the top that the tile timing does
not fix. The top meets these limits:

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Latency
     - Limit
     - Reason
   * - Key frame of a token to its value frame
     - at most 72 cycles (9 frames)
     - Scores leave position 7 at F + 50 to F + 53, and the softmax, the way
       back to the spine head and the value slot need the rest.
   * - Last value frame to position 0's first drain select (spine head)
     - 16 cycles
     - Covers the tile's accumulate pipeline, given the output buffer has
       room.
   * - Last drain word at the row end to the next sequence's first key frame
     - the first grid frame whose position 0 key slice leaves after it
     - Interlock.
   * - Last value frame of a page to the release of its page slot
     - at most 32 cycles
     - Keeps page beats from stalling (section Throughput).
   * - Last key beat of a token accepted in cycle a to the token's key frame
     - the first grid frame F with F - 4 >= a + 5
     - Page buffer write, read and two dequantizer stages.

Switch bound
------------

The figure ``switch_cycles`` is the largest number, over every header but the
first, of cycles in which that header is offered (``ingress_valid`` and
``ingress_first`` at 1) while ``ingress_ready`` is 0. It is measured in the
workload run, where the ingress is valid in every cycle, ``egress_ready`` is
held high and ``CONTROL.ENABLE`` is 1.

The worst case is a full one-page sequence B whose own header had to wait for
A's last key frame. Count from F_A, the spine-head cycle of A's last key
frame, with V the key-to-value latency:

#. B's header is accepted in cycle X_B, at the earliest F_A + 42.
#. A's last value frame is at F_A + V. Position 0's first drain select leaves
   the head 16 cycles later and reaches its pin at F_A + V + 18.
#. The drain takes 4 x 64 cycles, and its last word leaves position 7 at
   F_A + V + 18 + 295 = F_A + V + 313.
#. B's first key slice may leave the head at F_A + V + 314, so B's first key
   frame F_B needs F_B - 4 >= F_A + V + 314. V is a multiple of 8, so the
   first grid cycle that allows it is F_A + V + 320.
#. All of B's page has arrived by then, so its 32 key frames follow back to
   back and the last is at F_A + V + 568.
#. The next header can be accepted from F_A + V + 610.
#. B's last page beat is accepted in X_B + 368 (the header, 64 query beats and
   304 page beats), and the next header is offered from X_B + 369, at the
   earliest F_A + 411.

The stall is at most (F_A + V + 610) - (F_A + 411) = V + 199 cycles. With
V = 72 the bound is **switch_cycles <= 271**, and the testbench asserts it.

A header whose predecessor's processing did not wait for a drain stalls for at
most 52 cycles. The predecessor's last key beat comes 5 beats before the end of
its page and its last key frame at most 16 cycles after that beat, so the
header can be accepted at most 53 cycles after the last page beat. A sequence
of several pages works off the drain's delay by 48 cycles a page. The worst
stall is therefore about one page's processing time, because the drain of A
pushes the whole of B's page behind it.


Throughput
==========

A page carries 32 tokens in 304 beats, 9.5 beats per token. The array needs one
8-cycle frame per token (64/``LANES`` cycles with 8 lanes), 256 cycles per
page, so it keeps up with the ingress. Each SRAM pair is busy 4 write and
4 read cycles per 9.5-cycle token and the scale buffer 2.

The workload run prints ``FIGURE token_cycles_x100 N``, where N is 100 times
the sum, over the run's sequences, of (last page beat cycle - first page beat
cycle + 1), divided by 32 times the total number of pages and rounded down.
Padding therefore counts as tokens, and the header, query beats and switch
stalls fall outside the count. With the ingress valid in every cycle and no
page beat stalled, each sequence of P pages spans exactly 304 P cycles, so N is
100 x 304 / 32 = 950 exactly. Any stall of a page beat raises the figure above
950.

No page beat stalls as long as the latency limits of section Sequence switch
hold. The tightest case is a long sequence B after one-page sequences. B's
third page needs the slot of B's first page, whose last value frame comes at
F_A + 2V + 568 after the drain of A. The third page's first code beat arrives
at X_B + 705 = F_A + 747, so the page slot must be free 2V + 568 + r <= 747
cycles after F_A, where r is the slot release latency. With V = 72 and r = 32
that leaves 3 cycles.


Scan
====

The block has full scan. Each chain stays within one clock domain and holds at
most 2,000 flops. The top's scan ports are on the south edge.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - ``scan_in`` and ``scan_out`` bits
     - Domain
     - Chain
   * - 2k and 2k + 1 (k = 0 to 15)
     - ``clk``
     - Tile k's two chains, stitched in the tile's layout flow and connected
       to the tile's ``scan_in[1:0]`` and ``scan_out[1:0]`` in the top RTL.
   * - 32 to 40
     - ``clk``
     - The top's own ``clk`` flops, nine chains.
   * - 41
     - ``axi_clk``
     - The register block's flops.

The top RTL ties ``scan_out[41:32]`` to 0, and the top's layout flow stitches
those chains. The four synchronizer stages are the only non-scan flops.

A tile holds the register file (1,568 flops), the holding registers (340), the
pin flops (about 420) and the lane and adder pipelines, about 3,500 flops in
two chains of about 1,750. The nine top chains can hold 18,000 flops. The
key-scale bank (8,192) and the spine registers (about 6,900) already take
about 15,100 of them, which leaves about 2,900 for the rest of the top. The
chain lengths are to be measured by the chain-length check.


Floorplan
=========

Tile outline
------------

The tile is a 1.4:1 rectangle with its long edges north and south, at 52%
starting utilization. About 24,000 cells of about 0.115 um2 each give about
2,750 um2 of cells and a core of 5,290 um2, which at 1.4:1 is about
86.0 x 61.5 um. On the M5 track and row grid this becomes 86.4 x 61.56 um
(228 rows), 51.7% utilization. The first synthesis corrects the cell count,
and the outline follows it.

The spine edge is north in the tile's own view and holds the spine, clock,
reset and scan pins, about 360 pins on M3 and M5 over 86.4 um. The chain pins
sit on the west and east edges on M4 at matching heights. The operand
registers run along the spine edge, the lanes form a band along the middle,
the register file sits beside the lanes, and the adder tree and the chain adder
sit toward the east. Signals route on M1 to M5. The power grid has M1 and M2
rails and M5 straps, and the M5 straps are the tile's power pins.

The tile's ports are registered on both sides. Its setup budget outside is 60%
of the period (562 ps), which leaves 40% (375 ps) inside for the flop, a buffer
and the wire to the pin. The channels between tiles hold no cells, so the tile
pads its own port paths for hold. Its constraints cover 30 ps of clock skew
between neighbouring tiles, split evenly between the output side and the input
side, and the top's clock tree must not exceed 30 ps between the clock pins of
neighbouring tiles.

Top outline
-----------

The top is 870 x 150 um. Row 0 (tiles 0 to 7) lies at the south in orientation
R0 and row 1 (tiles 8 to 15) at the north in MX, so both spine edges face the
central spine channel and the chain pins stay west and east. The west region
holds the ingress, the five SRAMs, the dequantizer, the key-scale bank, the
sequencer, the spine head and the register block. The east region holds the
softmax, the normalizer and the egress, next to the row ends.

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - Item
     - Size
     - Derivation
   * - Tile pitch in a row
     - 94.4 um
     - 86.4 um tile and an 8 um channel.
   * - Tile channel
     - 8 um
     - Carries the 35 chain wires straight across on M4 and nothing else. The
       limit is 12 um, and the 4 um saved per channel go to the west region.
   * - Row length
     - 747.2 um
     - 8 x 86.4 + 7 x 8.
   * - Edge margins north and south
     - 2.16 um
     - Room for the pins, 8 rows.
   * - Spine channel
     - 22.56 um
     - 150 - 2 x 61.56 - 2 x 2.16.
   * - West region
     - 90 um
     - Two SRAM columns (2 x 16.72 um), a 16 um strip between them, a 2 um
       edge margin and 38.56 um of logic.
   * - East region
     - 32.8 um
     - 870 - 90 - 747.2.

The spine channel is sized by its wires, not its cells. Each row's stages hold
about 3,400 flops (9 stages of 343 bits and the delayed selects), about
3 um of rows over the row length at 52%, and the channel also carries the clock
trunk and the reset pipeline. The two buses need about 820 horizontal wires.
The channel's M4 and M6 tracks take about 490 of them at 60% use, and the rest
runs on M6 over the spine edge of their own row, about 18 um deep.

The west region needs about 7,300 um2 for about 3,800 um2 of cells at 52% (the
key-scale bank and about 7,000 other cells) and offers about 8,300 um2 beside
the SRAMs and their halos. The east region needs about 2,800 um2 for about
1,450 um2 of cells (an output buffer of 2,048 flops and about 3,000 other
cells) and offers about 4,800 um2 and the east end of the spine channel.

SRAM placement
--------------

The SRAM (``fakeram_256x64``) is 16.72 x 42.0 um with every signal pin on one
42 um edge on M4, and it blocks M1 to M4. Each SRAM has a 2 um keep-out halo.

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 14 32

   * - SRAM
     - Lower left x
     - Lower left y
     - Orientation
     - Pin edge
   * - 0 (keys)
     - 2.0
     - 3.0
     - MY
     - east, toward the strip
   * - 4 (value scales)
     - 2.0
     - 54.0
     - MY
     - east, toward the strip
   * - 1 (keys)
     - 2.0
     - 105.0
     - MY
     - east, toward the strip
   * - 2 (values)
     - 34.72
     - 3.0
     - MY
     - east, toward the logic
   * - 3 (values)
     - 34.72
     - 105.0
     - MY
     - east, toward the logic

The strip between the columns holds the address, write and read registers of
SRAMs 0, 1 and 4. The gap in the second column (y 45 to 105) opens the strip to
the dequantizer and to the mouth of the spine channel (y 63.72 to 86.28).

Pins and layers
---------------

The ingress pins sit on M4 and M6 in the middle of the west edge. Their M6
wires pass over SRAM 4, because the SRAMs block only M1 to M4. The egress pins
sit on M4 and M6 in the middle of the east edge. The AXI4-Lite pins sit on M5
and M7 on the north edge above the west region's logic, with the register block
below them, and ``axi_clk`` and ``axi_rst_n`` sit beside them. ``clk`` and
``rst_n`` sit in the middle of the north edge. The scan pins sit on the south
edge. Top signals route on M1 to M7, and over the tiles only on M6 and M7.

Power grid
----------

The top's grid runs on M8 (horizontal) and M9 (vertical) over the whole block.
The M8 straps cross the tiles' M5 straps and connect to them through via
stacks. In the top's own regions, M5 straps carry the M1 and M2 rails up to M8,
and the SRAMs' M4 power pins connect to M5 straps over each SRAM. The strap
widths and pitches are set in the power-grid script for the IR-drop budget,
with 6 mW per SRAM. The static IR drop of a rail is divided as 1.0% in the
tile and 2.0% at the top, because the drops of the two levels add.

Clock tree
----------

The ``clk`` tree enters at the middle of the north edge and runs as a trunk
along the spine channel, from which short branches reach every tile's clock
pin in the middle of its spine edge, and the west and east regions. All tiles
have the same internal tree, so the skew between tiles comes from the top's
branches alone. The ``axi_clk`` tree serves only the register block, and the
tree builder balances it against the ``clk`` tree, because the paths between
the domains are timed as ``clk`` paths.


Budgets
=======

Figures in the last column come from runs and are not yet measured.

.. list-table::
   :header-rows: 1
   :widths: 22 30 28 20

   * - Item
     - Target
     - Checked by
     - Measured
   * - Cells
     - Tile about 24,000. Top's own logic about 18,000 plus the key-scale
       bank.
     - Synthesis count, sign-off size
     - to be measured
   * - Utilization
     - 52% starting, tile and top logic regions
     - Floorplan check script
     - to be measured
   * - SLVT cells
     - At most 32% of cells at each level
     - Own script
     - to be measured
   * - Clock skew
     - 100 ps across the hierarchy, 30 ps between neighbouring tiles' clock
       pins
     - Flat skew script
     - to be measured
   * - Static IR drop
     - 3% per rail in total, 1.0% in the tile and 2.0% at the top, with 6 mW
       per SRAM
     - Sign-off IR check at each level
     - to be measured
   * - Tile chain latency
     - 5 cycles in every instance (``chain_latency_cycles``)
     - Tile testbench on RTL and netlists
     - to be measured
   * - Throughput
     - ``token_cycles_x100`` at most 950, exactly 950 in the workload
     - Top testbench, workload run
     - to be measured
   * - Switch stall
     - ``switch_cycles`` at most 271
     - Top testbench, workload run
     - to be measured
   * - Scan chains
     - At most 2,000 flops each, one clock domain each
     - Chain-length check, scan shift simulation
     - to be measured
   * - Tile port budget
     - 60% of the period outside, hold padded for 30 ps of skew
     - Tile timing, flat hold timing at FF
     - to be measured
