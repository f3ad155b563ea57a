Lost resets of the surviving mutants
====================================

Reset checks of the lost resets
-------------------------------

Five survivors lose a reset, namely engine 28, 98 and 99 and top 92 and 101. Top 92 and top 101 are edits of the engine module in one of its copies at the top (``u_engine3`` and ``u_engine1``). We check them at the engine's ports with the same edit, and top 101 picks lane 3 by the parameter that ``tools/mutant_proof.py`` adds to the copy, as in the earlier proofs. The edits are that script's table.

In the earlier proofs each design had a power-up of its own, so the registers that no reset sets held different data after the reset, and the equivalence checker had to find a relation between the two designs. It found none. Here both engines start from one common state. That is a sound witness of equivalence, because every power-up of the mutant is matched by the same power-up of the original, registers and macro contents included. Once both hold the same state after a reset they stay equal, because the two designs differ only in what they do during a reset.

Method
~~~~~~

``scripts/mutant_reset_check.py`` reads the original engine and the mutant (LANES = 4) with Yosys's ``read_slang``, flattens both and cuts every register and SRAM macro open into ports before anything is optimized, so that no register is merged or folded into a constant. A product of the two cut designs shares every input and the start state. ABC unrolls the product from its start, hashes the unrolled logic and sweeps what is left (``frames -i``, then ``iprove``), one obligation at a time. ABC's own bounded check, which unrolls as it goes, had no verdict at cycle 32 of engine 98's reset check after 900 s (``build/mutant_reset_trials/bmc3_engine-98.log``), while the unrolled and hashed product decides every check here within 30 s.

The relation between the two designs is equality of every register, except that the output register of a modelled bank (below) may differ while its ``read_issued`` is clear. Every check starts from any pair in the relation, with free inputs in every cycle:

=========  ================  ====================================  ====================================================
Check      Designs           ``rst_n``                             Required
=========  ================  ====================================  ====================================================
reset      original, mutant  low for 32 cycles, then free for one  related after 32 and after 33 cycles, macros and
                                                                   ports alike in every cycle
running    original, mutant  free                                  from a start out of reset (the engine's ``reset_n``
                                                                   register set), related after one cycle, macros and
                                                                   ports alike in the first cycle from any start
self       mutant, mutant    free                                  related after one cycle, for the modelled banks only
=========  ================  ====================================  ====================================================

The macros are read in one of two ways:

- At their pins. Both designs see the same free read data in every cycle, and every pin of the two macros must agree in every cycle. Any macro whose outputs follow from its start and the history of its pins then acts alike in both designs.
- As a modelled bank, for the window banks of the lost request's slice (banks 0 and 6 for engine 28 and 99, and banks 1, 2, 7 and 8 for top 92). The contents are shared, and both designs must write alike in every cycle (the write enable, and address and data when they write). An access loads each design's own output register. When both designs access one address in the same cycle they load the same free word, otherwise each loads a free word of its own. Without an access the register holds its value or takes any value, which covers the testbench's model of the macro (it holds) and the kit's Verilog model (it gives x).

The other readings of the check:

- The data registers behind clock gates are read as registers with an enable (``tests/cases/proofs/fve_proof_gated_register.sv``). The gate latches its enable while ``clk`` is low, so the gated edge comes exactly when the enable is set before the rising edge.
- ``scan_en`` is held at 0. ``test_mode`` and ``scan_in`` are free, and the engine reads neither.
- An x of the RTL at a multiplexer input is taken as the other input, as synthesis takes it. In the engine these come from writes to one field or element of a struct or array, from reads of an array element, and from the early returns of functions. The x sites are the same in both designs, so both resolve them alike. The check stops if any other x is left, and none was.
- Registers that nothing reads are dropped before the cut. These are the flags and ages that only the assertions read (``reset_seen``, ``checking``, ``write_age``, ``centre_age``) and six locals of two dispatcher functions. The state has 24,528 bits in 631 registers.

Why the checks cover every run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

By the specification every reset holds ``rst_n`` low for at least 32 ``clk`` cycles (section "Resets"), the first one at power-up included. The reset check covers a reset of exactly 32 cycles from any related pair. A longer reset follows by induction. Write ``M`` and ``O`` for a cycle of the mutant and of the original with ``rst_n`` low, and ``~`` for the relation, which is an equivalence. The reset check gives ``M^32(s) ~ O^32(s)`` and ``M^33(s) ~ O^33(s)`` for every start ``s``. Suppose ``M^k(s) ~ O^k(s)`` for some k of 32 or more and every ``s``, and take ``u = O^(k-32)(s)``. Then ``O^k(s) = O^32(u) ~ M^32(u)``, so ``M^k(s) ~ M^32(u)``, self gives ``M^(k+1)(s) ~ M^33(u)``, and ``M^33(u) ~ O^33(u) = O^(k+1)(s)``. Without modelled banks the relation is equality and self holds trivially.

