====================================
Monoceros-RAST design specification
====================================

1. Function
===========

Monoceros-RAST is the coverage rasterizer of the moving-map display
processor. It takes the flattened outlines of a map frame as line segments and
returns antialiased spans, computed by exact accumulation of signed area and
cover in a cell per pixel. The block is one flat level, ``monoceros_rast``, in
IHP SG13G2, clocked at 118.8 MHz, with 10 SRAM macros and, as synthesized,
about 59,000 standard cells (section 7).

A frame is cut into bands of 16 rows, each 512 pixels wide. The geometry
engine sends the edges of one band after the other. The edge setup stores a
band in one of two edge SRAMs while the other band is read out. Four row lanes
share each band, and lane ``k`` owns the rows ``r`` of the band with
``r mod 4 = k``. A band is rasterized in four passes, and in pass ``p`` lane
``k`` builds row ``4p + k``. The setup broadcasts every stored edge of the
band to every lane once per pass. A lane walks each edge that crosses its row
through the row's pixel cells and adds area and cover into one of its two
cell SRAMs, while the other cell SRAM holds its previous row, which is swept
into spans and cleared. The span merger takes the rows in order and sends two
spans per beat to the compositor.

The ports, streams, registers and reset behaviour are given in the interface
specification. This document gives the arithmetic, the units and their
pipelines, the internal links, clocking and resets, floorplan and power grid.

The number of lanes is the parameter ``LANES``. It is fixed at 4 by trial
synthesis (section 7), and the band height is ``4 * LANES`` rows.

2. Fixed-point formats
======================

The table below gives every quantity that crosses a unit boundary. All
coordinates are integers in sub-pixel units (1/16 pixel), and ``BT`` is the
band's top sub-row, ``16 * top``.

==============  ======  =========  ============================================
Quantity        Bits    Unit       Meaning
==============  ======  =========  ============================================
x, y            16      1/16 px    Q12.4 edge coordinate, signed
``yt``, ``yb``  9       1/16 px    edge's clipped top and bottom, from ``BT``
``S``           29      2^-12      dx/dy, signed, truncated towards zero
``T``           21      2^-16      abs(dy/dx), capped at 16.0
``XT``          29      2^-12 sp   x at ``yt``, signed
cell area       16      1/512 px2  signed, wraps modulo 2^16
cell cover      16      1/16 px    signed
running cover   16      1/16 px    signed, never wraps
coverage        8       1/256      output coverage, capped at 255
==============  ======  =========  ============================================

An area unit is half a square sub-pixel, so a full pixel is 512 units, and one
sub-row of cover adds 32 units to every pixel to its right.

Winding range
-------------

Each edge adds at most 16 to the cover of one row, and a band holds at most
512 edges, so the running cover stays within +-8192 and never wraps. One edge
adds at most 512 area units to one cell. The 16-bit cell area is therefore
exact while no more than 63 edges pass through one cell of a row (63 x 512 =
32,256). Beyond that the area wraps modulo 2^16, the result of that pixel is
still defined by section 3, and it no longer equals the geometric coverage.
The winding number of a pixel is exact up to +-512, which covers the nonzero
rule for every outline that the band can hold.

3. Rasterization arithmetic
===========================

This section defines the output exactly. The model implements it, and the RTL
must give the same spans for every input.

3.1 Edge set-up
---------------

An edge ``(x0, y0, x1, y1)`` with ``y0 = y1`` is horizontal and dropped. The
edge is oriented downwards:

- if ``y0 < y1``: ``(xa, ya, xb, yb) = (x0, y0, x1, y1)`` and ``dir = +1``
- otherwise: ``(xa, ya, xb, yb) = (x1, y1, x0, y0)`` and ``dir = -1``

It is kept for the band if ``max(ya, BT) < min(yb, BT + 256)``. With
``dx = xb - xa`` and ``dy = yb - ya``:

- ``S = sign(dx) * floor(abs(dx) * 4096 / dy)``
- ``T = min(floor(dy * 65536 / abs(dx)), 1048576)``, and ``T = 1048576`` for
  ``dx = 0``
- ``yt = max(ya, BT) - BT`` and ``yb' = min(yb, BT + 256) - BT``
- ``XT = 4096 * xa + (max(ya, BT) - ya) * S``

3.2 Row clip
------------

Row ``r`` (0 to 15) of the band holds the sub-rows ``16r`` to ``16r + 15``
relative to ``BT``. An edge touches the row if ``yt < 16r + 16`` and
``yb' > 16r``. It then enters and leaves the row at

