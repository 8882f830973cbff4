==========================================================
Runs 041 to 043: the memory test's netlist to global route
==========================================================

Release 1.1 adds the memory test of plan section 11. Its netlist was taken
from synthesis to global route with the flow of the same working tree, at 8
threads, and judged against release 1.0 (run 036) before detailed routing.
The flow changes in the run are the floorplan's regions for the controller
and the lane links, the lane channels held at 133 rows, both clock pins of
every SRAM port moved together by the clock lead, and a branch of the
register tree for the merger's ungated port registers in place of the chain
of nine ``sg13g2_buf_8``.

Floorplan
---------

The floorplan stage printed the lane channel and the tier gap of release
1.0, so the test adds no row to a lane channel (finding M2):

.. code-block:: text

   floorplan: lane channel 133 rows, 502.7 um; the unit plan asks 133 rows; lane cells fill 56.3% of a lane region
   floorplan: region u_mbist           1607.52 1035.72 1663.20 1701.00
   floorplan: 4 lanes, lane channel 502.7 um (133 rows), tier gap 44.8 um, setup channel 786.2 um

The controller's region is the corridor between the lane columns, north of
the tier gap, and each lane link has a region of about 3,050 um2 in the
outer corridor beside the middle of its lane. The edge SRAMs' link shares
the setup's region.

Against release 1.0
-------------------

The table compares the stage reports of the two runs.

=====================================  ==================  ==================
Figure                                 Release 1.0 (036)   Run 041
=====================================  ==================  ==================
Cells, synthesis                       61,595              63,071
Cells, global route                    84,602              86,239
Cell area, global route (um2)          1,387,639           1,430,934
Utilization, global route              52.8%               53.6%
WNS, placement, slow                   -0.298 ns           -0.921 ns
WNS, clock tree after repair, slow     +0.054 ns           +0.058 ns
WNS, global route, slow                +0.049 ns           -0.055 ns
WNS, global route, fast                +3.182 ns           +2.795 ns
Overflow, global route                 0                   0
Wire length, global route              4,779,129 um        5,212,850 um
Port skew, placement estimates, slow   0.262 ns            0.223 ns
=====================================  ==================  ==================

The placed WNS is in the lanes' walker paths, as in 1.0, and the clock-tree
stage's repair closes it. The global route's worst path is a recovery path
from the core reset synchronizer to the merger's ``span_data`` registers,
through a tree of ``sg13g2_buf_1`` and ``sg13g2_buf_2`` that now also
reaches the test's registers, and the route stage's repair takes such paths.

Wire length rose by 434 mm, or 9%. The half-perimeter of every net of the
placed design, counted at its pins, is 3,420 mm against 3,070 mm in 1.0,
and the nets of the test give 390 mm of it against 33 mm of tie nets on the
BIST pins in 1.0. The rest of the design is unchanged within 10 mm. Most of
the test's wire is the BIST address, data and enable nets, each of which
runs along a macro's pin edge to every pin of its port. Metal2 use rose from
33.6% to 35.2% and Metal5 from 4.9% to 6.3%, with no overflow on any layer.

The SRAM clock report of the clock-tree stage lists all 36 clock pins, and
every BIST clock pin arrives with its port's functional pin (0.000 ns apart
at the slow corner), with the SRAM clocks 0.57 to 0.78 ns ahead of their
registers.

Run 042: gate simulation
------------------------

``signoff run --only gatesim -D stage=groute`` ran every bench run, the
three of the memory test included, on the synthesized netlist and on the
netlist of run 041's global route, which has the scan chains and the
clock tree, from three random starts and from all ones:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 1481 s

The SRAM models found their ten instances by name in both netlists, and
every injected fault flagged exactly its own SRAM there.

Run 043: the logic checks
-------------------------

``signoff run --only lock,size,equiv,rtl,structure,crossings,macros`` on
run 041's netlists, from the working tree with the locked limits at hand,
passed the lock, size (63,061 cells), structure, equivalence of the global
route's netlist to the synthesized one, and crossings, the new one of the
start's verdict included. Two checks failed:

.. code-block:: text

   ERROR macros       10 of 11 items passed, 172 s
           error model/RM_IHPSG13_2P_512x32_c2_bm_bist: the model cannot be read: %Error: tb/rast_tb_sram_2p.sv:90:3: Reference to 'fault_t' before declaration
   FAIL  rtl          6 of 7 items passed, 303 s
           fail random: 11 differences from the RTL in 64 random runs of 20000 cycles: u_setup.u_slope.bcast_data[21] in cycle 515, u_setup.u_slope.bcast_data[22] in cycle 515, ...

The two-port macro's model list lacked the fault package that the model
imports, which only the single-port list named, so the model did not read
alone. With the package in both lists, ``--only macros,design,bench``
passed (11 of 11, 14 of 14 and 16 of 16 items).

The ``rtl`` check proved every output, every clock, reset and macro input,
and 11,159 of the 11,202 registers' next states equal to the RTL. The 43
registers left to random runs are the slope dividers' remainder registers,
as in release 1.0, whose check passed. In one of the 64 random runs, 11 bits
of the broadcast register differ in cycle 515, the first broadcast after
the lanes' clearing pass. Bits 21 to 31 are bits 1 to 11 of the field
``xt_low`` (``rast_setup_slope.sv``), which is the product or its negation
as the register ``m2_negative[0]`` says, and a negation leaves bit 0 as it
is. The first broadcast after a reset is a ``PASS_START`` item, which
carries its payload in the position field, and ``m2_negative`` has no
reset, so a random start value of it would give such a difference in a field
that the item does not use. That is a reading of the code, not a trace of
the run, and the bench, which checks every band's spans against the model,
passed on the same netlist (run 042). The check stays failed and open.

Decision
--------

With no overflow and the worst path a recovery path that the route stage
repairs, the same build went on to detailed routing and the ECO rounds.
After detailed routing the extraction gave a worst setup slack of
-1.140 ns at the slow corner (release 1.0: +0.427 ns), on the APB-to-core
path into the core register block's read data, through one long net of its
read mux (3.87 ns of slew), and a worst hold of -0.133 ns. After the first
ECO round, which added 206 delay cells and 96 buffers, setup stood at
-0.807 ns with -28.2 ns in all, on paths of the core reset's distribution
(from ``rst_n`` and from the reset synchronizer into lane 3), and hold at
+0.058 ns. The core register block has no region, and its read mux now
reaches the controller's records in the corridor as well. The remaining
rounds had not ended when this record was written.
