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
timing and the physical plan. The integration notes cover what the chip team
receives and how the block is placed in the chip.

The RTL is frozen at commit b949d20, after the second review of the plan
(DR-12 to DR-15 in the design review). From then on, an RTL change needs a
reason from a report, a review or a failing test, named in its commit.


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
       the tiles. Tracks which page-slot entries are still unread.
   * - Page buffer
     - ``kva_page_buffer``, two ``kva_page_pair``, four ``kva_sram_256x64``
     - SRAMs 0 and 1 hold key codes, SRAMs 2 and 3 value codes, for two page
       slots (words 0 to 127 and 128 to 255). A 128-bit beat writes one word
       into each SRAM of a pair in one cycle. Reads own the pair in their
       cycle, and a write that meets a read waits in a four-entry buffer.
   * - Scale buffer
     - ``kva_scale_buffer``, one ``kva_sram_256x64``
     - Value scales of both slots, 32 words a page.
   * - Key-scale bank
     - in ``kva_dequant``
     - Two banks of 128 (scale, zero) pairs, one per page slot, 8,192 flops.
       The bank of a slot fills from its page's key-scale beats while the
       other serves the current page.
   * - Sequencer
     - ``kva_sequencer``
     - Schedules work in 8-cycle frames on a fixed grid. A frame carries the
       key wave of one token and the value wave of the oldest token whose
       probabilities are ready. Runs the drain and the sequence-switch
       interlocks.
   * - Dequantizer
     - ``kva_dequant``, 32 ``kva_dequant_element``
     - 16 key and 16 value elements a cycle, one slice per row and slot.
   * - Spine
     - ``kva_spine`` (one per row)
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
     - Output buffer of two heads and a queue of four messages, 32 beats of
       16 BF16 per message.
   * - Registers
     - ``kva_regs``
     - AXI4-Lite control, status, sticky error flags and counters.

SRAMs, clock gates and reset synchronizers sit behind the wrappers
``kva_sram_256x64``, ``kva_clock_gate`` (around ``ICGx1_ASAP7_75t_R``, with
``test_enable`` tied to ``scan_en``) and ``kva_reset_sync``. The SRAM wrapper
reads ``mem[address]`` into ``read_data`` for the next cycle, returns the old
word on a write and holds ``read_data`` while disabled. Every flop other than
the eight synchronizer stages has a synchronous reset or none. The block has
no latch and no other asynchronous reset.

ASAP7's flops have only an inverted output, and synthesis keeps the polarity
of every register so that the netlists can be proved equal to the RTL. Wide
registers whose only reader is a multiplexer or the next register (the
key-scale banks, the page write buffer, the spine stages, the probability
history and the egress slots) therefore store the complement of their data and
are read through the flop's output directly. This saves an inverter per bit and
changes no value at any port.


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
constraints declare both clocks on their ports with no exception between them,
so a path between the domains is timed as a single-cycle ``clk`` path and needs
no synchronizer. An event that the core raises for one ``clk`` cycle is kept
for two ``clk`` cycles in a two-stage shift register, and the register block
adds both stages at every ``axi_clk`` edge. Each event is then counted exactly
once.

Revision B of the register map (release 1.2) carries one value across the same
boundary. The register block holds the N of a malformed header in a 16-bit
``clk`` register, ``length_held``, loaded by the bad-header event with the
ingress's ``header_count`` at the edge at which the event enters the first
stage of the shift register. At the count edge, the ``axi_clk`` edge at which
either stage holds the event, ``BAD_LENGTH`` takes ``length_held``, and
``ERROR.OVER_LIMIT`` is set where ``length_held`` is not zero, since a
malformed header with N above 0 was over the limit. Malformed headers come at
least 65 ``clk`` cycles apart, because each one still takes its 64 query
beats, so ``length_held`` is steady through both stages. The new registers are
timed as single-cycle ``clk`` paths like the event stages, and
``BAD_LENGTH``, ``OVER_LIMIT`` and ``length_held`` are scan flops in the chains
of their own clocks.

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
off at SS (0.63 V, 100 C) and hold at both SS and FF. The port budgets, pin
sides and loads are given in the integration notes, section Ports.

The reset pins are asynchronous. In ``func`` the path from ``rst_n`` to the
registers is bounded to one ``clk`` period, and that from ``axi_rst_n`` to one
``axi_clk`` period, without hold checks. Case analysis on ``scan_mode`` cuts
both pins out of the functional paths, so they reach only the asynchronous pins
of the synchronizer stages. The synchronizer outputs and everything after them
are timed as ordinary ``clk`` or ``axi_clk`` paths.


Resets
======

