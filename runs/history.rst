=========================================
History: the state before release 1.0
=========================================

This record keeps what the README said before release 1.0, when the
signed-off layout was run 025's (flow of ``32ca58d``, whole sign-off run 026
at ``c2576c2``) and the floorplan of four lanes had run to a whole sign-off
(run 030) that failed on port skew. Release 1.0 (``runs/011_release.rst``
and ``runs/012_release.rst``) supersedes its figures.

Status before release 1.0
-------------------------

The design is frozen, scan-inserted, placed, clocked, routed, repaired by
ECO and streamed to GDS, and ``make signoff`` has run to its end from a clean
checkout of commit ``32ca58d`` (run 025). The whole ``signoff`` run on that
layout, with ``runs/signoff.csv`` recorded from it, ends in **SIGNOFF PASS**
with 30 checks passed and none open (run 026, ``runs/026_signoff.txt``).
The figures below come from that layout (run 025, flow of ``32ca58d``) and
its sign-off runs, unless a row says otherwise.

Since then the floorplan has been drawn again for four lanes, each unit in
a region sized from its measured area (``doc/plan.rst`` section 8.2,
``runs/010_floorplan.rst``), and the first ECO round searches each pin's own
limits. Run 029 is ``make signoff`` on that flow (commit ``c6b7348``), and run
030 its whole sign-off run at commit ``41f38fd``, with ``runs/signoff.csv``
recorded from run 029's layout. Run 030 ends in **SIGNOFF FAIL** with 29
checks passed and one failed: ``clocks``, whose port skew at the slow corner
is 0.561 ns against 0.5 ns (three of 220 port registers in the merger,
``runs/030_signoff.txt``). Everything else on the new layout passes, with
setup +0.430 ns, hold +0.063 ns, 3.438 m of wire and lanes held to their
regions. Until that item is fixed and a whole run passes, the signed-off
state is the layout of run 025 (flow of ``32ca58d``, sign-off run 026 at
``c2576c2``), and every figure in the table below is from that layout.

The figures of run 025, as the README gave them before release 1.0::

    | Target | Specification | Measured | Run |
    |---|---|---|---|
    | Setup, `func`, slow corner | 0 ns or better | +0.128 ns | sign-off, 025 |
    | Hold, `func` and `shift` | 0 ns or better | +0.080 ns at the fast corner, +0.135 ns typical, +0.155 ns slow | sign-off, 025 |
    | Slew, capacitance, fanout | Liberty limits, fanout 8 | no miss | sign-off, 025 |
    | Clock pin slew | 150 ps at the typical corner | 78 ps worst | sign-off, 025 |
    | Router violations, antennas | none | 0 violations, 0 antenna nets | sign-off, 025 |
    | DRC, LVS | clean | DRC 0 markers, LVS pass; the run leaves out the kit's extra rules (over 10,000 cells) and metal density | sign-off, 025 and 026 |
    | Static IR drop at peak power | 1.6% per rail (2% at 1.25 x peak) | 3.4 mV on VDD, 4.2 mV on VSS (0.26%, 0.32%); 0.33% and 0.40% at 1.25 x peak | sign-off, 025 |
    | Current density at 1.25 x peak | under 70% of the LEF limit | worst 26.9% (VDD) and 21.9% (VSS), both Metal1 rails; straps and vias 9.1% or less | `scripts/check_current_density.py`, 025 |
    | Power, dense band, fast corner | none set | 144 mW (window of the sustained run) | sign-off, 025 |
    | Rate, record-dense band | at least 834 px per 1,000 cycles | 1,013 | bench `test=sustained` |
    | Rate, span-dense band | at least 834 px per 1,000 cycles | 947 | bench `test=sustained` |
    | Cells | about 33,000 estimated, 66,000 at most | 61,595 synthesized, 85,594 in the final layout without fill (23,999 added: 12,400 tie cells, 7,023 repair buffers, 2,791 clock-tree cells, 970 hold cells, 388 ECO cells, 218 port buffers, 201 antenna diodes, 16 scan port gates, less 8 pass buffers) | sign-off and `scripts/report_cells.tcl`, 025 |
    | Utilization, routed | 53% | 53.1% (1,402,758 um2 of cells, 1,505,406 um2 of SRAM) | `scripts/check_floorplan.tcl`, 025 |
    | Outline | 1.5:1, fixed at RTL freeze | 3,048 x 2,032 um, keep-out 609.6 x 508 um, empty | `scripts/check_floorplan.tcl`, 025 |
    | SRAM clock lead | about 0.5 ns | 0.43 to 0.80 ns | 020 (the same clock-tree database as 025), `cts_sram_clocks.rpt` |
    | Scan | eight chains, none across a domain | 8 chains, 10,722 flops, flushed on the final netlist | `scripts/scan_flush.py`, 025 |
    | Four-state reset | no unknown control output | none, SRAMs starting unknown | `scripts/check_reset_x.sh`, 025 and CI |
    | TopMetal2 spacing, TM2.bR | 5.0 um beside lines over 5 um | 5.000 um smallest, 0 misses | `scripts/check_tm2_spacing.py`, 025 |
    | Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | sign-off, 025, and CI |
    | Coverage | 90% of lines and branches | 99.4% of lines, 99.3% of branches | sign-off, 025, and CI |


