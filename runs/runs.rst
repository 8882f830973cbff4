===========
Run table
===========

Every run that reached a stage of the flow is listed below, newest last.
Timing is at the slow corner in ``func`` mode: up to run 005 with ideal clocks
and estimated wire parasitics before timing repair, from run 006 with the
built tree after repair, on placement estimates, routed estimates (global
route) or extracted parasitics (run 016, the sign-off run). Hold is the worst
hold slack of either corner where it was read. Overflow is global-route
overflow, DRC the router's violations, and area is standard-cell area with
scan flops, without fill.

====  =========  ==============  =========  =========  ======  ========  =====  ============  ======================================
Run   Commit     Stage reached   WNS (ns)   TNS (ns)   Hold    Overflow  DRC    Area (um2)    Record
====  =========  ==============  =========  =========  ======  ========  =====  ============  ======================================
001   5d79fd6    synthesis       n/a        n/a        n/a     n/a       n/a    898,286       ``001_trial_synthesis.rst``
002   576a4eb    bench           n/a        n/a        n/a     n/a       n/a    n/a           ``002_mutants.rst``
003   5d79fd6    placement       -4.373     -1,025.2   n/a     n/a       n/a    1,169,074     ``003_placed_timing.rst``
004   d498371    placement       -0.112     -1.0       +0.15   n/a       n/a    1,273,605     ``003_placed_timing.rst``
005   c803765    placement       -0.935     -5.4       n/a     n/a       n/a    1,272,177     ``005_clock_tree.rst``
006   c803765    clock tree      -0.044     -0.0       n/a     n/a       n/a    1,422,836     ``005_clock_tree.rst``
007   c803765    clock tree      +0.027     0.0        n/a     n/a       n/a    1,394,502     ``005_clock_tree.rst``
008   c803765    clock tree      +0.018     0.0        +0.01   n/a       n/a    1,396,016     ``005_clock_tree.rst``
009   c803765    global route    -0.965     -16.9      -0.34   0         n/a    1,397,057     ``006_global_route.rst``
010   c803765    global route    -0.203     -0.2       n/a     0         n/a    1,397,057     ``006_global_route.rst``
011   c803765    detailed route  n/a        n/a        n/a     0         0      n/a           ``007_first_pass.rst``
012   c0177af    placement       n/a        n/a        n/a     n/a       n/a    n/a           ``007_first_pass.rst``
013   c0177af    clock tree      +0.054     0.0        n/a     n/a       n/a    1,389,943     ``007_first_pass.rst``
014   c0177af    global route    -0.008     -0.0       n/a     0         n/a    1,390,807     ``007_first_pass.rst``
015   c0177af    detailed route  n/a        n/a        n/a     0         0      n/a           ``007_first_pass.rst``
016   a10425b    sign-off        -0.739     -9.0       -0.332  0         0      1,390,894     ``007_first_pass.rst``
017   a10425b    ECO trial       -0.716     -8.9       -0.018  n/a       0      n/a           ``007_first_pass.rst``
018   a10425b    sign-off part   -0.662     n/a        +0.013  n/a       0      n/a           ``008_closure.rst``
019   42fef52    ECO trial       +0.045     0.0        -0.001  n/a       0      n/a           ``008_closure.rst``
020   42fef52    detailed route  -0.003     -0.0       n/a     0         0      1,396,487     ``008_closure.rst``
021   42fef52    ECO round 1     n/a        n/a        -0.013  n/a       0      n/a           ``008_closure.rst``
022   2c3bd2f    ECO round 2     -0.307     -4.4       n/a     n/a       0      n/a           ``008_closure.rst``
023   67c94e2    sign-off        +0.081     0.0        -0.009  0         0      1,400,113     ``008_closure.rst``
024   8e23b94    ECO round 3     +0.110     0.0        +0.076  n/a       0      n/a           ``009_hold_rounds.rst``
025   32ca58d    sign-off        +0.128     0.0        +0.080  0         0      1,402,758     ``009_hold_rounds.rst``
026   c2576c2    sign-off        +0.128     0.0        +0.080  0         0      1,402,758     ``009_hold_rounds.rst``
027   2affb9f    global route    -0.037     -0.0       n/a     0         n/a    1,384,839     ``010_floorplan.rst``
028   2affb9f    placement       -1.585     -12.5      n/a     n/a       n/a    1,275,224     ``010_floorplan.rst``
029   c6b7348    final           +0.430     0.0        +0.081  0         0      1,392,661     ``010_floorplan.rst``
030   41f38fd    sign-off        +0.430     0.0        +0.063  0         0      1,392,661     ``010_floorplan.rst``
031   2fbd5fe    global route    +0.049     0.0        n/a     0         n/a    1,387,639     ``011_release.rst``
032   2fbd5fe    final           +0.428     0.0        n/a     0         0      1,391,296     ``011_release.rst``
033   2fbd5fe    sign-off        +0.428     0.0        +0.076  0         0      1,391,296     ``011_release.rst``
034   af5af3e    sign-off        +0.428     0.0        +0.076  0         0      1,391,296     ``011_release.rst``
035   af5af3e    extra DRC       n/a        n/a        n/a     n/a       n/a    n/a           ``011_release.rst``
036   6f74fee    sign-off        +0.428     0.0        +0.076  0         0      1,391,296     ``012_release.rst``
037   7299e81    extra DRC       n/a        n/a        n/a     n/a       n/a    n/a           ``012_release.rst``
038   0539d9f    sign-off        +0.428     0.0        +0.076  0         0      1,391,296     ``012_release.rst``
039   f5992c1    extra DRC       n/a        n/a        n/a     n/a       n/a    n/a           ``013_sram_drc.rst``
040   f5992c1    extra DRC       n/a        n/a        n/a     n/a       n/a    n/a           ``013_sram_drc.rst``
041   fc05756    global route    -0.055     -0.1       n/a     0         n/a    1,430,934     ``014_memory_test.rst``
042   fc05756    gate sim        n/a        n/a        n/a     n/a       n/a    n/a           ``014_memory_test.rst``
043   fc05756    logic checks    n/a        n/a        n/a     n/a       n/a    n/a           ``014_memory_test.rst``
044   0a28fe8    global route    +0.027     0.0        n/a     0         n/a    1,433,000     ``015_release11.rst``
045   0a28fe8    logic checks    n/a        n/a        n/a     n/a       n/a    n/a           ``015_release11.rst``
046   0a28fe8    placement       n/a        n/a        n/a     n/a       n/a    n/a           ``015_release11.rst``
047   f2f0afe    sign-off        +0.310     0.0        +0.080  0         0      1,438,331     ``015_release11.rst``
048   6c45dab    global route    -0.205     -0.2       n/a     0         n/a    n/a           ``015_release11.rst``
049   d998849    sign-off        +0.310     0.0        +0.080  0         0      1,438,331     ``016_release11_signoff.rst``
050   d998849    timing models   n/a        n/a        n/a     n/a       n/a    n/a           ``016_release11_signoff.rst``
051   df8d88e    sign-off        +0.266     0.0        +0.080  0         0      1,438,344     ``016_release11_signoff.rst``
052   f2f0afe    extra DRC       n/a        n/a        n/a     n/a       n/a    n/a           ``016_release11_signoff.rst``
053   77136c6    sign-off        n/a        n/a        n/a     n/a       n/a    n/a           ``016_release11_signoff.rst``
054   77136c6    sign-off        +0.266     0.0        +0.080  0         0      1,438,344     ``016_release11_signoff.rst``
055   77136c6    test power      n/a        n/a        n/a     n/a       n/a    n/a           ``016_release11_signoff.rst``
056   77136c6    timing models   n/a        n/a        n/a     n/a       n/a    n/a           ``016_release11_signoff.rst``
057   809b469    extra DRC       n/a        n/a        n/a     n/a       n/a    n/a           ``016_release11_signoff.rst``
058   1605448    global route    -0.080     -0.1       -0.42   0         n/a    1,465,620     ``017_release12_flow.rst``
059   604a77d    final           +0.410     0.0        +0.079  0         0      1,452,774     ``017_release12_flow.rst``
060   604a77d    stage stamps    n/a        n/a        n/a     n/a       n/a    n/a           ``017_release12_flow.rst``
061   604a77d    sign-off        +0.410     0.0        +0.077  0         0      1,452,774     ``017_release12_flow.rst``
062   ee87509    ECO round 2     -0.116     n/a        n/a     0         n/a    1,444,703     ``018_release12.rst``
063   2a28fdf    final           +0.379     0.0        +0.079  0         0      1,444,324     ``018_release12.rst``
064   2a28fdf    sign-off        +0.377     0.0        +0.079  0         0      1,444,324     ``018_release12.rst``
065   2a28fdf    sign-off        +0.377     0.0        +0.079  0         0      1,444,324     ``018_release12.rst``
066   2a28fdf    ECO rehearsal   n/a        n/a        n/a     n/a       n/a    n/a           ``018_release12.rst``
067   b7ca1f2    record          n/a        n/a        n/a     n/a       n/a    n/a           ``018_release12.rst``
068   b8be43c    sign-off        +0.377     0.0        +0.079  0         0      1,444,324     ``019_release12_signoff.rst``
069   b8be43c    ECO rehearsal   +0.377     0.0        n/a     n/a       0      1,444,324     ``019_release12_signoff.rst``
070   b8be43c    test power      n/a        n/a        n/a     n/a       n/a    n/a           ``019_release12_signoff.rst``
071   2d59428    sign-off        +0.377     0.0        +0.079  n/a       0      1,444,324     ``019_release12_signoff.rst``
072   cd40151    extra DRC       n/a        n/a        n/a     n/a       n/a    n/a           ``019_release12_signoff.rst``
073   5df8d1f    power density   n/a        n/a        n/a     n/a       n/a    n/a           ``019_release12_signoff.rst``
074   5d93e6a    clock tree      -0.051     n/a        n/a     n/a       n/a    n/a           ``020_keepout.rst``
075   d0fc915    global route    +0.012     n/a        n/a     0         n/a    n/a           ``020_keepout.rst``
076   d0fc915    placement       -8.422     n/a        n/a     n/a       n/a    n/a           ``020_keepout.rst``
077   cda6349    global route    -0.064     n/a        n/a     0         n/a    n/a           ``020_keepout.rst``
078   d0fc915    global route    n/a        n/a        n/a     n/a       n/a    n/a           ``020_keepout.rst``
079   cda6349    detailed route  -0.046     n/a        n/a     0         n/a    n/a           ``020_keepout.rst``
080   cda6349    sign-off        +0.180     0.0        +0.080  0         0      1,435,766     ``020_keepout.rst``
081   cda6349    record          n/a        n/a        n/a     n/a       n/a    n/a           ``020_keepout.rst``
082   61b788a    sign-off        +0.180     0.0        +0.080  0         0      1,435,766     ``020_keepout.rst``
083   61b788a    reports         n/a        n/a        n/a     n/a       n/a    n/a           ``020_keepout.rst``
084   61b788a    extra DRC       n/a        n/a        n/a     n/a       n/a    n/a           ``020_keepout.rst``
085   b040180    ECO rehearsal   +0.180     0.0        n/a     n/a       0      1,435,766     ``021_eco_rehearsal.rst``
086   b040180    sign-off        +0.180     0.0        +0.080  n/a       0      1,435,766     ``021_eco_rehearsal.rst``
087   a09d855    ECO rehearsal   +0.180     0.0        n/a     n/a       0      1,435,766     ``021_eco_rehearsal.rst``
088   a09d855    record          n/a        n/a        n/a     n/a       n/a    n/a           ``021_eco_rehearsal.rst``
089   c40331e    sign-off        +0.180     0.0        +0.080  n/a       0      1,435,766     ``021_eco_rehearsal.rst``
====  =========  ==============  =========  =========  ======  ========  =====  ============  ======================================