``rst_n`` resets the ``clk`` domain and ``axi_rst_n`` the ``axi_clk`` domain.
Both are active low. Each ``kva_reset_sync`` holds two ``DFFASRHQNx1``
stages, which capture the reset at once and release it after two rising edges,
and two plain ``DFFHQNx1`` stages behind them, which retime it to the clock in
both directions. Nothing but these stages sees the reset pin, so every
synchronous reset and every port gate changes only just after a clock edge.
The top has two of them:

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Instance
     - Pin
     - Drives
   * - ``u_reset_sync``
     - ``rst_n``
     - The reset pipeline and the root of the core reset.
   * - ``u_axi_reset_sync``
     - ``axi_rst_n``
     - The register block and the gates on the AXI ready and valid outputs.

The synchronizers' eight stages are the only flops outside the scan chains.

Core reset
----------

The core's own logic is reset by a small tree of registers, so no flop drives
a reset across the whole die. Its root ``core_rst_n`` is fed by the
synchronizer output ANDed with the first three stages of the reset pipeline.
It drives one leaf for each region, and every unit takes its reset from the
leaf of its region:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Leaf
     - Resets
   * - ``west_rst_n``
     - The ingress, the page and scale buffers, the sequencer and the clk side
       of the register block. It also gates ``ingress_ready`` and the
       ingress valid.
   * - ``spine_rst_n``
     - Both spines.
   * - ``east_rst_n``
     - The softmax, the normalizer, the egress and the row-end registers. It
       also gates ``egress_valid`` and the egress ready.

All leaves have the same depth, so every unit leaves reset at the same edge.
Because a stream port is gated by the leaf that resets the logic behind it, the
port is closed in exactly the cycles in which that logic is held in reset.
Beats taken before that are discarded by the reset.

The synchronized reset also feeds ``RESET_PIPE_STAGES`` = 4 flops in the spine
channel, whose last stage drives every tile's ``rst_n`` pin. Because the core
stays in reset until the pipeline has refilled, a pulse of any length that the
synchronizer sees resets the far tiles before the top lets traffic in. The tile
samples its ``rst_n`` pin into its input flop, and its internal reset clears
the accumulators, flags and pipeline valid bits.

Counting the rising ``clk`` edges from the first one after ``rst_n`` falls or
rises, the reset takes effect as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Signal
     - Low after edge
     - High again after edge
   * - Synchronizer output
     - 2
     - 4
   * - ``core_rst_n`` (root), tile ``rst_n`` pin
     - 3
     - 8
   * - Core reset leaves, stream port gates, tile internal reset
     - 4
     - 9

The core and every tile therefore leave reset at the same edge. The cycles you
see at the ports follow in the interface specification, section Resets at the
ports.

A ``clk`` reset alone has these effects:

* The sequence in flight is discarded, together with its page slots, scales,
  probabilities and denominators.
* The output message in flight is truncated. Its remaining beats and its
  ``egress_last`` are never sent, and it is not counted in ``MESSAGES``. The
  next message starts with ``egress_first``, by which a receiver that was not
  reset drops the truncated one.
* The registers keep their contents, including ``CONTROL`` and
  ``TOKEN_LIMIT``. Events still in the two-stage shift registers can be lost.
  ``STATUS.BUSY`` reads 0 from the reset on.
* After the release, a header is expected. Beats without ``ingress_first`` are
  accepted, dropped and counted in ``DROPPED`` until a header comes.

Register reset
--------------

An ``axi_clk`` reset alone returns every register to its reset value and drops
the AXI transaction in flight without a response. The core keeps running with
the configuration it latched at the current sequence's header. A header
accepted while ``axi_rst_n`` is held sees the reset values (``ENABLE`` 1,
``TOKEN_LIMIT`` 0xFFFF) if it comes later than the third ``axi_clk`` edge
after the pin falls, and an earlier one can latch the old values. The
synchronizer output falls after the second ``axi_clk`` edge after
``axi_rst_n`` falls and rises after the fourth edge after it rises. It resets
the register block and closes the AXI outputs in the same cycles, and events
that would be counted while it is low are lost.

Scan mode
---------

Each synchronizer ends in a bypass built from fixed cells, an inverter on
``scan_mode`` and an ``AO22x1_ASAP7_75t_R`` that selects the fourth stage in
functional mode and the reset pin in scan mode. Synthesis would otherwise fold
the select into a gate that takes the pin on two inputs, where case analysis
on ``scan_mode`` could not cut it.

With ``scan_mode`` at 1 the reset pins drive the reset nets directly in both
directions. During shift you must hold both reset pins high. The reset pipeline
to the tiles and the core reset's root and leaves consist of scan flops and
shift with the chains.
Because the tile and core resets are synchronous and act on the functional data
inputs, the shifted values never disturb the chains. The clock gates are forced
on through ``scan_en``. During capture (``scan_en`` at 0) the reset pins act
directly and the tile reset follows the captured pipeline values.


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
* A zero result is +0. A result whose magnitude, rounded to the format's
  precision with an unbounded exponent, is below 2^-126 is flushed to +0.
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
f = S & 255. The softmax keeps, for each head, the running maximum m and a
renormalization flag r (0 or 1).

