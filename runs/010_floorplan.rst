=============================================
Runs 027 to 030: a floorplan for four lanes
=============================================

Cause
-----

The floorplan of runs 012 to 026 was the five-lane plan with one slot left
empty. Its lane channel between two SRAMs held 186,000 um2 of rows, and a
lane placed about 210,000 um2 (run 003), so every lane spilled east over its
neighbours and the setup filled the empty slot. On run 025 the lanes' cells
spanned up to 2,757 x 1,005 um, and the setup's write data register sat up
to 1,272 um from the edge SRAM pin that it drives.

The new floorplan (``doc/plan.rst`` section 8.2) puts the edge SRAMs face to
face across the setup in a column above the keep-out, the lanes in two
columns of two, and the merger and the APB side in the east column. Every
unit is fenced to a region that holds its measured cell area, grown by 10%,
at the placer's density of 0.62.

Run 027: trials at placement and global route
---------------------------------------------

Each trial ran ``flow/place.tcl``, ``cts.tcl`` and ``groute.tcl`` on the same
floorplan database at 8 threads, with the variant named in the table. The
placer at first counted the keep-out's placement blockage into every
region's fixed area and stopped::

    [INFO GPL-0017] Fixed instances area:       262449.331 um^2
    [INFO GPL-0019] Utilization:                   289.937 %
    [ERROR GPL-0301] Utilization 289.937 % exceeds 100%.

The keep-out lies outside the notched core, so ``place.tcl`` lifts that
blockage for global placement alone. Fences kept through legalization then
stopped the port buffers at the west pins, whose nearest rows were all in
the setup's fence (DPL-0036), so the fences are lifted once the units are
legalized. The table gives timing at the slow corner: placed before the
tree, and at global route before and after repair.

=========================  ===============  ==========  ===============  ===============  ==========  ========  ========
Variant                    Placed WNS/TNS   HPWL (mm)   Route WNS/TNS    After repair     Wire (mm)   Overflow  Cells
=========================  ===============  ==========  ===============  ===============  ==========  ========  ========
Run 025, old floorplan     -0.408 / -2.8    2.915       -0.772 / -14.2   -0.003           4.989       0         85,116
Fenced                     -0.618 / -8.1    2.848       -0.692 / -8.4    +0.022           4.871       0         84,427
Fenced, routability mode   -0.432 / -3.8    2.857       -0.872 / -10.9   +0.052           4.880       0         84,389
Fenced, core reset region  -0.064 / -0.1    2.860       -0.946 / -11.2   -0.037           4.915       0         84,477
=========================  ===============  ==========  ===============  ===============  ==========  ========  ========

The fenced trial's worst placed paths were the core reset's recovery checks
into lane 0 (-0.62 ns), through nine ``sg13g2_buf_1`` from a synchronizer
that the placer had put near the reset pin in the north-east. A region for
the synchronizer where the corridor between the lane columns crosses the gap
between the tiers took the reset group from -0.62 to +1.23 ns at global
route. Its clock group is the lane walker's progress adder in each run, the
same path as in run 025.

The timing-driven mode stopped in its resizer on the core reset net::

    [CRITICAL RSZ-2008] buffering pin u_core_reset_sync.g3_/Y: wire step options empty

It stopped the same way with ``-keep_resize_below_overflow 0``. With the
reset net set ``dont_touch`` for the placement, it ran, but placed 3.04 mm of
wire (6.8% more) and left two synchronizer inputs unconstrained, so the
stage stopped at its constraint check. The routability-driven mode left
global routing as free of overflow as without it, with 0.2% more wire and a
worse route before repair. Neither mode is used, and ``flow/settings.tcl``
gives the reason. Fences inset by 10 um, to keep cells off region edges,
left the lanes below the placer's density and stopped global placement at
its first iteration (GPL-0302).

Runs 028 and 029: after the floorplan review
--------------------------------------------

The review of the floorplan (``doc/design_review.rst`` section 3) found the
core-clock configuration and counters fenced into the APB corner, 900 to
1,250 um from their sources, lane cells over region edges, and the
keep-out next to the coldest part of the die. Run 028 gave lane 0 the rows
between its SRAMs and the keep-out as well. Its filter then spread over
240 um more and missed setup at placement::

    gen_lane[0].u_lane.u_filter.u_ends.pair_end[21]$_DFF_P_/D   7.79   9.38   -1.59 (VIOLATED)

so lane 0 keeps its own channel. Run 029 is ``make signoff`` on the floorplan
as committed: the configuration and counters placed by their nets, region
edges on the site and row grid, and each unit legalized inside its fence
before the fences are lifted.

=========================  ===============  ==========  ===============  ===============  ==========  ========  ========
Run                        Placed WNS/TNS   HPWL (mm)   Route WNS/TNS    After repair     Wire (mm)   Overflow  Cells
=========================  ===============  ==========  ===============  ===============  ==========  ========  ========
028, lane 0 band           -1.585 / -12.5   2.969       not run
029                        -0.298 / -0.6    2.837       -0.865 / -14.0   +0.049           4.780       0         84,618
=========================  ===============  ==========  ===============  ===============  ==========  ========  ========

Run 029 is judged against run 025 at global route as the closure asks: its
lanes lie in their regions (688 x 476 um of logic each, against up to
2,757 x 1,005 um), the worst slack after repair is +0.049 ns against
-0.003 ns, the wire is 4.2% shorter, 498 fewer cells were added by repair,
and neither has overflow. It was therefore routed. Detailed routing ended
with 0 violations and one antenna net, which the ECO rounds repair. The
first ECO round started from +0.430 ns of setup and -0.003 ns of hold on the
extraction, planned delay cells for 207 hold endpoints and buffers on 60
nets over 80% of their own limits (none of them an edge SRAM write net).

