===========================================================================
Runs 085 to 089: the metal-only ECO rehearsal on release 1.2.1's database
===========================================================================

The rehearsal (``eco/rehearsal/``) had run only on release 1.2's database
(runs 069 and 071, ``019_release12_signoff.rst``). These runs take it to
release 1.2.1's final database, the one that run 082 built (SIGNOFF PASS)
(``/var/cache`` build of run 082, final DEF MD5
``e96fb97862be5deeca7ee51ef950fff7``), from the project's checkout, on the
15-core machine.

Run 085: the stage as it stood
------------------------------

``make eco-metal ECO_START=<run 082>/flow/final.odb`` at ``b040180``, 4
threads, from 15:59:53 to 16:16:49 UTC, with nothing beside it. The change
step moved the eight revision bits to their tie-high cells and mapped the
18 cells of the two guards onto spares of groups 061, 062 and 064, each
within 250 um of the place named (203.9 um at most, ``refuse_low1``); 51
nets were to route, 29 of them losing their wiring. Routing ended with 0
violations and 0 antenna nets, round 1 found nothing to mend, and the
stage's own comparison found the 710,443 cells unchanged, 77,433 nets held
and 54 changed, with 0 faults.

Run 086: its sign-off
---------------------

``make eco-metal-signoff ECO_START=<run 082>/flow/final.odb
ECO_SIGNOFF_JOBS=12`` at ``b040180`` with the lock compared, from 16:17 to
16:49:49 UTC. Beside it ran, in a scratch checkout, three bench-only
``signoff`` runs of the bench change below (2 to 4 jobs) and, in its last
five minutes, the round below on run 085's change database. It ended in
SIGNOFF FAIL, 27 checks passed and four failed:

- ``electrical``, a real miss of the stage, at all three corners in both
  modes::

     fail fanout/func/slow_1p08V_125C: 1 pins over; worst fanout2671/X 9 (at most 8)

  The change list connects each ``refused`` flag's reset with ``{reset
  u_setup.*}``, the reset net of the nearest matching register.
  ``change.tcl`` took ``net2671`` for the second flag, a buffer net that
  already drove 8 pins, and the round's electrical search checked slew and
  capacitance only, so it found nothing to mend. On release 1.2's database
  the nets taken had room.
- ``power`` and ``ir``, as in run 071: every bench run carried
  ``+metal_rev=FF``, so no run bore the name ``test=sustained`` that the
  locked peak workload gives.
- ``record``: ``runs/signoff.csv`` had no row for the rehearsal.

Passed, among the 27: ``frozen`` (0 changes to the base layers, pins and
outline), the goals of 0 cells added, removed, resized or moved,
``equiv``, ``rtl``, ``bench`` and ``gatesim`` reading ``METAL_REV`` as 0xFF,
``slack`` (setup +0.180 ns, hold +0.080 ns, as on the release),
``antenna``, ``routing``, ``drc`` and ``lvs``.

Mends
-----

``c46ac1e``: ``change.tcl`` takes the nearest matching register whose reset
net drives fewer than 8 pins, antenna diodes counted as no load as
``signoff`` counts them; ``round.tcl``'s electrical search adds the fanout
check and stops the stage on a changed net over the limit, which a buffer
that takes every load cannot mend. Run on run 085's change database, the
round now stops::

   eco: STOP: changed net net2671 drives 9 pins from fanout2671/X, over the fanout limit of 8

``a09d855``: the bench also takes the metal revision that it expects from
the define ``RAST_TB_METAL_REV`` (decimal), and the ECO's ``design.json``
adds ``ECO_BENCH_DEFINES`` (``RAST_TB_METAL_REV=255``) to the bench's
defines in place of a plusarg on every run, so the runs keep their names.
A bench built with that define on the unchanged RTL failed its first read
(``BENCH FAIL METAL_REV read 0x00000000, expected 0x000000ff``).

Run 087: the stage with the mends
---------------------------------

