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

![Routed layout of release 1.2](doc/layout.png)

Release 1.2 is the layout that one `make signoff SIGNOFF_FLAGS=--release`
built from a clean checkout of commit `b8be43c` with an empty `build/`, with
no stage taken from an earlier build (run 068,
`runs/019_release12_signoff.rst`). The checkout lay beside the project's
own, so that `signoff` compared the locked limits. The flow ran
uninterrupted in 1 hour 40 minutes, and nothing else ran beside its
sign-off step or its own checks. The sign-off step ended in
**SIGNOFF PASS** with 31 checks passed and nothing open
(`runs/068_signoff.txt`), and the derated timing models' check and every
own check passed. Its final DEF is byte for byte that of runs 063 to 065,
built from `2a28fdf`: the commits from `2a28fdf` to `b8be43c` change the
ECO stage's free test, which the flow does not run, the recorded figures
of `runs/signoff.csv`, and run records. Every figure below comes from run
068's layout, by the run named in its row. The commits after `b8be43c`
change run records, documents, two reports that no flow stage reads (`make
eco-metal-nets`, `make report-power-density`), and the APB side's mend
below, which is not laid out.

Release 1.2's layout has a fault of the APB side that main mends in RTL
(`6b6c4a3`) but has not laid out. The synchronizers that bring the core
reset level and the handshake's acknowledge into `pclk` were reset by
`presetn`, so for two `pclk` edges after every APB reset the slave took the
core for running whatever `rst_n` was: `STATUS` bit 0 read 0 while `rst_n`
was low, and a `CONFIG` write taken then could complete with `apb_pslverr`
and still take effect once the core left its reset. On main the two
synchronizers have no reset and follow the core through an APB reset (plan
section 5), and the bench's `apb_reset` run releases `presetn` first with
`rst_n` released at each quarter `pclk` period up to eight periods later;
that case fails on release 1.2's RTL and passes on main's. A new layout of
main's RTL, with power-dense logic moved against the keep-out, and its
sign-off are open.

Release 1.2 is rebuilt from `b8be43c`, and its ECO rehearsal
(`eco/rehearsal/`, `make eco-metal`) runs at that commit on that build;
`make signoff` on main builds the mended RTL. Release 1.1 stays buildable
at its commit `df8d88e`, and release 1.0 at `6f74fee`; their text and
results tables are kept in `runs/release_1.1.rst` and
`runs/release_1.0.rst`.

## Spare cells and metal-only fixes

Release 1.2 places 122 groups of 32 spare cells on a grid of about 150 um,
each inside its region's fence: 15 in each lane region, 25 in the setup,
12 in the merger, 4 each in the APB and core register regions, 5 in the
memory test controller and 12 in the corridors between them. A group holds
two scan flops with reset, a clock gate, NAND, NOR, inverters,
multiplexers, XOR, AOI and OAI gates, buffers, three delay cells and a
diode; its inputs sit on the group's own ties, and its flops are on the
ungated register tree and in their region's scan chain. The table of
groups with their places is in the integration datasheet, section 12,
generated from run 068's database. Tie cells are now shared, at most 8
pins within 50 um, which took 12,081 ties down to 1,705.

`ID` reads 0x4D52_0102 and `METAL_REV` (0x058) reads 0 in release 1.2.
Each bit of `METAL_REV` comes from a kept pair of tie cells beside
`apb_prdata`, so a metal fix moves the bit from one tie to the other.

`make eco-metal` takes a committed change list (an RTL patch and the
netlist change onto spares) and a routed database. It maps each new cell to
the nearest free spare of its kind within 250 um, routes only the changed
nets around the held wiring of all others, mends hold, long nets and
antennas in rounds with spare delay cells, buffers, layer jumps and spare
diodes, and stops with a report when no spare is in reach. It touches no
fill, runs no legalizer, resizes nothing and inserts no cell.
`make eco-metal-signoff` signs the result off on a configuration whose
`[frozen]` section holds the base layers, pins and outline to the start
database.

