Mutant survivors and the protocol runs
======================================

The mutant check left survivors in the window's write rule, the dispatcher, the crossbar's priority and the register decode, and at the engine it fell under the bar. We added one run to each testbench, ``protocol``, which holds the counterexamples of the window and barrel models and cases aimed at the surviving bits. The runs are described in the READMEs of ``tests/cases/engine`` and ``tests/cases/top``. The testbenches gained only the checks below.

- The engine testbench can require an exact bank-conflict count for a frame, and two script operations check the broadcast credits: at most a given number back once the write rule has stopped the window, and every credit back within a given number of cycles.
- The exact counts come from frames whose only valid pixels are the last word of the last line, with chains whose probe banks the generator picks from the window line counter. Two probes on one bank lose once a test. One probe of each of two lanes on one bank lose 23 times over the pair's twelve tests, whichever lane wins first.
- At the top, the run reads FRAME_HEIGHT twice, uses the reset value of BACKGROUND at a band edge, and lets one lane hold the oldest line alone at the write limit while its tests read the line 23 up, whose slot the next write takes. Poses are kept to few votes a joint, so one moved vote shows in a pose beat.

The window access case was also run against the crossbar as it stood before the forced-access rule. It failed there as it should, with the credits still out after 40 cycles. On the present crossbar they were back after 14 cycles.

Both design descriptions now list ``+test=protocol``, eleven runs a level.

Testbench time at the top
-------------------------

With ``protocol`` added, the sign-off bench check reported 41 s for the top's runs together, over its 40 s. Most of the time goes to the dispatcher, which takes about 45 ``clk`` cycles a word and 6 more a valid pixel, and to model loads at about 42 cycles an APB write. We shortened runs whose content other runs repeat, and kept every check:

================  ==============================================================================  ===========
Run               Change                                                                          Simulated
================  ==============================================================================  ===========
``backpressure``  8 frames of 8x8 instead of 4 of 32x8, ``pose_ready`` held low until a beat      21 to 15 us
                  waits 1,000 cycles at the depth port, stretches for the first pose only
``empty``         frames of 32x12 instead of 64x16, blobs placed by the frame width               24 to 13 us
``frames``        the near figure before a wall left out (it runs in five other runs)             21 to 15 us
``ties``          frames of 32x8 instead of 32x16                                                 13 to 9 us
``clamp``         valid pixels only in bands 20 pixels and 4 lines wide along the edges, since    22 to 20 us
                  a centre pixel's clamped probes leave the frame whatever their sign
``geometry``      frames of 32x8 instead of 32x16                                                 17 to 15 us
``resets``        CYCLES checked over 1,000 cycles instead of 2,000                               25 us
================  ==============================================================================  ===========

``geometry``, ``protocol``, ``resets``, ``stopload``, ``ties``, ``clamp`` and ``workload`` also gained the stimulus listed in the coverage record, and the simulated times include it. In all the top's runs went from 249 to 222 us of simulated time. A first version also cut ``frames`` to 8 lines. That dropped the only window writes at the top that wait a full turn and force their bank, so ``frames`` kept 16 lines and lost a frame instead.

The old ``backpressure`` run did not show what its last check claims. Its ``STALLS`` check passed with ``pose_ready`` held high all the time (1,242 refused cycles, against 1,240 with the stretches), because the window's write rule alone refuses beats. The new run holds the first pose until one beat has waited 1,000 cycles. With ``pose_ready`` high the same frames kept no beat waiting for more than 305 cycles, and the run then failed at that entry.

The final bench checks, ``signoff run signoff/NAME.toml --only design,bench -j 4 --out build/NAME.bench``, gave these seconds:

============  =======  ============  =======
Top run       Seconds  Engine run    Seconds
============  =======  ============  =======
workload      6.79     workload      4.71
votes         4.04     ideal         0.92
resets        4.35     loop          0.13
empty         2.39     frames        3.85
stopload      4.04     collide       1.65
backpressure  2.44     apart         1.26
frames        2.69     short         1.03
ties          1.29     flush         1.83
clamp         3.22     loads         3.88
geometry      2.61     reset         2.49
protocol      3.36     protocol      3.96
all           37.21    all           25.71
============  =======  ============  =======

