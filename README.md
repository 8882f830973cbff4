# Monoceros-RAST

Monoceros-RAST is the coverage rasterizer of an avionics moving-map display
processor. It takes the flattened outlines of a map frame as 64-bit edge
records, accumulates exact signed area and cover per pixel cell in four row
lanes, and sends antialiased spans (row, start x, length, 8-bit coverage) to
the compositor, two per beat. It is one flat hard block, `monoceros_rast`,
of 3,048 x 2,032 um in IHP SG13G2, clocked at 118.8 MHz, with ten SRAM
macros and its own power grid.

![Routed layout of release 1.0](doc/layout.png)

This branch holds release 1.1 in progress, which adds an at-speed memory
test of the ten SRAMs, started and read over APB (plan section 11,
interface section 8). Its specification, model, RTL, bench and flow are in,
and its layout and sign-off are open (below). Every figure of the results
table is release 1.0's. `make signoff` on this branch builds release 1.1,
which is not signed off; release 1.0 is rebuilt from a checkout of its
commit `6f74fee`.

Release 1.0 is the layout that one `make signoff` built from a clean
checkout of commit `6f74fee` with an empty `build/`, with no stage taken
from an earlier build (run 036). Synthesis to the views ran uninterrupted in
4 hours 12 minutes on that run's machine; the whole `signoff` run then ended in
**SIGNOFF PASS** with 29 checks passed (`runs/036_signoff.txt`), and the
derated timing models' check and every own check passed
(`runs/012_release.rst`). Every figure below comes from that run unless its
row names another run on the same layout.

The locked limits were not at hand in that checkout, so run 036's `lock`
check did not apply. `signoff run --release` on run 036's build, with the
lock compared, then passed 30 checks with nothing open (run 038,
`runs/038_signoff.txt`). The layout is run 032's: the same DEF, and a GDS
whose cells, layers and shapes compare equal (KLayout's layout compare),
which the release sign-off of run 034 had passed as well. Release 1.0 is
named by its commits: `6f74fee` holds the sources of its layout, and
`f5992c1` its records. The commits between them change the extra DRC
targets and scripts, documents and run records, and leave the RTL,
constraints, flow, sign-off configuration and `make signoff` as they were.

## Results

The table gives each target of the specification against release 1.0,
with the run that measured it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, `func`, slow corner | 0 ns or better | +0.428 ns | sign-off, 036 |
| Hold, `func` and `shift` | 0 ns or better | +0.076 ns at the fast corner, +0.116 ns typical, +0.155 ns slow | sign-off, 036 |
| Slew, capacitance, fanout | Liberty limits, fanout 8 | no miss | sign-off, 036 |
| Clock pin slew | 150 ps at the typical corner | 65.7 ps worst | sign-off, 036 |
| Port registers' clock skew | within 0.5 ns of their mean | 0.208 ns slow, 0.137 ns typical, 0.105 ns fast | sign-off, 036 |
| Router violations, antennas | none | 0 violations, 0 antenna nets | sign-off, 036 |
| DRC, LVS | clean | 0 markers in 590 rules, LVS pass | sign-off, 036 |
| DRC, the kit's extra rules | clean | all 37 tables and the deck of extra rules ended; markers only inside the SRAMs (open): 2,048 `metal1_pin_Offgrid`, which the single-port SRAM alone has at the same places (the kit's layout), and 14 `M2.c1` in the two-port SRAMs' row decoder, which only the deck's deep mode gives and its flat mode does not | `make extra-drc`, 035 and 037, on the same GDS; `make extra-drc-sram`, 039 and 040 |
| Static IR drop at peak power | 1.6% per rail (2% at 1.25 x peak) | 3.38 mV on VDD, 4.87 mV on VSS (0.26%, 0.37%); 0.32% and 0.46% at 1.25 x peak | sign-off, 036 |
| Current density at 1.25 x peak | under 70% of the LEF limit | worst 25.3% (VDD) and 26.8% (VSS), Metal1 rails; straps and vias 7.0% or less; keep-out ring segments 0.5% or less | `scripts/check_current_density.py`, 036 |
| Power, dense band, fast corner | none set | 142.6 mW (window of the sustained run) | sign-off, 036 |
| Rate, record-dense band | at least 834 px per 1,000 cycles | 1,013 | bench `test=sustained`, 036 |
| Rate, span-dense band | at least 834 px per 1,000 cycles | 947 | bench `test=sustained`, 036 |
| Lane activity in the power window | 41% accumulating, 20% sweeping (plan 4.7) | 54.8 to 56.5%, 25.3% | `tb/check_lane_busy.sh`, 036 |
| Cells | about 33,000 estimated, 66,000 at most | 61,595 synthesized, 84,927 in the final layout without fill (23,332 added: 12,400 tie cells, 7,188 repair buffers, 2,651 clock-tree cells, 458 hold cells, 207 ECO cells, 218 port buffers, 202 antenna diodes, 16 scan port gates, less 8 pass buffers) | sign-off 036, and `make report-cells` on run 032 (the same layout) |
| Utilization, routed | 53% | 52.9% (1,391,296 um2 of cells, 1,505,406 um2 of SRAM) | `scripts/check_floorplan.tcl`, 036 |
| Outline and keep-out | 1.5:1, fixed at RTL freeze | 3,048 x 2,032 um, keep-out 609.6 x 508 um, empty; lanes inside their regions | `scripts/check_floorplan.tcl`, 036 |
| SRAM clock lead | about 0.5 ns | 0.34 to 0.70 ns | 036, `cts_sram_clocks.rpt` |
| Scan | eight chains, none across a domain | 8 chains, 10,722 flops, flushed on the final netlist | `scripts/scan_flush.py`, 036 |
| Four-state reset | no unknown control output | none, SRAMs starting unknown | `scripts/check_reset_x.sh`, 036 and CI |
| TopMetal2 spacing, TM2.bR | 5.0 um beside lines over 5 um | 5.000 um smallest, 0 misses | `scripts/check_tm2_spacing.py`, 036 |
| Timing models against the flat netlist | within 20 ps | derated models within 6 ps at every corner; the flow's models +0.200 ns on input setup at the slow corner | derated: `make signoff`, 036; the flow's: `make check-timing-model MODEL_PLAIN=1` on 032's identical views |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | sign-off, 036, and CI |
| Coverage | 90% of lines and branches | 99.4% of lines, 99.3% of branches | sign-off, 036, and CI |

