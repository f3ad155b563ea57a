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

What is left
------------

Numbers are those of ``mutants/mutants.csv`` in ``build/engine.mutants`` and ``build/top.mutants``. Every remaining survivor changes nothing at the ports under the resets that the specification allows. We judged this by reading the RTL. None of it was proved, so the check still counts them.

- Engine 5, ``u_leaf_tx.marker_take`` without its ``input_valid`` term. The dispatcher requests the marker only after ``lanes_busy`` has been low for a cycle, and a lane stays busy while its vote is in ``leaf_valid`` or ``vote_valid``, two cycles before the transmitter's input register. No vote can be in that register while the marker is requested.
- Engine 92 and top 15, ``read_issued`` of a window bank set during reset. The bank output register is loaded in the cycle after every read, and its content is used only in the cycle after that load, so a load during reset is never seen.
- Engine 98, 99 and 28, top 92 and 101: lost resets of one ring stage's ``walking`` flag, of the ``request_in`` valid bits (28 moves one slice's reset write to another slice) and of ``age_q``. Each of these registers takes the value of a register that is itself reset, one stage earlier, so a reset of two cycles or more clears it anyway. The engine receives the top's reset, which lasts at least 32 cycles. A one-cycle reset would show the first two, but the dispatcher's ``a_retire`` check fails on such a reset (and on a two-cycle reset in the four-state simulator), so we do not apply one.
- Engine 20, bit 4 of a lane's oldest-line distance held at 0. The retire line then moves less far when that lane alone holds a line 16 or more lines ahead of it, which delays window writes by at most one pixel's walk and changes no result. Only an exact timing model could tell.
- Top 2, ``update_idle`` of a vote bank without its ``!walking`` term. The edge that sets ``walking``, and every edge while it stays set, also sets ``sram_ce``, so ``sram_ce`` is high in every cycle in which ``walking`` is, and the unit is not idle during a walk either way.

Top 5, a lost reset of the register block's ``access_done`` like those above, was proved unchanged in the second top run, and top 21, address bit 1 of vote bank 4 inverted at its pin, was set aside there.

The engine's pending row, "25 of 30 caught", no longer fails, and the check asks for it to be removed.
