=====================================
Monoceros-RAST integration datasheet
=====================================

``monoceros_rast`` is a hard block of 3,048 x 2,032 um in IHP SG13G2 with its
own power grid, ten SRAM macros and a keep-out in its southwest corner for the
chip's process and temperature monitor. Its core runs at 118.8 MHz on ``clk``
and its APB slave at 50 MHz on ``pclk``. The ports, streams, registers and
resets are specified in the interface specification, and the function in the
plan.

The figures below come from the layout of release 1.2.1. Run 082, ``make
signoff SIGNOFF_FLAGS=--release`` from a clean checkout of commit
``61b788a``, built it, and its ``signoff`` run passed every check with the
locked limits compared (SIGNOFF PASS). The block is not signed off, because
the keep-out is not at its hottest place (section 4). Its final DEF is byte
for byte that of run 080, built from ``cda6349``, whose figures the tables
give.
Tables that name a run of release 1.1 keep its figures: the clock arrivals
of section 5 and the flow's timing models without derates in section 9
(runs 051 and 056), which were not measured again.
Every table of figures names the run that made it, so that a later layout
replaces them row by row.

1. Views
========

``make final`` writes the views below into ``build/flow/views/``, and
``make signoff`` adds the derated timing models from them beside its
sign-off run (``make views-ocv`` does so alone on a built layout). Each
Liberty model is written in a session of its own.

========================  ==================================================  ===========================
View                      Contents                                            Corner or mode
========================  ==================================================  ===========================
``monoceros_rast.gds``    layout with the kit's cell and SRAM layouts, the    none
                          power grid and filler cells, no metal fill
``monoceros_rast.lef``    abstract with the outline, signal pins, supply      none
                          taps and an obstruction on every layer, cut
                          around the keep-out
``monoceros_rast.v``      final netlist without supplies, with the antenna    none
                          diodes and without filler cells
``monoceros_rast.pg.v``   the same netlist with supply connections            none
``monoceros_rast.spef``   parasitics of the final layout, nominal extraction  typical
``*_slow.lib``            timing model                                        ``func``, 1.08 V, 125 C,
                                                                              capacitance times 1.12
``*_typ.lib``             timing model                                        ``func``, 1.20 V, 25 C
``*_fast.lib``            timing model                                        ``func``, 1.32 V, -40 C
                                                                              (SRAMs at -55 C),
                                                                              capacitance times 0.88
``*_ocv.lib``             each timing model above with the OCV margins on     as the model it comes from
                          its input constraints (section 9), written by
                          ``make signoff``; the models to integrate
``*.func.sdc``            block constraints as read on the final database     ``func``
``*.shift.sdc``           block constraints as read on the final database     ``shift``
========================  ==================================================  ===========================

The models are written with ``scan_en`` and ``scan_mode`` held at 0, so the
scan ports have no arcs, and with no driving cell on the inputs. They list
``VDD`` and ``VSS`` as inputs without arcs. Their area of 5,189,322 um2 is not
the outline, which the LEF gives. The netlists keep the antenna diodes, whose
pins the SPEF names: a timer that reads the SPEF with a netlist lacking them
drops those nodes of the nets' parasitics, which on release 1.1's first
release run (run 047) moved the hold slack at ``edge_valid`` by 0.057 ns.

2. Outline and pins
===================

The block is a rectangle of 3,048 x 2,032 um with its origin at the
southwest corner. Its pins follow the data flow. Edge records enter on the
west edge and spans leave on the east edge, and the APB, scan, clock and reset
pins are on the north edge. The south edge carries supply taps only.

.. include:: integration_pins.rst

3. Supply taps
==============

Each rail has five taps on TopMetal2 where the chip's straps enter the
block's core ring, three on the north edge and two on the south edge east of
the keep-out. The last table of section 2 gives their places, widths and
currents. The currents come from the sign-off static analysis of run 080,
which feeds each rail at its five tap shapes at the peak power of 158.1 mW
(fast corner, 1.32 V, dense band of the sustained bench run). The ten taps
together carry 119.8 mA per rail, which is that power over the supply
voltage. Static current scales with power, so the 1.25 times column is the
same figure scaled. The figures of section 7 hold for chip straps that land
on all ten taps.

