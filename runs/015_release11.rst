=======================================================================
Runs 044 to 046: the reset buffers, the rtl check and release 1.1's run
=======================================================================

Runs 041 to 043 (``014_memory_test.rst``) left two causes open before
release 1.1 could be routed again: the core reset's recovery paths into
lane 3, and the ``rtl`` check's random difference in the slope stage's
broadcast register. Both were traced and mended in ``0a28fe8``.

Run 044: reset buffers at the clock-tree stage
----------------------------------------------

After the first ECO round of run 041's layout, every failing setup path
was a path of the core reset's distribution: from ``rst_n`` (maximum delay)
and from the core reset synchronizer (recovery) into lane 3. The worst went
through a string of seven ``sg13g2_buf_1`` after the synchronizer's output
gate, one of which drove 0.425 pF in 1.966 ns:

.. code-block:: text

   fanout14959/X (sg13g2_buf_2)   0.003 pF   0.296 ns    4.102
   fanout20478/X (sg13g2_buf_1)   0.425 pF   1.966 ns    6.068
   fanout20477/X (sg13g2_buf_1)   0.163 pF   1.268 ns    7.336
   ...
   gen_lane[3].u_lane.u_spans.span_item_valid/RESET_B       8.856   slack -0.807

These buffers come from ``repair_design`` at placement, which sizes them
on placement estimates. At global route the same path arrived at 7.42 ns;
extracted after detailed routing, at 8.86 ns. Release 1.0's tree had the
same shape, and arrived at 7.11 ns extracted.

The clock-tree stage now sizes every buffer between a reset source and the
registers' ``RESET_B`` pins (``size_reset_buffers`` in
``flow/lib/clock.tcl``): at least ``sg13g2_buf_4``, and ``sg13g2_buf_8``
where the buffer's net spans more than 150 um. Run 044 ran the clock-tree
and global-route stages of ``0a28fe8``'s flow on run 041's placement,
from the working tree before that commit. The report lists 213 reset
buffers:

.. code-block:: text

   reset buffers: 213
     sg13g2_buf_1 -> sg13g2_buf_4           152
     sg13g2_buf_1 -> sg13g2_buf_8            58
     sg13g2_buf_2 -> sg13g2_buf_8             1

The table compares the global route with run 041's.

=====================================  ==================  ==================
Figure                                 Run 041             Run 044
=====================================  ==================  ==================
WNS, global route, slow                -0.055 ns           +0.027 ns
Worst recovery slack, slow             +1.06 ns            +4.29 ns
Worst maximum-delay slack, slow        +0.23 ns (reset)    +1.43 ns (APB read)
WNS, global route, fast                +2.795 ns           +2.797 ns
Overflow                               0                   0
Wire length                            5,212,850 um        5,213,289 um
Cells                                  86,239              86,238
Utilization                            53.6%               53.7%
=====================================  ==================  ==================

The recovery paths gained 3.2 ns and left the worst list; the worst
maximum-delay path is now the APB read into the core register block's read
data, which the first ECO round of run 041 had closed on extracted
parasitics. Wire length and cells are unchanged within 0.01%.

Run 045: the rtl check's difference
-----------------------------------

The slope stage keeps two copies of the sign of dx (``m2_negative``, under
``keep``), and a third register, ``m2_carry.dx_negative``, takes the same
input on the same clock. Synthesis merged the third into one of the kept
copies: the netlist of run 041 had ``m2_negative[0]`` and a register named
``m2_carry[33]`` that served both ``m2_negative[1]`` and the broadcast's
sign bit (release 1.0's netlist had ``m2_negative[1]`` and the merged
one). None of these registers has a reset, and the stage's gated clock does
not tick until the first item arrives, so from a random start the RTL's
three registers and the netlist's two need not agree at the first broadcast,
which is where the check's random run found bits 21 to 31 of
``bcast_data`` different (run 043). Every later tick loads all of them from
one register.

In ``0a28fe8`` the broadcast takes its sign bit from ``m2_negative[1]``,
the same value from the first tick on, so the RTL has no third register of
that input. The synthesized netlist then has ``m2_negative[0]`` and
``m2_negative[1]`` under their own names and 63,071 cells, as before.
``signoff run --only rtl`` on that netlist (floorplan stage, build
``flow_syn``) and ``--only design,bench`` on the RTL gave:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 424 s
           note: not a full proof: 43 of 36700 compare points rest on 20000 random cycles
   PASS  bench        16 of 16 items passed, 164 s

