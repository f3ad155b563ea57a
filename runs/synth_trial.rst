Trial synthesis of both levels
==============================

We synthesized both levels as soon as the RTL elaborated, with ``make synth-engine synth-top`` on 2026-12-23 (22:22 UTC). The RTL was the working tree on top of commit 610feb6, with content stamps ``36d069a424b1a300`` (engine) and ``d70cbbe86cb14a3d`` (top), the first 16 digits of the SHA-256 of ``build/LEVEL/synth.inputs``. Synthesis used the slow-corner Liberty (SS, 0.63 V, 100 C) of RVT, LVT and SLVT, the flow constraints of each level at 714 ps, and the engine at its default LANES = 4. At the top the engines are black boxes. The counts come from ``build/LEVEL/cells_by_unit.txt``, written by ``scripts/cells_by_unit.py`` from the flat netlist, and count standard cells only. SRAMs and engines are listed apart.

Cells by unit
-------------

=================  =======  =========  =================
Engine unit        Cells    Area um2   SRAMs
=================  =======  =========  =================
g_lane[0].u_lane   8,676    1,385.3    2 x 256x128
g_lane[1].u_lane   8,702    1,389.6    2 x 256x128
g_lane[2].u_lane   8,746    1,392.8    2 x 256x128
g_lane[3].u_lane   8,672    1,389.9    2 x 256x128
u_dispatch         7,824    1,116.7
u_leaf_tx          3,997    732.4
u_window           2,693    605.8      12 x 256x128
u_bcast_rx         1,756    436.3
u_xbar             1,390    257.4
u_load_rx          639      126.6
engine level       1,824    168.8
total              54,919   9,001.5    20 x 256x128
=================  =======  =========  =================

=================  =======  =========  =================
Top unit           Cells    Area um2   SRAMs and blocks
=================  =======  =========  =================
u_meanshift        13,894   2,002.9
u_vote_agg         10,915   1,699.4    8 x 256x64
u_leaf_merge       9,428    1,658.9
u_regs             1,879    284.3
u_ingest           1,449    218.3
u_depth_in         984      199.6
u_pose_out         512      80.2
u_apb              370      59.7
u_model_load       118      22.8
top level, resets  1,323    68.2       4 engines
total              40,872   6,294.3
=================  =======  =========  =================

With the SRAMs the engine has 54,939 cells and 36,520 um2, and the top 40,884 cells and 11,798 um2. The engine holds 17,411 registers and the top 9,877. SLVT makes 7.6% of the engine's cells (LVT 12.5%) and 15.5% of the top's (LVT 13.7%), against the specification's 25%. Four engines and the top give about 261,000 cells before scan, repair and the clock tree.

Notes
-----

- LANES stays at 4. The lanes are about 8,700 cells each, so 3 lanes would give about 46,000 cells an engine and 2 about 37,000. Of the accepted values, 4 comes nearest to the specification's 70,000. Both levels fit the 110,000 cells that sign-off handles in one level, also after the second trial below.
- The synthesis estimate meets 714 ps in the engine by 1 ps, with the latest path in the dispatcher's reciprocal multiply. At the top it misses by 130 ps, in a mean-shift lane's axis sum. Neither figure includes layout.
- The first trial of the top (21:28, with the RTL of that time and a stub engine) gave 97,067 cells, 50,556 of them in vote aggregation. The RTL has changed since, so the two figures compare RTL, not settings.

Second trial
------------

The RTL moved on within the hour, so we ran ``make synth-engine synth-top`` again at 23:28 UTC on top of commit 6b26fee (content stamps ``93aeee8758d06850`` and ``774caa9882a72e5d``).

==========================  =================  =================
Figure                      22:22 run          23:28 run
==========================  =================  =================
engine cells, with SRAMs    54,939             67,565
engine registers            17,411             24,023
engine cell area um2        9,001.5            11,408.5
engine SLVT share           7.6%               3.0%
engine estimate at 714 ps   met by 1 ps        met by 3 ps
top cells, with SRAMs       40,884             52,889
top registers               9,877              11,878
top cell area um2           6,294.3            7,715.0
top SLVT share              15.5%              7.5%
top estimate at 714 ps      missed by 130 ps   missed by 316 ps
==========================  =================  =================

The crossbar grew from 1,390 to 12,617 cells and is now the engine's largest unit. At the top, vote aggregation grew from 10,915 to 18,772 cells and the leaf merge from 9,428 to 13,914. The engine at LANES = 4 now lies within 4% of the specification's 70,000 cells. The top's latest path is still a mean-shift lane's axis sum. ``make equiv-engine`` and ``make equiv-top`` proved both netlists equal to their RTL (23 s and 13 s).

Runs that failed
----------------

The first equivalence check of the engine netlist against its RTL ended NOT-EQUIVALENT, with a difference at the enable of a lane's node SRAM. The reference had been built from RTL that was edited after the netlist was synthesized. Built from one snapshot, the same check proved the two equal in 24 s, and ``make equiv-engine`` and ``make equiv-top`` now take reference and netlist from the same content stamp (38 s and 28 s, both equal).

The first early sign-off of each level, on the synthesized netlist, failed its sdc check:

==================================================  ==============  ==============
Run                                                 sdc before      sdc after
==================================================  ==============  ==============
engine, ``--early build/fve_engine/synth.v``        12 of 20 items  20 of 20 items
top, ``--early build/fve_top/synth.v``              17 of 21 items  21 of 21 items
==================================================  ==============  ==============

The engine failed because no ``[[timing.port]]`` stated its budgets::

    fail input_delay/func: bcast_data[0], bcast_data[100], bcast_data[101] and 194 more: no [[timing.port]]
    gives input_ns (the SDC has [-0.045, 0.4] ns as written at SS)

We added the engine's budgets to its configuration. The top failed on the scan ports in functional mode and on every port in shift, which the locked limits do not cover; these entries are now in its configuration too. Both levels now end SIGNOFF PARTIAL, with lock, sdc, constrained and exceptions passing in both modes. The top has 16 exceptions, all with reasons and all matching paths.

Early sign-off on the placed layouts of both levels (``build/LEVEL/place.def``, placed at 21:52 from the first netlists) also ended SIGNOFF PARTIAL, with lock, placement (taps), sdc, constrained and exceptions passing.

Not checked yet
---------------

- The engine has no timing view yet, so the top's early run did not judge paths into or out of the engines.
- Crossings, structure and slack need the final layout and were not run. A trial of the crossing check on the top's placed layout, with a stand-in view for the engines, was ended by the system after 27 minutes (the timer process exited with signal 9) and gave no result.
- Slack is only the synthesis estimate, with ideal clocks.
