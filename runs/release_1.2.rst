==============================
Release 1.2's results
==============================

Release 1.2 was the README's release until release 1.2.1. Its text and
results table are kept here as they stood, with their run numbers.

Release 1.2 is the layout that one ``make signoff SIGNOFF_FLAGS=--release``
built from a clean checkout of commit ``b8be43c`` with an empty ``build/``,
with no stage taken from an earlier build (run 068,
``runs/019_release12_signoff.rst``). The checkout lay beside the project's
own, so that ``signoff`` compared the locked limits. The flow ran
uninterrupted in 1 hour 40 minutes, and nothing else ran beside its sign-off
step or its own checks. The sign-off step ended in **SIGNOFF PASS** with 31
checks passed and nothing open (``runs/068_signoff.txt``), and the derated
timing models' check and every own check passed. Its final DEF is byte for
byte that of runs 063 to 065, built from ``2a28fdf``: the commits from
``2a28fdf`` to ``b8be43c`` change the ECO stage's free test, which the flow
does not run, the recorded figures of ``runs/signoff.csv``, and run records.
Every figure below comes from run 068's layout, by the run named in its row.

Release 1.2's layout still has the APB side's fault that release 1.2.1
mends: after an APB reset with ``rst_n`` low, ``STATUS`` reads 0 for the
first access, and a ``CONFIG`` write in the first ``pclk`` cycles can
complete with ``apb_pslverr`` and still take effect. Its keep-out lies at
one of the block's coolest places, 4.2 mW/mm2 within 300 um (run 073).
Release 1.2 stays buildable at ``b8be43c``, where its ECO rehearsal runs.

