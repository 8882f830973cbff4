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

The design is frozen, scan-inserted, placed, clocked, routed and streamed
to GDS, and the whole `signoff` run has been made on the routed design in both
modes. It is **not signed off**: the run ends in SIGNOFF OPEN, with 26
checks passed and every miss listed in `signoff/pending`
(`runs/016_signoff.txt`). The figures below come from commit `a10425b`
(the flow of the second pass, runs 012 to 016 in `runs/runs.rst`) and the
sign-off run on its layout, unless a row says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, `func`, slow corner | 0 ns or better | -0.739 ns, 23 endpoints in the setup's edge input | sign-off, 016 |
| Hold, `func` and `shift` | 0 ns or better | -0.332 ns slow, -0.267 ns fast, 128 to 169 endpoints into scan data pins | sign-off, 016 |
| Slew, capacitance, fanout | Liberty limits, fanout 8 | 23 slew and 12 capacitance misses in the setup, two clock buffers with 16 loads | sign-off, 016 |
| Router violations, antennas | none | 0 violations; 1 antenna net (`bcast_data[13]`, ratio 455 of 200) | sign-off, 016 |
| DRC, LVS | clean | DRC 0 markers (the kit's extra rules left out, as a release of this size does), LVS pass | sign-off, 016 |
| Static IR drop at peak power | 1.6% per rail (2% at 1.25 x peak) | 3.4 mV on VDD, 4.2 mV on VSS (0.26%, 0.32%); 0.33% and 0.40% at 1.25 x peak | sign-off, 016 |
| Current density at 1.25 x peak | under 70% of the LEF limit | worst 27.4% (VDD) and 20.4% (VSS), both Metal1 rails; straps and vias 9% or less | `scripts/check_current_density.py` on 016 |
| Power, dense band, fast corner | none set | 143 mW (window of the sustained run) | sign-off, 016 |
| Rate, record-dense band | at least 834 px per 1,000 cycles | 1,013 | bench `test=sustained` |
| Rate, span-dense band | at least 834 px per 1,000 cycles | 947 | bench `test=sustained` |
| Cells | 66,000 planned (1.5 times at most) | 61,595 synthesized, 84,820 routed without fill | sign-off, 016 |
| Utilization, routed | 53% | 52.9% (1,390,894 um2 of cells, 1,505,406 um2 of SRAM) | 016, `scripts/check_floorplan.tcl` |
| Outline | 1.5:1, fixed at RTL freeze | 3,048 x 2,032 um, keep-out 609.6 x 508 um, empty | 016, `scripts/check_floorplan.tcl` |
| SRAM clock lead | about 0.5 ns | 0.43 to 0.80 ns | 013, `cts_sram_clocks.rpt` |
| Scan | eight chains, none across a domain | 8 chains, 10,722 flops, flushed on the final netlist | `scripts/scan_flush.py` on 016 |
| Four-state reset | no unknown control output | none, SRAMs starting unknown | `scripts/check_reset_x.sh`, CI |
| TopMetal2 spacing, TM2.bR | 5.0 um beside lines over 5 um | 5.000 um smallest, 0 misses | `scripts/check_tm2_spacing.py` on 016 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | CI |
| Coverage | 90% of lines and branches | 99.4% of lines, 99.3% of branches | CI |

Closed: the specification and interface, the reference model and its cases,
the full-size RTL at four lanes (frozen), the self-checking bench with its
mutants and coverage, constraints by mode, the flow from synthesis to GDS and
the hand-off views, the whole sign-off run on the routed design, and the own
checks for the scan flush, the four-state reset, the routed floorplan rules,
current density and TopMetal2 spacing. The SDC limits no clock-path
transition, so no own clock-pin slew check is needed; `signoff` holds clock
pins to Liberty's limits.

Open, each in `signoff/pending` with its figure:
- Timing and electrical misses after routing: setup -0.739 ns on 23
  endpoints of the setup's edge input behind two overloaded nets, and hold
  misses of up to -0.33 ns on shift paths into the setup's scan data pins.
  Run 017 showed that delay cells chosen on the extracted view clear the hold
  misses to eight fast-corner endpoints at -0.018 ns; that ECO is not yet in
  the flow (`runs/007_first_pass.rst`).
- Two clock buffers with 16 loads and 7 clock pins over the sign-off slew of
  150 ps: the tree's fanout split must repeat until every buffer drives eight
  loads at most.
- One antenna net (`bcast_data[13]`) that the flow's own check did not report.

Known weaknesses that no check fails: three surviving mutants, which the
bars allow and no test can show (`runs/002_mutants.rst`); the lanes are not
fenced and spill east of their SRAMs; and the current-density figures rest
on signoff's current file, with each via array's current shared evenly over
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

The stages of `make signoff` were run one at a time for runs 012 to 016,
with `FLOW_BUILD=build/flow2`, and the sign-off run and own checks were
started by hand on their results. The target has not yet been run in one go
from a clean checkout.

`build/` holds every product and is not committed. A stage reruns when the
content of its inputs changes. The hand-off views are written to
`build/flow/views/`: GDS, LEF abstract with the supply tap pins, Liberty at
the slow, typical and fast corners (each written in a session of its own),
the final netlist with and without supplies, SPEF and the SDC of each mode.
