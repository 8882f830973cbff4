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
has been read out in full, after taking that band's header and at most one
more record.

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
7:0          ``coverage``           coverage, 1 to 255 (1/256, capped at 255)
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
no wait state, and a read returns the value that the register held before the
``pclk`` edge that samples the setup phase.

=======  ====================  ======  ======  ====================================
Offset   Name                  Access  Domain  Contents
=======  ====================  ======  ======  ====================================
0x000    ``ID``                RO      APB     0x4D52_0102, block and version 1.2
0x004    ``STATUS``            RO      APB     bit 0: core in reset
0x008    ``CONFIG``            RW      core    bit 0: ``FILL_RULE`` (0 nonzero, 1 even-odd)
0x00C    ``COUNTER_CLEAR``     WO      core    write bit 0 = 1 to clear every counter
0x010    ``BANDS_IN``          RO      core    bands begun (a header that waits
                                               for a free edge store counts when
                                               it gets one)
0x014    ``EDGES_STORED``      RO      core    edges written to the edge store
0x018    ``EDGES_DROPPED``     RO      core    edges dropped beyond 512 in a band
0x01C    ``RECORDS_SKIPPED``   RO      core    records dropped while no band was open
0x020    ``BANDS_OUT``         RO      core    beats with ``span_last`` taken
0x024    ``SPANS_OUT``         RO      core    spans taken
0x028    ``MBIST_CONTROL``     WO      core    write bit 0 = 1 to start a memory test
0x02C    ``MBIST_STATUS``      RO      core    memory test state and fail bits
0x030    ``MBIST_FAIL0``       RO      core    first failing read of SRAM 0, and so
         to ``MBIST_FAIL9``                    on to SRAM 9 at 0x054
0x058    ``METAL_REV``         RO      APB     bits 7:0: metal revision (section 9)
=======  ====================  ======  ======  ====================================

Unused bits read as 0, and writes to them are ignored. Counters are 32 bits,
start at 0 after a core reset and wrap. ``SPANS_OUT`` adds one or two in the
cycle a beat is taken. ``CONFIG`` is 0 after a core reset, and a read returns
the value held in the core.

An access completes with ``apb_pslverr`` high, and with no other effect, in
these cases: an address not in the table (0x05C and above), a write to an RO
register, a read of ``COUNTER_CLEAR`` or ``MBIST_CONTROL``, a start of the
memory test that is refused (section 8), and an access to a core register
while the core is in reset. The read data of a failed access is 0. The memory test registers are
described in section 8.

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
                                             write applies to a band whose header is taken while
                                             the write is in progress or to the next one (section
                                             5), and from the next header taken after the write
                                             completes.
APB read of a counter during its increment   The read returns the value before or after the
                                             increment. The order is free.
``COUNTER_CLEAR`` in the cycle of an         The counter is 0 after the clear, and the increment is
increment                                    lost.
Edge record in the first cycle after         ``edge_ready`` is 0 then. The first record taken is
``rst_n`` rises                              dropped unless it has ``edge_first`` high.
APB access to a core register in the first   Completes with ``apb_pslverr`` high, or normally. An
three ``pclk`` cycles after ``rst_n`` rises  access that starts later completes normally.
APB access in the first ``pclk`` cycle       Completes normally, with wait states until any
after ``presetn`` rises                      handshake cut by the reset has settled, unless the
                                             core is in reset, when an access to a core register
                                             completes with ``apb_pslverr`` (section 7).
Edge and span streams both stalled           Nothing is lost. The block holds ``span_valid`` and its
                                             data, and lowers ``edge_ready`` once its stores are
                                             full.
Memory test start in the cycle that an edge  A header, or a record of an open band, is kept, and
record is taken                              the start completes with ``apb_pslverr``. A record
                                             dropped while no band is open may let the start
                                             complete either way.
Memory test start after an empty band, or    Completes with ``apb_pslverr`` until the band's
any band, has been taken                     ``span_last`` beat has been taken. The block accepts
                                             the start when that beat was taken two or more
                                             ``clk`` edges before the first edge at which
                                             ``edge_ready`` is 0 after the write, and refuses it
                                             when the beat is taken later.
