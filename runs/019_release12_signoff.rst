=====================================================================
Runs 068 to 071: release 1.2's sign-off and the ECO rehearsal
=====================================================================

Run 067 renewed the three figures of ``runs/signoff.csv`` that release
1.2's layout had moved (``018_release12.rst``). This record follows the
release run on a clean checkout of the commit that holds them, the memory
test's power on its layout, and the metal-only ECO rehearsal with its
sign-off.

Run 068: release 1.2, ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of ``b8be43c``
-----------------------------------------------------------------------------------------------------

A clean clone of ``b8be43c`` beside the project's checkout, with an empty
``build/`` under ``/var/cache`` and no stage taken from an earlier build,
from 21:08:26 to 23:21:58 UTC on the 15-core machine, with the flow's 8
threads and 12 sign-off jobs. Nothing else ran on the machine from its
start to its end.

=====================================  ==========================
Step                                   Ended (UTC)
=====================================  ==========================
Synthesis                              21:09:27
Floorplan and grid                     21:09:46
Placement                              21:14:16
Clock tree                             21:17:19
Global route                           21:18:53
Detailed route, antenna repair         21:42:40
Three ECO rounds                       22:38:51
Final stage, GDS, views                22:47:53
Sign-off run and timing models         about 23:13
Own checks                             23:21:58
=====================================  ==========================

The final DEF is byte for byte that of runs 063, 064 and 065
(MD5 ``945a977dfa38eefcc5d7b0297cb03259``), built from ``2a28fdf``. The
commits from ``2a28fdf`` to ``b8be43c`` change the ECO stage's free test
(``flow/eco_metal/spares.tcl``, which no flow stage reads), the figures of
``runs/signoff.csv`` and run records, so the stages' content stamps and
their products are the same.

The sign-off step ended in SIGNOFF PASS with the lock compared: 31 checks
passed, ``record`` among them with all 22 figures, and nothing open
(``068_signoff.txt``). The derated timing models' check passed with every
port within 1 ps at the three corners, and every own check passed (reset,
lane activity, scan flush, floorplan rules with 53.9% utilization, SRAM
clock pins, current density, TopMetal2 spacing, the spare and edge-write
reports). Its figures are the README's.

=====================================  ===================  ===================
Figure                                 Release 1.1 (051)    Release 1.2 (068)
=====================================  ===================  ===================
Setup, slow corner                     +0.266 ns            +0.377 ns
Hold, fast corner                      +0.080 ns            +0.079 ns
Clock pin slew, typical                84.2 ps              65.8 ps
Wire length                            3,809,600 um         4,048,700 um
Power, dense band, fast                145.5 mW             157.5 mW
Cells, final, without fill             86,664               81,455
Cell area                              1,438,344 um2        1,444,324 um2
Utilization                            53.8%                53.9%
Spare cells                            none                 3,904 in 122 groups
Tie cells                              one per tied pin     1,705 shared,
                                                            870 unshared
IR drop, VDD and VSS                   0.25%, 0.32%         0.28%, 0.35%
Current density, worst                 27.0%                23.2%
=====================================  ===================  ===================

The power rose by 12.0 mW over the same bench window. The spare cells'
inputs are tied and do not switch. The wire is 6% longer, and the 244
spare flops add sinks to the ungated register tree; the rise was not
broken down between these, so neither is measured as its cause.
