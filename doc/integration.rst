Brenta-FVE integration notes
============================

`fve_top` is one hard block of 586.44 x 586.44 um in ASAP7, clocked at 714 ps, with four copies of the hardened `fve_engine` (258.12 um square) in its corners and the top logic and eight vote banks in the cross-shaped spine between them. These notes give what the SoC needs to place, clock, supply and test it. Ports and registers are in the interface note, and behaviour in the specification. The notes describe release 1.2, whose layouts are those of run release-6, ``make release`` in a clean checkout of commit c91ea6c with an empty build folder, and its delivered files are those of handoff-6, ``make handoff`` on release-6's build. Both levels passed the sign-off command with ``--release`` in release-6 (the engine 29 checks, the top 30), and the record check passed at both levels against the recorded sign-off figures. The engine's databases are release-5's, with the same final DEF. The top is new, with its H-tree now routed in a stage of its own (section "Routing the H-tree"). Run so-7, ``make signoff`` of commit c1ab2c4, whose RTL ignores model-load beats for absent lanes, rebuilt both levels to the same final DEFs. Its sign-off runs are open only on the power goals that the specification's limits now set.

Figures name the run that made them (the run table of the run records, "Runs"). A figure that release-6 and handoff-6 could not renew keeps the earlier run that made it, and says so. Figures that rest on the SRAMs' typical-only models are marked as estimates.

Hand-off files
--------------

``make handoff`` writes one folder a level (``fve_engine/``, ``fve_top/``) under ``build/handoff`` from the routed databases of the build folder (``HANDOFF_SOURCE``, by default the build folder itself). It does not run the flow. It first compares the flow's content stamps with the files that it delivers, so that the engine's views, the top's routing and the top's GDS belong together, and stops on any difference.

=====================================  ==========================================================================
File                                   Content
=====================================  ==========================================================================
``LEVEL.odb``, ``LEVEL.def``           routed database and DEF, fillers included
``LEVEL.gds``                          GDS; the top's has the four engines merged in
``LEVEL.v``                            routed netlist without fillers
``LEVEL.spef``                         the flow's extraction, for SS, TT and FF alike (see below)
``LEVEL.lef``                          abstract: the engine's as the top reads it, the top's for the SoC
``LEVEL_SS.lib``, ``_TT``, ``_FF``     timing views, one session a corner
``fve_top_CORNER.latency``             mean clock arrival at the top's own registers, ps
``constraints/``                       the level's SDC and its two mode files, as the sign-off configuration reads them
``fve_engine_port_budgets.csv``        the engine's port budgets (section "Engine port budgets")
``fve_top_clock_hold.rpt``             tap arrivals, insertion delay, skew and hold, flat at SS and FF in both modes
=====================================  ==========================================================================

``SOURCE`` names the source build and commit, and ``SHA256SUMS`` the checksum of every file. The kit's extraction rules hold one RC corner, so each level has one SPEF; the sign-off command's own extraction of SS, TT and FF gave three identical files (so-engine-2). In release-6 its wire capacitance is again the same at all three corners, 183.36 pF in the engine and 102.50 pF in the top.

