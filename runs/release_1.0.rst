==============================
Release 1.0's results
==============================

Release 1.0 was the README's release until release 1.1. Its text and
results table are kept here as they stood, with their run numbers.

Release 1.0 is the layout that one ``make signoff`` built from a clean
checkout of commit ``6f74fee`` with an empty ``build/``, with no stage taken
from an earlier build (run 036). Synthesis to the views ran uninterrupted in
4 hours 12 minutes on that run's machine; the whole ``signoff`` run then ended in
SIGNOFF PASS with 29 checks passed (``runs/036_signoff.txt``), and the
derated timing models' check and every own check passed
(``runs/012_release.rst``). Every figure below comes from that run unless its
row names another run on the same layout.

The locked limits were not at hand in that checkout, so run 036's ``lock``
check did not apply. ``signoff run --release`` on run 036's build, with the
lock compared, then passed 30 checks with nothing open (run 038,
``runs/038_signoff.txt``). The layout is run 032's: the same DEF, and a GDS
whose cells, layers and shapes compare equal (KLayout's layout compare),
which the release sign-off of run 034 had passed as well. Release 1.0 is
named by its commits: ``6f74fee`` holds the sources of its layout, and
``f5992c1`` its records. The commits between them change the extra DRC
targets and scripts, documents and run records, and leave the RTL,
constraints, flow, sign-off configuration and ``make signoff`` as they were.

The table gives each target of the specification against release 1.0,
with the run that measured it.

.. list-table::
   :header-rows: 1
   :widths: 20 20 40 20

   * - Target
     - Specification
     - Measured
     - Run
   * - Setup, ``func``, slow corner
     - 0 ns or better
     - +0.428 ns
     - sign-off, 036
   * - Hold, ``func`` and ``shift``
     - 0 ns or better
     - +0.076 ns at the fast corner, +0.116 ns typical, +0.155 ns slow
     - sign-off, 036
   * - Slew, capacitance, fanout
     - Liberty limits, fanout 8
     - no miss
     - sign-off, 036
   * - Clock pin slew
     - 150 ps at the typical corner
     - 65.7 ps worst
     - sign-off, 036
   * - Port registers' clock skew
     - within 0.5 ns of their mean
     - 0.208 ns slow, 0.137 ns typical, 0.105 ns fast
     - sign-off, 036
   * - Router violations, antennas
     - none
     - 0 violations, 0 antenna nets
     - sign-off, 036
   * - DRC, LVS
     - clean
     - 0 markers in 590 rules, LVS pass
     - sign-off, 036
   * - DRC, the kit's extra rules
     - clean
     - all 37 tables and the deck of extra rules ended; markers only inside the SRAMs (open): 2,048 ``metal1_pin_Offgrid``, which the single-port SRAM alone has at the same places (the kit's layout), and 14 ``M2.c1`` in the two-port SRAMs' row decoder, which only the deck's deep mode gives and its flat mode does not
     - ``make extra-drc``, 035 and 037, on the same GDS; ``make extra-drc-sram``, 039 and 040
   * - Static IR drop at peak power
     - 1.6% per rail (2% at 1.25 x peak)
     - 3.38 mV on VDD, 4.87 mV on VSS (0.26%, 0.37%); 0.32% and 0.46% at 1.25 x peak
     - sign-off, 036
   * - Current density at 1.25 x peak
     - under 70% of the LEF limit
     - worst 25.3% (VDD) and 26.8% (VSS), Metal1 rails; straps and vias 7.0% or less; keep-out ring segments 0.5% or less
     - ``scripts/check_current_density.py``, 036
   * - Power, dense band, fast corner
     - none set
     - 142.6 mW (window of the sustained run)
     - sign-off, 036
   * - Rate, record-dense band
     - at least 834 px per 1,000 cycles
     - 1,013
     - bench ``test=sustained``, 036
   * - Rate, span-dense band
     - at least 834 px per 1,000 cycles
     - 947
     - bench ``test=sustained``, 036
   * - Lane activity in the power window
     - 41% accumulating, 20% sweeping (plan 4.7)
     - 54.8 to 56.5%, 25.3%
     - ``tb/check_lane_busy.sh``, 036
   * - Cells
     - about 33,000 estimated, 66,000 at most
     - 61,595 synthesized, 84,927 in the final layout without fill (23,332 added: 12,400 tie cells, 7,188 repair buffers, 2,651 clock-tree cells, 458 hold cells, 207 ECO cells, 218 port buffers, 202 antenna diodes, 16 scan port gates, less 8 pass buffers)
     - sign-off 036, and ``make report-cells`` on run 032 (the same layout)
   * - Utilization, routed
     - 53%
     - 52.9% (1,391,296 um2 of cells, 1,505,406 um2 of SRAM)
     - ``scripts/check_floorplan.tcl``, 036
   * - Outline and keep-out
     - 1.5:1, fixed at RTL freeze
     - 3,048 x 2,032 um, keep-out 609.6 x 508 um, empty; lanes inside their regions
     - ``scripts/check_floorplan.tcl``, 036
   * - SRAM clock lead
     - about 0.5 ns
     - 0.34 to 0.70 ns
     - 036, ``cts_sram_clocks.rpt``
   * - Scan
     - eight chains, none across a domain
     - 8 chains, 10,722 flops, flushed on the final netlist
     - ``scripts/scan_flush.py``, 036
   * - Four-state reset
     - no unknown control output
     - none, SRAMs starting unknown
     - ``scripts/check_reset_x.sh``, 036 and CI
   * - TopMetal2 spacing, TM2.bR
     - 5.0 um beside lines over 5 um
     - 5.000 um smallest, 0 misses
     - ``scripts/check_tm2_spacing.py``, 036
   * - Timing models against the flat netlist
     - within 20 ps
     - derated models within 6 ps at every corner; the flow's models +0.200 ns on input setup at the slow corner
     - derated: ``make signoff``, 036; the flow's: ``make check-timing-model MODEL_PLAIN=1`` on 032's identical views
   * - Mutants
     - 26 of 30, 14 of 20 in control
     - 29 of 30, 18 of 20
     - sign-off, 036, and CI
   * - Coverage
     - 90% of lines and branches
     - 99.4% of lines, 99.3% of branches
     - sign-off, 036, and CI
