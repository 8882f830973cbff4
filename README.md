# Monoceros-RAST

Monoceros-RAST is the coverage rasterizer of an avionics moving-map display
processor. It takes the flattened outlines of a map frame as 64-bit edge
records, accumulates exact signed area and cover per pixel cell in four row
lanes, and sends antialiased spans (row, start x, length, 8-bit coverage) to
the compositor, two per beat. It is one flat hard block, `monoceros_rast`,
of 3,048 x 2,032 um in IHP SG13G2, clocked at 118.8 MHz, with ten SRAM
macros and its own power grid. Release 1.1 added an at-speed memory test of
the ten SRAMs, started and read over APB. Release 1.2 adds groups of spare
cells, a metal revision register and a metal-only ECO stage, so that a
fault found after tapeout can be fixed with new metal masks on the same
base layers (plan section 12, interface section 9, integration datasheet
section 12).

Release 1.2.1 mends the APB side's view of the core reset after an APB
reset and moves the setup's slope pipeline, the block's densest logic in
power, against the keep-out for the chip's temperature monitor.

![Routed layout of release 1.2.1](doc/layout.png)

Release 1.2.1 is not signed off, because its keep-out target is missed: the
densest 300 x 300 um window of the die, 107.2 mW/mm2, lies 192 um north of
the keep-out (open, below, and `signoff/pending`). Its release run, run
082, ended in SIGNOFF PASS, so every check that the `signoff` command makes
passed.

Release 1.2.1 is the layout that one `make signoff
SIGNOFF_FLAGS=--release` built from a clean checkout of commit `61b788a`
with an empty `build/`, with no stage taken from an earlier build (run
082, `runs/020_keepout.rst`). The checkout lay beside the project's own,
so that `signoff` compared the locked limits. The flow ran uninterrupted
in 2 hours 11 minutes (06:41:52 to 08:53:22 UTC). Run 084's extra DRC ran
beside its flow stages from 07:23 to 08:33, and a CI run of commit
`022b8df` from 08:33 through the first 2.5 minutes of its sign-off step,
when it was stopped (08:55:47); nothing else ran beside the sign-off step
or the own checks, which ended at 09:31:34. The sign-off step ended in
**SIGNOFF PASS** with 31 checks passed
(`runs/082_signoff.txt`), and the derated timing models' check and every
own check passed. Its final DEF is byte for byte that of run 080, built
from `cda6349`, whose sign-off passed every check but `record`
(`runs/080_signoff.txt`); the one commit between them, `61b788a`, holds
the figures that run 081 recorded from run 080's build. Run 082's sign-off
figures equal run 080's. Every figure below comes from that layout, by the
run named in its row. The commits after `61b788a` change run records and
documents, add the list of misses (`signoff/pending`), regenerate the
datasheet's pin and spare tables and the layout picture from run 080's
build, and change what the layout does not depend on: the metal-only ECO
stage's fanout handling, the bench's way of taking an expected metal
revision from a define, the ECO rehearsal's recorded figures (runs 085 to
089), and CI's layout steps, which run beside the bench.

Release 1.2.1 differs from release 1.2 in two places.

- The synchronizers that bring the core reset level and the handshake's
  acknowledge into `pclk` have no reset and follow the core through an
  APB reset (plan section 5). In release 1.2 they were reset by `presetn`,
  so for two `pclk` edges after every APB reset the slave took the core
  for running whatever `rst_n` was: `STATUS` bit 0 read 0 while `rst_n`
  was low, and a `CONFIG` write taken then could complete with
  `apb_pslverr` and still take effect once the core left its reset. The
  bench's `apb_reset` run releases `presetn` first, with `rst_n` released
  at each quarter `pclk` period up to eight periods later, and checks
  `STATUS`, the error response and that a failed `CONFIG` write leaves
  `CONFIG` at 0; that case fails on release 1.2's RTL.
- The slope pipeline takes the rows directly north of the keep-out, its
  slope divider and carry registers in the lowest of them, and the edge
  SRAMs face each other above it across the rest of the setup (plan
  section 8.2). With the sign-off's peak workload at the fast corner, the
  300 um north of the keep-out draws 42.4 mW/mm2 (2.5 in release 1.2)
  against a die mean of 25.5 mW/mm2, but the densest 300 x 300 um window,
  107.2 mW/mm2, lies 192 um north of the keep-out, so the monitor still
  does not sit at the block's hottest spot (open, below).

