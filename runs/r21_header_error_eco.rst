R21: the header error ECO on release 1.1's top
===============================================

Revision B of the register map (``ERROR.OVER_LIMIT`` and ``BAD_LENGTH``) was
made as a functional ECO on the finished top of release 1.1 (run R20, commit
fed5a6c, with the documents of 6c495b9). The frozen design's RTL, scripts and
databases stayed as they were: make applies ``eco/header_error/header_error.patch``
to a copy of ``rtl/``, ``tb/``, ``model/`` and ``tests/cases/`` in
``build/header_error/src/``, synthesizes the copy as the release's top was
synthesized, and runs ``eco/header_error/eco.tcl`` on
``build/fantail_kva/final.odb``. The script was brought up in ten trials on the
R20 database between 21:40 and 22:31; this record gives what they found and
the result of the last. The release run that signs the ECO off is R22.

Synthesized difference
----------------------

``scripts/eco_cones.py`` compares the release's synthesized netlist with the
patched one. A register whose data cone has the same structure down to
registers and ports, or the same value on 2^20 random patterns of the
registers and ports it reads, keeps its gates. Synthesis restructured the whole
register block for the change, so the structure alone marked 120 registers as
changed (the event counters, ``TOKEN_LIMIT`` and ``CONTROL`` among them), and
the patterns left 18. A first draw of 2^18 patterns missed one of them
(``s_axi_rdata[1]``, which differs only for address 0x01C on a read), so the
draw was raised to 2^20. The equivalence check of the finished layout against
the patched netlist decides in the end. A net of the new cones whose structure
equals an old gate's output is taken from that gate in the layout, where
synthesis kept its name, instead of being built again.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Count
   * - Registers with new logic (``s_axi_rdata[15:0]``, ``s_axi_rresp[1]``,
       ``s_axi_bresp[1]``)
     - 18
   * - Registers added (``bad_length[15:0]``, ``error_flags[3]`` on
       ``axi_clk``, ``length_held[15:0]`` on ``clk``)
     - 33
   * - Gates in the new cones
     - 164
   * - Old gates' outputs reused (the ``axi_clk`` reset's gate, the ingress's
       inverted ``header_count``, and 14 of the register block's own)
     - 32
   * - Old gates read by the changed registers alone
     - 65
   * - Nets on the pins of the new cones and their registers / of those old
       gates
     - 322 / 168

The sign-off configuration's goals were set from this difference before the
last trial, and are kept for R22: cells added at most 248 (the 197 new cells
and a hold buffer on each of the 51 register inputs that change), cells removed
at most 130 (the 65 old gates, each with a buffer that the release's repair may
have added), no cell moved, and nets rerouted at most 1,390 (the 556 nets of the
new and old cones and of the new flops' clock and scan enable, times 2.5 for
the neighbours whose wires the router takes up again, which sign-off counts as
rerouted).

What the trials found
---------------------

* Trial 2 gave setup -202 ps and hold -299 ps. The new flops' outputs had been
  tied to the release's nets of the same name, because synthesis numbers its
  nets afresh. Every net of the new cones is now made under the prefix
  ``header_error_``, and a release net is reached only through its driver (a
  register, a port or a reused gate).
* The port budgets of the constraints come from the mean clock arrival, so the
  constraints must be read after the parasitics. Read before them, the
  release's own top read -6.6 ps of setup instead of +11.1 ps.
* The legalizer kept every new cell out of the placement regions of the
  floorplan, and 92 cells moved up to 269 um. Each new cell now joins the
  region that its place lies in, fillers are taken out around it in windows
  that double for the cells that still land more than 10 um away, and a gate
  whose place falls on a tile or a channel blockage moves onto the nearest
  cell that it connects. In the last trial all 197 new cells landed within
  6.3 um of their places in one round.
* A copy of the ``axi_clk`` reset's gate, placed by the averaging between the
  reset synchronizer and the register block, drove a 480 ps edge. The reuse of
  old gates took it out, and the new gates read registers and ports from the
  nearest buffered copy that the release already carries (33 inputs).

Testbench
---------

