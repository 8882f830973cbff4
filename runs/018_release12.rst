=====================================================================
Runs 062 to 067: release 1.2's layout, sign-off and ECO rehearsal
=====================================================================

Run 061 left four items open on run 059's layout (``017_release12_flow.rst``):
tie names with bus brackets, which broke ``parasitics``, ``power`` and
``ir``; utilization at 54.0% against 53% within one point; three shared ties
over 50 um from a pin; and the fault script. The tie names, the fixed ties
and the fault script were mended in ``ee87509``. This record follows the
layouts after those fixes to the release and the ECO rehearsal.

Run 062: placement and first ECO round of ``ee87509``
-----------------------------------------------------

``make place`` and then ``make final`` of ``ee87509`` in a build of its own,
with 8 threads. The placement held 1,705 shared ties, all fixed after the
first legalization, and no tie name held a bracket. Global route gave
setup -0.116 ns at the slow corner, no overflow, 5,574,794 um of wire and
53.9% utilization (1,444,703 um2 of cells), as run 059 did. Detailed
routing ended with no violation, and the first ECO round started at setup
+0.317 ns and hold -0.201 ns (extracted) and inserted 309 delay cells and
148 net buffers. The session ended in the second round, so the run has no
final database.

Utilization at global route was the same as run 059's, which ended at
54.0%. On run 062's placement the largest distance from a register to the
centre of the nearest spare group was 118.1 um with all 140 groups and
124.8 um with the 110 fenced groups alone: the 30 corridor groups served
almost no register that a fenced group did not, since the registers
furthest from a group lie at the edges of the setup region and of lane 3.
Walking the corridor lattice row by row, and keeping a point only where a
register within 150 um lies more than 100 um from every group placed before
it, kept 12 of the 30 corridor groups and the largest distance at 118.1 um.
That rule went into ``flow/place.tcl`` (``2a28fdf``).

Run 063: placement to the final stage of ``2a28fdf``
----------------------------------------------------

``make groute`` and then ``make final`` of ``2a28fdf`` with 8 threads, from
run 062's synthesis, floorplan and grid (the stamps matched). Placement
made 122 groups: 15 in each lane region, 25 in the setup, 12 in the
merger, 4 each in the APB and core register regions, 5 in the memory test
controller and 12 in the corridors.

==================================  ================  ================  ================
Figure                              Release 1.1       Run 062           Run 063
==================================  ================  ================  ================
Spare groups                        none              140               122
Utilization, placement              51.5%             51.3%             51.1%
Hold buffers, clock tree            401               770               788
Setup, global route, slow           +0.005 ns         -0.116 ns         -0.089 ns
Setup, global route, fast           +2.973 ns         +3.024 ns         +3.048 ns
Overflow                            0                 0                 0
Wire length, global route           5,223,981 um      5,574,794 um      5,564,030 um
Cells, global route                 86,231            81,389            80,844
Cell area, global route             1,432,815 um2     1,444,703 um2     1,436,584 um2
Utilization, global route           53.7%             53.9%             53.7%
==================================  ================  ================  ================

With 8,100 um2 of cells less at global route, about 0.15 point of
utilization, the run went on to detailed routing, which ended with no
violation and no antenna net.

Run 063's final stage came after two ECO rounds (extracted setup +0.355 and
+0.382 ns, hold -0.160 and +0.039 ns, 302 and 26 delay cells); the third
round's extraction read setup +0.379 ns and hold +0.079 ns and found no
work. Its own reports on the final database: ``report_spares`` PASS (122
groups of 32 cells, 54,454 um2 of spare cells, 3.77% of the cell area;
1,562 shared ``tiehi`` and 143 ``tielo``, at most 8 pins within 47.57 um;
the largest distance from a register to the nearest free spare of a kind
148.8 to 167.2 um Manhattan and 110.7 to 121.2 um straight), and
``check-routed`` PASS with utilization 53.9% (1,444,324 um2 of cells).

Run 064: ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of ``2a28fdf``
--------------------------------------------------------------------------------------