`ID` still reads 0x4D52_0102 and `METAL_REV` 0, as in release 1.2, so
software cannot tell the two releases apart: release 1.2.1 changes no
register field.

Release 1.2 is rebuilt from `b8be43c`, where its ECO rehearsal also runs
on its build; its text and results table are kept in
`runs/release_1.2.rst`. From `a09d855` on, the rehearsal runs on release
1.2.1's build (below). Release 1.1 stays buildable at its commit
`df8d88e`, and release 1.0 at `6f74fee`; their text and results tables are
kept in `runs/release_1.1.rst` and `runs/release_1.0.rst`.

## Spare cells and metal-only fixes

Release 1.2.1 places 119 groups of 32 spare cells on a grid of about 150
um, each inside its region's fence: 15 in each lane region, 10 in each of
the slope pipeline's two regions, 5 in the setup channel, 12 in the
merger, 4 each in the APB and core register regions, 5 in the memory test
controller and 9 in the corridors between them. A group holds
two scan flops with reset, a clock gate, NAND, NOR, inverters,
multiplexers, XOR, AOI and OAI gates, buffers, three delay cells and a
diode; its inputs sit on the group's own ties, and its flops are on the
ungated register tree and in their region's scan chain. The table of
groups with their places is in the integration datasheet, section 12,
generated from run 080's database. Tie cells are shared, at most 8 pins
within 50 um, which takes 12,085 ties down to 1,723.

`ID` reads 0x4D52_0102 and `METAL_REV` (0x058) reads 0 in releases 1.2
and 1.2.1.
Each bit of `METAL_REV` comes from a kept pair of tie cells beside
`apb_prdata`, so a metal fix moves the bit from one tie to the other.

`make eco-metal` takes a committed change list (an RTL patch and the
netlist change onto spares) and a routed database. It maps each new cell to
the nearest free spare of its kind within 250 um, routes only the changed
nets around the held wiring of all others, mends hold, long nets and
antennas in rounds with spare delay cells, buffers, layer jumps and spare
diodes, and stops with a report when no spare is in reach or a changed
net passes the fanout limit, which a buffer cannot mend. It touches no
fill, runs no legalizer, resizes nothing and inserts no cell.
`make eco-metal-signoff` signs the result off on a configuration whose
`[frozen]` section holds the base layers, pins and outline to the start
database.

The rehearsal (`eco/rehearsal/`) sets `METAL_REV` to 0xFF and guards each
edge store's functional memory enable while its memory test enable is high
and in the cycle after, with a refusal flag read as a failed memory test.
`make eco-metal ECO_START=<release build>/flow/final.odb` runs it on
release 1.2.1's final database, from commit `a09d855` on. On run 082's
database it took 17 minutes (run 087): it mapped the two guards' 18 cells
onto spares of three groups, among them a spare gate 484 um from its load,
spare flops as registers with and without reset, a multiplexer on each
edge SRAM's `A_MEN`, and a net of 474 um onto a spare input; it routed 50
nets around the held wiring of all others, and its round found nothing to
mend. Its sign-off (run 089) ended in **SIGNOFF PASS** with 31 checks:
`frozen` with no change to the base layers, pins or outline and no cell
added, removed, resized or moved, `equiv` and `rtl` against the changed
RTL, `bench` and `gatesim` reading `METAL_REV` as 0xFF, `slack`,
`electrical`, `power`, `ir`, `antenna`, `drc`, `lvs` and `record`
(`runs/021_eco_rehearsal.rst`, `runs/089_signoff.txt`). The stage's first
run on that database (runs 085 and 086) had put a refusal flag's reset on
a buffer net already at the fanout limit of 8, which its round did not
check and sign-off's `electrical` failed; commit `c46ac1e` mends both.

## Results