- ``ys = max(yt, 16r)`` and ``ye = min(yb', 16r + 16)``
- ``Xs = XT + (ys - yt) * S`` and ``Xe = XT + (ye - yt) * S``
- ``xs = floor((Xs + 2048) / 4096)`` and ``xe = floor((Xe + 2048) / 4096)``
- ``us = ys - 16r`` and ``ue = ye - 16r``

so the part of the edge in the row runs from ``(xs, us)`` to ``(xe, ue)`` in
sub-pixels, with ``0 <= us < ue <= 16``.

3.3 Cell walk
-------------

The part crosses the vertical pixel boundaries ``x = 16X`` for the integers
``X`` from 0 to 512 with ``min(xs, xe) < 16X < max(xs, xe)``. It crosses
boundary ``X`` at

- ``uX = min(us + floor((abs(16X - xs) * T + 32768) / 65536), ue)``

The start point, the crossings in order of distance from ``xs``, and the end
point cut the part into pieces. A piece from ``(xp, up)`` to ``(xq, uq)`` lies
in the cell ``c = floor(min(xp, xq) / 16)`` and has ``du = uq - up``, which is
never negative. It adds to the cell of its row:

- for ``0 <= c <= 511``: ``cover += dir * du`` and
  ``area += dir * du * (xp + xq - 32c)``
- for ``c < 0``: ``cover += dir * du`` in cell 0, and nothing to its area
- for ``c >= 512``: nothing

A vertical part (``xs = xe``) is one piece. The parts of an edge left of
``x = 0`` therefore add their cover to cell 0, and parts at or right of
``x = 512`` are dropped. Every cell holds the sum over all edges of the band,
each field taken modulo 2^16. The order of the additions is free.

3.4 Sweep
---------

Each row is swept from cell 0 to cell 511 with a running cover ``W``, which
starts at 0. At cell ``c`` with area ``A`` and cover ``C``:

- ``W = W + C``
- ``acc = 32 * W - A``, and ``m = abs(acc)``
- nonzero rule: ``a = min(m, 512)``
- even-odd rule: ``t = m mod 1024``, and ``a = t`` if ``t <= 512``, else
  ``1024 - t``
- ``coverage = min(floor(a / 2), 255)``

A span is a maximal run of neighbouring pixels of one row with equal nonzero
coverage. The rule is the ``FILL_RULE`` taken with the band's header.

4. Units and pipeline
=====================

The units and their rates are given below. Each is built from one module per
file.

===============  ========================================  ============================
Unit             Modules                                   Rate
===============  ========================================  ============================
Edge setup       ``rast_setup`` and its parts              one record in, one edge
                                                           broadcast per cycle
Row lane (x4)    ``rast_lane`` and its parts               one cell record accumulated
                                                           and one cell swept per cycle
Span merger      ``rast_merge`` and its parts              one span in per cycle, two
                                                           spans per beat
APB slave        ``rast_apb`` and its parts                one APB access per two
                                                           ``pclk`` cycles to APB
                                                           registers
Memory test      ``rast_mbist``, its links and checkers    one operation per cycle on
                                                           every SRAM (section 11)
===============  ========================================  ============================

4.1 Edge setup
--------------

The input side registers each record in a skid buffer, tracks the band
(waiting for a header, inside a band), drops horizontal and out-of-band edges
and writes the raw 64-bit record of each kept edge into the band's edge SRAM.
With the header it takes a snapshot of ``FILL_RULE``. A band whose last
record has been taken is handed to the reader.

The reader runs the band's four passes. Each pass sends a ``PASS_START``
item, every stored edge in order, and a ``PASS_END`` item. For each edge it
computes the values of section 3.1 in a pipeline: SRAM read into a register,
orientation, the two slope dividers and the multiplier for ``XT``. The
broadcast is registered at the setup's output and at each lane's input.

Before the first broadcast after a core reset the reader waits until every
lane reports its cell SRAMs cleared.

4.2 Row lane
------------

A lane filters the broadcast for edges that touch its row of the pass,
computes ``xs``, ``xe``, ``us`` and ``ue`` (section 3.2) and puts them in its
edge FIFO. The walker takes one edge at a time and sends one cell record per
cycle to the accumulator. Zero records may be skipped, and pieces of one edge
in one cell may be merged.

The accumulator reads the cell word on port A of the accumulating SRAM,
registers the read data, adds the record, and writes the sum on port B a few
cycles later. A record whose cell still has a sum in flight, including a write
issued in the same cycle, takes the newest in-flight sum instead of the SRAM
data. The read data of a cycle that reads and writes one address is never
used. The add and its forwarding form a loop of one cycle.

The sweep reads the other SRAM on port A from cell 0 to 511, keeps the running
cover, and writes zero on port B behind itself. The span builder merges equal
neighbouring coverages into spans and pushes them into the span FIFO, followed
by an end-of-row item. The sweep stops while the span FIFO is full.

The lane swaps the roles of its SRAMs when the walker has taken ``PASS_END``
and is idle, the last accumulator write has landed, and the sweep has written
its last zero. The row number and fill rule of the pass travel with the SRAM
to its sweep.

After a core reset the lane writes zero to all 512 words of both SRAMs through
port B and then reports ready.

4.3 Span merger
---------------

The merger keeps one span queue per lane. Its sequencer takes rows in order,
row ``r`` of a band from lane ``r mod 4``, until that row's end-of-row item.
The packer puts two spans into a beat, closes the band with the ``span_last``
beat of section 2.2 of the interface, and never lets two bands share a beat.
The row field of each span is computed by the merger from the band's top row,
which the setup sends when the band's first pass starts.

4.4 APB slave
-------------

The APB side answers ``ID``, ``STATUS`` and ``METAL_REV`` itself. For a core register it
holds the address and write data in registers that ``presetn`` does not
clear, raises a request, and waits for the acknowledge. Both cross through
two-flop synchronizers. The core side performs the access in one ``clk``
cycle, holds the read data in a register that ``rst_n`` does not clear, and
raises the acknowledge. The request is raised only while the synchronized
acknowledge is low, so a handshake cut by either reset always settles before
the next one starts.

4.5 Internal links
------------------

Every link between units is registered at both ends. The broadcast and the
span links use credits, so the sender sends only what the receiver's queue
has room for, and no queue can overflow.

The broadcast carries one item per cycle.

==========  ==========================================================
Item        Payload (``bcast_data`` bits)
==========  ==========================================================
EDGE        ``yt`` [8:0], ``yb'`` [17:9], ``dir`` positive [18],
            ``dx`` negative [19], ``XT`` [48:20], ``S`` [77:49],
            ``T`` [98:78]
PASS_START  band top row [11:0], pass [13:12], fill rule [14]
PASS_END    none
==========  ==========================================================

``bcast_kind`` is 0 for EDGE, 1 for PASS_START and 2 for PASS_END. Each lane
holds the credits for eight items beyond its input register and returns one
credit (``bcast_credit``) for each item that leaves its edge FIFO or is
dropped by its filter.

A lane sends span items to the merger, one per cycle: a span (``x``,
``length``, ``coverage``) or an end-of-row item. The merger holds eight items
per lane and returns a credit (``span_item_credit``) for each item it takes
from a lane's queue. The setup sends the merger the top row of each band
(``band_start_valid``, ``band_start_top``) and may have four bands started and
not yet closed, the merger returning ``band_done`` with each ``span_last``
beat taken.

4.6 Rate
--------

The block must deliver at least one pixel per 1.2 core cycles (834 pixels per
1,000 cycles) on the dense city-center band of the sustained bench run, with
``span_ready`` held high. That band is band 3 of the sustained case, rows 48
to 63. Its header is followed by 996 edge records, of which 396 are stored,
and each of its rows has at least 1,284 cell records and at least 4 spans,
with pieces of one edge in one cell counted once as in section 4.7 (reference
model ``model/rast_model.py`` on ``tests/cases/sustained.edges.hex``). The
figure counts ``16 x 512 = 8,192`` pixels over the cycles from the
``span_last`` beat of the band before to the band's own ``span_last`` beat, so
a band must take at most 9,822 cycles. A pass lasts at least one cycle per
stored edge and two more. The eight credits of each lane
must cover the round trip from the reader's SRAM read to the lane's credit
return, which is longer than eight cycles, so the broadcast sustains about
half an item per cycle, and a band of 512 edges takes about 4,100 cycles of
broadcast. A lane's row takes at least 512 cycles of sweep and one cycle per
cell record of walk, which overlap. The merger drains one row at a time, so in
dense rows the other lanes stall on their span FIFOs, and the span buffering
of each lane covers the credit round trip so that a change of row costs no
cycle.

4.7 Lane activity
-----------------

The window of section 4.6 on the dense band is also the power window of the
sign-off (section 9). Every lane must be busy in it, and the bench measures
for each lane the share of the window's core cycles in which its accumulator
takes a cell record and the share in which its sweep reads a cell. The least
shares follow from the reference model's records of the dense band and from
the 9,822 cycles that the window may last.

A lane walks the first pass of a band while the rows of the band before are
still swept and drained, and where those rows hold many spans their sweeps
wait for the merger one row after the other. Records of the first pass can
therefore fall well before the window opens, so the shares count only the
records of passes 1 to 3, the rows 4 + k, 8 + k and 12 + k of lane k. Each row is swept after its pass and before the
band's last beat, so the sweeps of the band's four rows (2,048 cells) count
in full. Pieces of one edge in one cell are counted once, because a lane may
merge them.

The table below gives these figures for the dense band, band 3 of the
sustained case (rows 48 to 63), computed with the cell walk of the reference
model (``model/rast_model.py``).

====  ==============  ==============  ===========  ==============
Lane  Records of      Share of 9,822  Cells swept  Share of 9,822
      passes 1 to 3   cycles                       cycles
====  ==============  ==============  ===========  ==============
0     4,058           41.3%           2,048        20.8%
1     4,099           41.7%           2,048        20.8%
2     4,125           41.9%           2,048        20.8%
3     4,081           41.5%           2,048        20.8%
====  ==============  ==============  ===========  ==============

Every lane must therefore accumulate in at least 41% and sweep in at least
20% of the window's core cycles, the least shares rounded down to a whole
percent. The bench prints the measured shares as ``FIGURE
peak_accumulate_pct_lane0`` to ``lane3`` and ``FIGURE peak_sweep_pct_lane0``
to ``lane3`` and fails below these bars. The shares are read inside the
design, so ``tb/check_lane_busy.sh`` measures them in a build of the bench
with ``LANE_PROBE`` defined. The sign-off bench, which also runs on the flat
netlists, does not.

5. Clocks, resets and modes
===========================

The block has two clocks and two modes, given in the table below.

=========  ==========  ====================  ==============  ====================
Clock      Port        ``func`` period       ``shift``       Units
=========  ==========  ====================  ==============  ====================
Core       ``clk``     8.417 ns (118.8 MHz)  40 ns           all but the APB side
APB        ``pclk``    20 ns                 40 ns           APB side
=========  ==========  ====================  ==============  ====================

The core clock is 1.2 times the 99.0 MHz pixel clock of the cockpit panel.
Uncertainty is 0.25 ns for setup and 0.05 ns for hold on every clock in both
modes, with 5% OCV derates. The ``func`` mode holds ``scan_en`` and
``scan_mode`` at 0, and the ``shift`` mode holds both at 1.

Each domain has its own reset synchronizer, asserted asynchronously and
released two edges of its clock after the reset pin rises. The APB side also
passes the level of ``rst_n`` through a plain two-flop synchronizer in
``pclk``, for ``STATUS`` bit 0 and to fail accesses to core registers. The
state machine therefore sees the core reset change at one ``pclk`` edge, and
an asynchronous assertion can never split a transfer between an error
response and a request. That synchronizer, and the one of the handshake's
acknowledge, have no reset: they keep sampling while ``presetn`` is low, so
that from the first ``pclk`` edge after ``presetn`` rises the APB side sees
the core reset and the acknowledge as they stood two ``pclk`` edges before,
and never a reset value that disagrees with the core. ``scan_mode`` passes
the reset pins straight to the flops.

``clk`` may run at 25 to 118.8 MHz and ``pclk`` at 25 to 50 MHz, in any
ratio. The minimum reset length is three periods of the slower clock, 60 ns
at the rated frequencies. It is set by the slowest path that a reset must
clear. The APB side's synchronizer of ``rst_n`` must sample the low level at
one clean ``pclk`` edge, a second edge covers a metastable first stage, and
the third lets the cut handshake settle on the core side, whose own
synchronizers need two ``clk`` edges within it (16.8 ns at 118.8 MHz).

The clock trees are built after placement. Leaf clusters hold at most eight
sinks, because the cells' Liberty fanout limit of 8 binds the tree too, and
the tree builder balances each gated branch against the free ones. Registers
that the builder leaves on a net over the fanout limit, or on a net that
spans more than 250 um, move behind local buffers of at most eight registers
each, and a buffer still over the limit gets parallel twins, so that no
clock buffer drives more than eight loads and no clock pin sits at the end of
a millimetre of wire. Each SRAM
is then clocked through a buffer of its own beside the macro, whose input is
taken from the tree at the net whose arrival lies nearest 0.5 ns ahead of the
registers that take the macro's read data. The lead takes most of the SRAMs'
input hold of about 1.0 ns at the slow corner off the hold repair, and adds to
the read path. A buffer or inverter that the builder leaves on a clock net
(its long-wire buffers too) counts as part of the tree, never as a sink.

The edge and span port budgets count from the mean clock arrival at the
registers on those ports, and each of these must lie within 0.5 ns of the
mean at every corner (3% of the period, or 500 ps, with macros). The tree
builder balances every sink alike, and the merger's few ungated registers
lie about 850 um from their branch of the register tree. A port register
more than 0.25 ns from the mean at the slow corner, on placement estimates,
therefore moves to a leaf net nearby whose arrival lies nearer the mean, or
its leaf buffer to a nearby net, through a chain of buffers where the only
net near enough is an earlier one. The move stays under the register's own
clock gate or port, and the stage reports each move (``cts_port_registers.rpt``).
Hold is repaired at the slow and the fast corner after the
tree, and again after routing, in three ECO rounds that time the extracted
wires at each corner's capacitance scale. Each round plans from its start
extraction, before any edit: delay cells ahead of every hold endpoint within
0.08 ns of a miss at the slow or the fast corner, where setup keeps 0.10 ns
after them, and a buffer halfway along each net near its slew or capacitance
limit. The first round also runs the resizer's electrical and setup repair;
the later ones buffer only nets over their own Liberty limits, and a round
with nothing to mend passes its database on.

6. Test
=======

The design has full scan with mux-D flops with asynchronous reset
(``sg13g2_sdfrbpq_1``). Synthesis maps every register to the plain flop of the
same pins, and the flow swaps each one for its scan twin before the power
grid is built, then stitches eight chains by location after global placement:
seven on ``clk`` and one on ``pclk``, so that no chain crosses a clock domain,
and none ends on the first stage of a synchronizer. ``scan_in`` and
``scan_out`` are gated by ``scan_en``, so that neither has a timed path in
``func`` mode. The clock gates are ``rast_clock_gate`` wrappers of
``sg13g2_slgcp_1`` with ``scan_en`` on their test pin: one for each lane's
accumulator and sweep, three in the setup's read pipeline and one in the
merger. ``scan_mode`` passes the reset pins straight to the flops, and the
SRAM enables, functional and BIST, are held off while ``scan_en`` is 1. The
SRAMs are not on the chains. From release 1.1 they are tested by the memory
test of section 11, which release 1.0 did not have.

7. Size
=======

Trial synthesis fixed ``LANES`` (``runs/001_trial_synthesis.rst``). The table
below gives the counts of the first full synthesis at each value tried.

========  ========  ======  ===============
LANES     Cells     Flops   Cell area (um2)
========  ========  ======  ===============
4         59,209    9,430   898,286
5         70,045    11,260  1,066,456
6         80,756    13,086  1,232,949
========  ========  ======  ===============

Four lanes come nearest the planned 33,000 cells, and the design is still
about 1.8 times that estimate. A lane is about 9,400 cells and 1,590 flops,
where the estimate was 4,700 cells and 1,070 flops. The end-point multipliers
of the row clip, the eight-item edge FIFO and the walker's first-crossing
product make up most of the difference. The two slope dividers of the setup
took about 8,800 cells at trial synthesis and about 10,700 once pipelined for
the placed timing.

8. Floorplan
============

The die is a rectangle of aspect exactly 1.5 to 1, 3,048 x 2,032 um, fixed at
RTL freeze (section 8.1). The keep-out for the chip's process and temperature
monitor is the southwest corner, a fifth of the die's width by a quarter of
its height (609.6 x 508 um), and is blocked on every layer, with no rows,
cells, pins or metal. The core sits 45 um inside the die for the ring and is
notched 60 um around the keep-out.

The floorplan follows the data flow from west to east. Edges enter on the
west edge into the setup, in a column above the keep-out. The setup's slope
pipeline, the block's densest logic in power, fills the rows directly north
of the keep-out, and the two edge SRAMs face each other above it across the
rest of the setup. The setup broadcasts to four
lanes in two columns of two, lanes 0 and 1 in the south tier and lanes 2 and
3 above them. Each lane's logic lies between its own two cell SRAMs, the
lower one MX with its pins facing up and the upper one R0 with its pins
facing down. The lanes send spans east to the merger, which sits between
the tiers beside the span pins, and the APB side of the APB slave takes the
north-east corner below its pins. Pins are on Metal2 and Metal3 only, and no
signal crosses an SRAM except on Metal5.

8.1 Outline at RTL freeze
-------------------------

The RTL is frozen at commit ``6d5156f``. A later RTL change needs a reason
from a report, a review or a failing test. At that commit the routed design
has 1,390,894 um2 of standard cells without fill (run 016), and the outline
below is the one that ``flow/floorplan.tcl`` takes.

Utilization is the standard-cell area without fill plus the macro area, over
the core area less the keep-out, and is 53% on the routed design. The outline
was derived from the first full pass (``runs/007_first_pass.rst``), at
3,030 x 2,020 um, where the cells came to 1,397,057 um2 after global routing
and the SRAMs take 1,505,406 um2. At 53% the core less the keep-out must then
be 5.476 mm2. With the 45 um ring margin and the keep-out's overlap with the
core, that area grows by about 0.069% per um of die width, so the width rises
by 18 um to 3,048 um. That width is on the 0.15 um step that keeps the die
height (W / 1.5) and the keep-out (W / 5 by W / 6) on the 5 nm grid. The
routed design at 3,048 x 2,032 um gives 52.9% (run 016: 1,390,894 um2 of
cells).

8.2 Unit regions
----------------

Each unit is placed in a region sized from its own cell area, which
``flow/floorplan.tcl`` measures on the netlist after the scan swap and the
tie cells. The area is grown by 10% and held at a local density of 0.62, the
placer's target density. The 10% is the share of the later cells (clock
tree, repair buffers, hold and ECO cells) that lands inside a unit's region.
The rest of the growth from the netlist to the routed design (15% in all,
1,217,000 to 1,402,758 um2 in run 025) lies in the corridors. Region edges
keep the 12 um halo of the SRAMs and are drawn in to the sites and rows. The
lane and setup regions are exactly as wide as their SRAMs. The regions are
given in the table below, in um from the die's southwest corner, with the
cell area that each holds on the synthesized netlist of release 1.2.1.

