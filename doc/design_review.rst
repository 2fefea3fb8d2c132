=============
Design review
=============

The plan was reviewed against the requirements before design work began, by
working concrete cases through it. A second review of the plan, after the first
layout runs, added DR-12 to DR-15. Every finding below changed the plan, and
the specification describes the design as built. A run is named by its
testbench arguments (``case=`` and ``test=``). Cases whose names start with
``tile_`` run on the tile testbench and all others on the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With one spine stage per tile pitch, positions 0, 2, 4 and 6 all need
       the same spine-head cycle, so a row gets 2 slices per frame instead
       of 8.
     - serious
     - Key and value holding registers in each tile, selects and start
       strobes delayed exactly as much as the data, spine depth 2 + i, a slot
       table per position, and frames on a fixed 8-cycle grid.
     - The spine slot assertion in the spine RTL, active in every top run.
       ``case=workload`` and ``case=random`` check every output word, and
       ``case=tile_basic`` checks the tile's pin timing.
   * - DR-2
     - Sequence B's header enters one cycle after A's last key wave, and B's
       query, accumulator clear and denominators overwrite A's while A still
       needs them.
     - serious
     - B's header waits for A's last query-key half at every position, B's
       first key wave waits until A's drain has left both chains, a head is
       cleared only after its drain, and A's denominators pass to the
       normalizer with A's last probabilities.
     - ``case=workload`` (back-to-back one-page sequences) and
       ``case=refill test=key_scale_refill`` (``egress_ready`` low for several
       thousand cycles across a switch).
   * - DR-3
     - A count of 33 reported 1,839 against 950 without any stall, and a
       350-cycle stall at every switch was outside the figure and unbounded.
     - serious
     - ``token_cycles_x100`` divides by 32 times the number of pages, the
       workload holds one-page, partial-page and long sequences with the
       ingress always valid, and ``switch_cycles`` has a derived bound.
     - ``case=workload``: ``token_cycles_x100`` at 950 and ``switch_cycles``
       within its bound.
   * - DR-4
     - A header with count 0 starts no key wave, so the header interlock
       never releases and no ``egress_last`` is sent.
     - serious
     - Count 0 is malformed. It sets ``ERROR.BAD_HEADER``, its query beats are
       consumed, and its message is 32 zero beats.
     - ``case=bad_header``.
   * - DR-5
     - A padding score of 16 after a real score of 0.5 raises the maximum and
       shifts the denominator to zero.
     - serious
     - The sequencer sends no wave for tokens at or past the count.
     - ``case=special+edges`` (padding codes and scales that give scores far
       above the real ones) and the partial last page in ``case=workload``.
   * - DR-6
     - A core reset in mid-page makes the parser read a key beat as a header,
       and the egress merges a cut message with the next one.
     - serious
     - ``ingress_first`` marks the header, beats before it are dropped and
       counted in ``DROPPED``, and a core reset truncates the message in
       flight.
     - ``case=reset`` with ``test=core_reset`` and ``test=unaligned_reset``:
       each reset alone in mid-traffic and a transfer offered in the first
       cycle after it ends.
   * - DR-7
     - A saturated accumulator is turned into an ordinary value by a later
       shift, and the tile has no pin to report it.
     - serious
     - ``chain_in_sat`` and ``chain_out_sat`` carry a saturation flag with
       each drain word, and the top sets ``ERROR.SATURATED``.
     - ``case=saturation`` and ``case=tile_special``.
   * - DR-8
     - A chain through eight tiles holds about 7,700 flops against the
       2,000-flop limit.
     - minor
     - Chains of their own in every tile, with their own top-level scan
       ports. The plan's two chains per tile rested on about 1,900 flops a
       tile. The tile holds 4,467, so it has three chains of 1,489, and the
       top has 64 scan ports in all.
     - The scan shift simulation through every chain and the chain-length
       check of the floorplan and scan script.
   * - DR-9
     - A one-cycle ``rst_n`` pulse resets the top for three cycles while the
       far tiles are still in reset, and a registered ready stays high into
       the asserting edge.
     - minor
     - The top stays in reset until the reset pipeline has reached every
       tile, and the stream ready and valid outputs are ANDed with
       synchronizers of their own beside their ports.
     - ``case=reset test=egress_first`` (one-cycle pulses in mid-traffic, with
       beats offered around the asserting edge).
   * - DR-10
     - Tiles with clock pins 100 ps apart give a chain path of about 70 ps at
       FF against about 103 ps needed, and the channels hold no buffers.
     - minor
     - The tile pads its own port paths for 15 ps of skew between
       neighbouring tiles (30 ps up to release 1.2), and the top's tree
       keeps within it.
     - Flat hold timing at FF across tile boundaries and the skew script.
   * - DR-11
     - With two pages buffered, page p's last key waves still run at
       positions 1 to 7 when position 0 starts page p + 1, so one key-scale
       bank cannot serve both.
     - minor
     - Each slice is dequantized with its own page's key-scale bank.
     - ``case=refill test=key_scale_refill`` (both page slots fill before the
       egress is released) and the long sequence in ``case=workload``.
   * - DR-12
     - 65,535 tokens, the first with score 15 and value 0 and every other
       with score 0 and value 0.5. With 12 fraction bits every later
       numerator term is a quarter of an LSB, so the output is 0 against an
       exact result of about 0.33, and no flag is raised.
     - serious
     - 22 fraction bits, and a head whose denominator reaches 2 raises its
       maximum by one and sends one more shift with its next token, so the
       sums stay below 4 whatever the count.
     - ``case=long`` (4,128 tokens, the first 12 to 15 above the rest) and
       ``case=tile_long``, and the reference model's test of the 65,535-token
       case. Both runs fail on the earlier RTL.
   * - DR-13
     - ``rst_n`` falls just before a ``clk`` edge in mid-traffic. The
       synchronizer output falls at once and drives the port gates and the
       core's synchronous resets, so ``ingress_ready`` and ``egress_valid``
       change inside the neighbours' setup window and core flops can go
       metastable.
     - serious
     - Two more clocked stages in every reset synchronizer. Synchronous resets
       and port gates come only from flops after them, and a port closes in
       exactly the cycles in which the logic behind it is in reset.
     - ``case=reset test=unaligned_reset`` (both reset pins changed 100 ps
       after a clock edge in mid-traffic), and in every top run a check that
       each port output changes only within 50 ps of a rising edge of its own
       clock.
   * - DR-14
     - Egress backpressure holds sequence A's drain while B's pages 1 and 2
       are buffered. Page 2 then follows page 1 without a gap, and page 3's
       key-scale beats overwrite page 1's scales while page 1's last slices
       (position 7) still need them.
     - serious
     - A key-scale bank is refilled only after the last key slice of its page
       has been dequantized at every position. The design already kept this
       rule: a slot's bank is released one cycle after position 7 has read
       it, and the first new beat is written two cycles later.
     - ``case=refill test=key_scale_refill`` and the sequencer's
       ``key_scale_refill`` assertion, active in every top run.
   * - DR-15
     - A core reset cuts an output message after beat 9. A receiver that is
       not reset takes the next message's beats 0 to 21 as the old message's
       beats 10 to 31.
     - serious
     - ``egress_first`` marks beat 0 of every message, and a receiver drops an
       incomplete message when it sees it.
     - ``case=reset test=egress_first`` (two messages cut by core resets), and
       in every top run a receiver that is never reset and frames messages by
       ``egress_first`` and ``egress_last`` alone.

The figure ``chain_latency_cycles`` of ``case=tile_basic``,
``case=tile_special`` and ``case=tile_edges`` must be 5 in every run, on RTL
and netlists, because the top pairs value slices with probabilities by count.
