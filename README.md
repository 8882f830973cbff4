# Monoceros-RAST

Monoceros-RAST is the coverage rasterizer of an avionics moving-map display
processor. It takes the flattened outlines of a map frame as 64-bit edge
records, accumulates exact signed area and cover per pixel cell in four row
lanes, and sends antialiased spans (row, start x, length, 8-bit coverage) to
the compositor, two per beat. The block is one flat level, `monoceros_rast`,
in IHP SG13G2, clocked at 118.8 MHz, with 10 SRAM macros and its own power
grid.

![Routed layout](doc/layout.png)

The specification is in `doc/` (reStructuredText): `plan.rst` (function,
arithmetic, units, clocks, floorplan and power grid), `interface.rst` (ports,
streams, registers and reset behaviour) and `design_review.rst`.

## Status

The design is frozen, scan-inserted, placed, clocked, routed, repaired by
ECO and streamed to GDS, and the whole `signoff` run has been made on the
final layout in both modes. It is **not signed off**: the run ends in
SIGNOFF OPEN with 29 checks passed, and only `slack` open: one hold
endpoint misses by 9 ps at the fast corner, and it stands in
`signoff/pending`. The figures below come from commit `67c94e2` (the flow of runs 020 to 023 in
`runs/runs.rst`) and the whole sign-off run on its layout (run 023,
`runs/023_signoff.txt`), unless a row says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, `func`, slow corner | 0 ns or better | +0.081 ns | sign-off, 023 |
| Hold, `func` and `shift` | 0 ns or better | -0.009 ns at the fast corner on one scan data pin; met at the slow and typical corners | sign-off, 023 |
| Slew, capacitance, fanout | Liberty limits, fanout 8 | no miss | sign-off, 023 |
| Clock pin slew | 150 ps at the typical corner | 77 ps worst | sign-off, 023 |
| Router violations, antennas | none | 0 violations, 0 antenna nets | sign-off, 023 |
| DRC, LVS | clean | DRC 0 markers (the kit's extra rules left out, as a release of this size does), LVS pass | sign-off, 023 |
| Static IR drop at peak power | 1.6% per rail (2% at 1.25 x peak) | 3.4 mV on VDD, 4.2 mV on VSS (0.26%, 0.32%); 0.33% and 0.40% at 1.25 x peak | sign-off, 023 |
| Current density at 1.25 x peak | under 70% of the LEF limit | worst 26.9% (VDD) and 21.9% (VSS), both Metal1 rails; straps and vias 9.1% or less | `scripts/check_current_density.py` on 023 |
| Power, dense band, fast corner | none set | 144 mW (window of the sustained run) | sign-off, 023 |
| Rate, record-dense band | at least 834 px per 1,000 cycles | 1,013 | bench `test=sustained` |
| Rate, span-dense band | at least 834 px per 1,000 cycles | 947 | bench `test=sustained` |
| Cells | 66,000 planned (1.5 times at most) | 61,595 synthesized, 85,408 placed without fill | sign-off, 023 |
| Utilization, routed | 53% | 53.1% (1,400,113 um2 of cells, 1,505,406 um2 of SRAM) | 023, `scripts/check_floorplan.tcl` |
| Outline | 1.5:1, fixed at RTL freeze | 3,048 x 2,032 um, keep-out 609.6 x 508 um, empty | 023, `scripts/check_floorplan.tcl` |
| SRAM clock lead | about 0.5 ns | 0.43 to 0.80 ns | 020, `cts_sram_clocks.rpt` |
| Scan | eight chains, none across a domain | 8 chains, 10,722 flops, flushed on the final netlist | `scripts/scan_flush.py` on 023 |
| Four-state reset | no unknown control output | none, SRAMs starting unknown | `scripts/check_reset_x.sh`, CI |
| TopMetal2 spacing, TM2.bR | 5.0 um beside lines over 5 um | 5.000 um smallest, 0 misses | `scripts/check_tm2_spacing.py` on 023 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | CI |
| Coverage | 90% of lines and branches | 99.4% of lines, 99.3% of branches | CI |

Closed: the specification and interface, the reference model and its cases,
the full-size RTL at four lanes (frozen), the self-checking bench with its
mutants and coverage, constraints by mode, the flow from synthesis to GDS and
the hand-off views, the whole sign-off run on the final layout, and the own
checks for the scan flush, the four-state reset, the routed floorplan rules,
current density and TopMetal2 spacing. The clock trees keep every buffer to
eight loads and every clock pin under 150 ps; setup, the electrical limits
and antennas are met after two ECO rounds timed on the extraction at each
corner. The SDC limits no clock-path transition, so no own clock-pin slew
check is needed; `signoff` holds clock pins to its limit.

Open:
- Hold at the fast corner: one scan data pin
  (`gen_lane[0].u_lane.store_capture[0][14]`) misses by 9 ps in `func` and
  `shift`, in `signoff/pending`. The second ECO round's buffers made that
  scan path faster after its hold plan was taken; a third round, or a hold
  plan that allows for the round's own buffers, would take it.
- `make signoff` has not been run to its end in one go from a clean
  checkout. A build started empty from a clean checkout of `42fef52`, and
  continued by the same command at `2c3bd2f` and `67c94e2` (which changed
  only the ECO stage), gave synthesis, clock-tree, routed and first-round
  ECO databases with the same checksums as those of runs 020 and 021; it was
  stopped in the second ECO round to leave the cores to run 023. The second
  round, the final stage and the views of run 023 were run with their make
  recipes' commands on the build of run 021.

Findings of this pass (`runs/008_closure.rst`): the final stage had opened
the routed database instead of the ECO's, so run 016 signed off the routed
design without its ECO, and the flow had timed both corners on unscaled
extracted capacitance, where sign-off scales it by 1.12 and 0.88.

Known weaknesses that no check fails: three surviving mutants, which the
bars allow and no test can show (`runs/002_mutants.rst`); the lanes are not
fenced and spill east of their SRAMs; cells of the setup's edge input
lie up to 1.5 mm apart (one net of `write_data[23]` runs from x = 400 to
x = 1,890 um), and such nets need ECO buffers; the ECO's search for
nets near their limits uses one slew and one capacitance limit for every
cell, not each cell's own; and the current-density figures rest on
signoff's current file, with each via array's current shared evenly over
its cuts.


## RTL freeze

The RTL is frozen at commit `6d5156f`. From there on an RTL change needs a
reason from a report, a review or a failing test. At that commit the routed
design has 1,390,894 um2 of standard cells without fill and 1,505,406 um2 of
SRAM. The outline is 3,048 x 2,032 um (exactly 1.5 to 1), which gives 52.9%
utilization on the routed design as `doc/plan.rst` section 8.1 defines and
derives it, within a tenth of a point of the 53% target. `flow/floorplan.tcl`
takes that outline.

## Layout of the repository

| Folder          | Contents                                                      |
|-----------------|---------------------------------------------------------------|
| `rtl/`          | SystemVerilog RTL, one module per file                        |
| `tb/`           | self-checking testbench and the four-state reset bench        |
| `model/`        | Python reference model and scene generator                    |
| `tests/cases/`  | generated test inputs and expected beats                      |
| `constraints/`  | SDC by mode (`func.sdc`, `shift.sdc`) and the flow's SDC      |
| `flow/`         | Tcl flow from synthesis to the hand-off views                 |
| `scripts/`      | own checks that `signoff` does not make                       |
| `signoff/`      | sign-off configuration, locked limits and open items          |
| `runs/`         | table of runs and a record of each run that decided something |

## Tools

The project needs Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator,
Icarus Verilog 13 (version 12 leaves the kit's cell timing nets undriven),
KLayout with its Python module, Python 3.11, GNU make, jq, the IHP SG13G2 PDK
in `$PDK_ROOT`, OpenROAD-flow-scripts' IHP platform in `$FLOW_HOME`, and the
installed `signoff` command, which is the project's sign-off. Only a
`signoff` verdict of SIGNOFF PASS counts as signed off.

## Commands

| Command                 | What it does                                                   |
|-------------------------|----------------------------------------------------------------|
| `bash .ci/run`          | the test command: cases, bench, mutants, coverage, reset check, placement, early sign-off, floorplan check |
| `make cases`            | regenerates `tests/cases` from the model                       |
| `make bench`            | `signoff run` of the lock, design and bench checks             |
| `make place`            | synthesis, floorplan, power grid and global placement          |
| `make final`            | clock trees, routing, ECO, final database, GDS and the views   |
| `make signoff`          | everything above from a clean checkout, the whole `signoff` run and the own checks |
| `make own-checks`       | reset check, scan flush, routed floorplan rules, current density, TopMetal2 spacing |

Runs 020 to 023 were built with `FLOW_BUILD=build/flow2`, and their
sign-off run and own checks were started by hand on the results, with
`-D flow=build/flow2`. The target has not yet been run to its end in one go
from a clean checkout (see Status).

`build/` holds every product and is not committed. A stage reruns when the
content of its inputs changes. The hand-off views are written to
`build/flow/views/`: GDS, LEF abstract with the supply tap pins, Liberty at
the slow, typical and fast corners (each written in a session of its own),
the final netlist with and without supplies, SPEF and the SDC of each mode.
