=====================
Fantail-KVA interface
=====================

The top, ``fantail_kva``, takes sequences on a 128-bit ingress stream and
returns one 256-bit, 32-beat message per sequence on an egress stream. Both
streams run on ``clk``. An AXI4-Lite slave on ``axi_clk`` holds the control,
status and error registers. This document gives everything you can see at
these ports, enough to verify the block from. The numerics of the output
values, the internal timing and the scan chains are given in the
specification.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 12 52

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 937 ps.
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low, asserted asynchronously.
   * - ``axi_clk``
     - in
     - 1
     -
     - Register clock, ``clk`` divided by 2, with a rising edge on every second
       rising edge of ``clk``.
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - Register reset, active low, asserted asynchronously.
   * - ``ingress_valid``
     - in
     - 1
     - ``clk``
     - A beat is offered.
   * - ``ingress_ready``
     - out
     - 1
     - ``clk``
     - The block takes the beat.
   * - ``ingress_first``
     - in
     - 1
     - ``clk``
     - Marks a header beat.
   * - ``ingress_data``
     - in
     - 128
     - ``clk``
     - Beat data.
   * - ``egress_valid``
     - out
     - 1
     - ``clk``
     - A beat is offered.
   * - ``egress_ready``
     - in
     - 1
     - ``clk``
     - The receiver takes the beat.
   * - ``egress_first``
     - out
     - 1
     - ``clk``
     - First beat of a message.
   * - ``egress_last``
     - out
     - 1
     - ``clk``
     - Last beat of a message.
   * - ``egress_data``
     - out
     - 256
     - ``clk``
     - Beat data.
   * - ``s_axi_awvalid``, ``s_axi_awaddr[11:0]``
     - in
     - 1, 12
     - ``axi_clk``
     - Write address.
   * - ``s_axi_awready``
     - out
     - 1
     - ``axi_clk``
     -
   * - ``s_axi_wvalid``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     - in
     - 1, 32, 4
     - ``axi_clk``
     - Write data.
   * - ``s_axi_wready``
     - out
     - 1
     - ``axi_clk``
     -
   * - ``s_axi_bvalid``, ``s_axi_bresp[1:0]``
     - out
     - 1, 2
     - ``axi_clk``
     - Write response.
   * - ``s_axi_bready``
     - in
     - 1
     - ``axi_clk``
     -
   * - ``s_axi_arvalid``, ``s_axi_araddr[11:0]``
     - in
     - 1, 12
     - ``axi_clk``
     - Read address.
   * - ``s_axi_arready``
     - out
     - 1
     - ``axi_clk``
     -
   * - ``s_axi_rvalid``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - out
     - 1, 32, 2
     - ``axi_clk``
     - Read data and response.
   * - ``s_axi_rready``
     - in
     - 1
     - ``axi_clk``
     -
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     -
     - Both 0 in functional operation.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 64
     -
     - Scan chains, one bit per chain (specification, section Scan).


Streams
=======

A beat is transferred at a rising ``clk`` edge at which valid and ready are
both high. ``ingress_ready`` never depends combinationally on
``ingress_valid``, ``ingress_first`` or ``ingress_data``, and ``egress_valid``
never depends on ``egress_ready``. The block takes whatever is on the ingress
at a transfer edge, so it does not require you to hold a beat that was not
taken, although holding it until it is taken loses nothing. Once
``egress_valid`` is high, it stays high and ``egress_data``, ``egress_first``
and ``egress_last`` hold until the beat is taken. A core reset is the only exception.


Ingress
=======

A sequence is a header beat, 64 query beats and, if the header is well formed,
ceil(N/32) pages of 304 beats.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Beat
     - Layout
   * - Header
     - ``ingress_first`` = 1. Bits [15:0] hold the token count N (unsigned),
       and the other bits are ignored.
   * - Query beat b (0 to 63)
     - Head h = b / 16 and channel group g = b % 16. Element n (0 to 7) at
       bits [16n+15:16n] is q[h][8g + n], BF16.
   * - Key-scale beat k (0 to 31)
     - For channel 4k + n (n = 0 to 3), the BF16 scale at bits [32n+15:32n]
       and the BF16 zero at bits [32n+31:32n+16].
   * - Key beat b (0 to 3) of a token
     - The 4-bit code of channel 32b + n (n = 0 to 31) at bits [4n+3:4n].
   * - Value beat b (0 to 3) of a token
     - As a key beat, with value codes.
   * - Value-scale beat after odd token t
     - Bits [63:0] for token t - 1 and bits [127:64] for token t. Each
       64-bit half holds the group 0 scale at [15:0], the group 0 zero at
       [31:16], the group 1 scale at [47:32] and the group 1 zero at [63:48].
       Group 0 is channels 0 to 63 and group 1 channels 64 to 127.

