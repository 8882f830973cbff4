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
x = -1 sub-pixel, where both branches give the same first crossing. An
equivalence check of the walker alone, mutated against unmutated from a zero
start, proved it in 71 s. Mutant 110 changes ``saturated`` only in the last
piece of a walk, and the next edge reloads it before it is read. With the
record fields masked while ``record_valid`` is low, the same check proved it
in 58 s. Neither proof is committed or rerun by CI.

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
