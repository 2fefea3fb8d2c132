R28: the sequencer's write counts repaired, the top laid out again
===================================================================

The sequencer counted each sequence's key, value and scale writes from its
header on, and the counts were cleared at the header. A write still in flight
from the sequence before it was lost in the clear or counted as the new
sequence's, so a value wave could start before its own value scales were
written and read a stale scale word. Commit d9044de adds the ``late_beats``
bench run, whose held-back beats hit every phase of the frame grid. On the
sequencer before the repair it fails::

  late_beats: 18 of 96 messages wrong (144 beats): 11, 15, 17, 23, 25, 29, 43, 47, 65, 67, 71, 73, 75, 77, 79, 81, 93, 95
  late_beats: first wrong word: message 11 head 0 channel 0: expected 0x4051, got 0x4005

Commit e2dd2d2 counts the writes that the ingress has requested and the
buffers not yet completed, takes those still to come at a header as owed to
the sequence before it, and holds a lagging sequence's value waves until its
owed writes are in. Every bench run passes on it, ``late_beats`` among them,
with ``token_cycles_x100`` 950 and the switch bound 287.

The RTL change lays the top out again from synthesis. Its floorplan, grid,
pins and scripts are unchanged. The tile is unchanged (its ``final.def`` keeps
the MD5 sum ``65f38f4f...``). This record covers a development build of the
repaired sources, the header error ECO's trials on it, the narrowed
``[[retimed]]`` entry, and the release run started at c871c49, which was
stopped. The release run that followed is R29 (:doc:`r29_release_signoff`).

The new top
-----------

On the development build the top's flow read setup +33.6 ps at SS and hold
+13.4 ps at FF after its ECO stage, with 100,665 cells and 17,530.5 um2 of
cells. Release 1.3's top read +16.7 ps and +13.1 ps in the same stage (R27).
Its ``final.def`` has the MD5 sum ``1a9f9ae3...``, and every later build of
the same inputs gave the same file.

The header error ECO on the new base
------------------------------------