=========================  ===========  =====================  =====================  ==========
Region                     Cells (um2)  x (um)                 y (um)                 Area (um2)
=========================  ===========  =====================  =====================  ==========
Slope divider and carry    151,401      45.12 to 829.44        570.78 to 926.10       278,685
Slope pipeline, the rest   134,567      45.12 to 829.44        926.10 to 1,239.84     246,073
Setup channel              49,896       45.12 to 829.44        1,459.08 to 1,576.26   91,907
Lane 0                     184,581      909.60 to 1,595.04     279.72 to 756.00       326,461
Lane 1                     184,488      1,675.20 to 2,360.64   279.72 to 756.00       326,461
Lane 2                     184,608      909.60 to 1,595.04     1,270.08 to 1,746.36   326,461
Lane 3                     184,612      1,675.20 to 2,360.64   1,270.08 to 1,746.36   326,461
Merger                     119,404      2,440.80 to 3,002.88   820.26 to 1,209.60     218,840
Core registers             24,534       2,440.80 to 3,002.88   1,878.66 to 1,961.82   46,743
APB side                   5,550        2,440.80 to 3,002.88   1,961.82 to 1,984.50   12,748
Memory test controller     21,009       1,607.52 to 1,663.20   1,035.72 to 1,753.92   39,989
Core reset                 181          1,615.20 to 1,655.04   994.14 to 1,031.94     1,506
=========================  ===========  =====================  =====================  ==========

