=====================================================================
Runs 058 to 060: release 1.2's netlist at placement and global route
=====================================================================

Release 1.2 adds spare groups, shares the tie cells, fences the core
register block beside the APB slave and reads ``METAL_REV`` from kept tie
pairs (plan section 12). The new netlist was judged at placement and at
global route against release 1.1 before detailed routing.

Run 058: first placement and global route
-----------------------------------------

The flow of ``1605448`` with the spare and tie code then in the working
tree. Placement passed with the legalizer's stock reach, and the core
register block's region kept every lane cell in its own region. The clock
tree was worse than release 1.1's:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 195 sinks.
   [INFO CTS-0037] Total number of delay buffers: 397
   gen_lane[3].u_lane.u_filter.item_data[86]$_DFF_P_/D    4.55    4.13   -0.42 (VIOLATED)

The 140 spare clock gates were sinks of the root net with no load of their
own, and the tree builder took their clock pins for macros' (59 SRAM pins
before). It built a macro tree across the whole core and balanced it
against the register tree with 397 delay buffers, against 114 in release
1.1, which raised the clock latency and the hold repair (873 buffers,
against 401). Two more faults came from the database of run 058, read by
``scripts/report_spares.tcl``:

- 4,200 spare cells had their supply pins on no net, because
  ``global_connect`` passes over ``dont_touch`` cells (ODB-0383).
- 156 shared ties had a pin up to 64 um away. Sharing had measured the
  distance between the ties, not from the tie to the pin, and 284 of those
  pins were SRAM bit-mask pins behind the 12 um halo.
- Two groups of the APB region, which is six rows high, had cells pushed
  into the region below by the legalization after the fences went.

The fixes, all in ``604a77d``: the spare clock gates join a leaf of the
built register tree in ``cts.tcl``; spare cells are joined to the supplies
before they are made ``dont_touch``; a shared tie gathers pins within 30 um
of their centre and is placed there; spare cells are fixed after the first
legalization.

Run 059: placement and global route of ``604a77d``
--------------------------------------------------

``make groute`` with 8 threads. The tree builder saw the 59 SRAM clock
pins as macros again and added 125 delay buffers. The table compares both
runs with release 1.1 (run 051's flow, whose placement and global-route
reports were remade from the same inputs after it).

==================================  ================  ================  ================
Figure                              Release 1.1       Run 058           Run 059
==================================  ================  ================  ================
Setup, placement, slow              -1.618 ns         -0.264 ns         -0.264 ns
Cells, placement                    82,778            77,180            77,030
Utilization, placement              51.5%             51.3%             51.3%
Tie cells, placement                12,073            1,859             1,706
Delay buffers, clock tree           114               397               125
Hold buffers, clock tree            401               873               774
Setup, global route, slow           +0.005 ns         -0.080 ns         -0.095 ns
Setup, global route, fast           +2.973 ns         +2.847 ns         +3.027 ns
Hold, global route                  -0.17 ns          -0.42 ns          -0.10 ns
Overflow                            0                 0                 0
Wire length                         5,223,981 um      5,641,380 um      5,573,628 um
Cells, global route                 86,231            82,079            81,405
Cell area, global route             1,432,815 um2     1,465,620 um2     1,444,830 um2
Utilization, global route           53.7%             54.3%             53.9%
==================================  ================  ================  ================

Sharing cut the ties from 12,081 to 1,706, and the final database holds
1,705 shared ties (1,562 ``tiehi`` and 143 ``tielo``), which saves about
75,000 um2, and the 140
groups of 446 um2 take 62,488 um2. The setup miss at global route is one
walker path of lane 0, the path that limits release 1.1 too. Of the 774
hold buffers, 617 sit on scan paths into ``SCD`` pins (324 of 401 in
release 1.1) and 81 touch a spare flop: the 280 spare flops lengthen the
chains and change their neighbours. The wire grew by 6.7%, with the
corridor groups' chain and clock wiring and the core register block's
nets from the north-east corner (design review F1, which release 1.1
answered by leaving that block unfenced). With no overflow and one
endpoint 0.095 ns short, the run went on to detailed routing.

Run 060: stage stamps across checkouts
--------------------------------------

A clean clone of ``604a77d`` beside the project's checkout, and a copy of
run 059's synthesis to placement files with their dates
(``/var/cache/stampdemo/flow``). ``make place
FLOW_BUILD=/var/cache/stampdemo/flow`` from the clone ran no stage, in
1.5 s, and left every file's date as it was. One comment line added to
``flow/synth.tcl`` in the clone then made ``make synth`` rerun Yosys
(77 s). The stamp's line for that file changed and no other, and the
netlist came out equal to run 059's.