The patch's testbench was written from the interface specification's
revision B. Sign-off allows twelve bench runs, so the run ``+case=bad_header``
became ``+case=bad_header+bad_length +test=bad_length``, which streams the
``bad_header`` case first with all its old checks and then the new
``bad_length`` case (47 headers). It covers N = 0, N at the limit and one above
(at 0x20 and at every power of two), N = 0xFFFF under a limit of 0xFFFF, a
limit written between two headers, malformed headers in a row, W1C writes of
``OVER_LIMIT`` alone, of ``BAD_HEADER`` alone and with ``wstrb[0]`` clear, 44
trials of a W1C and a read of 0x01C placed on a malformed header's count edge
and one edge later (computed from the ``clk`` edge at which the header was
taken, on both phases of ``axi_clk``), SLVERR at 0x020, at unaligned offsets and
at each address bit from 5 to 11, and ``axi_rst_n`` and ``rst_n`` each alone in
mid-traffic. All twelve runs pass in 8.7 s of simulation, the new one in 1.0 s.
A complete sequence of 0xFFFF tokens takes about 50 s in the simulator, over
the bench's 40 s, so that header is shown accepted by the absence of flags and
by its page beats being taken as data until a core reset cuts the sequence.
Not tested: a malformed header whose count edge falls within the first two
edges after ``axi_rst_n`` rises, which the specification says is lost.

The sign-off's mutant draw on the patched copy (26 of 30 and 17 of 20, as the
release's) holds one mutant of the register block, in the ``TOKEN_LIMIT``
write decode, which is caught. To test the new logic, all 1,018 mutants that
the sign-off's rules allow on the new and changed lines of ``kva_regs`` were
run through the bench by a scratch script outside the repository. 81 survived
the first pass, and the tests gained unaligned writes below 0x01C, reads and
writes at each high address bit, the power-of-two headers, the W1C one edge
after the count edge, and a check that ``SATURATED`` stays set. Then 999 were
caught. Of the 19 left, 16 are equivalent by argument (bits 0 to 4 of the
write decode's compare with 0x01C once the address is word-aligned, and read
decode bits 2 to 4 stuck at 1, which only turn other mapped offsets into
0x01C), and the prover did not settle them within its time limit. The other
3 are in revision A's logic (the ``SATURATED`` event stages and ``FRAMING``'s
second stage), which a single event on a chosen clock phase would be needed to
kill, and are left. Nine faults planted by hand in copies of ``kva_regs.sv``
(count edge early or late, ``OVER_LIMIT`` on N = 0, the W1C winning at the
edge, no ``wstrb[0]`` gate, the length kept over ``axi_rst_n`` or cleared by
``rst_n``, the length not written for N = 0, 0x020 aliasing ``ID``) each fail
the new run.

Result of the last trial
------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Release (R20 database)
     - After the ECO
   * - Setup WNS at SS (flow's extraction), ``egress_ready`` to the held heads
     - +11.1 ps
     - +11.1 ps
   * - Hold WNS at FF (flow's extraction)
     - +12.6 ps
     - +12.6 ps (8.1 ps after routing, 13 hold buffers added)
   * - Worst setup through the new cones
     -
     - +177.4 ps (``event_recent[0]`` to ``bad_length[9]``)
   * - Worst hold through the new cones
     -
     - +23.8 ps (``s_axi_wdata[3]`` to ``error_flags[3]``)
   * - Cells added, removed, resized, moved (the script's count)
     -
     - 210, 59, 5, 0
   * - Nets routed again (the script's count / sign-off's count)
     -
     - 406 / 1,000
   * - Fillers taken out and filled again
     -
     - 2,723

The 17 ``axi_clk`` flops went into the ``axi_clk`` chain and the 16 ``clk``
flops into the ``clk`` chain nearest them, each on the clock net of its nearest
flop. Sign-off's checks on this layout, run one group at a time: equivalence
with the patched netlist, the RTL check, structure, crossings, placement, grid
and frozen (once its list of removed cells matched) passed; the bench, gate
simulation and mutants failed only on the runs whose expected values revision
B changes, before the testbench's part of the patch was written.

.. image:: ../doc/images/header_error_eco.png
   :width: 100%

The picture shows the register block's corner of the west region after the
ECO, with the new cells in red (``eco/header_error/picture.py``).