The seconds follow the machine's load, and the top has little margin. With ``protocol`` and before the cuts the top took 41 s in a bench check at a similar load, and an intermediate version took 47 s in one check while other jobs filled the machine.

Results
-------

``signoff run signoff/NAME.toml --only mutants -j 4 --out build/NAME.mutants``, on the same RTL. "Before" has no ``protocol`` run. At the engine we ran it again in a copy of the checkout with the committed design description and testbench. At the top it is the earlier figure and was not repeated. The bars are 26 of 30 and 14 of 20.

==================  =========================  ============================================
Level, draw         Before                     After
==================  =========================  ============================================
engine, all         25 of 30 (under the bar)   27 of 30 (``build/engine.mutants``)
engine, control     16 of 20                   17 of 20
top, all            26 of 30                   28 of 30 (``build/top.mutants``)
top, control        16 of 20                   18 of 20
==================  =========================  ============================================

At the engine, ``protocol`` catches the write address of one ``age_q`` entry (bit 2 of a constant in its write), one rank constant of the crossbar's ``ahead`` table (``port - first``) and the dispatcher's ``dispatch_block`` case match. At the top it still catches, after the cuts above, the reset value of ``background`` in one engine, bit 54 of a ring stage read by the oldest-line tree, the FRAME_HEIGHT write decode and the latch of ``line_end_known``.

The top's check needs about 16 GB in its proof steps, and other jobs filled the machine, so no run of it was complete. Two runs were stopped for lack of memory before they finished. Two ran to the end:

- ``build/top.mutants.oom`` gave 26 of 30 and 18 of 20. The step that tries survivors for differences that no output uses was killed (``yosys exited with -9``), so survivors 5 and 21 below stayed in the count.
- ``build/top.mutants`` gave 28 of 30 and 18 of 20, the figure in the table and the same as the earlier run with ``protocol``. Mutants 5 and 31 were proved unchanged and 21 was set aside, but the proof step for the other survivors was killed in the same way, so survivors 2, 15, 92 and 101 were not tried for equivalence.

Survivors after the protocol runs
---------------------------------

We ran the mutant check of both levels again on the frozen RTL, one level after the other at ``-j 4``, the top alone on the machine for its proof steps:

- ``signoff run signoff/fve_engine.toml --only mutants -j 4 --out build/signoff/fve_engine.mutants``: 27 of 30 and 17 of 20, survivors 5, 20, 28, 92, 98 and 99 (445 s).
- ``signoff run signoff/fve_top.toml --only mutants -j 4 --out build/signoff/fve_top.mutants``: 28 of 30 and 18 of 20, survivors 2, 15, 92 and 101 (1,417 s). Its proof steps ran to the end this time, and 5 and 31 were again proved unchanged and 21 set aside.

The check names each survivor by its source line and unit. Where a loop or an array gives several candidates, we took the exact register from the check's mutated netlist, in which each mutant is one term switched by its number:

==========  ==================================================================================================
Survivor    Mutation
==========  ==================================================================================================
engine 5    ``u_leaf_tx.marker_take`` without its ``input_valid == '0`` term
engine 20   bit 4 cleared where ``older`` returns its first argument, in the stage that loads lane 2's ``pending``
engine 28   the reset write of ``request_in[0][0].valid`` sent to slice 2, so slice 0's bit is not reset
engine 92   ``read_issued`` of window bank 11 set in every cycle outside reset
engine 98   no reset of ``ring[4].walking`` in lane 3
engine 99   no reset of ``request_in[0][7].valid``
top 2       ``update_idle`` of vote bank 0's update engine without its ``!walking`` term
top 15      ``read_issued`` of window bank 4 in ``u_engine1`` set in every cycle outside reset
top 92      no reset of ``request_in[1][0].valid`` in ``u_engine3``
top 101     no reset of ``age_q[2]`` in lane 3 of ``u_engine1``
==========  ==================================================================================================