Run 046: the first release run, stopped in placement
----------------------------------------------------

``make signoff`` from a clean checkout of ``0a28fe8``, with ``build/``
linked to an empty folder, stopped in the placement stage after 11 minutes:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 1 instances:
   [INFO DPL-0035]  u_apb.u_regs.g736_
   [ERROR DPL-0036] Detailed placement failed.

The stage's first legalization runs with the unit fences still in place.
The core register block has no fence, and global placement left its
inverter ``g736_`` at 1948, 1677 um (a rerun of the stage to that point
printed its place), inside lane 3's exclusive region, which spans 1675 to
2361 um across and 1270 to 1746 um up. The nearest place open to it lay
past the legalizer's stock reach of 500 sites (240 um) across and 100 rows
(378 um) up or down: SRAM rows lie above and below the lane channel, and
the controller's region fills the corridor to its west. Run 041's netlist,
one register different, had placed no such cell there.

``f2f0afe`` lets that first legalization move a cell up to 800 um in
either direction. Cells that find a place nearer move no further than
before.

Mutants of the memory test
--------------------------

The sign-off draw of ``fc05756``'s CI run left four mutants alive: 14, 15,
90 and 91 (28 of 30 killed, 18 of 20 in control). Three of them got a test
or a proof in ``48b5ba2`` and ``8f80d9c``.

- Mutant 90, the register block's acknowledge of a start raised before the
  verdict, now fails ``test=mbist_start``. The bench times every start
  made with ``edge_ready`` high, away from any reset: its completion may
  come no earlier than the third ``pclk`` edge after the end of the
  judgment cycle, which is one cycle after ``edge_ready`` falls (interface
  sections 1 and 8.1, plan sections 4.4 and 11.3). The design completes
  three or four edges after it, the mutant two. The draw then killed 28 of
  30, and 19 of 20 in control, with the stimulus unchanged.
- Mutant 14, a lane link's ``lane_clear`` without reset, is proved equal to
  the design by ``make prove-mutants`` with ``scan_mode`` at 0, as the
  interface specification holds it during a test. The proof puts both links
  behind the core reset synchronizer, with ``clk`` and ``rst_n`` free at
  every step, and reads ``lane_clear`` through the lane's
  ``clear_restart``, its only load. With ``scan_mode`` free, or with
  ``lane_clear`` reset to 1, it finds a difference at frame 5.
- Mutant 91, of the walker, was proved equal again (pdr 142.8 s, dprove
  0.2 s), with mutant 110; the whole ``make prove-mutants`` took 5 minutes.
- Mutant 15, the merger queue's ``stored`` held at 0, stays argued only.
  The band's top row then waits in its slot until the band's first span
  item opens the queue's clock gate, and loads in the cycle of that push;
  the merger's ``idle`` is 1 early only between a band's start and its
  first span item, while the setup still holds the band. A hash of every
  output in every cycle of all twelve bench runs equals the design's. A
  proof on the merger alone was not decided (pdr gave up after 600 s,
  dprove after about 760 s), and a bounded search found no difference in 15
  frames.

Run 047: the release run of ``f2f0afe``
---------------------------------------

``make signoff`` from a clean checkout of ``f2f0afe``, with ``build/``
linked to an empty folder, started at 08:38:15 UTC and ran its flow
uninterrupted at 8 threads. Beside its flow stages ran, at the lowest
priority, the CI run of ``8f80d9c`` and bench, mutant and proof runs;
beside its sign-off step ran one clock-tree and global-route trial (run
048) and two short database reads.

============================  ===========  =======
Stage                         Ended (UTC)  Took
============================  ===========  =======
synthesis, floorplan, grid    08:40:59     3 min
placement                     08:54:25     13 min
clock tree                    09:02:56     9 min
global route                  09:06:44     4 min
detailed route                10:13:03     66 min
ECO round 1                   11:50:18     97 min
ECO round 2                   12:09:18     19 min
ECO round 3                   12:27:23     18 min
final stage and views         about 12:36  9 min
============================  ===========  =======

The stage reports give the figures below against run 041, the same
netlist's first route with the flow before ``0a28fe8``.

