======================================================================
Runs 074 to 084: power-dense logic against the keep-out, release 1.2.1
======================================================================

Cause
-----

The requirements place the keep-out for the chip's process and temperature
monitor at the hottest spot of the die. On release 1.2's layout the lower
edge SRAM stood to its north and empty rows to its east, and run 073 read
4.17 mW/mm2 within 300 um of it against 101.88 mW/mm2 in the die's densest
300 x 300 um window, at the bottom of the setup logic 292 um above it.
Run 028 had given lane 0 the rows between its SRAMs and the keep-out and
missed setup by 1.59 ns at placement (``010_floorplan.rst``).

By run 068's instance power, the setup's slope pipeline (``u_setup.u_slope``)
draws 18.7 of the block's 157.5 mW, against 9.7 to 9.8 mW for each lane's
logic; within it, the slope divider draws 5.3 mW, the carry registers that
run beside the dividers' stages 5.3 mW, and the step divider 3.3 mW. The
pipeline needs no SRAM pin except through its two capture registers, which
take each read straight from the edge SRAMs' DOUT pins. So the pipeline,
without its capture registers, can leave the channel between the edge
SRAMs and take the rows north of the keep-out, while the SRAMs keep facing
each other across the rest of the setup above it.

Method
------

Each trial ran ``make place`` and ``make cts`` (runs 074, 075 and 077 also
``make groute``) from main's synthesized netlist, in a clone of its own
with a build of its own, at 4 or 8 threads. The power density is that of
``make estimate-power-density`` on the clock-tree database: run 068's
instance power from its sign-off run (the peak workload at the fast
corner), mapped by instance name onto the trial's places, a macro's spread
over its outline. Cells that the trial's database lacks are left out and
counted: 2.5 to 5.0 mW of repair and ECO buffers and the clock tree's
differences. On the placed database, before the clock tree, the tree's
74 mW has no instance, and the report failed as it must::

   ESTIMATE: 637169 instances of the power file, 74.106 mW, are not in this database and left out
   report_power_density: FAIL, over a tenth of the power has no instance in this database

Timing is the slow corner in ``func`` mode. Before the clock tree the
reset's recovery checks run through an unbuilt tree, so placed figures
vary with them; the clock tree's and global route's figures are after the
stage's repair.

=====  =========================================  ==========  ==========  ===============  ========  ==========
Run    Floorplan                                  Placed      Tree        Global route     Overflow  Wire (um)
=====  =========================================  ==========  ==========  ===============  ========  ==========
074    release 1.2's, main's RTL                  -1.699      -0.051      not run          n/a       n/a
075    pipeline in one region north of keep-out   -0.486      +0.062      +0.012           0         5,617,317
076    as 075, with a second box east of it       -8.422      not run     not run          n/a       n/a
077    divider and carry in the lowest rows       -0.425      +0.060      -0.064           0         5,681,836
068    release 1.2, at its own global route       n/a         n/a         -0.089           0         5,564,030
=====  =========================================  ==========  ==========  ===============  ========  ==========

=====  ==========  ==========  ==========  ==========  ========================  ========================
Run    Within 300  North       East        Corner      Densest 100 um tile       Densest 300 um window
=====  ==========  ==========  ==========  ==========  ========================  ========================
074    4.23        3.18        0.78        12.21       134.38 at (500, 800)      104.39 at (500, 800)
075    27.09       39.56       0.48        46.81       116.95 at (700, 1,100)    79.32 at (500, 900)
077    27.49       42.95       0.40        41.98       123.19 at (400, 700)      95.63 at (500, 700)
=====  ==========  ==========  ==========  ==========  ========================  ========================

Densities are in mW/mm2; the die's mean is 24.6 to 25.0 mW/mm2 on each.
"North" is the band 300 um deep over the keep-out's width, "East" the band
300 um wide beside its height, and "Corner" the 300 um square off its
north-east corner.

Run 075 took the pipeline, without its capture registers and their clock
gates, into a region of its own from the row above the keep-out's notch
(570.78 um) to 1,236.06 um, across the setup column's width (45.12 to
829.44 um). The edge SRAMs face each other above it across a 143.6 um
channel. Timing at the tree and at global route was as good as release
1.2's floorplan, with the lanes' walker path the worst in both, and the
pipeline's own worst path, the capture of an edge SRAM read, went from
+0.438 ns to +0.966 ns at placement. The band north of the keep-out rose
from 3.2 to 39.6 mW/mm2. But the placer put the carry registers and the
slope divider 370 to 500 um above the keep-out, near the capture registers
that feed them, and the densest tile and window lay at the top of the
region.

