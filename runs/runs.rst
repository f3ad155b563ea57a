Runs
====

One row for each run that decided something. WNS, TNS and hold are setup WNS, setup TNS and hold WNS in ps, at SS unless marked, with 5% OCV and the 21 ps and 8 ps uncertainties; before the clock tree the clocks are ideal. Overflow is global-route overflow beyond the capacity held back. DRC is the router's count of violations left after detailed routing, or the sign-off command's DRC count where it ran; the router left none in any routed run but flow-4a, flow-5a and flow-5b. Cell area is the standard cells' area without SRAMs and engines.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - RTL
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area um2
     - Record
   * - trial-1
     - engine
     - placement
     - before 610feb6, not committed
     - -602
     - -1.59e6
     - -36
     - n/a
     - n/a
     - 9,002 (synth)
     - first layout, no timing repair
   * - trial-1
     - top
     - placement
     - before 610feb6, not committed
     - -597
     - -1.66e6
     - +27
     - n/a
     - n/a
     - n/a
     - first layout, no timing repair
   * - synth-2
     - both
     - synthesis
     - 610feb6
     - met / -130 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 9,002 / 6,294
     - ``synth_trial.rst``
   * - throughput-1
     - top
     - bench
     - 6b26fee
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``top_throughput.rst``
   * - engine-it1 to it7
     - engine
     - placement
     - 97eedb6
     - -23 to +24.6 (own repair)
     - 0 to -271
     - n/a
     - n/a
     - n/a
     - n/a
     - ``engine_placement.rst``
   * - place-3
     - engine
     - placement
     - 295d615
     - -502.69
     - -2.41e6
     - -36.20
     - n/a
     - n/a
     - n/a
     - this table
   * - place-4
     - engine
     - placement
     - 295d615
     - +16.19
     - 0
     - -25.12
     - n/a
     - n/a
     - n/a
     - this table
   * - place-4
     - top
     - placement
     - 295d615
     - -71.65
     - -3,844
     - +25.80
     - n/a
     - n/a
     - n/a
     - this table
   * - place-5
     - top
     - placement
     - 295d615
     - -32.06
     - -351
     - +27.98
     - n/a
     - n/a
     - n/a
     - this table
   * - route-5
     - engine
     - detailed routing
     - 295d615
     - -49.30 SS, +120.04 FF
     - -2,456
     - +22.00 SS, -6.25 FF
     - none
     - 0 (router)
     - 13,160
     - this table
   * - route-5
     - top
     - detailed routing
     - 295d615
     - -44.02 SS, +182.94 FF
     - -607
     - +27.74 SS, +5.16 FF
     - none
     - 0 (router)
     - 9,743
     - this table
   * - top-timing-3
     - top
     - placement
     - d459bff
     - +24.35
     - 0
     - n/a
     - n/a
     - n/a
     - 8,284
     - ``top_timing.rst``
   * - ci-1
     - engine
     - detailed routing
     - d5ca272
     - +1.63 placed; -68.97 SS, +114.79 FF routed
     - -1,468
     - +29.17 SS, -0.72 FF
     - none
     - 0 (router)
     - n/a
     - this table
   * - ci-1
     - top
     - detailed routing
     - d5ca272
     - +31.76 placed; +18.45 SS, +181.38 FF routed
     - 0
     - +23.68 SS, +1.53 FF
     - none
     - 0 (router)
     - n/a
     - this table
   * - flat-1
     - both, flat
     - flat timing
     - d5ca272
     - -41.01 SS, +173.22 FF (functional)
     - -382
     - +28.19 SS, +8.89 FF
     - n/a
     - n/a
     - n/a
     - this table
   * - eco-1
     - engine
     - ECO after detailed routing
     - d5ca272
     - -5.03 routed; +8.46 SS, +136.83 FF after the ECO
     - 0
     - +36.67 SS, +4.02 FF
     - none
     - 0 (router)
     - 15,979
     - ``engine_closure.rst``
   * - so-engine-1
     - engine
     - sign-off run
     - d5ca272
     - -74.72 SS (sign-off)
     - -1,919
     - +2.12 FF
     - n/a
     - n/a
     - 15,151
     - ``signoff_first_pass.rst``
   * - so-top-1
     - top
     - sign-off run, stopped in DRC
     - d5ca272
     - met (36 of 36 slack items)
     - 0
     - met
     - n/a
     - stopped in DRC
     - n/a
     - ``signoff_first_pass.rst``
   * - flow-2
     - both
     - detailed routing, views, GDS
     - d459bff
     - engine as eco-1; top +25.66 placed, +9.42 SS, +172.11 FF routed
     - 0
     - top +27.56 SS, +10.28 FF
     - none
     - 0 (router)
     - top 10,299
     - this table
   * - flat-2
     - both, flat
     - flat timing
     - d459bff
     - -8.15 SS, +162.16 FF (functional)
     - -21
     - +27.56 SS, +10.28 FF
     - n/a
     - n/a
     - n/a
     - this table
   * - so-engine-2
     - engine
     - sign-off run: SIGNOFF PASS
     - d459bff
     - +0.33 SS, +129.11 FF (sign-off)
     - 0
     - +36.67 SS, +5.61 FF
     - n/a
     - 0 (sign-off)
     - 15,688
     - this table
   * - so-top-2
     - top
     - sign-off run, ended by memory after power
     - d459bff
     - +9.5 SS, +168.5 FF (sign-off)
     - 0
     - +27.2 SS, +10.4 FF
     - n/a
     - not reached
     - n/a
     - this table
   * - flow-3
     - top
     - detailed routing, GDS
     - e75b088
     - +25.37 placed, +15.72 SS, +169.99 FF routed
     - 0
     - +29.21 SS, +4.76 FF
     - none
     - 0 (router)
     - 10,436
     - this table
   * - flat-3
     - both, flat
     - flat timing
     - e75b088
     - +15.06 SS, +169.84 FF (functional)
     - 0
     - +29.21 SS, +4.72 FF
     - n/a
     - n/a
     - n/a
     - this table
   * - so-top-4
     - top
     - sign-off run, all checks; FAIL on three stale open rows
     - e75b088
     - +13.56 SS, +165.59 FF (sign-off)
     - 0
     - +29.00 SS, +1.00 FF
     - n/a
     - 0 (sign-off)
     - 10,149
     - ``signoff_top.rst``
   * - synth-3
     - top
     - placement
     - e75b088
     - -90.6 synthesis report, +26.62 placed
     - 0 placed
     - +34.68
     - n/a
     - n/a
     - 10,172
     - ``top_synthesis.rst``
   * - handoff-1
     - both, flat
     - hand-off views and report
     - e75b088
     - +15.06 SS (functional)
     - 0
     - +29.21 SS, +4.72 FF
     - n/a
     - n/a
     - n/a
     - ``handoff_report.rst``
   * - flow-4a
     - top
     - detailed routing
     - e75b088
     - +11.15 SS, +173.06 FF routed
     - 0
     - +25.49 SS, +8.60 FF
     - n/a
     - 3 (router)
     - 10,444
     - this table
   * - flow-4
     - top
     - detailed routing, GDS
     - e75b088
     - +25.39 placed, +15.64 SS, +164.92 FF routed
     - 0
     - +37.34 SS, +11.46 FF
     - 18 tracks over the held-back capacity, on free tracks
     - 0 (router)
     - 10,380
     - this table
   * - so-top-6
     - top
     - sign-off run, slack and clocks only
     - e75b088
     - +23.84 SS, +158.24 FF (sign-off)
     - 0
     - +37.24 SS, +4.55 FF
     - n/a
     - n/a
     - n/a
     - this table
   * - extraction-1
     - both
     - flow and sign-off parasitics compared
     - d459bff, e75b088
     - engine +8.46 / +6.08, top +15.64 / +23.53 (flow / sign-off parasitics)
     - 0
     - engine +4.02 / +3.18 FF, top +11.46 / +4.11 FF
     - n/a
     - n/a
     - n/a
     - this table
   * - handoff-2
     - both, flat
     - hand-off views and report
     - e75b088
     - +15.64 SS (functional)
     - 0
     - +36.67 SS, +11.46 FF
     - n/a
     - n/a
     - n/a
     - ``handoff_report.rst``
   * - release-1
     - both
     - make signoff from a clean checkout: SIGNOFF PASS at both levels
     - e75b088 (scripts 48160b4)
     - engine +0.33 SS, +129.11 FF; top +23.84 SS, +158.24 FF (sign-off)
     - 0
     - engine +36.67 SS, +5.61 FF; top +37.24 SS, +4.55 FF
     - engine none; top 18 tracks over the held-back capacity, on free tracks
     - 0 (router and sign-off)
     - engine 15,688; top 10,093
     - ``signoff_release.rst``
   * - flow-5a
     - both
     - detailed routing
     - e75b088
     - engine +4.47 SS, +132.28 FF; top -0.13 SS, +172.83 FF routed
     - top -0.13
     - engine +36.67 SS, +7.49 FF; top +31.52 SS, +2.29 FF
     - n/a
     - top 1 (router)
     - engine 15,988; top 10,367
     - ``clock_levels.rst``
   * - so-engine-3
     - engine
     - sign-off run, slack only
     - e75b088
     - +4.11 SS (sign-off)
     - 0
     - +6.21 FF
     - n/a
     - n/a
     - n/a
     - ``clock_levels.rst``
   * - flow-5b
     - top
     - detailed routing and ECO
     - e75b088
     - +10.98 SS, +174.65 FF routed
     - 0
     - +41.68 SS, +17.53 FF
     - n/a
     - 1 (router)
     - 10,512
     - ``clock_levels.rst``
   * - flow-5
     - both
     - detailed routing, ECO, GDS
     - e75b088
     - engine +4.47 SS; top +5.70 SS, +166.70 FF routed
     - 0
     - engine +7.49 FF; top +42.76 SS, +17.64 FF
     - n/a
     - 0 (router)
     - engine 15,988; top 10,482
     - ``clock_levels.rst``
   * - handoff-3
     - both, flat
     - hand-off views and report
     - e75b088
     - +4.47 SS (functional)
     - 0
     - +36.67 SS, +10.97 FF
     - n/a
     - n/a
     - n/a
     - ``handoff_report.rst``
   * - so-top-7
     - top
     - sign-off run, slack and clocks only
     - e75b088
     - +18.05 SS (sign-off)
     - 0
     - +9.18 FF
     - n/a
     - n/a
     - n/a
     - this table
   * - release-2
     - both
     - make signoff from a clean checkout, ended by a restart of the machine
     - e75b088 (scripts ef7c224)
     - n/a (top slack not reached)
     - n/a
     - n/a
     - n/a
     - engine 0 (sign-off)
     - engine 15,988; top 10,482
     - this table
   * - release-3
     - both
     - make signoff from a clean checkout: engine SIGNOFF PASS, top SIGNOFF FAIL on one check (electrical)
     - e75b088 (scripts d64dabf)
     - engine +4.11 SS, +129.12 FF; top +18.05 SS, +169.54 FF (sign-off)
     - 0
     - engine +36.67 SS, +6.21 FF; top +42.31 SS, +9.18 FF
     - n/a
     - 0 (router and sign-off)
     - engine 15,698; top 10,196 (sign-off)
     - ``signoff_release.rst``
   * - so-top-8
     - top
     - sign-off run, rtl only
     - e75b088
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - this table
   * - release-4
     - both
     - make signoff from a clean checkout, stopped by the H-tree layer check in the flow
     - e75b088 (scripts 07e7541)
     - top +10.24 SS, +180.57 FF routed
     - 0
     - top +40.83 SS, +17.66 FF
     - n/a
     - 0 (router)
     - top 10,514
     - this table
   * - flow-6
     - top
     - ECO stage again on release-3's routed top, GDS
     - e75b088 (scripts fa28958)
     - +8.88 SS, +168.32 FF routed
     - 0
     - +42.76 SS, +17.64 FF
     - n/a
     - 0 (router)
     - 10,482
     - this table
   * - ci-2
     - both
     - make ci from a clean checkout, empty HOME
     - e75b088 (scripts 621d64d)
     - engine +4.47 SS; top +5.70 SS routed
     - 0
     - engine +7.49 FF; top +17.64 FF
     - n/a
     - 0 (router)
     - engine 15,988; top 10,482
     - this table
   * - gates-6
     - both
     - CI's layout checks on flow-6
     - e75b088 (scripts 6e136af)
     - engine +4.47 SS; top +8.88 SS routed, flat +4.47 SS
     - 0
     - flat +36.67 SS, +10.97 FF
     - n/a
     - 0 (router)
     - engine 15,988; top 10,482
     - this table
   * - handoff-4
     - both, flat
     - hand-off views and report
     - e75b088
     - +4.47 SS (functional)
     - 0
     - +36.67 SS, +10.97 FF
     - n/a
     - n/a
     - n/a
     - ``handoff_report.rst``
   * - flat-6
     - both, flat
     - flat timing on sign-off parasitics
     - e75b088
     - +11.76 SS (functional)
     - 0
     - +36.66 SS, +9.77 FF
     - n/a
     - n/a
     - n/a
     - this table
   * - so-top-9
     - top
     - sign-off run, full: 29 checks passed, record failed against release-1's figures
     - e75b088 (scripts 6e136af)
     - +16.51 SS, +171.37 FF (sign-off)
     - 0
     - +42.31 SS, +9.62 FF
     - n/a
     - 0 (sign-off)
     - 10,196 (sign-off)
     - ``signoff_release.rst``
   * - release-5
     - both
     - make signoff from a clean checkout: SIGNOFF PASS at both levels
     - e75b088 (scripts 470b61c)
     - engine +4.11 SS, +129.12 FF; top +16.51 SS, +171.37 FF (sign-off)
     - 0
     - engine +36.67 SS, +6.21 FF; top +42.31 SS, +9.62 FF
     - n/a
     - 0 (router and sign-off)
     - engine 15,698; top 10,196 (sign-off)
     - ``signoff_release.rst``, ``signoff.csv``

   * - release-6
     - both
     - make release from a clean checkout: SIGNOFF PASS at both levels under --release
     - e75b088 (scripts c91ea6c)
     - engine +4.11 SS, +129.12 FF; top +11.88 SS, +169.11 FF (sign-off)
     - 0
     - engine +36.67 SS, +6.21 FF; top +42.16 SS, +13.85 FF
     - n/a
     - 0 (router and sign-off)
     - engine 15,698; top 10,243 (sign-off)
     - ``signoff_release.rst``

   * - so-7
     - both
     - make signoff from a clean checkout: SIGNOFF OPEN at both levels, open only on the pending power goals and the top's levels check
     - 151a6e3 (scripts c1ab2c4)
     - engine +4.11 SS, +129.12 FF; top +11.88 SS, +169.11 FF (sign-off)
     - 0
     - engine +36.67 SS, +6.21 FF; top +42.16 SS, +13.85 FF
     - n/a
     - 0 (router and sign-off)
     - engine 15,698; top 10,243 (sign-off)
     - ``signoff_release.rst``, ``signoff.csv``