The rehearsal (`eco/rehearsal/`) sets `METAL_REV` to 0xFF and guards each
edge store's functional memory enable while its memory test enable is high
and in the cycle after, with a refusal flag read as a failed memory test.
The rehearsal ran on run 068's database in 14 minutes (run 069): it mapped
the two guards' 18 cells onto spares of three groups, among them a spare
gate 757 um from its load, spare flops as registers with and without
reset, a multiplexer on each edge SRAM's `A_MEN`, and a net of 759 um onto
a spare input; it routed 58 nets around the held wiring of all others, and
its round found nothing to mend. Its sign-off (run 071) passed 28 checks:
`frozen` with no change to the base layers, pins or outline, no cell
added, removed, resized or moved, `equiv` and `rtl` against the changed
RTL, `slack` in both modes at every corner, `electrical`, `antenna`, `drc`,
`lvs`, and `bench` and `gatesim` reading `METAL_REV` as 0xFF. It failed
`power` and `ir`, whose locked workload names a run that the rehearsal's
plusarg renames, and `record`, which has no row for the rehearsal
(`runs/019_release12_signoff.rst`).

## Results

The table gives each target of the specification against release 1.2,
with the run that measured it. "Sign-off, 068" is the `signoff` run of run
068; own checks are named by their script.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, `func`, slow corner | 0 ns or better | +0.377 ns | sign-off, 068 |
| Hold, `func` and `shift` | 0 ns or better | +0.079 ns at the fast corner, +0.143 ns typical, +0.219 ns slow | sign-off, 068 |
| Slew, capacitance, fanout | Liberty limits, fanout 8 | no miss | sign-off, 068 |
| Clock pin slew | 150 ps at the typical corner | 65.8 ps worst | sign-off, 068 |
| Port registers' clock skew | within 0.5 ns of their mean | 0.235 ns slow, 0.124 ns typical, 0.089 ns fast | sign-off, 068 |
| Router violations, antennas | none | 0 violations, 0 antenna nets | sign-off, 068 |
| DRC, LVS | clean | 0 markers in 590 rules, LVS pass | sign-off, 068 |
| DRC, the kit's extra rules | clean | all 37 tables and the deck of extra rules ended; markers only inside the SRAMs (open): 2,048 `metal1_pin_Offgrid` on the single-port SRAMs' pin rows (the kit's layout) and 19 `M2.c1` in the two-port SRAMs' row decoder, from the deck's deep mode | `make extra-drc`, 072 (`runs/072_extra_drc.txt`) |
| Static IR drop at peak power | 1.6% per rail (2% at 1.25 x peak) | 3.64 mV on VDD, 4.63 mV on VSS (0.28%, 0.35%); 0.34% and 0.44% at 1.25 x peak, scaled from the static run | sign-off, 068 |
| Current density at 1.25 x peak | under 70% of the LEF limit | worst 23.2% (VDD) and 19.9% (VSS), Metal1 rails; straps and vias 7.3% or less; keep-out ring segments 0.5% or less | `scripts/check_current_density.py`, 068 |
| Power, dense band, fast corner | none set | 157.5 mW (window of the sustained run) | sign-off, 068 |
| Memory test length | stated exactly | 10,240 operation cycles, `BIST_EN` high 10,242 cycles at every macro, `DONE` 10,250 cycles after the start is judged (86.3 us at 118.8 MHz), then 512 cycles of clearing | bench `test=mbist_faults`, sign-off 068 |
| Memory test faults | each flags exactly its own SRAM with the model's first failing address | stuck-at 0 and 1, rising and falling transition, address decoder, three kinds of coupling between neighbouring bits; every SRAM flagged as the model gives, a fault-free test flags none | bench `test=mbist_faults` on RTL and, in `gatesim`, on the synthesized and placed netlists, sign-off 068 |
| Memory test power, fast corner | measured; drop and density at 1.25 x if above the peak workload | 151.0 mW over the test's window of the bench run, below the peak workload; drop 0.31% on VDD and 0.36% on VSS, current density 22.5% at most at 1.25 times that power | `make test-power`, 070 on 068's layout |
| Rate, record-dense band | at least 834 px per 1,000 cycles | 1,013 | bench `test=sustained`, 068 |
| Rate, span-dense band | at least 834 px per 1,000 cycles | 947 | bench `test=sustained`, 068 |
| Lane activity in the power window | 41% accumulating, 20% sweeping (plan 4.7) | 54.8 to 56.5%, 25.3% | `tb/check_lane_busy.sh`, 068 |
| `ID` and `METAL_REV` after reset | 0x4D52_0102 and 0 | read exactly, on RTL and on the synthesized and placed netlists | bench, sign-off 068 |
| Cells | about 33,000 estimated, 66,000 at most | 63,093 synthesized (11,146 registers); 81,455 in the final layout without fill, 3,904 of them in the spare groups | sign-off and final area report, 068 |
| Utilization, routed | 53% | 53.9% (1,444,324 um2 of cells, 1,505,406 um2 of SRAM) | `scripts/check_floorplan.tcl`, 068 |
| Spare cells | groups on a grid of about 150 um in every standard-cell region, inside its fence; reach about 100 um | 122 groups of 32 cells in 10 regions, 54,454 um2 (3.77% of the cell area), all free; largest distance from a register to the nearest free spare of a kind 110.7 to 121.2 um straight, 148.8 to 167.2 um Manhattan | `scripts/report_spares.tcl`, 068 |
| Tie cells | shared, at most 8 pins within 50 um; spare and revision ties not shared | 11,305 tie-high and 776 tie-low before sharing; 1,562 and 143 after, at most 8 pins, farthest pin 47.57 um; 854 spare and 16 revision ties of their own | `scripts/report_spares.tcl`, 068 |
| Metal-only ECO, `frozen` | no cell added or moved; base layers, pins and outline kept | `frozen` passed with 0 changes to base layers, pins and outline; 0 cells added, removed, resized or moved; 58 nets changed | `make eco-metal-signoff`, 071, on run 069's ECO of 068's database |
| Outline and keep-out | 1.5:1, fixed at RTL freeze | 3,048 x 2,032 um, keep-out 609.6 x 508 um, empty; lanes inside their regions; lane channels 133 rows, tier gap 44.8 um | `scripts/check_floorplan.tcl` and the floorplan stage, 068 |
| SRAM clock lead | about 0.5 ns | 0.44 to 0.72 ns | 068, `cts_sram_clocks.rpt` |
| SRAM clock pins of a port | within 20 ps of each other | 18 ports at three corners, the two pins 0.000 ns apart at most | `scripts/check_sram_clocks.sh`, 068 |
| Scan | eight chains, none across a domain | 8 chains, 11,390 flops, flushed on the final netlist | `scripts/scan_flush.py`, 068 |
| Four-state reset | no unknown control output | none, SRAMs starting unknown | `scripts/check_reset_x.sh`, 068 and CI |
| TopMetal2 spacing, TM2.bR | 5.0 um beside lines over 5 um | 5.000 um smallest, 0 misses | `scripts/check_tm2_spacing.py`, 068 |
| Timing models against the flat netlist | within 20 ps | derated models within 1 ps at every port and corner | `make signoff`, 068 |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | sign-off, 068, and CI |
| Coverage | 90% of lines and branches | 99.5% of lines, 99.4% of branches | sign-off, 068, and CI |

## Closed and open

Closed for release 1.2: the specification of the spare groups, shared
ties, revision field and ECO stage, with the design review's findings S1
to S5 (`doc/`); `ID` and `METAL_REV` in the RTL, the model and the bench;
the flow's spare groups, tie sharing, the core register block's region and
content-only stage stamps; the own reports of spares, ties and the edge
SRAMs' write registers, with their fail test; the datasheet's spare table;
the metal-only ECO stage and its rehearsal on the release database, whose
sign-off passed every check that the rehearsal had to pass; the memory
test's power on release 1.2's layout; and the release sign-off with the
lock compared. What release 1.1 closed (`runs/release_1.1.rst`) was
measured again on release 1.2's layout, as the table shows, except the
flow's own timing models (run 056).

Open:

- The kit's extra DRC rules mark 2,067 places inside the SRAMs on release
  1.2's GDS (run 072), which the block cannot change: the 2,048 offgrid pins
  are the kit's layout, and the 19 `M2.c1` markers (14 on release 1.1's)
  come from the deck's deep mode (`runs/013_sram_drc.rst`). Both stay open,
  and the chip's own run of the deck meets them again. That deck ran in
  tiles with a 60 um halo, not on the whole die: a rule that reaches further
  than the halo could miss a marker near a cut. On the layers that the block
  draws the deck reaches 20 um at most.
