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

Run 069: the metal-only ECO rehearsal on run 068's database
-----------------------------------------------------------

``make eco-metal ECO_START=<run 068>/flow/final.odb`` with the committed
change folder ``eco/rehearsal/`` (``METAL_REV`` to 0xFF and the guard of
both edge stores' ``A_MEN``), 4 threads, from the project's checkout of
``b8be43c``, from 23:22:10 to 23:35:54 UTC.
It ran beside run 070 and after run 068 had ended.

The change step moved the eight revision bits to their tie-high cells and
mapped the 18 cells of the two guards onto spares of groups 062, 082 and
083, each within 250 um of the place named; 52 nets were to route, 30 of
them losing their wiring. The first routing pass ended with 7 violations
and released 6 held nets whose Metal2 lay over a new pin; the second pass
routed those too, with 0 violations and 0 antenna nets. Round 1 (extracted,
slow setup +0.377 ns, fast +3.089 ns) found nothing to mend, so the stage
went on to the final stage, GDS and views. Its own comparison found the
711,218 cells of the start database unchanged, 77,986 nets held and 58
changed, with 0 faults.

The four kinds of change that the rehearsal must use, measured between
pin centres (Manhattan) on the ECO's final database by ``make
eco-metal-nets`` (``scripts/report_eco_nets.tcl``, added after the run; it
was seen to fail on a net name missing from the database and on a missing
database):

==========================================  ===========================================  ==========
Use                                         Where                                        Distance
==========================================  ===========================================  ==========
Spare gate more than 100 um from its load   ``spare_062_inv1`` (refuse0) to              756.6 um
                                            ``spare_083_flop0/D``
                                            ``spare_083_inv0`` (fail0) to the edge       103.7 um
                                            link's ``fail[0]`` register
                                            ``spare_062_mux0`` (enable0) to edge SRAM    102.7 um
                                            0's ``A_MEN``
Spare flop as a register without reset      ``spare_062_flop0``, ``spare_082_flop0``     n/a
                                            (``bist_enable_before``; ``RESET_B`` kept
                                            on its group's tie-high)
Spare flop as a register with reset         ``spare_083_flop0``, ``spare_083_flop1``     276.3 um
                                            (``refused``; ``RESET_B`` on the core        (reset net)
                                            reset's buffer net ``net2731``)
Change beside an SRAM input                 ``A_MEN`` of both edge SRAMs, moved to the   102.7 and
                                            spare multiplexers' outputs                  97.6 um
Net of a few hundred um onto a spare input  ``spare_083_flop0/Q`` to ``spare_062_aoi``   759.0 um
                                            ``B1``; ``edge_bist_enable`` to
                                            ``spare_062_flop0/D``                        359.0 um
==========================================  ===========================================  ==========

Not exercised by this rehearsal: the round found no hold endpoint, long
net or antenna to mend on spares, so no spare delay cell, buffer, layer
jump or spare diode was used. Those paths of ``flow/eco_metal/round.tcl``
have not run on release 1.2's database.

Run 070: the memory test's power on release 1.2's layout
--------------------------------------------------------

``make test-power FLOW_BUILD=<run 068>/flow TEST_POWER_JOBS=5``, from
23:22:12 to about 23:37 UTC, beside run 069: the power at the fast corner
over the test's window of 13,614 to 82,986 ns of the bench run
``test=mbist_faults``, the static drop at that power (4.12 mV on VDD and
4.70 mV on VSS), and the current density at 1.25 times it. ``signoff`` passed ``power``
and ``ir`` (SIGNOFF PARTIAL, as an ``--only`` run is), and the current
density check passed.

=====================================  ===================  ===================
Figure                                 Release 1.1 (055)    Release 1.2 (070)
=====================================  ===================  ===================
Power over the test's window, fast     139.3 mW             151.0 mW
Peak workload's power (sign-off)       145.5 mW             157.5 mW
Drop at that power, VDD and VSS        0.26%, 0.33%         0.31%, 0.36%
Current density at 1.25 times, worst   26.3%                22.5% (VDD Metal1)
=====================================  ===================  ===================

The memory test stays below the peak workload's power, as in release 1.1.

Run 071: the rehearsal's sign-off
---------------------------------

``make eco-metal-signoff ECO_START=<run 068>/flow/final.odb
ECO_SIGNOFF_JOBS=12`` on run 069's ECO build, from the project's checkout
of ``2d59428`` with the lock compared, from 23:38:00 to about 00:06 UTC
with nothing beside it. The configuration is
``signoff/monoceros_rast_rehearsal.toml``: the block's limits and settings,
the patched RTL with every bench run given ``+metal_rev=FF``, and a
``[frozen]`` section that names run 068's final database as the start and
keeps ``base_layers``, ``pins`` and ``outline``. It ended in SIGNOFF FAIL
with 28 checks passed and three failed (``071_signoff.txt``).

Passed, among the 28: ``frozen`` (0 changes to the base layers, the pins
and the outline), the goals of 0 cells added, removed, resized or moved,
``equiv`` and ``rtl`` against the changed RTL, ``slack`` in both modes at
the three corners (setup +0.377 ns, hold +0.079 ns, as on the release),
``electrical``, ``antenna``, ``routing``, ``drc`` (590 rules) and ``lvs``,
and ``bench`` and ``gatesim`` with all twelve runs reading ``METAL_REV`` as
0xFF on the RTL, the synthesized netlist and the final netlist. The
changed design has 11,150 registers, the 4 spare flops now in use
included, and 48 rerouted nets by ``signoff``'s count.

Failed, each a miss with its cause:

- ``power`` and ``ir``: the locked limits set ``power.workload`` to the run
  ``test=sustained``. Every bench run of the rehearsal carries the plusarg
  ``+metal_rev=FF``, so that run is named ``test=sustained,metal_rev=FF``
  and no run matches. A configuration cannot set ``power.workload`` again
  beside the included limits file (``signoff validate`` of such a copy:
  "power.workload is already set, to another value, by an included file").
  The rehearsal's power and drop were therefore not measured. A fix would
  give the bench its expected revision some other way than a plusarg, so
  that the run names stay those of the release; that changes the bench and
  was not made after the release.
- ``record``: ``runs/signoff.csv`` has no row for the rehearsal's
  configuration. A run with ``--record`` would write one; the rehearsal is
  not released, and that run was not made.

Run 072: the kit's extra DRC rules on release 1.2's GDS
-------------------------------------------------------

``make extra-drc-tables`` and ``make extra-drc-maximal`` side by side on
run 068's GDS, from 00:09 UTC: the tables ended after 44 minutes on six
cores, and the tiles after 20 to 48 minutes, one core each
(``072_extra_drc.txt``). Bench builds and a sign-off bench run ran
beside them from about 00:31.

- The deck's 37 tables marked 2,048 ``metal1_pin_Offgrid`` on the
  single-port SRAMs' pin rows and nothing in the block's own cells, as on
  release 1.1's GDS (run 057).
- The deck of extra rules, in 4 x 2 tiles with a 60 um halo, marked 19
  ``M2.c1`` inside the kit's row decoder ``RM_IHPSG13_2P_ROWDEC7`` of the
  two-port SRAMs and nothing in the block's own drawing. Run 057 marked 14
  of them on release 1.1's GDS. The 19 lie at four places of the decoder
  (x 332.66, 333.14, 352.35 and 352.83 um, y 60.135 um inside the macro),
  found at 1 to 4 of those places in each of seven of the eight two-port
  SRAMs. Why the count differs between the two layouts, whose SRAMs stand
  at the same places, was not looked into; every marker is inside the kit's
  layout, which the block cannot change.

Run 073: power density beside the keep-out
------------------------------------------

``make report-power-density`` (``scripts/report_power_density.tcl``) on run
068's final database with its sign-off run's instance power: the peak
workload over its window at the fast corner, 157.53 mW. Each cell's power
sits at its centre, and each SRAM's is spread over its outline. The report
was seen to fail on an instance missing from the database and on a file
with another header (``073_power_density.txt``).

=============================================  ==============
Place                                          mW/mm2
=============================================  ==============
Within 300 um of the keep-out's north and      4.17
east edges
North of it, 300 um deep                       2.45
East of it, 300 um wide                        0.62
Off its northeast corner, 300 x 300 um         13.65
Die mean                                       25.43
Densest 100 x 100 um tile, (700, 800) um       153.18
Densest 300 x 300 um window, (500, 800) um     101.88
=============================================  ==============

The densest window is the bottom of the setup logic, above the lower edge
SRAM, as the design review's finding F2 found on run 025's placement (2.1
against 97 mW/mm2). The keep-out is the block's coolest corner.
