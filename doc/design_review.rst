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
       and few spans per row, so that every lane accumulates and sweeps
       through the window. The rate is also measured on a span-dense band.
     - ``test=sustained`` (window figures of the record-dense band and the
       span-dense band's rate), and ``tb/check_lane_busy.sh``, which
       measures each lane's share of cycles in the window against the bars
       of section 4.7 of the plan (accumulating 54.8% to 56.5% against 41%,
       sweeping 25.3% against 20%). The sweeps are idle for three quarters
       of the window, so it is not the busiest a lane can be.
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

3. Floorplan review
===================

The floorplan of four lanes (section 8.2 of the plan) was read against the
requirements by working concrete cases through it, on the script and on the
placed and globally routed databases of run 027, before detailed routing.
The cases that held are areas against regions (lanes 0.630 to 0.633 full at
global route, no overflow), pin access (every SRAM's pins face its logic
across the 12 um halo, and no port's wire crosses an SRAM), Metal5 over the
SRAMs (about 469 of 523 tracks free over a lane SRAM, and the broadcast and
spans run through the channels and corridors), the current in the keep-out's
ring segments (under 6 mA at 1.25 times peak, against 241 mA allowed) and the
SRAM read path (0.87 ns or more of slack at the slow corner). The faults
found are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The APB slave's region in the north-east corner also held its
       configuration and counters, which run on the core clock and count
       events from the merger and the setup. Their nets ran 900 to 1,250 um,
       and the slack to ``edges_dropped[31]`` fell from 2.31 ns to 0.43 ns
       before repair.
     - medium
     - The configuration and counters (``u_regs``) take a region of their
       own below the APB side (plan section 8.2).
     - Run 028, placed and routed timing (``runs/010_floorplan.rst``).
   * - F2
     - The keep-out, where the chip's monitor belongs at the hottest spot,
       had the lower edge SRAM (0.4 mW) to its north and empty rows to its
       east. Mapping run 025's power onto the placement gave 2.1 mW/mm2
       within 300 um of the keep-out, against 97 mW/mm2 at the bottom of the
       setup logic 292 um above it.
     - medium
     - The setup's slope pipeline, the block's densest logic in power,
       takes the rows directly north of the keep-out, its slope divider
       and carry registers in the lowest of them, and the edge SRAMs face
       each other above it across the rest of the setup. Lane 0 keeps its
       own channel: given the rows between its SRAMs and the keep-out, its
       filter missed setup by 1.59 ns at placement (run 028). On release
       1.2.1's layout the 300 um north of the keep-out draws 42.4 mW/mm2
       against a die mean of 25.5, but the densest 300 um window, 107.2
       mW/mm2, lies 192 um north of it, so the finding stays open in the
       README. Plan section 8.2 and the integration datasheet's section 4
       state the figures.
     - Run 028 (``runs/010_floorplan.rst``), runs 074 to 084
       (``runs/020_keepout.rst``).
   * - F3
     - Lane cells crossed their regions' edges by up to 4.75 um, since the
       fences were lifted before legalization and region edges were off the
       site and row grid. The plan claimed every cell inside.
     - low
     - Region edges are drawn in to the sites and rows, and the cells are
       legalized inside their fences before the fences are lifted. The plan
       states the check's 10 um allowance for later legalization.
     - ``scripts/check_floorplan.tcl`` on runs 028 placed and routed, and
       ``make check-floorplan-fault``, where a moved lane cell fails it.
   * - F4
     - Section 8.2 quoted the lane channel (502.7 um), the edge SRAM gap
       (778.7 um) and the region total (2.19 mm2) as requested, not as
       placed, and took the 10% growth as if it were the growth from the
       netlist.
     - low
     - The section gives the placed values (505.99 um, 780.12 um,
       2.12 mm2) and states that 10% is the part of the 15% growth that
       lands inside a region.
     - This section and the floorplan log of run 028.
   * - F5
     - The placed grid estimate of section 9 (15 and 16 mV) did not
       reproduce. The analysis took the fast corner's supply as 1.08 V, so
       it drew 289 mA, not 237 mA.
     - low
     - ``flow/grid_estimate.tcl`` sets the supply to 1.32 V, and section 9
       quotes the rerun.
     - ``make grid-estimate`` on run 028.
   * - F6
     - The plan gave no budget for the links between units, so the
       broadcast, span and SRAM paths could not be checked against one.
     - low
     - Section 8.3 gives each link's budget and its length and slack on the
       routed design.
     - Run 028, sign-off timing.


4. Memory test review
=====================

The memory test of plan section 11 was read against the requirements and the
design of release 1.0, for faults in operation, at mode changes and against
the timing, area and floorplan budgets, before its RTL was written. The cases
that held are the broadcast's reach from the corridor to the farthest edge
SRAM (about 2.1 mm, within the 2.3 mm of the edge broadcast), the cell count
(about 63,000 against the specification's 66,000), the cell SRAMs' capture
registers (they load in every cycle), the bit masks (all ones), the BIST pins
(on the same macro edge as the functional pins) and the test's SRAM power
(about 70 to 120 mW from the Liberty energies, under the peak workload's
measured 142.6 mW). The faults found are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A fault-free test flags both edge SRAMs. Their capture registers in
       the setup are clock-gated and open only for an edge read of the
       reader, which is idle during a test, so every compare sees the last
       band's record.
     - high
     - The link's read strobe, delayed to the DOUT cycle, is ORed into both
       capture gate enables (plan section 11.1).
     - Bench: fault-free test flags no SRAM, and a stuck-at fault in each
       edge SRAM flags exactly that SRAM, on RTL and on the netlists of gate
       simulation.
   * - M2
     - Checkers inside the lane regions would grow each lane channel by
       rows. The tiers fill the core height but for a 44.8 um gap, and the
       floorplan stops below 40 um, so the outline fixed at RTL freeze would
       no longer take the floorplan.
     - high
     - Only the compare and the fail bit sit in a lane region. The links,
       with their delays, and the controller's records sit outside
       (plan section 11.4).
     - Floorplan stage on the new netlist, which prints the lane channel
       rows and the tier gap; placement and global route against release
       1.0 on slack, overflow and wire length.
   * - M3
     - A ``*_BIST_CLK`` left on a register leaf arrives about 0.5 ns after
       ``*_CLK``, but DOUT has arcs only from ``*_CLK``, so a test read is
       timed from the wrong edge, and the BIST inputs meet their whole hold
       of 0.85 to 1.38 ns.
     - high
     - Both clock pins of a port are on one net, and the SRAM clock lead
       moves both. The SRAM clock report fails where the two pins of a port
       differ by more than 20 ps.
     - SRAM clock report on the routed layout at every corner, seen to fail
       once on a layout with the pins apart.
   * - M4
     - ``edge_ready`` is a register, so a record (an empty band, say) is
       taken in the cycle that a start arrives. The reader starts, the lanes
       sweep with their functional enables high while ``BIST_EN`` is 1, and
       spans of test data leave after the test.
     - high
     - A start first lowers ``edge_ready`` and holds the reader, judges the
       idle condition one cycle later, and is refused with ``apb_pslverr``
       if a header, or a record of an open band, was taken (interface
       section 8.1).
     - Bench: a start in the cycle a record is taken, and one just after an
       empty band, each followed by frames against the model.
   * - M5
     - ``BIST_EN`` has no timing arc and gets no hold repair. Lowered at the
       edge after the last access, it reaches the macro inside the hold
       window of that access's delayed address, so the last operation takes
       the functional address.
     - medium
     - ``BIST_EN`` changes only at an edge where both enables were low in
       the cycle before and stay low in the cycle after (plan section
       11.2).
     - Bench assertion at every macro over both cycles.

5. Spare cell and metal-only ECO review
=======================================

The spare cells, the metal revision field and the metal-only ECO stage of
plan section 12 were read for release 1.2 against the requirements, the
flow and run records of release 1.1, and the sign-off command's account of
its ``frozen``, ``structure``, ``equiv`` and ``rtl`` checks. The cases that
held are the synthesized count (the groups are added in the layout, so
synthesis gains only the revision field), the area that tie sharing frees
against the area of the groups (utilization stays near 53% in the fixed
outline), the lanes with their groups (no lane channel gains a row, and the
tier gap is unchanged), shared ties within the fanout limit of 8, the
``frozen`` check's match of cells by master and place, ``equiv`` on spare
flops that nothing reads, and the plan's account of the stage stamps of
release 1.1, which hold their inputs' paths. The faults found are given in
the table below. Their IDs S1 to S5 are this section's own, apart from
section 2's S1 to S3. The last column names the test or run that must show
each fix, and the results are given in the README and the run records.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With resizing and cell insertion barred, the ECO rounds cannot mend
       a new hold or setup miss, since the flow mends hold only by
       inserting delay cells. On release 1.1's layout (run 051) ECO rounds
       2 and 3 still inserted 49 and 4 delay cells after rerouting, and
       hold ends at +0.080 ns. A path into an SRAM input needs about 0.5 ns
       of delay beyond the clock lead of plan section 5. No spare group
       held a delay cell.
     - high
     - Each group holds three delay cells and two ``sg13g2_buf_4``. The
       hold and long-net rounds connect the nearest free spare in place of
       a new cell, the wiring of every untouched net is held, and the stage
       stops with a report when no spare lies within 250 um.
     - The rehearsal of plan section 12.7, with a spare gate over 100 um
       from its loads, spare flops as registers and a change beside an
       SRAM input. Its sign-off must pass ``slack`` in both modes at every
       corner and ``electrical``, with no cell added.
   * - S2
     - The ECO rounds remove and replace fill, legalize and insert antenna
       diodes. Rerouted nets in this flow often break the antenna rules
       (175 to 202 diodes in the runs of release 1.0), and ``frozen`` with
       ``base_layers`` compares the master and place of every instance,
       fill included, so one new diode fails it.
     - high
     - The ECO stage never touches fill, never legalizes and never inserts
       a cell. An antenna is mended by a layer jump near the gate or by the
       spare diode of the group, connected in metal.
     - The rehearsal's net of a few hundred um onto a spare input.
       ``antenna`` must pass, and ``frozen`` must pass with no cell added
       or moved.
   * - S3
     - The spare flop first planned (``sdfrbp_1`` on the region's reset) is
       barred in synthesis and unknown to the flow's stitching. It is left
       off the chains with its scan pins undriven, and the chain walk of
       the floorplan check fails on it. Used as a register, it would keep a
       reset that 93% of the design's registers lack, and ``equiv`` and
       ``rtl`` would fail on that reset.
     - medium
     - The spare flop is ``sg13g2_sdfrbpq_1``, the design's scan flop,
       stitched by the flow with RESET_B tied high. A fix leaves RESET_B on
       the tie for a register without reset and moves it to the domain's
       reset for one with reset (plan section 12.3).
     - The rehearsal, with one spare flop used as a register without reset
       and one with reset, where ``equiv`` and ``rtl`` must pass. The scan
       flush and the chain walk on the layout of release 1.2 must pass
       through every spare flop.
   * - S4
     - ``structure`` flags neither tied inputs nor open outputs of internal
       cells, and it fails an ``[[allow]]`` entry that matches nothing, so
       an entry for the spares' open outputs makes it fail.
     - medium
     - No ``[[allow]]`` entry for spare cells or revision ties.
     - ``structure`` on the final database of release 1.2 must pass, and a
       ``[[fault]]`` that leaves one spare input floating must fail it.
   * - S5
     - The revision field as first written gave a low byte of 0x20 for
       revision 0, and revision 1 would have read 0x4D52_0101, the ``ID``
       of release 1.1. Its ties were planned beside the core register
       block, but ``ID`` is answered by the APB side.
     - medium
     - ``ID`` keeps its layout and reads 0x4D52_0102. A separate register,
       ``METAL_REV`` at 0x058, holds the metal revision, 0 in release 1.2
       and 0xFF in the rehearsal alone. Its tie pairs are in the kept
       wrapper ``rast_rev_bit`` beside the APB side's read-data register
       (plan section 12.5).
     - The bench must check ``ID`` and ``METAL_REV`` exactly after reset,
       on the release RTL, and on the rehearsal's RTL and ECO netlist in
       ``gatesim``.
