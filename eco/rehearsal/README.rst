===============================================================================
Metal-only ECO rehearsal
===============================================================================

The rehearsal runs the metal-only ECO stage once on a release's routed
database. It sets the metal revision to 0xFF and adds a guard to both edge
stores, using spare cells only. It is recorded and not released, and
neither the flow nor CI runs it. From commit ``a09d855`` on, it runs on the
build of release 1.2.1 that ``make signoff`` makes at ``61b788a`` (runs 087
and 089, ``runs/021_eco_rehearsal.rst``); at commit ``b8be43c`` it runs on
release 1.2's build (runs 069 and 071).

1. Change
===============================================================================

1.1 Edge store guard
-------------------------------------------------------------------------------

The functional memory enable of each edge store (``A_MEN`` of
``u_setup.u_edge_sramN.u_macro``) is held off while the memory test enable
of that store (``A_BIST_EN``) is high, and in the cycle after it falls. A
functional access that the guard holds off is refused. A refusal sets a flag
of the store, which is kept until the next core reset and is read as a failed
memory test of that store, so ``MBIST_FAIL`` reports it.

The memory test owns the macro while ``BIST_EN`` is high, and the interface
rule on ``BIST_EN`` already asks for every enable to be low in the cycle
before and after it changes. The guard makes the macro safe from a functional
access that breaks this rule, and the flag makes such an access visible
after the test.

1.2 Metal revision
-------------------------------------------------------------------------------

``METAL_REV`` reads 0xFF. Each of its eight bits moves its connection from
the tie-low cell of its pair to the tie-high cell.

2. RTL and bench
===============================================================================

``rtl.patch`` is applied to a copy of ``rtl/`` in the ECO build folder. It
sets the default of ``METAL_REV`` in ``rast_apb`` to 8'hFF, and changes
``rast_sram_edge`` as follows:

- ``bist_enable_before``, which the wrapper's assertions already kept, is a
  register without reset that now also feeds the logic.
- ``guard`` is ``bist_enable | bist_enable_before``, and ``A_MEN`` takes
  ``memory_enable & ~guard``.
- ``refused`` is set by ``memory_enable & guard`` and cleared only by the
  core reset.
- The wrapper's ``fail`` output is the compare's fail bit or ``refused``.

The testbench is unchanged. Its runs keep both rules on ``BIST_EN`` that the
wrapper asserts, so the guard never holds off an access in a passing run,
and ``refused`` stays low. The bench is built with one define more, the
metal revision that it expects to read (``ECO_BENCH_DEFINES`` in
``flow/eco_metal.mk``, ``RAST_TB_METAL_REV=255``), so every run keeps its
name and the locked peak workload names the changed design's sustained
run.

3. Netlist change
===============================================================================

``changes.tcl`` states the change as connections to spare cells. The stage
maps each cell to the nearest free spare of its master, within 250 um of the
place named. The cells of one store are listed in the table below.

=================  ========================  ================================
Label              Master                    Function
=================  ========================  ================================
``beforeN``        ``sg13g2_sdfrbpq_1``      ``bist_enable_before``, no reset
``guard_lowN``     ``sg13g2_nor2_1``         inverted guard
``guardN``         ``sg13g2_inv_2``          guard
``enableN``        ``sg13g2_mux2_1``         guarded ``A_MEN``, 0 under guard
``refuse_lowN``    ``sg13g2_a21oi_1``        inverted next flag
``refuseN``        ``sg13g2_inv_2``          next flag
``refusedN``       ``sg13g2_sdfrbpq_1``      ``refused``, core reset
``fail_lowN``      ``sg13g2_nor2_1``         inverted fail
``failN``          ``sg13g2_inv_2``          fail to the memory test link
=================  ========================  ================================

The two stores use 18 spare cells. The eight revision bits use the tie cells
of their own pairs. The stage's rounds may connect more spares, a buffer on a
net over its limits or a delay cell ahead of a hold endpoint, and its report
of each round lists them.

4. What the rehearsal covers
===============================================================================

The rehearsal is chosen to exercise the stage as the plan asks. Each point is
listed with the cells that cover it.

==========================================  ===================================
Point                                       Covered by
==========================================  ===================================
Spare gate over 100 um from its loads       ``refuse0``, by the guard, drives
                                            ``refused0``, by the memory test
                                            link's register
Spare flop as a register without reset      ``before0``, ``before1``
Spare flop as a register with reset         ``refused0``, ``refused1``
Change beside an SRAM input                 ``enable0``, ``enable1`` on
                                            ``A_MEN``
Net of a few hundred um onto a spare input  ``refuse0`` to ``refused0/D``, and
                                            ``refused0/Q`` to ``refuse_low0``
==========================================  ===================================

The distances depend on the start database's placement and are stated in
the run record, from the stage's report of each mapped cell.

5. Running
===============================================================================

``make eco-metal`` builds the rehearsal in ``build/eco_metal/rehearsal`` from
``build/flow/final.odb``, and ``make eco-metal-signoff`` runs its sign-off
configuration, ``signoff/monoceros_rast_rehearsal.toml``, on that build.