A page holds its 32 key-scale beats first. Then, for each token t = 0 to 31,
come 4 key beats and 4 value beats, and after every odd token the value-scale
beat of the pair. Token t's first key beat is therefore page beat
32 + 17 floor(t/2) + 8 (t mod 2), and page beat 303 is the last value-scale
beat. Tokens at or past N in the last page are padding. Their beats are
accepted and may hold any data, but they never affect the result.

Framing
-------

A header is expected after a reset, after the last page beat of a sequence and
after the last query beat of a malformed header. The block reads
``ingress_first`` only where a header is expected.

* Where a header is expected, a beat with ``ingress_first`` = 1 is the header.
  A beat with ``ingress_first`` = 0 is accepted, dropped and counted in
  ``DROPPED``.
* Where no header is expected, a beat with ``ingress_first`` = 1 is taken as
  data of the current sequence and sets ``ERROR.FRAMING``. The framing still
  follows the beat count.
* A header is malformed when N = 0 or N is above ``TOKEN_LIMIT`` as latched at
  that header. Its 64 query beats are still consumed, no page follows, it sets
  ``ERROR.BAD_HEADER``, and its message is 32 beats of zero. In revision B of
  the register map, a header whose N is above the limit also sets
  ``ERROR.OVER_LIMIT``, and every malformed header writes its N into
  ``BAD_LENGTH``.
* With ``CONTROL.ENABLE`` at 0, ``ingress_ready`` is held low where a header is
  expected. A sequence already accepted completes.

Where a header is expected, ``ingress_ready`` also stays low until the
previous sequence has finished its query-key work, which is bounded in the
specification, section Sequence switch, and while the message queue is full.


Egress
======

Every header yields exactly one message of 32 beats, and messages leave in
header order. Beat j (0 to 31) holds head h = j / 8, and element n (0 to 15)
at bits [16n+15:16n] is the BF16 output of head h, channel 16 (j % 8) + n.
``egress_first`` is 1 on beat 0 and ``egress_last`` on beat 31, and both are
0 on the others. The message of a malformed header is 32 beats of 0 with
``egress_first`` on the first and ``egress_last`` on the last. A message can
leave before the last beats of its sequence have been taken (the padding of
its last page, or the query beats of a malformed header). A message cut off
by a core reset is the only message that has fewer than 32 beats.

Your receiver need not be reset with the block. When it sees ``egress_first``
it must discard any message that it has not completed, because that message
was cut off by a core reset and its remaining beats will never come. The beat
with ``egress_first`` starts the next message.


Registers
=========

The registers sit on a 12-bit byte address, 32 bits each, at word-aligned
offsets. Bits not listed read 0 and ignore writes.

The register map has two revisions. Revision A is that of release 1.1 and
earlier. Revision B, made by the functional ECO of release 1.2, adds the flag
``ERROR.OVER_LIMIT`` and the register ``BAD_LENGTH`` at 0x01C, so that a driver
can tell a header over ``TOKEN_LIMIT``, which it can send again as two
sequences, from a header with N = 0, which is a fault of the driver. Nothing
else differs between the revisions. The table gives revision B, and the
entries that revision A lacks are marked.

.. list-table::
   :header-rows: 1
   :widths: 9 14 16 13 48

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4B564131
     - Constant.
   * - 0x004
     - ``CONTROL``
     - RW
     - 0x00000001
     - [0] ``ENABLE``. At 0 the ingress takes no header.
   * - 0x008
     - ``TOKEN_LIMIT``
     - RW
     - 0x0000FFFF
     - [15:0] largest accepted token count, latched at each header.
   * - 0x00C
     - ``STATUS``
     - RO
     - 0x00000000
     - [0] ``BUSY``: a header has been accepted and its message is not yet
       fully sent, with the delay given in section AXI behaviour.
   * - 0x010
     - ``ERROR``
     - W1C
     - 0x00000000
     - [0] ``BAD_HEADER``, [1] ``SATURATED`` (a drained accumulator word
       carried its saturation flag), [2] ``FRAMING``, [3] ``OVER_LIMIT``
       (revision B only). A header whose N is above ``TOKEN_LIMIT`` as
       latched at that header sets both [0] and [3]. A header with N = 0
       sets [0] alone.
   * - 0x014
     - ``DROPPED``
     - RO, write clears
     - 0x00000000
     - [31:0] beats dropped where a header was expected. Saturates at
       0xFFFFFFFF.
   * - 0x018
     - ``MESSAGES``
     - RO, write clears
     - 0x00000000
     - [31:0] messages whose last beat has been taken. Wraps to 0.
   * - 0x01C
     - ``BAD_LENGTH``
     - RO
     - 0x00000000
     - [15:0] N of the most recent malformed header (revision B only).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Access
     - Write behaviour
   * - RO
     - The write is ignored and answered with OKAY.
   * - RW
     - Each byte lane whose ``wstrb`` bit is set is written (``wstrb[0]`` for
       ``ENABLE``, ``wstrb[1:0]`` for ``TOKEN_LIMIT``).
   * - W1C
     - With ``wstrb[0]`` set, each flag whose data bit is 1 is cleared. With
       ``wstrb[0]`` clear the write changes nothing. Other bits are unchanged.
   * - RO, write clears
     - A write with any ``wstrb`` bit set clears the whole register, whatever
       its data. A write with ``wstrb`` at 0 leaves it unchanged.