Closed: the specification and interface, the reference model and its cases,
the full-size RTL at four lanes (frozen), the self-checking bench with its
mutants and coverage, constraints by mode, the flow from synthesis to GDS and
the hand-off views, ``make signoff`` from a clean checkout, the whole sign-off
run on the final layout, and the own checks for the scan flush, the
four-state reset, the routed floorplan rules, current density and TopMetal2
spacing. The clock trees keep every buffer to eight loads and every clock
pin under 150 ps; setup, hold, the electrical limits and antennas are met
after three ECO rounds timed on the extraction at each corner (the third
found nothing to mend in run 025 and passed its database on). The SDC
limits no clock-path transition, so no own clock-pin slew check is needed;
``signoff`` holds clock pins to its limit. No item is pending, so
``signoff/pending`` has been removed.

Open: the port skew of the new layout (run 030), and with it the whole
sign-off of the new floorplan; the release run and the release sign-off
(``--release``); the timing models' missing OCV (weaknesses below). The
kit's extra DRC rules were run once on run 025's GDS outside the sign-off
(``runs/010_floorplan.rst``). Left out of the sign-off run, as its notes say:
the kit's extra DRC rules and metal density (the flow draws no metal or
active fill, only filler cells, so density is not judged here), the SRAMs'
insides (black boxes in DRC and LVS), and 43 of 35,428 compare points of
the RTL-to-netlist check, which rest on 20,000 random cycles rather than a
proof. Memory test of the SRAMs is left to the chip (section 6 of
``doc/plan.rst``).

Run 025 was one ``make signoff`` in a clean checkout of ``32ca58d`` with an
empty ``build/``, except that synthesis to detailed routing had been built a
few minutes before in the same empty ``build/`` by ``make route`` from a clean
checkout of ``b9d1c92``, whose inputs to those stages have the same content;
the content stamps let them stand, and the routed database had the same
checksum as that of run 020. Its own whole sign-off failed only ``record``,
since ``runs/signoff.csv`` then held run 023's figures (one count, excepted
endpoints, moved from 3,110 to 3,114). The figures were recorded on the
same build (``--only placement,slack,power,routing,constrained,exceptions
--record``), and run 026 is the whole sign-off run again on that layout.

Findings of the last two passes (``runs/008_closure.rst``,
``runs/009_hold_rounds.rst``): the final stage had opened the routed database
instead of the ECO's; the flow had timed both corners on unscaled extracted
capacitance, where sign-off scales it by 1.12 and 0.88; and the ECO's hold
search took its margin in seconds where the tool reads ns, so it planned
delay cells for the misses alone and left endpoints between 0 and 0.08 ns,
one of which a later edit pushed to -9 ps (run 023).

Known weaknesses that no check fails: three surviving mutants, which the
bars allow (``runs/002_mutants.rst``; 91 and 110 are proved equal to the
design by ``make prove-mutants``, 13 is argued only); on the layout of run 025
the lanes are not fenced and spill east of their SRAMs, and its first ECO
round searched one slew and one capacitance limit for every cell (both
fixed in the flow since, not yet signed off); the edge SRAMs' shared write
register lies up to 1,171 um from the far SRAM's pins on run 029 (6 ns of
setup slack, buffered at placement); the ECO's own fanout report counts more
loads than sign-off does (antenna diodes), so it lists buffers that
sign-off passes; the current-density figures rest on signoff's current
file, with each via array's current shared evenly over its cuts; the
Liberty models carry no OCV derate, which ``write_timing_model`` ignores, so
their input constraints are up to 0.212 ns optimistic at the slow corner
against the flat netlist with the sign-off derates (``make
check-timing-model`` fails on that, and passes within 1 ps without the
derates on both sides; ``doc/integration.rst`` section 9); and the power
window keeps every lane accumulating in 55 to 57% of its cycles but
sweeping in only 25% (``tb/check_lane_busy.sh``), so it is not the busiest a
lane can be.


RTL freeze
----------

The RTL is frozen at commit ``6d5156f``. From there on an RTL change needs a
reason from a report, a review or a failing test. At that commit the routed
design has 1,390,894 um2 of standard cells without fill and 1,505,406 um2 of
SRAM. The outline is 3,048 x 2,032 um (exactly 1.5 to 1), which gives 52.9%
utilization on the routed design as ``doc/plan.rst`` section 8.1 defines and
derives it, within a tenth of a point of the 53% target. ``flow/floorplan.tcl``
takes that outline.

Run times before release 1.0
----------------------------

``make signoff`` took about 3 hours 30 minutes at the default of 8 threads
on a 15-core machine (run 025): an hour to detailed routing, 1 hour 40
minutes for the three ECO rounds, 6 minutes for the final stage and views,
37 minutes for the whole sign-off run and 7 for the own checks. Runs 020 to
024 were built with ``FLOW_BUILD=build/flow2`` or ``build/flow3``, and their
sign-off runs started by hand with ``-D flow=...``.