- The layout and sign-off of main's RTL, which mends the APB side's view
  of the core reset after an APB reset (`6b6c4a3`). Release 1.2's layout
  (run 068) still has that fault: after an APB reset with `rst_n` low,
  `STATUS` reads 0 for the first access, and a `CONFIG` write in the first
  `pclk` cycles can complete with `apb_pslverr` and still take effect.
- The keep-out lies at one of the block's coolest places, not against its
  power-dense logic: the lower edge SRAM stands to its north and empty rows
  to its east. Release 1.2's layout draws 4.2 mW/mm2 within 300 um of it,
  against a die mean of 25.4 mW/mm2 and 101.9 mW/mm2 in the densest 300 x
  300 um window, at the bottom of the setup logic (run 073, `make
  report-power-density`). The one attempt to put lane 0 beside it (run 028)
  missed setup by 1.59 ns at placement. The integration datasheet, section
  4, states this.
- The rehearsal's sign-off (run 071) failed `power` and `ir`: the locked
  limits name the workload run `test=sustained`, and every run of the
  rehearsal carries `+metal_rev=FF`, so no run matches and the changed
  design's power and drop were not measured. It failed `record` too, as
  `runs/signoff.csv` has no row for the rehearsal. Its other 28 checks,
  all that the rehearsal had to pass, passed.
