=====================================
Runs 018 to 023: closing the misses
=====================================

Run 018: the ECO that was never signed off
------------------------------------------

``signoff run --only slack,electrical,clocks,antenna -D flow=build/flow2
-D stage=eco`` on run 016's ECO database (``eco.odb``, not ``final.odb``)
gave:

::

    figures: period_ns=8.417 setup_slack_ns=-0.66226 hold_slack_ns=0.012522
    fail pending/nets: nothing fails under the pending row monoceros_rast:antenna:nets: remove the row
    fail pending/hold/*: nothing fails under the pending row monoceros_rast:slack:hold/*: remove the row

Hold was met at every corner and the antenna net was gone: the ECO of run
016 had repaired both, as its log said. The final stage
(``flow/final.tcl``) opened ``route.odb`` instead of ``eco.odb``, so the
final database, the GDS, the views and run 016's sign-off were the routed
design without its ECO. The explanations that run 016's record gave for the
hold misses and the antenna net (the ECO reading estimated parasitics, and
an antenna the flow's check missed) were wrong; run 017 had in fact been
made on the routed database without the ECO. The final stage now opens
``eco.odb``.

Setup (-0.662 ns, 24 endpoints), 14 slew, 12 capacitance and 2 fanout
misses and the clock pin slew (6 pins, 308 ps) stayed, since the ECO had
not repaired them.

Run 018 also showed why the ECO's own timing had read -0.089 ns of setup
where sign-off read -0.739 ns on the same wires: sign-off's parasitics
carry the extracted capacitance times 1.12 at the slow corner and 0.88 at
the fast one (the ``*C_UNIT`` line of its SPEF files), and the flow read one
unscaled SPEF for both. ``flow/lib/parasitics.tcl`` now gives each corner
its scale.

Run 019: the new ECO on run 016's routed database
-------------------------------------------------

A trial of the new ``flow/eco.tcl`` (with a hold margin of 0.05 ns and
without the buffers on long nets, which were added after it) on run 016's
``route.odb``. With the corner scales, the ECO's start timing equalled
sign-off's: -0.739 ns of setup, -0.332 ns of hold. It planned delay cells
for 171 hold endpoints (66 of ``sg13g2_dlygate4sd1_1``, 97 single and 8
double ``sg13g2_dlygate4sd3_1``) before any edit, inserted 179, ran
``repair_design`` (23 buffers, 8 resized) and setup repair (5 resized),
rerouted 1,003 nets to 0 violations and left no antenna net after one
round. ``signoff run --only slack,electrical,clocks,antenna``:

::

    figures: setup_slack_ns=0.045316 hold_slack_ns=-0.001282
    fail hold/func/fast_1p32V_m40C: -0.001268 ns (at least 0), u_setup.u_slope.carry[0][89]$_DFF_P_/Q
         to u_apb.u_regs.bands_out[0]$_DFF_PN0_/SCD; 1 of 22017 endpoints miss
    fail slew/func/slow_1p08V_125C: 8 pins over; worst gen_lane[0].u_lane.u_edge_queue.g823_/A 2.932 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst gen_lane[2].u_lane.u_edge_queue.slots[4][56]$_DFFE_PP_/Q 307.4 fF

Setup was met. The one hold miss was an endpoint outside the plan's margin
that the edits moved, so the margin rose to 0.08 ns. The slew and
capacitance misses were nets that ``repair_design`` had not touched: inside
the incremental route it judges nets by global-route estimates, and the
worst, a 274 um net of an ``sg13g2_xor2_1``, reads 2.93 ns of slew only
when extracted. The ECO now lists the nets within 80% of the slew or
capacitance limit on the extracted view (79 on this database) and puts a
``sg13g2_buf_4`` halfway along each before ``repair_design``. The clock
checks were those of run 016's tree (two buffers with 16 loads, six clock
pins up to 315 ps), which this trial did not touch.

Run 020: clock trees to detailed route
--------------------------------------

The flow of commit ``42fef52`` from the placed database of run 012 (the
placement is unchanged and bit-identical in a clean build). The clock stage
moved the registers of 41 clock nets behind 78 local buffers and added 5
parallel twins; no clock buffer drives more than 8 loads.

===========================  ==========  ==========  ==========
Figure                       Clock tree  Global      Detailed
                                         route       route
===========================  ==========  ==========  ==========
Setup, slow (ns)             +0.064      -0.003      n/a
Overflow                     n/a         0           n/a
Router violations            n/a         n/a         0
Antenna nets                 n/a         0           2
Cell area (um2)              1,395,597   1,396,487   n/a
Utilization                  53.0%       53.0%       n/a
===========================  ==========  ==========  ==========

Setup before the clock stage's repair was -0.799 ns. The SRAM clock lead
was 0.43 to 0.80 ns (``cts_sram_clocks.rpt``). Detailed routing found 12
antenna nets, and its antenna round left two for the ECO.

Run 021: the first ECO round
----------------------------

On the extraction of run 020, the ECO read -0.388 ns of setup and -0.163 ns
of hold. It planned delay cells for 102 hold endpoints, buffered 86 nets
within 80% of a limit, repaired design and setup, and routed 994 nets again
to 0 violations and 0 antenna nets. The final stage's own timing read
+0.085 ns of setup. The whole sign-off run on this layout was stopped after
its timing checks, since the layout was to change:

::

    fail slew/func/slow_1p08V_125C: 4 pins over; worst eco_drive_3120749/A 2.586 ns (at most 2.507)
    fail hold/func/fast_1p32V_m40C: -0.012634 ns (at least 0), u_merge.gen_queue[2].u_queue.storage[0][25]$_DFFE_PP_/Q
         to gen_lane[1].u_lane.u_edge_queue.slots[4][31]$_DFFE_PP_/SCD; 8 of 22017 endpoints miss

Setup, capacitance, fanout and antennas passed. The hold misses were scan
paths that the first round's buffers had made faster, and the slew misses
the driver's half of a net that it had buffered. A second round on the
extraction of the first was added (commit ``2c3bd2f``).

Run 022: a second round with the resizer
----------------------------------------

The second round ran the whole first-round script again: 8 delay cells, 22
buffers on nets within 80% of a limit, ``repair_design`` and setup repair,
387 nets routed again. The final stage then read -0.307 ns of setup
(-4.4 ns in all), the worst path, into the setup's edge input, through one
net:

::

     2    0.265    0.473    4.694 ^ eco2_drive_1820839/X (sg13g2_buf_4)
     8    0.325    1.636    6.330 ^ fanout20843/X (sg13g2_buf_1)

``repair_design``, judging by global-route estimates, had hung an
``sg13g2_buf_1`` on a net that extracts at 325 fF. The second round now adds
only the planned delay cells and a buffer on each net over a limit (commit
``67c94e2``); run 022's database was not carried forward.

Run 023: the second round with delay cells only, and sign-off
-------------------------------------------------------------

The second round of commit ``67c94e2`` on run 021's database (bit for bit
the first round of a clean build of the same commit): 8 delay cells, 12
buffers on nets over a limit, 347 nets routed again, 0 violations, and no
antenna net after two antenna rounds. The final stage read +0.081 ns of
setup. The whole sign-off run on this layout, with ``--record``:

============================  ============================================
Sign-off check                Run 023
============================  ============================================
Setup, slow, ``func``         +0.081 ns
Hold, ``func`` and ``shift``  -0.009 ns at the fast corner on one endpoint;
                              +0.023 ns slow, +0.027 ns typical
Electrical                    no miss
Clock pin slew                77 ps worst, of 150 ps
Antenna                       no net
Routing, DRC, LVS             pass (the kit's extra rules left out)
Power, dense band             144 mW at the fast corner
Static IR drop                3.4 mV on VDD, 4.2 mV on VSS (0.26%, 0.32%)
============================  ============================================

The one hold miss is ``gen_lane[0].u_lane.u_accum.merge_area[8]`` to the
scan data pin of ``gen_lane[0].u_lane.store_capture[0][14]``, a scan path
that one of the second round's buffers made faster after the round's hold
plan was taken. That run ended SIGNOFF FAIL only because four rows of the
old pending list no longer failed. With the list cut to the hold row, a
second whole run on the same layout (``023_signoff.txt``) gave SIGNOFF OPEN,
with 29 checks passed and ``slack`` open on that hold miss. Own checks on
this layout: scan flush of all 8 chains (10,722 flops), routed floorplan
rules (53.1% utilization), current density (worst 26.9% on a VDD Metal1
rail), TopMetal2 spacing (5.000 um, 0 misses).