Every write to a mapped offset is answered with OKAY. An offset that is not a
multiple of 4, and every offset from 0x020 to 0xFFF, is unmapped (from 0x01C
in revision A). A read there
returns 0 with SLVERR, and a write there is ignored and answered with SLVERR.
OKAY is 2'b00 and SLVERR is 2'b10.

AXI behaviour
-------------

* The ready outputs are registered. ``s_axi_awready`` and ``s_axi_wready``
  rise together for one cycle after an edge at which ``s_axi_awvalid`` and
  ``s_axi_wvalid`` are both high, and ``s_axi_arready`` rises for one cycle
  after an edge at which ``s_axi_arvalid`` is high. A request is therefore
  accepted at the second edge at which it is offered, and each transfer takes
  at least two ``axi_clk`` cycles. You must hold a request until it is taken,
  as AXI requires.
* The slave accepts a write only when ``s_axi_awvalid`` and ``s_axi_wvalid``
  are both high, and ``s_axi_awready`` and ``s_axi_wready`` are high together
  in that cycle, never one alone.
* The slave holds at most one write response and one read response. It
  raises no write ready while ``s_axi_bvalid`` is high and no read ready while
  ``s_axi_rvalid`` is high. With the response taken at once, a new request of
  the same kind is accepted every third edge.
* ``s_axi_bresp`` holds with ``s_axi_bvalid`` until ``s_axi_bready``, and
  ``s_axi_rdata`` and ``s_axi_rresp`` hold with ``s_axi_rvalid`` until
  ``s_axi_rready``.
* Reads and writes are independent and can be accepted at the same edge.
* A write takes effect at the edge at which it is accepted. A read accepted at
  a later edge returns the written value.

Events from the core (a bad header, a saturated word, a framing error, a
dropped beat, a completed message) are counted or flagged exactly once each,
even when two of them fall in one ``axi_clk`` cycle. ``STATUS.BUSY`` changes
at the second ``clk`` edge after a header or the last beat of a message is
taken, and it is sampled at the edge at which the read is accepted.

Each event is counted at one ``axi_clk`` edge, its count edge. A beat dropped
at a ``clk`` edge e has the first ``axi_clk`` edge after ``clk`` edge e + 1 as
its count edge, which is e + 2 or e + 3. A framing error set by a beat taken
at e has the same count edge. A bad header taken at e, a message whose last
beat is taken at e and a saturated drain word leaving the normalizer at e
count at the first ``axi_clk`` edge after e + 2, because they cross the die
over one more register. A malformed header's ``OVER_LIMIT`` and its write of
``BAD_LENGTH`` (revision B) count at the edge of its ``BAD_HEADER``. A read
accepted at an edge returns the value before that edge's events, so a read of
``BAD_LENGTH`` at the count edge of a malformed header returns the length of
the one before. These boundaries follow:

* A write that clears ``DROPPED`` or ``MESSAGES``, accepted at ``axi_clk`` edge
  E, clears the events counted before E. Beats dropped at ``clk`` edge E - 4
  or earlier are cleared, and those from E - 3 on are counted afterwards.
  Messages completed at ``clk`` edge E - 5 or earlier are cleared, and those
  from E - 4 on are counted afterwards.
* A W1C write of ``ERROR`` accepted at edge E leaves set every flag whose event
  counts at E or later.
* Events whose count edge comes while ``axi_rst_n`` is low or at the first
  four ``axi_clk`` edges after it rises are lost, and those from the fifth
  edge on are counted.


Resets at the ports
===================

While a domain is in reset its ports accept nothing. Each reset pin passes a
synchronizer of four stages, so the ports change only just after a rising
edge of their own clock, never at the moment a reset pin changes. Edges below
are counted from the first rising edge of the port's clock after the reset pin
falls or rises.

