===================================
Run 002: mutants and better tests
===================================

``signoff run --only mutants`` drew 30 mutants over all modules and 20 in
control logic. The first run on the full bench caught 28 of 30 and 17 of 20.
Each survivor got a directed test where one could show it.

========  ====================================================  ==============================
Mutant    Place and change                                      Outcome
========  ====================================================  ==============================
8         ``rast_divider.sv``, first stage of the S divider,    caught after the case ``long``
          bit 14 of three times the divisor stuck at 0          was added (dy of 5,462 to
                                                                5,466 and the Q12.4 extremes)
27        ``rast_setup_slope.sv``, enable of the reader's       survivor, no test can show it
          clock gate stuck at 1                                 (see below)
91        ``rast_lane_walker.sv``, constant of                  survivor, proved equal
          ``next_start_x < 0`` inverted                         (see below)
110       ``rast_lane_walker.sv``, condition of the             survivor, proved equal on
          ``saturated`` update stuck at 1                       every record taken
skid      ``rast_setup_input.sv``, ``skid_first`` stuck at 1    caught after junk records
                                                                were sent between bands
========  ====================================================  ==============================

Mutant 27 keeps the reader's clock running while it is idle. The valid bits
then move only zeros, and every data register that takes a new value is read
only under its valid bit. That was argued from the RTL and not proved.
Mutant 91 turns the test into ``next_start_x < -1``, which differs only at
x = -1 sub-pixel, where both branches give the same first crossing. Mutant
110 changes ``saturated`` only in the last piece of a walk and while the
walker is idle, and the next edge reloads it before it is read. A reset in
the middle of a walk leaves ``crossing`` set, so the mutant's ``saturated``
then reaches ``record_rise`` while ``record_valid`` is low.

Both proofs are committed and run by ``make prove-mutants``, outside CI.
``scripts/prove_mutants.py`` writes each mutation as a patch of
``rtl/rast_lane_walker.sv`` and applies it to a copy under ``build/``.
Yosys (``scripts/prove_mutants.tcl``) joins the walker and the copy in the
miter ``scripts/prove_mutants_miter.sv``. Every register of both starts at
zero, the two share every input, ``rst_n`` included, and every output is
compared in every cycle, except that for mutant 110 the record fields are
compared only while ``record_valid`` is high. ABC's ``pdr`` and ``dprove``
must each prove the miter's output constant. The run on the RTL of commit
8f2cc68 took 2 minutes 49 seconds and gave the first two rows below.

============================  ==================================  =======================
Mutation                      ``pdr``                             ``dprove``
============================  ==================================  =======================
91                            proved in 78.1 s                    proved in 0.2 s
110, record fields masked     proved in 85.9 s                    proved in 0.7 s
110, every output compared    counterexample at frame 6, 20.1 s   not equivalent, 0.1 s
``next_start_x < 1``          counterexample at frame 3, 0.3 s    not equivalent, 0.1 s
============================  ==================================  =======================

The last two rows are the check's failing cases, run with
``PROVE_OPTIONS="--mutant=110 --unmasked"`` and
``PROVE_OPTIONS=--mutant=wrong_constant``, and each made the command exit
non-zero. With ``rst_n`` held high, mutant 110 was also proved with every
output compared (``pdr``, 72 s). That variant is not committed.

After the ``long`` case the draw gives 29 of 30 and 18 of 20 caught, against
bars of 26 and 14.

The setup and merger were then pipelined for placed timing (run 004), which
gave a new draw in the merger. On commit d498371 the CI run caught 29 of 30
and 18 of 20. Survivors 91 and 110 are the ones above. Survivor 13 is new:
``u_merge.u_band_queue.stored`` stuck at 0 in ``rast_merge_queue.sv`` line
37. That output feeds only the enable of the merger's clock gate, where it
keeps the clock running until a band's top row moves from its slot into the
queue's head. Without it the head loads when the band's first span item
arrives, which every band has, because each row ends with an end-of-row
item. The loss therefore delays the merger's first take of a band by a cycle
at most and changes no beat. The bench checks the content and order of
beats, not their cycle, so no test can show it without fixing the merger's
latency at the ports. That was argued from the RTL and not proved, and the
survivor stays listed.