Runs 005 to 011 were made at 3,030 x 2,020 um, and runs 012 on at the
frozen outline of 3,048 x 2,032 um. Runs 027 to 029 are on the floorplan of
four lanes (``doc/plan.rst`` section 8.2). Runs 006, 007 and 019 were made
from the working tree before the commit named, with the scripts that their
record describes.

The table below adds a note to each row that needs one.

========  =====================================================================
Run       Note
========  =====================================================================
004       Hold is the ``shift`` mode's worst hold slack at the fast corner,
          with ideal clocks.
016       The routed database without its ECO was signed off, since the final
          stage opened ``route.odb`` (found by run 018).
018, 019  ``signoff run --only`` on the timing, electrical, clock and antenna
          checks.
020       WNS is the global route's.
021       A whole sign-off run, stopped after its timing checks.
022       WNS is the final stage's own timing on extracted parasitics.
024       A third ECO round on run 023's database, and ``signoff run --only``
          on the timing, electrical and clock checks.
025       ``make signoff`` from a clean checkout.
026       The whole sign-off run again on run 025's layout, with the figures
          recorded from that layout.
027       A set of trials at global route from the working tree before the
          commit named. The row gives the variant with the core reset region.
028       A trial placement.
029       ``make signoff`` on the flow of the commit named. WNS and hold are
          the final stage's own, on the extraction.
