Release and sign-off runs
=========================

Release run release-1
---------------------

``make signoff NUM_THREADS=8 SIGNOFF_CORES=6`` in a clean checkout of commit 48160b4, with an empty build folder, in 2 hours 35 minutes. It rebuilt both levels from the RTL of commit e75b088 to GDS. The engine's stages gave flow-2's databases again and the top's gave flow-4's, since the flow repeats exactly at a fixed thread count. The sign-off command then ran in full on the engine (45 minutes) and on the top (90 minutes), each with ``--record``, and the clock, target and flat timing scripts ran on the sign-off run's parasitics. ``make handoff`` followed in the same checkout, in 1 minute 39 seconds, and wrote every view; its tap-arrival and hold report equals handoff-2's line for line, but for session times.

Verdicts::

    SIGNOFF PASS fve_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fve_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Lines of the top's run::

    PASS  coverage     8 of 8 items passed, 174 s
    PASS  crossings    9 of 9 items passed, 194 s
    PASS  lvs          7 of 7 items passed, 1524 s
    PASS  mutants      2 of 2 items passed, 1759 s
    PASS  slack        36 of 36 items passed, 2238 s
    PASS  clocks       16 of 16 items passed, 3394 s
    PASS  ir           2 of 2 items passed, 4734 s
    PASS  drc          3 of 3 items passed, 5079 s
    PASS  goals        2 of 2 items passed, 0 s

The own scripts (the flat clock check and the target scripts on the flow's parasitics, flat timing on the sign-off run's)::

    PASS taps at slow within 8.6 ps (limit 15)
    PASS insertion at slow 580.9 ps (limit 650)
    PASS skew at slow 61.3 ps (limit 120)
    PASS taps at fast within 2.0 ps (limit 15)
    PASS insertion at fast 358.4 ps (limit 650)
    PASS skew at fast 44.8 ps (limit 120)
    PASS fve_top_flat_setup_slow_func: 18.77 ps
    PASS fve_top_flat_hold_slow_func: 36.66 ps
    PASS fve_top_flat_setup_fast_func: 157.85 ps
    PASS fve_top_flat_hold_fast_func: 4.17 ps
    SLVT is 11.0% of cells, within the limit of 25%
    hold buffers are 6.04% of cell area, under the limit of 7%
    utilization is 62.0% of the die, within the limit of 63%
    SLVT is 14.3% of cells, within the limit of 25%
    hold buffers are 0.62% of cell area, under the limit of 7%

================================  ==========================  ===================
Figure                            so-engine-2 / so-top-4      release-1
================================  ==========================  ===================
engine setup SS / FF              +0.33 / +129.11 ps          the same
engine hold SS / FF               +36.67 / +5.61 ps           the same
top setup SS / FF                 +13.56 / +165.59 ps         +23.84 / +158.24 ps
top hold SS / FF                  +29.00 / +1.00 ps           +37.24 / +4.55 ps
top port registers from the mean  32.8 ps                     10.8 ps
top clock skew (sign-off)         39.4 ps                     28.6 ps
top IR drop VDD / VSS             1.30% / 1.22%               1.31% / 1.22%
top power on the workload         760.2 mW                    759.9 mW
flat setup SS / hold FF           +15.06 / +4.72 ps (flat-3)  +18.77 / +4.17 ps
================================  ==========================  ===================

The drop and power figures are estimates, since the SRAMs have typical-only models. Not run in release-1: the protocol models (``make model``, outside CI and sign-off). The top's bench run ``swap`` was added after commit 48160b4, so the release run's bench and mutant checks ran without it.

Release run release-3
---------------------

``make signoff NUM_THREADS=8 SIGNOFF_CORES=6`` in a clean checkout of commit d64dabf beside the lock's folder, with an empty build folder, in 2 hours 38 minutes, the only job on the machine. It rebuilt both levels from the RTL of commit e75b088 to GDS (flow in 15 minutes); its ECO summaries and flat clock check give flow-5's figures to the last digit. The sign-off command ran in full on the engine (about 55 minutes) and on the top (about 93 minutes), each with ``--record``, and the clock, target and flat timing scripts ran after them. Its ``runs/signoff.csv`` is not the committed one, since the top failed.

