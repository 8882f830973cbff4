# Monoceros-RAST

Monoceros-RAST is the coverage rasterizer of an avionics moving-map display
processor. It takes the flattened outlines of a map frame as 64-bit edge
records, accumulates exact signed area and cover per pixel cell in four row
lanes, and sends antialiased spans (row, start x, length, 8-bit coverage) to
the compositor, two per beat. It is one flat hard block, `monoceros_rast`,
of 3,048 x 2,032 um in IHP SG13G2, clocked at 118.8 MHz, with ten SRAM
macros and its own power grid. Release 1.1 adds an at-speed memory test of
the ten SRAMs, started and read over APB (plan section 11, interface
section 8, integration datasheet section 11).

![Routed layout of release 1.1](doc/layout.png)

Release 1.1 is the layout that one `make signoff SIGNOFF_FLAGS=--release`
built from a clean checkout of commit `df8d88e` with an empty `build/`,
with no stage taken from an earlier build (run 051,
`runs/016_release11_signoff.rst`). The checkout lay beside the project's
own, so that `signoff` compared the locked limits. The flow ran
uninterrupted in 2 hours 54 minutes, and the derated timing models' check
and every own check passed. Its sign-off step passed 29 checks and failed
`record` alone: the count of endpoints under the timing exceptions was
3,390 against the 3,386 recorded from an earlier layout, which the RTL
change of `1e03761` had moved (`runs/051_signoff.txt`). With that count
renewed (`77136c6`), `signoff run --release` on run 051's build, with the
lock compared, ended in **SIGNOFF PASS** with 30 checks passed and nothing
open (run 054, `runs/054_signoff.txt`). Every figure below comes from run
051's layout, by the run named in its row. `df8d88e` holds the sources of
the layout; the commits after it change only run records and documents.

Release 1.0 stays buildable at its commit `6f74fee`; its text and results
table are kept in `runs/release_1.0.rst`.

## Release 1.2, in progress

Release 1.2 adds spare cells, a metal revision register and a metal-only
ECO stage (plan section 12, interface section 9, integration datasheet
section 12). It is not released and not signed off. The function, ports,
clocks, modes, outline, keep-out, taps and locked limits are those of
release 1.1.

Closed on main: the specification of the spare groups, shared ties,
revision field and ECO stage, with the design review's findings S1 to S5;
`ID` at 0x4D52_0102 and `METAL_REV` at 0x058 in the RTL, the model and the
bench (all 16 bench items, mutants 28 of 30 and 19 of 20, coverage 99.5%
of lines and 99.4% of branches); the flow's spare groups, tie sharing,
the core register block's region and content-only stage stamps; the own
reports of spares, ties and the edge SRAMs' write registers, with their
fault script; and a `[[fault]]` that a floating spare input fails
`structure`.

The layout of `2a28fdf` (runs 063 to 065, `runs/018_release12.rst`)
holds 122 spare groups of 32 cells (54,454 um2, 3.77% of the cell area):
corridor groups now go only where a register lies over 100 um from every
other group. The ties are shared from 12,081 to 1,705, each driving at most
8 pins within 47.57 um. Utilization is 53.9% (own floorplan check), and the
spare report passes. The largest distance from a register to the nearest
free spare of a kind is 110.7 to 121.2 um in a straight line, against about
100 um in the plan.

Run 065 is release 1.2's layout: one uninterrupted `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of `2a28fdf` beside the
project's own, with an empty `build/` and nothing beside its sign-off step
(10:19 to 14:08 UTC). With the lock compared it passed 30 sign-off checks
(setup +0.377 ns, hold +0.079 ns; `parasitics`, `power`, `ir`, `drc`,
`lvs`, `gatesim` and `faults` among them), the derated timing models'
check and every own check. It failed `record` alone: the wire length,
power (157.5 mW) and excepted endpoints (3,418) moved from release 1.1's
recorded figures. An earlier run of the same commit (064) gave the same
DEF and verdict with other jobs beside its sign-off step. Release 1.2 is
therefore not yet signed off: `signoff run --release` on run 065's build
with the renewed record is still to run.