4. Keep-out and routing over the block
======================================

The keep-out is the southwest corner of the block, 609.6 x 508 um (a fifth
of the width by a quarter of the height), reserved for the chip's process and
temperature monitor. The setup's slope pipeline, the block's densest logic
in power, fills the rows north of it from 62.8 um above its edge, beyond
the core ring, with its slope divider and carry registers in the lowest
rows; empty rows lie to its east, with lane 0's lower SRAM 300 um away
(plan section 8.2). With the sign-off's peak workload at the fast corner on
the routed layout of release 1.2.1 (run 083 on run 080's layout, ``make
report-power-density``), the block draws 27.7 mW/mm2 within 300 um of the
keep-out's north and east edges: 42.4 mW/mm2 in the 300 um north of it,
0.8 east of it and 43.3 off its northeast corner. The die's mean is
25.5 mW/mm2. The block's hottest place is not against the keep-out: the
densest 300 x 300 um window, 107.2 mW/mm2, spans (500, 700) to (800, 1,000)
um, 192 um north of the keep-out's edge, above its northeast corner, and
the densest 100 x 100 um tile, 141.5 mW/mm2, spans (700, 800) to (800, 900)
um. A monitor placed in the keep-out therefore reads a place at 1.7 times
the die's mean density, beside the block's densest logic, and at 192 um
from its hottest window. The keep-out holds no rows, cells, pins,
fill or metal on any layer, and the block's core is notched 60 um around it.
The keep-out is open to the block's west and south edges.

Outside the keep-out the chip routes nothing over the block. Metal1 to
Metal5 carry the block's cell rails, signals and SRAM straps, and TopMetal1
and TopMetal2 its ring and mesh over the whole core. The ring is 23 um wide along the
keep-out, on TopMetal2 along its north edge and on TopMetal1 along its east
edge. The abstract obstructs every layer over the outline less the keep-out,
so the chip may place its monitor and route to it there.

5. Clocks and resets
====================

The block has two clocks, given in the table below. They are asynchronous to
each other, and every crossing inside the block goes through a synchronizer.
Uncertainty is 0.25 ns for setup and 0.05 ns for hold, with 5% derates.

========  ============================  ================
Port      ``func``                      ``shift``
========  ============================  ================
``clk``   8.417 ns (118.8 MHz)          40 ns (25 MHz)
``pclk``  20 ns (50 MHz)                40 ns (25 MHz)
========  ============================  ================

``clk`` may run at 25 to 118.8 MHz and ``pclk`` at 25 to 50 MHz, in any
ratio. ``pclk`` may stop while no APB access is in progress, and ``clk`` while
the core is idle (interface section 8.1) and no access to a core register is
in progress.

The port budgets are the external delays below, each way, counted from the
mean clock arrival at the block's registers.

==================  ========================================  ========  =====  ========
Interface           Ports                                     Clock     Edge   Delay
==================  ========================================  ========  =====  ========
Edge stream         ``edge_*``                                ``clk``   west   3.4 ns
Span stream         ``span_*``                                ``clk``   east   4.2 ns
APB slave           ``apb_*``                                 ``pclk``  north  9 ns
Scan chains 0 to 6  ``scan_in[6:0]``, ``scan_out[6:0]``       ``clk``   north  9 ns
Scan chain 7        ``scan_in[7]``, ``scan_out[7]``           ``pclk``  north  9 ns
==================  ========================================  ========  =====  ========

The mean clock arrival is given below in ns. The model column is measured
from the clock pin, as the timing models see it, on the hand-off SPEF. The
sign-off column includes the ``sg13g2_buf_2`` that the block's constraints
put on every input, the clocks too.

========  =======  =====================  ========================
Clock     Corner   Model (run 051 views)  Sign-off (run 051)
========  =======  =====================  ========================
``clk``   slow     2.43                   2.73
``clk``   typical  1.59                   1.74
``clk``   fast     1.12                   1.19
``pclk``  slow     0.29                   0.43
``pclk``  typical  0.19                   0.27
``pclk``  fast     0.13                   0.18
========  =======  =====================  ========================