The table gives each target of the specification against release 1.2,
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
     - +0.377 ns
     - sign-off, 068
   * - Hold, ``func`` and ``shift``
     - 0 ns or better
     - +0.079 ns at the fast corner, +0.143 ns typical, +0.219 ns slow
     - sign-off, 068
   * - Slew, capacitance, fanout
     - Liberty limits, fanout 8
     - no miss
     - sign-off, 068
   * - Clock pin slew
     - 150 ps at the typical corner
     - 65.8 ps worst
     - sign-off, 068
   * - Port registers' clock skew
     - within 0.5 ns of their mean
     - 0.235 ns slow, 0.124 ns typical, 0.089 ns fast
     - sign-off, 068
   * - Router violations, antennas
     - none
     - 0 violations, 0 antenna nets
     - sign-off, 068
   * - DRC, LVS
     - clean
     - 0 markers in 590 rules, LVS pass
     - sign-off, 068
   * - DRC, the kit's extra rules
     - clean
     - all 37 tables and the deck of extra rules ended; markers only
       inside the SRAMs (open): 2,048 ``metal1_pin_Offgrid`` on the
       single-port SRAMs' pin rows (the kit's layout) and 19 ``M2.c1``
       in the two-port SRAMs' row decoder, from the deck's deep mode
     - ``make extra-drc``, 072 (``runs/072_extra_drc.txt``)
   * - Static IR drop at peak power
     - 1.6% per rail (2% at 1.25 x peak)
     - 3.64 mV on VDD, 4.63 mV on VSS (0.28%, 0.35%); 0.34% and 0.44%
       at 1.25 x peak, scaled from the static run
     - sign-off, 068
   * - Current density at 1.25 x peak
     - under 70% of the LEF limit
     - worst 23.2% (VDD) and 19.9% (VSS), Metal1 rails; straps and vias
       7.3% or less; keep-out ring segments 0.5% or less
     - ``scripts/check_current_density.py``, 068
   * - Power, dense band, fast corner
     - none set
     - 157.5 mW (window of the sustained run)
     - sign-off, 068
   * - Memory test length
     - stated exactly
     - 10,240 operation cycles, ``BIST_EN`` high 10,242 cycles at every
       macro, ``DONE`` 10,250 cycles after the start is judged (86.3 us
       at 118.8 MHz), then 512 cycles of clearing
     - bench ``test=mbist_faults``, sign-off 068
   * - Memory test faults
     - each flags exactly its own SRAM with the model's first failing
       address
     - stuck-at 0 and 1, rising and falling transition, address
       decoder, three kinds of coupling between neighbouring bits;
       every SRAM flagged as the model gives, a fault-free test flags
       none
     - bench ``test=mbist_faults`` on RTL and, in ``gatesim``, on the
       synthesized and placed netlists, sign-off 068
   * - Memory test power, fast corner
     - measured; drop and density at 1.25 x if above the peak workload
     - 151.0 mW over the test's window of the bench run, below the peak
       workload; drop 0.31% on VDD and 0.36% on VSS, current density
       22.5% at most at 1.25 times that power
     - ``make test-power``, 070 on 068's layout
   * - Rate, record-dense band
     - at least 834 px per 1,000 cycles
     - 1,013
     - bench ``test=sustained``, 068
   * - Rate, span-dense band
     - at least 834 px per 1,000 cycles
     - 947
     - bench ``test=sustained``, 068
   * - Lane activity in the power window
     - 41% accumulating, 20% sweeping (plan 4.7)
     - 54.8 to 56.5%, 25.3%
     - ``tb/check_lane_busy.sh``, 068
   * - ``ID`` and ``METAL_REV`` after reset
     - 0x4D52_0102 and 0
     - read exactly, on RTL and on the synthesized and placed netlists
     - bench, sign-off 068
   * - Cells
     - about 33,000 estimated, 66,000 at most
     - 63,093 synthesized (11,146 registers); 81,455 in the final
       layout without fill, 3,904 of them in the spare groups
     - sign-off and final area report, 068
   * - Utilization, routed
     - 53%
     - 53.9% (1,444,324 um2 of cells, 1,505,406 um2 of SRAM)
     - ``scripts/check_floorplan.tcl``, 068
   * - Spare cells
     - groups on a grid of about 150 um in every standard-cell region,
       inside its fence; reach about 100 um
     - 122 groups of 32 cells in 10 regions, 54,454 um2 (3.77% of the
       cell area), all free; largest distance from a register to the
       nearest free spare of a kind 110.7 to 121.2 um straight, 148.8
       to 167.2 um Manhattan
     - ``scripts/report_spares.tcl``, 068
   * - Tie cells
     - shared, at most 8 pins within 50 um; spare and revision ties not
       shared
     - 11,305 tie-high and 776 tie-low before sharing; 1,562 and 143
       after, at most 8 pins, farthest pin 47.57 um; 854 spare and 16
       revision ties of their own
     - ``scripts/report_spares.tcl``, 068
   * - Metal-only ECO, ``frozen``
     - no cell added or moved; base layers, pins and outline kept
     - ``frozen`` passed with 0 changes to base layers, pins and
       outline; 0 cells added, removed, resized or moved; 58 nets
       changed
     - ``make eco-metal-signoff``, 071, on run 069's ECO of 068's
       database
   * - Outline and keep-out
     - 1.5:1, fixed at RTL freeze
     - 3,048 x 2,032 um, keep-out 609.6 x 508 um, empty; lanes inside
       their regions; lane channels 133 rows, tier gap 44.8 um
     - ``scripts/check_floorplan.tcl`` and the floorplan stage, 068
   * - SRAM clock lead
     - about 0.5 ns
     - 0.44 to 0.72 ns
     - 068, ``cts_sram_clocks.rpt``
   * - SRAM clock pins of a port
     - within 20 ps of each other
     - 18 ports at three corners, the two pins 0.000 ns apart at most
     - ``scripts/check_sram_clocks.sh``, 068
   * - Scan
     - eight chains, none across a domain
     - 8 chains, 11,390 flops, flushed on the final netlist
     - ``scripts/scan_flush.py``, 068
   * - Four-state reset
     - no unknown control output
     - none, SRAMs starting unknown
     - ``scripts/check_reset_x.sh``, 068 and CI
   * - TopMetal2 spacing, TM2.bR
     - 5.0 um beside lines over 5 um
     - 5.000 um smallest, 0 misses
     - ``scripts/check_tm2_spacing.py``, 068
   * - Timing models against the flat netlist
     - within 20 ps
     - derated models within 1 ps at every port and corner
     - ``make signoff``, 068
   * - Mutants
     - 26 of 30, 14 of 20 in control
     - 28 of 30, 19 of 20
     - sign-off, 068, and CI
   * - Coverage
     - 90% of lines and branches
     - 99.5% of lines, 99.4% of branches
     - sign-off, 068, and CI
