Mutant survivors engine 92, top 15 and engine 5
===============================================

Three survivors of the mutant check change registers whose values, by our reading of the RTL, never reach a port. Engine 92 and top 15 hold ``read_issued`` of one window bank at 1 outside reset (bank 11 in the engine, bank 4 of ``u_engine1`` at the top), so the bank's output register loads the macro's read data in every cycle and not only in the cycle after a read. Engine 5 drops the ``input_valid == '0`` term of ``u_leaf_tx.marker_take``. We looked for a test at the ports first and found none, so each survivor now has a relation proof that a model checker closes by k-induction. A bad input of each proof ends with a counterexample. The RTL, the testbenches and their runs are unchanged.

Why no test shows them
----------------------

The macro's read data does change without a read. The testbench's model of the 256 x 128 macro loads its output in every access, writes included, with the old word at the write address. The kit's model also loads the old word on a write and sets its output to X in every cycle without an access. With the mutant the bank register therefore holds values that the original never holds, in both models.

What matters is whether anything reads the register in such a cycle. The crossbar reads ``bank_q`` only in its return path, through ``source_select`` for the probe depths and ``centre_select`` for the centre word. A select is set two cycles after the bank was read, and that read also set ``read_issued``, so both designs loaded the register in the cycle between. The one exception is a probe that reads the bank in the first cycle of a reset. ``read_issued`` is then cleared, and two cycles later the depth of the stale register goes into ``slice_depth_q``. ``probe_served`` is held low by the reset in that cycle, and a lane takes a depth only with its served flag (stage 8, the only read of ``probe_depth`` in ``fve_lane``). The dispatcher reads ``centre_word`` only into its word register and only with ``centre_served``. A test at the engine's ports can therefore not see engine 92, and the top, whose engines are the same module, can not see top 15.

For engine 5, the dispatcher raises ``marker_request`` only in DRAIN, after ``lanes_busy`` was low, and keeps it in MARKER, where no pixel is pushed. A lane counts as busy while it has a walking or waiting slot, a queued pixel, a leaf read in flight or ``vote_valid``. So while the marker is requested no lane can send a vote, and ``input_valid`` of the leaf transmitter, one cycle behind ``vote_valid``, stays 0. The term never decides ``marker_take``, and the leaf port can not show its loss.

Proofs
------

``scripts/mutant_relations.py`` writes each proof as text edits of a copy of the RTL in ``build/mutant_relations/NAME``, and runs SymbiYosys on it with the solver Yices (``smtbmc yices``, mode ``prove``). The copies add the mutant's register or term beside the original and the assertions of the relation. Everything else is shared by the two designs, so no equality of the other registers has to be proved. ``python3 scripts/mutant_relations.py`` runs all nine proofs, ``--list`` names them, and the script exits with 1 unless every proof passes and every bad input ends with a counterexample.

=================  ==================  ============================================================================
Proof              Survivor            Claim
=================  ==================  ============================================================================
``bank-11``        engine 92           Window and crossbar, with the mutant's register of bank 11 beside the
                                       original. From the first reset on, every served port gets the same depth
                                       from both, and every centre word with ``centre_served`` is the same.
``bank-4``         top 15              The same for bank 4.
``lane-depth``     engine 92, top 15   A lane's stage 8 gives the same slot whichever depth arrives at a port that
                                       is not served.
``dispatch-word``  engine 92, top 15   The dispatcher's word register takes the same input whichever centre word
                                       arrives without ``centre_served``.
``marker-take``    engine 5            The whole engine. From the first reset on, ``marker_take`` with and without
                                       the term are equal.
=================  ==================  ============================================================================

The bank proofs run the window and the crossbar alone, with every input free in every cycle, ``scan_en`` and later resets of any length included. They hold in the engine because the engine gives these units one environment out of all those. The induction needs lemmas, which the proof asserts and proves as well. A probe that is requested and selected, or a centre read, finds its bank's ``read_issued`` set. The mutant's enable is set whenever the original's is. A served port or a returning centre word reads equal bank registers. The engine proof also leaves every input of the engine free, ``scan_en`` included, and asserts three lemmas of the dispatcher (``marker_request`` stands exactly in MARKER, no pixel is pushed in DRAIN or MARKER, the lanes are idle in MARKER) and one of the leaf transmitter (``input_valid`` is 0 while the marker is requested).

The engine 92 closure has three parts, ``bank-11`` at the crossbar's outputs and ``lane-depth`` and ``dispatch-word`` at their readers. Before a bank proof the script checks the RTL text for every other read, and stops with an error if ``bank_q``, ``probe_depth`` or ``centre_word`` connects to another unit in ``fve_engine``, if the crossbar reads ``bank_q`` outside its return path, if the window uses it outside the output register, if a lane reads ``probe_depth`` outside stage 8, or if the dispatcher reads ``centre_word`` anywhere but its word register. We edited copies of the RTL in each of these five ways and the script stopped on each.

The proofs model three parts of the design:

