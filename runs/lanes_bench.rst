Model loads for absent lanes
============================

The engine may be built with 2 or 3 lanes as well as 4, but a model-load beat always carries two lane bits, so it can name a lane that the engine does not have. The specification (section "Engine boundary") says that beats for a lane at or above LANES, and beats for target 3, are ignored, and that a dropped beat leaves the one 128-bit staging register unchanged. Before commit 151a6e3 the load receiver took such a beat into the staging register. The next quarter-3 beat of a present lane then wrote the absent lane's quarter into that lane's word. Commit 151a6e3 makes the staging load require the lane to exist.

We check the rule at the ports of ``fve_engine`` built with LANES = 2 and LANES = 3, with a testbench written from the specification and the interface note.

Testbench
---------

``tb/fve_engine_lanes_tb.sv`` takes ``LANES`` as a parameter of its top and passes it to the engine. It sets the frame width to 16 pixels and sends frames of 2 lines with every depth valid (800 to 1,456 mm). Every lane gets a tree one test deep in node word 0 and leaf word 0. The root has zero offsets, a threshold of 1 and both leaf flags set, so every walk ends at the left leaf of leaf word 0 (bits 63:0). Each lane has a joint of its own, and every case changes the confidences, so a word that was never written also shows in the votes.

For each case the bench loads the node and leaf words of every present lane, one beat a cycle and with the engine idle, runs one frame and compares the frame's votes with its own reference of the rules in the specification (section "Computation"). The reference gives the exact vote records (joint, weight and position), so the check is by value and by count, in any order. The bench also works out the votes that the frame would give if the extra beat landed, and it stops with an error if these are the same as the expected ones. Every case can therefore tell the two outcomes apart.

The extra beat comes in one of four ways:

- between quarters 2 and 3 of lane 0's word under test, the sequence that failed before the fix
- right after quarter 3 of that word, at another address
- as a whole word of four beats for an absent lane after all loads, which would show if the lane bits were taken modulo LANES
- as a configuration beat after all loads