Each clock domain has its own active-low reset, given in the table below.
Each is asserted asynchronously and released through a two-flop synchronizer
of its domain. The specification sets no order between the two, and with
both low the block is in the state of both.

===========  ========  ===============================  ==========================
Reset        Domain    Minimum low time                 Released
===========  ========  ===============================  ==========================
``rst_n``    ``clk``   three periods of the slower      two ``clk`` edges after
                       clock, 60 ns at the rated        the pin rises
                       frequencies
``presetn``  ``pclk``  three periods of the slower      two ``pclk`` edges after
                       clock, 60 ns at the rated        the pin rises
                       frequencies
===========  ========  ===============================  ==========================

A reset of one domain alone is seen at the ports as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Ports
     - ``rst_n`` alone
     - ``presetn`` alone
   * - ``edge_ready``, ``span_valid``
     - 0 while ``rst_n`` is low and for two ``clk`` cycles after it rises.
     - No effect.
   * - Edge and span streams
     - The band being received, the stored bands, the lanes and the merger
       are cleared, and spans of unfinished bands are lost. Records are
       taken and dropped until one with ``edge_first`` high. Each lane then
       clears its cell SRAMs in 512 cycles before the first band is
       rasterized.
     - No effect. The core runs on with its configuration.
   * - ``CONFIG``, counters
     - Cleared to 0.
     - Kept. A write to ``CONFIG`` or ``COUNTER_CLEAR`` cut by the reset
       lands whole or not at all.
   * - APB access to a core register
     - Completes with ``apb_pslverr`` from the second ``pclk`` edge after
       ``rst_n`` falls. An access waiting when ``rst_n`` falls completes
       within four ``pclk`` cycles, normally if the core took it before the
       reset. ``STATUS`` bit 0 is 1 over the same time and falls within
       three ``pclk`` cycles after ``rst_n`` rises.
     - The APB slave returns to idle. An access in the first ``pclk`` cycle
       after ``presetn`` rises completes normally, with wait states until a
       handshake cut by the reset has settled.

6. Scan
=======

The block has full scan with mux-D flops (``sg13g2_sdfrbpq_1``) in eight
chains, stitched by the flow after placement. Chain ``n`` runs from
``scan_in[n]`` to ``scan_out[n]``, and no chain crosses a clock domain. The
chains are listed below (``scripts/check_floorplan.tcl`` on the final
database of run 080).

=======  ========  ===========
Chain    Clock     Flops
=======  ========  ===========
0 to 5   ``clk``   1,618 each
6        ``clk``   1,617
7        ``pclk``  59
=======  ========  ===========

Shift runs at 25 MHz on both clocks with ``scan_en`` and ``scan_mode`` at 1,
so that a load of the longest chain takes 1,618 cycles (64.7 us). ``scan_in``
and ``scan_out`` are gated by ``scan_en``, and ``scan_out`` is 0 while
``scan_en`` is 0. ``scan_en`` also opens every clock gate and holds the SRAM
enables off. ``scan_mode`` passes ``rst_n`` and ``presetn`` straight to the
flops, so both must be high while shifting. ``func`` and ``shift`` are the
only modes signed off, and a capture cycle with ``scan_mode`` at 1 and
``scan_en`` at 0 is not timed. The SRAMs are not on the chains.

7. Supply grid figures
======================

The static IR drop of each rail is given below. Sign-off run 080 analysed it
at peak power, fed at the ten taps, and the 1.25 times figures scale it. The
limit is 2% of 1.32 V per rail at 1.25 times peak power. The chip's own drop
to the taps adds to these figures.

