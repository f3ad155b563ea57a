Static IR drop from the bumps on the merged grids
=================================================

The specification asks for a static drop of at most 3% per rail at every cell, counted from the bumps. The sign-off command checks each level on its own: the engine with its M6 stripes held at the supply (limit 1%), and the top with each engine as one abstract (limit 2%). We merged the four engines' routed grids and cells into the top's grid and solved the drop at every cell pin from the top's bumps in one network for each rail. ``scripts/ir_flat.py`` does this, and ``make ir-flat`` runs it (``scripts/ir_flat.mk``).

The flat drop passes with margin. The worst cell pin is 15.38 mV (2.20%) on VDD and 14.20 mV (2.03%) on VSS, both in ``u_engine3``. At the engines' supply pins the flat model supports the sign-off check's reading and not the router's drop session (section "Engine supply nodes").

Method
------

The network is built from the special nets of the top's DEF and of the engine's DEF, the latter placed at each engine instance's location and orientation. Nodes are kept only where something meets a wire: via ends, cell taps, bump points and overlaps of two wires of one layer. Coincident nodes are merged. A wire between two nodes is a resistor of sheet resistance times length over width, and a via is the per-cut resistance over its cut count.

- Cut counts come from the via definitions. A cut larger than the layer's minimum counts as many cuts as the kit's cut classes give it. This matters for the M5 to M6 vias, whose two 24 x 288 nm bar cuts count as eight each (16 in all, not 2). irf-0, a run on the engine alone before the cut classes were read, gave 7.26 mV at the engine's worst cell, where irf-7 gives 6.46 mV.
- The M1 to M2 via arrays along the rails (one cut every 36 nm) are spread along both rails. Each rail node gets a partner on the other rail and a share of the cuts in proportion to the length it stands for.
- A standard cell draws its current at the middle of its rail pin, on the M1 rail of its row (the LEF pin decides which edge is VDD). An SRAM's current is spread over its own M4 supply pins by length, and along each pin by node spacing.
- Cells without power (fill, tap and the like) get no node. They sit on a rail between nodes, where the drop lies between that of the nodes on either side, so the worst pin of any cell is a powered cell's or an SRAM's.
- The bump points of the top's sign-off configuration (``power.sources``, 1,456 on VDD and 1,352 on VSS, on M9) are held at the supply.
- Each rail is solved with a sparse LU factorization (SuperLU, minimum-degree ordering). A solve fails unless the residual is under 1e-9 of the largest current and the current into the bumps equals the current drawn to 1e-7. The flat runs reached 1.2e-12 to 1.9e-12 and 2e-14.

The script fails on a missing input, a DEF line that it cannot parse in the sections that it reads, a powered instance of a table that is not in the DEF, a DEF cell other than fill, tap and decap that is not in the table (tolerance 0), a cell with no rail under its pin, a bump point on no metal, current drawn from metal that no bump reaches, an unconverged solve, and a drop over the limit. Each was seen to fail once during development on a damaged copy of an input (a table row removed or added, a DEF line changed, a bump point moved off the straps, M1 or M7 cut), except two. The solve check failed only when its tolerance was put at 1e-16, under what the factorization reaches, and the limit fails in the bad cases below.

Inputs
------

=====================  =========================================================================================
Input                  Source
=====================  =========================================================================================
Top                    routed top DEF of the build folder (four engines, eight vote bank SRAMs)
Engine                 routed engine DEF and its abstract, placed at ``u_engine0`` N, ``u_engine1`` FN,
                       ``u_engine2`` FS and ``u_engine3`` S
