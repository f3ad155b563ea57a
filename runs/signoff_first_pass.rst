First sign-off runs
===================

We ran the sign-off command's full run, both modes in one run, on the routed layouts of run ci-1: ``signoff run signoff/fve_engine.toml -j 4`` (so-engine-1, 65 minutes) and then ``signoff run signoff/fve_top.toml -j 4`` (so-top-1). The top run was stopped after 78 minutes, in its DRC, once the faults below had been found and the layouts were being rebuilt. Both runs took the layouts as they were, however dirty, to find the work of closure.

Engine, so-engine-1
-------------------

Verdict FAIL: 24 checks passed, grid, ir, slack and record failed, mutants stayed open (listed), and frozen, antenna, rebuilt, levels and faults had nothing to judge.

==========  =======  ==========================================================================
Check       Result   Report line
==========  =======  ==========================================================================
slack       FAIL     setup/func/SS: -0.074717 ns, load_valid to u_load_rx.beat_valid; 94 of
                     50683 endpoints miss, by 1.919 ns in all
grid        FAIL     1195566 supply pins are on no net of their kind: FILLER_0_1000/VDD ...
ir          ERROR    the current of ..._u_ram_clkbuf and 17 more cannot be counted, since their
                     supply pins are on no supply net
record      ERROR    runs/signoff.csv has no row for fve_engine
mutants     OPEN     25 of 30 caught (bar 26), listed
drc         PASS     on 136 of the die's 676 windows; 61017 markers in 13 rules that stock
                     blocks break too
lvs         PASS     black boxes taken as their LEF pins (fakeram_256x128)
coverage    PASS     lines 99.80%, branches 98.93%
==========  =======  ==========================================================================

Hold passed at every corner (worst +2.12 ps at FF), and the clock figures were a latency of 290.8 ps at SS, a skew of 45.5 ps and a port skew of 19.2 ps. The power estimate was 171.1 mW on the workload.

Causes and fixes:

- The setup miss sat on port paths that were padded for hold with buffers which take 2.4 to 2.5 times their FF delay at SS. Run eco-1 (record "Engine timing after routing") repairs hold around setup with delay cells and adds an ECO stage on the routed database.
- The grid stage's supply rules are not kept in the database, so the fillers and the SRAM clock buffers added after the grid had no supply net. The finishing steps now give the rules again before ``global_connect``.
- The record check needs a committed row of the run's main figures, made with ``--record``.

Top, so-top-1
-------------

Stopped during DRC. Of the checks that ended:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Report line
   * - rtl, structure, equiv, crossings, gatesim, power, ir
     - ERROR
     - the netlist reader stopped: a cell ``htree_east_1`` has the name of a net (18 H-tree buffers and their output nets shared names)
   * - parasitics
     - FAIL
     - 18 of 65272 loaded nets have no or partial parasitics: the same H-tree nets
   * - lvs
     - FAIL
     - u_engine1, u_engine2 and u_engine3 are not at their places in the GDS
   * - grid
     - FAIL
     - 3797344 supply pins are on no net of their kind (fillers)
   * - slack
     - PASS
     - 36 of 36
   * - mutants
     - PASS
     - survivors listed in the run record of the mutant survivors
   * - coverage
     - PASS
     - 3 of 3

Causes and fixes:

- The H-tree script named each buffer's output net after the buffer. Nets are now named with ``_clk`` added.
- The GDS merge passed the engine's LEF by a relative path, which the reader takes from the DEF's folder, so it did not find the engine and placed its three mirrored copies without their orientation's offset. Block LEFs are now read by absolute path, and a missing one stops the merge.
- The fillers' supplies, as at the engine.

What was not checked
--------------------

The top's DRC, and the checks that the netlist fault stopped, have no result from this pass. The final runs on the rebuilt layouts are in the run table (so-engine-2, so-top-2).