* At the first token of a sequence, m = i, the shift is 0 and r = 0.
* At a later token, let m' = m + r. If i > m', the shift is
  min(i - m' + r, 31) and m = i. Otherwise the shift is r and m = m'.

The exponent e = i - m is at most 0 after the update. The probability p is the
BF16 number with sign 0, biased exponent 127 + e and fraction T[f]. If
127 + e < 1, p is +0. The table entry is
T[f] = round_half_even((2^(f/256) - 1) x 128), 7 bits, with T[255] = 127. The
reference model generates the table as ``rtl/kva_exp_table.sv``.

Because e is at most 0 and T[f] at most 127, p is below 2. The first token of
a sequence has e = 0, and every token that raises the maximum has e = 0 after
the update, so at least one term of at least 1 is always in the denominator.

Accumulators
------------

The denominator and the numerators are 32-bit fixed point with F = 22
fraction bits (value = integer x 2^-22).

* The softmax keeps one unsigned denominator per head,
  den = (den >> shift) + fix(p) with fix(p) = floor(p x 2^22). The first token
  of a sequence loads den = fix(p).
* After every update of a head's denominator, its flag r is set to 1 if the
  denominator has reached 2 (den >= 2^23), and to 0 otherwise. The next token
  of that head then halves both sums through its shift and raises m by one,
  so the probabilities that follow are halved as well.
* Each tile keeps one signed numerator per head and channel,
  acc = sat32((acc >>> shift[h]) + fix(p[h] x v[c])). Here >>> is an
  arithmetic (flooring) shift, p x v is exact, fix() truncates toward zero and
  saturates to [-2^31, 2^31 - 1], and sat32 saturates the sum.
* Each numerator word has a sticky saturation flag, set when fix() or the sum
  saturates and cleared with the word.

The renormalization keeps the denominator below 4 whatever the token count: a
denominator below 4 is halved once it reaches 2, and the next term adds less
than 2. The binary point therefore depends only on the value range. A numerator
is bounded by the denominator times the largest value magnitude, so it stays
below 2^31 as long as every value is below 2^(29 - F) = 128 in magnitude, less
the truncation of the shifts. Values below 64 in magnitude never saturate. A
term keeps 2^-22 of resolution, so a token whose score lies more than 22 below
the running maximum drops out of both sums. Because the running maximum also
rises with the denominator, at most 2^-22 of the mass of each token is lost,
however many tokens there are. The maximum rises at most 17 above the largest
integer score of a sequence, so the softmax keeps it in 17 signed bits.

With F = 12 and no renormalization, as first planned, 65,535 tokens of which
the first has score 15 and value 0 and every other has score 0 and value 0.5
gave an output of 0: each later term was a quarter of an LSB. The exact result
is (65,534 x 2^-16) / (1 + 65,534 x 2^-15), about 0.33, and the model now gives
it within BF16 rounding.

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
the value scales into the scale buffer. Padding codes are accepted but never
stored. The key scales of a page fill the key-scale bank of its slot. Query
slices go to the tiles through the key slot of their row (beat b carries head
b / 16 for tile b % 16).

The sequencer processes pages as they arrive. A token's key wave may start
once its four key beats are in the page buffer and the interlocks allow. Its
value wave may start once its value beats and value scales are in and its
probabilities are ready. The sequencer sends no wave for a padding token, so
padding never touches the running maximum or the denominator. Each slice is
dequantized with its own page's key-scale bank, so the waves of two pages may
overlap.

Page slots are released token by token. The sequencer keeps the waves of the
last six frames, and when a wave leaves the fourth entry of that history every
read of its codes has been issued, so the ingress marks that token's entry
free. The release differs by kind:

* Value codes. The first value beat of a real token waits until the value
  wave of the token in the same slot entry two pages earlier has been
  released.
* Key codes and key scales. The first key-scale beat of a page waits until
  every key wave of the page held before in that slot has been released. Key
  beats then need no check of their own, and the key-scale bank of the slot is
  free at the same time.

A key-scale bank must never be refilled while a key slice of the page that it
holds, at any row position, is still to be dequantized. The ingress holds
``ingress_ready`` low for a page's key-scale beats until then.

A key wave delivers one 8-channel key slice to each of the 16 tiles. Each row's
partial scores travel east through the chain and leave position 7 of both rows
in the same cycles. The softmax adds the two row sums, updates the maximum and
produces one probability word (4 BF16 and 4 shift counts) per token in token
order. The probabilities and denominators cross the die from the softmax in the
east to the sequencer in the west through two register stages. A value wave
delivers one 8-channel value slice with the token's probabilities and shifts to
each tile. The tiles pair value slices with probabilities by count, which is
why every tile has the same chain latency.

After the last value wave, the softmax hands the four denominators to the
normalizer together with the last token's probabilities, and the accumulators
drain east through the chain, tagged as drain words, 256 words a row. The
sequencer starts a head's drain only when the output buffer has room for its
128 words, so egress backpressure never loses a word. Each drain word carries
its saturation flag on ``chain_out_sat``, and the normalizer reports it to
``ERROR.SATURATED``. The egress sends one message per header, in header order.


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
     - 3
     - Three chains, stitched in the layout flow.
   * - ``scan_out``
     - out
     - 3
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
  n + 1 + h (h = 0 to 3). The probability-value half reads the value holding
  register with probability h in cycles n + 5 + h and writes head h's
  accumulators back (W1) at the end of cycle n + 8 + h. Starts of one tile are
  at least 8 cycles apart.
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
  drain 1, their saturation flag and the accumulator value. The words are read
  in cycles n + 3 to n + 10, and head h's accumulators and flags are cleared
  (W2) at the end of cycle n + 10.
* Drain rules. The top keeps the west pin empty in cycles n to n + 7 of a
  drain select, and keeps drain selects of one tile at least 8 cycles apart.
  A drain select for head h must come at least 6 + h cycles after the start of
  the tile's last value frame, so that the first word read is the one written
  back by that frame.
* W1 and W2 in one cycle. The register file has one write data path for the
  accumulators, so when a write-back and a clear fall in the same cycle the
  clear wins and the write-back is dropped, whichever head it was for. The
  drain rules keep the two apart.
* Reset. While the tile's internal reset is active, all accumulators and flags
  are cleared. Let cycle r be the first cycle in which ``rst_n`` is low at the
  tile pin and cycle q the first cycle after it in which ``rst_n`` is high
  again. The east pin shows valid, drain and sat at 0 from cycle r + 2 to cycle
  q + 4. From cycle q + 5 on it carries, five cycles later, the words that
  entered the west pin from cycle q on, and the drain words of drain selects
  present from cycle q on. Words and selects present before cycle q are
  discarded.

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
     - Clear of one head's accumulators and flags after its drain. Reset
       clears every head the same way.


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
The sequencer starts frames only on a fixed 8-cycle grid. It chooses the waves
of a frame in the last cycle of the frame before, the choice cycle K. Position
0's start of that frame leaves the spine head in cycle F = K + 11, after the
page read, the dequantizer and the head register. Let n_i be the pin cycle of
position i's start. The slots of one frame are:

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

The sequencer runs a 64-cycle period per head. Positions 0 to 5 take their
selects 12i + 1 cycles into their head's period, and positions 6 and 7 fall
into the next period, 9 and 21 cycles in.


Sequence switch
===============

Sequences never overlap in the array. When sequence B follows sequence A, three
interlocks apply:

* The ingress accepts B's header no earlier than 42 cycles after the choice
  cycle of A's last key frame. B's query beats then reach every position only
  after that position has finished A's last query-key half, which the window
  assertion of the spine checks in every run.
* B's first key frame is chosen at the first frame boundary after A's last
  drain word has left position 7 of both rows. B's value side waits with it.
* A head's accumulators are cleared only after its words have drained.

The switch time also depends on latencies of the top that the tile timing does
not fix. Counted from a frame's choice cycle K, they are:

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Latency
     - Cycles
     - Reason
   * - Key frame of a token to its value frame
     - V = 80 (10 frames)
     - Head 3's score leaves position 7 at K + 64 and enters the softmax at
       K + 65. The softmax's 11 stages and the two stages across the die give
       the probability word at K + 78. The queue count shows it at K + 79, and
       the next frame boundary is K + 80, which leaves one cycle of slack.
   * - Last value frame to position 0's first drain select at the spine head
     - 23
     - That is 12 cycles after the frame's start at position 0, and every
       later position keeps the same margin or more, which meets the tile's
       rule of 6 + h.
   * - Last value frame to the last drain word on the east pin of position 7
     - 320
     - Four heads of 64 cycles and the stagger of positions 6 and 7.
   * - Last value frame to the next sequence's first key frame
     - R = 328
     - The drain ends at 321, and the next frame boundary is at 328.
   * - A wave to the release of its tokens' page-slot entries
     - 33
     - The last read of the wave is issued in its fourth frame. The ingress
       sees the entry free one cycle later.
   * - Last key beat of a token taken in cycle a to the token's key frame
     - first boundary at or after a + 3
     - Beat register, SRAM write and the written-token count. A write held
       back by page reads adds up to 4 cycles.

Switch bound
------------

The figure ``switch_cycles`` is the largest number, over every header but the
first, of cycles in which that header is offered (``ingress_valid`` and
``ingress_first`` at 1) while ``ingress_ready`` is 0. It is measured in the
workload run, where the ingress is valid in every cycle, ``egress_ready`` is
held high and ``CONTROL.ENABLE`` is 1.

The worst case is a chain of three sequences Z, A and B, where A's header had
to wait for Z's last key frame. Let K_Z be the choice cycle of Z's last key
frame, and let A have N_A tokens in P_A pages.

#. A's header is accepted at the earliest in cycle X_A = K_Z + 42.
#. Z's last value frame is at K_Z + V, and A's first key frame at
   K_Z + V + R. A's keys are in by then, so its key frames follow back to
   back and the last is at K_Z + V + R + 8 (N_A - 1).
#. B's header can be accepted from K_Z + V + R + 8 N_A + 34.
#. A's last page beat is accepted in X_A + 64 + 304 P_A (the header, 64 query
   beats and the pages). B's header is offered from the next cycle,
   K_Z + 107 + 304 P_A.