``make eco-metal ECO_START=<run 082>/flow/final.odb`` at ``a09d855``, 4
threads, from 16:53:32 to 17:11:01 UTC, with nothing beside it. The same 18
spares as in run 085; both ``refused`` flags now take ``net2668``, which
drives 6 pins after the change. 50 nets were to route, 28 of them losing
their wiring. The first routing pass ended with 6 violations and released
three held nets (``net1645``, ``net1081``, ``net4282``) whose wiring left a
changed pin no access; the second routed them too, with 0 violations and 0
antenna nets. Round 1 (extracted, slow setup +0.180 ns, fast +2.992 ns)
found nothing to mend. The comparison found the 710,443 cells unchanged,
77,434 nets held and 53 changed, with 0 faults.

The uses that the rehearsal must cover, measured between pin centres
(Manhattan) on the ECO's final database by ``make eco-metal-nets``:

==========================================  ===========================================  ==========
Use                                         Where                                        Distance
==========================================  ===========================================  ==========
Spare gate more than 100 um from its load   ``spare_061_inv0`` (refuse1) to              484.2 um
                                            ``spare_064_flop1/D``
                                            ``spare_062_inv0`` (refuse0) to              307.8 um
                                            ``spare_064_flop0/D``
Spare flop as a register without reset      ``spare_062_flop0``, ``spare_062_flop1``     n/a
                                            (``bist_enable_before``)
Spare flop as a register with reset         ``spare_064_flop0``, ``spare_064_flop1``     49.3 um
                                            (``refused``; ``RESET_B`` on ``net2668``)    (reset net)
Change beside an SRAM input                 ``A_MEN`` of both edge SRAMs, moved to the   80.2 and
                                            spare multiplexers' outputs                  87.1 um
Net of a few hundred um onto a spare input  ``spare_064_flop1/Q`` to ``spare_061_aoi``   474.3 um
                                            ``B1``; ``spare_064_flop0/Q`` to
                                            ``spare_062_aoi`` ``B1``                     301.0 um
==========================================  ===========================================  ==========

As in run 069, the round found no hold endpoint, long net or antenna to
mend, so no spare delay cell, buffer, layer jump or spare diode was used.

Run 088: the rehearsal's recorded figures
-----------------------------------------

``signoff run signoff/monoceros_rast_rehearsal.toml --only
bench,size,placement,parasitics,slack,power,routing,exceptions --record``
on run 087's build (17:11:20 to 17:23:45 UTC), then ``--only constrained
--record`` for ``timed_endpoints`` (to 17:30 UTC), both with the lock
compared and all their checks passing; ``power`` now found the workload's
run, at 158.11 mW. They wrote 20 figures for ``monoceros_rast_rehearsal``
to ``runs/signoff.csv``, committed as ``c40331e``.

Run 089: the rehearsal's sign-off
---------------------------------

``make eco-metal-signoff ECO_START=<run 082>/flow/final.odb
ECO_SIGNOFF_JOBS=12`` on run 087's build at ``c40331e``, with the lock
compared, from 17:30:14 to 18:03:00 UTC, with nothing beside it. It ended
in SIGNOFF PASS, 31 checks passed, ``rebuilt``, ``levels`` and ``faults``
not applicable (``089_signoff.txt``):

- ``frozen``: 0 changes to the base layers, the pins and the outline
  against run 082's final database; the goals of 0 cells added, removed,
  resized or moved passed, with 45 nets rerouted by ``signoff``'s count.
- ``electrical`` at every corner in both modes, the reset net
  ``net2668`` within the fanout limit.
- ``power`` on the changed design's ``test=sustained`` run, 158.1 mW, and
  ``ir``, 0.29% on VDD and 0.36% on VSS.
- ``equiv`` and ``rtl`` against the patched RTL, ``bench`` and ``gatesim``
  reading ``METAL_REV`` as 0xFF in all twelve runs on the RTL, the
  synthesized and the final netlist, ``slack`` (setup +0.180 ns, hold
  +0.080 ns), ``antenna``, ``routing``, ``drc`` and ``lvs``.
- ``record``, against run 088's figures.

The rehearsal's synthesis has 63,140 cells against the release's 63,093,
from the guard's logic in the patched RTL.