Edge SRAM write nets
--------------------

The setup's write data register drives the same data pin of both edge
SRAMs, which now face each other across the 780 um setup channel. On run
029's routed database the longest register-to-pin distance is 1,171 um
(``port_data[47]`` to ``A_DIN[47]``), against 1,272 um on run 025, and the
mean over the 280 edge SRAM input pins is 256 um. The nets are buffered by
placement's repair, no ECO round buffers them, and the worst setup slack
into ``A_DIN`` is 6.08 ns at the slow corner at global route. A write
register for each SRAM would halve the distance at the cost of 64 flops and
an RTL change after freeze, for no timing gain, so the shared register
stays.

Run 029: ECO and final stage
----------------------------

=============  ==================  ==================  ============  =========  ===========
ECO round      Start setup (ns)    Start hold (ns)     Delay cells   Buffers    Nets rerouted
=============  ==================  ==================  ============  =========  ===========
1              +0.430              -0.003              207           60         1,216
2              +0.430              +0.014              19            4          352
3              +0.430              +0.081              0             0          none
=============  ==================  ==================  ============  =========  ===========

The first round's search on each pin's own limits picked 60 nets (run 025's
uniform search, 86). The rounds took 86, 45 and 2 minutes, most of it in
three and two rounds of antenna repair, each of which reroutes. The final
database has 84,998 cells without fill (23,403 more than synthesis: 12,400
tie cells, 7,190 repair buffers, 2,656 clock-tree cells, 466 hold cells, 290
ECO cells, 218 port buffers, 175 antenna diodes and 16 scan port gates,
less 8 pass buffers, from ``make report-cells``), against 85,594 on run 025.

Run 030: the whole sign-off on run 029's layout
-----------------------------------------------

``runs/signoff.csv`` was recorded from run 029's layout while the whole run
went on (``runs/030_signoff.txt``). The run passed 29 checks and failed
one::

    FAIL  clocks       15 of 16 items passed, 760 s
            fail port_skew/func/slow_1p08V_125C/clk: 0.56142 ns (at most 0.5),
            u_merge.band_done$_DFF_PN0_/CLK at 2.917, mean 2.355; 3 of 220 port registers over

Three registers on port paths in the merger's region are clocked 0.56 ns
after the mean arrival of the port registers at the slow corner (0.39 ns at
typical and 0.29 ns at fast, both within the bar). The clock pin now lies
in the north-east above the APB side, and the tree reaches the merger's
registers, among them ``band_done`` (x 2,898, y 1,036), later than the
west and centre of the die where most port registers sit. The flow builds
the tree with no balance among the port registers, so nothing held them.
This is the one open item of the new layout. It must be fixed in the clock
tree stage (the port registers balanced to the mean after the tree), and
the layout routed, repaired and signed off again.

Every own check passes on run 029's layout: the scan flush (8 chains,
10,722 flops), the four-state reset, the lane activity, the routed floorplan
rules (every lane cell in its region, 52.9% utilization), TopMetal2 spacing
and current density at 1.25 times peak power, whose worst element is a
Metal1 rail at 27.7% (VDD) and 27.6% (VSS) of the limit. The ring segments
along the keep-out carry at most 0.3% (TopMetal1 and TopMetal2, VDD) and
0.5% (TopMetal1, VSS) of theirs.

The table below compares the two layouts at sign-off.

==============================  ======================  ======================  ======================
Figure                          Run 025 (sign-off 026)  Run 029 (sign-off 030)  Run 032 (sign-off 034)
==============================  ======================  ======================  ======================
Lane logic, largest box (um)    2,757 x 1,005           688 x 476               688 x 476
Wire length (m)                 3.590                   3.438                   3.436
Setup, slow corner (ns)         +0.128                  +0.430                  +0.428
Hold, fast corner (ns)          +0.080                  +0.063                  +0.076
Port skew, slow corner (ns)     0.315                   0.561 (bar 0.5)         0.208
Clock pin slew (ps)             78                      68                      66
Cells without fill              85,594                  84,998                  84,927
Cell area (um2)                 1,402,758               1,392,661               1,391,296
Power, dense band (mW)          144.0                   142.7                   142.6
IR drop VDD / VSS (mV)          3.44 / 4.20             3.48 / 4.86             3.38 / 4.87
Current density, worst          26.9%                   27.7%                   26.8%
Verdict                         SIGNOFF PASS            SIGNOFF FAIL (clocks)   SIGNOFF PASS
==============================  ======================  ======================  ======================

Run 032 is the layout of the same floorplan built again from a clean
checkout after the port skew was mended in the clock-tree stage, and run
034 its release sign-off (``runs/011_release.rst``). Its placement is run
029's, so the lane boxes are the same. With run 034 the new floorplan is
signed off, and the flow stays on it.

The kit's extra DRC rules, a first trial
----------------------------------------

The kit's deck with its extra rules (``run_drc.py --mp 3 --no_density``,
density left to the chip, which draws the fill) was started on run 025's
GDS at 04:38 beside the runs above. When this record was written, the
tables it had finished held no marker except 1,024 ``metal1_pin_Offgrid``
markers (the report's cap), all in cell ``RM_IHPSG13_1P_512x64_c2_bm_bist``,
that is inside the kit's own edge SRAM layout, and the run had not ended.
It is to be run to its end on the release layout, which was done in runs
035 and 037 (``011_release.rst`` and ``012_release.rst``).
