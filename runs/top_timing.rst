Top timing at placement
=======================

The top missed 714 ps at placement by 59 to 72 ps, with about 260 failing endpoints in the leaf merge, the vote update engines and the mean-shift lanes. Every run below was synthesized with ``make synth-top`` and placed with ``make place-top NUM_THREADS=4`` against the routed engine's views of place-4, with setup repaired at placement and ``scan_en`` held at 0. Only the top datapath and the conflict counter in the register file changed.

Cause
-----

Synthesis of the top estimates that 714 ps is out of reach and builds for the period it can reach, so its compares and adders come out as ripple chains of one to three bits a cell. Placement repair resizes them but does not restructure them. About 16 such cells fit in a cycle after a scan flop, which is a compare of some 30 bits or an adder of some 15 bits. The failing paths were all longer than that:

- leaf merge, the 59-bit key compare of the filter into the FIFO counts and credits in the same cycle (-48 ps in our baseline run, -71.65 ps in place-4)
- vote update, the 59-bit compare of a vote with its joint's smallest key, after a 4:1 choice by joint, into the walk's start (-59.19 ps)
- mean-shift, the subtract and compare of the kernel and stop tests, the 16 x 6 products, the 33-bit sums of three rows, the signed division's negation and the trial subtraction (-43 ps)
- register file, the 32-bit saturating add of the conflict count (-22 ps in place-4)

The baseline run's worst path, from its placement report::

    u_vote_agg.update[1].u_update.v_joint[1]$_DFFE_PP_/QN       52.23
    u_vote_agg.update[1].u_update._6163_/Y (OA331x2)           167.02  the choice by joint
    u_vote_agg.update[1].u_update._6623_/Y (OA331x1)           585.67  the end of the compare
    u_vote_agg.update[1].u_update.joint_busy[0]$_DFFE_PP_/D    711.03
    slack                                                       -59.19

Fix
---

- Leaf merge. The looked-up smallest key is compared with the vote's key in four parts (bits 58:45, 44:30, 29:15 and 14:0), and the part flags are registered. The vote is dropped or kept a cycle later, from the joined flags. A full flag that is in flight when the halves swap is cleared in either stage. The four conflict counts of a frame end are added in 16-bit halves over three cycles.
- Vote update. A vote waits in a staging register until the decision register is free, and its key is compared in the same four parts with its own joint's smallest key as it moves, and again every cycle that it waits. After a root write the decision on that joint waits one cycle, so that the flags are never stale. The next vote of the same joint is now decided ten cycles after a replacement instead of nine.
- Mean-shift. Coordinates are summed as X + 2^15, so that the sums are positive and the division needs no sign. Each product is four partial products of 6 or 5 by 8 bits. The sums are kept in 11-bit segments whose carries enter in the next cycle, after two carry-save levels, and settle in two cycles after the last vote. The kernel and stop tests compare with bounds (mean -/+ bandwidth, and mean -/+ stop during the division), which are formed from the mean in two cycles of 9 bits each. Each test is made in two 9-bit parts whose flags are registered and joined in the next cycle. The trial subtraction of the divider is split at bit 9, with the upper part formed for both borrows. Each axis of the division takes 19 cycles instead of 18.
- Register file. The conflict count is added in 16-bit halves over two cycles. A write to CONFLICTS in either cycle wins and drops the frame's count.

Results
-------

================================  ===========  ===========  ===========  ===========
Placed at SS, scan_en at 0        Baseline     Iteration 1  Iteration 2  Iteration 3
================================  ===========  ===========  ===========  ===========
setup WNS (ps)                    -59.19       -63.72       +10.04       +24.35
setup TNS (ps)                    -4,669       -1,005       0            0
failing endpoints                 262          72           0            0
cells after synthesis             52,713       54,168       58,260       54,758
registers after synthesis         11,878       12,792       14,299       13,543
standard cell area (um2)          7,696        8,088        8,719        8,284
================================  ===========  ===========  ===========  ===========

- Iteration 1 made the leaf merge's compare a registered two-part compare, rebuilt the mean-shift sums, products, bounds and divider, compared the vote update's key with all four joints at once in two halves, and split the conflict counter. The vote update's decision stayed the worst path, since the two halves were still a chain of 15 cells, and the stop test, the kernel bounds and the leaf merge's 30-bit half followed at -39, -36 and -18 ps. This run still used the constraints from before the resets were given their clock.
- Iteration 2 registered four-part flags in the leaf merge and the vote update, split the bound adders in two cycles and moved the kernel's decision from the products to the sums.
- Iteration 3 let one pair of bounds serve the kernel and the stop test, and compared a vote only with its own joint's smallest key, which took back 3,500 cells. Its worst paths are the leaf merge's 15-bit part compare (+24.35 ps), the register file's 16-bit half (+27.89 ps) and the mean-shift products (+29.63 ps).

The baseline is our own run of the same flow on the RTL before the change. Place-4, which set the starting point, gave -71.65 ps and -3,844 ps on the same RTL. Placement at 4 threads took under a minute for each run.

The top testbench passed all ten runs on the final RTL in the sign-off bench check (``make bench-top``) and in a four-state simulation of each run. The workload gave 15.312 cycles a pixel against 14.904 before the change, with 6,003 replacements. The unknown-after-reset check, the scan shift simulation of the placed netlist and the placement gate passed.

New assertions
--------------

- ``a_drop_safe`` (leaf merge): a dropped vote's joint is full and its key is not above the smallest key that the aggregator holds at that moment.
- ``a_compare_fresh`` (vote update): at a decision on a full joint, the joined flags equal a direct compare with the joint's smallest key.
- ``a_frame_end_apart`` (leaf merge): conflict counts never come in two consecutive cycles, which the two-cycle add in the register file needs.

Each was seen to fail once on a changed copy of the RTL, built outside the repository: ``a_drop_safe`` with the full flag left out of the drop, ``a_compare_fresh`` with the wait after a root write left out (in all ten runs), and ``a_frame_end_apart`` with the conflict pulse stretched to two cycles.

Not checked
-----------

- Clearing the full flag of a vote that is in the compare stage when the halves swap is not reached by any run of the testbench: a copy without it passed all ten runs, and ``a_drop_safe`` stayed silent. The same holds for the clear in the lookup stage, which was there before.
- Coverage, gate-level simulation and equivalence were not run on the new RTL. The clock tree, routing and the flat timing were not run.
- Synthesis still reports the clock out of reach (missed by 106 ps by its estimate), so the netlist is built for a longer period than 714 ps.
