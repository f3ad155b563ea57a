Engine timing after routing
===========================

Run ci-1 routed the engine with a setup miss of 68.97 ps at SS and a hold miss of 0.72 ps at FF, both on the flow's own extraction. Run eco-1 meets both with the same placement, the same clock tree settings and a new ECO stage on the routed database. Every run below started from the placed database of ci-1 (``place.odb``, which eco-1 rebuilt bit for bit), ran at 8 threads unless noted and was judged with ``scan_en`` held at 0 for setup and free for hold, as the route summary does.

The clock tree
--------------

The tree was not the cause. ``route.rpt`` of ci-1 gave the latency as 152.42 to 345.69 ps, but ``report_clock_latency`` without a corner takes its minimum from FF and its maximum from SS. At one corner, with the midpoint of the early and late arrival at each register, the tree spreads over 45 ps at SS and 35 ps at FF:

========================================  ========================  ========================
Register clock pins, flow's extraction    ci-1                      eco-1
========================================  ========================  ========================
SS, early and late (derated)              252.9 to 345.7 ps         253.0 to 349.8 ps
SS, midpoints (mean)                      274.9 to 319.6 (291.4)    274.4 to 323.7 (291.1)
FF, early and late (derated)              152.4 to 215.4 ps         151.7 to 217.7 ps
FF, midpoints (mean)                      165.4 to 200.3 (179.3)    164.6 to 202.5 (178.8)
Port registers from the mean, SS          -13.4 to +20.7 ps         -14.4 to +17.6 ps
Port registers from the mean, FF          -9.6 to +15.9 ps          -9.6 to +14.4 ps
Mean insertion at SS / FF (views)         281.7 / 174.7 ps          281.3 / 174.2 ps
========================================  ========================  ========================

The broadcast capture registers sit 3 to 6 ps before the mean at both corners. The 261 ps against 307.6 ps that a path report of ci-1 shows for them at SS are the register's early arrival against the reference pin's late arrival, that is the derates, not the tree. The SRAM clock pins lie within the registers' spread (280.5 to 305.8 ps at SS in eco-1). A bound of 20 ps on the tree builder's skew was tried on the placed database and rejected: it kept back 50 ps for routing and raised the mean insertion from 307 to 337 ps on the placement's estimate, without narrowing the spread. SLVT tree buffers (trial L) cut the insertion by about 50 ps on the same estimate, but lost 20 ps of WNS and 1,400 ps of TNS at detailed routing against trial J. The engine's tree settings are therefore unchanged, and ``cts.rpt`` and ``route.rpt`` now report latency and skew at each corner.

Causes
------

- Port paths. An input path has 714 - 400 - 21 ps, less the setup time (17 to 20 ps) and the derates of the engine's own tree between the reference pin, late, and the register, early (45 ps at SS, with no reconvergence credit on a port path): about 228 ps at SS. At FF its hold needs 45 + 8 ps, the hold time, the 10 ps margin and 24 ps of derates, about 95 ps. The pads that repair picked, RVT buffers, take 2.4 to 2.5 times their FF delay at SS, so a broadcast input took 250 ps at SS (ci-1, ``bcast_data[*]`` to ``u_bcast_rx.u_incoming.q[*]``, -27.7 to -8.7 ps). The worst of these paths in eco-1 keep 8.5 to 10 ps of setup and 4 to 5 ps of hold in the flow: the budgets leave them little room at either corner.
- Setup repair pads hold itself. When it meets a hold miss, it pads it with RVT buffers on the net next to the end. In trial D the address pin ``u_window.g_bank[2].u_bank.u_ram/addr_in[7]`` went from +46 to -51 ps of setup during setup repair on global routes that way, and ended with two RVT buffers and 54 ps of hold slack at FF. Hold is now repaired before setup as well as after it, with delay cells, and the pads are dont_touch while setup is repaired.
- Setup repair trades slack for area. Where it cannot close every end, it resizes the cells of paths that meet for area and leakage, down to its margin on the wires that it foresees. In trial H a lane path (``g_lane[0].u_lane.stage1_high[0][11]`` to ``stage2_offset[0][9]``) met by 11 ps after the tree and missed by 26 ps after repair on global routes, with six of its cells swapped to slower ones. The engine's repair settings (in ``tools/``) keep closing the ends within reach, price area lower and work at high effort.
- Pads sized on foreseen wires. Hold repair at the tree and on global routes pads to its margin on estimated wires and clocks. On extracted wires, broadcast inputs that missed setup by up to 6 ps held 21 to 28 ps at FF (trial K). The ECO stage centres such chains in their window, cell by cell, on the timer's own figures.
- Unconnected supplies. The grid stage's connection rules are not kept in the database, so ``global_connect`` after the fillers connected nothing: in ci-1's ``final.odb`` 1,195,566 of 1,392,304 supply pins, those of the fillers and of every cell added since the grid, had no net. The finishing steps now give the rules again; eco-1 has none unconnected.