## Release 1.1, in progress

The table gives what release 1.1 has measured so far, with the run that
measured it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Test length | stated exactly | 10,240 operation cycles, `BIST_EN` high 10,242 cycles at every macro, `DONE` 10,250 cycles after the start is judged (86.3 us), then 512 cycles of clearing | bench `test=mbist_faults`, CI of `fc05756` |
| Faults detected | each flags exactly its own SRAM with the model's first failing address | stuck-at 0 and 1, rising and falling transition, address decoder, three kinds of coupling between neighbouring bits; in the edge SRAMs, on port A reads and on port B writes of the cell SRAMs; every SRAM flagged as the model gives, a fault-free test flags none | bench `test=mbist_faults` on RTL (CI of `fc05756`); all twelve bench runs on the synthesized netlist and on the placed netlist with its scan chains (gate simulation, run 042) |
| Power of the test | measured at the fast corner | 139.34 mW over the test's window on the database after the first ECO round of run 041 (below release 1.1's peak workload, 145.1 mW in run 047); drop 0.27% on VDD and 0.33% on VSS, current density 27.1% at most at 1.25 times that power | `make test-power` on run 041's `eco1` |
| Cells | 66,000 at most | 63,061 synthesized, 86,699 in the final layout without fill | sign-off, run 047 |
| Lane channels | no row added | 133 rows, tier gap 44.8 um as in 1.0 | run 047, floorplan stage |
| Global route | no overflow | 0 overflow, WNS -0.205 ns (walker paths, +0.31 ns once extracted) | run 047 |
| Setup and hold, final | 0 ns or better | +0.310 ns, +0.080 ns | sign-off, run 047 |
| Peak power, fast corner | none set | 145.1 mW | sign-off, run 047 |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | draw of `48b5ba2`'s bench |
| Coverage | 90% of lines and branches | 99.5% of lines, 99.4% of branches | CI of `fc05756` |

