================================
Runs 003 and 004: placed timing
================================

Run 003 placed the first full RTL at four lanes (``make place``: synthesis,
scan swap, floorplan, power grid, global placement, scan stitching,
``repair_design`` and legalization) and timed it at the slow corner with
estimated parasitics. It missed the period by more than half.

::

    timing: slow corner, worst setup slack -4.373 ns, total -1025.2 ns
    area: 77262 cells, 1169074 um2 of cells, utilization 54.4%

Of 613 failing endpoints, 470 were worse than -0.42 ns, the bar of 5% of the
period. The worst groups were the setup's two dividers (-4.4 ns, four
quotient bits per stage), the orientation and clip arithmetic and the final
add of the ``XT`` product (-3.0 ns), the merger's pop decision, which went
from each queue's pointers through the sequencer and back to every queue in
one cycle (-2.9 ns), and the lanes' end-point adders (-3.1 ns). Loaded X1
gates and buffer trees on wide selects took 0.7 to 2 ns a stage after
placement, where the unplaced netlist had met the period. A trial of
``repair_timing`` on that placement reached only -2.68 ns, so the fix had to
be in the RTL.

The dividers went to one radix-4 digit per stage (14 stages for ``S``, 10 for
``T``), the orientation and the ``XT`` product were split over two and three
stages, the edge SRAM pins were driven from registers, and each merger queue
got a registered head, so that the take decision reads only registers. Run
004 placed that RTL from a clean checkout in CI.

====================  ==========  ==========
Figure                Run 003     Run 004
====================  ==========  ==========
Worst setup slack     -4.373 ns   -0.112 ns
Total negative slack  -1,025 ns   -1.0 ns
Failing endpoints     613         12
Placed cells          77,262      81,329
Cell area (um2)       1,169,074   1,273,605
Utilization           54.4%       56.5%
Peak rate (px/kc)     1,169       1,013
====================  ==========  ==========

The remaining misses of run 004 are in the lanes' walkers (``saturated`` and
``progress``, down to -0.06 ns) and a span-queue counter, all within the bar.
In ``shift`` mode the same placement has +0.13 ns of setup slack at the slow
corner and +0.15 ns of hold slack at the fast corner, with ideal clocks. The
added broadcast latency cost rate, because the eight credits of a lane must
cover a longer round trip; the sustained run still gives 1,013 pixels per
1,000 cycles against the minimum of 834.

The lanes are not fenced. At this outline a lane's logic (about 210,000 um2
placed) is larger than its 300 um channel (186,000 um2 of rows), and fences
failed legalization in four forms, so lanes 1 to 3 spread east and the setup
fills the empty fifth lane slot (see the picture in ``doc/layout.png``). The
outline is to be set at RTL freeze with a wider channel.