- The rehearsal's round found nothing to mend, so the stage's use of spare
  delay cells, buffers, layer jumps and spare diodes has not run on release
  1.2's database.

Left to the chip, as `doc/integration.rst` section 8 says: metal fill and
the density rules (the block has filler cells only), and DRC and LVS inside
the SRAMs, which sign-off treats as black boxes.

Known weaknesses that no check fails:

- The largest distance from a register to the nearest free spare of a
  kind is 110.7 to 121.2 um in a straight line, against about 100 um in
  the plan. The far registers sit at the edges of the setup region and of
  lane 3 (`runs/018_release12.rst`).
- In the ECO stage's routing, a spare pin under another net's Metal2 can
  release held nets, which the next pass then routes too (6 in run 069).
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
  shows that each margin reached its arcs. The flow's models without the
  derates agreed with the netlist within 1 ps on release 1.1's layout
  (run 056); that comparison has not run on release 1.2's.
- The edge SRAMs' shared write register lies up to 993 um from the far
  SRAM's pins (`scripts/report_edge_writes.tcl`, 068), against 1,171 um in
  release 1.0 and 1,312 um in release 1.1.

The history before release 1.0, with the figures of the earlier layouts,
is in `runs/history.rst`, release 1.0's and 1.1's results in
`runs/release_1.0.rst` and `runs/release_1.1.rst`, and every run in
`runs/runs.rst`.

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
| `make report-power-density` | power density within 300 um of the keep-out and in the densest tile and window of the die, from the last sign-off run's instance power on the final database |
| `make estimate-power-density POWER_DENSITY_STAGE=cts` | the same report as an estimate on an earlier stage's database, with the cells that later stages added left out and counted; it fails when they carry over a tenth of the power |
| `make check-spares`, `make check-spares-fault` | the spare, tie, revision and edge-write reports of the final database, and their fail test on broken copies |
| `make doc-spares SPARES_OUT=build/spares DOC_SPARES_RUN="run N"` | the datasheet's spare table (`doc/integration_spares.rst`) from the group table of the last `make check-spares` |
| `make eco-metal ECO_START=<final.odb>` | the metal-only ECO of the change folder `ECO_CHANGE` (default `eco/rehearsal`) on a routed database, to a new database, GDS and views in `build/eco_metal/` |
| `make eco-metal-signoff ECO_START=<final.odb>` | the sign-off of that ECO, with `frozen` against the start database (`signoff/monoceros_rast_rehearsal.toml`) |
| `make eco-metal-nets` | driver, loads and farthest load of each net that the ECO changed, on its final database |

Run times depend on the machine. On the 15-core machine of run 068, at the
default of 8 threads and 12 sign-off jobs, `make signoff` took 2 hours 14
minutes: 10 minutes to global route, 24 minutes of detailed routing and
antenna repair, 56 minutes for three ECO rounds, 9 minutes for the final
stage, GDS and views, about 25 minutes for the sign-off run with the timing
models beside it, and 9 minutes of own checks. On the machine of run 051
the same command took 3 hours 44 minutes.
`make test-power` took about 15 minutes on five jobs (run 070), and the two
parts of `make extra-drc`, run side by side, 44 and 48 minutes (run 072);
on the machine of run 051 the extra DRC took about four hours. Run nothing beside the sign-off step: two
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
| `signoff/` | sign-off configurations (the block, the memory test's power, the ECO rehearsal) and locked limits |
| `eco/` | change folders of the metal-only ECO stage: `eco/rehearsal/` holds the rehearsal's RTL patch, netlist change and description |
| `runs/` | table of runs (`runs.rst`), a record of each run that decided something, release 1.0's and 1.1's text and results (`release_1.0.rst`, `release_1.1.rst`), and the history before release 1.0 (`history.rst`) |