The timing views are written with the level's functional constraints, without input drivers or derates, and with propagated clocks. The top's SDC has no views mode, so its view session leaves out its ``set_driving_cell`` and ``set_timing_derate`` lines. The SoC applies its own derates to the views. The timing model leaves out the exceptions that name their end points (the clock-domain crossings' bounds), so its arcs there are tighter than the design's.

The hand-off reads the top's views back, one session a corner (``make handoff-readback``). The views session of each corner also writes the routed database's worst setup and hold slack through every signal port, with each data port's delay set to 0 against the ideal edge of its own clock (``pclk`` for the APB ports, ``presetn`` and the last scan chain, ``clk`` for the rest). The read-back then reads the abstract and the timing view alone, as the SoC would: the abstract must be a block of the die's size whose signal pins are the database's ports, with their directions, each with a shape; a stand-in netlist with one ``fve_top`` and every pin on a port of its own must link against the timing view, whose pins must have the same directions; and, with the same port delays and propagated clocks, every port's worst slack must agree with the database's within 2 ps, and a port without a path in one must have none in the other. ``rst_n`` and ``presetn`` are not compared, since their maximum-delay and hold exceptions are not repeated on the stand-in. The stand-in's slacks judge the views only: with zero port delays some outputs read about -200 ps at SS, which the SDC's budgets do not ask for. On release-6's views the slacks of 264 pins (510 figures a corner) agreed within 1.13 ps at SS, 0.63 ps at TT and 0.65 ps at FF (handoff-6), against 1.12, 0.62 and 0.65 ps on the views of release-5 (handoff-5). ``make handoff-readback-bad`` gives the read-back a reference with one setup slack 20 ps better, and it fails there.

Outline and pins
----------------

=====  ==================================================================================  =====
Edge   Pins                                                                                Layer
=====  ==================================================================================  =====
west   ``depth_*``                                                                         M4
east   ``pose_*``                                                                          M4
north  ``pclk``, ``presetn``, ``apb_*``                                                    M5
south  ``clk`` (at the midpoint), ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in/out``   M5; ``clk`` M7
=====  ==================================================================================  =====

Each group is centred on its arm, with pins on every fourth track. ``clk`` is a 0.16 x 2 um shape on M7, as wide as the H-tree's wire, and the south edge's other pins keep 1 um clear of it. It is drawn 2 um deep because the router reached a 0.5 um pin from M6 through a tapered joint (flow-5a). The abstract gives each pin as its shape on the die edge and obstructs every occupied layer over the whole outline, except the keep-out below. It adds ``VDD`` and ``VSS`` as pins of their M9 straps (54 straps each in handoff-6's abstract), which the database itself lacks because the bumps land on those straps.

The engine's pins are on its north edge (broadcast, load, ``rst_n`` and ``clk`` at the midpoint, M5) and its east edge (leaf, status, scan and ``test_mode``, M4). Its copies are drawn R0, MY, MX and R180, so every copy's pins face the centre.

Routing layers
--------------

========  =================  ========================  ======================================
Level     Signals            Clock                     Supply
========  =================  ========================  ======================================
engine    M2 to M6           M5 and M6                 M1 to M6; M6 straps are its pins
top       M2 to M7           M6 and M7 (H-tree)        M1 to M7 straps, M8 and M9 mesh
========  =================  ========================  ======================================

The engines' abstracts obstruct M1 to M6, so the top crosses them on M7 alone. M8 and M9 carry only power (release-6's sign-off run of the top counts no signal wire on either). The SoC sees the whole top obstructed on every layer, but for the keep-out below.

Clock
-----

``clk`` is the only pin of the core clock. Our H-tree takes it from the pin to five taps, and below each tap the level builds its own tree. The Liberty views carry the propagated tree in their arcs, so the SoC balances its clock to the ``clk`` pin and takes the latency from the view.

The table is handoff-6's, on release-6. Against handoff-5 the taps arrive 8 to 11 ps earlier at SS and 4 to 9 ps earlier at FF, while the root stays within 2 ps, so the change lies after the root. The routed root net is shorter in release-6 (521.0 um against 582.6 um in flow-6's top, which release-5 kept), but we did not separate that from the tree's other changes.

===============================================  ===========  ========  ===========  ======
From ``clk`` (handoff-6)                         SS           TT        FF           Limit
===============================================  ===========  ========  ===========  ======
mean arrival at the top's own registers (view)   509.6 ps     381.6 ps  310.5 ps
H-tree root (``htree_root/Y``)                   148.2 ps               82.0 ps
five taps (``htree_tap_*/Y``)                    233.6 to               136.2 to
                                                 237.6 ps               139.3 ps
tap spread                                       3.9 ps                 3.1 ps       15 ps
mean arrival at the top's registers, flat        522.8 ps               316.5 ps
mean arrival at each engine's registers, flat    519.5 to               313.1 to
                                                 522.6 ps               315.1 ps
insertion delay, flat                            558.1 ps               348.7 ps     650 ps
skew, flat                                       55.8 ps                50.2 ps      120 ps
===============================================  ===========  ========  ===========  ======

Arrivals are midway between the early and late arrival with the SDC's derates, which equals the arrival without them, and ``clk`` is driven here from an ideal edge. The flat clock check drives it with the constraints' BUFx4 and takes the late arrival, so it reads 10.5 ps more at SS and 5.4 ps more at FF on the flow's extraction (568.6 and 354.1 ps, release-6). On the sign-off run's parasitics it reads 583.6 and 389.5 ps (so-7), since that extraction takes the tree's 0.16 um wires at the resistance of the 0.032 um wires. Each engine adds 320.9 to 321.0 ps of insertion delay from its ``clk`` pin at SS and 200.5 to 200.6 ps at FF, with 52.6 ps and 38.8 ps of skew (handoff-6, the same as handoff-3's). ``pclk`` has its own small tree from its pin.

