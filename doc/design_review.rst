=============
Design review
=============

The plan was reviewed against the requirements before design work began, by
working concrete cases through it. Every finding below changed the plan, and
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
       ``case=stall test=egress_stall`` (``egress_ready`` low for several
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
     - ``case=special`` (padding codes and scales that give scores far above
       the real ones) and the partial last page in ``case=workload``.
   * - DR-6
     - A core reset in mid-page makes the parser read a key beat as a header,
       and the egress merges a cut message with the next one.
     - serious
     - ``ingress_first`` marks the header, beats before it are dropped and
       counted in ``DROPPED``, and a core reset truncates the message in
       flight.
     - ``case=reset`` with ``test=core_reset`` and ``test=axi_reset``: each
       reset alone in mid-traffic and a transfer offered in the first cycle
       after it ends.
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
     - ``case=reset test=reset_pulse`` (one-cycle pulse in mid-traffic, with
       a beat offered on the asserting edge).
   * - DR-10
     - Tiles with clock pins 100 ps apart give a chain path of about 70 ps at
       FF against about 103 ps needed, and the channels hold no buffers.
     - minor
     - The tile pads its own port paths for 30 ps of skew between
       neighbouring tiles, and the top's tree keeps within it.
     - Flat hold timing at FF across tile boundaries and the skew script.
   * - DR-11
     - With two pages buffered, page p's last key waves still run at
       positions 1 to 7 when position 0 starts page p + 1, so one key-scale
       bank cannot serve both.
     - minor
     - Each slice is dequantized with its own page's key-scale bank.
     - ``case=stall test=egress_stall`` (both page slots fill before the
       egress is released) and the long sequence in ``case=workload``.

The figure ``chain_latency_cycles`` of ``case=tile_basic``,
``case=tile_special`` and ``case=tile_edges`` must be 5 in every run, on RTL
and netlists, because the top pairs value slices with probabilities by count.
