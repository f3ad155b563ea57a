Hand-off runs
=============

handoff-1
---------

``make handoff HANDOFF_SOURCE=... NUM_THREADS=4`` on the top of flow-3 (commit 9c8f8ab, RTL of commit e75b088) and the engine of flow-2 (eco-1's databases), in 1 minute 46 seconds, from the scripts of commit e981d8e and the hand-off files added after it. The source was a copy of those two levels' routed files, views and content stamps, taken from the build folder before its top was rebuilt. The stamps agreed with the files: the engine's views and GDS come from its routed database, the top was routed against those views, and its GDS from its final DEF and the engine's GDS.

The run wrote the views of the top in one session a corner (about 11 s each), the engine's port budgets from its SDC, and four flat sessions with both levels' routed netlists and the flow's extraction, at SS and FF in functional and shift mode (13 to 16 s each, 2.1 GB).

Excerpt of ``fve_top_clock_hold.rpt``, SS, functional mode::

    arrival htree_tap_engine0/Y        240.4
    arrival htree_tap_engine1/Y        243.2
    arrival htree_tap_engine2/Y        240.3
    arrival htree_tap_engine3/Y        242.6
    arrival htree_tap_spine/Y          242.0
    arrival htree_root/Y               134.8
    taps spread 2.9
    sinks fve_top    count  13465 min   517.3 mean   524.6 max   561.8
    sinks u_engine0  count  24088 min   508.2 mean   524.9 max   557.5
    flat from clk: insertion 561.8 skew 53.7
    own fve_top    from clk: insertion 561.8 skew 44.6
    own u_engine0  from its clk pin (240.8 at u_engine0/clkbuf_0_clk/A): insertion 316.6 skew 49.3
    hold flat wns 29.21
    hold boundary leaf out 63.75 from u_engine3/u_leaf_tx.leaf_data[52]$_SDFF_PP0_/QN to u_leaf_merge.port_data[3][52]$_DFF_P_/D

FF, functional mode::

    taps spread 2.0
    flat from clk: insertion 353.5 skew 48.8
    own u_engine0  from its clk pin (143.5 at u_engine0/clkbuf_0_clk/A): insertion 199.2 skew 37.9
    hold flat wns 4.72
    hold fve_top 4.72 from depth_data[48] to u_depth_in.pin_beat[48]$_DFF_P_/D
    hold u_engine0 12.31 from u_engine0/g_lane[2].u_lane.g_quarter[3].u_quarter.q[23]$_DFF_P_/QN to u_engine0/g_lane[2].u_lane.u_leaf_ram.u_ram/wd_in[119]
    hold boundary broadcast out 50.00 from u_engine2/u_bcast_rx.bcast_credit$_SDFF_PP0_/QN to u_ingest.credit_in[2]$_SDFF_PP0_/D
    hold boundary leaf out 24.77 from u_engine0/u_leaf_tx.leaf_data[40]$_SDFF_PP0_/QN to u_leaf_merge.port_data[0][40]$_DFF_P_/D

Hold buffers, from each level's final DEF::

    hold buffers are 6.04% of cell area, under the limit of 7%     (engine)
    hold buffers are 0.45% of cell area, under the limit of 7%     (top)

=======================================  ===============  ================================
Figure (ps)                              handoff-1        Earlier run
=======================================  ===============  ================================
tap spread, SS / FF                      2.9 / 2.0        2.9 / 2.0 (flow-3, clock check)
insertion delay, flat, SS / FF           561.8 / 353.5    560.2 / 353.7 (flow-3)
skew, flat, SS / FF                      53.7 / 48.8      54.7 / 48.6 (flow-3)
setup WNS, flat, SS, functional          +15.06           +15.06 (flat-3)
hold WNS, flat, SS / FF                  +29.21 / +4.72   +29.21 / +4.72 (flat-3)
mean arrival at the top's registers, SS  513.4 (view)     n/a
=======================================  ===============  ================================

The slack and hold figures equal flat-3's. The arrivals here are midway between the early and late arrival under the SDC's derates; the flat clock check of flow-3 takes the late arrival without derates, which explains the differences of up to 1.6 ps. Shift mode gave the same hold at both corners as functional mode.

Not checked: the top's views were read back by no tool, and the top's abstract pins were not compared with its netlist. The first attempt on the build folder itself failed at the stamp comparison (``fve_top/gds.inputs does not match``), because its top had been routed again since its GDS; the copy above was used instead.

handoff-2
---------

``make handoff NUM_THREADS=4`` on the build folder itself, with flow-4's top and flow-2's engine, in 2 minutes 26 seconds. The stamps agreed with the files. The tree now runs on M6 and M7 from an M7 ``clk`` pin, with the root 14 um west of the centre, and the top's own tree is bounded to 30 ps of skew. Excerpt of ``fve_top_clock_hold.rpt``, SS, functional mode::

    arrival htree_tap_engine0/Y        252.4
    arrival htree_tap_engine1/Y        243.8
    arrival htree_tap_spine/Y          247.9
    arrival htree_root/Y               149.0
    taps spread 8.6
    sinks fve_top    count  13465 min   511.9 mean   519.2 max   568.1
    sinks u_engine0  count  24088 min   520.4 mean   537.2 max   569.7
    sinks u_engine1  count  24088 min   511.7 mean   528.5 max   561.1
    flat from clk: insertion 569.7 skew 58.0
    hold flat wns 36.67
    hold boundary leaf out 68.41 from u_engine1/u_leaf_tx.leaf_data[52]$_SDFF_PP0_/QN to u_leaf_merge.port_data[1][52]$_DFF_P_/D

FF, functional mode::

    taps spread 1.9
    flat from clk: insertion 353.3 skew 45.0
    hold flat wns 11.46
    hold fve_top 11.46 from u_meanshift.lane[2].u_lane.kernel_parts[2][2]$_DFF_P_/QN to u_meanshift.lane[2].u_lane.kernel_axis[1][15]$_DFF_P_/SI
    hold boundary leaf out 32.70 from u_engine1/u_leaf_tx.leaf_data[52]$_SDFF_PP0_/QN to u_leaf_merge.port_data[1][52]$_DFF_P_/D
    hold buffers are 0.62% of cell area, under the limit of 7%     (top)

=======================================  ===============  ===============
Figure (ps)                              handoff-1        handoff-2
=======================================  ===============  ===============
tap spread, SS / FF                      2.9 / 2.0        8.6 / 1.9
root arrival, SS / FF                    134.8 / 77.0     149.0 / 82.1
insertion delay, flat, SS / FF           561.8 / 353.5    569.7 / 353.3
skew, flat, SS / FF                      53.7 / 48.8      58.0 / 45.0
hold WNS, flat, SS / FF                  +29.21 / +4.72   +36.67 / +11.46
mean arrival at the top's registers, SS  513.4 (view)     507.6 (view)
=======================================  ===============  ===============

The taps are further apart at SS because the west half of the bar now carries the detour around the keep-out alone (design review H2). The engines east of the root are clocked 8.5 ps before those west of it at SS, which the flat figures include.

handoff-3
---------

``make handoff HANDOFF_SOURCE=/var/cache/brenta-fve/build NUM_THREADS=4`` on the build folder of flow-5 (flow-5a's engine and flow-5's top), with the scripts of commit 5757ac1 and the RTL of commit e75b088, in 2 minutes 17 seconds and at most 2.3 GB. A sign-off run and two equivalence proofs shared the machine. The stamps agreed with the files. They name the files by paths relative to the source's checkout (``build/fve_engine/final.odb``), and the comparison maps those paths onto ``HANDOFF_SOURCE``, so the source was read in place and no copy was needed. Every delivered database, DEF, netlist, SPEF, GDS and engine view still had the source's checksum after the run.

The run wrote the same files as handoff-2: both levels' databases, DEF, GDS, netlists and SPEF, the engine's abstract and timing views, the top's abstract (54 M9 straps on each supply, the keep-out open on M1 to M7) and its timing views and latencies at SS, TT and FF, the engine's port budgets (16 ports, both modes), and the report from four flat sessions (18 to 20 s each). Logs are in ``build/handoff/logs``. Excerpt of ``fve_top_clock_hold.rpt``, SS, functional mode::

    arrival htree_tap_engine0/Y        244.7
    arrival htree_tap_engine1/Y        244.9
    arrival htree_tap_spine/Y          247.2
    arrival htree_root/Y               150.0
    taps spread 2.5
    sinks fve_top    count  13465 min   523.1 mean   530.9 max   566.9
    sinks u_engine0  count  24088 min   513.6 mean   530.8 max   566.2
    sinks u_engine1  count  24088 min   513.7 mean   530.9 max   566.3
    flat from clk: insertion 566.9 skew 53.4
    own u_engine0  from its clk pin (245.2 at u_engine0/clkbuf_0_clk/A): insertion 321.0 skew 52.6
    hold flat wns 36.67
    hold boundary leaf out 72.50 from u_engine3/u_leaf_tx.leaf_data[41]$_SDFF_PP0_/QN to u_leaf_merge.port_data[3][41]$_DFF_P_/D
    setup flat wns 4.47

FF, functional mode::

    taps spread 5.0
    sinks fve_top    count  13465 min   314.9 mean   320.4 max   353.8
    sinks u_engine0  count  24088 min   303.9 mean   318.6 max   342.8
    sinks u_engine1  count  24088 min   309.0 mean   323.7 max   347.8
    flat from clk: insertion 353.8 skew 49.9
    hold flat wns 10.97
    hold fve_top 17.64 from u_vote_agg.update[3].u_update.best_key[11]$_DFFE_PP_/QN to u_vote_agg.update[0].u_update.w_key[9]$_DFFE_PP_/SI
    hold u_engine0 10.97 from u_engine0/g_lane[2].u_lane.g_quarter[3].u_quarter.q[23]$_DFF_P_/QN to u_engine0/g_lane[2].u_lane.u_leaf_ram.u_ram/wd_in[119]
    hold buffers are 6.02% of cell area, under the limit of 7%     (engine)
    hold buffers are 1.96% of cell area, under the limit of 7%     (top)

===================================================  =====================  =====================
Figure (ps)                                          handoff-2              handoff-3
===================================================  =====================  =====================
tap spread, SS / FF                                  8.6 / 1.9              2.5 / 5.0
root arrival, SS / FF                                149.0 / 82.1           150.0 / 82.3
mean arrival at SS, top / u_engine0 / u_engine1      519.2 / 537.2 / 528.5  530.9 / 530.8 / 530.9
insertion delay, flat, SS / FF                       569.7 / 353.3          566.9 / 353.8
skew, flat, SS / FF                                  58.0 / 45.0            53.4 / 49.9
engine's insertion from its clk pin, SS / FF         316.9 / 199.2          321.0 / 200.6
setup WNS, flat, SS, functional                      +15.64                 +4.47
hold WNS, flat, SS / FF                              +36.67 / +11.46        +36.67 / +10.97
mean arrival at the top's registers, SS              507.6 (view)           517.5 (view)
hold buffers, engine / top                           6.04% / 0.62%          6.02% / 1.96%
===================================================  =====================  =====================

The top's registers now sit at the engines' mean at SS, where handoff-2 had them 9 to 18 ps early, because the top's tree is padded to the engine's delay as the tap buffer drives it. The taps are closer at SS and further apart at FF. On the global routes the junctions were sized again to different cells (``BUFx6f`` in the west, ``BUFx12f`` in the east), which evens the two halves at SS. We take the FF spread to come from that, since a small buffer's delay and a wire's do not scale alike between the corners: at FF the eastern taps come 5 ps after the western ones (design review H2). The flat setup WNS, +4.47 ps inside every engine copy (from the crossbar into a lane's result register), equals the engine's own after its ECO in flow-5a. The top's hold buffers grew with its new ECO stage. The slack and hold figures equal the reports of ``make flat-timing`` in the source build, and shift mode gave the same hold as functional mode at both corners.

Not checked:

- The top's views were read back by no tool, and the top's abstract pins were not compared with its netlist.
- The stamps tie the engine's database, SPEF, DEF, abstract and Liberty, the engine's GDS and the top's DEF together, but no stamp covers the top's database and SPEF or either level's netlist. For the two netlists and the two DEF files we compared the checksums with those that the router printed when it wrote them (the engine's ECO stage and the top's trim stage), and they agreed. The top's database and SPEF were not compared with anything.
- No drop or power analysis was run on flow-5's layouts. Those figures in the integration notes are still release-1's.

handoff-4
---------

``make handoff NUM_THREADS=8`` on a copy of flow-6's build folder (the engine and top of release-3, with the top's ECO stage run again at commit fa28958), in 1 minute 19 seconds. The stamps agreed with the files. Its tap-arrival and hold report gives handoff-3's clock and hold figures::

    taps spread 2.5                                  (SS)
    flat from clk: insertion 566.9 skew 53.4         (SS)
    hold flat wns 36.67                              (SS, functional)
    setup flat wns 4.47                              (SS, functional)
    taps spread 5.0                                  (FF)
    flat from clk: insertion 353.8 skew 49.9         (FF)
    hold flat wns 10.97                              (FF, functional)
    setup flat wns 172.26                            (FF, functional)

Hold buffers take 6.02% of the engine's cell area and 1.96% of the top's. The views' own rows were not compared with handoff-3's line by line.

handoff-5
---------

``make handoff NUM_THREADS=8`` at commit 60909b3 on release-5's build folder, read in place through ``HANDOFF_SOURCE``, in 1 minute 22 seconds. The stamps agreed with the files. The report differs from handoff-4's only in file paths and session times, and every delivered file but the two GDS files has handoff-4's checksum. The new read-back of the top's views (``doc/integration.rst``, section "Hand-off files") passed at each corner, and its bad case failed::

    read-back SS: 264 pins, 510 slacks compared, largest difference 1.12 ps, setup through scan_out[3] (view -199.491027 ps, database -198.373474 ps); not compared (exceptions): rst_n, presetn
    read-back SS: PASS
    read-back TT: 264 pins, 510 slacks compared, largest difference 0.62 ps, setup through scan_out[3] (view 43.803588 ps, database 44.427795 ps); not compared (exceptions): rst_n, presetn
    read-back TT: PASS
    read-back FF: 264 pins, 510 slacks compared, largest difference 0.65 ps, setup through scan_out[3] (view 178.645263 ps, database 179.296936 ps); not compared (exceptions): rst_n, presetn
    read-back FF: PASS
    read-back: bad case failed as expected

The slacks are those of the stand-in's zero port delays, not of the SDC's budgets.

handoff-6
---------

``make handoff NUM_THREADS=8`` at commit c91ea6c on release-6's build folder, in 71 seconds. This is the hand-off of release 1.2. The stamps agreed with the files, and ``SOURCE`` names the build and the commit with no change left uncommitted. The engine is release-5's, and the top is the new one whose H-tree is routed in a stage of its own (integration notes, section "Routing the H-tree"). The top's final DEF has the checksum of htree-3's, as its trim stage printed it in both runs.

The run wrote the same files as handoff-5: both levels' databases, DEF, GDS, netlists and SPEF, the engine's abstract and timing views, the top's abstract (54 M9 straps on each supply) with its timing views and latencies at SS, TT and FF (509.6, 381.6 and 310.5 ps), the engine's port budgets (16 ports, both modes), the report from four flat sessions (8.9 to 9.9 s each) and ``SHA256SUMS`` over 29 files. Logs are in ``build/handoff/logs``.

Against handoff-5, every engine file has the same checksum but its GDS, whose 1,632 differing bytes all lie in the date fields of the library and structure headers (272 records, found by a walk over the file's records). The top's constraints and abstract keep their checksums. Its database, DEF, GDS, netlist, SPEF, timing views, latencies and report differ, since its layout changed.

The read-back passed at each corner, and its bad case failed at the port whose reference it moves::

    read-back SS: 264 pins, 510 slacks compared, largest difference 1.13 ps, setup through scan_out[3] (view -189.895874 ps, database -188.768981 ps); not compared (exceptions): rst_n, presetn
    read-back SS: PASS
    read-back TT: 264 pins, 510 slacks compared, largest difference 0.63 ps, hold through scan_out[11] (view 635.964355 ps, database 636.597290 ps); not compared (exceptions): rst_n, presetn
    read-back TT: PASS
    read-back FF: 264 pins, 510 slacks compared, largest difference 0.65 ps, setup through scan_out[3] (view 185.078308 ps, database 185.730682 ps); not compared (exceptions): rst_n, presetn
    read-back FF: PASS
    FAIL read-back SS: setup through depth_data[5]: view 992.900024 ps, database 1012.9 ps
    read-back: bad case failed as expected

Excerpt of ``fve_top_clock_hold.rpt``, SS, functional mode::

    arrival htree_tap_engine0/Y        236.6
    arrival htree_tap_engine1/Y        233.9
    arrival htree_tap_engine2/Y        236.6
    arrival htree_tap_engine3/Y        233.6
    arrival htree_tap_spine/Y          237.6
    arrival htree_root/Y               148.2
    taps spread 3.9
    sinks fve_top    count  13465 min   515.5 mean   522.8 max   557.0
    sinks u_engine0  count  24088 min   505.5 mean   522.6 max   558.1
    sinks u_engine1  count  24088 min   502.7 mean   519.9 max   555.4
    flat from clk: insertion 558.1 skew 55.8
    own u_engine0  from its clk pin (237.1 at u_engine0/clkbuf_0_clk/A): insertion 321.0 skew 52.6
    hold flat wns 36.67
    hold boundary leaf out 68.97 from u_engine3/u_leaf_tx.leaf_data[41]$_SDFF_PP0_/QN to u_leaf_merge.port_data[3][41]$_DFF_P_/D
    setup flat wns 4.47

FF, functional mode::

    taps spread 3.1
    sinks fve_top    count  13465 min   310.8 mean   316.5 max   348.7
    sinks u_engine0  count  24088 min   298.5 mean   313.2 max   337.3
    sinks u_engine1  count  24088 min   300.4 mean   315.1 max   339.2
    flat from clk: insertion 348.7 skew 50.2
    hold flat wns 10.97
    hold fve_top 17.70 from u_vote_agg.update[3].u_update.best_key[11]$_DFFE_PP_/QN to u_vote_agg.update[0].u_update.w_key[9]$_DFFE_PP_/SI
    hold u_engine0 10.97 from u_engine0/g_lane[2].u_lane.g_quarter[3].u_quarter.q[23]$_DFF_P_/QN to u_engine0/g_lane[2].u_lane.u_leaf_ram.u_ram/wd_in[119]
    hold boundary leaf out 28.49 from u_engine3/u_leaf_tx.leaf_data[41]$_SDFF_PP0_/QN to u_leaf_merge.port_data[3][41]$_DFF_P_/D
    hold buffers are 6.02% of cell area, under the limit of 7%     (engine)
    hold buffers are 1.94% of cell area, under the limit of 7%     (top)

=====================================================  =====================  =====================
Figure (ps)                                            handoff-5              handoff-6
=====================================================  =====================  =====================
tap spread, SS / FF                                    2.5 / 5.0              3.9 / 3.1
root arrival, SS / FF                                  150.0 / 82.3           148.2 / 82.0
tap arrivals, SS                                       244.7 to 247.2         233.6 to 237.6
tap arrivals, FF                                       141.6 to 146.7         136.2 to 139.3
mean arrival at SS, top / u_engine0 / u_engine1        530.9 / 530.8 / 530.9  522.8 / 522.6 / 519.9
insertion delay, flat, SS / FF                         566.9 / 353.8          558.1 / 348.7
skew, flat, SS / FF                                    53.4 / 49.9            55.8 / 50.2
top's own tree skew, SS / FF                           43.8 / 38.9            41.6 / 37.9
engine's insertion from its clk pin, SS / FF           321.0 / 200.6          321.0 / 200.6
setup WNS, flat, SS, functional                        +4.47                  +4.47
hold WNS, flat, SS / FF                                +36.67 / +10.97        +36.67 / +10.97
top's own worst hold, SS / FF                          +42.76 / +17.64        +42.82 / +17.70
leaf record out, hold, SS / FF                         +72.50 / +31.19        +68.97 / +28.49
mean arrival at the top's registers, view, SS/TT/FF    517.5 / 386.9 / 314.4  509.6 / 381.6 / 310.5
hold buffers, engine / top                             6.02% / 1.96%          6.02% / 1.94%
read-back, largest difference, SS / TT / FF            1.12 / 0.62 / 0.65     1.13 / 0.63 / 0.65
=====================================================  =====================  =====================

The engine's own figures did not move: its insertion and skew from its ``clk`` pin, the hold and setup ends inside its copies, and its hold buffers. Every change is the top's. The taps come 8 to 11 ps earlier at SS and 4 to 9 ps earlier at FF, while the root moved by less than 2 ps. The routed root net is 521.0 um long against 582.6 um in flow-6's top, which handoff-5 delivered. The junctions keep the sizes that the tree's own route gave them (``BUFx6f`` in the west, ``BUFx12f`` in the east), and at FF the eastern taps now come about 2 ps after the western ones, where handoff-5 had 5 ps. The top's tree is still padded to the engine's delay, so the levels' means stay together at SS while the whole clock arrives 8 to 11 ps earlier. The boundary hold figures moved by up to 14 ps either way, and all stay above 28 ps. Shift mode gave the same hold as functional mode at both corners.

Not checked:

- The top's GDS was compared with nothing here. Its bytes differ from handoff-5's because the layout changed. Its checksum is the one that the top's sign-off report in release-6 lists for its GDS input, so it is the file that passed the sign-off DRC and LVS checks there.
- No stamp covers the top's database and SPEF or either level's netlist. The two netlists and the two DEF files have the checksums that the router printed when it wrote them (the engine's ECO stage and the top's trim stage). The top's database and SPEF were not compared with anything.
- The views' rows were not compared with handoff-5's line by line. The read-back compares them with the routed database only.