The top's own tree is built to the engine's mean insertion delay from its ``clk`` pin, so that the registers of both levels are clocked together on average. The engine's view stage takes that delay with ``clk`` driven by a ``BUFx12f``, the cell of the tap buffer (285.8 ps at SS, 216.0 ps at TT and 176.8 ps at FF, release-6, unchanged since flow-5). The flat clock check fails where the two levels' means at SS lie more than 5 ps apart, and reads 532.3 ps for the top and 531.3 ps for the engines on the flow's extraction (release-6). On the sign-off run's parasitics it reads 547.7 and 540.6 ps, 7.1 ps apart, and the taps 16.4 ps apart at SS, so the check fails there (so-7). Flat timing on the same parasitics meets setup and hold. The FF means are not matched. At FF the eastern engines (``u_engine1``, ``u_engine3``) are clocked about 2 ps after the western ones, as their taps are, and at SS about 3 ps before them (handoff-6).

Rebuilding the H-tree
~~~~~~~~~~~~~~~~~~~~~

``flow/htree.tcl`` builds the tree in the top's clock tree stage, before the top's own trees. It finds the engines, the spine's macros and the keep-out's obstruction by query and then:

- puts the first buffer 3 um from the ``clk`` pin (drawn on M7, 2 um deep, by the floorplan) and runs a trunk up the south arm to the bar, with a ``BUFx16f`` at most every 180 um;
- lays the bar midway between the south engines' top edges and the north engines' bottom edges, and passes each half's obstacles in one detour above or below. An obstacle is the keep-out's obstruction or a macro whose abstract obstructs M6 or M7; the vote banks obstruct only M1 to M4, so the bar runs over them;
- places the root so that both halves are equally long, detours included: 14 um west of the die centre, with halves of 178.18 um in one span each and no repeater in them (release-6);
- ends each half at a junction level with its engines' clock pins, and puts a ``BUFx12f`` tap buffer 3 um outside each engine's pin;
- builds the spine branch up the north arm as long as an engine branch, with as many repeaters, and moves every other ``clk`` sink to the spine tap;
- gives every tree net but the spine tap's a rule of 0.16 um width and 0.072 um spacing on M6 and M7.

The buffer cells, spacing and gaps are the ``HTREE_*`` settings in ``flow/fve_top.env``. The stage then adds ``BUFx12f`` delay buffers (``htree_pad_*``) below the spine tap until the top's own tree comes within half a buffer's delay of the engine's mean insertion delay at SS, read from the engine's latency file, and then sizes each pad to come nearer. It sizes the junctions and the spine tap for equal tap arrivals on the placement's estimate. In release-6 five pads gave the top's tree 286.3 ps against the engine's 285.8 ps, with the taps within 1.9 ps.

Routing the H-tree
~~~~~~~~~~~~~~~~~~

The tree is routed in a stage of its own (``flow/htree_route.tcl``), after the clock tree and before the signals. The stage collects the tree's nets from the ``clk`` port through the tree's buffers to the taps' inputs (seven nets, ``flow/htree_nets.tcl``) and gives them alone a global route. On those routes it sizes the junctions and the spine tap again for equal tap arrivals. The tree's nets are then routed in detail while every other net is held. The stage fails if a net outside the tree has wires, if a tree net has none, or if the router left a violation. The router's settings keep the tree's nets on M6 and M7 in this stage as in the later ones. In release-6 the sizing took the taps from 6.1 to 3.6 ps apart on the tree's global routes (a ``BUFx6f`` west junction, a ``BUFx12f`` east junction and ``BUFx16f`` for the spine junction and tap), and the tree was routed with no violation.

The signal route and the ECO stage start from the tree's routed database and keep its wires. The tree's nets are held as special nets during each detailed route, so the router neither routes nor moves them and routes the other nets around them. The mark is taken off after each route, because extraction and timing skip special nets. No later stage gives a tree buffer another footprint, which would move its pins away from the wires. The tools' notes explain why the router needs the special-net mark (Tools, section "Pre-routed H-tree").

The signal route ends after its detailed route, and the top is finished by the same ECO stage as the engine. Before its repair it moves any load that shares an input port's net with the port's buffer behind that buffer and keeps that net, so that no gate hangs on a port. It repairs setup and hold on the extracted parasitics and routes again the nets that it changed and every net that the detailed route left with a violation. After the ECO the junctions, the taps and the pads are trimmed on the routed parasitics by swapping their threshold flavours, which share one footprint, so no wire moves. The junctions and taps are swapped to bring the taps together, and the pads to bring the top's tree nearest the engine's delay. In release-6 the trim took the taps from 4.9 to 3.9 ps apart and the top's tree from 283.0 to 285.2 ps against the engine's 285.8 ps.