Run 076 added the rows east of the keep-out, 669.60 to 829.44 um by 45.36
to 567.00 um, to the same region. The dividers' stages spread over both
boxes, and a stage of the step divider missed setup by 8.42 ns at
placement::

   u_setup.u_slope.u_step_divider.gen_stage[5].remainder_q[7]$_DFF_P_/D (sg13g2_sdfrbpq_1)    7.73   16.15   -8.42 (VIOLATED)

Run 077 gave the slope divider and the carry registers a region of their
own in the lowest rows, 570.78 to 914.76 um, and the rest of the pipeline
the rows above, to 1,236.06 um. The densest tile moved to 192 um above the
keep-out, right over it, and the densest window to (500, 700) um, which
overlaps the band north of the keep-out. Its global route missed by
0.064 ns on lane 0's walker path, as release 1.2's did by 0.089 ns before
its ECO rounds, and the setup's paths kept their margin. Run 077's regions,
with the spare groups of each region added to its size (571 to 926 and 926
to 1,240 um), are the floorplan from ``cda6349``.

Run 078 was ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout
of ``d0fc915``, run 075's floorplan; it was stopped at global route when
run 077's result replaced that floorplan.

Run 079 was ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout
of ``cda6349``. Its global route ended at -0.046 ns after repair, with 0
overflow, 80,149 cells and 53.6% utilization, and with run 068's power it
estimated 26.64 mW/mm2 within 300 um of the keep-out (40.97 north, 0.66
east, 41.52 off the corner), the densest tile at 135.26 mW/mm2 at (700,
800) and the densest window at 102.29 mW/mm2 at (500, 700). A restart of
the machine ended it in detailed route.

Run 080: ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of ``cda6349``
---------------------------------------------------------------------------------------

A clean clone of ``cda6349`` beside the project's checkout, with an empty
``build/`` under ``/var/cache`` and no stage taken from an earlier build,
from 03:34:45 to 06:47:38 UTC on the 15-core machine, with the flow's 8
threads and 12 sign-off jobs. Run 081 ran beside the last 25 minutes of its
sign-off step, and nothing else.

=====================================  ==========================
Step                                   Ended (UTC)
=====================================  ==========================
Floorplan and grid                     03:36:20
Placement                              03:43:34
Clock tree                             03:47:16
Global route                           03:51:29
Detailed route, antenna repair         04:24:28
ECO round 1                            05:16:09
ECO round 2                            05:49:37
ECO round 3                            05:59:23
Final stage, GDS, views                06:03:47
Sign-off run and timing models         06:39:10
Own checks                             06:47:38
=====================================  ==========================

Global route ended at -0.046 ns after repair, detailed route at +0.190 ns,
and the ECO rounds at +0.180 ns (slow corner, extracted), on lane 0's
walker, which the sign-off's ``slack`` check read as well::

   setup/func/slow_1p08V_125C  0.17979 ns, gen_lane[0].u_lane.u_walker.state[1]$_DFF_PN0_/Q to gen_lane[0].u_lane.u_walker.saturated$_DFFE_PP_/D

The sign-off step passed 30 checks and failed ``record`` alone, on two of
its 22 figures (``080_signoff.txt``)::

   fail excepted_endpoints: 3378, recorded as 3418 (within 0.02)
   fail wire_length_um: 4.1824e+06, recorded as 4.0487e+06 (within 8.1e+04)

The wire is 3.3% longer than release 1.2's, and 40 fewer endpoints fall
under the timing exceptions; neither change was broken down by unit or
traced to its cause. The derated
timing models' check and every own check passed. Its final DEF has MD5
``e96fb97862be5deeca7ee51ef950fff7``.

=====================================  ===================  ===================
Figure                                 Release 1.2 (068)    Run 080
=====================================  ===================  ===================
Setup, slow corner                     +0.377 ns            +0.180 ns
Hold, fast corner                      +0.079 ns            +0.080 ns
Clock pin slew, typical                65.8 ps              68.2 ps
Wire length                            4,048,700 um         4,182,433 um
Power, dense band, fast                157.5 mW             158.1 mW
Cells, final, without fill             81,455               80,781
Cell area                              1,444,324 um2        1,435,766 um2
Utilization                            53.9%                53.7%
Spare cells                            3,904 in 122 groups  3,808 in 119 groups
IR drop, VDD and VSS                   0.28%, 0.35%         0.29%, 0.36%
Current density, worst                 23.2%                31.7%
Within 300 um of the keep-out          4.17 mW/mm2          27.69 mW/mm2
North of the keep-out                  2.45 mW/mm2          42.40 mW/mm2
Densest 300 um window                  101.88 mW/mm2        107.22 mW/mm2
Edge SRAM write, farthest pin          993 um               460 um
=====================================  ===================  ===================

The worst current density is a Metal1 rail at (1,289.2, 1,009.3) um, in
the corridor between the lane tiers; it was not broken down further.

Run 081: the recorded figures
-----------------------------