Run 059: detailed routing, ECO rounds and the final stage
---------------------------------------------------------

``make final`` went on from run 059's global route in 2 hours 36 minutes
(synthesis to views, with the placement rerun that the stamps asked for).
Detailed routing ended with no violation in 45 minutes, and the three ECO
rounds read the extraction of the database before them:

==========  =================  =================  ===========  ============
Round       Setup, extracted   Hold, extracted    Delay cells  Net buffers
==========  =================  =================  ===========  ============
1           +0.409 ns          -0.122 ns          296          149
2           +0.410 ns          +0.028 ns          49           3
3           +0.410 ns          +0.079 ns          2            0
==========  =================  =================  ===========  ============

Release 1.1's rounds started at +0.287 ns and -0.101 ns and inserted 196,
49 and 4 delay cells.

Run 061: sign-off of run 059's layout
-------------------------------------

``make signoff-run SIGNOFF_FLAGS=--record`` (12 jobs) with
``make signoff-model`` beside it, from the working tree of ``604a77d``
with the lock compared. It ended in SIGNOFF FAIL with 26 checks passed.
The record it wrote lacked the power figure, so ``runs/signoff.csv`` was
kept as release 1.1 left it, to be renewed from the next layout:

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  electrical   19 of 19 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   FAIL  parasitics   0 of 3 items passed
         fail slow_1p08V_125C: 247 of 78163 loaded nets have no or partial parasitics
         (unrouted or open?): u_setup.u_edge_sram1.u_macro_A_BM[27]_tie_net, ...
   ERROR power        the parasitics do not fit the layout
         (instance u_setup.u_edge_sram1.u_macro_A_BM\[27\]_tie:L_HI not found)
   ERROR ir           (the same)
   ERROR faults       floating_spare_input: the fault's build failed ...
         [ERROR ODB-0370] Attempt to disconnect term A of dont_touch instance spare_000_nand0

The 247 nets are ties of SRAM bus pins. Their names took the pin's
brackets unescaped (``A_BM[27]``), which the SPEF then reads as a bus
index, so neither the sign-off timer nor the flow's views found them (741
STA-1650 warnings for each corner in the views' logs). Ties are now named
with the bit and no brackets (``A_BM_27``). The fault script cleared the
cell's ``dont_touch`` before cutting its input; with that change and
``needs`` on the final database, ``signoff run --only faults`` passed: the
floating spare input fails ``structure``.

==================================  ==================  ==================
Figure                              Release 1.1 (051)   Run 061
==================================  ==================  ==================
Setup, slow, ``func``               +0.266 ns           +0.410 ns
Hold, fast                          +0.080 ns           +0.077 ns
Hold, typical and slow              +0.118, +0.180 ns   +0.152, +0.248 ns
Port registers' clock skew, slow    0.226 ns            0.273 ns
Clock pin slew, typical             84.2 ps             61.1 ps
Cells, synthesis                    63,058              63,093
Cell area                           1,438,344 um2       1,452,774 um2
Wire length, sign-off (run 047)     3,809,590 um        4,058,200 um
Timed, excepted (runs 047, 051)     48,308, 3,390       48,868, 3,386
Derated timing models               within 1 ps         within 1 ps
==================================  ==================  ==================

The own checks (``make own-checks``, 8 minutes) passed the reset, lane
activity, scan flush (8 chains, 11,426 flops, the 280 spare flops among
them), SRAM clock and edge-write checks, and failed three:

- ``check-routed``: utilization 54.0% against 53% within one point
  (1,452,774 um2 of cells, 1,505,406 um2 of SRAM). The spare groups take
  62,488 um2 and sharing freed about 75,000, but the clock-tree and ECO
  stages added more delay cells than in release 1.1 (774 hold buffers at
  the tree, 617 of them on scan paths, and 296 in the first round).
- ``check-density``: no current files, because ``ir`` did not run.
- ``check-spares``: three shared ties with a pin 52.05, 55.28 and 59.87 um
  away, moved by the legalizations after placement (47.57 um at most after
  placement). Shared ties are now fixed once legalized, as the spare
  groups are.

The largest distance from a register to the nearest free spare of a kind
is 146 to 167 um (Manhattan) and 111 to 121 um (straight), at the edges of
the setup region and of lane 3.
