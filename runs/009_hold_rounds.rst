======================================================
Runs 024 to 026: the hold plan's margin, a third round
======================================================

Finding: the hold plan took only the misses
-------------------------------------------

``flow/eco.tcl`` plans its delay cells from ``find_timing_paths -path_delay
min -slack_max``. That option is read in the user's time unit (ns), and the
script gave the 0.08 ns margin in seconds (8e-11), so the search returned
only the endpoints that already missed hold. In a session on run 023's
final database and its extraction, at the fast corner, the same search found
1 endpoint with ``-slack_max 8e-11``, 45 with ``0.03`` and 201 with
``0.08``. Runs 019 to 023 therefore planned delay cells for the misses
alone, each to 0.08 ns above its miss, and left every other endpoint
between 0 and 0.08 ns as it was; any later edit near them could push one
under. That, and not only the second round's buffers, is why run 023 ended
with one endpoint at -9 ps. Run 019's record says its one miss lay outside
the plan's margin; it lay outside the search, which took no margin at all.

The second and later rounds also searched for nets over one uniform limit
of 300 fF and 2.507 ns. On run 023's layout that search returned six nets
whose drivers are strong cells with higher Liberty limits (four of them the
outputs of the first two rounds' ``sg13g2_buf_4``), and sign-off's
``electrical`` check had passed them. A buffer there speeds the paths
through that net after the hold plan has been taken. Later rounds now
search each pin's own limit (Liberty and SDC), which found none of them.

Run 024: a third round on run 023's layout
------------------------------------------

Commit ``8e23b94``'s ``flow/eco.tcl`` as a third round
(``ECO_ROUND=3``), from run 023's ECO database and its extraction, at 6
threads. Its start timing equalled run 023's sign-off (setup +0.081 ns,
hold -0.009 ns). It planned one ``sg13g2_dlygate4sd1_1`` for each of 201
endpoints, all within the margin at the fast corner only, found no net over
its limits, rerouted 1,044 nets to 0 violations and left no antenna net,
in 24 minutes. ``signoff run --only slack,electrical,clocks -D
flow=build/flow3 -D stage=eco``:

::

    PASS  electrical   19 of 19 items passed
    FAIL  slack        39 of 40 items passed
            fail pending/hold/*: nothing fails under the pending row monoceros_rast:slack:hold/*: remove the row
    PASS  clocks       16 of 16 items passed
    figures: period_ns=8.417 setup_slack_ns=0.10963 hold_slack_ns=0.075809

Hold was +0.076 ns at the fast corner, +0.131 ns at the typical one and
+0.167 ns at the slow one, in both modes, and setup +0.110 ns. The hold row
left ``signoff/pending``. Run 024's database mixes two rounds of the old
script with one of the new, so it is a trial only: the layout of record is
run 025's.

Run 025: make signoff from a clean checkout
-------------------------------------------

``make route`` in a clean checkout of ``b9d1c92`` with an empty ``build/``
(22:06 to 23:06 UTC, 8 threads), then ``make signoff`` in a clean checkout
of ``32ca58d`` on the same ``build/`` (23:14 to 01:45 UTC). The content
stamps of synthesis to detailed routing were unchanged, so those stages
stood; the routed database had the same checksum as run 020's. The ECO
stage ran its three rounds from the extraction of each database before it:

=======  ==============================  =========  =========  =========  ======
Round    Start timing (extracted)        Delay      Buffers    Nets       Time
                                         cells                 rerouted
=======  ==============================  =========  =========  =========  ======
1        setup -0.388 ns, hold -0.163    238        86         1,486      63 min
2        setup +0.130 ns, hold +0.034    64         0          537        35 min
3        setup +0.128 ns, hold +0.080    0          0          none       1 min
=======  ==============================  =========  =========  =========  ======

The first round also ran the resizer's electrical and setup repair. Each
routed round ended with 0 router violations and no antenna net. The third
round found no endpoint within the margin and no net over its limits, and
passed its database on.

The whole sign-off run (``make signoff-run``) passed 29 checks and failed
``record`` alone: ``runs/signoff.csv`` still held run 023's figures, and the
count of excepted endpoints had moved from 3,110 to 3,114. The own checks
all passed: four-state reset, scan flush of all 8 chains (10,722 flops),
routed floorplan rules (53.1% utilization), current density (worst 26.9% of
the limit, a VDD Metal1 rail), TopMetal2 spacing (5.000 um, 0 misses).
``signoff run --only placement,slack,power,routing,constrained,exceptions
--record`` on the same build renewed the figures (commit ``c2576c2``):

::

    figures: cell_area_um2=1.4028e+06 wire_length_um=3.5897e+06 power_mw=144
             setup_slack_ns=0.1284 hold_slack_ns=0.080079 timed_endpoints=45755
             excepted_endpoints=3114

The worst hold endpoint is the scan data pin of
``gen_lane[0].u_lane.store_capture[0][42]`` at the fast corner, +0.080 ns,
the margin that the plan gives; setup's is ``gen_lane[3].u_lane.accum_select``
to ``gen_lane[3].u_lane.u_sweep.shade_level[20]``, +0.128 ns.

Run 026: the whole sign-off run on run 025's layout
---------------------------------------------------

``signoff run signoff/monoceros_rast.toml`` on run 025's build, at commit
``c2576c2`` (the figures just recorded, no pending list), at 12 jobs in
31 minutes: SIGNOFF PASS, 30 checks passed, none open; frozen, rebuilt,
levels and faults had nothing to judge. Its figures equal run 025's
(``026_signoff.txt``). The run's notes leave out the kit's extra DRC rules
(over 10,000 cells), metal density, the SRAMs' insides in DRC and LVS, and
proof of 43 of 35,428 compare points of the RTL check, which rest on 20,000
random cycles.
