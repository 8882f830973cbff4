==============================================================
Runs 039 and 040: the kit's extra DRC rules on the SRAMs alone
==============================================================

Runs 035 and 037 left two kinds of marker of the kit's extra DRC rules on the
release GDS, both inside the SRAM macros: 2,048 ``metal1_pin_Offgrid`` from
the tables, on the two single-port SRAMs, and 14 ``M2.c1`` from the deck of
extra rules, in the row decoder cell ``RM_IHPSG13_2P_ROWDEC7`` of six of the
eight two-port SRAMs, with four, two, two, one, one and four markers. Those
counts differ between identical cells, so the markers were run again on each
macro alone and traced.

Run 039: each SRAM alone
------------------------

``make extra-drc-sram`` writes each kit SRAM's layout placed once at the
origin of an empty top cell (``scripts/extra_drc_sram_alone.py``), in both
orientations that the block uses (R0, and MX as DEF's FS), and runs the
deck's 37 tables through the kit's runner and the deck of extra rules
(deep mode, one tile) on each, the eight runs side by side: the tables took
224 to 236 s and the deck 551 to 650 s, and the target 18 minutes. The
results are below.

=====================  ========  ==============================  ====================
Macro                  Placed    Tables                          Deck of extra rules
=====================  ========  ==============================  ====================
1P 512x64              R0        1,024 ``metal1_pin_Offgrid``    no marker
1P 512x64              MX        1,024 ``metal1_pin_Offgrid``    no marker
2P 512x32              R0        no marker                       no marker
2P 512x32              MX        no marker                       no marker
=====================  ========  ==============================  ====================

``scripts/extra_drc_sram_places.py`` takes each marker of the release run's
offgrid table (run 035) into the frame of the single-port instance that
holds it and compares the places with the SRAM alone (run 035's offgrid
results and run 039's):

.. code-block:: text

   metal1_pin_Offgrid alone, build/extra_drc_sram/1P_512x64_R0.gds: 1024 places
       block instance m0 *1 45.12,762.12                 1024 markers, the same places
       block instance r0 *1 45.12,1542.24                1024 markers, the same places

The MX run gives the same. The 2,048 markers are therefore the kit's
layout, 1,024 on each instance at the places where the macro alone has
them, and the placement adds none.

Run 040: the ``M2.c1`` markers traced
-------------------------------------

The two-port SRAM alone gives no ``M2.c1`` marker in either orientation,
and neither does it when clipped at the places where the tiles of run 037
cut it (674.4 and 670.8 um from its west edge). All fourteen markers of run
037 lie on two Via1 cuts at 60.135 um in the macro's frame, at 332.66 to
333.14 um and 352.35 to 352.83 um, one in each of the two mirrored row
decoders. The same deck was then run on windows of the release GDS, each
holding one upper SRAM whole with 60 um of the block around it. The counts
differ with the window for the same instance and the same shapes.

====================  ==============  ==============  ==============
SRAM                  Run 037 tiles   Window, deep    Window, flat
====================  ==============  ==============  ==============
Lane 0, store 0       4               2               0
Lane 1, store 0       0               4               0
====================  ==============  ==============  ==============

In its flat mode (``scripts/extra_drc_tiles.py --flat``, 1,758 and 1,774 s)
the deck marks no ``M2.c1`` inside either SRAM. Its only ``M2.c1`` markers
are on the window's cut, at the north edge. The flat shapes at the marked
via meet the rule: Metal2 encloses the 0.19 um cut by 0.050 um on the west,
continues beyond it on the east (0.53 um) and to the south (the decoder's
vertical wire), and encloses it by 0.035 um on the north, and the rule allows
one side under 0.05 um.

The ``M2.c1`` markers are therefore made by the deck's deep (hierarchical)
mode, and their number depends on the extent of the layout given to it, not
on the shapes at the place. They are neither the kit's layout nor the
block's drawing, and no change of the layout removes them. They stay open
as results of the deck's deep mode, listed with their cell as before. The
tiled run did not cause them, since a single window gives them too, but it
changes their count. ``extra_drc_tiles.py`` gained ``--flat`` for such a
check and writes every marker's place, and for one inside a kit SRAM its
place in the macro's frame (``markers.rpt``).

What was not run: the deck of extra rules in flat mode on the whole die,
which would take far longer than the estimated ten hours of its deep mode
on one core.