Each lane's memory test link has a region of about 3,060 um2 for its 1,657
um2 of cells in the outer corridor beside the middle of its lane channel.
The setup channel holds the writer, the reader, the capture registers of
the two edge SRAMs with their clock gates, and the memory test's registers
for the edge SRAMs. The slope pipeline's regions hold the rest of
``u_setup.u_slope``: the slope divider and the carry registers that run
beside the dividers' stages in the lowest rows, which draw 10.8 of the
pipeline's 18.7 mW (run 080), and the step divider, the products and the
broadcast register above them.

The SRAMs of a lane are 505.99 um apart, the tiers 44.8 um, and the edge
SRAMs 145.08 um, with 80 um corridors between the setup column, the two
lane columns and the east column. The write registers that both edge
SRAMs share lie in the channel between them, at most 460 um from the far
SRAM's pins (``scripts/report_edge_writes.tcl``, run 080). The edge SRAMs stand
between the slope pipeline and the setup channel, so the capture registers'
outputs run around the lower edge SRAM to the pipeline, in one cycle.

Two parts are placed apart from their unit. The core reset synchronizer
drives every core register and sits where the corridor between the lane
columns crosses the gap between the tiers, so that its tree starts among its
loads. The configuration and the counters of the APB slave (``u_regs``) run
on the core clock and take the region below the APB side. The regions take
2.25 mm2 of the 3.68 mm2 of rows that the keep-out, the SRAMs and their
halos leave, and the corridors and the rest hold the port, clock-tree and
repair cells.

