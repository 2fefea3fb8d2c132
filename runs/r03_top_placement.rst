R3: first top placement
=======================

The top was floorplanned at 1001.7 x 150.1 um with the sixteen tiles from
their placed abstracts (row 1 in MX), the five SRAMs in the west region with
their pin edges toward the logic, and placed at SS.

::

  place: setup WNS -907 ps, TNS -167,860 ps at the slow corner

The worst paths were not floorplan problems:

* The ``clk`` reset synchronizer output fanned out combinationally to about
  27,800 flops and was also ANDed into ``ingress_ready`` on the west edge and
  ``egress_valid`` on the east edge, about 1 mm apart.
* Synthesis mapped the scan bypass of the synchronizer into a complex gate
  with ``rst_n`` on two inputs, so case analysis on ``scan_mode`` could not
  cut ``rst_n`` out of the functional paths.
* The probabilities travel from the softmax in the east to the sequencer in
  the west (about 850 um) in one cycle, 50 to 120 ps short.
* The dequantizer's key position select fans out to 512 mux selects, 256 ps
  short.

Fixes: the core reset leaves the synchronizer through a register, each stream
port has its own synchronizer beside it, the bypass is built from fixed cells
(commit 1e5cb47), the softmax outputs get two register stages and the select
is replicated (later commits).