* After ``rst_n`` falls, beats can still be transferred at ``clk`` edges 1 to
  4, and the core discards them. ``ingress_ready`` and ``egress_valid`` are low
  after edge 4.
* After ``rst_n`` rises, ``ingress_ready`` stays low through edge 10. If
  ``CONTROL.ENABLE`` is 1 it rises after that edge, so a beat offered from the
  release on is taken at edge 11. That beat must be a header, and beats
  without ``ingress_first`` are dropped and counted. ``egress_valid`` stays
  low until the first message of a header accepted after the release.
* After ``axi_rst_n`` falls, a request can still be accepted at ``axi_clk``
  edges 1 and 2, and is dropped. The AXI ready and valid outputs are low after
  edge 2.
* After ``axi_rst_n`` rises, no AXI request is accepted at the first five
  ``axi_clk`` edges. A request offered from the release on is accepted at
  edge 6.
* With ``scan_mode`` at 1 the reset pins act directly, without the
  synchronizers.

A core reset discards every sequence in flight and leaves the registers as
they are. A register reset returns the registers to their reset values and
leaves the core running. The specification, section Resets, gives the details.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - An AXI write and read of one register accepted at one ``axi_clk`` edge
     - The read returns the value before the write.
   * - A write of ``TOKEN_LIMIT`` and an ingress header
     - A header accepted at a ``clk`` edge before the write is accepted
       latches the old limit. A header accepted after ``s_axi_bvalid`` of that
       write has risen latches the new limit. Between the two the order is
       free.
   * - A write of ``CONTROL`` with ``ENABLE`` = 0 and a header offered
     - A header taken at or before the second ``clk`` edge after the write
       is accepted runs to completion, and none is taken after that edge
       until ``ENABLE`` returns to 1.
   * - ``ENABLE`` at 0 and beats without ``ingress_first`` offered where a
       header is expected
     - ``ingress_ready`` is low, so nothing is taken or counted.
   * - A hardware set and a W1C clear of one ``ERROR`` bit at one edge
     - The bit stays set.
   * - A write that clears ``DROPPED`` or ``MESSAGES`` and new events at one
       edge
     - The register then holds the events of that edge (1 or 2), so none is
       lost.
   * - A read of ``DROPPED`` or ``MESSAGES`` at an edge that adds events
     - The read returns the value before the events.
   * - A read of ``STATUS`` at the edge at which ``BUSY`` changes
     - The order is free.
   * - ``ingress_first`` = 1 where no header is expected
     - The beat is taken as data and ``ERROR.FRAMING`` is set.
   * - ``ingress_first`` = 0 where a header is expected
     - The beat is accepted and dropped, and ``DROPPED`` counts it.
   * - ``egress_ready`` low for any time
     - ``egress_valid``, ``egress_data``, ``egress_first`` and ``egress_last``
       hold. No beat is
       lost, repeated or reordered. The core then stalls its drain and later
       the ingress, and resumes when ``egress_ready`` returns.
   * - ``rst_n`` during ingress traffic
     - Beats taken in the first four cycles after the assertion are
       discarded with every sequence in flight, and none is taken after them.
       After the release a header is expected.
   * - ``rst_n`` during egress traffic
     - ``egress_valid`` falls after the fourth ``clk`` edge. Beats taken up to
       then are valid beats of the message in flight, which ends without
       ``egress_last`` and is not counted in ``MESSAGES``. The messages of
       headers accepted before the reset are never sent. The next message
       belongs to the first header accepted after the release, and its
       ``egress_first`` tells a receiver that was not reset to drop the
       message that was cut off.
   * - ``rst_n`` during AXI traffic
     - The AXI port and the registers are unaffected. ``STATUS.BUSY`` reads 0.
       Events not yet counted may be lost.
   * - ``axi_rst_n`` during AXI traffic
     - The AXI outputs fall after the second ``axi_clk`` edge. The transaction
       in flight is dropped without a response and the registers take their
       reset values.
   * - ``axi_rst_n`` during ingress or egress traffic
     - The streams are unaffected. A header accepted while ``axi_rst_n`` is
       held latches ``ENABLE`` = 1 and ``TOKEN_LIMIT`` = 0xFFFF if it comes
       later than the third ``axi_clk`` edge after the pin falls, and an
       earlier one can latch the old values. Events that arrive while the
       registers are in reset are lost.
   * - A transfer offered in the first cycle after a reset ends
     - It waits until ready rises (section Resets at the ports), and is then
       taken normally.
