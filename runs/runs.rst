===========
Run table
===========

Every run that reached a stage of the flow is listed below, newest last.
Timing is at the slow corner in ``func`` mode with ideal clocks and estimated
wire parasitics, before any timing repair. Overflow is global-route overflow,
and area is standard-cell area with scan flops, without fill.

====  =========  ==============  =========  =========  ======  ========  =====  ============  ======================================
Run   Commit     Stage reached   WNS (ns)   TNS (ns)   Hold    Overflow  DRC    Area (um2)    Record
====  =========  ==============  =========  =========  ======  ========  =====  ============  ======================================
001   5d79fd6    synthesis       n/a        n/a        n/a     n/a       n/a    898,286       ``001_trial_synthesis.rst``
002   576a4eb    bench           n/a        n/a        n/a     n/a       n/a    n/a           ``002_mutants.rst``
003   5d79fd6    placement       -4.373     -1,025.2   n/a     n/a       n/a    1,169,074     ``003_placed_timing.rst``
004   d498371    placement       -0.112     -1.0       +0.15   n/a       n/a    1,273,605     ``003_placed_timing.rst``
====  =========  ==============  =========  =========  ======  ========  =====  ============  ======================================

Hold in run 004 is the ``shift`` mode's worst hold slack at the fast corner
with ideal clocks. No run has reached the clock tree yet, so no hold figure
after the tree exists.