Notes on the rows:

- trial-1 placed the first trial netlists with ``repair_design`` only and no timing repair. The worst paths were deep logic and fan-out inside the lanes and from the crossbar into them.
- place-3 is the placement of CI at commit d01fd59, which did not repair timing yet. Its worst path was a scan chain's end, ten inverters away from its ``scan_out`` pin.
- place-4 repairs setup at placement with ``scan_en`` held at 0 and ends each chain beside its pins (commit 1c27777). The engine meets 714 ps at placement with 16 ps to spare. The top's worst path was the leaf merge's 59-bit key compare into its FIFO count in one cycle, with no timing view of the engines yet.
- place-5 and route-5 are one run of the whole flow of commit 3cf4964, with the top reading the routed engine's views. Setup repair at the clock tree and after global routing holds ``scan_en`` at 0, and hold repair leaves it free. The engine loses 66 ps from placement to routing, mostly in the crossbar's return and the lanes' offset arithmetic. Its hold miss at FF is on broadcast inputs against their -45 ps minimum input delay. The flat clock check passed with the taps within 2.7 ps at SS, an insertion delay of 546.7 ps and a skew of 73.7 ps. SLVT is 8.4% of the engine's cells and 17.3% of the top's, and hold buffers 5.12% and 0.61% of cell area.
- top-timing-3 is the last of three iterations on the top's RTL that cut every ripple compare and adder of synthesis below about sixteen cells a cycle, with the routed engine's views read at placement.
- ci-1 is the CI build of commit d5ca272. Its top placement failed the floorplan check, because the stitcher had not seen a synchronizer's two stages as a pair; after commit cf25ef1 the top was placed and routed again in that build, and every gate, check and equivalence of CI then passed. The flat clock check gave taps within 2.1 ps at SS and 3.4 ps at FF, an insertion delay of 542.6 ps and a skew of 56.1 ps. The top meets setup and hold after routing; the engine misses setup at SS by 68.97 ps and hold at FF by 0.72 ps. SLVT is 9.5% and 17.9% of cells, hold buffers 5.03% and 0.40% of cell area, and the engine starts at 62.0% utilization.
- flat-1 is ``make flat-timing`` on a copy of ci-1's routed levels (their route summaries and flat clock check give ci-1's figures), with the flow's extraction of each level, at SS and FF in functional and shift mode. Its setup miss lies inside each engine copy, from the crossbar's request register into window bank 2's address. The engine timed alone with its functional constraints, one corner a session, gives the same -41.01 ps between registers at SS and the same +8.89 ps of hold at FF, so the flat copies add nothing inside. Alone, its worst paths are ports against its budgets (``load_valid`` at -75.00 ps for setup at SS, ``scan_in[3]`` at +1.24 ps for hold at FF), and the flat run replaces those by the real top paths. The worst boundary paths at SS are +97.65 ps into an engine (broadcast data) and +192.54 ps out of one (leaf valid), and at FF the worst boundary hold is +32.72 ps (leaf data into the leaf merge). Shift mode meets setup by more than 5 ns and has the same hold as functional mode. Every copy had parasitics on 99.91% of its drivers and the top on 99.80%, the rest being outputs that drive nothing (spare adder outputs, unused SRAM read bits and unloaded buffers). A session took 14 to 23 s and 2.1 GB at 8 threads.
- eco-1 routes the engine again from ci-1's placement, with hold repaired before and after setup on LVT delay cells, the engine's repair settings and the new ECO stage on the routed database. The clock tree settings are those of ci-1. Its ECO took the setup WNS at SS from -5.03 to +8.46 ps, and the sign-off command's slack run passed on it with +0.33 ps of setup and +5.61 ps of hold. SLVT is 11.0% of cells, hold buffers 6.04% of cell area, and the mean insertion delay at SS 281.3 ps (281.7 in ci-1). The top was not routed again against it, and the flat clock check was not run. The same flow with SLVT delay cells (run eco-sl in the record) met timing too, with 26.4% SLVT.
- Rows marked RTL 295d615 used netlists synthesized from that commit, whose RTL equals that of 97eedb6 for the engine and 6b26fee for the top.
- so-engine-1 and so-top-1 are the sign-off command's first full runs, on ci-1's layouts. The record gives their failures and the fixes that followed: port paths padded with slow hold buffers, fillers with no supply net, H-tree nets named like their buffers, and mirrored engines misplaced in the top's GDS.
- flow-2 is the whole flow of commit 1ab58eb in one build, after those fixes: the engine's stages reproduced eco-1's databases, and the top was synthesized, placed and routed again against eco-1's views. The flat clock check gave taps within 4.2 ps at SS and 5.3 ps at FF, an insertion delay of 549.0 ps at SS and 341.2 ps at FF, and a skew of 63.1 ps and 41.8 ps. SLVT is 11.0% of the top's cells and hold buffers 0.52% of its cell area; the engine's figures are eco-1's.
- flat-2 is ``make flat-timing`` on flow-2. The engines' worst inner path keeps +17.76 ps at SS. The only miss, -8.15 ps on ``pose_ready`` into the pose output register, comes from the reference of the top's port budgets, which the flat session takes from the mean arrival over every register, engines included; the top timed alone meets these paths.
- so-engine-2 is ``signoff run signoff/fve_engine.toml -j 4 --record`` on flow-2's engine (eco-1's databases), in 51 minutes. Verdict SIGNOFF PASS: 28 checks passed and frozen, antenna, rebuilt, levels, faults and record (first recording) had nothing to judge. Its figures: setup +0.33 ps at SS and hold +5.61 ps at FF in functional mode, shift met by more than 5 ns; clock latency 291.6 ps at SS, skew 50.7 ps, port skew 16.8 ps, clock slew 29.6 ps; static IR drop 0.91% (6.39 mV, limit 1%); DRC and LVS clean (DRC on a sample of the die's windows); coverage 100% of lines and 99.73% of branches; mutants 27 of 30 and 17 of 20; power 172.2 mW on the workload. The run wrote the engine's rows of ``runs/signoff.csv``.
- so-top-2 is ``signoff run signoff/fve_top.toml -j 4 --record`` on flow-2's top. The machine ran out of memory 53 minutes in, while a CI run shared it, and the run was killed after its power check. Of the 21 checks that ended, crossings failed (the reset entry, listed in ``signoff/pending``) and every other passed: lock, size, structure, design, equivalence and rtl, bench (workload 15.31 cycles a pixel), coverage (100% of lines and 99.41% of branches), placement, gate-level simulation, mutants (26 of 30 and 18 of 20; the equivalence proofs of the survivors were killed by the memory limit too), grid, parasitics, electrical, slack (setup +9.5 ps at SS and +168.5 ps at FF, hold +27.2 ps and +10.4 ps, by the engine's timing views), corners and power.
- so-top-3 ran the checks that so-top-2 had not reached (``--only`` with its own folder). LVS, clocks, constrained, sdc, exceptions, macros and routing passed. IR drop failed: 10.90% on VDD and 10.53% on VSS against 2%, worst at ``u_engine2``. DRC had run 527 of the top's 697 windows when the session's time ran out and gave no result; levels, goals and record were not reached.
- flow-3 is ``make flow-all`` at commit 9c8f8ab in 12 minutes on 8 threads, which rebuilt the top alone: the engine's stages were unchanged (content stamps) except its views, whose abstract now gives the supply straps in segments. The top was synthesized again from the RTL of commit e75b088 (the reset synchronizer's bypass from kit cells): 57,142 cells, with a synthesis estimate of -395.6 ps by ideal clocks and fan-out wires, against -482.0 ps for flow-2's netlist in the same tool. The flat clock check gave taps within 2.9 ps at SS and 2.0 ps at FF, an insertion delay of 560.2 ps at SS and 353.7 ps at FF, and a skew of 54.7 ps and 48.6 ps. SLVT is 17.5% of the top's cells and hold buffers 0.45% of its cell area (``make checks-ci``); the flow gates, flat timing with its bad cases, the scan and reset simulations and the equivalence of the routed top with its RTL passed on this build.
- flat-3 is ``make flat-timing`` on flow-3 with the flow's extraction, after commit e6417ae, which takes the top's port references from a session of the top alone. Every session meets setup and hold: +15.06 ps at SS and +169.84 ps at FF in functional mode, hold +29.21 ps at SS and +4.72 ps at FF; the engines' worst inner path keeps +17.76 ps at SS.
- so-top-4 is ``signoff run signoff/fve_top.toml -j 6 --record`` on flow-3's top, in 96 minutes, the only heavy job on the machine. Every check ran. 26 passed, and crossings, IR drop and DRC failed only because each found nothing under its open row of ``signoff/pending``: the reset entry passes with the bypass from kit cells, the static drop is 1.30% on VDD and 1.22% on VSS (worst at a vote bank), and DRC has no violation on the deck's 697 windows. LVS, routing, levels and goals passed, and the run wrote the top's rows of ``signoff.csv``. Its hold margin at FF is +1.00 ps, and its port skew of 32.8 ps at SS passes the command's bar of 35.7 ps but misses the plan's budget of 30 ps. ``signoff_top.rst`` has the excerpts.
- so-top-5 is ``signoff run signoff/fve_top.toml --only crossings,drc,ir`` with its own folder, started on the same layout after the stale rows were removed, to run those three checks again with the empty list, in 70 minutes beside a CI run. All three passed: crossings 9 of 9, IR drop 2 of 2 (the same drop as so-top-4), DRC 3 of 3; verdict SIGNOFF PARTIAL, as for any ``--only`` run.
- synth-3 synthesized the top with the buffer trees built in synthesis and a 320 ps transition limit, and placed it, with 4 threads at commit e981d8e plus the changed synthesis script. The synthesis report's worst slack went from -395.6 to -90.6 ps at 57,542 cells (57,142 before), the netlist was proved equal to its RTL, and placement met setup by 26.62 ps against 25.37 ps for flow-3's netlist placed the same way. It was not routed.
- handoff-1 is ``make handoff`` on a copy of flow-3's top and flow-2's engine, in 1 minute 48 seconds on 4 threads: the top's abstract and its timing views at SS, TT and FF, the engine's port budgets, and the flat tap-arrival and hold report at SS and FF in both modes. Its slack and hold equal flat-3's; the taps are within 2.9 ps at SS and 2.0 ps at FF, and the mean arrival at the top's own registers is 513.4 ps at SS, 386.1 ps at TT and 314.8 ps at FF.
- flow-4a rebuilt the top with the H-tree held to M6 and M7, the bar over the vote banks and ``clk`` moved onto M7 by the tree script, at the floorplan's 0.032 um pin width. The router left three violations at the pin: a port bridge and a non-rectangular joint where the 0.16 um wire met the narrow pin, and one at ``scan_in[19]``'s M5 pin 0.18 um beside it. The floorplan now draws ``clk`` on M7 at the tree's width and keeps the south edge's other pins 1 um from it.
- flow-4 is ``make flow-all check-htree-top`` at commit 9e88ef9 on 8 threads, with the top synthesized as in synth-3 and the engine of flow-2 (its stages were run again and gave the same databases). The root stands 14 um west of the centre, both halves of the bar are 178.18 um, the H-tree layer check passes on all 10 nets, and the flat clock check gives taps within 8.6 ps at SS and 2.0 ps at FF, insertion 580.9 and 358.4 ps, skew 61.3 and 44.8 ps, the root at 150.5 and 82.9 ps, and level means of 528.4 ps (top) and 542.9 ps (engines) at SS. Global routing left 4 tracks on 4 edges above the capacity that the 0.25 adjustment leaves, and 18 on 18 edges after repair, all on tracks that the adjustment holds back; detailed routing ended with no violation.
- so-top-6 is ``signoff run signoff/fve_top.toml --only slack,clocks -j 3`` with its own folder on flow-4's top, in 46 minutes beside a CI run. Both checks pass. Setup is +23.84 ps at SS and hold +4.55 ps at FF (so-top-4: +13.56 and +1.00 ps). The port registers lie within 10.8 ps of the top's mean arrival at SS (so-top-4: 32.8 ps at ``u_pose_out.pose_data[9]``), now worst at ``u_pose_out.pose_valid``, and the top's clock skew is 28.6 ps.
- extraction-1 is ``make compare-extraction-fve_engine`` (flow-2's engine against so-engine-2's parasitics) and ``make compare-extraction-fve_top COMPARE_RUN=fve_top.quick`` (flow-4's top against so-top-6's), the flow's own timer on both sets of parasitics, over the 500 worst ends of each check. The engine's worst setup reads +8.46 ps on the flow's parasitics and +6.08 ps on sign-off's, and the worst difference at one end is -4.44 ps for setup and -2.44 ps for hold. The top's hold at FF reads +11.46 and +4.11 ps, with -11.45 ps at the worst end; its setup reads better on sign-off's parasitics (+23.53 against +15.64 ps), with -11.36 ps at the worst end. The rest of the gap to the sign-off command's own figures (engine +0.33 ps at SS in so-engine-2) lies in the timers, not in the extraction.
- handoff-2 is ``make handoff`` on flow-4's top and flow-2's engine in the build folder, in 2 minutes 26 seconds on 4 threads: taps within 8.6 ps at SS and 1.9 ps at FF, flat insertion 569.7 and 353.3 ps, flat hold +36.67 and +11.46 ps, hold buffers 0.62% of the top's cell area.
- release-1 is ``make signoff NUM_THREADS=8 SIGNOFF_CORES=6`` in a clean checkout of commit 48160b4, in 2 hours 35 minutes, followed by ``make handoff``. Both levels gave SIGNOFF PASS with an empty ``signoff/pending``, and the flat clock check, flat timing and the target scripts passed. The engine's databases equal flow-2's and the top's flow-4's. The run wrote ``signoff.csv``.
- flow-5a is the whole flow of commit e1925b2 on 8 threads: the SRAM views marked as macros, so that the flow's port references are sign-off's, and the top's tree matched to the engines' mean insertion delay. The engine's ECO ends at +4.47 ps of setup at SS and +7.49 ps of hold at FF, with its worst ends on port paths. The top was synthesized again on the engine's new views (57,196 cells) and left one router violation at the ``clk`` pin; the flat clock check gave the levels' means within 0.8 ps.
- so-engine-3 is ``signoff run signoff/fve_engine.toml --only slack -j 4`` with its own folder on flow-5a's engine (the same as flow-5's), in 535 s: +4.11 ps of setup at SS and +6.21 ps of hold at FF, both on port paths.
- flow-5b finished flow-5a's routed top with the ECO stage: timing met with margin, but the violation at ``clk`` stayed.
- flow-5 is ``make flow-all`` at commit ef7c224 on 8 threads in 15 minutes, with ``clk`` drawn 2 um deep and the ECO routing the violating nets again. The engine equals flow-5a's. The top's flat clock check gives taps within 2.3 ps at SS and 5.0 ps at FF, insertion 576.6 and 359.1 ps, skew 54.6 and 49.8 ps, the root at 151.5 and 83.1 ps and the levels' means 0.6 ps apart at SS; the H-tree layer check passes on all 10 nets.
- handoff-3 is ``make handoff`` on flow-5's build folder, read in place through ``HANDOFF_SOURCE``, in 2 minutes 17 seconds on 4 threads. The stamps agreed with the files. The taps are within 2.5 ps at SS and 5.0 ps at FF, flat insertion is 566.9 and 353.8 ps, skew 53.4 and 49.9 ps, and the top's registers and each engine's have mean arrivals between 530.6 and 530.9 ps at SS. Flat setup at SS is +4.47 ps inside the engines, flat hold +36.67 and +10.97 ps, and hold buffers take 6.02% of the engine's cell area and 1.96% of the top's.
- so-top-7 is ``signoff run signoff/fve_top.toml --only slack,clocks`` with its own folder on flow-5's top. Both checks pass: setup +18.05 ps at SS and hold +9.18 ps at FF.
- release-2 is ``make signoff NUM_THREADS=8 SIGNOFF_CORES=6`` in a clean checkout of commit ef7c224. Its databases equal flow-5's by checksum. The engine's run ended SIGNOFF FAIL on one check: ``rtl`` stopped with an error when its Verilog reader was killed for memory (exit -9) while mutant proofs shared the machine; the other 26 checks passed, DRC with no violation among them. The top's run failed ``rtl``: 13 of its 13,525 registers, all of them the leaf merge's compare, credit and store registers of engine port 0, were found different or without a partner, while the equivalence checker proves the same routed top equal to its RTL (``make equiv-top`` on flow-5). Every other top check that ended passed (design, equiv, bench, coverage, crossings, gatesim, LVS, placement, mutants, grid and macros). A restart of the machine ended the run before the top's parasitics, slack, power, IR drop, DRC, routing, levels and goals and before the flat scripts. Its logs were lost with the machine's cache. Commit f8de847 lists those registers under ``[[retimed]]`` in the top's sign-off settings.
- release-3 is ``make signoff NUM_THREADS=8 SIGNOFF_CORES=6`` in a clean checkout of commit d64dabf beside the lock's folder, in 2 hours 38 minutes, the only job on the machine. The engine gave SIGNOFF PASS (28 checks, the lock compared) and the top passed 28 checks and failed one: electrical, where setup repair at placement had left a gate on the port net of ``pose_ready``. The top's ``rtl`` check passed with the leaf merge's port-0 registers listed as moved; the flat clock check, flat timing on the sign-off parasitics (+9.03 ps setup at SS, +9.32 ps hold at FF) and every target script passed. Its ECO summaries and flat clock check give flow-5's figures to the last digit.
- so-top-8 is ``signoff run signoff/fve_top.toml --only rtl -j 2`` with its own folder on release-3's top, started once that run's flow had ended and before its top run: the check passed in 348 s with the leaf merge's port-0 registers listed as moved, with 110 of 42,238 compare points resting on random cycles.
- release-4 is ``make signoff NUM_THREADS=8 SIGNOFF_CORES=6`` in a clean checkout of commit 07e7541, which kept each of the top's port nets to its buffer from placement on. Placement gave ``pose_ready`` one buffer, and the ECO ended at +10.24 ps of setup at SS and +17.66 ps of hold at FF with no router violation, but the router had taken the H-tree root net onto 0.28 um of M5 and 5.3 um of 0.032 um tapers on M6 and M7 beside the east junction (DRT-9860), so the H-tree layer check failed and the run stopped after 14 minutes, before the sign-off command. Commit 4a497e5 took the change back.
- flow-6 is ``make gds-top check-htree-top check-clock NUM_THREADS=8`` at commit fa28958 in a build folder that held release-3's databases: the ECO stage moved ``pose_ready``'s gate behind the port's buffer before its repair and ran again at both levels. The engine's final DEF and views are byte for byte release-3's. The top's ECO ends at +8.88 ps of setup at SS and +17.64 ps of hold at FF with no router violation; the H-tree layer check passes (23 items) and the flat clock check gives release-3's figures (taps within 2.3 and 5.0 ps, levels' means 0.6 ps apart, insertion 576.6 and 359.1 ps, skew 54.6 and 49.8 ps). A first try of the move after the ECO's repair left -28.45 ps on the paths from ``pose_ready`` into ``u_pose_out.pose_data``, because the added buffer was a BUFx2 that repair no longer saw.
- ci-2 is ``.ci/run`` with ``CI=true`` and an empty HOME in a clean clone of commit 621d64d, in 27 minutes 1 second, the only job on the machine; it passed. Its flow gives release-3's databases; the commits after it change the top's ECO stage.
- gates-6 is ``make gates checks-ci equiv-engine equiv-top NUM_THREADS=8`` at commit 6e136af in a copy of flow-6's build folder, in 2 minutes 45 seconds beside so-top-9: every flow gate, flat timing (+4.47 ps setup at SS inside the engines, +10.97 ps hold at FF), the scan and reset simulations, the swap probe and each bad case gave their expected results, and the equivalence checker proved both routed netlists equal to their RTL.
- handoff-4 is ``make handoff NUM_THREADS=8`` on the same copy, in 1 minute 19 seconds. The stamps agreed with the files, and the report gives handoff-3's figures: taps within 2.5 ps at SS and 5.0 ps at FF, flat insertion 566.9 and 353.8 ps, flat hold +36.67 and +10.97 ps, flat setup +4.47 ps at SS and +172.26 ps at FF, and hold buffers at 6.02% of the engine's cell area and 1.96% of the top's.
- flat-6 is ``make flat-timing FLAT_SPEF_SOURCE=signoff`` on the copy of flow-6's build, with the engine's parasitics of release-3's sign-off run (copied, since the ECO stage's second run had written the same engine DEF anew) and the top's of so-top-9, in 1 minute 10 seconds: +11.76 ps of setup at SS inside the engines and +9.77 ps of hold at FF, every session passing.
- so-top-9 is ``signoff run signoff/fve_top.toml -j 6`` with its own folder and without ``--record``, on flow-6's top at commit 6e136af, in 88 minutes beside gates-6 and handoff-4. 29 checks passed, electrical (13 of 13) among them, with DRC clean on 697 windows, LVS, IR drop 1.30% and routing. The record check failed: it compared the run's figures with ``runs/signoff.csv``, written by release-1, and the top's wire length of 655,410 um lies outside the recorded 636,190 um and its tolerance of 12,700 um.
- ci-3 is ``.ci/run`` with ``CI=true`` and an empty HOME in a clean clone of commit 72253d1, in 31 minutes 43 seconds, the only job on the machine; it passed. Its top ECO ends at flow-6's figures (+8.88 ps setup at SS, +17.64 ps hold at FF, cell area 10,482.2 um2, no router violation), and the H-tree layer check passes 23 items. It has no row of its own in the table, since it equals flow-6 and gates-6.
- rb-1 is ``make handoff-readback-bad NUM_THREADS=2`` at commit 70c1099 (with a change of the CI target, which the hand-off does not use, not yet committed) on flow-6's build folder (the top's database of handoff-4, by checksum), in 43 seconds beside release-5's flow. It wrote the top's views again, byte for byte handoff-4's, read them back at SS, TT and FF and passed: 264 pins and 510 slacks a corner, the largest difference 1.12 ps at SS, 0.62 ps at TT and 0.65 ps at FF, each at ``scan_out[3]``'s setup. Its bad case, one setup slack of the reference 20 ps better, failed at that port as it should. It has no row in the table, since it builds no layout.
- release-5 is ``make signoff NUM_THREADS=8 SIGNOFF_CORES=6`` in a clean checkout of commit 470b61c beside the lock's folder, with an empty build folder, in 2 hours 49 minutes, the only job on the machine but for rb-1's 43 seconds and light editing. The flow took about 24 minutes, the engine's sign-off run about 46 and the top's about 98, and the scripts after them about 2. Both levels gave SIGNOFF PASS with ``signoff/pending`` empty and the lock compared: the engine 28 checks, the top 29, electrical (13 of 13) and rtl (with the leaf merge's port-0 registers listed as moved) among them. The flat clock check (taps within 2.3 and 5.0 ps, levels' means 0.6 ps apart, insertion 576.6 and 359.1 ps, skew 54.6 and 49.8 ps), flat timing on the sign-off run's parasitics (+11.76 ps setup at SS, +9.77 ps hold at FF) and every target script passed. Its final DEFs have the checksums of release-3's engine and flow-6's top, and its figures are theirs and so-top-9's. It wrote ``runs/signoff.csv``.
- handoff-5 is ``make handoff NUM_THREADS=8`` at commit 60909b3 (with the CI target's change not yet committed) on release-5's build folder, read in place through ``HANDOFF_SOURCE``, in 1 minute 22 seconds. The stamps agreed with the files, the read-back of the top's views passed at SS, TT and FF with rb-1's figures and its bad case failed, and the report differs from handoff-4's only in file paths and session times.
- ci-4 is ``.ci/run`` with ``CI=true`` and an empty HOME in a clean clone of commit 71788f7, with CI's testbench part split into two jobs (the top's mutant check on 6 cores, the model tests, benches and the engine's mutant check on 4) beside the layout part, in 18 minutes 39 seconds, the only job on the machine; it passed. The top's mutant check, the longest job, took 1,113 s; the other testbench job ended after about 10 minutes. Its top ECO ends at release-5's figures (+8.88 ps setup at SS, +17.64 ps hold at FF, cell area 10,482.2 um2, no router violation), the H-tree layer check passes 23 items, and the survivors of both mutant checks are release-5's. It has no row of its own in the table, since its layout equals release-5's.
- rtl-probe-1 is ``signoff run --only rtl -j 4`` with its own folder on release-5's top, from an uncommitted copy of ``signoff/fve_top.toml`` without the ``[[retimed]]`` entry, in 6 minutes 17 seconds. It failed as release-2 did: 13 of 13,525 registers, ``check_equal[0][1]`` and ``[0][2]`` of the leaf merge different, its ``leaf_credit[0]``, ``owed[0]``, ``store_count[0]`` and ``store_wptr[0]`` without a partner, and ``check_equal[0][3]`` only in the final netlist; outputs, clocks, resets and macro inputs all proved equal. The RTL declares ``check_equal`` with bits 3 to 1. The final netlist names its registers by those bits, while the check's reading of the RTL, rerun by hand from the script in its folder, names the same bits 0 to 2. Why ports 1 to 3 pair under the same naming was not found.
- htree-1 and htree-2 are tries at a route of the top's H-tree ahead of the signals, on a copy of flow-6's clock tree database, 6 threads each. In htree-1 the global route took only the tree's 7 nets, but the detailed route then routed all 65,265 nets, and the root net left M6 and M7 near x 302 um. In htree-2 the tree was routed alone (996 um, no violation) and the signal route kept its wires as plain routed wires under a don't-touch: it ended with no violation, but it replaced 12 shapes of the east junction's net at the way into ``htree_tap_engine3/A`` by others 0.036 to 0.048 um away. Neither has a row, since neither kept the tree.
- htree-3 is the top's flow of commit 5a63b42 from flow-6's clock tree database: the tree's own route (19 s, no violation, taps within 3.6 ps on its global routes after sizing), then the signal route and the ECO stage with the tree's nets held as special nets in each detailed route. The tree's wires in the final DEF equal those of its own route (``make check-htree-wires``, 10 items), the layer check passes 23 items, the router left no violation, and the flat clock check passed with the taps within 3.8 ps at SS and 3.1 ps at FF, levels' means 0.9 ps apart, insertion 568.6 and 354.1 ps and skew 57.6 and 50.2 ps. The root net is 521.0 um long against 582.6 um in flow-6, and the spine junction is a ``BUFx16f`` (``BUFx8`` before). The ECO took setup at SS from +18.57 to +2.19 ps by the flow's extraction, as its hold repair did in flow-6 (+15.47 to +8.88 ps); the worst end is ``depth_eof`` into ``u_depth_in.ready_q``. ``signoff run signoff/fve_top.toml --only slack,electrical -j 4`` on that top (htree-slack, 23 minutes) passed 36 slack items with +11.88 ps of setup and +13.85 ps of hold, and electrical 13 of 13. The engine's databases were unchanged.
- release-6 is ``make release NUM_THREADS=8 SIGNOFF_CORES=6`` in a clean checkout of commit c91ea6c beside the lock's folder, with an empty build folder, in 2 hours 20 minutes 26 seconds, beside proof jobs of up to four threads. The flow took about 20 minutes, the engine's sign-off run about 37 and the top's about 82, and the scripts after them about 1. Both levels gave SIGNOFF PASS under ``--release`` with ``signoff/pending`` empty and the lock compared, the engine 29 checks and the top 30, with ``record`` passing against release-5's ``runs/signoff.csv`` at both (23 and 20 figures). The flat clock check (taps within 3.8 and 3.1 ps, levels' means 0.9 ps apart, insertion 568.6 and 354.1 ps, skew 57.6 and 50.2 ps), flat timing on the sign-off run's parasitics (+3.44 ps setup at SS on ``depth_eof`` into ``u_depth_in.ready_q``, +9.85 ps hold at FF) and every target script passed. Its engine databases equal release-5's and its top's final DEF equals htree-3's by checksum.
- handoff-6 is ``make handoff NUM_THREADS=8`` at commit c91ea6c on release-6's build, in 71 seconds. The stamps agreed with the files, the read-back of the top's views passed at SS, TT and FF and its bad case failed (``runs/handoff_report.rst``).
- irf-1 to irf-7 are the flat static drop script's runs on flow-6's top and release-5's engine, and irf-8 is ``make ir-flat ir-flat-bad`` with ``IR_FLAT_RUN=irf-8`` on release-6's build and its sign-off runs' powers, in about 4 minutes on two threads: 15.38 mV (2.20%) on VDD and 14.20 mV (2.03%) on VSS at the worst engine cell, 9.68 mV (1.38%) and 9.35 mV (1.34%) at the top's, and both bad cases failed (``runs/ir_flat.rst``).
- rel-1 is ``python3 scripts/mutant_relations.py`` on the frozen RTL, one proof at a time beside other jobs, in 25 minutes 36 seconds: the relation proofs of engine survivors 92 and 5 and top survivor 15 passed, and the four bad inputs ended with counterexamples (``runs/mutant_relations.rst``). It has no row, since it builds no layout.
- ci-5 is ``.ci/run`` with ``CI=true`` and an empty HOME in a clean clone of commit 9c23f79, in 18 minutes 26 seconds, the only job on the machine but for proof jobs of up to four threads; it passed. Its top was routed with the tree's own stage, the tree's wires in its final DEF equal those of that stage (10 items), and the wire check's bad case failed as it should. Its top's final DEF has release-6's checksum, and its ECO ends at +2.19 ps setup at SS and +17.70 ps hold at FF by the flow's extraction. It has no row of its own in the table, since its layout equals release-6's.
- reset-1 is ``python3 scripts/mutant_reset_check.py`` on the frozen RTL: the five survivors that lose a reset in 23 minutes 12 seconds on one thread, each holding the same state as the original after every reset (top 101 from the fourth cycle after it), and beside it the eleven bad inputs in 23 minutes 32 seconds and 95 seconds, each ending with a difference as it must (``runs/mutant_reset_proofs.rst``). It has no row, since it builds no layout.
- so-7 is ``make signoff NUM_THREADS=8 SIGNOFF_CORES=6`` in a clean checkout of commit c1ab2c4 beside the lock's folder, with an empty build folder, in 2 hours 51 minutes (``runs/signoff_release.rst``). Both levels' final DEFs, the engine's built from the RTL of commit 151a6e3, have release-6's checksums. SIGNOFF OPEN at both levels, 27 checks passed at each, open only on the three rows of ``signoff/pending`` (the power goals and the top's ``levels``). The run renewed ``runs/signoff.csv``. The flat clock check, now on the sign-off run's parasitics, failed on the taps (16.4 ps at SS, 17.7 ps at FF) and on the levels' means (7.1 ps), since the sign-off extraction takes the tree's 0.16 um wires at the kit rules' 0.032 um resistance; on the flow's extraction the same layout passes (3.8 and 3.1 ps, 0.9 ps). That failure stopped the target before flat timing and the flat drop, which were then run by hand on the same build and passed (+3.44 ps setup at SS, +9.85 ps hold at FF; irf-9).
- rtl-2 is ``signoff run signoff/fve_top.toml --only rtl -j 4`` with its own folder on so-7's top, with the port-0 ``[[retimed]]`` list, in 424 s: it passed, 13,402 of 13,505 registers' next states proved and 103 of 42,220 compare points (mean-shift product registers only) left to random cycles.
- irf-9 is ``make ir-flat ir-flat-bad`` on so-7's build and its sign-off runs' powers: 15.38 mV (2.20%) on VDD and 14.20 mV (2.03%) on VSS at the worst engine cell, 9.68 mV and 9.35 mV at the top's, as irf-8; both bad cases failed.
- lanes-1 to lanes-8 are the absent-lane bench's runs (``runs/lanes_bench.rst``): lanes-1 and lanes-2 pass at LANES = 2 and 3, and lanes-3, the RTL before commit 151a6e3, fails 16 of 28 cases.
- ci-6 is ``.ci/run`` with ``CI=true`` and an empty HOME in a clean clone of commit 0cbd51a, in 20 minutes 38 seconds, the only job on the machine; it passed. The absent-lane bench passed at LANES = 2 and 3 and its bad case failed, the clock check's bad case of one corner failed with its listed line, and its top's final DEF has release-6's checksum.