- A gated register is a register with a load enable (``tests/cases/proofs/fve_relation_models.sv``), since the gate's latch holds the enable from before the rising edge.
- The 256 x 128 macro's read data may take any value in every cycle (``fve_relation_ram.sv``). The original and the mutant read the same macro, so this covers the testbench's model, the kit's and any other.
- The units' own concurrent assertions are removed from the copies, because they hold only in the whole engine and the bank proofs give the units a free environment.
- The two designs power up alike in every register but the mutant's own, which starts free.

The relations are compared from the cycle after the first reset (one cycle of reset in the bank proofs, two cycles of the engine's pin in the engine proof). Nothing in them uses the specification's minimum of 32 cycles (section "Resets").

Results
-------

``python3 scripts/mutant_relations.py`` on the frozen RTL, one proof at a time, with the logs in ``build/mutant_relations/NAME/sby.log`` and a ``result.json`` beside each:

=====================  ======  ========================================  =======
Proof                  Depth   Result                                    Seconds
=====================  ======  ========================================  =======
``bank-11``            3       PASS, successful proof by k-induction     96
``bank-4``             3       PASS, successful proof by k-induction     37
``lane-depth``         1       PASS, successful proof by k-induction     2
``dispatch-word``      1       PASS, successful proof by k-induction     1
``marker-take``        6       PASS, successful proof by k-induction     1,208
=====================  ======  ========================================  =======

Each proof ended with::

    summary: engine_0 (smtbmc yices) returned pass for basecase
    summary: engine_0 (smtbmc yices) returned pass for induction
    summary: successful proof by k-induction.
    DONE (PASS, rc=0)

The solver is Yices. The requirements ask for z3 or ABC where such a proof covers a 64-bit sum, because the installed Yices can pass a false property there. The engine's RTL, read and flattened by Yosys with its assertions left out (``stat -width``), holds no adder or subtractor wider than 43 bits and a 32-bit product, so no proof here covers a 64-bit sum.

The engine proof spends most of its time in the base case, where the solver's check that the assumptions of step 4 can be met took 19 minutes. The induction passed after 1 minute 49 s. An earlier run with depth 3 passed in 140 s, but its base case ends before the first checked cycle, so we kept depth 6. The whole script ran for 25 minutes 36 s and exited with 0.

Bad inputs
----------

The bad inputs run without the lemmas, so their counterexample must break the relation itself.

======================  =========================================================  =====================================================
Bad input               Change                                                     Result
======================  =========================================================  =====================================================
``bad-bank-write``      bank 11's register of the mutant loads after writes        FAIL at step 4, the centre word with ``centre_served``
                        instead of reads                                           (``fve_relation_bank.sv`` line 119)
``bad-bank-served``     the ``bank-11`` relation without the served flag, so the   FAIL at step 5, a port depth (line 117)
                        port depths must match in every cycle from the fourth
``bad-marker-request``  ``marker_take`` without ``marker_request``                 FAIL at step 3 (``fve_leaf_tx.sv`` copy, line 302)
``bad-marker-twice``    ``marker_take`` without ``!marker_accepted`` and           FAIL, asserted in frame 13 (bounded check, ABC
                        ``!marker_pending``, so one marker is taken twice          ``bmc3``, 30 frames)
======================  =========================================================  =====================================================

The counterexample of ``bad-bank-served`` is the reset case above. Bank 10 gives a centre read in cycle 1, and banks 5, 10 and 11 are probed in cycle 2, the first cycle of a second reset. Port 6's depth then differs in cycle 5, while the reset of cycle 4 holds ``probe_served`` low. It shows that the served flag in the relation is needed and that the proof does see a stale bank register. ``bad-marker-twice`` shows that the engine proof reaches the marker hand-off from reset with free inputs. Its trace was not written, because the conversion of ABC's witness stopped with an assertion in ``yosys-witness``, so the script sets ``aigsmt none`` for it and takes ABC's own line::

    Output 0 of miter "model/design_aiger" was asserted in frame 13. Time =     0.96 sec

What stays open
---------------

- The sign-off command's mutant check still counts engine 92, top 15 and engine 5 as survivors, because its own proof step gives up after about a minute. The proofs here are ours and do not change its count. We did not run the mutant check again, since no RTL, testbench or run changed.
- The equivalence checker was not given these relations. Its pages on hints are not installed, so we had no form for them, and we used the open tools instead.
- Top 15 is proved at the engine, with bank 4 mutated. The top instantiates ``fve_engine`` four times with its defaults, so the top's ports follow from the engine's, but no proof was run at the top.
- The gated register and the macro are modelled as listed above, and the check of the fan-out reads the RTL text in the layout it has today. A change of that layout stops the script with an error and does not let it pass.
- A proof that runs past its time limit (``--timeout``, 3,600 s unless given) counts as not proved, and its solvers are stopped. We saw this once with a limit of 25 s on ``bank-11``.
- ``make mutant-relations`` runs the script outside CI. Each proof runs two solver processes (base case and induction), so the script takes two threads.
