======================================================================
Runs 049 to 051: the renewed record, the timing models and release 1.1
======================================================================

Run 047 (``015_release11.rst``) left three items before release 1.1's
next release run: the figures of ``runs/signoff.csv``, the derated timing
models' difference at ``edge_ready`` and ``edge_valid``, and a whole run
with the fanout split of ``6c45dab``.

Run 049: the record renewed on run 047's layout
-----------------------------------------------

``signoff run signoff/monoceros_rast.toml --record`` with 12 jobs, from the
working tree of ``d998849`` (the lock compared) on run 047's build. It
ended in SIGNOFF FAIL with 28 checks passed and ``electrical`` failed on
the net of fanout 10 that ``6c45dab`` now splits; ``record`` wrote 20
figures to ``runs/signoff.csv`` (``df8d88e``):

==============================  ==============  ==============
Figure                          Release 1.0     Run 049
==============================  ==============  ==============
Cells, synthesis                61,595          63,061
Cell area                       1,391,300 um2   1,438,330 um2
Wire length                     3,436,370 um    3,809,590 um
Timed endpoints                 45,742          48,308
Excepted endpoints              3,092           3,386
Setup, hold                     +0.428, +0.076  +0.310, +0.080
Power                           142.58 mW       145.1 mW
Memory test window              none            13,513 to 82,885 ns
==============================  ==============  ==============

Run 050: the timing models at the edge ports
--------------------------------------------

Flat timing sessions on run 047's views at the fast corner, with and
without the derates, against the flow's model and the derated one
(``scripts/check_timing_model.tcl``, its sessions run one by one with
their paths reported).

``edge_ready``. Release 1.1 had made it ``ready && !hold_q``: two
registers of the setup, ``ready`` and the setup's copy of the memory
test's hold, meet in one ``sg13g2_nor2b_1`` in front of the port. The
shortest clock-to-output path runs from ``ready`` (the falling output at
1.32 ns, fast corner); the longest from ``hold_q``, whose rising input
takes 0.30 ns through the gate (1.81 ns). A Liberty arc holds one table
per transition, and ``write_timing_model`` fills it from the longest
path, so the model's earliest output was the latest path's: its hold at
``edge_ready`` was 0.25 ns optimistic at the fast corner and 0.77 ns at
the slow corner. Release 1.0's ``edge_ready`` came straight from
``ready``.

``1e03761`` makes it so again: the ready register takes the hold in the
same edge as the setup's copy of it, so the port still falls in the cycle
after the hold rises. Yosys ``equiv_induct`` on the input side, with the
setup's copy of the hold around the old design, proved all 584 matched
signals equal, every output among them; the same proof with the hold fed
a cycle late left ``edge_ready`` unproven. The bench passed 16 of 16 on
the new RTL.

``edge_valid``. Its model differed by 22 to 29 ps of setup and 53 to
57 ps of hold also without the derates, so the margins of
``scripts/derate_timing_model.py`` were not the cause. The port's first
gate, an ``sg13g2_a21oi_1``, drives 0.118 pF over a net that reaches
600 um up the core and carries three antenna diodes. The SPEF names the
diodes' pins; the netlist view had left the diodes out, so the flat
session, reading that netlist, dropped those nodes of the net. With a
netlist written from the same database with the diodes kept, the flat
session gives the model's figures to the picosecond:

==========================  ===========  ==================  ===========
``edge_valid``, fast        Netlist      Netlist with        Model
corner, no derates          view         the diodes
==========================  ===========  ==================  ===========
Setup slack                 3.805 ns     3.776 ns            3.776 ns
Hold slack                  0.514 ns     0.572 ns            0.572 ns
==========================  ===========  ==================  ===========

The views then disagreed with each other: a chip timing the netlist with
the SPEF would have seen the same 57 ps. ``fb522ea`` keeps the antenna
diodes in both netlist views. The scan flush passed on run 047's netlist
with the diodes (8 chains, 11,146 flops), and ``signoff`` reads the
database, not the views.

Run 051: release 1.1
--------------------

``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of
``df8d88e``, in a folder beside the project's own checkout so that
``signoff`` compares the lock, with ``build/`` linked to an empty folder.
It started at 15:27:48 UTC. Beside its flow stages ran, at the lowest
priority, the CI run of ``df8d88e`` (10 of 10 passed, ended 16:14), and at
a lower priority the kit's DRC tables on run 047's GDS (run 052, ended
17:45). Nothing ran beside its sign-off step.

============================  ===========  =======
Stage                         Ended (UTC)  Took
============================  ===========  =======
synthesis, floorplan, grid    15:29:37     2 min
placement                     15:38:06     8 min
clock tree                    15:43:23     5 min
global route                  15:45:58     3 min
detailed route                16:31:19     45 min
ECO round 1                   17:32:50     61 min
ECO round 2                   18:03:44     31 min
ECO round 3                   18:15:52     12 min
final stage and views         18:21:47     6 min
sign-off run                  19:03:00     41 min
own checks                    19:12:07     9 min
============================  ===========  =======

The stage reports give the figures below against run 047.

