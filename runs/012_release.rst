============================================================
Runs 036 to 038: the release run, its sign-off and extra DRC
============================================================

Run 036: ``make signoff`` from a clean checkout
-----------------------------------------------

Commit ``6f74fee`` has the flow, RTL, constraints, bench, model and
sign-off configuration of ``2fbd5fe`` (run 032), the figures recorded from
run 032's layout (``af5af3e``), and a ``make signoff`` that also writes the
derated timing models and checks them beside the sign-off run, whose jobs
(12) are set apart from the flow's pinned 8 threads.

It was cloned into an empty folder with ``build/`` linked to an empty
folder, and ``make signoff`` ran from 16:27:20 to 21:23:07 UTC with status
0, uninterrupted, with nothing taken from an earlier build. Beside its flow
stages ran, at the lowest priority, the CI run of ``6f74fee`` and
``0539d9f`` and the extra DRC of run 037; nothing ran beside its sign-off
step.

=============================  ===========  ========
Stage                          Ended (UTC)  Took
=============================  ===========  ========
synthesis, floorplan, grid     16:29:12     2 min
placement                      16:38:09     9 min
clock tree                     16:42:25     4 min
global route                   16:45:03     3 min
detailed route                 17:38:37     54 min
ECO rounds 1, 2 and 3          20:33:33     2 h 55 min (83, 13 and 79 min)
final stage and views          20:39:29     6 min
sign-off run (models beside)   21:12:51     33 min
own checks                     21:23:07     10 min
=============================  ===========  ========

The layout is run 032's. Every stage report in ``build/flow/reports/``
equals run 032's byte for byte except the global router's run time
(30 s against 28 s), ``final.def`` is the same, and ``final.gds`` compares
equal to run 032's in KLayout's layout compare (348 cells, 36 layers; the
files differ in their time stamps). The same compare gives not equal
against an older layout. The views differ from run 032's only in the GDS
and in the SPEF's date line.

**Sign-off.** SIGNOFF PASS, 29 checks passed (``runs/036_signoff.txt``).
``lock`` did not apply, since the locked limits were not at hand in the
clean checkout; every figure equals run 034's: setup +0.428 ns, hold
+0.076 ns (fast), port skew 0.208 / 0.137 / 0.105 ns, clock pin slew
65.7 ps, power 142.6 mW, IR drop 3.38 and 4.87 mV, 3,092 excepted
endpoints, and ``record`` passed 20 of 20 against ``runs/signoff.csv``.

**Timing models.** The derated models were written from the views, and
the check passed at every corner; the largest differences, model minus
netlist, were -0.006 ns on setup and +0.005 ns on hold at the slow corner,
both at ``span_data[102]``.

**Own checks.** All passed: four-state reset, lane activity, scan flush
(8 chains, 10,722 flops), floorplan rules on the routed layout (52.9%
utilization), current density (worst 25.3% on VDD and 26.8% on VSS,
Metal1 rails) and TopMetal2 spacing.

Run 038: the release sign-off on run 036's build
------------------------------------------------

``signoff run signoff/monoceros_rast.toml --release`` on run 036's build,
with its own output folder and the locked limits compared, at commit
``0539d9f`` (same sign-off configuration), with nothing else running, ended
in **SIGNOFF PASS**: 30 checks passed, ``lock`` among them, and nothing
open (``runs/038_signoff.txt``), with the same figures as run 036.

Run 037: the kit's extra DRC rules to their end
-----------------------------------------------

Run 035 (``runs/011_release.rst``) had ended 36 of the deck's 37 tables on
the release GDS (run 032's ``final.gds``, SHA-256 ``d216027b...``), whose
only markers were 2,048 ``metal1_pin_Offgrid`` inside the edge SRAMs. Its
angle table and its deck of extra rules (``sg13g2_maximal``) had not ended.
Run 037 ran both on the same GDS, beside run 036's flow stages, at the
lowest priority.

**Angle table.** The kit's runner with ``--table=angle`` (one core) ended
in 2,653 s with no marker. With it, all 37 tables have ended on the
release GDS.

**Deck of extra rules, whole die.** With KLayout's verbose logging, the
deck on the whole die showed why it had not ended on run 029's GDS or in
run 035. It runs on one core (100% CPU with three threads given), and its
latch-up rules grow each contact inside active in 0.21 um steps to 6 um
(four rules of 29 steps) and each N-well tie inside the N-well in 0.1 um
steps to 20 um (200 steps). Each step is a sizing and a boolean over about
3.5 million polygons (300,000 to 650,000 in the hierarchy), which took about
two minutes. The 316 steps alone come to an estimated ten hours, longer
than a session. The run was stopped after 50 minutes, in the first rule of
29 steps.

**Deck of extra rules, in tiles.** ``scripts/extra_drc_tiles.py`` (now
``make extra-drc-maximal``) cuts the top cell into 4 x 2 tiles of 762 x
1,016 um, each grown by a 60 um halo and with its hierarchy kept, and runs
the deck as installed on each tile on one core, with the switches that the
kit's runner gives it. A marker counts in the tile whose own rectangle
holds it, at every placement of the cell in which the deck found it. A
first trial with flattened tiles took 80 s a growth step for an eighth of
the die and was stopped; with the hierarchy kept a step took 15 to 20 s.

The eight tiles ended in 2,679 to 6,479 s, 8 processes beside the flow.
Each tile's results database holds 1,146 to 2,925 markers. All 6,353 in
the tiles' top cells lie within 1 um of a cut, and all 9,153 in cells of
the block lie in copies of cells that a cut had clipped, so that none of
them lies inside a tile's own rectangle. The other 14 are in the kit's row
decoder cell. The report (``runs/037_extra_drc.txt``) gives them below.

============  ===================================  =========================  =======
Rule          Kit cell                             Found in cell              Markers
============  ===================================  =========================  =======
``M2.c1``     ``RM_IHPSG13_2P_512x32_c2_bm_bist``  ``RM_IHPSG13_2P_ROWDEC7``  14
============  ===================================  =========================  =======

``M2.c1`` is the least Metal2 end-cap enclosure of Via1 (0.05 um). The
markers lie at the same places of the row decoder cell, 333 and 353 um
from the SRAM's left edge, in six of the eight two-port SRAMs: four, two,
two, one, one and four of them. Why identical instances differ was not
traced; the deck works on the hierarchy, and the tiles cut two SRAMs'
outlines. They are inside the kit's SRAM layout, which the block cannot
change, and are listed as open.

Three faults of the script's first version were found on this run and
mended before its report, each with a fail test in
``make check-extra-drc-fault``: a relative output path (the deck takes it
from the input's folder); a results database names only one example
placement of each cell, so markers are now placed through every placement
in the tile's GDS (test ``many``: one cell placed three times); and that
database places a kit cell's subcells straight in the top, so the kit's
cells are now known from the GDS hierarchy (test ``over``: the block's own
drawing over a kit cell fails). The report above is the script's final
version judging the tiles as run (``--judge-only``).