Memory test start while a test runs          Completes with ``apb_pslverr``. The running test goes on.
APB access during a memory test              Completes normally. ``MBIST_STATUS`` shows ``BUSY`` and
                                             the fail bits found so far.
===========================================  ====================================================

7. Resets
=========

Each clock domain has its own reset, asserted asynchronously and released
through a two-flop synchronizer of that domain. ``clk`` may run at 25 to
118.8 MHz and ``pclk`` at 25 to 50 MHz, in any ratio. Each reset must be held
low for at least three periods of the slower clock, 60 ns at the rated
frequencies. The plan derives that length in section 5.

A core reset alone (``rst_n``) clears the band being received, the stored
bands, every lane and the merger, the configuration and the counters. Spans of
unfinished bands are lost. After the reset each lane writes zero to both of
its cell SRAMs, which takes 512 cycles, and the block then rasterizes the
first band taken after the reset. During the core reset, ``edge_ready`` and
``span_valid`` are 0. From the second ``pclk`` edge after ``rst_n`` falls,
whether or not ``presetn`` has been low meanwhile, ``STATUS`` bit 0 is 1 and
an access to a core register completes with ``apb_pslverr``. ``STATUS`` bit 0
falls within three ``pclk`` cycles after ``rst_n`` rises. An access to a
core register that is waiting for the core when ``rst_n`` falls completes
within four ``pclk`` cycles: with ``apb_pslverr``, or normally if the core
took it before the reset. A normal completion comes by the third ``pclk``
edge after the fall.

An APB reset alone (``presetn``) returns the APB slave to idle. The core runs
on with its configuration. A write to ``CONFIG`` or ``COUNTER_CLEAR`` that is
cut by the reset either lands whole or not at all.

With both resets low, the block is in the state of both cases above.

8. Memory test
==============

The block tests its ten SRAMs at speed with a March algorithm, started and
read over APB. A test runs on ``clk`` in functional operation, with
``scan_en`` and ``scan_mode`` at 0, and every SRAM is tested at once.

8.1 Starting a test
-------------------

A write of 1 to ``MBIST_CONTROL`` bit 0 asks for a test. The block accepts it
only while the core is idle: no edge record is held in the setup, no band is
open or stored, nothing is on the broadcast or in a lane, every lane has
finished its clearing pass, and no span is held in the merger. From the third
cycle after the core takes the write, ``edge_ready`` is 0 and no broadcast
starts. The idle condition is judged one cycle later, so every header, and
every record of an open band, taken before ``edge_ready`` falls is seen. If
the core is not idle, or a test is running, the write completes with
``apb_pslverr``, nothing starts, and ``edge_ready`` returns after three cycles
at 0. A write of 0 completes normally and has no effect. A host starts a
test after the ``span_last`` beat of the last band has been taken, with no
record offered.

8.2 Status and results
----------------------

The SRAMs are numbered as below. Fail bits and records use these numbers.

====  ==========================================  ================
SRAM  Instance                                    Use
====  ==========================================  ================
0     ``u_setup.u_edge_sram0.u_macro``            edge store 0
1     ``u_setup.u_edge_sram1.u_macro``            edge store 1
2     ``gen_lane[0].u_lane.g_store[0]``           lane 0, store 0
3     ``gen_lane[0].u_lane.g_store[1]``           lane 0, store 1
4     ``gen_lane[1].u_lane.g_store[0]``           lane 1, store 0
5     ``gen_lane[1].u_lane.g_store[1]``           lane 1, store 1
6     ``gen_lane[2].u_lane.g_store[0]``           lane 2, store 0
7     ``gen_lane[2].u_lane.g_store[1]``           lane 2, store 1
8     ``gen_lane[3].u_lane.g_store[0]``           lane 3, store 0
9     ``gen_lane[3].u_lane.g_store[1]``           lane 3, store 1
====  ==========================================  ================

``MBIST_STATUS`` has the fields below. Other bits read as 0.

=====  ========  ==========================================================
Bits   Field     Meaning
=====  ========  ==========================================================
0      BUSY      a test is running
1      DONE      the last test has ended
11:2   FAIL      bit ``2 + n`` is 1 once a read of SRAM ``n`` has failed
=====  ========  ==========================================================

``MBIST_FAIL0`` to ``MBIST_FAIL9`` hold the first failing read of each SRAM,
with the fields below, and are 0 while that SRAM has not failed.