=======================================  ==================  ==================
Figure                                   Run 047             Run 051
=======================================  ==================  ==================
Cells, synthesis                         63,071              63,058
WNS, global route, slow                  -0.205 ns           +0.005 ns
Overflow, global route                   0                   0
Nets split over a fanout of 8            n/a                 0
Router violations after routing          0                   0
Extracted after routing, setup, slow     -0.014 ns           +0.287 ns
Extracted after routing, hold            -0.082 ns           -0.101 ns
ECO round 1, delay cells and buffers     253 and 102         196 and 94
ECO rounds 2 and 3, delay cells          13 and 3            49 and 4
Final stage, setup and hold              +0.310, +0.080 ns   +0.266, +0.080 ns
Cells, final, without fill               86,699              86,664
Utilization, final                       53.8%               53.8%
=======================================  ==================  ==================

Its sign-off step, ``signoff run --release`` with 12 jobs, compared the
locked limits and passed 29 checks (``051_signoff.txt``). It failed one, ``record``: the count
of endpoints under the timing exceptions was 3,390 against the 3,386
recorded from run 047, and the record holds counts exactly. Every other
figure lay within 2% of the record. The ready register of ``1e03761``
moved the count, and nothing else of the run did: setup +0.266 ns, hold
+0.080 ns, power 145.5 mW at the fast corner over the peak window, 63,058
synthesized cells, wire 3,827,265 um. ``gatesim`` passed 24 of 24, the
memory test's three runs on both netlists among them, and ``mutants`` 28
of 30 and 19 of 20.

The derated timing models' check, beside the sign-off step, passed at every
corner with every port within 1 ps, ``edge_ready`` and ``edge_valid``
among them. Every own check passed: the four-state reset, lane activity
(54.8 to 56.5% accumulating, 25.3% sweeping), the scan flush of 8 chains
and 11,146 flops on the final netlist with its antenna diodes, the
floorplan rules (utilization 53.8%), both clock pins of all 18 SRAM ports
at three corners at most 0.001 ns apart, current density (27.0% at most at
1.25 times peak power) and TopMetal2 spacing (5.000 um smallest).

After the run, a ``make doc-pins`` from the project's own checkout, with
``FLOW_BUILD`` pointed at the run's build, found the stage stamps foreign
(they hold the inputs' paths) and reran floorplan to global route into the
same folder before it was stopped in detailed routing. The reruns gave the
same figures (global route -0.869 ns before repair, +0.005 ns after, no net
split), and the final database, GDS, parasitics and views, dated before
the reruns, were not touched. The pin tables were then written with
``scripts/pin_table.py`` directly.

Run 052: the kit's DRC tables on run 047's GDS
----------------------------------------------

``make extra-drc-tables`` on three cores, at a lower priority beside run
051's flow stages, on the GDS of run 047. The tables' only markers are the
2,048 ``metal1_pin_Offgrid`` on the single-port SRAMs' pin rows that
release 1.0 had (``runs/013_sram_drc.rst``), none in the block's own
cells. The deck of extra rules was not run, and neither part ran on run
051's GDS then (run 057 below).

Runs 053 and 054: the record and the release sign-off
-----------------------------------------------------

Run 053, ``signoff run --only exceptions --record`` on run 051's build,
renewed the count to 3,390 (``77136c6``). Run 054, ``signoff run
--release`` with 10 jobs on run 051's build, from the project's own
checkout of ``77136c6`` with the lock compared, ended in SIGNOFF PASS with 30 checks passed and nothing open, ``record`` among them
(``054_signoff.txt``). The sources of run 051's layout and of ``77136c6``
differ only in run records and documents.

Run 055: the memory test's power
--------------------------------

``make test-power`` on run 051's final database, with five jobs beside run
054: 139.3 mW at the fast corner over the test's window of 13,513 to
82,885 ns of the bench run ``test=mbist_faults``, below the peak workload's
145.5 mW. Fed at the ten taps at that power, the drop is 3.38 mV on VDD and
4.39 mV on VSS (0.26% and 0.33%), and at 1.25 times it the worst current
density is 23.8% on VDD and 26.3% on VSS, both on Metal1 rails.

Run 056: the flow's timing models
---------------------------------

``scripts/check_timing_model.tcl`` on run 051's views with the flow's
models, once with the derates on both sides and once without
(``MODEL_OCV=0``). With the derates, the flow's models fail by up to
+0.259 ns on input setup and +0.196 ns on input hold at the slow corner, as
they carry no OCV; without them every port agrees within 1 ps at every
corner.

Run 057: the kit's extra DRC rules on the release GDS
-----------------------------------------------------

``make extra-drc-tables`` on three cores and ``make extra-drc-maximal`` in
4 x 2 tiles on eight, side by side on run 051's GDS after run 054, beside
the CI run of ``7ddba2f`` (10 of 10 passed). Both ended, with markers only
inside the kit's SRAMs, as on release 1.0's GDS: the tables' 2,048
``metal1_pin_Offgrid`` on the single-port SRAMs' pin rows, and the deck's
14 ``M2.c1`` in the two-port SRAMs' row decoder ``RM_IHPSG13_2P_ROWDEC7``;
none in the block's own drawing (``057_extra_drc.txt``). The slowest tile
took 5,351 s.

Decision
--------

Release 1.1 is run 051's layout, signed off by run 054 with the lock
compared and nothing open, with the derated timing models' check and every
own check of run 051 passing. ``df8d88e`` holds the sources of its layout;
its records follow it. The kit's extra rules mark only places inside the
SRAMs, which stay open as in release 1.0.
