# Monoceros-RAST

Monoceros-RAST is the coverage rasterizer of an avionics moving-map display
processor. It takes the flattened outlines of a map frame as 64-bit edge
records, accumulates exact signed area and cover per pixel cell in four row
lanes, and sends antialiased spans (row, start x, length, 8-bit coverage) to
the compositor, two per beat. The block is one flat level, `monoceros_rast`,
in IHP SG13G2, clocked at 118.8 MHz, with 10 SRAM macros and its own power
grid.

![Placed layout](doc/layout.png)

The specification is in `doc/` (reStructuredText): `plan.rst` (function,
arithmetic, units, clocks, floorplan and power grid), `interface.rst` (ports,
streams, registers and reset behaviour) and `design_review.rst`.

## Status

The design is synthesized, scan-inserted and placed. It has no clock tree and
is not routed, so it is **not signed off**: no full `signoff` run exists yet.
The table below gives the specification's targets against the measured
figures. Unless a row says otherwise, the figures come from commit `d498371`
(run 004 in `runs/runs.rst`, placed from a clean checkout by `.ci/run`), with
timing at the slow corner, ideal clocks and estimated wire parasitics.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, `func` | 8.417 ns, 5% bar -0.42 ns before the tree | WNS -0.112 ns, TNS -1.0 ns (12 endpoints) | 004, placed |
| Scan shift, `shift` | 40 ns | setup +0.13 ns, hold +0.15 ns (fast) | 004, placed |
| Rate, record-dense band | at least 834 px per 1,000 cycles | 1,013 | bench `test=sustained`, d498371 |
| Rate, span-dense band | at least 834 px per 1,000 cycles | 947 | bench `test=sustained`, d498371 |
| Cells | about 33,000 planned | 61,630 synthesized, 81,329 placed | 001, 004 |
| Lanes and SRAMs | 4 to 6 lanes, two SRAMs each | 4 lanes, 10 SRAMs | 001 |
| Utilization, routed | 53% | 56.5% placed (not routed) | 004 |
| Outline | 1.5:1, fixed at RTL freeze | 2,895 x 1,930 um (not frozen) | 004 |
| Keep-out | W/5 x H/4, empty on every layer | 579 x 482.5 um, empty | 004, `make check-floorplan` |
| Static IR drop at 1.25 x peak | 2% per rail | estimate 1.2% (estimated power, placed design) | not signed off |
| Current density at 1.25 x peak | under 70% of the LEF limit | estimate 48% (hand calculation) | not measured |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | CI, d498371 |
| Coverage | 90% of lines and branches | passes (`signoff --only coverage`, run on 5d79fd6) | not in CI yet |

Closed: the specification and interface, the reference model and its cases,
the full-size RTL at four lanes, the self-checking bench with its mutants,
constraints by mode, the flow through global placement with scan, and the
placed timing bar.

Open: the clock tree, routing, GDS and the hand-off views; the full `signoff`
run and the own scripts for current density, TopMetal2 spacing, the scan
flush and the four-state reset check; RTL freeze and the final outline (a
lane's logic does not fit its 300 um channel, so the lanes are not fenced);
the surviving mutants, which no test can show (`runs/002_mutants.rst`). The IR and
current-density figures above are estimates, not sign-off figures.

## Layout of the repository

| Folder          | Contents                                                      |
|-----------------|---------------------------------------------------------------|
| `rtl/`          | SystemVerilog RTL, one module per file                        |
| `tb/`           | self-checking testbench                                       |
| `model/`        | Python reference model and scene generator                    |
| `tests/cases/`  | generated test inputs and expected beats                      |
| `constraints/`  | SDC by mode (`func.sdc`, `shift.sdc`) and the flow's SDC      |
| `flow/`         | Tcl flow: synthesis, floorplan, power grid, placement         |
| `scripts/`      | own checks that `signoff` does not make                       |
| `signoff/`      | sign-off configuration, locked limits and open items          |
| `runs/`         | table of runs and a record of each run that decided something |

## Tools

The project needs Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator,
Icarus Verilog, KLayout, Python 3.11, GNU make, the IHP SG13G2 PDK in
`$PDK_ROOT`, OpenROAD-flow-scripts' IHP platform in `$FLOW_HOME`, and the
installed `signoff` command, which is the project's sign-off. Only a
`signoff` verdict of SIGNOFF PASS counts as signed off.

## Commands

| Command                 | What it does                                                   |
|-------------------------|----------------------------------------------------------------|
| `bash .ci/run`          | the test command: cases, bench, placement, early sign-off, floorplan check |
| `make cases`            | regenerates `tests/cases` from the model                       |
| `make bench`            | `signoff run` of the lock, design and bench checks             |
| `make place`            | synthesis, floorplan, power grid and global placement          |
| `make early`            | `signoff run --early` on the placed database                   |
| `make check-floorplan`  | floorplan and scan rules on the placed database                |

`build/` holds every product and is not committed. A stage reruns when the
content of its inputs changes.