The keep-out has the slope divider's rows to its north, from 62.8 um above
its edge beyond the core ring, and lane 0's lower SRAM 300 um to its east,
with empty rows between. On the routed layout of release 1.2.1, with the
sign-off's peak workload at the fast corner (run 083 on run 080's layout,
``make report-power-density``), the 300 um north of the keep-out draws
42.4 mW/mm2 and the 300 um square off its northeast corner 43.3 mW/mm2,
against a die mean of 25.5 mW/mm2; the 300 um east of it draws 0.8 mW/mm2.
The densest 300 x 300 um window, 107.2 mW/mm2 from (500, 700) to (800,
1,000) um, lies 192 um north of the keep-out, in the upper part of the
divider's rows: of its 9.7 mW the carry registers draw 3.6 mW and the clock
tree's buffers 4.4 mW. The placer puts most of the carry registers there,
toward the rest of the pipeline above them, and the rows below 700 um, which
hold part of the slope divider, draw 24.5 mW/mm2 over the setup
column's width. So the keep-out lies beside the block's densest logic but
not at its hottest window.

Each unit is fenced to its region for global placement and legalization.
The fences are then lifted, because port, scan, clock-tree and repair cells
belong to no unit and must be placed where their nets need them.
``scripts/check_floorplan.tcl`` holds every lane cell to its own region on
the placed and the routed database. A cell at a region's edge may be pushed
a few sites over it by later legalization, so the check takes the cell's
centre and allows it 10 um outside.

8.3 Links between units
-----------------------

