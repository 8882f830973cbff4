============================
Monoceros-RAST design review
============================

1. Findings
===========

The plan was read against the requirements by working concrete cases
through it. The table below gives each fault that could be shown with a
failing case, its severity, the fix now in the specification, and the test or
run that covers it. Bench runs are named by their plus-arguments.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - After power-up or a core reset in mid-row, both cell SRAMs of each
       lane hold random data or partial sums, which the next rows add onto.
     - high
     - Each lane writes zero to all 512 words of both cell SRAMs after a core
       reset, and the first broadcast waits for every lane.
     - ``test=core_reset`` (core reset in mid-row, later bands against the
       model), gate simulation of ``signoff``, four-state Icarus run with the
       SRAMs starting unknown.
   * - R2
     - A pass ends with cover clipped into cell 0, and the roles swap before
       that write lands, so the sweep reads a stale cell 0. The macro does
       not resolve a read and a write to one address in one cycle.
     - high
     - A lane swaps only with the walker idle and the last accumulator and
       zero writes landed. Forwarding covers a write issued in the same
       cycle, and such read data is never used.
     - ``test=directed`` (pass ending left of x = 0, next pass at x = 511.5,
       back-to-back hits at every distance), RTL assertion on read data of a
       cycle that reads and writes one address.
   * - R3
     - A stop signal reaches the setup several cycles late over links
       registered at both ends, so a lane's edge FIFO overflows. The rate
       figure depended on which pixels were counted.
     - medium
     - The broadcast and span links use credits. The rate counts 8,192
       pixels per band between ``span_last`` beats with ``span_ready`` high.
     - ``test=directed`` (band filling lane 0's FIFO), RTL assertions on
       writes into full FIFOs, ``test=sustained`` figure.
   * - R4
     - The fill rule sampled at band start is applied to rows of the previous
       band still being swept. Separate APB and core copies disagree after
       one reset alone.
     - medium
     - One configuration copy in the core domain, reached by handshake. A
       snapshot taken at the header travels with the band's passes and stays
       with the cell SRAM until it is swept.
     - ``test=fill_rules`` (rule change between overlapping bands),
       ``test=registers`` (readback after each reset alone).
   * - R5
     - A core reset alone in mid-frame makes the setup count bands from
       zero, so the rest of the frame is clipped to the wrong rows.
     - high
     - Every band opens with a header record that gives its top row. After a
       core reset the setup drops records up to the next header.
     - ``test=core_reset`` (core reset in mid-frame, later bands against the
       model).
   * - R6
     - An empty band, or one whose spans all cancel, gives no beat to carry
       ``span_last``. A band with an odd span count shares a beat with the
       next band.
     - medium
     - Exactly one ``span_last`` beat per band, which may carry no span.
       Spans of two bands never share a beat.
     - ``test=directed`` (empty and odd bands between dense bands), bench
       check of one ``span_last`` beat per band in every run.
   * - R7
     - The scan flop's SCD check is unconditional, so with ``scan_en`` at 0
       the path from ``scan_in`` to each chain head is still timed against
       ``clk``.
     - medium
     - ``scan_in`` and ``scan_out`` are gated by ``scan_en``.
     - ``signoff run --early`` in CI (``func`` mode finds no path from
       ``scan_in``).
   * - R8
     - Cells sized at 18.8 um2 each, while every flop is a 63.5 um2 scan
       flop, overfill the lane channel.
     - high
     - Area is estimated from flop counts. The lane channel is about 300 um.
     - Trial synthesis with scan (``runs/``), placement of the lanes with
       channel density and global-route overflow read.
   * - R9
     - The SRAM input hold is about 1.0 ns at the slow corner, so a scan flop
       driving ``B_DIN`` directly misses hold.
     - medium
     - SRAM clock pins about 0.5 ns ahead of the registers around them, then
       hold repair at both corners.
     - SRAM clock lead after the tree (``cts_sram_clocks.rpt``, runs 006 to
       008 in ``runs/005_clock_tree.rst``), hold at both corners in
       ``signoff`` timing.
   * - R10
     - Peak power taken at the slow corner draws the least current, so
       straps sized there run near their limit.
     - medium
     - Peak power is taken at the fast corner.
     - ``signoff`` power and IR at the fast corner, current density at 1.25
       times that power (``scripts/check_current_density.py``).
   * - R11
     - The tiers hold exactly five lanes, so four or six would force the
       floorplan and grid to be redone after freeze.
     - medium
     - ``LANES`` is fixed at trial synthesis, before the floorplan is drawn.
     - Trial-synthesis record in ``runs/``.
   * - R12
     - The die of 2,800 x 1,870 um is not 1.5 to 1, and the keep-out height
       was rounded.
     - low
     - Aspect and keep-out are computed from the die in the floorplan script.
     - CI floorplan check of aspect and keep-out.

2. Second review
================

A second reading of the plan found the cases below. Each is entered with the
fix or the reason for none.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The power window was a band with most lanes stalled on their span
       FIFOs, so IR drop and current density would be signed off at about
       half the real peak current.
     - high
     - The peak workload is a dense city-center band with many cell records
       and few spans per row, so that every accumulator and sweep stays
       busy. The rate is also measured on a span-dense band.
     - ``test=sustained`` (window figures of the record-dense band and the
       span-dense band's rate).
   * - S2
     - After power-up, or a core reset between bands, the setup dropped
       records up to and including the next ``edge_last`` and so discarded
       a whole band, with no ``span_last`` beat for it.
     - high
     - The header carries its own flag, ``edge_first``. After a core reset
       the setup drops records until a header and takes it.
     - ``test=core_reset`` (reset between bands and in mid-band, and an edge
       in the first cycle after the reset).
   * - S3
     - A reset of one domain during an APB transfer cleared the crossing's
       address and data while the request was still in the other domain's
       synchronizer, so the core could load a value nobody wrote, or a read
       returned zeros with no error.
     - high
     - The crossing's address, write data and read data sit in registers
       that the sending domain's reset does not clear and that change only
       while the handshake is idle. A write cut by a reset lands whole or
       not at all.
     - ``test=reset_sweep`` (each reset started in every cycle of a transfer
       to a core register).