The ECO's synthesized difference on the new base is smaller: 18 registers
change, 33 are added, 161 gates are built, 34 outputs of the release's gates
are reused and 53 old gates are swept (166, 36 and 62 on release 1.3's base).
After routing its new cells, hold at FF was +6.0 ps on ``s_axi_bresp[1]`` and
+8.1 ps on ``error_flags[3]``, both paths of the ECO's new gates, against the
ECO's aim of 10 ps. With the scan enable free, two scan-enable pins of spine
registers read +8.1 ps as well; those are the release's own paths, signed off
with it in the ``shift`` mode. The ECO script of release 1.3 then repaired
hold and broke its own goals. The trials, each on the same routed ECO:

.. list-table::
   :header-rows: 1

   * - Trial
     - Repair
     - Added, removed, resized, moved
     - Nets rerouted
     - Setup at SS (flow)
   * - T1
     - the ECO script of release 1.3
     - 218, 53, 34, 1,245
     - 2,218
     - +5.8 ps
   * - T2
     - T1 with the router's options against cell moves
     - the same 915 cells changed as in T1
     - not finished
     - not read
   * - T3
     - T1, with every cell that the repair shifted put back after it
     - 1,105 M1 shorts left by the router
     - not finished
     - not read
   * - T4
     - every placed cell locked during the repair
     - 370, 53, 0, 0
     - 715
     - +4.3 ps
   * - T5
     - every filler (842,551) taken out ahead of the repair
     - 536, 53, 21, 0
     - 935
     - +5.9 ps
   * - T6
     - only ends that miss the aim padded
     - 197, 53, 0, 898
     - not read
     - +33.6 ps
   * - T7
     - the release's own ends left out of the repair
     - 216, 53, 34, 0
     - 474
     - +5.7 ps
   * - T8
     - T6 and T7 together
     - 196, 53, 0, 0
     - 377
     - +33.6 ps

The repair pads ends that meet its margin narrowly, as well as those that miss
it, and it shifts neighbouring cells by 0.05 to 0.54 um to make room for each
buffer. In T1 it shifted 857 cells of the dequantizer, the spine, the sequencer
and the scale buffer, besides fillers. Putting them back (T3) left fillers
over the new cells, and locking them (T4) left the repair no cell to size. In
T5 the worst setup path ran from ``egress_ready`` through a delay cell that
the repair had added on that input. T8 is the ECO script of commit 87974ec,
with the router hook ``repair_hold_missed`` (b66f258). It adds two delay cells
and keeps the flow's setup at +33.6 ps and hold at +13.4 ps at FF, 100,808
cells and 17,551.3 um2. Its ``final.def`` has the MD5 sum ``c17e8a12...``.

The ECO's size goals were derived again from this difference by the rule of
R21 (c871c49): at most 245 cells added (161 gates, 33 registers and a hold
buffer on each of the 51 changed register inputs), at most 112 removed
(twice the 56 old gates that only the changed registers read), none moved,
and 1,360 nets rerouted (2.5 times the 321 and 157 nets of the new and old
cones and the 66 clock and scan-enable nets of the new flops). The frozen
exceptions list the 53 gates and buffers that it removes on this base. The
ECO's sign-off on the development build passed ``frozen`` (7 of 7 items) and
``rtl`` (6 of 6).

The rtl check's registers
-------------------------

The ``[[retimed]]`` entry of both tops listed every register of the
normalizer. Without the entry, the rtl check on the development build's top
failed on 38 of 28,943 registers after 348 s::

  fail registers: 38 of 28943 registers' next states differ from the RTL: u_normalize.divide_valid[2], u_normalize.divide_valid[3], u_normalize.divide_valid[4], u_normalize.divide_valid[5], u_normalize.word_inverted[0][0] and 33 more
  note: 1 registers of the RTL have no partner: u_sequencer.wave_value_valid[5]
  note: 1 registers of the final netlist have no partner: u_normalize.operand_valid

These are the valid pipeline (``operand_valid``, ``divide_valid[1]`` to
``[5]``, ``word_valid``), which synthesis joins with the sequencer's
``wave_value_valid[5]``, and the 32 output words that they enable. Listed by
their exact names, the registers were not found, because the check reads
brackets in a name as a pattern, and the check failed again. Listed as
``u_normalize.operand_valid``, ``u_normalize.divide_valid*``,
``u_normalize.word_valid`` and ``u_sequencer.wave_value_valid*5*`` (c871c49),
the check passed 7 of 7 items on the release's top (607 s) and 6 of 6 on the
ECO's (308 s). The output words are now compared through them, and 974 of the
93,347 compare points, all in the dequantizer, rest on random cycles, as the
check's note says. ``make equiv-fantail_kva`` proved the synthesized top equal
to its RTL on the development build (exit 0).

Own checks on the development build
-----------------------------------

Every own check of both tops passed, and every twin failed on its damaged
input but the flat timing check's late tile clock, on both tops. The fault
delayed tile 5's clock by 69.5 ps, and the worst hold path from a top register
into tile 5 then still kept +8.3 ps, because that path has 95.1 ps of hold
slack at FF on the new layout (the tile boundaries kept at least 39.5 ps in
R27). Commit 2e36dc1 delays the clock by 20 ps more than that slack: 140.6 ps,
and the top-tile hold into tile 5 fails at -76.0 ps on both tops, while the
skew twins still fail.

The release run at c871c49
--------------------------

``make -j3 signoff SIGNOFF_FLAGS=--record`` started from a clean clone of
c871c49 at 22:28:15. The tile passed::

  SIGNOFF PASS kva_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record

The top's sign-off then failed its design check::

  FAIL  design       13 of 14 items passed, 43 s
          fail bench/runs: 13 runs (at most 12)

The ``late_beats`` run was the thirteenth bench run, and the design check and
the bench of the ECO's sign-off would have failed in the same way. The run was
stopped at 22:44, before the top's remaining checks had reported. Commit
51808ec runs the ``special``, ``edges`` and ``long`` cases as one bench run and
gives the bench room for 65,536 ingress beats; the design check passed 14 of
14 items and the bench 16 of 16 on both tops of the development build after
it.

What failed or went unchecked
-----------------------------

- The release run at c871c49 was stopped; its top and ECO were not signed off.
- The router's options against cell moves (T2) did not stop the repair from
  shifting cells; why was not found.
- The development build's sign-off ran only the checks named above.
