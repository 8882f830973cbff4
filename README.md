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

The design is placed, not routed, and is not signed off. The figures are
being brought up to date with the flow.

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