=======================================  ==================  ==================
Figure                                   Run 041             Run 047
=======================================  ==================  ==================
Cells, synthesis                         63,071              63,071
WNS, placement, slow                     -0.921 ns           -1.122 ns
WNS, clock tree after repair, slow       +0.058 ns           +0.067 ns
WNS, global route, slow                  -0.055 ns           -0.205 ns
Overflow, global route                   0                   0
Extracted after routing, setup, slow     -1.140 ns           -0.014 ns
Extracted after routing, hold            -0.133 ns           -0.082 ns
ECO round 1, delay cells and buffers     206 and 96          253 and 102
After ECO round 1, setup and hold        -0.807, +0.058 ns   +0.315, +0.074 ns
ECO rounds 2 and 3, delay cells          (stopped)           13 and 3
Final stage, setup and hold              n/a                 +0.310, +0.080 ns
Cells, final, without fill               n/a                 86,699
Utilization, final                       n/a                 53.8%
=======================================  ==================  ==================

The global route's worst paths are the lanes' walker paths, which the
extraction then gives +0.31 ns; the recovery paths of the core reset keep
4.5 ns. The worst setup path after routing, -0.014 ns, is the APB read
into the core register block's read data, which the first ECO round
closed.

Its sign-off step, ``signoff run`` with 12 jobs from 12:36 to 13:25, ended
in SIGNOFF FAIL with 27 checks passed and two failed (``047_signoff.txt``):

- ``electrical``: one net over Liberty's fanout limit of 8 at every corner
  in both modes, ``u_apb.g48_/Y`` with 10 loads. Placement's
  ``repair_design`` had left it, and neither the clock-tree stage nor the
  ECO rounds mended it (the clock-tree stage of run 041 had). Every slew
  and capacitance item passed.
- ``record``: the figures moved with the memory test (cells synthesized
  63,061 against 61,595, cell area 1,438,331 um2 against 1,391,296, wire
  length 3,809,600 um against 3,436,400, timed endpoints 48,308 against
  45,742, excepted endpoints 3,386 against 3,092), and the two figures of
  the test's window are new. ``runs/signoff.csv`` still holds release
  1.0's.

Every other check passed, ``rtl`` and ``gatesim`` (24 of 24) among them.
The main figures: setup +0.310 ns, hold +0.080 ns, power 145.1 mW at the
fast corner over the peak window (release 1.0: 142.58 mW), 86,699 cells
without fill.

The derated timing models' check, run beside the sign-off step, failed on
two ports at every corner: ``edge_ready`` (hold differs by 0.767 ns at the
slow corner, 0.434 typical, 0.252 fast) and ``edge_valid`` (setup by up to
-0.069 ns, hold by up to 0.094 ns), against 6 ps in release 1.0. The cause
is not yet traced; ``edge_ready`` now also falls during a memory test.

Run 048: the fanout split
-------------------------

``6c45dab`` splits, at the clock-tree stage, each signal net that
``repair_design`` leaves over the fanout limit into groups of at most 8
loads by place, each behind an ``sg13g2_buf_2``. On run 047's placement
the stage's report lists the one net:

.. code-block:: text

   nets over a fanout of 8: 1
     _29669_                                           10 loads, 2 buffers

The clock-tree and global-route slack stayed as in run 047 (+0.067 ns and
-0.205 ns). The global route's own report lists further nets over the
limit whose loads are antenna diodes, which sign-off does not count as
fanout.

Decision
--------

Release 1.1 is not yet signed off. The next release run is ``make
signoff`` from a clean checkout of a commit with the fanout split, after
the figures of ``runs/signoff.csv`` are renewed from run 047's layout and
the timing models' difference at ``edge_ready`` and ``edge_valid`` is
traced.

The run ended at 13:36:43 UTC with status 2. Every own check on its final
layout passed:

.. code-block:: text

   RESET_X PASS: unknowns 0, errors 0, clk edges 3002, pclk edges 1264, beats 4, spans 8, APB reads 6
   check_lane_busy: PASS
   PASS scan_flush: 8 chains, 11146 flops flushed
   pass utilization: 53.8% on the routed design
   check_sram_clocks: PASS, 18 ports at slow, typ, fast, both pins within 0.020 ns (largest 0.001 ns)
   pass current density: VDD within 70% of the technology limit
   pass current density: VSS within 70% of the technology limit
   pass TM2.bR

The floorplan check's rules on the routed layout (aspect, keep-out, pins,
macros, regions, chains, layers) passed as well. The worst current density
at 1.25 times the peak power is 28.6% of the limit on VDD and 25.1% on VSS,
both on Metal1 rails.
