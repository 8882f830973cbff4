=================================================
Runs 031 to 033: port skew, and the release runs
=================================================

Cause
-----

Run 030, the whole sign-off run on run 029's layout, failed one check:
``clocks``, port skew at the slow corner in ``func``, 0.561 ns against
0.5 ns. Three of the 220 registers on the edge and span ports were over,
all in the merger: ``band_done`` and ``span_count[0]`` and ``[1]``, clocked
at 2.917 ns against a mean of 2.355 ns. The typical (0.392 ns) and fast
(0.294 ns) corners passed.

Their clock path, read on run 029's final database with the slow corner's
extraction, runs down the register tree to ``clkbuf_7_91_0_clk_regs`` at
x = 2,002 um, then through ``clksink_buf_20`` and ``wire19790`` to the leaf
buffer ``clkbuf_leaf_472_clk_regs`` at x = 2,918 um, 845 um further east,
beside the three registers. Two faults lay behind it:

- ``wire19790`` is a long-wire buffer that the tree builder itself put on
  the branch. The flow's sink repair (``repair_clock_sinks``) knew tree
  buffers only by the names ``clkbuf_*`` and the like, took ``wire19790``
  for a register, and hung it behind one more buffer of its own
  (``clksink_buf_20``), which added about 0.2 ns.
- The merger's registers are nearly all behind its clock gate. The few
  ungated ones have no branch of the register tree near them, and the tree
  builder balances them with every other sink, not against the port
  registers' mean.

The fix (``flow/lib/clock.tcl``, ``flow/cts.tcl``, commit ``2fbd5fe``): any
buffer or inverter on a clock net now counts as a tree cell, and after the
SRAM clock offsets the stage moves each port register that lies more than
0.25 ns from the port registers' mean at the slow corner (placement
estimates) to a nearby leaf net, or its leaf buffer to a nearby net, with a
chain of buffers where the only net near enough is an earlier one
(``doc/plan.rst`` section 5).

Run 031: the fix on run 029's placement
---------------------------------------

``flow/cts.tcl`` and ``flow/groute.tcl`` of ``2fbd5fe`` ran on run 029's
``place.odb`` at 8 threads. With the tree cells recognized, the three merger
registers were still 0.380 ns after the mean of 3.164 ns (placement
estimates run long on clock wires; run 029's own tree stage had them at
0.467 ns). No leaf net with room under the same clock root lay within
300 um of them, so their leaf buffer moved onto the net of
``clksink_buf_3``, the branch of the macro tree that clocks the merger's
clock gate 219 um away, through a chain of nine ``sg13g2_buf_8``. The stage
timed the result at 0.076 ns before the mean, and the largest distance of
any port register from the mean at 0.262 ns (the setup's input registers,
which were 0.16 ns after the mean on run 030).

The table below sets the run against run 029 at the same stages.

==============================  =====================  =====================
Figure                          Run 029                Run 031
==============================  =====================  =====================
Merger port registers, tree     +0.467 ns              -0.076 ns
Largest port distance, tree     0.467 ns               0.262 ns
Setup WNS, tree, slow           +0.054 ns              +0.054 ns
Setup WNS, global route, slow   +0.049 ns              +0.049 ns
Global-route overflow           0                      0
Global-route wire               4,779,547 um           4,779,129 um
Cells at global route           84,618                 84,602
==============================  =====================  =====================

With nothing lost at global route, the fix went to the release run
unchanged.