Release 1.1's first whole run, `make signoff` from a clean checkout of
`f2f0afe` (run 047, `runs/015_release11.rst`), passed 27 checks of
sign-off, `rtl` and gate simulation among them, and failed two:
`electrical`, on one net of fanout 10 in the APB slave that the flow left
from placement on (the clock-tree stage splits such nets since `6c45dab`),
and `record`, whose figures in `runs/signoff.csv` are still release
1.0's. The derated timing models' check failed at `edge_ready` and
`edge_valid` (up to 0.767 ns of hold), not yet traced.

Open for release 1.1: the renewed figures of `runs/signoff.csv`, the
timing models' difference at the edge ports, the test's power on the
final layout, the own checks of the final layout, the sign-off run with
the lock compared, the integration datasheet's figures of sections 1 to
10, and the release run from a clean checkout of a commit with the fanout
split.

## Closed and open

For release 1.0:

Closed: the specification, interface and integration datasheet
(`doc/integration.rst`); the reference model and its cases; the RTL at four
lanes, frozen at `6d5156f`; the self-checking bench with its mutants and
coverage; constraints by mode; the flow from synthesis to GDS and the
hand-off views, with timing models that carry the OCV margins of their
inputs; the release sign-off; the kit's extra DRC rules on the release
GDS, with markers only inside the kit's SRAM layouts; and the own checks
for what `signoff` does not measure (scan flush, four-state reset,
floorplan rules on the routed layout, lane activity in the power window,
current density with the keep-out's ring segments, TopMetal2 spacing).

Open:

- Nothing of the specification's targets. The kit's extra DRC rules mark
  2,062 places inside the SRAMs (above), which the block cannot change: the
  2,048 offgrid pins are the kit's layout, and the 14 `M2.c1` markers come
  from the deck's deep mode, whose count depends on the extent of the
  layout run (`runs/013_sram_drc.rst`). Both stay open, and the chip's own
  run of the deck meets them again.

Left to the chip, as `doc/integration.rst` section 8 says: metal fill and
the density rules (the block has filler cells only), memory test of the ten
SRAMs in release 1.0 (their BIST inputs are tied off in the wrappers; release
1.1 adds the test), and DRC and LVS inside the SRAMs, which sign-off treats
as black boxes.

Known weaknesses that no check fails:

- Of 35,428 compare points of the RTL-to-netlist check, 43 rest on 20,000
  random cycles rather than a proof (sign-off's own note).
- Three mutants survive, which the bars allow (`runs/002_mutants.rst`):
  91 and 110 are proved equal to the design by `make prove-mutants`; the
  merger queue's `stored` stuck at 0 (number 12 in the release run's draw,
  13 in that record) is argued only.
- The port registers are balanced on placement estimates at the clock-tree
  stage. The merger's ungated ones hang on a chain of nine `sg13g2_buf_8`
  from the macro tree's branch to the merger's clock gate, since no branch
  of the register tree lies within 300 um of them (`runs/011_release.rst`).
- The edge SRAMs' shared write register lies up to 1,171 um from the far
  SRAM's pins (6 ns of setup slack, buffered at placement).
- The ECO's own fanout report counts antenna diodes as loads, which
  sign-off does not, so it lists buffers that sign-off passes.
- The current-density figures rest on `signoff`'s current files, with each
  via array's current shared evenly over its cuts.
- The power window keeps every lane accumulating in 55 to 57% of its
  cycles but sweeping in only 25%, so it is not the busiest a lane can be.
- The derated timing models' input margins come from the same flat timing
  sessions that their check compares with, so for the inputs the check
  shows that each margin reached its arcs; the flow's models, without the
  derates on either side, agree with the netlist within 6 ps
  (`doc/integration.rst` section 9).
- The kit's deck of extra rules was run in tiles, not on the whole die
  (`scripts/extra_drc_tiles.py`, run 037): a rule that reaches further
  than the 60 um halo could miss a marker near a cut. On the layers that
  the block draws the deck reaches 20 um at most; its rules of 25 to
  150 um are of pads, passivation and LBE, which the block does not draw.
  Its 14 `M2.c1` markers differ in number between identical two-port SRAMs
  (none to four each): the deck's deep mode gives them, its flat mode and
  the SRAM alone do not, and a window around one SRAM gives another count
  (runs 039 and 040). The flat deck was not run on the whole die.

Known weaknesses of release 1.1's test so far:

- Three mutants survive in the draw, which the bars allow
  (`runs/015_release11.rst`): a lane link's `lane_clear` without reset
  (14), which `make prove-mutants` proves equal to the design with
  `scan_mode` at 0 as the specification holds it during a test; the
  walker's 91, proved equal as before; and the merger queue's `stored`
  stuck at 0 (15), argued only, with every output equal in all twelve bench
  runs and its proof undecided. Mutant 90, the early acknowledge of a
  start, now fails the bench.
- `DONE` is held to its cycle only within a few cycles through APB; the
  `BIST_EN` window and every operation are checked to the cycle.
- The bench raises `scan_en` during a test only between clock edges, since
  on the stitched netlist a level across an edge is a scan shift.
- The injected faults act only while `BIST_EN` is high, and a transition or
  coupling fault takes its first write or read of the word as its start.
- The start in the very cycle that a record is taken is reached by a sweep
  of offsets, which hit it in two steps with the bench's seed.
- A checker of 64 bits maps to 130 cells, against about 60 estimated.

The history before this release, with the figures of the earlier layouts,
is in `runs/history.rst`, and every run in `runs/runs.rst`.

## Build and sign-off

The project needs Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator,
Icarus Verilog 13, KLayout with its Python module, Python 3.11, GNU make,
jq, the IHP SG13G2 PDK in `$PDK_ROOT`, OpenROAD-flow-scripts' IHP platform
in `$FLOW_HOME`, and the installed `signoff` command, which is the
project's sign-off. Only a `signoff` verdict of SIGNOFF PASS counts as
signed off.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: cases, bench, mutants, coverage, reset and lane checks, placement, early sign-off, floorplan checks, and the fail tests of the floorplan and extra DRC checks |
| `make signoff` | synthesis to GDS and the views, the whole `signoff` run, the derated timing models and their check, and the own checks |
| `make final` | the flow alone, to the final database, GDS and views |
| `signoff run signoff/monoceros_rast.toml --release -D flow=build/flow --out build/signoff/release` | the release sign-off |
| `make extra-drc` | the kit's DRC tables and its deck of extra rules (in tiles) on the GDS, with the markers by rule and cell |
| `make extra-drc-sram` | the same tables and deck on each kit SRAM alone, in each orientation that the block uses |
| `make views-ocv`, `make check-timing-model` | the derated timing models from the views as built, and their check against the flat netlist at each corner |
| `make own-checks` | the own checks alone, on a built layout |

Run times depend on the machine. On the 15-core machine of run 036, at the
default of 8 threads, `make signoff` took 4 hours 56 minutes: 18 minutes to
global route, 54 minutes of
detailed routing, 2 hours 55 minutes for three ECO rounds (the third, for
two hold endpoints, ran its antenna repair three times), 6 minutes for the
final stage and views, 33 minutes for the sign-off run with the timing
models beside it, and 10 minutes of own checks. `make extra-drc` takes
about four hours more: the tables about two hours on three cores, the
tiles up to 1 hour 48 minutes on eight. Run nothing beside the sign-off
step: two sign-off runs and the extra DRC together exhausted the machine's
47 GB.

`build/` holds every product and is not committed; a stage reruns when the
content of its inputs changes. The hand-off views are written to
`build/flow/views/` and described in `doc/integration.rst`.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, design review, integration datasheet, layout picture |
| `rtl/`, `tb/`, `model/` | SystemVerilog RTL, self-checking bench, Python reference model |
| `tests/cases/` | generated test inputs and expected beats, and hand-written inputs of the fail tests |
| `constraints/`, `flow/` | SDC by mode and the flow's SDC; Tcl flow from synthesis to the views |
| `scripts/` | own checks that `signoff` does not make, and report generators |
| `signoff/` | sign-off configuration and locked limits |
| `runs/` | table of runs (`runs.rst`), a record of each run that decided something, and the history before this release (`history.rst`) |