Verdicts::

    SIGNOFF PASS fve_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL fve_top (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

The top's one failure::

    FAIL  electrical   12 of 13 items passed, 3982 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: pose_ready

Setup repair at the top's placement had split the load of ``pose_ready``'s port buffer and left a gate of ``u_pose_out`` on the port's own net (``pose_ready ( PIN pose_ready ) ( rebuffer3939 A ) ( u_pose_out._0451_ B )`` in ``place.def``). Release-1's top, synthesized on the older engine views, kept its buffer. Commit 07e7541 keeps the net between each of the top's ports and its buffer from placement on.

The top's ``rtl`` check passed with the leaf merge's port-0 registers listed under ``[[retimed]]`` (commit f8de847)::

    PASS  rtl          7 of 7 items passed, 1332 s
            note: not a full proof: 110 of 42238 compare points rest on 20000 random cycles

Every other check of both levels passed, among them the engine's ``rtl``, which release-2 lost to a memory kill, and the lock comparison (2 of 2 items), which the earlier release runs, checked out away from the lock, could not make. The own scripts all passed (the flat clock check on the flow's parasitics, flat timing on the sign-off run's):

================================  ==========================
Figure                            release-3
================================  ==========================
engine setup SS / FF              +4.11 / +129.12 ps
engine hold SS / FF               +36.67 / +6.21 ps
engine IR drop, power             0.92%, 172.2 mW
engine mutants                    28 of 30, 17 of 20
top setup SS / FF                 +18.05 / +169.54 ps
top hold SS / FF                  +42.31 / +9.18 ps
top port skew, clock skew         25.4 ps, 31.0 ps (sign-off)
top IR drop, power                1.30%, 760.0 mW
top mutants                       28 of 30, 18 of 20
taps SS / FF                      2.3 / 5.0 ps
levels' means at SS               top 540.3 ps, engines 540.9 ps
insertion SS / FF                 576.6 / 359.1 ps
skew SS / FF (flat)               54.6 / 49.8 ps
flat setup SS / hold FF           +9.03 / +9.32 ps
SLVT engine / top                 11.6% / 10.2%
hold buffers engine / top         6.02% / 1.96%
================================  ==========================

The top after the fix: so-top-9
-------------------------------

``signoff run signoff/fve_top.toml -j 6`` with its own folder, without ``--record``, on flow-6's top (release-3's databases with the top's ECO stage run again at commit fa28958), in 88 minutes. It is not a release run: the layout was not rebuilt from a clean checkout.

Verdict and the lines that changed from release-3::

    PASS  electrical   13 of 13 items passed, 3240 s
    PASS  slack        36 of 36 items passed, 3243 s
    PASS  ir           2 of 2 items passed, 4196 s
    PASS  drc          3 of 3 items passed, 4329 s
    PASS  routing      6 of 6 items passed, 5306 s
    FAIL  record       19 of 20 items passed, 0 s
            fail wire_length_um: 6.5541e+05, recorded as 6.3619e+05 (within 1.27e+04)
    SIGNOFF FAIL fve_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

The record check compares a run without ``--record`` with ``runs/signoff.csv``, which release-1 wrote; the top's wires have grown by 3.0% since then, with the H-tree held to M6 and M7 and the new ECO stage. Setup is +16.51 ps at SS and +171.37 ps at FF, hold +42.31 ps at SS and +9.62 ps at FF, the port registers within 25.4 ps of the top's mean arrival and the clock skew 30.9 ps. Flat timing on the sign-off parasitics of this run and of release-3's engine (flat-6) passes with +11.76 ps of setup at SS and +9.77 ps of hold at FF.

Release run release-5
---------------------

``make signoff NUM_THREADS=8 SIGNOFF_CORES=6`` in a clean checkout of commit 470b61c beside the lock's folder, with an empty build folder, in 2 hours 49 minutes, the only job on the machine but for one read-back of 43 seconds (rb-1). It rebuilt both levels from the RTL of commit e75b088 to GDS (flow in about 24 minutes), ran the sign-off command in full on the engine (about 46 minutes) and on the top (about 98 minutes), each with ``--record``, and then the clock, target and flat timing scripts. Its final DEFs have the checksums of release-3's engine and flow-6's top. It wrote ``runs/signoff.csv``.

Verdicts::

    SIGNOFF PASS fve_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fve_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Lines of the top's run::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 156 s
            note: the runs took 44 s in all; over 40 s makes gatesim and mutants slow
    PASS  rtl          7 of 7 items passed, 717 s
            note: not a full proof: 107 of 42238 compare points rest on 20000 random cycles (u_meanshift.lane[0].u_lane.product_lh[0][7], ...)
    PASS  mutants      2 of 2 items passed, 1748 s
    PASS  electrical   13 of 13 items passed, 3684 s
    PASS  slack        36 of 36 items passed, 3686 s
    PASS  drc          3 of 3 items passed, 5008 s
    PASS  ir           2 of 2 items passed, 5500 s
    PASS  routing      6 of 6 items passed, 5833 s
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared

The own scripts all passed (the flat clock check on the flow's parasitics, flat timing on the sign-off run's)::

    PASS taps at slow within 2.3 ps (limit 15)
    PASS levels' means at slow within 0.6 ps (limit 5)
    PASS insertion at slow 576.6 ps (limit 650)
    PASS taps at fast within 5.0 ps (limit 15)
    CLOCK CHECK PASSED
    SLVT is 11.6% of cells, within the limit of 25%
    hold buffers are 6.02% of cell area, under the limit of 7%
    utilization is 62.0% of the die, within the limit of 63%
    SLVT is 10.2% of cells, within the limit of 25%
    hold buffers are 1.96% of cell area, under the limit of 7%
    PASS fve_top_flat_setup_slow_func: 11.76 ps
    PASS fve_top_flat_hold_fast_func: 9.77 ps

================================  ==========================
Figure                            release-5
================================  ==========================
engine setup SS / FF              +4.11 / +129.12 ps
engine hold SS / FF               +36.67 / +6.21 ps
engine IR drop, power             0.92%, 172.2 mW
engine mutants                    28 of 30, 17 of 20
top setup SS / FF                 +16.51 / +171.37 ps
top hold SS / FF                  +42.31 / +9.62 ps
top port skew, clock skew         25.4 ps, 30.9 ps (sign-off)
top IR drop, power                1.30%, 760.0 mW
top mutants                       28 of 30, 18 of 20
top wire length                   655,410 um
taps SS / FF                      2.3 / 5.0 ps
levels' means at SS               top 540.3 ps, engines 540.9 ps
insertion SS / FF                 576.6 / 359.1 ps
skew SS / FF (flat)               54.6 / 49.8 ps
flat setup SS / hold FF           +11.76 / +9.77 ps
SLVT engine / top                 11.6% / 10.2%
hold buffers engine / top         6.02% / 1.96%
================================  ==========================

The drop and power figures are estimates, since the SRAMs have typical-only models. The top's ``rtl`` check rests on random cycles for 107 of its 42,238 compare points, and passes with the leaf merge's port-0 registers listed under ``[[retimed]]``; the equivalence checker proves the routed top equal to its RTL (CI's ``make equiv-top``). The survivors of both mutant checks are those listed in ``runs/mutant_survivors.rst``. Not run in release-5: the protocol models (``make model``, outside CI and sign-off).

Release run release-6
---------------------

``make release NUM_THREADS=8 SIGNOFF_CORES=6`` in a clean checkout of commit c91ea6c beside the lock's folder, with an empty build folder, in 2 hours 20 minutes 26 seconds (8,426 s). Proof jobs of up to four threads and, for its first 20 minutes, a drop analysis of two shared the machine. It rebuilt both levels from the RTL of commit e75b088 to GDS, with the H-tree routed in its own stage before the signals, ran the sign-off command in full on the engine and then on the top with ``--release`` and without ``--record``, so that the record check compared the rebuilt figures with the committed ``runs/signoff.csv`` (release-5's), and then ran the clock, target and flat timing scripts. Its engine databases equal release-5's by checksum, and its top's final DEF equals htree-3's.

Verdicts::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS fve_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS fve_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Lines of the top's run::

    PASS  bench        16 of 16 items passed, 116 s
    PASS  rtl          7 of 7 items passed, 683 s
            note: not a full proof: 109 of 42238 compare points rest on 20000 random cycles (u_meanshift.lane[0].u_lane.product_lh[0][7], ...)
    PASS  mutants      2 of 2 items passed, 1509 s
    PASS  electrical   13 of 13 items passed, 2920 s
    PASS  slack        36 of 36 items passed, 2922 s
    PASS  ir           2 of 2 items passed, 4384 s
    PASS  drc          3 of 3 items passed, 4464 s
    PASS  routing      6 of 6 items passed, 4858 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: ... power_mw=760.08 period_ns=0.714 setup_slack_ns=0.011875 hold_slack_ns=0.01385 ...

The own scripts all passed (the flat clock check on the flow's parasitics, flat timing on the sign-off run's)::

    PASS taps at slow within 3.8 ps (limit 15)
    PASS levels' means at slow within 0.9 ps (limit 5)
    PASS insertion at slow 568.6 ps (limit 650)
    PASS taps at fast within 3.1 ps (limit 15)
    CLOCK CHECK PASSED
    SLVT is 11.6% of cells, within the limit of 25%
    hold buffers are 6.02% of cell area, under the limit of 7%
    utilization is 62.0% of the die, within the limit of 63%
    SLVT is 12.5% of cells, within the limit of 25%
    hold buffers are 1.94% of cell area, under the limit of 7%
    PASS fve_top_flat_setup_slow_func: 3.44 ps
    PASS fve_top_flat_hold_fast_func: 9.85 ps

================================  ==========================  ==========================
Figure                            release-5                   release-6
================================  ==========================  ==========================
engine setup SS / FF              +4.11 / +129.12 ps          the same
engine hold SS / FF               +36.67 / +6.21 ps           the same
engine IR drop, power             0.92%, 172.2 mW             the same
engine mutants                    28 of 30, 17 of 20          the same
top setup SS / FF                 +16.51 / +171.37 ps         +11.88 / +169.11 ps
top hold SS / FF                  +42.31 / +9.62 ps           +42.16 / +13.85 ps
top port skew, clock skew         25.4 ps, 30.9 ps            23.9 ps, 29.6 ps
top IR drop, power                1.30%, 760.0 mW             1.30%, 760.1 mW
top mutants                       28 of 30, 18 of 20          the same
top wire length                   655,410 um                  656,071 um
top cell area                     10,195.8 um2                10,242.6 um2
top bench runs, together          44 s (noted over 40 s)      30.8 s
taps SS / FF                      2.3 / 5.0 ps                3.8 / 3.1 ps
levels' means at SS, apart        0.6 ps                      0.9 ps
insertion SS / FF                 576.6 / 359.1 ps            568.6 / 354.1 ps
skew SS / FF (flat)               54.6 / 49.8 ps              57.6 / 50.2 ps
flat setup SS / hold FF           +11.76 / +9.77 ps           +3.44 / +9.85 ps
SLVT engine / top                 11.6% / 10.2%               11.6% / 12.5%
hold buffers engine / top         6.02% / 1.96%               6.02% / 1.94%
================================  ==========================  ==========================

The record check passed at both levels against release-5's figures: the top's setup and hold slacks moved by 4.6 and 4.2 ps, within 2% of the period (14.3 ps), and its other figures by less than 1%. ``runs/signoff.csv`` was therefore not renewed and still holds release-5's figures. The worst flat setup end is now the top's own input path from ``depth_eof`` into ``u_depth_in.ready_q`` (+3.44 ps on the sign-off parasitics, with the port's 320 ps input delay), where release-5's was inside the engines (+11.76 ps, the same path here). The top's own sign-off run times that path with +11.88 ps. The bench time follows the machine's load. The drop and power figures are estimates, since the SRAMs have typical-only models. The survivors of both mutant checks are release-5's. Not run in release-6: the protocol models (``make model``), the flat drop (``make ir-flat``, which ``make release`` runs only from commit 2de8d8e on; it was run on this build as irf-8) and the relation proofs of the survivors (``make mutant-relations``).

Sign-off run so-7
-----------------

``make signoff NUM_THREADS=8 SIGNOFF_CORES=6`` in a clean checkout of commit c1ab2c4 beside the lock's folder, with an empty build folder, in 2 hours 51 minutes: the flow 23 minutes, the engine's sign-off run 45 and the top's 102 (an ``--only rtl`` run of 7 minutes on 4 cores shared its first part), with ``--record``. The RTL has the absent-lane load change of commit 151a6e3. Synthesis at LANES = 4 gave the same engine, and both levels' final DEFs equal release-6's by checksum (engine aed78f6c, top 8076683a), so the layouts were judged again, under the power goals that the specification's limits now set and the port-0 ``[[retimed]]`` list.

Verdicts::

    OPEN  goals        4 of 5 items passed, 0 s
    SIGNOFF OPEN fve_engine (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
    OPEN  levels       0 of 1 items passed, 0 s
    OPEN  goals        2 of 3 items passed, 0 s
    SIGNOFF OPEN fve_top (not signed off): 27 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

The sign-off command's open items are the three rows of ``signoff/pending`` under its keys: ``power_mw`` at 172.18 mW against 146 at the engine and 760.08 mW against 646 at the top, and the top's ``levels``, which reads the engine's report as open. The record check wrote 21 figures at the engine, equal to the committed ones, and 18 at the top, which renew release-5's (top setup +11.875 ps, hold +13.85 ps, 760.082 mW, 656,071 um of wire, 10,242.6 um2 of cells).

Lines of the top's run::

    PASS  rtl          7 of 7 items passed, 1031 s
    PASS  mutants      2 of 2 items passed, 2281 s
    PASS  slack        36 of 36 items passed, 3381 s
    PASS  ir           2 of 2 items passed, 5177 s
    PASS  drc          3 of 3 items passed, 5266 s
    PASS  clocks       16 of 16 items passed, 5649 s

The top's ``rtl`` check passed with only engine port 0's leaf-merge registers listed under ``[[retimed]]``: 13,402 of 13,505 registers' next states proved, 101 of 101 outputs, every clock, reset and macro input, and no difference in 64 random runs of 20,000 cycles. The 103 of 42,220 compare points left to the random runs are all mean-shift product registers (``u_meanshift.lane[*].u_lane.product_lh``); none is a leaf-merge register of ports 1 to 3. rtl-2, ``signoff run signoff/fve_top.toml --only rtl -j 4`` with its own folder on the same top, gave the same items in 424 s.

The own scripts. ``make signoff-scripts`` ran the target scripts and then the flat clock check, now on the sign-off run's SS and FF parasitics of both levels, each read for its own corner::

    SLVT is 12.5% of cells, within the limit of 25%
    hold buffers are 1.94% of cell area, under the limit of 7%
    build/signoff/fve_top/parasitics/SS.spef read for the top at the slow corner
    build/signoff/fve_engine/parasitics/SS.spef read for u_engine0, u_engine1, u_engine2, u_engine3 at the slow corner
    FAIL taps at slow within 16.4 ps (limit 15)
    FAIL levels' means at slow within 7.1 ps (limit 5)
    PASS insertion at slow 583.6 ps (limit 650)
    PASS skew at slow 67.1 ps (limit 120)
    FAIL taps at fast within 17.7 ps (limit 15)
    PASS insertion at fast 389.5 ps (limit 650)
    PASS skew at fast 62.8 ps (limit 120)
    CLOCK CHECK FAILED, 3 item(s)

The failing check stopped ``signoff-scripts`` before flat timing and the flat drop (from commit 9e1aa97 on the target runs every script before it fails). Both were run by hand in the same checkout on the same build: ``make flat-timing FLAT_SPEF_SOURCE=signoff`` passed all eight sessions (+3.44 ps setup at SS on ``depth_eof`` into ``u_depth_in.ready_q``, +9.85 ps hold at FF), and ``make ir-flat ir-flat-bad`` (irf-9) gave 15.38 mV (2.20%) on VDD and 14.20 mV (2.03%) on VSS at the worst engine cell, as irf-8, with both bad cases failing.

The tap spread and the levels' gap come from the extraction. The flow-all step of the same run checked the same layout on the flow's own extraction and passed, as in release-6::

    PASS taps at slow within 3.8 ps (limit 15)
    PASS levels' means at slow within 0.9 ps (limit 5)
    PASS taps at fast within 3.1 ps (limit 15)

================================  ===========================  ===========================
Tap arrival at SS (FF)            flow's extraction            sign-off parasitics
================================  ===========================  ===========================
``htree_root/Y``                  149.8 (82.8) ps              145.3 (97.1) ps
west taps, engines 0 and 2        239.2 (137.5) ps             239.1 to 239.2 (160.5) ps
east taps, engines 1 and 3        236.0 to 236.4 (139.1) ps    255.3 to 255.5 (178.1) ps
spine tap                         239.8 (140.6) ps             253.9 (174.7) ps
top / engines mean at SS          532.3 / 531.3 ps             547.7 / 540.6 ps
================================  ===========================  ===========================

The tree is drawn 0.16 um wide on M6 and M7 under its non-default rule, and the sign-off layout holds that width (read back from its database). The kit's extraction rules give the M6 and M7 resistance for one width only, 0.032 um (11.88 and 12.51 ohm/um). Over the 328.6 um of M6 and 189.8 um of M7 of ``htree_root_clk`` that is 6,278 ohm, and the sign-off SPEF reads 6,738 ohm for the net. A fifth of it, for the 0.16 um width, is 1,256 ohm, and the flow's SPEF reads 1,676 ohm. Both leave about 440 ohm for the vias and the pin stubs, so the sign-off extraction takes the rules' per-length resistance for the wide wires unscaled, and the flow's extraction scales it with the width. The tree's nets read 2.5 to 4 times the flow's resistance and about 0.6 times its capacitance in the sign-off SPEF (``htree_root_clk`` 6,738 against 1,676 ohm and 69.5 against 111.7 fF; ``htree_trunk_0_clk`` 2,087 against 552 ohm). The junctions and taps were sized for equal arrivals on the flow's extraction, with a larger junction on the east, so on the sign-off parasitics the east half arrives 16 to 18 ps late. Which extraction is nearer the silicon was not settled here. The sign-off command's own ``clocks`` check, on the same parasitics, passed (port skew 23.9 ps, clock skew 29.6 ps), and flat timing across both levels on them passed.

================================  ==========================  ==========================
Figure                            release-6                   so-7
================================  ==========================  ==========================
engine and top layouts            DEF aed78f6c, 8076683a      the same
engine setup, hold, IR, power     as release-5                the same
top setup SS / FF                 +11.88 / +169.11 ps         the same
top hold SS / FF                  +42.16 / +13.85 ps          the same
top port skew, clock skew         23.9 ps, 29.6 ps            the same
top IR drop, power                1.30%, 760.1 mW             the same
mutants engine / top              28, 17 / 28, 18             the same
top rtl check, random points      109 of 42,238               103 of 42,220
top bench runs, together          30.8 s                      30.8 s
taps SS / FF, flat                3.8 / 3.1 ps (flow)         16.4 / 17.7 ps (sign-off)
levels' means at SS, apart        0.9 ps (flow)               7.1 ps (sign-off)
insertion SS / FF, flat           568.6 / 354.1 ps (flow)     583.6 / 389.5 ps (sign-off)
skew SS / FF, flat                57.6 / 50.2 ps (flow)       67.1 / 62.8 ps (sign-off)
flat setup SS / hold FF           +3.44 / +9.85 ps            the same
SLVT engine / top                 11.6% / 12.5%               the same
hold buffers engine / top         6.02% / 1.94%               the same
================================  ==========================  ==========================

The drop and power figures are estimates, since the SRAMs have typical-only models. Not run in so-7: the protocol models (``make model``), the relation and reset proofs of the survivors (``make mutant-relations``, ``make mutant-resets``) and ``make handoff``.
