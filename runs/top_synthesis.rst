Top synthesis at the real clock
===============================

The top is synthesized against its flow constraints at 714 ps, with the engines as black boxes timed by the routed engine's slow view. In flow-3 the synthesis timing report missed the clock by 395.6 ps on a mean-shift lane's divider, while the placed top met it by 25.37 ps. We timed that path on both sides, found the cause in the report's treatment of wide nets, and changed the top's synthesis settings (run synth-3). The settings themselves are described in the tools' notes ("Tools", section "Synthesis").

Run synth-3 is ``make synth-top``, ``make equiv-top`` and ``make place-top`` with 4 threads at commit e981d8e plus the changed synthesis script, on 2026-12-24, in the build folder ``/var/cache/brenta-fve/h_synth/build``. The synthesis content stamp is ``43e9209e7de55ec5``. The engine's views in that folder were rebuilt by the first make call (see the last item below) and are byte for byte those in flow-3's build (same SHA-256 for the abstract, the three Liberty views, the latency file, ``synth.v`` and ``final.v``). The "before" column is flow-3's top. Its placement was also run again with 4 threads from flow-3's netlist, using the same seven steps as ``make place-top``, and gave exactly flow-3's figures.

Cause
-----

The clock was not relaxed in flow-3. Synthesis aimed at the full 714 ps period, and its own estimate of the layout met it by 3 ps. The relaxed clock in "Top timing at placement" belongs to earlier RTL. The -395.6 ps comes from the timing report, which times the netlist as written. That report uses ideal clocks and a wire load by fan-out, and it leaves out the buffer trees that synthesis hands to placement in a design of over 30,000 gates.

The worst path runs from the lane's ``state[2]`` through the decode of the DIVIDE state into the shift of ``div_low``. Every stage is one cycle: the divider shifts in every cycle of DIVIDE, so no multicycle path applies. The RTL is eight cells deep. Stage by stage, from ``state[2]`` (loads in fF, delays in ps):

=====================================  =================================  =================================
Stage                                  Synthesis report (flow-3)          Placed top (flow-3), ideal clocks
=====================================  =================================  =================================
state decode ``_4907_``                INVx1, 55 pins, 46.3 fF, 235.9     INVx2, 2 pins, 1.8 fF, 14.8
``_6558_`` and its buffer              AND2x2 + BUFx2, 170.0              AND2x4 + BUFx2, 72.5
enable ``_7070_``                      AO32x2, 59 pins, 65.2 fF, 231.2    AO32x2, 13 pins, 8.7 fF, 69.0
enable inverse ``_7071_``              INVx3, 85 pins, 79.7 fF, 180.3     INVx1 + two BUFx6f of 39 and 47
                                                                          pins (30.6 and 31.3 fF), 142.1
``_7082_``, ``_7083_`` to ``D``        150.2                              111.7
arrival / slack                        1,054.1 / -395.6                   472.8 / +177.2
=====================================  =================================  =================================

Three nets of 55, 59 and 85 pins on small drivers, with slews of 281 to 464 ps, make up 647 ps of the synthesis path. Placement split them with buffers. Timed with pin loads alone, the same synthesized path has -7.5 ps of slack, so 388 ps of the miss is the fan-out wire load on these unbuffered nets. That load is also heavy per pin: 0.44 fF of wire per pin on the 55-pin net, against 0.19 and 0.24 fF on the placed nets of 47 and 39 pins. Their pins sit close together, and each OA332 takes the enable on three of its pins. The report also showed 60 nets over the kit's 320 ps transition limit, which placement's electrical repair fixes.

Fix
---

Layout starts from the buffers that synthesis writes, since no stage removes them before global placement. The top's synthesis now builds its buffer trees itself instead of handing them to placement, and keeps transitions within the kit's 320 ps limit. Both settings apply to the top only. The engine's netlist from the changed script is byte for byte that of flow-2. No RTL was changed.

We tried other settings on the same RTL first. Single settings move the report by some tens of ps either way, so the trials rank them only roughly:

=================================================  ========  =====================  ===============
Setting (top synthesis)                            Cells     Report worst (ps)      ``div_low[5]``
=================================================  ========  =====================  ===============
flow-3's settings                                  57,142    -395.6                 -395.6
fan-out limit 24                                   58,686    -155.4                 -14.7
transition limit 320 ps alone                      57,541    -325.3                 -54.3
process LEF read (wires and cell sizes)            58,496    -243.5                 -4.4
trees built in synthesis                           57,146    -124.3                 -97.3
trees built in synthesis, LEF read                 58,502    -111.2                 -5.9
trees built in synthesis, limit 320 ps (chosen)    57,542    -90.6                  -54.3
the chosen one at higher effort                    55,349    -141.0                 -33.3
=================================================  ========  =====================  ===============

Results
-------

=======================================  =======================  ====================
Top                                      Before (flow-3)          After (synth-3)
=======================================  =======================  ====================
synthesized cells, SRAMs and engines in  57,142                   57,542
standard cells, area um2 (by unit)       57,130, 8,451.7          57,530, 8,471.8
synthesis area, Liberty units            186,783.3                186,803.3
report worst slack, ideal clocks (ps)    -395.6                   -90.6
report total negative slack (ps)         -118,566                 -20,789
nets over 320 ps in the report           60                       35
synthesis estimate of the layout         met by 3 ps              met by 5 ps
equivalence with the RTL                 passed (routed netlist)  passed (``synth.v``)
placed setup WNS at SS (ps)              +25.37                   +26.62
placed hold WNS (ps)                     +35.04                   +34.68
placed TNS (ps)                          0                        0
placed standard cells, area um2          71,294, 10,129.5         71,986, 10,172.2
placed ``div_low[5]`` slack (ps)         +151.87                  +144.58
=======================================  =======================  ====================

The report's worst path is now a lane's product of ``kernel_weight`` into ``product_lh[0][13]``, from a register that 34 pins read::

    u_meanshift/lane[0].u_lane/kernel_weight[0]$_DFF_P_  QN   34 pins  33.0 fF  157.3 ps
    u_meanshift/lane[0].u_lane/_4695_ (INVx3)                 28 pins  25.2 fF   65.6 ps
    ... 13 adder cells ...
    u_meanshift/lane[0].u_lane/product_lh[0][13]$_DFF_P_/D                      slack -90.60

From the placement report of synth-3::

    worst slack max 26.62
    worst slack min 34.68
    tns max 0.00
    u_meanshift.lane[2].u_lane.sum_mid[0][10]$_DFF_P_  slack 26.62 (clk)

The logs are in the build folder: ``fve_top/logs/synth.log``, ``fve_top/synth_paths.txt``, ``fve_top/synth_results.txt``, ``fve_top/equiv/run.log``, ``fve_top/logs/2_3_detail_place.log`` and ``fve_top/reports/place.rpt``.

Open and not checked
--------------------

- The placed slack moved by 1.25 ps, which is within run-to-run spread. The change brings the synthesis report closer to layout, but it does not make the layout faster.
- The report still misses by 90.6 ps. Registers that 25 to 34 pins read (the lanes' ``kernel_weight``) cannot be copied, because registers are kept one to one. The divider's enable still drives nets of 60 and 85 pins (336 ps on the 60-pin net), so the transition limit is not met everywhere, and 35 nets stay over it.
- Timing repair at placement removed 1,066 buffers (687 for flow-3's netlist). Before that repair the worst end was ``u_pose_out.datapath_idle`` at -370.4 ps, and the pose output ports were near -365 ps, against -117.7 ps for flow-3's netlist. Repair closed them, but the port registers' spread against the plan's 30 ps budget was not measured on this netlist.
- The clock tree, routing, flat timing and the sign-off command were not run on synth-3. The figures in the README stay those of flow-3. The testbench was not run, since the RTL did not change.
- Passing ``ENGINE_LIB_SLOW`` from another folder to ``make synth-top`` makes that file a target of the engine's view rule, so make rebuilt the engine's whole layout in this build folder (10 minutes). Leaving the variable at its default avoids the rebuild.