030       The whole sign-off run on run 029's layout. It failed one check, port
          skew (0.561 ns against 0.5 ns).
031       The clock-tree and global-route stages of ``2fbd5fe`` on run 029's
          placement, with the port registers balanced.
032       ``make signoff`` from a clean checkout of ``2fbd5fe``. The flow ran
          uninterrupted to the views, but the sign-off step was killed for
          lack of memory. WNS is the final stage's own.
033       ``signoff run --release`` on run 032's layout, which failed only
          ``record``.
034       The release sign-off again, after the figures were recorded from run
          032's layout.
035       ``make extra-drc`` on run 032's GDS.
036       The release run, ``make signoff`` from a clean checkout of
          ``6f74fee`` with nothing taken from an earlier build. Its layout is
          run 032's.
037       The kit's angle table and its deck of extra rules (in tiles) on the
          GDS of run 032's layout.
038       ``signoff run --release`` on run 036's build.
039       The kit's tables and deck of extra rules on each SRAM alone
          (``make extra-drc-sram``), from the working tree of the commit
          named with the scripts that its record describes.
040       The deck of extra rules on windows of run 032's GDS around two
          SRAMs, in deep and flat mode, from the same working tree.
041       Release 1.1's netlist, with its memory test, from synthesis to
          global route, from a working tree whose RTL and flow equal the
          commit named.