The stall is therefore V + R - 73 + 8 N_A - 304 P_A cycles. Because N_A is at
most 32 P_A, the term 8 N_A - 304 P_A is largest for one full page (N_A = 32,
P_A = 1). With V = 80 and R = 328 the bound is **switch_cycles <= 287**, and
the testbench asserts it. The workload holds this case, so the bound is
reached.

When A's key frames are not held back by a drain, its last key frame comes at
most 14 cycles after its last key beat, which is at least 5 beats before the
end of its page. B's header then waits at most 50 cycles. A sequence of
several pages works off the drain's delay by 48 cycles a page, so the worst
stall is about one page's processing time, because the drain of Z pushes the
whole of A's page behind it.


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

No page beat stalls in the workload. The tightest case is a sequence B of
three or more pages after a full one-page sequence A whose header had to wait,
because B's third page returns to the slot of B's first page. Counted from
K_A, the choice cycle of A's last key frame:

#. B's header is accepted at K_A + 42 and its first page beat at K_A + 107.
#. B's first key frame is at K_A + V + R = K_A + 408, and the last key frame
   of its first page at K_A + 656.
#. The ingress sees that slot's key entries free from K_A + 690.
#. B's third page starts at K_A + 715, and the ready of its first key-scale
   beat is decided in the cycle before, K_A + 714.

