==========================================
Run 001: trial synthesis and lane count
==========================================

The full RTL was synthesized with the flow's Yosys script (hierarchy kept
until mapping, ABC mapped to the slow-corner Liberty at 8,417 ps, no scan
flops yet) at three values of ``LANES``. The counts are cells after mapping,
including inverters and ties. Flops are ``sg13g2_dfrbpq_1``, which scan
replaces with ``sg13g2_sdfrbpq_1`` later (49.0 to 63.5 um2 each).

========  ========  ======  ===============  ============
LANES     Cells     Flops   Cell area (um2)  SRAMs
========  ========  ======  ===============  ============
4         59,209    9,430   898,286          10
5         70,045    11,260  1,066,456        12
6         80,756    13,086  1,232,949        14
========  ========  ======  ===============  ============

At ``LANES = 4`` the units come to the figures below.

====================  ======  ======  ===============
Unit                  Cells   Flops   Cell area (um2)
====================  ======  ======  ===============
Row lanes (4)         37,697  6,344   586,447
Edge setup            14,167  1,649   193,473
Span merger           5,817   1,159   94,370
APB slave             1,476   276     23,539
Reset synchronizers   12      4       290
====================  ======  ======  ===============

A lane is 9,424 cells and 1,586 flops, against the estimate of 4,700 cells
and about 1,070 flops. The excess is in the end-point multipliers of the row
clip (1,725 cells a lane), the eight-item edge FIFO of 66-bit entries (1,166
cells, 405 flops) and the walker with its first-crossing product (1,838
cells). The setup is 14,167 cells, of which the two pipelined dividers for
``S`` and ``T`` take 8,770, and the merger's five-by-eight span queues take
most of its 5,817.

``LANES`` is set to 4, the value that comes nearest the planned 33,000 cells.
At that value the design is still 79% over the estimate. No function was cut
or padded to move the count. The band is 16 rows, the block has 10 SRAMs, and
the floorplan takes two tiers of two lanes.