Note that 92 and 15 differ from the reading in the earlier list: the term is held at 1 in the running branch, so the bank's output register loads the SRAM's output in every cycle and not only during reset.

Proofs
------

By our reading of the RTL, no bench run can show these mutants at the ports, apart from engine 20, so we tried to prove each one equal to the RTL with the equivalence checker. ``tools/mutant_proof.py`` writes each mutant as text edits of a copy of the RTL, synthesizes the copy, and proves that netlist equal to the mutant's RTL and then to the original RTL, from a reset of 40 cycles with free registers (``tools/README.rst`` has the details). The engine is proved at its own ports, which covers its four copies at the top. Its copies hold ``rst_n`` low for at least 32 cycles, the minimum that the specification sets for every reset (section "Resets"), because the lost resets show under a one-cycle reset, which the engine does not support. That is the only assumption beyond the reset at the start, and it is a rule of the specification. The vote update is proved at its own ports. Lane SRAMs and window banks are black boxes compared at their pins, except in the proofs of engine 28, engine 99 and top 92 below.

A first round gave the checker 721 to 1,603 s a proof. In a second round we gave every open survivor a wall budget of 2,400 to 3,600 s, 4 threads and a memory budget of 9 or 11 GB, two proofs at a time beside a layout run of 8 threads. The table gives the step against the original RTL. In every run the mutant's netlist was first proved equal to the mutant's own RTL (exit 0), in 19 to 45 s.

=========  ==========================================  ============================================================================  ====================================
Survivor   First round                                 Second round                                                                  Folder under ``build/mutant_proofs``
=========  ==========================================  ============================================================================  ====================================
top 2      proved equal (exit 0), 13 s                 proved equal (exit 0), 11 s                                                   ``top-2``
engine 98  undecided (exit 2) after 1,603 s            undecided (exit 2): no relation after 2,335 s of 3,600 s                      ``engine-98``
top 101    undecided (exit 2) after 799 s              undecided (exit 2): no relation after 2,336 s of 3,600 s                      ``top-101``
top 15     undecided (exit 2) after 799 s              undecided (exit 2): no relation after 2,345 s of 3,600 s                      ``top-15``
engine 5   undecided (exit 2) after 721 s              no verdict: the run ended after 1,380 s of search                             ``engine-5``
engine 99  not equal (exit 1) at bank 6's chip enable  bank models, 9 GB: out of memory after 1,868 s                                ``engine-99.memory9``
engine 99                                              bank models, 11 GB: undecided (exit 2), no relation after 2,407 s of 3,600 s  ``engine-99``
top 92     not run                                     bank models, 9 GB: out of memory after 539 s                                  ``top-92``
engine 28  not run                                     bank models, 11 GB: no verdict, the run ended after 1,320 s                   ``engine-28``
engine 92  stopped after about a minute                not run again                                                                 none
engine 20  not tried                                   not tried, since it changes when window writes happen                         none
=========  ==========================================  ============================================================================  ====================================

No survivor besides top 2 was closed. Top 2 is closed by its proof: ``sram_ce`` is set in every cycle in which ``walking`` is, so the term is redundant, and the checker found that within the unit.

Engine 98, top 101 and top 15 ended the same way as in the first round, only later. The checker gives its search for a relation between the registers of the two designs about two thirds of the wall budget, and in all three the search ran out of its share without a relation. Each of them needs one that holds only in part of the cycles, such as ``ring[4].walking`` of lane 3 differing only in the second cycle of a reset, or bank 4's output register differing only until the next read loads it. The longer budget did not find one.

