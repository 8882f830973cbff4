==========================================
Monoceros-RAST interface specification
==========================================

Monoceros-RAST (top level ``monoceros_rast``) takes the line segments of map
outlines from the geometry engine, one band of 16 rows at a time, and returns
antialiased spans to the compositor. This document gives what is seen at the
ports and registers. The arithmetic that turns edges into coverage is defined
in section 3 of the plan, and the model in ``model/`` implements it.

1. Ports
========

The block has the ports below. Every input and output on ``clk`` and ``pclk``
is registered inside the block, except the ready and valid handshakes named in
section 2.

======================  ====  =====  ========  ==========================================
Port                    Dir   Width  Clock     Function
======================  ====  =====  ========  ==========================================
``clk``                 in    1                core clock, 118.8 MHz
``rst_n``               in    1      async     core reset, active low
``pclk``                in    1                APB clock, 50 MHz, asynchronous to ``clk``
``presetn``             in    1      async     APB reset, active low
``edge_valid``          in    1      clk       edge record valid
``edge_ready``          out   1      clk       edge record accepted when high with valid
``edge_first``          in    1      clk       record is a band header
``edge_last``           in    1      clk       record is the last of its band
``edge_data``           in    64     clk       edge record, section 3
``span_valid``          out   1      clk       span beat valid
``span_ready``          in    1      clk       compositor takes the beat
``span_last``           out   1      clk       beat ends a band
``span_data``           out   128    clk       two span slots, section 4
``apb_psel``            in    1      pclk      APB select
``apb_penable``         in    1      pclk      APB access phase
``apb_pwrite``          in    1      pclk      APB write
``apb_paddr``           in    12     pclk      APB byte address
``apb_pwdata``          in    32     pclk      APB write data
``apb_prdata``          out   32     pclk      APB read data
``apb_pready``          out   1      pclk      APB transfer done
``apb_pslverr``         out   1      pclk      APB error response
``scan_en``             in    1                scan shift enable
``scan_mode``           in    1                scan test mode, bypasses reset synchronizers
``scan_in``             in    8                scan chain inputs
``scan_out``            out   8                scan chain outputs
======================  ====  =====  ========  ==========================================

``scan_en`` and ``scan_mode`` must be 0 in functional operation.

2. Streams
==========

Both streams transfer on a rising edge of ``clk`` where valid and ready are
both high. A source that raises valid holds it and its data until the
transfer. The block's ``edge_ready`` may rise and fall while ``edge_valid`` is
low, and ``span_valid`` never falls without a transfer. Ready may depend on
valid combinationally on neither side. The block keeps ``edge_ready`` and
``span_valid`` at 0 while the core reset is asserted and for two ``clk``
cycles after ``rst_n`` rises.

2.1 Edge stream
---------------

A band is sent as a header record with ``edge_first`` high, followed by its
edge records. ``edge_last`` marks the last record of the band, and a header
with both flags high is an empty band. Bands follow one another with no gap in
the protocol, and the block accepts up to one record per cycle.

After a core reset the block accepts and drops records until one with
``edge_first`` high arrives, and treats that record as a header. The same
holds after ``edge_last``. Every record dropped while no band is open is
counted in ``RECORDS_SKIPPED``. A record with ``edge_first`` high inside a band
is taken as an ordinary edge. Header records are horizontal, so such a record
adds nothing.

The block stores up to 512 edges of a band. Horizontal edges and edges whose
rows all lie outside the band are dropped without taking a place. Edges that would be kept after
the 512th kept edge are dropped and counted in ``EDGES_DROPPED``, and the band
is rasterized from the first 512.

Two bands can be stored, one being received and one being rasterized. The
block lowers ``edge_ready`` when a third band would begin before the older one
has been read out in full.

2.2 Span stream
---------------

Spans leave in order of band, then row from the band's top row down, then
increasing x. Two spans share a beat, the first in ``span_data[63:0]`` and the
second in ``span_data[127:64]``. Spans of two rows of one band may share a
beat, and spans of two bands never do. A band with ``n`` spans gives
``ceil(n / 2)`` beats, of which the last has ``span_last`` high and carries one
or two spans. A band with no span gives exactly one beat, with ``span_last``
high and both slots empty. An empty slot is all zero.

3. Edge record
==============

An edge record holds four signed Q12.4 coordinates in frame pixels, with y
growing downwards. The coordinate range is -2048 to 2047.9375 pixels, and the
resolution is 1/16 pixel.

===========  =====================  ==========================================
Bits         Field                  Meaning
===========  =====================  ==========================================
15:0         ``x0``                 start x, Q12.4
31:16        ``y0``                 start y, Q12.4
47:32        ``x1``                 end x, Q12.4
63:48        ``y1``                 end y, Q12.4
===========  =====================  ==========================================

In a header record the band's top row is ``floor(y0 / 16)`` (``y0 >> 4``,
arithmetic), so a fraction of ``y0`` is ignored. The other fields of a header are ignored, and the
geometry engine sends ``y1 = y0`` and ``x0 = x1 = 0``. The band covers the rows
``top`` to ``top + 15``, and a pixel row ``y`` covers the sub-rows ``16y`` to
``16y + 15``.

4. Span
=======

A span is 64 bits. It names a run of pixels of one row with equal coverage.
Spans of zero coverage are never sent.