So a reset that starts from related states ends in related states. The first cycle with ``rst_n`` high, in which the engine's own ``reset_n`` register is still low, keeps them related, because the reset check leaves ``rst_n`` free in its 33rd cycle. From then on running keeps the relation until the next reset, which again starts from related states. The ports and the macro pins agree in every cycle. The reset check covers the first 34 cycles of every reset, and running compares the ports and macros of any related pair, which covers every other cycle.

The ports therefore show no difference during a reset either. At the top, each engine gets the top's synchronized reset through one more register, so its ``rst_n`` is low for as long as the top's, at least 32 cycles. An engine copy with the edit then drives the same ports in every cycle as the original copy, whatever the rest of the top does, and the top acts alike for top 92 and top 101.

Top 101
~~~~~~~

The mutant leaves ``age_q[2]`` of lane 3 out of the reset, and nothing else loads it during a reset, so it keeps its value through every reset. The reset check with plain equality refutes it, with ``g_lane[3].u_lane.age_q[2]`` different after 32 cycles (``bad-plain-top-101`` below). This register is left out of the reload, but the difference does not reach the ports. With ``rst_n`` high after the reset, the held value passes through ``age_group[0]`` and then ``pending`` and ``pending_distance`` of lane 3, and from the fourth cycle after ``rst_n`` rises the two states are equal, because the dispatcher does not take ``pending`` in that cycle. For this mutant the script uses two wider relations. K0 is equality except ``age_q[2]``, and K also frees ``age_group[0]``, ``pending`` and ``pending_distance`` of lane 3.

- The reset check starts from any pair in K and requires K0 after 32 and after 33 cycles, and macros and ports alike in every cycle.
- Held runs the mutant against itself from any pair in K0 with the engine in reset, and requires K0 after one cycle.
- Settle starts from any pair in K, holds 32 cycles of reset, then gives the mutant a free ``age_q[2]`` and holds ``rst_n`` high for 4 cycles. It requires K in each of those cycles, equal states after them, and macros and ports alike in every cycle.
- Running starts from equal states, as for the other survivors.

The induction above runs with K0 and held in place of the relation and self. The free ``age_q[2]`` in settle covers the cycles after a reset of any length, since the mutant's state there differs from the one after 32 cycles only in that register. A reset that starts within the 4 cycles starts from a pair in K, which the reset check covers, and the reset check's first cycle and settle compare the ports of pairs in K.

We found the window with an earlier form of settle, which started from equal states and had no free ``age_q[2]``, run with 1 to 6 and with 12 cycles (``build/mutant_reset_trials/explore``). After 1, 2 and 3 cycles ``age_q[2]``, ``age_group[0]`` and then ``pending`` and ``pending_distance`` still differed, and from 4 cycles on the states were equal, with no port or macro pin apart in any cycle.

Results
~~~~~~~

``python3 scripts/mutant_reset_check.py engine-28 engine-98 engine-99 top-92 top-101`` on the frozen RTL, one thread, beside the run of the bad inputs (``build/mutant_reset``, log ``logs/survivors.txt``). Every check held. The seconds include the elaboration of the mutant (about 80 s) and the lowering of each product (about 45 s), and no solver run took more than 26 s. The last column gives the AND nodes left in the reset check's state obligation after unrolling and hashing, which the solver then swept.

==========  ============================  ============  =======  ===========================  ==================
Survivor    Checks                        Modelled      Seconds  Result                       Nodes, reset state
==========  ============================  ============  =======  ===========================  ==================
engine 28   reset, running, self          banks 0, 6    392      equal after each reset       10,705
engine 98   reset, running                none          218      equal after each reset       0
engine 99   reset, running, self          banks 0, 6    190      equal after each reset       10,705
top 92      reset, running, self          banks 1, 2,   300      equal after each reset       20,245
                                          7, 8
top 101     reset, running, held, settle  none          290      equal 4 cycles after each    0
                                                                 reset
==========  ============================  ============  =======  ===========================  ==================

The run took 23 min 12 s and at most 3.0 GB. Each folder holds the product (``product.v``), its plan, the lowering's log, each obligation's solver log and ``result.json``, and ``designs`` holds each elaborated design by its edits.

