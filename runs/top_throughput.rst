Top throughput and the vote path
================================

The workload run of the top testbench measured 25.3 cycles a pixel against the specification's limit of 20. We ran that workload again in an instrumented copy of the top testbench, kept outside the repository, which counts over the testbench's own measurement window how every lane slot spends its turns, when leaf and broadcast credits are at zero, how full the vote-bank queues are, how busy each update engine is, where the votes of each joint go, how long frame ends wait and how long mean-shift takes. The engine RTL was the same in every run below.

Cause
-----

The engines were held up by the vote path, not by their own bank conflicts.

- The busiest lane of each engine needed 12.8 to 13.0 cycles a pixel for its tests and replays, but it spent 44 to 48% of its turns waiting for room in its vote queue. Each engine's leaf credits were at zero for 78 to 80% of the window.
- The votes fell on two banks. Bank 3 (joints 3, 7 and 15) and bank 0 (joints 0, 4 and 8) were busy for 73% and 65% of the window and their queues were full for 46% and 40%. Bank 1 took no vote.
- A replacement held its bank for about 20 cycles: the write, a second read of the group's eight records and a read of the smallest record of the other seven groups.
- The filter compared weights only. Most votes of this scene have the weight of the weakest kept vote, so about 80% of the votes that reached the update engines were turned away there, a bank cycle each.
- Frame ends waited at most 40 cycles for the swap, and mean-shift took 1,254 to 1,571 cycles a frame. Neither is on the critical path.

Fix
---

- Each joint's 64 slots now form a tournament of six levels, with 120 bits of flops a joint. A replacement writes the vote and reads the smallest record of one sibling subtree at each level, so it holds the bank for 7 cycles. The next vote of the same joint is decided 9 cycles after the replacement. Votes of other joints are decided after 7 cycles. Fills build the tournament as they go, so the scan of all 64 slots at the 64th vote is gone.
- The filter compares the full key (weight, X, Y, Z) with the joint's smallest kept key and drops a vote whose key is not larger, so such a vote never takes a bank cycle. The leaf records are registered at the merge before the lookup, because the 59-bit lookup cannot follow the long run from the engine pins in the same cycle.
- pose_valid has a pin register of its own, because its internal load made the pose port miss its output budget in synthesis.

Results
-------

================================  ==========  ==========
Top testbench (sign-off runs)     Before      After
================================  ==========  ==========
workload, cycles a pixel          25.328      15.036
votes, cycles a pixel             11.678      11.678
workload replacements             5,936       6,111
workload bank conflicts           38,440      54,412
runs passing                      10 of 10    10 of 10
================================  ==========  ==========

The sign-off bench check on the working tree, whose engine files had changed since, gave 15.182 cycles a pixel with all ten runs passing. The conflict count rises because the engines overlap more once they are no longer held.

================================  ==========  ==========
Measurement window, per engine    Before      After
================================  ==========  ==========
cycles a pixel                    24.4-25.0   14.5-14.9
busiest lane, tests and replays   12.8-13.0   13.2-13.3
its turns waiting for vote room   44-48%      8-11%
leaf credits at zero              78-80%      15-20%
bank 3 busy, queue full           73%, 46%    43%, 19%
================================  ==========  ==========

On variants of the same scene with a smaller probe reach (made for this study and not kept as cases), the workload gave 16.9, 23.2 and 34.2 cycles a pixel for reaches of 30, 60 and 160 before the change, and 13.4, 15.3 and 19.2 after it.

Trial synthesis of the top with the flow's constraints and black-box engines:

================================  ==========  ==========
Cells                             Before      After
================================  ==========  ==========
vote update engines (4)           9,643       17,498
leaf merge                        9,428       13,914
whole top, with the SRAMs         40,884      52,889
registers                         9,877       11,878
================================  ==========  ==========

Not checked
-----------

- Mutants, coverage, gate-level simulation and equivalence were not run on the new RTL.
- Synthesis of the whole top still relaxes the clock, before and after the change, because the pass-through from the engines' scan outputs to the top pins misses its budget by 17 ps while the engine has no timing view. The mean-shift lanes then miss by up to 316 ps. The datapath alone, with 330 ps of each engine port budget left to the top, meets 714 ps and reaches 604 ps when the period is freed, against 599 ps before.
- At a probe reach of 160 one bank still takes 1,309 replacements in the window and holds the engines for about a quarter of the lanes' turns.