That leaves 24 cycles. The value entries are freed token by token, and each of
the third page's value beats finds its entry free with at least 228 cycles to
spare.


Scan
====

The block has full scan. Each chain stays within one clock domain and holds at
most 2,000 flops. The top has 64 scan ports on the south edge, one bit of
``scan_in`` and ``scan_out`` per chain.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - ``scan_in`` and ``scan_out`` bits
     - Domain
     - Chain
   * - 3k to 3k + 2 (k = 0 to 15)
     - ``clk``
     - Tile k's three chains, connected to the tile's ``scan_in[2:0]`` and
       ``scan_out[2:0]`` in the top RTL.
   * - 48 to 62
     - ``clk``
     - The top's own ``clk`` flops, fifteen chains.
   * - 63
     - ``axi_clk``
     - The register block's ``axi_clk`` flops (124 in the RTL).

The RTL ties every ``scan_out`` of the tile and bits 48 to 63 of the top to 0.
The layout flow of each level swaps the flops for scan flops after the
floorplan and stitches the chains by location after global placement. Once the
clock tree is built, each run of flops that follow each other in a chain, with
its first and last flop kept in place, is ordered again by the leaf of the tree
that clocks it, the leaves from the latest clock to the earliest. A link then
changes leaf only where its capturing flop is clocked no later than its
launching one, and links within a leaf keep about 29 ps of hold at FF without
repair. Stitched by location alone, half of the links changed leaf, and hold
repair padded 1,369 links in each tile and 13,674 at the top (run R23). The
eight synchronizer stages are the only non-scan flops.

A tile holds 4,467 flops, mostly the register file (1,568), the holding and
operand registers, the pin flops and the lane and adder pipelines. Three chains
keep each under 1,500 flops. The top's own ``clk`` flops (27,757 at the first
synthesis, with the register block's) need at least fourteen chains, and the
top has fifteen. The chain-length check of the floorplan and scan script
measures every chain.

The header error ECO (revision B) inserts its 17 ``axi_clk`` flops into chain
63, after its flop nearest them, and its 16 ``clk`` flops into the ``clk``
chain of the nearest ``clk`` flop. No chain passes 2,000 flops, and the scan
shift simulation of the ECO's netlist traces every chain.


Sizes
=====

The plan estimated the tile at about 24,000 cells and the top's own logic at
about 36,000. Both levels came out far from these estimates, and their plans
were corrected at RTL freeze. The sign-off limits of each level set its cell
ceiling (``cells``) at twice the corrected plan, and the sign-off size check
allows a synthesized netlist up to 1.5 times the ceiling.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - First estimate
     - Corrected plan
     - Ceiling
     - Synthesized
   * - ``kva_tile``
     - 24,000
     - 18,000
     - 36,000
     - 17,572 (R13, R18)
   * - ``fantail_kva`` own logic
     - 36,000
     - 72,000
     - 144,000
     - 70,462 (R18)