===========  =====================  ==========================================
Bits         Field                  Meaning
===========  =====================  ==========================================
7:0          ``coverage``           coverage, 1 to 255 (255 is full)
17:8         ``length``             pixels in the run, 1 to 512
26:18        ``x``                  first pixel of the run, 0 to 511
38:27        ``row``                frame row, 12-bit two's complement
62:39                               zero
63           ``valid``              slot holds a span
===========  =====================  ==========================================

The row field is ``top + r`` modulo 4096 for row ``r`` (0 to 15) of the band.

5. Registers
============

The registers below sit on APB. Addresses are byte addresses, and
``apb_paddr[1:0]`` is ignored. Registers marked core are held in the core
domain and reached by a request and acknowledge handshake across the clock
boundary, so their accesses take wait states. Registers marked APB answer with
no wait state.

=======  ====================  ======  ======  ====================================
Offset   Name                  Access  Domain  Contents
=======  ====================  ======  ======  ====================================
0x000    ``ID``                RO      APB     0x4D52_0100, block and version
0x004    ``STATUS``            RO      APB     bit 0: core in reset
0x008    ``CONFIG``            RW      core    bit 0: ``FILL_RULE`` (0 nonzero, 1 even-odd)
0x00C    ``COUNTER_CLEAR``     WO      core    write bit 0 = 1 to clear every counter
0x010    ``BANDS_IN``          RO      core    headers taken
0x014    ``EDGES_STORED``      RO      core    edges written to the edge store
0x018    ``EDGES_DROPPED``     RO      core    edges dropped beyond 512 in a band
0x01C    ``RECORDS_SKIPPED``   RO      core    records dropped while no band was open
0x020    ``BANDS_OUT``         RO      core    beats with ``span_last`` taken
0x024    ``SPANS_OUT``         RO      core    spans taken
=======  ====================  ======  ======  ====================================

Unused bits read as 0, and writes to them are ignored. Counters are 32 bits,
start at 0 after a core reset and wrap. ``SPANS_OUT`` adds one or two in the
cycle a beat is taken. ``CONFIG`` is 0 after a core reset, and a read returns
the value held in the core.

An access completes with ``apb_pslverr`` high, and with no other effect, in
these cases: an address not in the table, a write to an RO register, a read
of ``COUNTER_CLEAR``, and an access to a core register while the core is in
reset. The read data of a failed access is 0.

The configuration is taken by the band at its header. A write to
``CONFIG`` that completes before a header is taken applies to that band, and
one that starts after a header is taken applies from the next band on. A write
in progress while a header is taken applies to that band or to the next one,
and the order is free. A band
is swept with its own setting, however far its sweep trails the edge stream.

6. Where requests meet
======================

The outcomes below hold wherever two requests meet on one address or
resource.

===========================================  ====================================================
Case                                         Outcome
===========================================  ====================================================
Two edges add to one cell of one row, in     The cell holds the exact sum of both, at any distance
consecutive records or at any distance       in the accumulator pipeline.
Read and write of one cell SRAM address in   Never used: the read data of that cycle is replaced by
one cycle                                    the newest sum in flight.
APB write to ``CONFIG`` during a band        The band keeps the setting taken at its header. The
                                             write applies from the next header taken after the
                                             write completes.
APB read of a counter during its increment   The read returns the value before or after the
                                             increment. The order is free.
``COUNTER_CLEAR`` in the cycle of an         The counter is 0 after the clear, and the increment is
increment                                    lost.
Edge record in the first cycle after         ``edge_ready`` is 0 then. The first record taken is
``rst_n`` rises                              dropped unless it has ``edge_first`` high.
APB access to a core register in the first   Completes with ``apb_pslverr`` high, or normally. An
three ``pclk`` cycles after ``rst_n`` rises  access that starts later completes normally.
APB access in the first ``pclk`` cycle       Completes normally, with wait states until any
after ``presetn`` rises                      handshake cut by the reset has settled.
Edge and span streams both stalled           Nothing is lost. The block holds ``span_valid`` and its
                                             data, and lowers ``edge_ready`` once its stores are
                                             full.
===========================================  ====================================================

7. Resets
=========

Each clock domain has its own reset, asserted asynchronously and released
through a two-flop synchronizer of that domain. Both resets must be held low
for at least 60 ns (three ``pclk`` periods). The plan derives that length in
section 5.

A core reset alone (``rst_n``) clears the band being received, the stored
bands, every lane and the merger, the configuration and the counters. Spans of
unfinished bands are lost. After the reset each lane writes zero to both of
its cell SRAMs, which takes 512 cycles, and the block then rasterizes the
first band taken after the reset. During the core reset, ``edge_ready`` and
``span_valid`` are 0. From the second ``pclk`` edge after ``rst_n`` falls,
``STATUS`` bit 0 is 1 and an access to a core register completes with
``apb_pslverr``. ``STATUS`` bit 0 falls within three ``pclk`` cycles after
``rst_n`` rises. An access to a core register that is waiting for the core
when ``rst_n`` falls completes within four ``pclk`` cycles: with
``apb_pslverr``, or normally if the core took it before the reset. A normal
completion comes by the third ``pclk`` edge after the fall.

An APB reset alone (``presetn``) returns the APB slave to idle. The core runs
on with its configuration. A write to ``CONFIG`` or ``COUNTER_CLEAR`` that is
cut by the reset either lands whole or not at all.

With both resets low, the block is in the state of both cases above.
