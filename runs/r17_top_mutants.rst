R17: the top's surviving mutants
================================

Sign-off's mutants check of the top killed 26 of 30 mutants in the first draw
and 17 of 20 in the control draw (run R13), above the bars of 85% and 70%. Each
survivor was applied by hand to a copy of the RTL and run through the bench, to
find what a test would have to see.

.. list-table::
   :header-rows: 1

   * - Id, draw
     - Mutation
     - Why the ports do not show it
     - Test added
   * - 0, first
     - ``kva_spine.sv`` line 88: row 0's ``stage_start`` loses its reset
     - The stale strobes reach the tiles only in reset or idle, run an empty
       frame and open no clock gate.
     - start check on ``kva_spine`` (every strobe carries a query-key or
       probability-value half); sees it on an RTL copy from an all-ones start
   * - 9, first
     - ``kva_clock_gate.sv`` line 9: the clock inverted at the scale buffer's
       clock gate
     - The gated clock's inverted phase changes no value that reaches the
       ports in any of the bench's runs.
     - clock-gate phase check: every gated clock rises exactly at a rising
       edge of ``clk``
   * - 16, first
     - ``kva_egress.sv`` line 171: bit 1 of the ``heads_held`` update
       inverted
     - The count is right on even cycles after reset, and the sequencer reads
       it at drain periods, which start on even cycles.
     - credit check on ``kva_egress`` (room is heads issued less heads freed,
       at most two)
   * - 26, first
     - sequencer ``delay_value_valid``: entry 3's reset written to entry 1
     - A stale value select after reset loads a tile's value slice before any
       page, and the first page overwrites it before any result leaves.
     - tile value-gate check: no value load after reset before the first page
   * - 94, control
     - ``kva_softmax.sv`` line 499: ``term_head`` loads every cycle
     - Equivalent: read only with ``term_valid`` and ``settle_valid``, by
       which time both versions hold the same value.
     - none possible
   * - 107, control
     - ``kva_ingress.sv`` line 335: the clear of ``key_busy[1][15]`` inverted
     - Only a 16-token last page in slot 1 depends on it, and the next page
       into that slot waits longer than the release.
     - busy check on ``kva_ingress`` (busy bits clear only by a release)
   * - 109, control
     - ``kva_sequencer.sv`` line 404: ``prob_entry[1]`` written on every
       probability
     - Equivalent: the extra writes land while entry 1 is unused, and the
       queue never holds more than two entries, which the design asserts.
     - none possible

The checks are in ``tb/fantail_kva_checks.sv``, bound into the design. With
that file among the bench's sources, the mutants check killed 28 of 30 in the
first draw (9 and 26 added) and 17 of 20 in the control draw, with all 12 bench
runs passing and the same draw. The checks on ``kva_spine``, ``kva_egress`` and
``kva_ingress`` bind to RTL modules, which the mutants check flattens before it
simulates, so they see mutants 0, 16 and 107 on RTL copies only.

Sign-off's design check bars a bench that reaches inside the design
(``bench/inside``, four places), so the file is not among the bench's sources
in ``designs/fantail_kva.json``, and sign-off still counts 26 of 30 and 17 of 20.
It runs instead as an own check, ``make internal-checks-fantail_kva`` (four
bench runs with the checks bound, 18 s), in CI and in ``make signoff``. Its twin
``internal-checks-fantail_kva-fails`` builds an RTL copy with the scale
buffer's gate clocked by the inverted clock (``tests/cases/gate_inverted.py``)
and passes only when the clock-gate check reports it in every run, which it
does at cycles 137 to 215.

What is open
------------

* Mutants 94 and 109 are equivalent to the design, and no test can see them.
* Mutants 0, 16 and 107 survive sign-off's count, which runs the flattened
  RTL, and are caught only on RTL copies by the bound checks.
* The bound checks were not run on the netlists (gate simulation).