Bad inputs
~~~~~~~~~~

Each bad input runs the check that must find it, and the script passes it only when that check ends with a difference. The diagnosis then solves each register, macro and port on its own up to the failing cycle. All of them failed as they must (``build/mutant_reset``, logs ``logs/bad_inputs.txt``, 23 min 32 s, and ``logs/bad_plain.txt``, 95 s):

========================  ====================================================  ========  ====================================================
Bad input                 Change                                                Check     Difference
========================  ====================================================  ========  ====================================================
``bad-held-turn``         no reset of the crossbar's ``turn_cycle``, which      reset     ``u_xbar.turn_cycle`` after 32 cycles
                          nothing reloads during a reset
``bad-plain-top-101``     top 101 against plain equality                        reset     ``age_q[2]`` of lane 3 after 32 cycles
``bad-pins``              engine 99 with banks 0 and 6 at their pins            reset     pins of banks 0 and 6 in cycle 1, the extra read
``bad-bank-address``      bit 0 of bank 6's probe address inverted              running   bank 6's output register with ``read_issued`` set
                                                                                          after one cycle
``bad-stale-read``        ``read_issued`` of bank 11 set in every cycle         self      bank 11's output register with ``read_issued`` set
                          outside reset (the edit of engine 92), bank 11                  after one cycle
                          modelled
``bad-short-settle``      top 101 with 3 settle cycles                          settle    ``pending`` and ``pending_distance`` of lane 3 in
                                                                                          cycle 35
``bad-short-engine-28``   engine 28 under a reset of 1 cycle                    reset     ``u_xbar.request_in[0]`` in cycle 1
``bad-short-engine-98``   engine 98 under a reset of 1 cycle                    reset     ``ring[4]`` of lane 3 in cycle 1
``bad-short-engine-99``   engine 99 under a reset of 1 cycle                    reset     ``u_xbar.request_in[0]`` in cycle 1
``bad-short-top-92``      top 92 under a reset of 1 cycle                       reset     ``u_xbar.request_in[1]`` in cycle 1
``bad-short-top-101``     top 101 under a reset of 1 cycle                      reset     ``age_group[0]``, ``pending`` and
                                                                                          ``pending_distance`` of lane 3 and the dispatcher's
                                                                                          ``lane_oldest_q[1]`` in cycle 1
========================  ====================================================  ========  ====================================================

The short resets show that each survivor's own lost reset is seen by the same product. ``bad-bank-address`` is the bad input of the bank models that the equivalence checker never refuted, and ``bad-pins`` is the refutation of engine 99 at bank 6's chip enable, found again.

The equivalence checker
~~~~~~~~~~~~~~~~~~~~~~~

Its job keys state no check from one common start and no comparison of registers after a given number of cycles. Coupled power-ups pair only some bits, which the checker chooses, and still leave a search for a relation at the ports. On engine 98 that job ended undecided after 1,554 s. ``tools/README.rst`` (section "Mutant proofs") has the runs. The open tools therefore stand in for this step. No sum of 64 bits or more is proved here, and the solver works on the bit-level unrolled logic, not with SMT.

What stays open
~~~~~~~~~~~~~~~

- The edits are the ones in ``tools/mutant_proof.py``, which the survivors record matched to the sign-off check's mutated netlist by reading. For top 101 the check's own description is ``u_engine1.reset_n stuck at 1 in 'age_q[index] <= '0'``, and Yosys reads ``age_q`` as a memory with separate write ports for the reset and the running branch, so the register holds during a reset, as the edit does. The check of the edit against the mutated netlist was not run.
- The macro models assume that reads do not change the contents and that an access returns a word that depends on the contents and the address alone. The kit's Verilog model, which ORs a write into the word, and the testbench's model both do. A macro that corrupts its contents on an x address is outside the check, since the engine's addresses are never x in a two-state reading.
- The clock gates are read as enables, and ``scan_en`` is held at 0, so scan shift is not covered.
- The top is not checked as a whole. Top 92 and top 101 rest on the engine's checks and on the reset rule at the engine's pin, which the specification gives and no check of ours confirms for every reset.
- The window of top 101 and its wider relations are inputs of the check, found by the trial runs above. A change of the lane's oldest-line tree or of the dispatcher's timing can make settle fail, and the window must then be found again.
- An x resolved otherwise than by the other multiplexer input, for example differently in the two designs, is not covered.
- The sign-off command still counts these survivors, since a proof of our own does not replace its analysis.