======  ================  ================  =============================  ========
Rail    At peak           At 1.25 x peak    Worst place (um)               Run
======  ================  ================  =============================  ========
VDD     3.77 mV (0.29%)   4.71 mV (0.36%)   2,081.0, 744.2 (a clock        080
                                            delay buffer's pin)
VSS     4.71 mV (0.36%)   5.89 mV (0.45%)   329.0, 725.4 (a clock          080
                                            tree load's pin)
======  ================  ================  =============================  ========

The worst DC current density of each layer and via type at 1.25 times peak
power is given below as a share of the technology LEF's limit. The limit is
70%. ``scripts/check_current_density.py`` read the current files of the
sign-off step of run 080 on its final database, as an own check of that run.
It adds the currents across each stretch of
metal and shares each via array's current evenly over its cuts.

==========================  =======  ======================  =======  ======================
Layer or via                VDD      Place (um)              VSS      Place (um)
==========================  =======  ======================  =======  ======================
Metal1 (rails, 0.44 um)     31.7%    1,289.2, 1,009.3        22.4%    1,273.1, 740.9
Via1 to Via4 (4 cuts)       5.7%     2,047.7, 744.7          4.8%     1,980.3, 740.9
Metal4 (SRAM pins)          5.5%     1,285.8, 157.6          3.8%     1,577.9, 1,871.6
Metal5 (3 um straps)        7.7%     1,286.1, 161.4          6.2%     2,325.8, 55.4
TopVia1                     1.9%     1,493.3, 61.4           1.7%     1,526.7, 1,871.5
TopMetal1                   3.6%     1,795.7, 2,009.5        5.9%     1,459.6, 2,023.9
TopVia2                     1.6%     787.7, 2,011.5          4.2%     1,156.4, 3.4
TopMetal2                   6.3%     1,345.5, 18.4           5.6%     1,616.3, 1,994.5
TopMetal2, keep-out north   0.1%     587.5, 522.5            0.3%     574.5, 550.5
TopMetal1, keep-out east    0.4%     624.1, 319.4            0.7%     652.1, 288.5
TopVia2, keep-out east      0.1%     623.4, 18.2             0.2%     651.4, 85.1
==========================  =======  ======================  =======  ======================

The keep-out rows are the loads of the same script read at the 23 um ring
segments along the keep-out, which carry 0.5 to 2.3 mA at 1.25 times peak
power.

The memory test draws 150.8 mW at the fast corner over the window of its
bench run (``make test-power`` on release 1.2.1's layout, run 083), less
than the peak workload. Fed at the same taps, its drop is 3.55 mV on VDD and
4.36 mV on VSS (0.27% and 0.33%), and its worst current density at 1.25
times that power is 32.5% on VDD and 22.1% on VSS, both on Metal1 rails.

8. What the block leaves to the chip
====================================

The chip takes over the items below, which the block does not cover.

- Metal fill and density. The block holds filler cells only, with no metal
  or active fill, and the kit's density rules were not run on it. The chip's
  fill and density check must cover the block's area and the keep-out.
- The kit's extra DRC rules, which the sign-off run leaves out for a design
  of over 10,000 cells. ``make extra-drc`` runs them on the GDS, density
  aside, in two parts: the deck's 37 tables through the kit's runner, and
  its deck of extra rules (``sg13g2_maximal``) in 4 x 2 tiles with a 60 um
  halo, since on the whole die that deck runs on one core for an estimated
  ten hours (about two minutes for each of its 316 growth steps). On
  release 1.0's GDS (runs 035 and 037) the only markers lay inside the
  SRAMs, which the block cannot change, and on release 1.1's GDS (run 057)
  both parts give the same markers and no other. The 2,048 ``metal1_pin_Offgrid`` markers
  on the edge SRAMs' Metal1 pin rows (``RM_IHPSG13_1P_512x64_c2_bm_bist``)
  are the kit's layout: the macro alone, in either orientation, has 1,024 at
  the same places (run 039, ``make extra-drc-sram``). The 14 ``M2.c1``
  markers (Metal2 end-cap enclosure of Via1) in the row decoder cell
  ``RM_IHPSG13_2P_ROWDEC7`` of six of the eight two-port SRAMs
  (``RM_IHPSG13_2P_512x32_c2_bm_bist``) come from the deck's deep mode. The
  macro alone has none, the deck's flat mode marks none on the block around
  two of the SRAMs, and the shapes at the marked vias meet the rule (run
  040). The chip's own run of the deck meets both again.
- DRC and LVS inside the SRAMs, which sign-off treats as black boxes.
- The reset bound. The block holds the path from ``rst_n`` and ``presetn``
  to the first synchronizer stage to one core period (8.417 ns) without
  clock latency, and the models cannot state such a bound (section 9).

9. Timing model accuracy
========================

``scripts/check_timing_model.tcl`` (``make check-timing-model``) holds each
model to the flat netlist at its corner, each side in a session of its own.
The flat side reads the netlist with the kit's Liberty and the corner's SPEF
under ``constraints/func.sdc``. The model side instantiates the model in a
generated top under the same constraints, with each port budget moved by the
clock arrival at the reference register that the flat side counts from. Both
sides leave out the driving cells, as the models are written without them,
and both keep the 5% derates. The check compares the worst setup and hold
slack of every port, and fails where they differ by more than 20 ps. For
``rst_n`` and ``presetn`` the flat bound slack gets the capture register's
clock arrival added, since the model states them as setup arcs against the
clock pin.

The flow's models carry no OCV. OpenSTA's ``write_timing_model`` ignores
``set_timing_derate``, so that a model written with the 5% derates is the
same as one written without them. An output arc is a clock-to-output delay,
which the chip's own 5% derate scales exactly. The setup and hold
constraints of the inputs combine a late data path with an early clock, or
the reverse, which no derate of the model reaches, so they come out
optimistic by about 5% of the data path and the clock latency.

``make views-ocv`` (``scripts/derate_timing_model.py``) therefore writes a
derated copy of each model. It times the flat netlist at the corner with the
derates and without them, in the check's own flat sessions, and takes for
each input the setup and hold slack that the derates cost. The chip's port
budgets count from the mean clock arrival, which the derates move as well,
so that share reaches the chip through its budgets. The margin added to each
value of the input's constraint tables is therefore the cost less that
shift of the arc's clock, and never below zero; ``rst_n`` and ``presetn``,
held by a bound without clock latency, take their whole cost. The derated
models are the ones to integrate, and ``make check-timing-model`` checks
them. ``MODEL_PLAIN=1`` checks the flow's models instead.

The largest differences, model minus netlist, are given below in ns, on
the views of the release layout: for the derated models from ``make
signoff`` itself (run 080, release 1.2.1), and for the flow's models from
``make check-timing-model MODEL_PLAIN=1`` on release 1.1's views after its
release run (run 056 on run 051's views).

=============  =======  ===========  ==========  =======  ======  =======
Models         Corner   Input setup  Input hold  Outputs  Resets  Verdict
=============  =======  ===========  ==========  =======  ======  =======
derated        slow     0.000        0.000       ±0.001   0.000   pass
derated        typical  0.000        0.000       ±0.001   0.000   pass
derated        fast     0.000        0.000       ±0.001   0.000   pass
flow's         slow     +0.259       +0.196      ±0.001   +0.024  fail
flow's         typical  +0.157       +0.124      ±0.001   +0.015  fail
flow's         fast     +0.101       +0.087      ±0.001   +0.010  fail
=============  =======  ===========  ==========  =======  ======  =======

The derated models' inputs agree to the picosecond by construction: their
margins come from the same flat sessions that the check compares with, so
for the inputs the check shows that each margin reached the right arcs, and
no more. What bears the margins out independently is that the flow's models
agree with the netlist within 1 ps at every port and corner once the
derates are left out on both sides (``MODEL_OCV=0``, run 056 on run 051's
views), so
that the difference of the inputs is the derates' alone, and that the
outputs, which carry no margin, agree within 6 ps with the derates on.

The check is seen to fail on a damaged model. The flow's models fail it
(the rows above). ``make check-timing-model MODEL_PLAIN=1 MODEL_OCV=0
MODEL_FAULT=edited_arc`` writes a copy of the typical model into
``build/integration/timing_model/fault/`` with 0.1 ns added to the rising
clock-to-output delay of ``span_valid``, and the check fails on that port
alone, by -0.099 ns. ``MODEL_FAULT=slow_as_fast`` gives the slow model as the
fast one, and the check fails on every timed port, by up to 2.07 ns (both
on run 025's views). A missing file, a port on one side only, an unparsed
line or a session that crashes fails the check as well.

10. Limits of the views
=======================

The views have the limits below, none of which sign-off judges.

- The flow's timing models carry no OCV; the derated models of
  ``make views-ocv`` carry it as margins on the input constraints, one per
  input and check, the same for rising and falling data (section 9).
- The models list the supplies as plain inputs (section 1).
- A Liberty arc holds one delay table per transition, which
  ``write_timing_model`` fills from the longest path. An output reached
  from two registers through logic would get the longer path's delay as its
  earliest too. Run 050 found ``edge_ready`` so, 0.25 to 0.77 ns
  optimistic in hold; it comes straight from a register again since
  ``1e03761``, and on run 080 every timed output agrees within 1 ps
  (section 9). A change that puts logic from two registers in front of an
  output brings the difference back, and the check fails on it.

11. Memory test (release 1.1)
=============================

From release 1.1 on, the block tests its ten SRAMs at speed over APB,
with no port beyond those of release 1.0. The registers and every outcome
are specified in section 8 of the interface specification.

A test is run in the steps below.

1. Stop the edge stream at a band boundary and wait until the last band's
   ``span_last`` beat has been taken. Hold ``scan_en`` and ``scan_mode`` at
   0, and keep ``clk`` running at up to 118.8 MHz.
2. Write 1 to ``MBIST_CONTROL`` (0x028). The write completes with
   ``apb_pslverr`` if the core was not idle, or if a test or the clearing
   after one was still running, and then nothing starts.
3. Poll ``MBIST_STATUS`` (0x02C) until ``DONE`` (bit 1) is 1. The test takes
   10,250 ``clk`` cycles, 86.3 us at 118.8 MHz, and the block then clears
   its cell SRAMs in 512 cycles more before it rasterizes again.
4. Read the fail bits, ``MBIST_STATUS`` bits 11:2, one for each SRAM. For a
   failed SRAM, ``MBIST_FAILn`` (0x030 + 4n) gives the address, March
   element and background of its first failing read.

The edge stream may resume at any time after the write: ``edge_ready``
stays 0 until the test ends. Configuration and counters keep their values,
and the next frame is rasterized as if no test had run. A core reset
abandons a test, and an APB reset alone does not stop it.

12. Metal-only fixes (release 1.2)
==================================

Release 1.2 carries groups of spare cells and a metal revision register, so
that a fault found after tapeout can be fixed with new metal masks on the
same base layers. The block makes the fix with ``make eco-metal`` on its
release database and signs it off against the same limits (plan section
12.6). The fix is made only with the cells already placed, so the fault
must be mendable with the spares that lie within 250 um of the place where
the change needs them.

The chip team sends the items below for a fix.

- The RTL change, as a patch against the RTL of the release.
- The netlist change, as connections to spare cells: for each new cell its
  kind and the nets on its pins, and for each existing pin that moves its
  new net. Spares are named ``spare_<GGG>_<role>`` (plan section 12.1).
- The metal revision, a value from 1 to 0xFE that ``METAL_REV`` (0x058)
  will then read. Releases 1.2 and 1.2.1 read 0, and 0xFF is used by no
  release.

The block returns the items below.

- The new database and GDS.
- The netlists with and without supplies, and the parasitics (SPEF).
- The timing views of section 1, the derated models included.
- The sign-off report of the fix, with its ``frozen`` result, which holds
  the base layers, the pins and the outline to those of the release
  database.

A fix changes only Metal1 to TopMetal2 and the vias between them. Nothing
below Metal1 changes, and no cell is added, moved or resized, fillers and
taps included. The rerouted nets keep to the signal layers of section 4,
and the pins and the outline stay as they are, so the abstract of the
release still serves. The chip's metal fill over the block must be redone
on the changed layers.

The netlists of release 1.2.1 hold the spare cells, with their inputs on the
tie cells of their group and their outputs open. The spare flops are on the
scan chains of section 6, in the chain of their clock. The table below
lists every spare group with its region, its place in um from the die's
southwest corner and its cells. It is generated from release 1.2.1's final
database (run 080) by ``make doc-spares`` (``scripts/spare_table.py``,
from the group table of ``make check-spares``) and is not edited by hand.
The 119 groups are 15 in each lane region, 10 in each of the slope
pipeline's two regions, 5 in the setup channel, 12 in the merger, 4 each in
the APB and core register regions, 5 in the memory test controller and 9 in
the corridors.

.. include:: integration_spares.rst
