=========================================
Runs 011 to 017: the passes to the layout
=========================================

Run 011 took run 010 (3,030 x 2,020 um) through detailed routing. The
router reached 0 violations in 28 minutes on eight threads, and the antenna
check then found 9 nets. The antenna round stopped in legalization
(``DPL-0036``): the fill cells, placed before routing, left no room for the
diodes, and the stage had not saved its database, so that routed design was
lost. ``flow/route.tcl`` now writes ``route_first.odb`` after the first route,
and its antenna round takes the fill out, places the diodes, fills again and
routes once more.

The outline for RTL freeze was derived from run 010's areas (section 8.1 of
``doc/plan.rst``), and the second pass ran from scratch at 3,048 x 2,032 um
(commit ``c0177af`` and the extraction fix below).

===========================  ==========  ==========  ==========  ==========
Figure                       Run 012     Run 013     Run 014     Run 015
                             placement   clock tree  global      detailed
                                                     route       route
===========================  ==========  ==========  ==========  ==========
Setup, slow (ns)             n/a         +0.054      -0.008      n/a
Overflow                     n/a         n/a         0           n/a
Router violations            n/a         n/a         n/a         0
Antenna nets                 n/a         n/a         0           1
Cell area (um2)              n/a         1,389,943   1,390,807   n/a
Utilization                  n/a         52.9%       52.9%       n/a
===========================  ==========  ==========  ==========  ==========

Detailed routing took 26 minutes to 0 violations with 13 antenna nets, and
the antenna round left one. The SRAM clock lead after the tree was 0.43 to
0.80 ns.

Run 016 begins with the ECO, which read -0.089 ns of setup slack and
-0.318 ns of hold on the extracted design, the hold misses all on short
shift paths into the setup's scan data pins.

::

    eco: worst setup -0.089 ns, worst hold -0.318 ns
    [INFO RSZ-0032] Inserted 26 hold buffers.

Its route stopped twice on diagonal wires (``DRT-1010``) on nets beside the
lane 2 SRAM pins and at a span port. The wires were orthogonal in
``route.odb``; ``extract_parasitics`` had dropped the router's patches from
the database in memory, and the route that followed in the same session read
the rest as diagonals. Extraction now runs in a session of its own
(``flow/extract.tcl``), and the ECO reads its SPEF.

The ECO then inserted 26 hold buffers and resized one cell, routed 1,009
nets again with 0 violations, and its antenna round left no antenna net by
the flow's own check. The final stage wrote the database, the GDS and every
view, and the whole ``signoff`` run was made on that layout twice: first with
``--record``, before ``signoff/pending`` existed (SIGNOFF FAIL), then with the
pending list in place (SIGNOFF OPEN, 26 checks passed, ``016_signoff.txt``).

============================  ============================================
Sign-off check                Run 016
============================  ============================================
Setup, slow, ``func``         -0.739 ns, 23 endpoints, -8.98 ns in all
Hold, ``func`` and ``shift``  -0.332 ns slow, -0.267 ns fast, 128 to 169
                              endpoints
Electrical                    23 slew, 12 capacitance and 2 fanout misses
Clock pin slew                7 pins over 150 ps at the typical corner
Antenna                       1 net, ratio 455 of 200
Routing, LVS                  pass
Power, dense band             143 mW at the fast corner
Static IR drop                3.4 mV on VDD, 4.2 mV on VSS (0.26%, 0.32%)
============================  ============================================

All setup misses sit in the setup's edge input, where two nets of the
routed design carry 405 to 435 fF against a limit of 300 fF and slews of
4.1 ns. Placement-stage repair had met both, and repair after routing did
not see them. Every hold miss is a short shift path into a scan data pin in
the setup, between the reader's gated clock branch and the main tree, and
the ECO's repair had reported them met. It read them on the parasitics that
the resizer estimates for the incremental route, not on the extracted ones.

Run 017 tested that reading. A scratch ECO on run 016's database listed the
165 hold endpoints from the extracted view at both corners, put a
``sg13g2_dlygate4sd3_1`` in front of each, and routed the touched nets
again (0 violations, 4 antenna nets). ``signoff run --only slack`` on it
gave:

::

    fail setup/func/slow_1p08V_125C: -0.71593 ns ... 23 of 22022 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.017841 ns ... 8 of 22017 endpoints miss

Hold at the slow and typical corners was met and eight fast-corner endpoints
were left at -0.018 ns, so the next ECO takes its hold endpoints from the
extracted view, with a margin for the fast corner. The setup misses need the
two nets buffered, and the tree's fanout split must repeat until no buffer
drives more than eight loads. Run 017's database was not carried forward.