==================================  ======  ===========================================================
Case                                Taken   What the frame shows
==================================  ======  ===========================================================
``present-lanes``                   n/a     every present lane votes on every pixel with its own leaf
``present-lane1-leaf-q0``           yes     one staging register serves all lanes (lane 0's word takes
                                            lane 1's quarter 0)
``present-lane0-node-beat-q0``      yes     one staging register serves both targets
``reserved-target-q0``              no      a target 3 beat is ignored
``config-lane3-threshold``          yes     a configuration beat with lane bits 3 sets the vote
                                            threshold, and lane 0's votes stop
``busy-lane0-q0-background``        no      a beat that meets a busy engine is dropped, sets
                                            ``status_error`` and leaves the staging register alone
``leaf-laneN-q0-background``        no      quarter 0 with the background bit set (votes would vanish)
``leaf-laneN-q0-joint``             no      quarter 0 with another joint and weight
``leaf-laneN-q1-offsets``           no      quarter 1 with other Y and Z offsets
``leaf-laneN-q2-background``        no      quarter 2 with the background bit set, with a root that
                                            goes right
``leaf-laneN-node-beat-q0``         no      a node-target beat in the middle of a leaf word
``node-laneN-q0-probe``             no      root quarter 0 that moves the first probe past the
                                            frame's right edge, so walks would end at a background leaf
``node-laneN-q1-threshold``         no      root quarter 1 with a threshold of 0, so walks would end at
                                            the right leaf
``node-laneN-leaf-beat-q0``         no      a leaf-target beat in the middle of the root's word
``leaf-laneN-q3-following``         no      quarter 3 at address 9 right after lane 0's quarter 3
``leaf-laneN-whole-word``           no      a background leaf word for lane N
``node-laneN-whole-word``           no      a root word for lane N that sends line 1 to the right leaf
==================================  ======  ===========================================================

N is 2 and 3 at LANES = 2, and 3 at LANES = 3, so a run has 28 cases at LANES = 2 and 17 at LANES = 3. Every failed expectation prints one line ``FAIL case: reason``. These are a vote count that differs, a lane that misses votes, votes that were not expected, a bad marker, a ``status_error`` that is set or not set, and the time-outs. When the votes of a failed case are exactly those of the word with the extra beat in place, the bench says so in a line of its own. The run ends with ``BENCH PASS``, or with ``BENCH FAIL`` followed by ``$error`` and ``$fatal``. A watchdog fails the run after 100 us of simulated time (``+watchdog_ns`` changes it), and every wait for a credit, a marker or the idle state fails after 20,000 cycles. A run takes about 9 us of simulated time at LANES = 2 and 6 us at LANES = 3.

Targets
-------

``tests/lanes.mk`` holds both targets, and ``Makefile`` includes it and runs both in ``ci-verification`` and ``ci-bench``. The simulator's command is the macro ``simulate_rtl`` of ``tools/tools.mk``. It runs on two threads with seed 1, and its third argument overrides parameters of the testbench's top.

- ``make bench-lanes`` runs the testbench on ``rtl/`` at LANES = 2 and 3, with the logs in ``build/lanes/fixed/lanes2.log`` and ``lanes3.log``. A run passes only with a zero exit and ``BENCH PASS`` as the last line of the log that starts with ``BENCH``. The simulator prints lines of its own after the verdict, so the last line of the log is not read. Both runs are made before the target fails.
- ``make bench-lanes-bad`` copies ``rtl/`` to ``build/lanes/bad/rtl`` and applies ``tests/cases/lanes/absent_lane_staging.patch``, the reverse of commit 151a6e3 as written by ``git diff``. It runs the testbench at LANES = 2, requires it to fail, and requires every line of ``tests/cases/lanes/absent_lane_staging.expected`` in the log (``build/lanes/bad/lanes2.log``).

Runs
----

All runs are on c1ab2c4 with the files of this record added. The times are wall-clock times of one simulator run, reading and elaborating the design included. For lanes-3 it is the whole target, with the copy and the patch.

=========  ======  ==================  ===================================================  ==============
Run        LANES   RTL                 Result                                               Time
=========  ======  ==================  ===================================================  ==============
lanes-1    2       ``rtl/``            BENCH PASS, 28 cases, 0 failed                       583 ms
lanes-2    3       ``rtl/``            BENCH PASS, 17 cases, 0 failed                       417 ms
lanes-3    2       before the fix      BENCH FAIL, 16 of 28 cases failed with 32 failed     1,077 ms
                                       expectations, every expected line present
lanes-4    2, 3    before the fix      ``make bench-lanes`` fails at both values, 16 of 28  549, 358 ms
                                       and 8 of 17 cases failed
lanes-5    2       ``rtl/``            watchdog at 3,000 ns, BENCH FAIL and exit 1          243 ms
lanes-6    2       busy rule removed   BENCH FAIL, only ``busy-lane0-q0-background``        506 ms
                                       failed
lanes-7    2, 3    no simulation       ``make bench-lanes`` fails with a failing and with   5 ms
                                       a silent simulator command
lanes-8    2, 3    ``rtl/``            BENCH PASS, 28 and 17 cases, built with Verilator    648, 1,136 s
                                                                                            to build
=========  ======  ==================  ===================================================  ==============

lanes-1 and lanes-2 are one ``make bench-lanes``, and lanes-3 is ``make bench-lanes-bad``. The verdict lines of lanes-1 and lanes-2::

    lanes bench: LANES = 2, 28 cases, 0 failed, 0 failed expectations
    BENCH PASS
    lanes bench: LANES = 3, 17 cases, 0 failed, 0 failed expectations
    BENCH PASS

The RTL before the fix fails the 16 cases that put an absent lane's beat between quarters 2 and 3, eight for lane 2 and eight for lane 3. In each of them the votes are exactly those of the word with the absent beat's quarter in place. Where that quarter sets the background bit, or sends the walks to a background leaf, lane 0 gives no vote at all. Where it changes the leaf or the walk, lane 0 votes on every pixel with the wrong joint, weight or offsets. Lines of lanes-3 for lane 2 (lane 3 gives the same lines)::

    FAIL leaf-lane2-q0-background: 32 votes, expected 64
    FAIL leaf-lane2-q0-background: lane 0 is missing 32 of its 32 votes
    case leaf-lane2-q0-background: the votes are those of the word with the extra beat's quarter in place
    FAIL leaf-lane2-q0-joint: 32 votes not expected, first 033efe1bfe05bb8e (joint 7, weight 1500)
    FAIL leaf-lane2-q1-offsets: 32 votes not expected, first 0383fdccfdd80da2 (joint 1, weight 109)
    FAIL leaf-lane2-q2-background: lane 0 is missing 32 of its 32 votes
    FAIL leaf-lane2-node-beat-q0: lane 0 is missing 32 of its 32 votes
    FAIL node-lane2-q0-probe: lane 0 is missing 32 of its 32 votes
    FAIL node-lane2-q1-threshold: 32 votes not expected, first 0317fe36fdc97ea4 (joint 2, weight 1013)
    FAIL node-lane2-leaf-beat-q0: lane 0 is missing 32 of its 32 votes
    lanes bench: LANES = 2, 28 cases, 16 failed, 32 failed expectations
    BENCH FAIL

===========================  ======================  ======================
Cases failed                 Before the fix          ``rtl/``
===========================  ======================  ======================
LANES = 2                    16 of 28 (lanes-3)      0 of 28 (lanes-1)
LANES = 3                    8 of 17 (lanes-4)       0 of 17 (lanes-2)
===========================  ======================  ======================

The probes:

- lanes-4 ran ``make bench-lanes`` in a copy of the repository under ``build/lanes/clone`` with the patch applied to its ``rtl/``.
- lanes-5 ran the LANES = 2 file list of lanes-1 with ``+watchdog_ns=3000``. It printed ``FAIL leaf-lane2-q1-offsets: watchdog, the run passed 3000 ns`` in the ninth case and ended with ``BENCH FAIL``.
- lanes-6 ran a copy of ``rtl/`` in ``build/lanes/probe`` in which the load receiver takes beats whether the engine is idle or not. Only the busy case failed, with lane 0 missing its 32 votes. No other case depends on this rule.
- lanes-7 ran ``make bench-lanes SIM=false`` and ``make bench-lanes SIM=true``. Both runs of each failed, the first on the exit status and the second on the missing verdict.
- lanes-8 built the testbench and ``rtl/`` with Verilator 5.046 (``--binary --timing``, 4 build threads) for each LANES value, outside the targets, and ran each build in under 0.1 s. The build times were taken on a loaded machine. An earlier build printed ``BENCH FAIL`` after ``BENCH PASS``, because Verilator went on with the statements after ``$finish``. The two verdicts now stand in separate branches, and lanes-1 to lanes-8 ran after that change.

Weaknesses and open points
--------------------------

- The specification's sentence "Beats for a lane at or above LANES ... are ignored" does not exclude configuration beats, while the interface note says that the lane field is ignored for configuration. The RTL takes a configuration beat whatever its lane bits, as the interface note says, and ``config-lane3-threshold`` checks that reading. The two documents should say the same.
- The load receiver's comment speaks of a copy of the staging word in each lane, while the specification speaks of one register. At the ports the engine behaves as one register (``present-lane1-leaf-q0`` and ``present-lane0-node-beat-q0`` pass). We read the RTL only for its ports, its parameter, the load receiver around the fix and the SRAM and clock-gate wrappers, so we did not check its structure.
- Only the 16 cases between quarters 2 and 3 tell the RTL before the fix from ``rtl/``. The other cases pass on both: a target 3 beat, a beat that meets a busy engine, a whole word for an absent lane and a quarter-3 beat right after the word were already ignored before the fix. An absent lane's quarter-3 beat between quarters 2 and 3 is not run, since the present lane's quarter 3 overwrites it in either design.
- Every tree is one test deep, and only SRAM word 0 and, once, address 9 are written. Deeper walks, other words, invalid pixels and edge values of the vote threshold are not checked by this bench.
- The specification gives no latency from a quarter-3 beat to the first read of the word. The bench waits 8 idle cycles before each frame.
- LANES = 4 is not run here, since every two-bit lane then exists. The engine testbench of the sign-off command runs the engine at LANES = 4 only, and the top, whose engines have four lanes, is not run with absent lanes.
- The bench runs on the RTL only. No gate-level netlist at LANES = 2 or 3 exists in the flow.
