==============================
Release 1.1's results
==============================

Release 1.1 was the README's release until release 1.2. Its text and
results table are kept here as they stood, with their run numbers.

Release 1.1 is the layout that one ``make signoff SIGNOFF_FLAGS=--release``
built from a clean checkout of commit ``df8d88e`` with an empty ``build/``,
with no stage taken from an earlier build (run 051,
``runs/016_release11_signoff.rst``). The checkout lay beside the project's
own, so that ``signoff`` compared the locked limits. The flow ran
uninterrupted in 2 hours 54 minutes, and the derated timing models' check
and every own check passed. Its sign-off step passed 29 checks and failed
``record`` alone: the count of endpoints under the timing exceptions was
3,390 against the 3,386 recorded from an earlier layout, which the RTL
change of ``1e03761`` had moved (``runs/051_signoff.txt``). With that count
renewed (``77136c6``), ``signoff run --release`` on run 051's build, with
the lock compared, ended in **SIGNOFF PASS** with 30 checks passed and
nothing open (run 054, ``runs/054_signoff.txt``). Every figure below comes
from run 051's layout, by the run named in its row. ``df8d88e`` holds the
sources of the layout; the commits after it change only run records and
documents. Release 1.1 stays buildable at that commit.

The table gives each target of the specification against release 1.1,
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
     - +0.266 ns
     - sign-off, 051
   * - Hold, ``func`` and ``shift``
     - 0 ns or better
     - +0.080 ns at the fast corner, +0.118 ns typical, +0.180 ns slow
     - sign-off, 051
   * - Slew, capacitance, fanout
     - Liberty limits, fanout 8
     - no miss
     - sign-off, 051
   * - Clock pin slew
     - 150 ps at the typical corner
     - 84.2 ps worst
     - sign-off, 051
   * - Port registers' clock skew
     - within 0.5 ns of their mean
     - 0.226 ns slow, 0.139 ns typical, 0.100 ns fast
     - sign-off, 051
   * - Router violations, antennas
     - none
     - 0 violations, 0 antenna nets
     - sign-off, 051
   * - DRC, LVS
     - clean
     - 0 markers in 590 rules, LVS pass
     - sign-off, 051
   * - DRC, the kit's extra rules
     - clean
     - all 37 tables and the deck of extra rules ended; markers only inside the SRAMs (open), as in release 1.0: 2,048 ``metal1_pin_Offgrid`` on the single-port SRAMs' pin rows (the kit's layout) and 14 ``M2.c1`` in the two-port SRAMs' row decoder, from the deck's deep mode
     - ``make extra-drc``, 057 (``runs/057_extra_drc.txt``)
   * - Static IR drop at peak power
     - 1.6% per rail (2% at 1.25 x peak)
     - 3.36 mV on VDD, 4.26 mV on VSS (0.25%, 0.32%); 0.32% and 0.40% at 1.25 x peak
     - sign-off, 051
   * - Current density at 1.25 x peak
     - under 70% of the LEF limit
     - worst 23.0% (VDD) and 27.0% (VSS), Metal1 rails; straps and vias 6.7% or less; keep-out ring segments 0.5% or less
     - ``scripts/check_current_density.py``, 051
   * - Power, dense band, fast corner
     - none set
     - 145.5 mW (window of the sustained run)
     - sign-off, 051
   * - Memory test length
     - stated exactly
     - 10,240 operation cycles, ``BIST_EN`` high 10,242 cycles at every macro, ``DONE`` 10,250 cycles after the start is judged (86.3 us at 118.8 MHz), then 512 cycles of clearing
     - bench ``test=mbist_faults``, sign-off 051
   * - Memory test faults
     - each flags exactly its own SRAM with the model's first failing address
     - stuck-at 0 and 1, rising and falling transition, address decoder, three kinds of coupling between neighbouring bits; in the edge SRAMs, on port A reads and on port B writes of the cell SRAMs; every SRAM flagged as the model gives, a fault-free test flags none
     - bench ``test=mbist_faults`` on RTL and, in ``gatesim``, on the synthesized and placed netlists, sign-off 051
   * - Memory test power, fast corner
     - measured; drop and density at 1.25 x if above the peak workload
     - 139.3 mW over the test's window of the bench run, below the peak workload; drop 0.26% on VDD and 0.33% on VSS, current density 26.3% at most at 1.25 times that power
     - ``make test-power``, 055 on 051's layout
   * - Rate, record-dense band
     - at least 834 px per 1,000 cycles
     - 1,013
     - bench ``test=sustained``, 051
   * - Rate, span-dense band
     - at least 834 px per 1,000 cycles
     - 947
     - bench ``test=sustained``, 051
   * - Lane activity in the power window
     - 41% accumulating, 20% sweeping (plan 4.7)
     - 54.8 to 56.5%, 25.3%
     - ``tb/check_lane_busy.sh``, 051
   * - Cells
     - about 33,000 estimated, 66,000 at most
     - 63,058 synthesized (11,146 registers), 86,664 in the final layout without fill
     - sign-off 051
   * - Utilization, routed
     - 53%
     - 53.8% (1,438,344 um2 of cells, 1,505,406 um2 of SRAM)
     - ``scripts/check_floorplan.tcl``, 051
   * - Outline and keep-out
     - 1.5:1, fixed at RTL freeze
     - 3,048 x 2,032 um, keep-out 609.6 x 508 um, empty; lanes inside their regions; lane channels 133 rows, tier gap 44.8 um
     - ``scripts/check_floorplan.tcl`` and the floorplan stage, 051
   * - SRAM clock lead
     - about 0.5 ns
     - 0.55 to 0.78 ns
     - 051, ``cts_sram_clocks.rpt``
   * - SRAM clock pins of a port
     - within 20 ps of each other
     - 18 ports at three corners, the two pins at most 0.001 ns apart
     - ``scripts/check_sram_clocks.sh``, 051
   * - Scan
     - eight chains, none across a domain
     - 8 chains, 11,146 flops, flushed on the final netlist
     - ``scripts/scan_flush.py``, 051
   * - Four-state reset
     - no unknown control output
     - none, SRAMs starting unknown
     - ``scripts/check_reset_x.sh``, 051 and CI
   * - TopMetal2 spacing, TM2.bR
     - 5.0 um beside lines over 5 um
     - 5.000 um smallest, 0 misses
     - ``scripts/check_tm2_spacing.py``, 051
   * - Timing models against the flat netlist
     - within 20 ps
     - derated models within 1 ps at every port and corner; the flow's models +0.259 ns on input setup at the slow corner, within 1 ps without the derates on either side
     - derated: ``make signoff``, 051; the flow's: 056
   * - Mutants
     - 26 of 30, 14 of 20 in control
     - 28 of 30, 19 of 20
     - sign-off, 051, and CI
   * - Coverage
     - 90% of lines and branches
     - 99.5% of lines, 99.4% of branches
     - sign-off, 051, and CI