``signoff run signoff/monoceros_rast.toml --only
bench,size,placement,parasitics,slack,power,routing,exceptions --record -D
flow=<run 080>/flow -j 4`` from the project's checkout, with the lock
compared, from 06:14 to 06:41 UTC beside run 080's sign-off step. It wrote
19 figures of run 080's build to ``runs/signoff.csv``, committed as
``61b788a``; ``timed_endpoints`` kept its recorded value, which run 080
had passed.

Run 083: reports on run 080's layout
------------------------------------

From the project's checkout of ``61b788a`` on run 080's build, after its
sign-off step (``083_reports.txt``): ``make report-power-density`` with run
080's instance power, ``scripts/report_links.tcl`` with its slow
extraction, and ``make test-power TEST_POWER_JOBS=4`` (power 150.8 mW over
the memory test's window, drop 0.27% and 0.33%, current density 32.5% on
VDD and 22.1% on VSS at 1.25 times that power; ``power``, ``ir`` and the
current density check passed).

The densest window lies 192 um north of the keep-out, not against it. By
instance power inside the window (500 to 800 um by 700 to 1,000 um), the
carry registers draw 3.553 mW, the clock tree's buffers 4.398 mW, the slope
divider 0.683 mW and the rest of the pipeline 0.891 mW of its 9.650 mW;
in the 300 um north of the keep-out the slope divider draws 2.860 mW, the
clock tree's buffers 3.637 mW and the carry registers 1.056 mW of 7.755 mW;
and the band from the keep-out's edge to 700 um, over the setup column's
width (0 to 829.44 um), draws 24.5 mW/mm2. The placer has put most of the
carry registers (3.6 of their 5.4 mW) in the upper part of the divider's
region, toward the rest of the pipeline above it. Of the three floorplans tried,
run 077's, which the release has, brought the densest window from 392 um
(run 075) to 192 um north of the keep-out.

Run 084: the kit's extra DRC rules on run 080's GDS
---------------------------------------------------

``make extra-drc-tables`` (three parts on cores 0 to 5) and ``make
extra-drc-maximal`` (4 x 2 tiles with a 60 um halo, eight jobs) side by
side on run 080's GDS, from 07:23 to 08:33 UTC, beside run 082's flow
stages (``084_extra_drc.txt``). All 37 tables and all eight tiles ended.
The tables marked the 2,048 ``metal1_pin_Offgrid`` places on the
single-port SRAMs' pin rows, as on release 1.2's GDS, and the deck of extra
rules 14 ``M2.c1`` places in the two-port SRAMs' row decoder
(``RM_IHPSG13_2P_ROWDEC7``), against 19 on release 1.2's; 0 markers lie in
the block's own drawing. Which five of release 1.2's markers went, and
why, was not traced.


Run 082: ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of ``61b788a``
---------------------------------------------------------------------------------------

The release run of release 1.2.1. A clean clone of ``61b788a``, the commit
that holds run 081's figures, beside the project's checkout, with an empty
``build/`` under ``/var/cache`` and no stage taken from an earlier build,
from 06:41:52 to 09:31:34 UTC on the 15-core machine, with the flow's 8
threads and 12 sign-off jobs. Run 084 ran beside its flow stages from
07:23 to 08:33 UTC. A CI run of ``022b8df`` ran beside it from 08:33 UTC,
through the end of the flow and the first 2.5 minutes of the sign-off step
(the CI's placement step), and was stopped at 08:55:47 UTC; nothing else
ran beside the sign-off step or the own checks.

=====================================  ==========================
Step                                   Ended (UTC)
=====================================  ==========================
Floorplan and grid                     06:43:20
Placement                              06:50:29
Clock tree                             06:54:10
Global route                           06:58:05
Detailed route, antenna repair         07:28:01
ECO round 1                            08:13:32
ECO round 2                            08:41:13
ECO round 3                            08:49:23
Final stage, GDS, views                08:53:22
Sign-off run and timing models         09:24:53
Own checks                             09:31:34
=====================================  ==========================

The sign-off step ended in SIGNOFF PASS, 31 checks passed with the lock
compared, ``frozen``, ``rebuilt`` and ``levels`` not applicable
(``082_signoff.txt``). The derated timing models' check and every own
check passed. Its final DEF has MD5 ``e96fb97862be5deeca7ee51ef950fff7``,
that of run 080, and its figures line equals run 080's in every figure:
setup +0.180 ns, hold +0.080 ns, wire 4,182,433 um, power 158.11 mW,
cell area 1,435,766 um2, 3,378 excepted endpoints.

SIGNOFF PASS covers the checks that ``signoff`` makes. The keep-out target
stays missed after runs 075 to 077 (densest window 192 um north of the
keep-out, run 083), so release 1.2.1 is not signed off, and the miss stands
in ``signoff/pending`` as ``keepout_hotspot``.