The tile is smaller than estimated because its eight-lane datapath is. It holds
4,467 flops. ``LANES`` stays at 8, since no other lane count keeps up with the
ingress.

The top's own logic came down from 87,860 cells at the first synthesis to
70,678 after three rounds of reductions, and synthesis against the tile's
final timing models gives 70,462 (R18). The estimate left out or undercounted
these items:

* The exact dequantizer. Each of the 32 elements forms code x scale + zero
  exactly and rounds once to BF16, which the estimate priced as a short
  multiply-add.
* The key-scale banks. Two banks of 8,192 flops in all, with the select that
  picks each slice's scales from its own page's bank.
* The spine registers, about 6,900 flops in two rows, which the estimate left
  out.
* The output buffer of two heads, 16 slots of 256 bits (4,096 flops), filled
  by shifting, each slot behind its own clock gate.
* The flop polarity. ASAP7's flops have only an inverted output and synthesis
  keeps every register's polarity, so each register read in true polarity
  costs an inverter. The wide registers now store their complement, which took
  away most of these inverters but not all.

The first synthesis and its breakdown by unit are recorded in the run table,
run R1.


Floorplan
=========

Both outlines are frozen with the RTL at the sizes that 52% starting
utilization gives. Each level's sign-off goal ``die_area_um2`` holds its
outline, so a change that would grow it fails sign-off.

.. list-table::
   :header-rows: 1
   :widths: 20 30 25 25

   * - Level
     - Frozen outline
     - Area
     - ``die_area_um2`` goal
   * - ``kva_tile``
     - 93.15 x 67.5 um
     - 6,287.6 um2 (R13, R18)
     - at most 6,300 um2
   * - ``fantail_kva``
     - 972.4 x 163.1 um
     - 158,584 um2 (R29)
     - at most 159,000 um2

Tile outline
------------

The floorplan script sizes the tile from its synthesized cell area, with every
flop counted at its scan flop's area, for 52% starting utilization and an
aspect ratio of 1.4:1 with the long edges north and south. The core is a whole
number of 0.27 um rows and 0.054 um sites, and a margin of 4 rows and 20 sites
surrounds it for the pins. The frozen RTL gives a core of 1,685 sites by 242
rows and the tile outline of 93.15 x 67.5 um (R11, R13). The top's rows are
built from this outline, so the tile goal also keeps the top's floorplan in
place.

The spine edge is north in the tile's own view and holds the spine, scan,
clock and reset pins on M5, with ``clk`` and ``rst_n`` in the middle. The chain
pins sit on the west and east edges on M4 in pairs at matching heights, so a
chain wire runs straight across the channel. The register file is fenced in
the southern rows, and the rest is placed by timing. Signals route on M2 to
M5. The power grid has M1 and M2 rails and M5 straps at a 5.4 um pitch, and
the M5 straps are the tile's power pins.

The tile's ports are registered on both sides. Its setup budget outside is 60%
of the period (562 ps), which leaves 40% (375 ps) inside for the flop, a buffer
and the wire to the pin. The channels between tiles hold no cells, so the tile
pads its own port paths for hold. Its constraints cover 15 ps of clock skew
between neighbouring tiles on the input hold side, and the top's clock tree
must not exceed 15 ps between the clock pins of neighbouring tiles. The tree of
release 1.2 kept 11.2 ps (R20), and a limit of 30 ps cost each tile about 1,400
hold-repair cells on its inputs (R23).

Top outline
-----------

Row 0 (tiles 0 to 7) lies at the south in orientation R0 and row 1 (tiles 8 to
15) at the north in MX, so both spine edges face the central spine channel and
the chain pins stay west and east. The west region holds the ingress, the five
SRAMs, the dequantizer, the key-scale banks, the sequencer and the register
block. The spine channel holds the spines and the reset pipeline. The east
region holds the softmax, the normalizer and the egress, next to the row ends.
Each unit is held to its region.

Inside the spine channel, each spine stage of both rows is held under the tile
that it feeds. The register stages of the signals that cross the die stand a
third and two thirds of the way along the channel, so that no stretch is much
longer than 300 um. The core reset's synchronizer, root and spine leaf and the
stage of the events bound for the register block stand in the middle, below
the reset pin. The west leaf stands at the channel's west end, and the east
leaf at two thirds.

.. list-table::
   :header-rows: 1
   :widths: 22 24 54

   * - Item
     - Frozen size (R13)
     - Derivation
   * - Tile channel
     - 5.4 um
     - Carries the 35 chain wires straight across on M4 and holds a placement
       blockage. The limit is 12 um.
   * - Row length
     - 783.0 um
     - 8 tiles and 7 channels.
   * - Spine channel
     - 23.76 um (88 rows)
     - The spines' logic at 52%, but no less than their buses need. The tiles
       block M1 to M5, so the buses of both rows run along the channel on M2,
       M4 and M6 alone. At 44 rows their global routes overflowed by 24,675
       tracks (run R8), and at 88 rows no gcell is above what detailed routing
       can fill (run R9). The spine channel holds logic, so the 12 um limit of
       the plain channels does not apply to it.
   * - West region
     - 142.6 um
     - Its logic at 52% over the core height, beside two SRAM columns with
       their halos.
   * - East region
     - 42.8 um
     - Its logic at 52% over the core height.
   * - Margins
     - 2.16 um
     - 8 rows and 40 sites on each side, for the pins.