Engine 99 was refuted in the first round at bank 6's pins, where the extra read during a reset shows as a chip enable, and engine 28 and top 92 lose the same reset in another port or slice. For this round the proof builds the banks of the request's slice from a model (``tests/cases/proofs``) whose storage is a black box with write pins only, and whose read register loads in every access and holds otherwise, as the testbench's model of the macro does. Engine 99 and 28 model banks 0 and 6, top 92 banks 1, 2, 7 and 8. With the model the checker found no difference for engine 99 in either run: the extra read changes no box pin, and what it returns only reaches the bank's read register. The proof then needs a relation in which that register differs until the next read and, by our reading, a bank select without reset differs for two cycles of the reset. The checker found none. The first run of engine 99 dropped the synthesis stages, which it had been given as hints, after about 500 s, and later ran out of its 9 GB. The second, without those hints and with 11 GB, used at most 9.5 GB and was undecided. Top 92 models four banks and ran out of 9 GB after 539 s. We did not run it again with more memory, because two proofs of 11 GB would have gone over the memory that we kept to.

Engine 5 and engine 28 ran side by side. Both were stopped after 1,380 and 1,320 s of search, together with the script that ran them, to free the machine's memory for a sign-off run (3 GB of 47 GB were free at that time), so they have no verdict and no report. There was no time left to run them again.

Engine 92 is the same mutant as top 15 on bank 11, and was not run again after top 15 stayed undecided at 3,600 s. It stays open as well.

The bad input ``bad-vote-update``, which leaves ``!v_valid`` out of ``update_idle``, was refuted again (exit 1, in 5 and 7 s in two runs), and the script then exits 0, so it still fails where it must.

The bad input of the bank models, ``bad-bank-address``, inverts bit 0 of bank 6's probe address, so that a read returns another word. It was not refuted. With 8 GB it ran out of memory after 555 s (``bad-bank-address.memory8``), and with 16 GB and a wall budget of 900 s the search used up its share at 690 s with neither a difference nor a relation (``bad-bank-address``), and the script reported it as failed. The proofs with bank models have therefore never been seen to find a difference, and a proof through them would first need that bad input refuted.

Swap of the vote halves
-----------------------