A change to the tree's script or its settings reruns the top from its clock tree stage on ``make route-top gds-top``, and a change to the scripts of the tree's route reruns it from that stage. ``make check-htree-top`` holds the routed tree to M6 and M7, its width and its rule (23 items in release-6). ``make check-htree-wires`` compares the tree's wires, vias and cells in the final DEF with those of the tree's own route, shape for shape, and passed in release-6 on all seven nets and eleven cells. The routed root net is 521.0 um long there. ``make check-clock`` measures the taps, insertion, skew and the levels' means.

Resets
------

Both resets are active low and may be asserted at any time. Each is taken by a two-stage synchronizer in its own domain, so every register of a domain leaves reset on the same edge. Each reset must last at least 32 ``clk`` cycles and 4 ``pclk`` cycles, whichever is longer. The engines receive the top's synchronized core reset through one more register.

=================  ====================================================================================
Reset              Effect
=================  ====================================================================================
``rst_n`` alone    the core and the engines return to reset; frames, votes and poses in progress are lost, SRAM contents are kept but never read as results; an APB access during it ends with ``apb_pslverr``
``presetn`` alone  the APB side returns to idle and core registers keep their values; a write whose request already reached the core is done once, otherwise not at all
both               both of the above
=================  ====================================================================================

The timing bounds each reset pin to one period of the clock that it resets, with no hold check.

APB
---

``pclk`` is 5 ns and asynchronous to ``clk``. Every APB input has 2.5 ns of the period before ``pclk`` at the top's registers, and every output is valid 2.5 ns after it, both measured from the top register nearest the mean ``pclk`` arrival. The minimum delays are 0, with drivers of ``BUFx4`` strength and 10 fF loads. An access takes five ``pclk`` cycles from its setup phase (three wait states) and six back to back. ``apb_paddr[1:0]`` and ``apb_penable`` are not read.

Scan and test_mode
------------------

There are 20 chains. ``scan_in`` and ``scan_out`` bits 4k to 4k+3 pass straight through to engine k's chains 0 to 3 (6,017 flops each). Bits 16 to 18 are the top's ``clk`` chains (4,485 flops each) and bit 19 its ``pclk`` chain (84 flops). The counts are those of release-6's stitching, as the floorplan check read them on each level's placement. ASAP7's scan flop has only an inverted output, so a chain may invert. The reset synchronizers are not in any chain.

Shift needs ``scan_en`` and ``test_mode`` at 1. ``test_mode`` takes both reset synchronizers out of the path, so the reset pins reach the registers directly, and the tester must hold them still while it shifts. The engines' extra reset register is not bypassed. The shift mode's constraints run both clocks at 10 ns and give every port 4 ns. In functional mode ``scan_en`` and ``test_mode`` must be 0, and the scan ports carry nothing (budget 100 ps).

Power grid
----------

The top's grid has M1 and M2 rails, M3, M5 and M6 straps, M7 straps 0.544 um wide every 21.6 um, and a mesh of M8 and M9 straps 2.0 um wide every 10.8 um, the widest strap that the rules allow on the tightest pitch. M8 and M9 carry only power. The grid reaches each engine's M6 straps through M6 to M7 vias.

As analysed in the top's sign-off configuration, the grid is fed at bumps on a 43.2 um grid for each rail, VDD and VSS in a checkerboard (VSS columns half a pitch east of VDD). Each bump is a 16 um pad over one M9 strap of its own net, fed along the strap under the pad (1,456 points on VDD and 1,352 on VSS). The SoC's bump plan must give at least this.

==========================================  ================  ================  =============
Static IR drop (estimates)                  VDD               VSS               Run
==========================================  ================  ================  =============
top alone, worst cell (vote bank 1 RAM)     1.30% (9.07 mV)   1.21% (8.46 mV)   release-6
top grid, worst engine's supply node        0.61% (4.24 mV)   0.50% (3.51 mV)   release-6
engine alone, worst cell                    0.81% (5.65 mV)   0.92% (6.45 mV)   release-6
flat from the bumps, worst top cell         1.38% (9.68 mV)   1.34% (9.35 mV)   irf-8
flat from the bumps, worst engine cell      2.20% (15.38 mV)  2.03% (14.20 mV)  irf-8
==========================================  ================  ================  =============

