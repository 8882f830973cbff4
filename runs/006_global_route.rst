=================================
Runs 009 and 010: global route
=================================

Run 009 routed run 008 globally with the layer adjustments of
``flow/settings.tcl`` (0.65 on Metal2, 0.5 on Metal3, 0.15 above). There was
no overflow, at 34% of Metal2 and 31% of Metal3. On the routed wire estimates
setup fell to -0.965 ns, in the lanes' walkers and sweeps, and the routed
clock wires opened hold misses of up to -0.34 ns on short shift paths into
scan data pins (``SCD``) in the setup and the lanes.

Setup and hold repair were added after the global route. Setup repair took
-0.965 ns to -0.179 ns in a few minutes, but hold repair on routed estimates
made no move in 12 minutes at its first iteration and the run was stopped.
Run 010 repairs setup only at this stage, routes the moved cells again, and
repairs antennas. Hold goes to the ECO stage on the routed, extracted design.

::

    Total          3150671        492016           15.62%             0 /  0 /  0
    [INFO GRT-0012] Found 0 antenna violations.
    timing: slow corner, worst setup slack -0.203 ns, total -0.2 ns
    area: 85087 cells, 1397057 um2 of cells, utilization 53.7%

===========================  ==========  ==========
Figure                       Run 009     Run 010
===========================  ==========  ==========
Overflow                     0           0
Setup, routed estimate (ns)  -0.965      -0.203
Worst hold (ns)              -0.344      not repaired
Antenna violations           n/a         0
Utilization                  53.7%       53.7%
===========================  ==========  ==========