A clean clone of ``2a28fdf`` beside the project's checkout, with an empty
``build/`` under ``/var/cache``, from 07:17:57 to 10:35:31 UTC. The flow
ran uninterrupted, and its final DEF is byte for byte run 063's. The
sign-off step (from 09:50:06) passed 30 checks, ``lock`` among them, and
failed ``record`` alone, on three figures that the layout moved from
release 1.1's:

.. code-block:: text

   FAIL  record       19 of 22 items passed
         fail excepted_endpoints: 3418, recorded as 3390 (within 0.02)
         fail power_mw: 157.53, recorded as 145.1 (within 2.9)
         fail wire_length_um: 4.0487e+06, recorded as 3.8096e+06 (within 7.62e+04)
   SIGNOFF FAIL monoceros_rast (not signed off): 30 passed; failed: record

Setup +0.377 ns and hold +0.079 ns at sign-off; the derated timing models'
check and every own check passed. The run does not meet the release rule
of nothing beside the sign-off step: ``make check-routed`` on run 063's
build (one OpenROAD thread) ran from about 09:48 to 09:59:25, and run 065's
flow started at 10:19:22, both while this sign-off step ran.

Run 065: the release run, a second clean checkout of ``2a28fdf``
----------------------------------------------------------------

``make signoff SIGNOFF_FLAGS=--release`` from another clean clone of
``2a28fdf`` beside the project's checkout, with an empty ``build/`` under
``/var/cache``, from 10:19:22 to 14:08:08 UTC, uninterrupted and with no
stage taken from an earlier build. Its flow ran beside the end of run 064,
run 066 and a layout picture of run 063; its sign-off step, from 13:11:07 to
about 13:57, and its own checks ran with nothing beside them. Its final
DEF is byte for byte that of runs 063 and 064. The sign-off step passed
30 checks with the lock compared (setup +0.377 ns, hold +0.079 ns) and
failed ``record`` alone, on the same three figures as run 064; the
derated timing models' check and every own check passed. Its layout is
release 1.2's, and run 068 is the release run.

.. code-block:: text

   FAIL  record       19 of 22 items passed
         fail excepted_endpoints: 3418, recorded as 3390 (within 0.02)
         fail power_mw: 157.53, recorded as 145.1 (within 2.9)
         fail wire_length_um: 4.0487e+06, recorded as 3.8096e+06 (within 7.62e+04)
   SIGNOFF FAIL monoceros_rast (not signed off): 30 passed; failed: record

Run 067, ``signoff run --only exceptions,power,parasitics,routing
--record`` on run 065's build with the lock compared, renewed those
figures in ``runs/signoff.csv`` (wire length 4.0487e6 um, power 157.53 mW,
3,418 excepted endpoints; 4 checks passed, SIGNOFF PARTIAL as an ``--only``
run is). ``signoff run --release`` on run 065's build with the renewed
record did not run on that build, whose machine was replaced. Instead,
run 068 made the whole release run again from a clean checkout of
``b8be43c``, which holds the renewed figures; it gave the same DEF and
SIGNOFF PASS, and is release 1.2 (``019_release12_signoff.rst``).

Run 066: ECO rehearsal on run 064's final database, first try
-------------------------------------------------------------

``make eco-metal ECO_START=<run 064>/flow/final.odb``. It mapped the first
edge store's cells (a spare gate 100.7 um from ``A_MEN``, the spare flops
232.9 and 98.9 um from their places) and then stopped, as the stage must,
with its report:

.. code-block:: text

   eco: STOP: no free spare within 250 um of (432.2 1572.6) for spare before1:
        the nearest free sg13g2_sdfrbpq_1, spare_077_flop0, is 258.1 um away
        (172 free in the block)

172 of 244 spare flops counted as free, with 2 taken. The other 70 fed their
chain through a hold buffer that the clock-tree stage's hold repair had put
on the scan path (``spare_082_flop0/Q`` drives ``hold7933/A``), and the
stage's free test took only ``SCD`` pins as chain loads; two of those flops
lie 103 um from the place asked. ``flow/eco_metal/spares.tcl`` now follows
buffers and delay cells on a spare flop's ``Q`` to the next ``SCD``. The
rehearsal with that fix was started and stopped within a minute, to give
the cores to run 067; it has no result, and the rehearsal's sign-off has
not run.