The core is 968.1 x 158.76 um, two tile heights and the spine channel high,
and the die adds the margins to give the top outline of 972.4 x 163.1 um (R29).
The regions follow the synthesized logic, so the width moves by a fraction of a
micron when the logic changes (972.2 um in R18, 972.5 um in R25).
The first top floorplan was 1001.7 x 150.1 um (run R3). Since then the
reductions of the logic have narrowed the regions, and the spine channel has
grown to 88 rows for its buses (run R9).

SRAM placement
--------------

The SRAM (``fakeram_256x64``) is 16.72 x 42.0 um with every signal pin on one
42 um edge on M4, and it blocks M1 to M4. The five SRAMs stand in two columns
back to back in the middle of the west region, spread evenly over the core
height. The first column, in R0 with three SRAMs, faces the ingress on the west.
The second column, in MY with two SRAMs, faces the dequantizer on the east.

Pins and layers
---------------

The ingress pins sit on the west edge and the egress pins on the east edge. The
AXI4-Lite pins sit on the north edge above the west region. ``clk``, ``rst_n``,
``axi_clk`` and ``axi_rst_n`` sit within 10 um of the middle of the north edge.
The scan pins sit on the south edge. Pins use M4 on the west and east edges and
M5 on the north and south edges, at least five tracks apart. The pin placer
orders each edge's pins by the cells after a first global placement, and the
top's own scan ports stand beside the first and last flops of their chains. Top
signals route on M2 to M7 and clocks on M4 to M7, and over the tiles only M6
and M7 are free. The position of every pin is given in the integration notes,
section Ports.

Power grid
----------

The top's grid has M1 and M2 rails, M5 straps of 0.216 um at a 5.4 um pitch,
M8 pairs of 0.64 um straps (horizontal) at a 3.6 um pitch and M9 pairs of
3.2 um straps (vertical) at a 25.2 um pitch over the whole block. The M9
straps are the top's power pins. Most of the drop lies in the via stacks from
M5 to M8, whose M6 and M7 pads are as tall as the M8 strap above them. The
kit's rules allow no M6 shape taller than 640 nm, so the M8 straps are 0.64 um
wide, with 8 rows of cuts at a 0.078 um pitch in each stack, and they stand
three times as close as 2.0 um straps would, which keeps the cuts per area
nearly the same. At that cut pitch no pad is an even multiple of 64 nm wide or
tall, which the rules bar on M6 and M7. The M8 straps connect to the tiles' M5
straps through the same stacks. Each SRAM's M4 supply pins are crossed by
0.216 um M5 straps at a 2.16 um pitch, which reach the M8 mesh. The SRAMs' grid
keeps one row clear above and below them, so the core's straps still reach the
rails of the rows beside them. The IR-drop budget assumes 6 mW per SRAM. The
static IR drop of a rail is divided as 1.0% in the tile and 2.0% at the top,
because the drops of the two levels add.

The block is fed from flip-chip bumps over its area, because a block of this
power density in the middle of a die has no pads. The analysis assumes 16 um
bump pads in a checkerboard whose rows stand 50.4 um apart, VDD and VSS
alternating from one M9 pair to the next, so each rail has a bump every
50.4 um in both directions and every pad lands on a strap of its own rail.
Each bump feeds its strap at three points across its pad.
``scripts/power_sources.py`` writes these points from the routed top into
``signoff/fantail_kva.bumps.toml``.

Clock tree
----------

Both levels build their trees of LVT buffers, up to BUFx12f in the tile and
up to BUFx24 at the top. A tile's tree of RVT buffers reached its registers
275 to 283 ps after its clock pin in eight levels, because its eleven clock
gates hang at the level of a leaf and build three more levels below them
(run R23). Hold repair uses the kit's delay cells (HB1xp67 to HB4xp67), which
the flow bars from every other step.

