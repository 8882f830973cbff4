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
priority, the CI run of ``df8d88e``.