Top powers             per-instance table of a power-only sign-off run on the same top DEF, 64.92 mW
                       (the top sign-off run's own table, from an older layout, gives the same total)
Engine powers          per-instance table of the engine's sign-off run, 142.18 mW, used for each copy
SRAM estimate          the specification's ``macro_mw`` added to each SRAM, as the sign-off check does
                       (0.8 mW for each 256x64, 1.5 mW for each 256x128)
Supply                 0.7 V, read from the top sign-off run's VDD drop log
Bumps                  ``power.sources`` of the top's sign-off configuration
=====================  =========================================================================================

Every DEF component was found in its table: 1,970,014 at the top and 687,601 in each engine, none missing and no fill, tap or decap cell left out. The engine's table was matched after the DEF's escapes were removed, so the bracketed names count. The total is 760.03 mW (1,085.8 mA), the same as the top sign-off run's drop analysis: 71.32 mW at the top and 172.18 mW for each engine.

Resistances are the kit's. ``setRC.tcl`` gives kohm per um of a minimum-width wire for M1 to M7 and kohm per cut for V1 to V8. The kit gives nothing for M8 and M9 there, and we took them from its extraction rules (``rcx_patterns.rules``), whose M6 and M7 values agree with ``setRC.tcl`` to 0.2%.

=====  ================  =====================  ==============================================
Layer  Ohm/sq or ohm     Kit file               Top record (sign-off values)
=====  ================  =====================  ==============================================
M1     1.268             setRC.tcl              1.268
M2     0.832             setRC.tcl              0.832
M3     0.654             setRC.tcl              0.654
M4     0.487             setRC.tcl              0.487
M5     0.463             setRC.tcl              0.463
M6     0.380             setRC.tcl              0.38
M7     0.401             setRC.tcl              0.401
M8     0.338             rcx_patterns.rules     0.401 (M7's value)
M9     0.356             rcx_patterns.rules     0.401 (M7's value)
V1-V3  17.2 a cut        setRC.tcl              17.2
V4-V5  11.8 a cut        setRC.tcl              11.8
V6-V7  8.2 a cut         setRC.tcl              8.2
V8     6.3 a cut         setRC.tcl              6.3
=====  ================  =====================  ==============================================

The record "Static IR drop of the top: sign-off against an own analysis" lists 0.336 and 0.356 ohm/sq for M8 and M9 from the same rules. The M8 value 0.336 there is rounded from 8.4e-3, and the rules give 8.447e-3, or 0.338. V9 and the pad layer carry no current here, since the bumps are held on M9.

Results
-------

irf-1 is ``make ir-flat`` with ``IR_FLAT_RUN=irf-1`` and the power-only run's top table (``IR_TOP_POWER``). It took 117 s on two threads (100 s without ``--nodes``) and about 3.6 GB. Each rail has 1.43 million nodes and 2.09 million resistors, and each solve took about 6 s.

==========  ====  ==================  ==================================================================
Level       Rail  Worst cell pin      Instance (x, y in um)
==========  ====  ==================  ==================================================================
fve_top     VDD   9.67 mV (1.38%)     ``u_vote_agg.u_vote_bank1.u_ram`` (374.562, 295.488)
fve_top     VSS   9.35 mV (1.34%)     ``u_vote_agg.u_vote_bank1.u_ram`` (374.370, 289.728)
fve_engine  VDD   15.38 mV (2.20%)    ``u_engine3/g_lane[0].u_lane.u_node_ram.u_ram`` (585.678, 571.560)
fve_engine  VSS   14.20 mV (2.03%)    ``u_engine3/clkbuf_leaf_26_clk`` (357.642, 462.510)
==========  ====  ==================  ==================================================================

Every figure is counted from the bumps, so an engine's cells carry the top's drop as well as their own. The drop at each engine's M6 supply pins is given at the 576 nodes where the top's M6 to M7 vias land (528 in ``u_engine1`` and ``u_engine3`` on VDD), and over all nodes of the M6 stripes.

=========  ====  ================================  ===========================  ========================================
Engine     Rail  Via landings min / mean / max mV  All M6 nodes mean / max mV   Worst cell
=========  ====  ================================  ===========================  ========================================
u_engine0  VDD   0.13 / 3.26 / 5.87                4.16 / 9.07                  11.76 mV, ``clkbuf_leaf_10_clk``
u_engine1  VDD   0.51 / 3.50 / 5.79                4.66 / 13.09                 13.33 mV, ``g_lane[1]`` node RAM
u_engine2  VDD   0.09 / 3.73 / 8.59                4.63 / 10.24                 12.16 mV, ``clkbuf_7_24__f_clk``
u_engine3  VDD   0.51 / 3.96 / 8.83                5.11 / 15.13                 15.38 mV, ``g_lane[0]`` node RAM
u_engine0  VSS   0.22 / 3.92 / 7.84                4.78 / 9.97                  13.18 mV, ``clkbuf_leaf_26_clk``
u_engine1  VSS   0.69 / 4.62 / 10.95               5.31 / 11.62                 14.02 mV, ``clkbuf_leaf_26_clk``
u_engine2  VSS   0.26 / 3.50 / 5.66                4.36 / 8.82                  13.52 mV, ``clkbuf_leaf_26_clk``
u_engine3  VSS   0.79 / 4.16 / 9.05                4.86 / 11.08                 14.20 mV, ``clkbuf_leaf_26_clk``
=========  ====  ================================  ===========================  ========================================

The worst VDD cell is the node RAM of lane 0 in ``u_engine3``, in the die's north-east corner. Its path reads 5.1 to 5.8 mV on the nearby M9 and M8, 6.4 to 7.7 mV on the M7 strap at x = 564.958 um, 7.4 mV where that strap's vias land on the engine's M6, and 15.1 mV at the east end of the same M6 stripes. Most of its drop is along 20.7 um of 0.288 um wide M6 (section "Weak spots").

Against the sign-off runs
-------------------------

The voltage files of the sign-off runs that the build folder holds were read, not run again. The top's run read an older top layout than our DEF, with the same engine powers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Rail
     - Sign-off check
     - This model
   * - Top, worst cell
     - VDD
     - 9.07 mV (1.30%), vote bank 1 RAM
     - 9.67 mV (1.38%), the same RAM (irf-1)
   * - Top, worst cell
     - VSS
     - 8.46 mV (1.21%), vote bank 1 RAM
     - 9.35 mV (1.34%), the same RAM (irf-1)
   * - Top, 64,803 cells in both
     - VDD
     -
     - ours over sign-off's: median 1.034, correlation 0.962 (irf-1)
   * - Top, 64,803 cells in both
     - VSS
     -
     - ours over sign-off's: median 1.120, correlation 0.969 (irf-1)
   * - Engine alone, worst cell
     - VDD
     - 5.65 mV (0.81%), ``clkbuf_7_24__f_clk``
     - 6.46 mV (0.92%), the same cell (irf-7)
   * - Engine alone, worst cell
     - VSS
     - 6.45 mV (0.92%), a filler beside ``clkbuf_leaf_26_clk``
     - 7.34 mV (1.05%), ``clkbuf_leaf_26_clk`` (irf-7)
   * - Engine alone, 97,994 cells
     - VDD, VSS
     -
     - ours over sign-off's: median 1.055 and 1.049, correlation 0.996 (irf-7)

irf-7 runs the script on the engine alone with its DEF's own M6 supply pins held at the supply, which is how the engine's sign-off run feeds it. The two models find the same worst cells. Ours reads 5% higher at the median and 14% higher at the worst cells, where a rail end stands 3.8 um from its nearest via stack. We did not find the cause. Note that on VSS our model of the engine alone reads 1.05%, over the engine's 1% share, where the sign-off check reads 0.92%.

Engine supply nodes
-------------------

The router's drop session read 9.5, 11.7, 12.9 and 16.8 mV on VDD at ``u_engine0`` to ``u_engine3`` (11.7 to 13.7 mV on VSS), and the sign-off check read 3.91, 3.97, 4.18 and 4.24 mV (3.12 to 3.51 mV on VSS). Each tool gives one value for each engine. To see which node model gives which value, we ran the top with the engine's abstract in place of its grid, in three ways:

- pins (irf-3): the engine's whole current spread by length over its abstract's M6 pins, with the 21.6 um segments of one stripe joined where they abut.
- segments (irf-4): the same, with no segment joined to the next, so each segment is fed only by the one via on it.
- lumped (irf-5): the engine's whole current (246 mA) on the one pin node nearest its centre.

.. list-table::
   :header-rows: 1

   * - Model (VDD)
     - Mean over pin nodes, mV
     - Highest pin node, mV
     - Resistors
   * - Sign-off check
     - one node for each engine: 3.91, 3.97, 4.18, 4.24
     -
     - 2,402,508
   * - Router's session
     - one node for each engine: 9.5, 11.7, 12.9, 16.8
     -
     - 888,230
   * - Flat, via landings (irf-1)
     - 3.26, 3.50, 3.73, 3.96
     - 5.87, 5.79, 8.59, 8.83
     - 2,090,393
   * - Flat, all M6 nodes (irf-1)
     - 4.16, 4.66, 4.63, 5.11
     - 9.07, 13.09, 10.24, 15.13
     - 2,090,393
   * - Abstract, pins (irf-3)
     - 4.14, 4.53, 4.68, 5.08
     - 9.17, 10.73, 12.46, 15.52
     - 447,713
   * - Abstract, segments (irf-4)
     - 3.38, 3.63, 3.93, 4.19
     - 6.20, 6.51, 10.94, 11.44
     - 443,393
   * - Abstract, lumped (irf-5)
     -
     - 878 to 1,599 mV at the node
     - 447,717

On VDD the sign-off check's value lies between the flat model's mean at the via landings and its mean over all M6 nodes, and near the means of the spread abstract models. On VSS it lies 0.4 to 1.1 mV under the landings' mean. The router's value lies near the highest node on the pins when the current is spread along the joined stripes. The router's four values follow the pins model's maxima engine by engine, 0.3 to 1.3 mV above them, and on VSS the pins model's maxima, 11.2 to 13.5 mV, are close to the router's 11.7 to 13.7 mV. The highest pin nodes lie at stripe ends, far from the top's vias. A single node cannot be either tool's model, since it gives close to a volt. The resistor counts do not explain the gap, because our abstract model with 448,000 resistors gives both values from one solution.

The flat figure supports the sign-off check. The drop that the top's grid delivers to each engine is the drop at its vias' landings on the engine's M6, 3.3 to 4.0 mV on average and at most 8.8 mV (1.26%) on VDD, within the top's 2% share (14 mV). The router's 9.5 to 16.8 mV match the highest nodes on the pins, and those include the drop along the engine's own M6 stripes from the landings to the stripe ends, which is the engine's metal and not the top's. The flat model shows that this M6 drop is real, up to 15.1 mV at the east ends of ``u_engine3``'s stripes. Neither level's check counts it, since the engine's sign-off run holds every M6 stripe at the supply along its length. Only the flat figure includes it.

Weak spots
----------

The flat drop does not pass 3% at any cell, so no fix is needed for the requirement. We note where the margin is smallest:

- The east engines' outer edge. The top's M7 straps stand on a 21.6 um pitch from the die's west edge. On VDD, ``u_engine0`` and ``u_engine2`` get 12 straps, the first 3.4 um inside their outer edge. ``u_engine1`` and ``u_engine3`` get 11, since one falls in the channel 1 um short of them, and their last strap stands 21.5 um from the die's east edge. The node RAMs of lanes 0 and 1 sit in that band, and their current runs 20 um along M6 (the worst cells of ``u_engine1`` and ``u_engine3`` on VDD). An M7 strap pair near x = 580 um over the east engines would shorten that path. We did not try it.
- The engine's share. Measured from the mean of its engine's via landings, the worst engine cell is 8.4 to 11.4 mV lower on VDD (1.2 to 1.6%), and from the highest landing 3.6 to 7.5 mV. The 1% engine share of the specification's split does not hold once the M6 stripes are fed only at the top's vias. The 3% total holds.
- With the sign-off check's 0.401 ohm/sq on M8 and M9 (irf-6), the worst cells rise to 16.17 mV (2.31%) on VDD and 14.68 mV (2.10%) on VSS, and the top's to 10.11 and 9.66 mV. The mean drop at the engines' via landings becomes 3.57 to 4.38 mV on VDD, closer still to the sign-off check's node values.

Bad cases
---------

irf-2 is ``make ir-flat-bad``. Both cases failed as they should, with the lines that ``tests/cases/ir_flat/*.expected`` asks for.

- Limit lowered to 1.0%, under the figure: four failures, the vote bank 1 RAM (1.38% and 1.34%), ``u_engine3``'s node RAM (2.20%) and ``u_engine3/clkbuf_leaf_26_clk`` (2.03%).
- Every M8 strap cut where it crosses ``u_engine3`` (``tests/cases/ir_flat/engine3_m8_cut.txt``): 24 straps cut on each rail, 840 via ends left on no metal, and ``u_engine3``'s cells fed through M7 alone read 1.42 V on VDD and 1.39 V on VSS in this linear model. The top's cells next to that engine read 68 and 96 mV.

Runs
----

All runs were on the routed DEFs of the build folder, with two threads, one at a time, beside other jobs on the machine.

- irf-0: the script on the engine alone, as irf-7, during development before the cut classes were read. Its figures are superseded.
- irf-1: ``make ir-flat IR_FLAT_RUN=irf-1 IR_FLAT_ARGS=--nodes IR_TOP_POWER=<power-only run>/power/instances.tsv``, PASS, 117 s. ``--nodes`` also wrote every node's drop, which the path of the worst cell above was read from.
- irf-2: ``make ir-flat-bad`` with the same table, both cases failed as expected.
- irf-3, irf-4, irf-5: as irf-1 with ``IR_FLAT_ARGS="--block-model pins"``, ``segments`` and ``lumped``, 50 to 55 s each. irf-5 fails the limit, as a single node must.
- irf-6: as irf-1 with ``IR_FLAT_ARGS="--sheet M8=0.401 --sheet M9=0.401"``, PASS.
- irf-7: the script on the engine's DEF alone with ``--pin-sources``, the engine's table and ``--limit-pct 1.0``, 19 s. It failed the 1% limit on VSS (1.05%).

The make include expects ``expect_failure`` from ``scripts/checks.mk``, and Python's scipy, which is installed with ``python3 -m pip install scipy``.

Not modelled
------------

- The bumps are ideal: no package, bump, pad or V9 resistance.
- The SRAM currents are estimates. Their Liberty gives typical power only, the specification's per-SRAM figure is added to it, and each SRAM's current is spread evenly over its M4 pins, since its own grid is not in the abstract.
- The engine's powers are its own sign-off run's, the same workload in each of the four engines. The real split between the engines was not measured.
- A standard cell's current is drawn at one point of its rail pin, not along its width.
- Sheet resistance does not depend on width or temperature. Via landing metal conducts only where a wire or another via meets it.
- Static drop only. Dynamic drop, decoupling and electromigration were not checked.
- The two-step method (the top with each engine's current spread as its own analysis places it, then the engine with the top's voltages at its pins) was not run. The flat model covers the same network in one solution.
- The 5% to 14% difference between our model and the sign-off check on the engine alone is not explained.