042       ``signoff run --only gatesim`` on run 041's synthesized and
          globally routed netlists.
043       ``signoff run --only`` on the lock and the logic checks of run
          041's netlists; ``rtl`` failed (record) and ``macros`` failed
          until the model list was mended.
044       The clock-tree and global-route stages of ``0a28fe8``'s flow on run
          041's placement, from the working tree before that commit, with
          the reset buffers sized.
045       ``signoff run --only rtl`` on the synthesized netlist of
          ``0a28fe8``'s RTL (its floorplan stage), and ``--only
          design,bench`` on that RTL.
046       ``make signoff`` from a clean checkout of ``0a28fe8``; it stopped in
          placement (DPL-0036).
047       ``make signoff`` from a clean checkout of ``f2f0afe`` with nothing
          taken from an earlier build. Its sign-off failed ``electrical``
          (one net of fanout 10) and ``record``, and the derated timing
          models' check failed (``047_signoff.txt``).
048       The clock-tree and global-route stages of ``6c45dab``'s flow on run
          047's placement, with the fanout split, from the working tree
          before that commit.
049       ``signoff run --record`` on run 047's build, from the working tree of
          the commit named, with the lock compared; it renewed
          ``runs/signoff.csv``.
050       Flat timing sessions and models of run 047's views at the fast
          corner, with the netlist view and with a netlist that keeps the
          antenna diodes.
051       ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of
          ``df8d88e`` beside the project's own, with nothing taken from an
          earlier build; the release layout. Its sign-off failed ``record``
          alone (``051_signoff.txt``).
052       ``make extra-drc-tables`` on run 047's GDS.
053       ``signoff run --only exceptions --record`` on run 051's build.
054       ``signoff run --release`` on run 051's build with the lock
          compared: SIGNOFF PASS (``054_signoff.txt``).