The filter in the leaf merge clears the full flag of a vote that is in its compare stage when the vote halves swap. The timing record listed that no run reached this case. The testbench cannot see the filter, so we built a probe, ``tb/probes/swap_probe.sv``, which wraps the top's testbench and prints the filter's three stages at every swap. It is built outside the sign-off command with Verilator, from the kit's cell models for the reset synchronizer, ``tb/models``, the files of ``designs/fve_top.json`` in their order, the testbench and the probe::

    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      -DFUNCTIONAL -DUNIT_DELAY= --top-module swap_probe --Mdir build/probe/obj -o probe \
      -v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
      -v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v \
      tb/models/*.sv $(python3 -c "import json; print(' '.join(json.load(open('designs/fve_top.json'))['files']))") \
      tb/fve_top_tb.sv tb/probes/swap_probe.sv
    build/probe/obj/probe +test=swap +period_ns=0.714

The new run ``swap`` (``tests/cases/top/README.rst``) holds two poses, so the swap after a frame that fills joint 0 at weight 1500 waits, while the next frame sends a few votes for joint 0 at weight 300. ``pose_ready`` then rises after a set delay. Because the engines' vote times move with every earlier event, we found the delays by running the probe over a range of delays, pair by pair. With delays of 62, 101 and 128 cycles the probe shows::

    PROBE swap at clk cycle 8938: lookup 0001 compare 1000 decide 0000, markers 1 1 1 1, full 0001
    PROBE vote of engine 3 in the compare stage at the swap: joint 0, full flag 1
    PROBE swap at clk cycle 10775: lookup 0000 compare 0010 decide 0000, markers 1 1 1 1, full 0001
    PROBE vote of engine 1 in the compare stage at the swap: joint 0, full flag 1
    BENCH PASS

The run passes on the frozen RTL, and the top's design description now lists ``+test=swap``, twelve runs, the most that the bench check takes. A copy of the leaf merge without the clear in the compare stage, built outside the repository, fails it at the first of these swaps with ``a_drop_safe`` of engine 3, so the run now reaches the case. The third swap has no vote in the compare stage, and its pair only keeps the timing of the second. The delays hold only for the present timing of the design: after a change that moves it, the probe must be run again, and a run that no longer hits the case still passes.

Bench time with ``swap``
------------------------

``signoff run signoff/fve_top.toml --only design,bench -j 4 --out build/signoff/top.bench``, run three times while other jobs shared the machine. The bar is 40 s for the runs together.

============  =======  ============  =======
Top run       Seconds  Top run       Seconds
============  =======  ============  =======
workload      7.16     frames        2.87
votes         4.15     ties          1.32
resets        4.24     clamp         2.84
empty         2.93     geometry      3.69
stopload      4.25     protocol      2.91
backpressure  2.14     swap          1.48
all           39.96
============  =======  ============  =======

That was the last run, at a load average of about 10. The two before it summed to 42 s (load about 5, beside one of the proofs) and 40 s (load about 2.4), and the check noted both as over 40 s. ``swap`` costs 1.5 to 2 s, most of it in its model load, so the top's runs now sit at the bar and not 3 s under it. We did not shorten other runs for it. Moving the case into ``votes``, whose forest it could share, saved about 1 s in a trial, but no delay that we tried there put a vote in the compare stage, so we kept a run of its own.

Counts
------

The check after the change, again one level after the other at ``-j 4`` (bars 26 of 30 and 14 of 20):

================  ==========================================  =============================================
Level, draw       Before (``build/signoff/LEVEL.mutants``)    After (``build/signoff/LEVEL.mutants.after``)
================  ==========================================  =============================================
engine, all       27 of 30 (2 proved unchanged, 1 set aside)  27 of 30 (2 proved unchanged, 1 set aside)
engine, control   17 of 20 (1 proved unchanged)               17 of 20 (1 proved unchanged)
top, all          28 of 30 (2 proved unchanged, 1 set aside)  28 of 30 (2 proved unchanged, 1 set aside)
top, control      18 of 20                                    18 of 20
================  ==========================================  =============================================

The survivors are the same. The check names ``swap`` as the catching run for 24 of the top's mutants, but it catches none of the survivors. The proof of top 2 is our own, so the check still counts it. A first top run after the change (``build/signoff/fve_top.mutants.after.oom``) shared the machine with the proofs of top 15 and top 101 and with other jobs, and its proof steps were killed for lack of memory (``yosys exited with -9``), which left 26 of 30. We ran it again alone. The engine's RTL and testbench did not change, so its second run repeats the first.

Engine survivor 20
------------------

The mutant clears bit 4 of the older of ``age_group[0]`` and ``age_group[1]`` in lane 2, before that result is compared with ``age_group[2]``. Ring stages 0 to 7 of lane 2 therefore report their oldest line 16 lines nearer the retire line than it is, whenever that distance lies from 16 to 31. The dispatcher moves the retire line by the smallest distance of the lanes and its own, so with lane 2 walking pixels 16 lines past the retire line the line stays where it is, and the window holds back lines that the write rule allows.

The distance reaches 16 only when the oldest line in flight moves by 16 or more lines within one gathering. The release rule keeps the dispatcher within about two lines of the oldest pixel, except among the last 23 lines of a frame, and an empty line still takes the dispatcher about 50 cycles, so some lane must hold an old line for several hundred cycles. Held leaf credits do that. We added a part to the engine's ``protocol`` run ("Engine bench cases", section "Runs"):

- A frame of 19 lines of 8 pixels, in which lines 0 to 2 and line 18 are valid. Lane 0 votes on lines 0 to 2, lane 2 walks twelve tests on line 18, and every other walk ends after one test without a vote.
- The leaf credits are held for 2,000 cycles. Lane 0 fills its 8 credits, 4 vote queue entries and 10 slots with 22 pixels and keeps the last two pixels of line 2 in its queue, while the dispatcher reads the empty lines and hands out line 18.
- The next frame follows at once. After its first 8 lines (line 2 plus 24) the window stops, and the bench requires that no broadcast credit comes back (``OP_CREDITS_HELD`` 0) after a gap of 1,200 cycles.
- The bench waits for the 24th vote of the first frame. No pixel of lines 0 to 17 is then in flight, so every waiting word may be written, and all 8 credits must be back within 60 cycles (``OP_WAIT_CREDITS`` 60).

The bound of 60 cycles covers the gathering of the lanes' oldest lines, which takes a few cycles, and the eight writes. The only probes in that time are lane 2's on the bank of line 18, and one of the eight words (line 11 of the second frame) falls on that bank and may wait one turn of 10 cycles. The testbench gained only a printed line with the cycles that ``OP_WAIT_CREDITS`` waited, and its failure message now counts from the start of the wait.

We built the engine bench with Verilator on the RTL and on a copy of the RTL with the mutation written into ``fve_lane.sv`` (a parameter picks lane 2), in ``build/t1``, and ran ``protocol``:

==================  ============================================  ============================================
Bench seed          RTL                                           Mutant copy
==================  ============================================  ============================================
1 (the check's)     credits back 5 cycles into the wait, PASS     still out after 60 cycles, BENCH FAIL
2 to 6              credits back 7 to 15 cycles into the wait     still out after 60 cycles, BENCH FAIL
==================  ============================================  ============================================

With the bound at 1,000 cycles the mutant copy returned the credits 141 cycles into the wait, once lane 2 had finished line 18. Holds of 1,200 to 5,000 cycles gave the same split (1 to 7 cycles on the RTL, 141 to 149 on the mutant). The failing line of the mutant copy (``build/t1/mutant20_protocol.log``) is::

    BENCH FAIL: broadcast credits still out 60 cycles into the wait (cycle 183192, run protocol, frame 28)

``protocol`` grew from 129 to 132 us of simulated time. The checks, run one after the other at ``-j 4`` while other jobs shared the machine:

- ``signoff run signoff/fve_engine.toml --only design,bench -j 4 --out build/signoff/engine.bench``: PASS, 11 runs, 25.0 s for the runs together (``protocol`` 2.3 s).
- ``signoff run signoff/fve_engine.toml --only mutants -j 4 --out build/signoff/fve_engine.mutants``: PASS in 515 s. Mutant 20 is caught by ``test=protocol`` with the same failing line at the same cycle. This run replaced the folder of the earlier run of that name, so the count before it is the one in ``build/signoff/fve_engine.mutants.after``.
- ``python3 -m pytest -q model``: 38 passed, the committed cases among them.

================  =====================================================  ============================================
Engine, draw      Before (``build/signoff/fve_engine.mutants.after``)    After (``build/signoff/fve_engine.mutants``)
================  =====================================================  ============================================
all               27 of 30 (2 proved unchanged, 1 set aside)             28 of 30 (2 proved unchanged, 1 set aside)
control           17 of 20 (1 proved unchanged)                          17 of 20 (1 proved unchanged)
================  =====================================================  ============================================

The survivors are now engine 5, 28, 92, 98 and 99. The top was not run again, since neither its RTL, its testbench nor its runs changed.

Two weaknesses remain. The part relies on lane 0 still holding line 2 when the dispatcher hands out line 18. ``OP_CREDITS_HELD`` shows that line 2 was held, but nothing in the bench shows that line 18 had been reached before the credits came back, so a change of the queue depths, the credits or the dispatcher's pace could make the part pass without the jump. We also found that the specification says the lanes' oldest lines are gathered every four cycles, while the dispatcher moves the retire line once every eight. The bound of 60 cycles holds for either. The specification now says every eight cycles, as the dispatcher does (section "Window", write rule).

Swap probe in CI
----------------

``make check-swap-probe`` builds the probe wrapper with Verilator (``$(VERILATOR)`` in ``tools/tools.mk``) from the files of ``designs/fve_top.json``, the testbench and ``tb/probes/swap_probe.sv``, runs it with ``+test=swap`` and reads the log with ``scripts/swap_probe_check.py``. The check fails on a missing or empty log, a nonzero exit, a ``BENCH FAIL``, ``%Error``, ``%Fatal`` or failed assertion, a probe line that it cannot parse, a missing ``BENCH PASS``, no swap at all, or no swap with a vote of a full joint in the compare stage. Both targets are in ``checks-ci``.

``make check-swap-probe-bad`` runs the same probe on ``swap_missed``, the ``swap`` run with a delay of 300 cycles before each release of the held poses ("Top-level bench cases", section "Runs"). The bench passes there and all three stages of the filter are empty at all eight swaps, so the check must fail with the lines of ``tests/cases/swap_probe/swap_missed.expected``. Results on the frozen RTL:

=========================  =================================================================  ====================
Target                     Output                                                             Result
=========================  =================================================================  ====================
``check-swap-probe``       8 swaps, votes of full joint 0 in the compare stage at clk         pass
                           cycles 8938 (engine 3) and 10775 (engine 1)
``check-swap-probe-bad``   ``bench: passed``, 8 swaps, ``FAIL no vote of a full joint in      failed as expected
                           the compare stage at any of 8 swaps``
=========================  =================================================================  ====================

The probe took 53 s to build on 4 threads (``PROBE_THREADS``) and each run about 2 s. By hand we also fed the reader a missing log, an empty log, a log with an altered probe line, a log with an ``%Error`` line and an exit status of 134, and it failed on each. ``make ci`` was not run as a whole with the new targets, so their cost in CI's time is not measured.

What is left
------------

Top 2 is closed by its proof and engine 20 by the ``protocol`` run. Every other survivor still counts in the check, and none of them is closed by the reasoning below, which was done by reading the RTL.

- Engine 99, 28 and top 92 (lost resets of a crossbar request's valid bit). With the bank models the extra read during a reset is no longer a difference at the pins, but the proofs were undecided or ran out of memory. We expect the read to stay invisible at the ports, since ``read_issued`` is reset in the same cycle and the lanes ignore the returned depths while ``probe_served`` is reset.
- The bank models have no refuted bad input yet: ``bad-bank-address`` ran out of memory or time in both runs.
- Engine 92 and top 15 (a bank's output register loaded in every cycle). The consumers take ``bank_q`` only in the cycle after a read, which loads it again. Top 15 was undecided at 3,600 s, and engine 92 was not run again.
- Engine 98 and top 101 (lost resets of ``ring[4].walking`` and ``age_q[2]``). Each takes a reset register's value in the second cycle of a reset of 32 cycles or more, and ``age_q[2]`` only reaches the ``older`` tree as its first argument, which an entry without its valid bit never passes. Both proofs were undecided at 3,600 s.
- Engine 5 (``marker_take`` without ``input_valid``). The marker is requested only after the lanes have been idle for a cycle, so no vote is in that register. Its proof was undecided in the first round and was stopped for memory without a verdict in the second.
- A proof of one unit at its own ports, which is smaller, would not compare the unit during the engine's first reset, and by our reading lane 3's ``busy`` (engine 98) and the crossbar's returned depths (engine 99) differ at their units' ports during later resets, where only the rest of the engine hides them. We did not use such proofs to close survivors.
- The ``swap`` run reaches the compare stage at a swap only with the present timing. A change of timing that makes it miss the case now fails ``make check-swap-probe`` in CI, and the delays must then be found again with the probe.

Proofs after release 1.1
------------------------

All eight survivors above were later proved equal to the RTL outside the sign-off command, which still counts them. Engine 92, top 15 and engine 5 are closed by relations proved by k-induction (``runs/mutant_relations.rst``), and the five lost resets by checks from one common start after each reset of 32 cycles or more (``runs/mutant_reset_proofs.rst``). Both records list their bad inputs, which all failed, and the readings that the proofs rest on.