Changes
-------

- Hold pads are the kit's LVT delay cells (``HOLD_CELLS``), which give more hold for their area and lose a little less of it at SS (2.2 to 2.3 times their FF delay, against 2.4 to 2.5). The SLVT ones lose least (2.0 to 2.1) but took the SLVT share to 26.4% of cells as pads everywhere (run eco-sl), so the ECO stage uses them only before late ends.
- Hold is repaired with ``scan_en`` held at 0 and the delay cells alone, then with ``scan_en`` free and any buffer only where an end still misses (the scan enable's own pins). Repair pads ends that meet narrowly even at a margin of 0, so a second round that always ran padded the port paths with RVT buffers again.
- The ECO stage (``flow/eco.tcl``, ``make route-engine``) reads the detailed-routed database, extracts it, repairs hold, setup (to the same 10 ps) and hold again, and centres the buffer chains before ends under 10 ps of setup: each chain's cells are changed, one at a time and up to eight times, to raise the lesser of the end's setup slack over 10 ps and its hold slack over the 10 ps margin. It then legalizes with the untouched cells locked, takes up the wires of every net whose pins changed or moved, routes globally and in detail, and extracts again. Where an end is still under 10 ps, it centres that chain on the extracted wires and routes once more. The 10 ps come from the sign-off command's slack run (below): with 5 ps the flow read +4.93 ps and sign-off -3.68 ps. It retries a detailed route that stops on a pin without access (DRT-1231) after taking up that net's wires; no run met that stop, so the retry is untried. Routing for the engine now stops at the detailed route, and ``reports/eco_summary.rpt`` gives the figures before and after the ECO.

Results
-------

WNS and TNS in ps, at SS unless marked, on the flow's extraction after detailed routing. Final is after the ECO in eco-1 and after the detailed route in ci-1.

======================================  ==================  ==================
Figure                                  ci-1                eco-1
======================================  ==================  ==================
Global route, setup WNS / TNS           -177.11 / -9,453    -144.65 / -3,796
Global route repaired, setup WNS / TNS  -69.26 / -1,859     -7.33 / -19
Global route repaired, hold at FF       +0.78               +0.75
Detailed route, setup WNS / TNS         -68.97 / -1,468     -5.03 / -14
Detailed route, hold at FF              -0.72               +3.34
Final, setup WNS / TNS                  -68.97 / -1,468     +8.46 / 0
Final, setup at FF                      +114.79             +136.83
Final, hold at SS / FF                  +29.17 / -0.72      +36.67 / +4.02
Router violations                       0                   0
Global route over capacity, tracks      3,042, no edge      3,263, no edge
                                        short               short
Cell area, um2                          15,442              15,979
Hold buffers, share of cell area        5.03% (9,346)       6.04% (15,367)
SLVT share of cells                     9.5%                11.0%
======================================  ==================  ==================

The ECO of eco-1 made 247 changes to buffers before late ends in its first round, took up the wires of 494 of the 7,914 nets that changed, and made 28 more changes in its second round; it added 1.4% of cell area. The routed netlist is equivalent to the RTL (``make equiv-engine``, exit 0). At 8 threads the clock tree stage took 3 min 38 s, routing 1 min 2 s and the ECO 30 s; the whole of ``make route-engine`` from the floorplan took 5 min 52 s.

Trials
------

Each trial ran the clock tree and routing stages of the working copy from ci-1's placement; the ECO column is the ECO stage as it stood then. Trials that differ in one step moved by 10 to 20 ps for reasons beyond that step, so only the trend counts. K and L ran at 4 threads.

=====  =========================================================  ========================  ==============
Trial  Change against the one before                              Detailed route, SS        After the ECO
=====  =========================================================  ========================  ==============
A      SLVT delay cells for hold, one round with scan_en free     -40.77 / -256, FF -1.85   n/a
B      two rounds, scan_en held at 0, then free                   -55.17 / -231             n/a
D      second round at a margin of 0 on global routes             -55.27 / -210             n/a
F      hold before setup as well                                  -21.27 / -343             n/a
H      second round only where an end still misses                -29.01 / -1,115           n/a
I      repair settings: close reachable ends, area priced lower   -20.80 / -158             -9.23 / -25
J      pads dont_touch during setup repair                        -34.85 / -77              -21.88 / -66
K      high effort                                                -18.42 / -88              +0.20 / 0
L      as J, SLVT clock tree buffers                              -55.23 / -1,503           -53.79 / -1,517
=====  =========================================================  ========================  ==============

In trial A the hold repair, with ``scan_en`` free, traded setup on the scan enable's own paths, which the functional period can never meet, and a setup repair after it resized 50,272 cells. A trial that left the delay cells free after hold repair had setup repair use 731 of them as ordinary buffers (-40.06 ps). K's ECO column is with an earlier form of the chain step, which changed one buffer at a time while hold kept its margin, and the second round. Run eco-sl is eco-1 with SLVT delay cells and that earlier chain step: +3.23 ps at SS and +9.50 ps of hold at FF after its ECO, but 26.4% SLVT.

Sign-off slack
--------------

The sign-off command's slack run (``--only slack -j 4``, 8 min 13 s, 3.7 GB) passed all 36 items on eco-1's GDS and DEF: setup +0.33 ps at SS, from ``scan_in[0]`` to ``u_xbar.source_select[766]$_SDFF_PP0_/SI``, and hold +5.61 ps at FF, from ``scan_in[2]`` to ``g_lane[2].u_lane.ring[6][24]$_DFF_P_/SI``. Sign-off reads port paths up to 9 ps worse in setup than the flow. Part of it is the reference pin of the port budgets: the sign-off command's SDC helper leaves macros out, but the router's timer reports the SRAMs as no macros (``is_macro`` 0), so in the flow the helper picks ``u_window.g_bank[11].u_bank.u_ram/clk`` (late arrival about 309 ps at SS), while sign-off's own timer picks a register whose late arrival is about 314 ps. The same flow with the ECO aiming at 5 ps failed that run by 3.68 ps on seven port ends (``leaf_credit`` to ``u_leaf_tx.credit_in``), which set the ECO's target at 10 ps.

Not checked
-----------

- The rest of the sign-off command's run was not made. Its setup slack at SS is 0.33 ps, so a later change of extraction or budgets can fail it.
- The top was not placed or routed again against eco-1's views, and the flat clock check was not run. The engine's mean insertion at SS moved from 281.7 to 281.3 ps.
- The scan shift and unknown-after-reset simulations were not run again; the placed netlist that they read is unchanged.
- Global routing ends with about 3,000 tracks over the capacity left after the 25% held back, though no gcell edge is short of tracks, as in ci-1; the router cleared them.