The ``clk`` tree enters at the middle of the north edge and runs as a trunk
along the spine channel, from which short branches reach the west and east
regions. The tiles' clock pins, in the middle of their spine edges, hang on a
small tree of their own under a buffer amid the tiles, which is built first.
The register tree's builder then takes that buffer as one of its sinks, counts
the tiles' tree and the tiles' insertion delay from their timing models behind
it, and balances the tiles' registers against the top's. Each SRAM is clocked
by a buffer of its own, fed beside the leaf of the registers nearest its clock
pin. All tiles have the same internal tree, so the skew between tiles comes
from the top's branches alone. The builder can hang the tiles' buffer only on
a level of the register tree, some 50 to 70 ps apart, and left the tiles'
registers 39 to 46 ps after the top's on average (run R18). The clock tree stage
therefore puts a chain of two buffers beside the input of each register branch
on the nets from the clock port down to the tiles' buffer, chosen on the
estimated wires, which clocks the top's registers and SRAMs later and leaves the
tiles' tree alone. The ECO stage measures both on the extracted wires, delays
any branch of the tiles' tree that is more than 10 ps early, and sizes the
chains again. In run R20 the tiles' registers come 0.1 ps after the top's on
average at SS by the ECO's figures (7.0 ps on the flat layout), and the spread
over both levels is 53.3 ps, within the 100 ps across the hierarchy. With the
trees of LVT buffers the tiles' registers come before the top's, and no chain
brings them closer, so the clock tree stage adds none (run R24). The port
budgets count from the mean arrival at the registers, so they hold on the flat
layout only while the two levels are balanced so.

The ``axi_clk`` tree serves only the register block's 128 registers, and
reached them 244.7 ps before the mean of ``clk``'s registers at SS (run R23),
which hold repair then padded on the paths between the two clocks. The clock
tree stage puts a chain of BUFx4f buffers between the ``axi_clk`` port and its
tree, as many as bring the mean of its registers closest to that of ``clk``'s
on the estimated wires. The skew check holds the two means within 30 ps.


Budgets
=======

Measured figures come from the runs listed in the run table, here run R29,
built and signed off from a clean checkout of commit 51808ec. The top was built
again from synthesis after the sequencer's change in commit e2dd2d2. The tile's
layout is the same file as in R25 and R27, and its figures are the same in all
three runs.

.. list-table::
   :header-rows: 1
   :widths: 22 30 26 22

   * - Item
     - Target
     - Checked by
     - Measured
   * - Cells
     - Tile about 18,000 and top's own logic about 72,000 (section Sizes)
     - Synthesis count, sign-off size
     - Tile 17,572, top 70,588 (R29)
   * - Utilization
     - 52% starting, tile and top logic regions
     - Floorplan check script
     - Tile 53.9% after placement; top regions 52.0% west, 20.7% spine
       channel, 56.3% east (R29)
   * - SLVT cells
     - At most 32% of cells at each level
     - Own script
     - 0.0% at both levels (R29)
   * - Clock skew
     - 100 ps across the hierarchy, 15 ps between neighbouring tiles' clock
       pins
     - Flat skew script
     - 28.5 ps across the hierarchy, 5.2 ps between neighbouring tiles
       at SS; 48.1 ps and 18.9 ps at FF, by the same script (R29)
   * - Static IR drop
     - 3% per rail in total, 1.0% in the tile and 2.0% at the top, with 6 mW
       per SRAM
     - Sign-off IR check at each level
     - Tile 0.24%, top 1.20% on VDD and 1.14% on VSS (R29)
   * - Tile chain latency
     - 5 cycles in every instance (``chain_latency_cycles``)
     - Tile testbench on RTL and netlists
     - 5 on RTL and both netlists (R29)
   * - Throughput
     - ``token_cycles_x100`` at most 950, exactly 950 in the workload
     - Top testbench, workload run
     - 950 on RTL (R29)
   * - Switch stall
     - ``switch_cycles`` at most 287 (section Switch bound)
     - Top testbench, workload run
     - 287 on RTL (R29)
   * - Scan chains
     - At most 2,000 flops each, one clock domain each
     - Chain-length check, scan shift simulation
     - Tile 3 x 1,489; top 14 x 1,911, 1,904 and 124 (R29)
   * - Tile port budget
     - 60% of the period outside, hold padded for 15 ps of skew
     - Tile timing, flat hold timing at FF
     - Across tile boundaries at least +34.0 ps hold at FF and +118.5 ps
       setup at SS (R29)
   * - Hold-repair cells
     - At most 1,000 in each tile and 4,000 at the top
     - Hold-repair cell count
     - Tile 975, top 2,888 (R29)
   * - ``axi_clk`` latency
     - Mean of its registers within 30 ps of ``clk``'s at SS
     - Flat skew script
     - 5.3 ps early (R29)
   * - Latest register clock
     - At most 580 ps at SS over both levels
     - Flat skew script
     - 520.9 ps (R29)
   * - Top setup
     - At least +15 ps at SS in both modes, and +10 ps on the flat port paths
     - Sign-off goals, flat timing script
     - +38.2 ps in ``func``; flat ports +63.3 ps (R29)
   * - Cell area
     - Tile at most 3,350 um2, top at most 18,000 um2
     - Sign-off goals
     - Tile 3,307.7 um2, top 17,530.5 um2 (R29)
   * - Power at TT on the workload
     - Tile at most 10.0 mW, top at most 268 mW
     - Sign-off goals
     - Tile 9.42 mW, top 259.3 mW (R29)