The first three rows are the sign-off runs of release-6, which analyse each level apart: the top with each engine as its abstract (limit 2%), and the engine with its M6 stripes held at the supply along their length (limit 1%). The sign-off report gives one figure a level, the worse rail (1.30% for the top, 0.92% for the engine). The other rail and the engines' supply nodes were read from the same runs' voltage files in irf-8. The flat rows are irf-8, ``make ir-flat`` on release-6's build. It merges the four engines' grids and cells into the top's grid and solves the drop at every cell from the top's bumps, in one network for each rail (run record "Static IR drop from the bumps on the merged grids"). Both flat figures lie within the specification's 3%. The worst engine cells are in ``u_engine3``, a node RAM of lane 0 on VDD and ``clkbuf_leaf_26_clk`` on VSS.

At the engines' supply nodes the flat model supports the sign-off check's reading and not the router's own drop analysis (same record, section "Engine supply nodes"). In irf-8 the top's vias land on the engines' M6 at 3.3 to 4.0 mV on average on VDD and 3.5 to 4.6 mV on VSS. The engine's 1% share of the specification's split does not hold in the flat model, where its M6 stripes are fed only at the top's vias. There each engine's worst cell lies 8.4 to 11.4 mV above the mean of its via landings (irf-8). The 3% total holds. All these figures are estimates, because the SRAMs' power comes from typical-only models and each engine copy draws the powers of the engine's own sign-off run.

SRAM currents (estimates, at TT on the workload, 0.7 V): each ``fakeram_256x128`` draws 3.90 to 4.02 mW (about 5.7 mA, 20 an engine) and each ``fakeram_256x64`` vote bank 3.90 to 3.91 mW (8 at the top). The whole top draws 760.1 mW on the workload, 4 x 172.2 mW of it in the engines. All are from release-6's sign-off runs.

Engine abstract and the top's M7 straps
---------------------------------------

The top's drop analysis takes a block's current at the centre of each of its supply shapes. ``flow/views.tcl`` therefore writes each of the engine's M6 supply straps as segments one top M7 pitch (21.6 um) long, cut at 12.27 um + k x 21.6 um from the engine's west edge, which lies between the top's VDD and VSS M7 straps in all four orientations. The metal is unchanged. The pitch and the first cut are constants of that script, tied to the M7 straps of ``flow/pdn_top.tcl`` (21.6 um pitch, 2.0 um offset). A change of those straps or of the engines' positions needs the cuts moved with them, or straps will cross cuts and the engine's current will be spread unevenly.

Keep-out for the thermal and process monitor
--------------------------------------------

A 24 x 24 um keep-out is centred 60 um west of the die centre, at (221.22, 281.22) to (245.22, 305.22) um. The top has no cell, row or wire there on M1 to M7, and its M8 and M9 mesh crosses it. The SoC's monitor may be placed there, on M1 to M7. The abstract leaves the keep-out open on M1 to M7 and the implant layers, and obstructs it on M8 and M9. The abstract gives no channel into the keep-out, so the monitor's signal and supply connections (the supply from the M8 straps above it, through M7) have to be agreed with us and drawn in the top's database.

Engine port budgets
-------------------

Every engine port is registered next to its pins. The budgets are derived in the specification, section "Engine port budgets", and the table below is generated from the engine's SDC in both sign-off modes (``make port-budgets-doc``; ``make port-budgets-check`` fails when the table no longer follows the SDC). The hand-off writes the same table as ``fve_engine_port_budgets.csv``. Max is the external delay of an input before the engine's pin, or of an output after it, and the hold margin is the negated minimum delay, taken inside the engine. Both count from the engine's register nearest the mean ``clk`` arrival. The mean and the register are taken over registers alone, without the SRAMs' clock pins, in the flow as in the sign-off command, because the flow reads the SRAM views marked as macros (flow-5a).

.. BEGIN PORT BUDGETS (generated by scripts/port_budgets.py from constraints/fve_engine.func.sdc, constraints/fve_engine.shift.sdc; do not edit by hand)