=====  ===========  =======================================================
Bits   Field        Meaning
=====  ===========  =======================================================
31     FAILED       a read of this SRAM has failed
16     PORT         port of the failing read, 0 for port A
15     BACKGROUND   0 solid, 1 checkerboard
14:12  ELEMENT      March element of the read, 1 to 5 (section 8.3)
8:0    ADDRESS      word address of the read
=====  ===========  =======================================================

A read fails when any bit of the word differs from the expected one. Every
read of the test is on port A, so ``PORT`` is 0. An accepted start sets
``BUSY`` and clears ``DONE``, the fail bits and the records. When the test
ends, ``BUSY`` falls and ``DONE`` rises in the same cycle. Status and records
then keep their values until the next accepted start or core reset. A fail
bit rises during the test, within eight cycles of its read. A start is also
refused while the lanes are still clearing after the last test.

8.3 Algorithm and length
------------------------

The test runs March C- twice, first with the solid background and then with
the checkerboard. Each element below walks all 512 addresses, in ascending or
descending order, and applies its operations to each address before the next.
A write of value ``d`` writes every bit ``i`` of the word as ``d`` under the
solid background, and as ``d`` XOR (``i`` odd) under the checkerboard. A read
of ``d`` expects the same word.

=======  ==========  ================  ============
Element  Order       Operations        Cycles
=======  ==========  ================  ============
0        ascending   write 0           512
1        ascending   read 0, write 1   1,024
2        ascending   read 1, write 0   1,024
3        descending  read 0, write 1   1,024
4        descending  read 1, write 0   1,024
5        ascending   read 0            512
=======  ==========  ================  ============

Every SRAM takes one operation per cycle, all in step, so a background takes
5,120 cycles and the test 10,240 operation cycles. The two-port SRAMs write on
port B and read on port A, and never both in one cycle. The edge SRAMs use
port A. Every macro's ``BIST_EN`` is high for exactly 10,242 cycles, with no
operation in its first and last cycle. The test takes 10,250 cycles (86.3 us
at 118.8 MHz) from the cycle that judges the start to the cycle in which
``DONE`` rises. After it the lanes clear their cell SRAMs, which takes 512
cycles more before the first band can be broadcast.

8.4 During and after a test
---------------------------

While a test runs, ``edge_ready`` and ``span_valid`` are 0 and every functional
SRAM enable is 0. The setup keeps its input state. Accesses to every register
complete as in section 5, and a write to ``CONFIG`` applies from the next
header taken. ``scan_en`` must stay 0 during a test. While it is 1, every
SRAM enable is held at 0, the BIST enables included. A ``clk`` edge with
``scan_en`` at 1 shifts every flop of the scan chains, so the state of the
test and of the block is then lost, as in any scan shift.

When the test ends, pass or fail, each lane writes zero to both of its cell
SRAMs, as after a core reset, and the first broadcast waits for every lane.
``edge_ready`` returns in the cycle after ``DONE`` rises, and the setup goes on
in the state it had at the start: between two bands, or dropping records after
a core reset. Configuration and counters keep their values. The edge SRAMs
then hold test data, which is never read, because no band was stored at the
start. Every band taken after a test gives the spans that the model gives
for the same edge stream with no test.

8.5 Resets during a test
------------------------

A core reset abandons the test. ``BIST_EN`` falls with the reset, status and
records read 0 after it, and the lanes clear their cell SRAMs as after every
core reset. An APB reset alone lets the test run on, and its status and
records are read after it as usual. With both resets low, the core reset
applies.

9. Metal revision
=================

``METAL_REV`` gives the metal revision of the layout in bits 7:0, and bits
31:8 read 0. The APB side answers it with no wait state, so it reads the
same at any time, also while the core is in reset, and no reset or access
changes it. A write completes with ``apb_pslverr``, as on every read-only
register.

Release 1.2 reads 0. A metal revision is a fix made in the metal layers of
the release's layout alone, and it sets ``METAL_REV`` to a new value. It
changes only the value read from ``METAL_REV`` and the logic that it fixes.
The ports, the timing budgets, ``ID`` and every other register stay as this
specification gives them. The value 0xFF is used by no release.
