Static IR drop of the top: sign-off against an own analysis
===========================================================

The sign-off command's drop check passes on flow-3's top (so-top-4): 1.30% on VDD and 1.22% on VSS, both worst at the vote bank RAM ``u_vote_agg.u_vote_bank1.u_ram``. An earlier analysis of our own, with ``analyze_power_grid`` in a separate OpenROAD session on the same routed DEF, read up to 18.77% on VDD and 10.18% on VSS, worst on the top's own cells at the north edge and in the spine. We took that session apart input by input on flow-3's layout, and ran the drop again in the router's session with the sign-off run's currents and sources.

Cause
-----

The sign-off check is right. The own session was wrong, and the input at fault is a Liberty file. The session read the RVT inverter and buffer library at TT (``asap7sc7p5t_INVBUF_RVT_TT_nldm_220122``) after the DEF, with no SDC, clocks or parasitics. With that library loaded, the same session with the same powers, sources and resistances gives 131.4 mV in place of 7.3 mV. Its own summary still reports the listed powers as the total, so nothing in the report shows where the extra current comes from. The STA of that session gives every listed ``INVx1_ASAP7_75t_R`` an internal power of 10.1 uW, where the workload gives such cells 0.15 to 2 nW. The worst node lies at the output buffers ``output100`` to ``output102`` on the north edge, which are cells of that library. We did not find exactly how the solver turns the library's figures into current on these nodes.

A second fault in the same session lowers the drop instead. It looked up the sign-off run's ``power/instances.tsv`` by name without the DEF's escapes, so the 42,023 listed instances whose names the DEF escapes (brackets) were skipped (20,627 of 62,650 found). Those are mostly registers, and they hold about 22 mW of the top's 65.0 mW.

Every other input was the same in both analyses:

- Sources. The own session fed each rail at the sign-off configuration's points, a 2.0 um square every 2.0 um along the M9 strap under each 16 um bump pad (1,456 for VDD and 1,352 for VSS, the same boxes as the sign-off run's ``ir/VDD.tcl``). In the router's session, points given with ``-vsrc`` (2 um squares at the same centres) give the same drop as pins on M9.
- Resistances. Both use the sign-off run's sheet values, with 0.401 ohm a square on M7, M8 and M9 and 6.3 ohm per V8 cut. The platform gives M8 and M9 no resistance. Note that ``set_layer_rc`` in a session with no Liberty loaded reads its value in ohm per metre, so 8.4e-3 becomes 3.4e-10 ohm a square on M8, and the straps then have no resistance at all. With Liberty units, 8.4e-3 and 8.9e-3 give 0.336 and 0.356 ohm a square, a little below the sign-off values.
- Engine abstract. Both read the same ``fve_engine.lef``, with the M6 supply straps in 21.6 um segments, and gave each engine 172.2 mW.

Runs
----

Every run used flow-3's routed top (``final.def`` of commit 9c8f8ab, the DEF that so-top-4 read), the sign-off run's 0.7 V supply and the sheet resistances above. The drop is given at the worst instance pin and, after it, at the worst of the top's own cells. The one row for each engine (its centre) is left out of that second figure.

======  ====  ========================================================  ===============================================  =======================================
Run     Rail  Session and inputs                                        Worst                                            Worst top cell
======  ====  ========================================================  ===============================================  =======================================
so-top  VDD   sign-off check, its own powers and sources                9.13 mV (1.30%), vote bank 1 RAM (378.3, 295.5)  same
so-top  VSS   sign-off check, its own powers and sources                8.52 mV (1.22%), vote bank 1 RAM (378.3, 295.1)  same
ir-1    VDD   own OpenROAD session as it was: RVT INVBUF library read,  131.4 mV (18.77%), north edge (289.7, 585.9)     same
              names unescaped (20,627 found)
ir-1    VSS   as ir-1, from the earlier analysis on the same DEF        71.2 mV (10.18%), ``output100`` (289.6, 586.2)   same
ir-2    VDD   ir-1 without the library                                  7.26 mV (1.04%), vote bank 1 RAM (378.3, 295.5)  same
ir-3    VDD   ir-1 with every listed name found                         131.4 mV (18.77%), north edge (289.7, 585.9)     same
ir-4    VDD   OpenROAD session, the sign-off run's 62,654 powers,       9.13 mV (1.30%), vote bank 1 RAM (378.3, 295.5)  same
              no library
ir-5    VDD   router's session, the sign-off run's 62,654 powers,       16.8 mV (2.41%), ``u_engine3`` centre            9.77 mV, vote bank 1 RAM (378.3, 295.5)
              sources as M9 pins
ir-5    VSS   as ir-5                                                   13.7 mV (1.96%), ``u_engine3`` centre            9.22 mV, vote bank 1 RAM (378.3, 295.1)
ir-6    VDD   ir-5 with the sources given as ``-vsrc`` points           16.8 mV (2.41%), ``u_engine3`` centre            9.77 mV, vote bank 1 RAM
ir-7    VDD   ir-5 with the RVT INVBUF library read                     16.8 mV (2.41%), ``u_engine3`` centre            9.77 mV, vote bank 1 RAM
======  ====  ========================================================  ===============================================  =======================================

With the sign-off run's powers and no library, the OpenROAD session (ir-4) gives the sign-off run's voltage file exactly, node for node. With the same powers and sources, the router's session agrees with the sign-off check on the top's own cells. The worst cell is the same RAM on both rails, and the two differ by 0.64 mV on VDD and 0.70 mV on VSS. In the centre of the spine (250 to 340 um in x and y) the router's session reads 6.3 mV against 5.5 mV on VDD, and at the north edge 2.9 mV against 1.6 mV.

Still open
----------

- The one row for each engine does not agree. The router's session reads 9.5, 11.7, 12.9 and 16.8 mV on VDD at the centres of ``u_engine0`` to ``u_engine3`` (11.7 to 13.7 mV on VSS), and the sign-off check reads 3.9 to 4.2 mV (3.1 to 3.5 mV). This row is the block's supply node, not a cell, and the two solvers model how the block's current reaches its segmented M6 pins in different ways (the router's session built 888,230 resistors for VDD and the sign-off run 2,408,220). We have not settled which node model is the closer one. If the router's session stood as the check, its 2.41% on VDD would exceed the top's 2% budget. The engine's own drop (0.91%, so-engine-2) adds to either figure.
- We did not establish how the library read into the OpenROAD session reaches the solver's currents. We found only that it does, and that the router's session does not show the effect.
- The earlier figure on an older grid (0.613 V on the top's cells against 0.688 V in the centre) was not run again, because that layout has since been rebuilt.
- The own analyses read flow-3's DEF and not its ``final.odb``, because a later top build in the same folder has replaced that database. We compared the DEF byte for byte with the one that so-top-4 exported before that build.
- No own drop script is kept in the repository, because the sign-off check stands and needs no stand-in.
