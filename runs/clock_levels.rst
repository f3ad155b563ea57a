Port references, level arrivals and the top's ECO
=================================================

Release 1.0 met sign-off with +0.33 ps of setup at SS in the engine, and its flat clock check showed the top's registers clocked 14.5 ps before the engines' on average. Both came from the way the flow measured the clock, not from the tree. This record gives the causes, the fixes and the rebuilt layouts (runs flow-5a and flow-5 of ``runs.rst``).

Reference pin of the port budgets
---------------------------------

The port budgets count from the register that sits nearest the level's mean clock arrival (``at_mean_arrival`` of the sign-off command's SDC procedures), and macros are left out of the mean. The kit's SRAM views carry no ``is_macro_cell``, so the router's timer counts the SRAM clock pins as registers, while the sign-off command's timer knows them as macros. On eco-1's engine the flow's timer put the broadcast inputs against a window bank's clock pin and sign-off put them against a register about 6 ps later::

    flow, kit views      307.33 ^ u_window.g_bank[11].u_bank.u_ram/clk (fakeram_256x128)
                         400.00  707.33 v input external delay
    flow, marked views   313.31 ^ g_lane[3].u_lane.recip_kept[51]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                         400.00  713.31 v input external delay

The same end read 12.99 ps of setup with the kit's views and 7.01 ps with views that mark the SRAM as a macro. The flow now reads copies of the SRAM views with ``is_macro_cell`` added (``build/macros``, made by ``flow/flow.mk`` from the kit's files). At the top the reference register is the same either way.

=====================================  ===================  ===================
Engine, setup at SS / hold at FF       eco-1 (kit views)    flow-5 (marked)
=====================================  ===================  ===================
Flow, after the ECO                    +8.46 / +4.02 ps     +4.47 / +7.49 ps
Sign-off command, slack check          +0.33 / +5.61 ps     +4.11 / +6.21 ps
Difference                             8.13 / -1.59 ps      0.36 / -1.28 ps
=====================================  ===================  ===================

The sign-off figures of flow-5 come from so-engine-3 (``signoff run signoff/fve_engine.toml --only slack -j 4``, 535 s). Both worst ends are port paths: ``rst_n`` into ``u_load_rx.beat_valid`` for setup and ``load_data[4]`` into ``u_load_rx.u_beat.q[4]`` for hold. A port path has about 10 ps between its setup at SS and its hold at FF, set by the 400 ps and -45 ps budgets and by the delay cells' 2.4-fold spread between the corners, and the ECO centres those chains in that window. The ECO's 10 ps setup target is therefore not reached on port paths, and the engine's margin is the window's half, now on the flow's own figures rather than hidden between two timers.

Mean arrivals of the two levels
-------------------------------

The top's tree is padded below the spine tap to the engine's mean insertion delay from its ``clk`` pin. Three things left it 14.5 ps short at SS in release-1 (flat clock check, late arrivals; 13.6 ps on the mean of early and late):

- The engine's delay was taken with an ideal edge at ``clk``. Driven by the top's tap buffer (about 10 ps of slew at the pin), the same engine reads 3.3 ps more (281.3 against 284.6 ps).
- The padding loop stopped within half a stage (about 8 ps) of its target.
- The top's tree came out 6.4 ps faster after routing than the placement estimate at the tree stage.

The views now take the engine's delay with ``clk`` driven by the tap buffer (``LATENCY_DRIVER``), after the timing views are written, so that no arc counts the driver. The tree stage sizes the pads after the loop, and the trim stage after routing swaps their threshold flavours until the top tree's mean is nearest the engines' on the routed parasitics. The flat clock check now fails where the two levels' means at SS differ by more than 5 ps, the share of the clock reserve that the specification gives them. On release-1's layouts it fails::

    top      mean    528.4 ps, earliest    519.6, latest    577.2, 13465 sinks
    engines  mean    542.9 ps, earliest    520.4, latest    580.9, 96352 sinks
  FAIL levels' means at slow within 14.5 ps (limit 5)

and on flow-5 it passes::

    top      mean    540.3 ps, earliest    531.2, latest    575.9, 13465 sinks
    engines  mean    540.9 ps, earliest    522.1, latest    576.6, 96352 sinks
  PASS levels' means at slow within 0.6 ps (limit 5)

The rebuilt top
---------------

The engine's new views changed the top's synthesis, and the first top built on them (flow-5a, commit e1925b2) ended the detailed route with -0.13 ps of setup at SS, +2.29 ps of hold at FF and one router violation, a Rect Only joint on M6 where the tree's wide wire reached the 0.5 um deep ``clk`` pin from below through a tapered piece. Two changes followed:

- The top is finished by the same ECO stage as the engine. On flow-5a's routed database (run flow-5b) it took setup and hold to +10.98 and +17.53 ps, but the violation stayed, because the nets that the router had left were not routed again. The ECO now takes up the wires of every net in the detailed route's violation report in its first round.
- Routed again alone on that database, ``clk`` came out clean with the pin 1 um and 2 um deep. At 1 um the way into the pin ran 2.9 um on M5, beyond the 1 um around a pin that the H-tree layer check allows, so the floorplan now draws ``clk`` 2 um deep (``CLOCK_PIN_DEPTH``).

flow-5 is ``make flow-all`` at commit ef7c224 on 8 threads in 15 minutes (the engine's stages unchanged from commit 34fbbe3):

==================================  ===================  ===================
Top                                 flow-4 (release-1)   flow-5
==================================  ===================  ===================
Setup at SS / FF, flow              +15.64 / +164.92 ps  +5.70 / +166.70 ps
Hold at SS / FF, flow               +37.34 / +11.46 ps   +42.76 / +17.64 ps
Router violations                   0                    0 (after the ECO)
Taps at SS / FF                     8.6 / 2.0 ps         2.3 / 5.0 ps
Insertion at SS / FF                580.9 / 358.4 ps     576.6 / 359.1 ps
Skew at SS / FF                     61.3 / 44.8 ps       54.6 / 49.8 ps
Root at SS / FF                     150.5 / 82.9 ps      151.5 / 83.1 ps
Levels' means at SS                 14.5 ps apart        0.6 ps apart
H-tree layer check                  10 nets pass         10 nets pass
==================================  ===================  ===================

The ECO's hold repair at the top cost setup: +15.47 ps before it and +5.70 ps after it at SS, on ports that it padded. The top's setup at sign-off read 8 ps more than the flow's in release-1. The sign-off figures of flow-5 are in the release record.

Not checked
-----------

- Neither the tree stage's pad sizing nor the trim after routing changed a cell in flow-5. The loop had already come within 5 ps above the target, and a size can only slow a pad; after routing the tree read 283.7 ps against the engines' 285.8 ps, and no flavour of any pad brought it more than 0.1 ps closer, the gain that a swap needs to be kept. Both steps are exercised only by a layout that lands farther off.
- The engine port paths' window was not widened, since the budgets come from the specification's derivation.