The metal-only ECO stage (`make eco-metal`, `make eco-metal-signoff`) and
the rehearsal's change (`METAL_REV` at 0xFF and a guard of the edge
stores' memory enable, `eco/rehearsal/`) are on main. Its first run on
run 064's database, whose DEF equals run 065's (066), stopped with its report for want of a free spare
flop within 250 um: the stage's free test counted 70 unused spare flops as
used, because hold repair had put a buffer between their `Q` and the
chain. That test is fixed, and the rehearsal with its sign-off is still to
run. A trial sign-off on run 059's database had passed `equiv`, `frozen`,
`antenna`, `electrical`, `slack`, `lvs`, `drc`, `rtl` and `gatesim`.

Still to do for release 1.2: `signoff run --release` on run 065's build
for SIGNOFF PASS, now that run 067 has renewed `runs/signoff.csv` from its
layout; the rehearsal and its sign-off record; the datasheet's
spare table; and the README's targets table for release 1.2, with
release 1.1's figures moved to `runs/release_1.1.rst` (written).

## Results

The table gives each target of the specification against release 1.1,
with the run that measured it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, `func`, slow corner | 0 ns or better | +0.266 ns | sign-off, 051 |
| Hold, `func` and `shift` | 0 ns or better | +0.080 ns at the fast corner, +0.118 ns typical, +0.180 ns slow | sign-off, 051 |
| Slew, capacitance, fanout | Liberty limits, fanout 8 | no miss | sign-off, 051 |
| Clock pin slew | 150 ps at the typical corner | 84.2 ps worst | sign-off, 051 |
| Port registers' clock skew | within 0.5 ns of their mean | 0.226 ns slow, 0.139 ns typical, 0.100 ns fast | sign-off, 051 |
| Router violations, antennas | none | 0 violations, 0 antenna nets | sign-off, 051 |
| DRC, LVS | clean | 0 markers in 590 rules, LVS pass | sign-off, 051 |
| DRC, the kit's extra rules | clean | all 37 tables and the deck of extra rules ended; markers only inside the SRAMs (open), as in release 1.0: 2,048 `metal1_pin_Offgrid` on the single-port SRAMs' pin rows (the kit's layout) and 14 `M2.c1` in the two-port SRAMs' row decoder, from the deck's deep mode | `make extra-drc`, 057 (`runs/057_extra_drc.txt`) |
| Static IR drop at peak power | 1.6% per rail (2% at 1.25 x peak) | 3.36 mV on VDD, 4.26 mV on VSS (0.25%, 0.32%); 0.32% and 0.40% at 1.25 x peak | sign-off, 051 |
| Current density at 1.25 x peak | under 70% of the LEF limit | worst 23.0% (VDD) and 27.0% (VSS), Metal1 rails; straps and vias 6.7% or less; keep-out ring segments 0.5% or less | `scripts/check_current_density.py`, 051 |
| Power, dense band, fast corner | none set | 145.5 mW (window of the sustained run) | sign-off, 051 |
| Memory test length | stated exactly | 10,240 operation cycles, `BIST_EN` high 10,242 cycles at every macro, `DONE` 10,250 cycles after the start is judged (86.3 us at 118.8 MHz), then 512 cycles of clearing | bench `test=mbist_faults`, sign-off 051 |
| Memory test faults | each flags exactly its own SRAM with the model's first failing address | stuck-at 0 and 1, rising and falling transition, address decoder, three kinds of coupling between neighbouring bits; in the edge SRAMs, on port A reads and on port B writes of the cell SRAMs; every SRAM flagged as the model gives, a fault-free test flags none | bench `test=mbist_faults` on RTL and, in `gatesim`, on the synthesized and placed netlists, sign-off 051 |
| Memory test power, fast corner | measured; drop and density at 1.25 x if above the peak workload | 139.3 mW over the test's window of the bench run, below the peak workload; drop 0.26% on VDD and 0.33% on VSS, current density 26.3% at most at 1.25 times that power | `make test-power`, 055 on 051's layout |
| Rate, record-dense band | at least 834 px per 1,000 cycles | 1,013 | bench `test=sustained`, 051 |
| Rate, span-dense band | at least 834 px per 1,000 cycles | 947 | bench `test=sustained`, 051 |
| Lane activity in the power window | 41% accumulating, 20% sweeping (plan 4.7) | 54.8 to 56.5%, 25.3% | `tb/check_lane_busy.sh`, 051 |
| Cells | about 33,000 estimated, 66,000 at most | 63,058 synthesized (11,146 registers), 86,664 in the final layout without fill | sign-off 051 |
| Utilization, routed | 53% | 53.8% (1,438,344 um2 of cells, 1,505,406 um2 of SRAM) | `scripts/check_floorplan.tcl`, 051 |
| Outline and keep-out | 1.5:1, fixed at RTL freeze | 3,048 x 2,032 um, keep-out 609.6 x 508 um, empty; lanes inside their regions; lane channels 133 rows, tier gap 44.8 um | `scripts/check_floorplan.tcl` and the floorplan stage, 051 |
| SRAM clock lead | about 0.5 ns | 0.55 to 0.78 ns | 051, `cts_sram_clocks.rpt` |
| SRAM clock pins of a port | within 20 ps of each other | 18 ports at three corners, the two pins at most 0.001 ns apart | `scripts/check_sram_clocks.sh`, 051 |
| Scan | eight chains, none across a domain | 8 chains, 11,146 flops, flushed on the final netlist | `scripts/scan_flush.py`, 051 |
| Four-state reset | no unknown control output | none, SRAMs starting unknown | `scripts/check_reset_x.sh`, 051 and CI |
| TopMetal2 spacing, TM2.bR | 5.0 um beside lines over 5 um | 5.000 um smallest, 0 misses | `scripts/check_tm2_spacing.py`, 051 |
| Timing models against the flat netlist | within 20 ps | derated models within 1 ps at every port and corner; the flow's models +0.259 ns on input setup at the slow corner, within 1 ps without the derates on either side | derated: `make signoff`, 051; the flow's: 056 |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | sign-off, 051, and CI |
| Coverage | 90% of lines and branches | 99.5% of lines, 99.4% of branches | sign-off, 051, and CI |

## Closed and open

Closed for release 1.1: the specification, interface, design review and
integration datasheet (`doc/`), with the memory test's plan, registers and
outcomes; the reference model and its cases; the RTL with `rast_mbist` and a
checker behind each SRAM wrapper; the self-checking bench with injected SRAM
faults, its mutants and coverage; constraints by mode; the flow from
synthesis to GDS and the hand-off views, with timing models that carry the
OCV margins of their inputs; the release sign-off with the lock compared;
the memory test's power with its drop and current density; and the own
checks for what `signoff` does not measure (scan flush, four-state reset,
floorplan rules on the routed layout, lane activity in the power window,
both clock pins of every SRAM port, current density with the keep-out's ring
segments, TopMetal2 spacing).

Open:

- Nothing of the specification's targets. The kit's extra DRC rules mark
  2,062 places inside the SRAMs on release 1.1's GDS, as on release 1.0's
  (run 057), which the block cannot change: the 2,048 offgrid pins are the
  kit's layout, and the 14 `M2.c1` markers come from the deck's deep mode
  (`runs/013_sram_drc.rst`). Both stay open, and the chip's own run of the
  deck meets them again.
- The deck of extra rules ran in tiles with a 60 um halo, not on the whole
  die, as for release 1.0: a rule that reaches further than the halo could
  miss a marker near a cut. On the layers that the block draws the deck
  reaches 20 um at most.

Left to the chip, as `doc/integration.rst` section 8 says: metal fill and
the density rules (the block has filler cells only), and DRC and LVS inside
the SRAMs, which sign-off treats as black boxes.

Known weaknesses that no check fails:

- Of 36,700 compare points of the RTL-to-netlist check, 43 rest on 20,000
  random cycles rather than a proof (sign-off's own note).
- Three mutants survive in the draw, which the bars allow
  (`runs/015_release11.rst`): a lane link's `lane_clear` without reset
  (14), which `make prove-mutants` proves equal to the design with
  `scan_mode` at 0, as the specification holds it during a test; the
  walker's 91, proved equal as in release 1.0; and the merger queue's
  `stored` stuck at 0 (15), argued only, with every output equal in all
  twelve bench runs and its proof undecided.
- `DONE` is held to its cycle only within a few cycles through APB; the
  `BIST_EN` window and every operation are checked to the cycle.
- The bench raises `scan_en` during a test only between clock edges, since
  on the stitched netlist a level across an edge is a scan shift.
- The injected faults act only while `BIST_EN` is high, and a transition or
  coupling fault takes its first write or read of the word as its start.
- The start in the very cycle that a record is taken is reached by a sweep
  of offsets, which hit it in two steps with the bench's seed.
- A checker of 64 bits maps to 130 cells, against about 60 estimated.
- The ECO's own fanout report counts antenna diodes as loads, which
  sign-off does not, so it lists buffers that sign-off passes.
- The current-density figures rest on `signoff`'s current files, with each
  via array's current shared evenly over its cuts.
- The power window keeps every lane accumulating in 55 to 57% of its cycles
  but sweeping in only 25%, so it is not the busiest a lane can be.
- The derated timing models' input margins come from the same flat timing
  sessions that their check compares with, so for the inputs the check
  shows that each margin reached its arcs; the flow's models, without the
  derates on either side, agree with the netlist within 1 ps
  (`doc/integration.rst` section 9).
- The edge SRAMs' shared write register lay up to 1,171 um from the far
  SRAM's pins in release 1.0 (6 ns of setup slack, buffered at placement)
  and up to 1,312 um in release 1.1 (`scripts/report_edge_writes.tcl` on
  run 051's final database); run 059 has 993 um.

The history before release 1.0, with the figures of the earlier layouts,
is in `runs/history.rst`, release 1.0's results in `runs/release_1.0.rst`,
and every run in `runs/runs.rst`.

## Build and sign-off

The project needs Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator,
Icarus Verilog 13, KLayout with its Python module, Python 3.11, GNU make,
jq, the IHP SG13G2 PDK in `$PDK_ROOT`, OpenROAD-flow-scripts' IHP platform
in `$FLOW_HOME`, and the installed `signoff` command, which is the
project's sign-off. Only a `signoff` verdict of SIGNOFF PASS counts as
signed off.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: cases, the test power configuration, bench, mutants, coverage, reset and lane checks, placement, early sign-off, floorplan checks, and the fail tests of the floorplan and extra DRC checks |
| `make signoff` | synthesis to GDS and the views, the whole `signoff` run, the derated timing models and their check, and the own checks; `SIGNOFF_FLAGS=--release` applies the release bars |
| `make final` | the flow alone, to the final database, GDS and views |
| `signoff run signoff/monoceros_rast.toml --release -D flow=build/flow --out build/signoff/release` | the release sign-off of a built layout |
| `make test-power` | the memory test's power over its window at the fast corner, then drop and current density at 1.25 times that power, on a built layout |
| `make prove-mutants` | the equivalence proofs of the surviving mutants 14, 91 and 110 |
| `make extra-drc` | the kit's DRC tables and its deck of extra rules (in tiles) on the GDS, with the markers by rule and cell |
| `make extra-drc-sram` | the same tables and deck on each kit SRAM alone, in each orientation that the block uses |
| `make views-ocv`, `make check-timing-model` | the derated timing models from the views as built, and their check against the flat netlist at each corner |
| `make own-checks` | the own checks alone, on a built layout |
| `make check-spares`, `make check-spares-fault` | the spare, tie, revision and edge-write reports of the final database, and their fail test on broken copies |

Run times depend on the machine. On the 15-core machine of run 051, at the
default of 8 threads, `make signoff` took 3 hours 44 minutes: 18 minutes to
global route, 45 minutes of detailed routing, 1 hour 44 minutes for three
ECO rounds, 6 minutes for the final stage and views, 41 minutes for the
sign-off run with the timing models beside it, and 9 minutes of own checks.
`make test-power` takes about 20 minutes on five jobs, and `make extra-drc`
about four hours: the tables about two hours on three cores, the tiles up
to 1 hour 48 minutes on eight. Run nothing beside the sign-off step: two
sign-off runs and the extra DRC together exhausted the machine's 47 GB.

`build/` holds every product and is not committed. A stage reruns when the
content of its inputs changes, whatever their dates or paths, so a make
command from another checkout or with another `FLOW_BUILD` takes a
finished build's stages as they stand (run 060). The hand-off views are written to `build/flow/views/` and
described in `doc/integration.rst`.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, design review, integration datasheet, layout picture |
| `rtl/`, `tb/`, `model/` | SystemVerilog RTL, self-checking bench, Python reference model |
| `tests/cases/` | generated test inputs and expected beats, and hand-written inputs of the fail tests |
| `constraints/`, `flow/` | SDC by mode and the flow's SDC; Tcl flow from synthesis to the views |
| `scripts/` | own checks that `signoff` does not make, and report generators |
| `signoff/` | sign-off configuration and locked limits |
| `runs/` | table of runs (`runs.rst`), a record of each run that decided something, release 1.0's and 1.1's results (`release_1.0.rst`, `release_1.1.rst`), and the history before release 1.0 (`history.rst`) |