055       ``make test-power`` on run 051's final database.
056       The flow's timing models of run 051's views against its flat
          netlist, with and without the derates.
057       ``make extra-drc-tables`` and ``make extra-drc-maximal`` on run
          051's GDS.
058       Release 1.2's first placement and global route, from ``1605448``
          and the spare and tie code then in the working tree
          (``017_release12_flow.rst``).
059       ``make final`` of ``604a77d`` from synthesis, with 8 threads.
060       Stage stamps: ``make place`` and ``make synth`` from a clean clone
          of ``604a77d`` on a copy of run 059's first stages.
061       ``make signoff-run SIGNOFF_FLAGS=--record`` and
          ``make signoff-model`` on run 059's build, then ``signoff run
          --only faults`` and ``make own-checks``; SIGNOFF FAIL on the tie
          names of SRAM bus pins and the fault script.
062       ``make place`` and ``make final`` of ``ee87509``; ended by the
          session in the second ECO round (``018_release12.rst``). Its
          figures are those of global route.
063       ``make groute`` and ``make final`` of ``2a28fdf`` from run 062's
          first stages, then ``make check-spares`` and ``make
          check-routed`` on it.
064       ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of
          ``2a28fdf``; SIGNOFF FAIL on ``record`` alone, and not alone
          beside its sign-off step.
065       ``make signoff SIGNOFF_FLAGS=--release`` from a second clean
          checkout of ``2a28fdf``, nothing beside its sign-off step; the
          release layout. SIGNOFF FAIL on ``record`` alone.
066       ``make eco-metal`` on run 064's final database; stopped with no
          free spare flop in reach, from a fault of the stage's free test.
067       ``signoff run --only exceptions,power,parasitics,routing
          --record`` on run 065's build, with the lock compared.
068       ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of
          ``b8be43c``, nothing beside it; release 1.2, SIGNOFF PASS with
          the lock compared. Its DEF is that of runs 063 to 065.
069       ``make eco-metal`` of ``eco/rehearsal/`` on run 068's final
          database; setup is the round's, extracted. Not released.
070       ``make test-power`` on run 068's layout.
071       ``make eco-metal-signoff`` on run 069's build; SIGNOFF FAIL on
          ``power``, ``ir`` and ``record``, every required check passed.
072       ``make extra-drc-tables`` and ``make extra-drc-maximal`` on run
          068's GDS.
073       ``make report-power-density`` on run 068's layout and power.
074       ``make place`` to ``make cts`` of main's RTL on release 1.2's
          floorplan; WNS is the clock tree's.
075 to    Trials of the keep-out's floorplan, each from the working tree
077       before the commit named, which holds its floorplan (run 076's
          was not committed); WNS is the last stage's.
078       ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout;
          stopped at global route when run 077 replaced its floorplan.
079       ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout;
          ended in detailed route by the machine's restart. WNS is that of
          global route after repair.
080       ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout;
          SIGNOFF FAIL on ``record`` alone, every other check and own check
          passed. Release 1.2.1's layout.
081       ``signoff run --only
          bench,size,placement,parasitics,slack,power,routing,exceptions
          --record`` on run 080's build, with the lock compared; its
          figures are commit ``61b788a``.
082       ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout;
          SIGNOFF PASS, every own check passed, final DEF equal to run
          080's. The release run of release 1.2.1, which is not signed
          off: its keep-out target is missed (``signoff/pending``).
083       ``make report-power-density``, ``scripts/report_links.tcl`` and
          ``make test-power`` on run 080's layout.
084       ``make extra-drc-tables`` and ``make extra-drc-maximal`` on run
          080's GDS.
085       ``make eco-metal`` of ``eco/rehearsal/`` on run 082's database.
086       ``make eco-metal-signoff`` on run 085's build; SIGNOFF FAIL on
          ``electrical`` (a reset net at fanout 9), ``power``, ``ir`` and
          ``record``.
087       ``make eco-metal`` on run 082's database with the stage's fanout
          mends and the bench define.
088       ``signoff run --only ... --record`` on run 087's build, the
          rehearsal's figures (commit ``c40331e``).
089       ``make eco-metal-signoff`` on run 087's build; SIGNOFF PASS.
========  =====================================================================