=====================  ===  =====  =============  ==============  ================  ================================
Port                   Dir  Clock  Func max (ps)  Shift max (ps)  Hold margin (ps)  Reference
=====================  ===  =====  =============  ==============  ================  ================================
``clk``                in   clk    period 714     period 10000    -                 -
``rst_n``              in   clk    400            4000            45                register at the mean clk arrival
``bcast_valid``        in   clk    400            4000            45                register at the mean clk arrival
``bcast_data[191:0]``  in   clk    400            4000            45                register at the mean clk arrival
``bcast_credit``       out  clk    400            4000            45                register at the mean clk arrival
``load_valid``         in   clk    400            4000            45                register at the mean clk arrival
``load_data[47:0]``    in   clk    400            4000            45                register at the mean clk arrival
``leaf_valid``         out  clk    400            4000            45                register at the mean clk arrival
``leaf_data[63:0]``    out  clk    400            4000            45                register at the mean clk arrival
``leaf_credit``        in   clk    400            4000            45                register at the mean clk arrival
``status_idle``        out  clk    400            4000            45                register at the mean clk arrival
``status_error``       out  clk    400            4000            45                register at the mean clk arrival
``scan_en``            in   -      constant 0     constant 1      -                 -
``test_mode``          in   -      constant 0     constant 1      -                 -
``scan_in[3:0]``       in   clk    400            4000            45                register at the mean clk arrival
``scan_out[3:0]``      out  clk    400            4000            45                register at the mean clk arrival
=====================  ===  =====  =============  ==============  ================  ================================

.. END PORT BUDGETS

Slack
-----

Worst slack of release-6 in functional mode, setup at SS and hold at FF:

=========================================================  =========  =========
Analysis                                                   Setup      Hold
=========================================================  =========  =========
top's sign-off run, engines as their timing views          +11.88 ps  +13.85 ps
engine's sign-off run                                      +4.11 ps   +6.21 ps
flat, both levels' netlists, sign-off parasitics           +3.44 ps   +9.85 ps
flat, both levels' netlists, the flow's extraction         +4.47 ps   +10.97 ps
=========================================================  =========  =========

The third row is ``make flat-timing`` at the end of release-6, and the fourth the report of handoff-6. On the sign-off parasitics the worst setup end is the top's input ``depth_eof`` into ``u_depth_in.ready_q``, and the worst inside an engine copy is +11.76 ps. With the flow's extraction the flat setup WNS is +4.47 ps, the engine's own after its ECO (flow-5a), as in handoff-3. Paths that touch an SRAM are estimates, since the SRAMs' timing views are typical only.

Hold across the engine boundary
-------------------------------

Worst hold slack of each group of engine ports over the four copies, flat with both levels' netlists and the flow's extraction, in functional mode (handoff-6; shift mode gives the same figures):

=================================  =========  =========
Path                               SS         FF
=================================  =========  =========
broadcast into an engine           201.93 ps  103.33 ps
``bcast_credit`` out               154.21 ps  68.01 ps
load into an engine                224.24 ps  111.25 ps
``leaf_credit`` in                 227.73 ps  108.89 ps
leaf record out                    68.97 ps   28.49 ps
status out                         156.46 ps  68.84 ps
scan in                            212.14 ps  113.82 ps
scan out                           241.33 ps  128.16 ps
reset in                           304.03 ps  148.01 ps
whole design                       36.67 ps   10.97 ps
=================================  =========  =========

The worst hold end of the whole design lies inside the engines at both corners. At FF it is the write data of a leaf SRAM (10.97 ps), and the top's own worst end is 17.70 ps, at a scan input in the vote aggregation (handoff-6). Hold buffers are 6.02% of the engine's cell area and 1.94% of the top's (release-6's target scripts; the top had 0.62% in flow-4, before its ECO stage). The top's ECO stage repairs hold on the extracted parasitics with a 15 ps margin. In release-6 it added 149.2 um2 of cells and took the top's hold at FF from +11.32 to +17.70 ps by the flow's extraction, while setup at SS fell from +18.57 to +2.19 ps.

What was not checked
--------------------

- No flow or sign-off run uses the top's abstract or timing views; the read-back below compares them with the routed database, with stand-in port delays and without the constraints' exceptions.
- The SRAMs have typical-only timing and power models, so every SRAM timing arc at SS and FF, and every power and drop figure, is an estimate.
- The SRAMs have no layout in the kit, so both GDS files hold them as empty cells. The SoC must merge real SRAM layouts.
- The flat drop (irf-8) holds the bumps ideal, with no package, bump or pad resistance, and takes each engine copy's powers from the engine's own run. Only static drop was analysed: dynamic drop, decoupling and electromigration were not checked. The bump plan of the SoC has not been checked against the top's M9 pins.
- The SDC sources the sign-off command's procedures, which pick each port reference register. A run without them needs those references replaced, for example by the clock alone.
- No capture or at-speed test mode is constrained: the modes are functional and shift.
- The monitor's connection into the keep-out has not been drawn or checked.