The table gives each target of the specification against release 1.2.1,
with the run that measured it. "Sign-off, 080" is the `signoff` run of run
080; own checks are named by their script and ran in run 080's `make
signoff`. Run 082, the release run, built the same final DEF, and its
sign-off and own checks gave the same figures (`runs/082_signoff.txt`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, `func`, slow corner | 0 ns or better | +0.180 ns | sign-off, 080 |
| Hold, `func` and `shift` | 0 ns or better | +0.080 ns at the fast corner, +0.159 ns typical, +0.262 ns slow | sign-off, 080 |
| Slew, capacitance, fanout | Liberty limits, fanout 8 | no miss | sign-off, 080 |
| Clock pin slew | 150 ps at the typical corner | 68.2 ps worst | sign-off, 080 |
| Port registers' clock skew | within 0.5 ns of their mean | 0.174 ns slow, 0.105 ns typical, 0.073 ns fast | sign-off, 080 |
| Router violations, antennas | none | 0 violations, 0 antenna nets | sign-off, 080 |
| DRC, LVS | clean | 0 markers in 590 rules, LVS pass | sign-off, 080 |
| DRC, the kit's extra rules | clean | all 37 tables and the deck of extra rules ended; markers only inside the SRAMs (open): 2,048 `metal1_pin_Offgrid` on the single-port SRAMs' pin rows (the kit's layout) and 14 `M2.c1` in the two-port SRAMs' row decoder, from the deck's deep mode | `make extra-drc`, 084 on 080's GDS (`runs/084_extra_drc.txt`) |
| Static IR drop at peak power | 1.6% per rail (2% at 1.25 x peak) | 3.77 mV on VDD, 4.71 mV on VSS (0.29%, 0.36%); 0.36% and 0.45% at 1.25 x peak, scaled from the static run | sign-off, 080 |
| Current density at 1.25 x peak | under 70% of the LEF limit | worst 31.7% (VDD) and 22.4% (VSS), Metal1 rails; straps and vias 7.7% or less; keep-out ring segments 0.7% or less | `scripts/check_current_density.py`, 080 |
| Power, dense band, fast corner | none set | 158.1 mW (window of the sustained run) | sign-off, 080 |
| Power density beside the keep-out | the monitor at the hottest spot | 42.4 mW/mm2 in the 300 um north of the keep-out, 27.7 mW/mm2 within 300 um of it, die mean 25.5 mW/mm2; densest 300 um window 107.2 mW/mm2, 192 um north of it (open) | `make report-power-density`, 083 on 080's layout and power |
| Memory test length | stated exactly | 10,240 operation cycles, `BIST_EN` high 10,242 cycles at every macro, `DONE` 10,250 cycles after the start is judged (86.3 us at 118.8 MHz), then 512 cycles of clearing | bench `test=mbist_faults`, sign-off 080 |
| Memory test faults | each flags exactly its own SRAM with the model's first failing address | stuck-at 0 and 1, rising and falling transition, address decoder, three kinds of coupling between neighbouring bits; every SRAM flagged as the model gives, a fault-free test flags none | bench `test=mbist_faults` on RTL and, in `gatesim`, on the synthesized and final netlists, sign-off 080 |
| Memory test power, fast corner | measured; drop and density at 1.25 x if above the peak workload | 150.8 mW over the test's window of the bench run, below the peak workload; drop 0.27% on VDD and 0.33% on VSS, current density 32.5% at most at 1.25 times that power | `make test-power`, 083 on 080's layout |
| APB access after an APB reset with the core in reset | `STATUS` bit 0 is 1, a core register access fails with no effect | `presetn` released first, `rst_n` at each quarter `pclk` period up to 8 periods later: `STATUS`, `apb_pslverr` and `CONFIG` as specified | bench `test=apb_reset` on RTL and, in `gatesim`, on the synthesized and final netlists, sign-off 080 |
| Rate, record-dense band | at least 834 px per 1,000 cycles | 1,013 | bench `test=sustained`, 080 |
| Rate, span-dense band | at least 834 px per 1,000 cycles | 947 | bench `test=sustained`, 080 |
| Lane activity in the power window | 41% accumulating, 20% sweeping (plan 4.7) | 54.8 to 56.5%, 25.3% | `tb/check_lane_busy.sh`, 080 |
| `ID` and `METAL_REV` after reset | 0x4D52_0102 and 0 | read exactly, on RTL and on the synthesized and final netlists | bench, sign-off 080 |
| Cells | about 33,000 estimated, 66,000 at most | 63,093 synthesized (11,146 registers); 80,781 in the final layout without fill, 3,808 of them in the spare groups | sign-off and final area report, 080 |
| Utilization, routed | 53% | 53.7% (1,435,766 um2 of cells, 1,505,406 um2 of SRAM) | `scripts/check_floorplan.tcl`, 080 |
| Spare cells | groups on a grid of about 150 um in every standard-cell region, inside its fence; reach about 100 um | 119 groups of 32 cells in 12 regions, 53,115 um2 (3.70% of the cell area), all free; largest distance from a register to the nearest free spare of a kind 111.1 to 121.4 um straight, 152.2 to 168.3 um Manhattan | `scripts/report_spares.tcl`, 080 |
| Tie cells | shared, at most 8 pins within 50 um; spare and revision ties not shared | 11,309 tie-high and 776 tie-low before sharing; 1,580 and 143 after, at most 8 pins, farthest pin 47.45 um; 833 spare and 16 revision ties of their own | `scripts/report_spares.tcl`, 080 |
| Metal-only ECO, `frozen` | no cell added or moved; base layers, pins and outline kept | `frozen` passed with 0 changes to base layers, pins and outline; 0 cells added, removed, resized or moved; 53 nets changed; SIGNOFF PASS | `make eco-metal-signoff`, 089, on run 087's ECO of 082's database |
| Outline and keep-out | 1.5:1, fixed at RTL freeze | 3,048 x 2,032 um, keep-out 609.6 x 508 um, empty; lanes inside their regions; lane channels 133 rows, tier gap 44.8 um | `scripts/check_floorplan.tcl` and the floorplan stage, 080 |
| SRAM clock lead | about 0.5 ns | 0.505 to 0.735 ns | 080, `cts_sram_clocks.rpt` |
| SRAM clock pins of a port | within 20 ps of each other | 18 ports at three corners, the two pins 0.000 ns apart at most | `scripts/check_sram_clocks.sh`, 080 |
| Scan | eight chains, none across a domain | 8 chains, 11,384 flops, flushed on the final netlist | `scripts/scan_flush.py`, 080 |
| Four-state reset | no unknown control output | none, SRAMs starting unknown | `scripts/check_reset_x.sh`, 080 and CI |
| TopMetal2 spacing, TM2.bR | 5.0 um beside lines over 5 um | 5.000 um smallest, 0 misses | `scripts/check_tm2_spacing.py`, 080 |
| Timing models against the flat netlist | within 20 ps | derated models within 1 ps at every port and corner | `make signoff`, 080 |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | sign-off, 080, and CI |
| Coverage | 90% of lines and branches | 99.5% of lines, 99.4% of branches | sign-off, 080, and CI |

## Closed and open

Closed for release 1.2.1: the APB side's view of the core reset through an
APB reset, mended in RTL with its bench case and laid out; the
slope pipeline's regions north of the keep-out, with the power density
beside the keep-out and at the die's densest place stated from the routed
layout's power (plan section 8.2, integration datasheet section 4); the
kit's extra DRC rules on the new GDS; the release run with the lock
compared, whose `signoff` run passed (run 082); and the metal-only ECO
rehearsal on release 1.2.1's database, whose `signoff` run passed (run
089). What release 1.2 closed
(`runs/release_1.2.rst`) was measured again on release 1.2.1's layout, as
the table shows, except the flow's own timing models without derates (run
056, release 1.1).

Open:

- The keep-out for the chip's temperature monitor is not at the block's
  hottest spot. On release 1.2.1's layout the 300 um north of it draws
  42.4 mW/mm2, 1.7 times the die's mean of 25.5 mW/mm2, but the densest
  300 x 300 um window, 107.2 mW/mm2 from (500, 700) to (800, 1,000) um,
  lies 192 um north of its edge (run 083 on run 080's layout and power,
  `make report-power-density`). Of that window's 9.7 mW the carry
  registers draw 3.6 mW and the clock tree's buffers 4.4 mW: the placer
  puts most of the carry registers in the upper part of the divider's
  rows, toward the rest of the pipeline above them, and the rows below
  700 um, with part of the slope divider, draw 24.5 mW/mm2. Three
  floorplans were tried (runs 075 to 077, `runs/020_keepout.rst`): the
  pipeline in one region put its densest window 392 um north of the
  keep-out, a second box east of the keep-out missed setup by 8.42 ns at
  placement, and the divider and carry in the lowest rows, release 1.2.1's
  floorplan, brought it to 192 um. The rows within 62.8 um of the keep-out
  hold the core ring and no cells. The miss stands in `signoff/pending`
  under `keepout_hotspot`, and it keeps release 1.2.1 from being signed
  off.
- The kit's extra DRC rules mark 2,062 places inside the SRAMs on release
  1.2.1's GDS (run 084), which the block cannot change: the 2,048 offgrid
  pins are the kit's layout, and the 14 `M2.c1` markers (19 on release
  1.2's) come from the deck's deep mode (`runs/013_sram_drc.rst`). Both
  stay open, and the chip's own run of the deck meets them again. That
  deck ran in tiles with a 60 um halo, not on the whole die: a rule that
  reaches further than the halo could miss a marker near a cut. On the
  layers that the block draws the deck reaches 20 um at most.

Left to the chip, as `doc/integration.rst` section 8 says: metal fill and
the density rules (the block has filler cells only), and DRC and LVS inside
the SRAMs, which sign-off treats as black boxes.

Known weaknesses that no check fails:

- `ID` and `METAL_REV` read the same in releases 1.2 and 1.2.1, so
  software cannot tell whether a part has the APB side's fault of release
  1.2.
- The largest distance from a register to the nearest free spare of a
  kind is 111.1 to 121.4 um in a straight line, against about 100 um in
  the plan. The far registers sit in the slope divider's and carry
  registers' rows north of the keep-out (run 080).
- In the ECO stage's routing, a spare pin under another net's Metal2 can
  release held nets, which the next pass then routes too (3 in run 087).
- The ECO rehearsal's round has found nothing to mend on either release,
  so the stage's use of spare delay cells, buffers, layer jumps and spare
  diodes has not run.
- Of 36,700 compare points of the RTL-to-netlist check, 43 rest on 20,000
  random cycles rather than a proof (sign-off's own note).
- Three mutants survive in the draw, which the bars allow
  (`runs/015_release11.rst`): a lane link's `lane_clear` without reset
  (14), which `make prove-mutants` proves equal to the design with
  `scan_mode` at 0, as the specification holds it during a test; the
  walker's 91, proved equal as in release 1.0; and the merger queue's
  `stored` stuck at 0 (16 in this draw), argued only, with every output
  equal in all twelve bench runs and its proof undecided.
- `DONE` is held to its cycle only within a few cycles through APB; the
  `BIST_EN` window and every operation are checked to the cycle.
- The bench raises `scan_en` during a test only between clock edges, since
  on the stitched netlist a level across an edge is a scan shift.
- The injected faults act only while `BIST_EN` is high, and a transition or
  coupling fault takes its first write or read of the word as its start.
- The start in the very cycle that a record is taken is reached by a sweep
  of offsets, which hit it in two steps with the bench's seed.
- A checker of 64 bits maps to 130 cells, against about 60 estimated.
- The timer's fanout reports, in the flow's ECO rounds and the metal-only
  stage's electrical search, count antenna diodes as loads, which sign-off
  does not, so they list buffers that sign-off passes. The metal-only
  stage counts a changed net's loads again without diodes before it stops
  on one.
- The current-density figures rest on `signoff`'s current files, with each
  via array's current shared evenly over its cuts.
- The power window keeps every lane accumulating in 55 to 57% of its cycles
  but sweeping in only 25%, so it is not the busiest a lane can be.
- The derated timing models' input margins come from the same flat timing
  sessions that their check compares with, so for the inputs the check
  shows that each margin reached its arcs. The flow's models without the
  derates agreed with the netlist within 1 ps on release 1.1's layout
  (run 056); that comparison has not run on release 1.2's or 1.2.1's.
- The edge SRAMs' shared write registers lie up to 460 um from the far
  SRAM's pins (`scripts/report_edge_writes.tcl`, 080), against 993 um in
  release 1.2.

The history before release 1.0, with the figures of the earlier layouts,
is in `runs/history.rst`, the results of releases 1.0, 1.1 and 1.2 in
`runs/release_1.0.rst`, `runs/release_1.1.rst` and `runs/release_1.2.rst`,
and every run in `runs/runs.rst`.

## Build and sign-off

The project needs Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator,
Icarus Verilog 13, KLayout with its Python module, Python 3.11, GNU make,
jq, the IHP SG13G2 PDK in `$PDK_ROOT`, OpenROAD-flow-scripts' IHP platform
in `$FLOW_HOME`, and the installed `signoff` command, which is the
project's sign-off. The design is signed off when one `make signoff` run
from a clean checkout gives SIGNOFF PASS at every level and the project's
own checks pass, with no target of the specification missed. Until then
each miss stands in `signoff/pending` with its figure, under a key without
a colon where one of the project's own scripts measures it.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: cases, the test power configuration, bench, mutants, coverage, reset and lane checks, placement, early sign-off, floorplan checks, and the fail tests of the floorplan and extra DRC checks, with the layout steps beside the bench |
| `make signoff` | synthesis to GDS and the views, the whole `signoff` run, the derated timing models and their check, and the own checks; `SIGNOFF_FLAGS=--release` applies the release bars |
| `make final` | the flow alone, to the final database, GDS and views |
| `signoff run signoff/monoceros_rast.toml --release -D flow=build/flow --out build/signoff/release` | the release sign-off of a built layout |
| `make test-power` | the memory test's power over its window at the fast corner, then drop and current density at 1.25 times that power, on a built layout |
| `make prove-mutants` | the equivalence proofs of the surviving mutants 14, 91 and 110 |
| `make extra-drc` | the kit's DRC tables and its deck of extra rules (in tiles) on the GDS, with the markers by rule and cell |
| `make extra-drc-sram` | the same tables and deck on each kit SRAM alone, in each orientation that the block uses |
| `make views-ocv`, `make check-timing-model` | the derated timing models from the views as built, and their check against the flat netlist at each corner |
| `make own-checks` | the own checks alone, on a built layout |
| `make report-power-density` | power density within 300 um of the keep-out and in the densest tile and window of the die, from the last sign-off run's instance power on the final database |
| `make estimate-power-density POWER_DENSITY_STAGE=cts` | the same report as an estimate on an earlier stage's database, with the cells that later stages added left out and counted; it fails when they carry over a tenth of the power |
| `make check-spares`, `make check-spares-fault` | the spare, tie, revision and edge-write reports of the final database, and their fail test on broken copies |
| `make doc-spares SPARES_OUT=build/spares DOC_SPARES_RUN="run N"` | the datasheet's spare table (`doc/integration_spares.rst`) from the group table of the last `make check-spares` |
| `make eco-metal ECO_START=<final.odb>` | the metal-only ECO of the change folder `ECO_CHANGE` (default `eco/rehearsal`) on a routed database, to a new database, GDS and views in `build/eco_metal/` |
| `make eco-metal-signoff ECO_START=<final.odb>` | the sign-off of that ECO, with `frozen` against the start database (`signoff/monoceros_rast_rehearsal.toml`) |
| `make eco-metal-nets` | driver, loads and farthest load of each net that the ECO changed, on its final database |

Run times depend on the machine. On the 15-core machine of run 080, at the
default of 8 threads and 12 sign-off jobs, `make signoff` took 3 hours 13
minutes: 17 minutes to global route, 33 minutes of detailed routing and
antenna repair, 95 minutes for three ECO rounds, 4 minutes for the final
stage, GDS and views, 35 minutes for the sign-off run with the timing
models beside it (run 081 ran beside its last 25 minutes), and 9 minutes
of own checks. Run 082, the release run of the same layout, took 2 hours
50 minutes: 16 minutes to global route, 30 minutes of detailed routing and
antenna repair, 81 minutes for the ECO rounds, 4 minutes for the final
stage, GDS and views, 32 minutes for the sign-off run and 7 minutes of own
checks. Release 1.2's layout took 2 hours 14 minutes on the same machine
(run 068), 56 minutes of it in the ECO rounds. `make test-power` took
about 17 minutes on four jobs (run 083), and the two parts of `make
extra-drc`, run side by side, 44 and 48 minutes (run 072); beside a flow
run of eight threads they took 61 and 67 minutes (run 084); on the machine
of run 051 the extra DRC took about four hours. Run nothing beside the
sign-off step: two sign-off runs and the extra DRC together exhausted the
machine's 47 GB.

`build/` holds every product and is not committed. A stage reruns when the
content of its inputs changes, whatever their dates or paths, so a make
command from another checkout or with another `FLOW_BUILD` takes a
finished build's stages as they stand (run 060). The hand-off views are
written to `build/flow/views/` and described in `doc/integration.rst`.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, design review, integration datasheet, layout picture |
| `rtl/`, `tb/`, `model/` | SystemVerilog RTL, self-checking bench, Python reference model |
| `tests/cases/` | generated test inputs and expected beats, and hand-written inputs of the fail tests |
| `constraints/`, `flow/` | SDC by mode and the flow's SDC; Tcl flow from synthesis to the views |
| `scripts/` | own checks that `signoff` does not make, and report generators |
| `signoff/` | sign-off configurations (the block, the memory test's power, the ECO rehearsal), locked limits and the pending list of misses |
| `eco/` | change folders of the metal-only ECO stage: `eco/rehearsal/` holds the rehearsal's RTL patch, netlist change and description |
| `runs/` | table of runs (`runs.rst`), a record of each run that decided something, the text and results of releases 1.0 to 1.2 (`release_1.0.rst`, `release_1.1.rst`, `release_1.2.rst`), and the history before release 1.0 (`history.rst`) |