Every link between units is registered at both ends and has one core cycle
of wire, with no multicycle path. The table below gives each link's longest
distance from its launching to its capturing register and its worst setup
slack at the slow corner, measured by ``scripts/report_links.tcl`` on the
routed database of release 1.2.1 with its extraction (run 083 on run
080's layout).

=================================  ==============  ==============
Link                               Longest (um)    Slack (ns)
=================================  ==============  ==============
Broadcast, setup to lanes          2,166           4.429
Credits, lanes to setup            2,088           5.873
Spans, lanes to merger             1,698           5.091
Span credits, merger to lanes      1,420           6.208
Band start, setup to merger        2,535           4.202
Band done, merger to setup         2,600           1.373
=================================  ==============  ==============

The broadcast runs further than the 1.8 mm of the first estimate, because
the setup column lies west of both lane columns, and still keeps 4.4 ns.
``band_done`` crosses the die from the merger to the setup and has the
least slack of the links. At global route, on placement estimates, the SRAM
read paths kept 0.87 ns or more (run 027) and the edge SRAM inputs 6.08 ns of
setup (run 029).

9. Power grid
=============

The grid is designed from the supply taps inward. Each rail (``VDD``,
``VSS``) has five taps on TopMetal2, where the chip's straps enter the core
ring: three on the north edge and two on the south edge east of the keep-out.
The ring is 12 um wide on TopMetal1 (vertical sides) and TopMetal2
(horizontal sides), and is notched around the keep-out with 23 um segments
along its north and east edges, where the current to the nearest lanes
detours. TopMetal1 straps (12 um at 50.4 um) and TopMetal2 straps (20 um at
100 um) form the mesh, Metal1 rails join TopMetal1 through via stacks, and
Metal5 straps of 3 um cross the Metal4 supply pins of each SRAM. Every
TopMetal2 line wider than 5 um keeps 5 um to any neighbour it runs beside for
over 50 um.

The sizing below is an estimate at 1.25 times a peak power of 250 mW at the
fast corner (1.32 V), which is 237 mA per rail. Static drop must stay within
2% per rail at that current, so 1.6% (21 mV) at peak power, and DC current
density under 70% of the technology LEF's limit in every strap and via.

==========================================  ==========================
Element                                     Estimate
==========================================  ==========================
Mesh, fed from north and south              1.9 mV over 1.93 mm
West of the keep-out, fed from the north    4.4 mV over 1.45 mm
Ring, 24 mA each way per tap                6.9 mV over 480 um
VSS tap bridges                             4 mV
Ring, TopMetal1 12 um                       61 mA of 126 mA allowed
Keep-out ring segment, 23 um                60 mA of 241 mA allowed
SRAM strap, Metal5 3 um                     1 mA of 4.2 mA allowed
==========================================  ==========================

OpenROAD's static analysis of the placed design of run 029 at the same
current and a 1.32 V supply, fed at the ten taps (``make grid-estimate``),
gives 12.1 mV on ``VDD`` and 12.7 mV on ``VSS`` at the worst cell (about
0.95%). These figures rest on the estimated power, not on the bench's
activity. The sign-off figures at the locked fast corner come with the routed
design.

10. Verification
================

The reference model (``model/``) implements sections 3 and 4.6 of this
document and section 2 of the interface. Its scene generator writes the test
inputs and expected beats into ``tests/cases/``. The testbench holds the RTL's
beats to the model's, checks the registers, the resets and the rate, and runs
the directed cases of the design review.

11. Memory test
===============

Release 1.1 adds an at-speed test of the ten SRAMs. It runs on ``clk`` in
``func`` mode, is started and read over APB (interface section 8), and uses
the macros' own BIST inputs, which release 1.0 tied off. It needs no new port,
clock or mode and keeps the outline of section 8.1.

11.1 Structure
--------------

The test has three kinds of module, in the table below.

=====================  ========================================  ======================
Module                 Instances                                 Contents
=====================  ========================================  ======================
``rast_mbist``         ``u_mbist``                               sequencer, idle
                                                                 judgment, address
                                                                 records, first-fail
                                                                 records, status
``rast_mbist_link``    ``u_mbist_edge_link`` for SRAMs 0 and 1,  broadcast register
                       ``gen_mbist_lane[k].u_link`` for lane k   near the macros,
                                                                 strobe delays, fail
                                                                 return register
``rast_mbist_check``   ``u_check`` in each SRAM wrapper          compare and sticky
                                                                 fail bit
=====================  ========================================  ======================

The controller issues one operation per cycle: an enable, read or write, the
value, the background, and the address. It registers them and broadcasts them
to the five links, which register them again beside their macros and drive
the BIST inputs from those registers through the wrappers. A link expands the
value and background into two bits, one for the even and one for the odd bits
of the word, so ``*_BIST_DIN`` is two nets. ``*_BIST_BM`` is tied to all ones,
and ``*_BIST_CLK`` is the port's own clock net, so the SRAM clock lead of
section 5 moves both clock pins of a port together. The wrappers hold every
enable of the macro, functional and BIST, at 0 while ``scan_en`` is 1.
``*_BIST_EN`` is not gated.

A read's data lands in the register behind DOUT that the function already
has. The cell SRAMs' capture registers load in every cycle. The edge SRAMs'
capture registers in the setup's reader load only in a cycle that their gate
opens, so the link's read strobe, delayed to the DOUT cycle, is ORed into
both gate enables. The link also delays the strobe and the expected value to
the cycle after capture, in which each checker compares the captured word
with the expected word and sets its fail bit on any difference. The fail bit
is sticky until the next accepted start. It returns to the controller through
a register in the link and one in the controller, so it arrives a fixed six
cycles after the read left the controller. The controller keeps the address,
element and background of each operation for those six cycles, and records
them for the first failing read of each SRAM.

11.2 Pipeline
-------------

The stages below follow one read through the test, counted from the cycle in
which the controller's operation register holds it.

=====  ==========================================================
Cycle  Stage
=====  ==========================================================
0      controller operation register
1      link register, on the macro's BIST pins
2      macro output, edge SRAM capture gate open
3      capture register, compare in the checker
4      sticky fail bit in the wrapper
5      fail return register in the link
6      fail bit in the controller, record taken
=====  ==========================================================

The controller raises its enable register one cycle before the first
operation and lowers it one cycle after the last, so every macro's
``*_BIST_EN`` changes only at an edge where neither the functional nor the
BIST enable was high in the cycle before or is high in the cycle after. The
enable has no timing arc in the macro's Liberty and gets no hold repair, so
that rule is what keeps its change away from an access. A core reset in
mid-test lowers it at once, which the rule does not cover, and the
interrupted operation is abandoned with the test.

The test's length follows. The controller judges the start in cycle ``J``,
raises its enable register at ``J + 1``, issues the 10,240 operations in
cycles ``J + 2`` to ``J + 10,241``, and lowers the enable after cycle
``J + 10,242``. The last read's fail bit is in the controller in cycle
``J + 10,247``, and ``DONE`` rises in cycle ``J + 10,250`` after a margin of
three cycles. Each macro sees ``*_BIST_EN`` high for 10,242 cycles, one cycle
later than the controller.

11.3 Start and idle judgment
----------------------------

A start written over APB reaches the controller through the core register
block, which registers it, and the controller's hold register rises two
cycles after the register block takes the write. In the next edge the setup
takes the hold into its own copy and into the register that drives
``edge_ready``, so ``edge_ready`` falls from the next cycle, still straight
from a register, and the reader stops starting a broadcast; the controller judges the idle condition one cycle
after that (cycle ``J``), from the units' own registered idle signals, so a
header, or a record of an open band, taken while ``edge_ready`` was still high
is seen: the setup holds no record in its skid or record register, no
band open or stored, and nothing in its read pipeline or broadcast register;
each lane has ``lane_ready``, an empty filter, edge FIFO and span FIFO, an
idle walker, accumulator and sweep, and nothing owed to the merger; the
merger holds no span and ``span_valid`` is 0. A refused start drops the hold
and completes with ``apb_pslverr``. An accepted one keeps the hold until
``DONE``. The acknowledge of the start write carries the verdict, so the
core register block raises it only after the judgment.

The controller sends a clear to every lane through its link three cycles
before ``DONE``, so that the first zero is written in the ``DONE`` cycle. The
lane restarts the clearing pass that follows a core reset, which lowers
``lane_ready`` for 512 cycles, and the reader waits for it as after a reset.
The reader's record of cleared lanes follows ``lane_ready`` in every cycle,
so a band taken at ``DONE`` waits for the clearing pass. Each checker's fail
bit is cleared by its link in the first cycle of the next test's
``BIST_EN``, and the controller takes a returned fail bit only in the cycle
that its delayed read marker points to, so a bit left from the last test is
never taken. A record reads as 0 until its fail bit is set.
The setup's input side keeps its state through the test, since the hold only
masks ``edge_ready``.

11.4 Placement and links
------------------------

The controller has a region in the corridor between the two lane columns,
clear of the crossing with the tier gap, which holds only the core reset
synchronizer. Its longest link, to the edge SRAMs' link in the setup, is
about 2.1 mm, within the 2.3 mm of the broadcast. The lane links sit beside
their lanes outside the lane regions, so a lane region gains only its two
checkers, about 120 cells, and no lane channel gains a row: each row of a
lane channel would take 7.56 um of the 44.8 um tier gap, and the floorplan
stops below 40 um. The links and their lengths are given below as estimates
from the floorplan.

===================================  ==============  ==========================
Link                                 Longest (um)    Registers
===================================  ==============  ==========================
Operations, controller to links      2,100           controller, link
Fail bits, links to controller       2,100           link, controller
Lane clear, controller to lanes      900             link, lane
Hold and idle, controller and units  2,300           controller, unit
===================================  ==============  ==========================

11.5 Size and power
-------------------

The controller was estimated at about 600 cells with its records, each link
at about 40 and each checker at about 60. Synthesis gives 443 cells for the
controller, 26 for each link, 61 for a checker of 32 bits and 130 for one of
64 bits in the edge SRAMs' wrappers, and 153 more in the core register block.
The block comes to 63,071 cells, 1,466 more than release 1.0 with the same
tools, under the specification's 66,000.

A test drives every SRAM in every cycle, so its power can exceed the peak
workload's 142.6 mW. It is measured at the fast corner on the routed layout,
over a window of a test that the bench gives (``FIGURE mbist_from_ns`` and
``FIGURE mbist_to_ns``). If it is higher than the peak workload's, the IR
drop and current density are analysed at 1.25 times the test's power against
the limits of section 9, and the SRAMs would be staggered if those failed.

11.6 Verification
-----------------

The bench's SRAM models take faults on one bit: stuck-at-0, stuck-at-1, a
transition fault, an address-decoder fault (two addresses on one word) and a
coupling between neighbouring bits of a word. Each is injected into an edge
SRAM and into a cell SRAM, on port A reads and on port B writes of the
two-port macro. Each faulty SRAM must be flagged with the first failing
address, element and background that the model gives for the fault, every
other SRAM must be clear, and a fault-free test flags none, on RTL and on
the netlists. The bench also runs the cases of interface section 8, checks
that every macro's ``BIST_EN`` is high for exactly 10,242 cycles, and asserts
the enable rule of section 11.2 at every macro.

12. Spare cells and metal-only fixes
====================================

Release 1.2 adds spare cells, a metal revision field and a scripted
metal-only ECO stage, so that a fault found after tapeout can be fixed with
new metal masks on the same base layers. The function, ports, clocks, modes,
taps and the outline of section 8.1 stay as in release 1.1. A metal-only fix
changes Metal1 to TopMetal2 and the vias between them, and nothing below
Metal1, so every cell, filler and tap keeps its master and its place.

12.1 Spare groups
-----------------

Spare cells are placed in groups, and each kind of cell in a group serves
one kind of fix. Simple and complex gates take new logic, two scan flops
take a new register with or without reset, a clock gate takes a new gated
branch, buffers drive long nets, delay cells mend hold, and a diode mends an
antenna. Tie cells that belong to the group hold every spare input until a
fix uses it. Every master is one that the design already uses. The cells of
a group are given below. Each is named ``spare_<GGG>_<role>``, where
``GGG`` is the number of the group in three digits.

==========================  ==========================  ====================  ====================
Role                        Master                      Inputs tied           Fix
==========================  ==========================  ====================  ====================
``flop0``, ``flop1``        ``sg13g2_sdfrbpq_1``        D low, RESET_B high   register
``gate``                    ``sg13g2_slgcp_1``          GATE and SCE low      gated clock branch
``nand0`` to ``nand3``      ``sg13g2_nand2_1``          all high              logic
``nor0`` to ``nor3``        ``sg13g2_nor2_1``           all low               logic
``inv0``, ``inv1``          ``sg13g2_inv_2``            low                   logic
``mux0``, ``mux1``          ``sg13g2_mux2_1``           all high              selection
``xor0``, ``xor1``          ``sg13g2_xor2_1``           all low               comparison
``aoi``                     ``sg13g2_a21oi_1``          all low               logic
``oai``                     ``sg13g2_o21ai_1``          all high              logic
``buf0``, ``buf1``          ``sg13g2_buf_4``            low                   long net
``dly0``, ``dly1``          ``sg13g2_dlygate4sd3_1``    low                   hold
``dly2``                    ``sg13g2_dlygate4sd1_1``    low                   hold, shorter step
``diode``                   ``sg13g2_antennanp``        low                   antenna
``tiehi0`` to ``tiehi2``    ``sg13g2_tiehi``                                  inputs held high
``tielo0`` to ``tielo3``    ``sg13g2_tielo``                                  inputs held low
==========================  ==========================  ====================  ====================

A group therefore holds 25 cells that a fix can use and 7 tie cells, 32
cells with 446.3 um2 of Liberty area in all. Each tie cell holds at most 7
spare inputs, so that it keeps one pin of free fanout under the Liberty
limit of 8 for a fix that needs a constant. Spare outputs are left open.
The gates, buffers, delay cells, diode and ties are ``dont_touch``, so that
repair neither resizes nor removes them, and they are joined to the supplies
as they are created, because ``global_connect`` passes over ``dont_touch``
cells. The flops and the clock gate are not ``dont_touch``, because a
``dont_touch`` cell on a clock net stops the tree builder.

The groups are added in the layout and not in synthesis, so the synthesized
count changes only by the revision field of section 12.5 and stays under the
specification's 66,000 cells (63,058 in release 1.1, run 051).

12.2 Grid and placement
-----------------------

The groups lie on a grid of about 150 um. In a fenced region of width ``w``
and height ``h`` the grid has ``max(1, round(w / 150 um))`` columns and
``max(1, round(h / 150 um))`` rows, and a group sits at the middle of each
cell of that subdivision, snapped to rows and sites. A lane region of
section 8.2 (685.44 x 476.28 um) thus holds 5 by 3 groups, and the setup
region 5 by 5. Each group lies within about 75 um in x and in y of every
point of its cell, so a spare of each kind lies within about 100 um of any
register.

The regions that hold groups are the four lane regions (``gen_lane[0]`` to
``gen_lane[3]``), the setup (``u_setup``), the merger (``u_merge``), the
APB side (``u_apb``), the core register block (``u_regs``, which has a
region beside the APB side from release 1.2 on), the memory test controller
(``u_mbist``) and the corridors, which are the free standard-cell rows
outside every fence. ``flow/lib/spare.tcl`` finds the regions by query in
the database, as the floorplan recorded them. In the corridors the grid is a
150 um lattice over the core. A lattice point takes a group only where it
lies on free rows, has no other group within 100 um, and has a register
within 150 um that lies more than 100 um from every group placed before
it. The fenced groups are placed first and the lattice is walked row by
row. A corridor point that only needed a register within 150 um gave 30
corridor groups on the placement of run 062; 12 of them kept the largest
distance from a register to a group as it was (118 um), and the rest served
no register that another group did not. No group lies in the keep-out, on a macro, in a macro halo
or in the tier gap between the two tiers of lane SRAMs.

``flow/place.tcl`` inserts the groups after global placement and before the
scan chains are stitched. Each group is placed as a compact block of rows at
its point and joins the fence of its region, so that the fences stay
exclusive, and it is legalized with the rest of the design. Its cells are
then fixed (``FIRM``), so that no later legalization moves them out of their
region. The port buffers along the north edge crowd the APB region, which
is six rows high, and pushed spare cells into the region below it when the
groups were left movable. The database
records each group as the block property ``spare:<GGG>``, which holds its
region and its place in um (``"<region> <x> <y>"``).

12.3 Spare flops and clock gate
-------------------------------

A spare flop is clocked from the ungated root net of the clock of its
region, ``pclk`` in the APB side and ``clk`` everywhere else, so that the
tree builder puts it on the ungated register tree. Its SCE is on
``scan_en``, and the stitching by location of section 6 takes its SCD and Q
into the chain of its clock that runs through its place. The scan flush and
the chain walk of the floorplan check therefore pass through every spare
flop. Its D is tied low and its RESET_B high, as on the registers of the
design that have no reset. The spare clock gate has GATE and SCE tied low and
GCLK open. Its CLK is joined once the tree is built, to the leaf net that
clocks a flop of its own group, or of the nearest group on the same clock,
within the fanout limit of 8. As a sink of the root net, a clock gate with
no load was taken by the tree builder for a macro's clock pin, and the
builder balanced a macro tree across the whole core against the register
tree, with 397 delay buffers against release 1.1's 114.

A fix that uses a spare flop connects D and Q in metal. For a register with
reset it also moves RESET_B from the tie to the reset of the clock domain,
and for one without reset RESET_B stays on the tie. The flop keeps its
place in the chain. A fix that uses the clock gate connects GATE to the
enable, SCE to ``scan_en`` as on every clock gate of section 6, and GCLK to
the clock pins of its registers. A flop or clock gate for a register of the
APB side must come from a group on ``pclk``, and one for any other register
from a group on ``clk``.

12.4 Tie cells
--------------

Every register without reset ties its RESET_B high, because the kit has no
scan flop without reset. The layout of release 1.1 gives every tied pin a
separate tie cell, about 12,400 in all, of which 10,366 are ``tiehi`` cells
on the RESET_B pins of flops without reset. They take about 6% of the cell
area.

Release 1.2 shares them. At the floorplan every constant pin still gets a
tie cell, named after its load, so that the unit areas of section 8.2 count
them. After global placement ``flow/lib/ties.tcl`` shares the ties of one
kind within one unit. A shared tie cell drives at most 8 pins, the fanout
limit of the cells' Liberty, and every pin lies within 50 um (Manhattan) of
its tie. The clustering keeps every pin within 30 um of the pins' centre,
where the tie is placed, so that legalization, which moves the tie of SRAM
pins out of the 12 um halo, still keeps every pin within 50 um. The shared
ties are then fixed, like the spare groups, because later legalizations
moved a few of them over 50 um from a pin. A tie is named after its load
and pin, with a bus pin's bit written without brackets (``A_BM_27``), which
a SPEF would read as a bus index. The area that sharing frees pays for the spare
groups inside the fixed outline. The ties of the spare groups and of the
revision field are never shared. The database keeps the count before
sharing as the block property ``ties:before`` (``"tiehi <n> tielo <n>"``).

12.5 Revision field
-------------------

``ID`` keeps its layout and reads 0x4D52_0102 for version 1.2. The metal
revision is read from ``METAL_REV`` at 0x058 (interface section 9), a
read-only register that the APB side answers itself, like ``ID`` and
``STATUS``, so it also reads while the core is in reset. Release 1.2 reads
0, and no release uses 0xFF.

Each of the eight bits comes from a wrapper, ``rast_rev_bit`` (parameter
``VALUE``), which holds one ``sg13g2_tiehi`` (``u_high``) and one
``sg13g2_tielo`` (``u_low``), both kept, and wires its output to one of
them. The tie cells are instantiated, so synthesis cannot fold the bit into
the read logic. ``rast_apb`` sets the value with its parameter
``METAL_REV`` (``8'h00``) through the instances ``gen_metal_rev[N].u_bit``,
which the layout names ``u_apb.gen_metal_rev[N].u_bit.u_high`` and
``.u_low``. A metal revision changes a bit by moving its one connection from
the tielo to the tiehi of its pair, or back. The 16 tie cells are left out
of tie splitting and sharing, and each pair is placed side by side beside
the read-data register ``apb_prdata[N]`` that reads it, so the moved wire
is short.

12.6 Metal-only ECO stage
-------------------------

``make eco-metal`` makes a metal-only fix on the routed database of the
release. Its input is a committed change list, which holds the RTL change
as a patch and the netlist change as connections onto spare cells. The
stage applies both to a copy, so the RTL and scripts of the release stay as
they are and ``make`` still rebuilds the release database.

Each new cell of the change is mapped to the nearest free spare of its kind
and connected in metal. Only the changed nets are routed, and every other
net keeps its wiring. The stage writes the patched design to DEF and reads
it into a scratch session, in which every held net becomes a special net.
The changed nets are routed there around the held wiring, and their wiring
is spliced back into the patched design.

The stage leaves the base layers as they are. It removes and places no
fill, never legalizes, resizes no cell and inserts none. Its hold and
long-net rounds connect the nearest free spare delay cell or buffer where
the ECO rounds of section 5 would insert one. An antenna is mended by a
layer jump near the gate or by the spare diode of the group. A spare is
within reach up to 250 um (Manhattan) from the place that the change asks
for, which on the 150 um grid takes in at least the groups around that
place. When no free spare of the kind lies within reach, the stage stops
with a report. A new register's reset joins the reset net of the nearest
matching register that has a load to spare under the fanout limit of 8,
and a changed net over that limit also stops the stage, since a buffer
that takes every load cannot mend it.

The stage writes a new database, GDS and views, and has a sign-off
configuration with the limits of the block. ``signoff`` judges its layout
with the ``frozen`` check, which keeps ``base_layers``, ``pins`` and
``outline`` against the start database, and with the ``equiv`` and ``rtl``
checks against the changed RTL. The project writes no check of the base
layers beside ``frozen``.

12.7 Verification
-----------------

The bench reads ``ID`` and ``METAL_REV`` after each reset and requires
exactly 0x4D52_0102 and the revision that the RTL was built with, on RTL and
on the netlists of the gate simulation. ``structure`` must pass on the final
database with no ``[[allow]]`` entry for spare cells or revision ties, and a
``[[fault]]`` that leaves one spare input floating must fail it.

The ECO stage is rehearsed once on the released routed database, with
``METAL_REV`` set to 0xFF and a real logic change. The change uses a spare
gate more than 100 um from its loads, one spare flop as a register without
reset and one as a register with reset, a change beside an SRAM input, and
a net of a few hundred um onto a spare input. Its sign-off must pass
``slack`` in both modes at every corner, ``electrical``, ``antenna``,
``equiv``, ``rtl``, ``gatesim`` and ``frozen`` with no cell added or moved.
The rehearsal is recorded with the runs. It is not released; it runs on
release 1.2.1's build, and at commit ``b8be43c`` on release 1.2's.
