Top sign-off run so-top-4
=========================

``signoff run signoff/fve_top.toml -j 6 --record`` on the top of flow-3 (commit 9c8f8ab, RTL of commit e75b088), with the engine of flow-2, in 96 minutes. These are excerpts of its log and of its ``report.json``; the whole run is rebuilt by ``make signoff``.

Verdict and checks, as printed (notes left out)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 76 s
    PASS  structure    7 of 7 items passed, 78 s
    PASS  design       14 of 14 items passed, 88 s
    PASS  equiv        6 of 6 items passed, 128 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        15 of 15 items passed, 185 s
    PASS  coverage     8 of 8 items passed, 242 s
    PASS  placement    4 of 4 items passed, 402 s
    PASS  gatesim      22 of 22 items passed, 852 s
    PASS  grid         7 of 7 items passed, 918 s
    PASS  rtl          7 of 7 items passed, 1161 s
    PASS  mutants      2 of 2 items passed, 2285 s
    PASS  parasitics   3 of 3 items passed, 3001 s
    PASS  electrical   13 of 13 items passed, 3001 s
    PASS  slack        36 of 36 items passed, 3004 s
    PASS  corners      11 of 11 items passed, 3004 s
    PASS  power        4 of 4 items passed, 3244 s
    FAIL  crossings    9 of 10 items passed, 3316 s
            fail pending/*: nothing fails under the pending row fve_top:crossings: remove the row
    PASS  constrained  19 of 19 items passed, 4283 s
    PASS  clocks       16 of 16 items passed, 4284 s
    PASS  exceptions   3 of 3 items passed, 4284 s
    PASS  sdc          21 of 21 items passed, 4284 s
    PASS  lvs          7 of 7 items passed, 4479 s
    PASS  macros       11 of 11 items passed, 4854 s
    FAIL  drc          3 of 4 items passed, 5117 s
            fail pending/*: nothing fails under the pending row fve_top:drc: remove the row
    FAIL  ir           2 of 3 items passed, 5129 s
            fail pending/*: nothing fails under the pending row fve_top:ir: remove the row
    PASS  routing      6 of 6 items passed, 5751 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL fve_top (not signed off): 26 passed; failed: crossings, ir, drc; not applicable: frozen, antenna, rebuilt, faults, record

The three failures are stale rows of ``signoff/pending`` alone: each check found nothing failing under its open row (crossings, IR drop and DRC), and the rows were removed after this run. The checks' own items, from the report::

    crossings clocked/func: pass, 0 registers whose clock pin can switch and takes no clock of the SDC
    crossings unlisted/func: pass, 0 crossings with no [[crossing]] entry
    crossings synchroniser/u_apb.request*: pass, 1 crossings
    crossings qualified/u_apb.hold_*: pass, 43 crossings
    crossings synchroniser/u_apb.acknowledge*: pass, 1 crossings
    crossings qualified/u_regs.access_rdata*: pass, 33 crossings
    crossings synchroniser/u_core_reset_sync.stage2*: pass, 1 crossings
    crossings reset/rst_n: pass, 2 crossings
    crossings other/rst_n: pass, 0 crossings
    crossings pending/*: fail, nothing fails under the pending row fve_top:crossings: remove the row
    ir drop/VDD: pass, 1.3037 % (at most 2), 9.13 mV at u_vote_agg.u_vote_bank1.u_ram (378.314, 295.488)
    ir drop/VSS: pass, 1.2169 % (at most 2), 8.52 mV at u_vote_agg.u_vote_bank1.u_ram (378.314, 295.104)
    drc gds/wires: pass, 0 wires, vias or pins of the database are missing from the GDS
    drc gds/cells: pass, 0 cells differ between the GDS and the database
    drc deck: pass, ran 258 rules; markers in /var/cache/brenta-fve/build/signoff/fve_top/drc/violations.txt
    lvs gds/wires: pass, 0 wires, vias or pins of the database are missing from the GDS
    lvs gds/cells: pass, 0 cells differ between the GDS and the database
    lvs wells: pass, 0 n-wells reach no tap (fill every row)
    lvs devices: pass, 0 shapes on device layers are drawn over the cells
    lvs ports: pass, 0 of 264 ports lack their label on their pin
    lvs shorts: pass, 0 shorts
    lvs opens: pass, 0 of 65534 nets open

Slack items at SS in functional mode, from the report::

    slack setup/func/SS: 0.013558 ns (at least 0), pose_ready to u_pose_out.pose_data[62]$_SDFFE_PP0P_/D
    slack output_setup/func/SS: 0.11576 ns (at least 0), u_pose_out.pose_data[36]$_SDFFE_PP0P_/QN to pose_data[36]
    slack hold/func/SS: 0.028997 ns (at least 0), u_meanshift.lane[0].u_lane.product_take$_SDFF_PP0_/QN to u_meanshift.lane[0].u_lane.product_hl[1][12]$_DFF_P_/SI
    slack output_hold/func/SS: 0.17151 ns (at least 0), u_pose_out.pose_data[15]$_SDFFE_PP0P_/QN to pose_data[15]
    slack pulse_width/func/SS: 0.25627 ns (at least 0), u_engine0/clk
    slack min_period/func/SS: 0.055715 ns (at least 0), u_engine0/clk
    slack setup/func/FF: 0.16559 ns (at least 0), pose_ready to u_pose_out.pose_data[62]$_SDFFE_PP0P_/D
    slack output_setup/func/FF: 0.22388 ns (at least 0), u_pose_out.pose_data[28]$_SDFFE_PP0P_/QN to pose_data[28]
    slack hold/func/FF: 0.001004 ns (at least 0), depth_data[48] to u_depth_in.pin_beat[48]$_DFF_P_/D
    slack output_hold/func/FF: 0.093865 ns (at least 0), u_pose_out.pose_data[15]$_SDFFE_PP0P_/QN to pose_data[15]
    slack pulse_width/func/FF: 0.29079 ns (at least 0), u_engine0/clk
    slack min_period/func/FF: 0.25007 ns (at least 0), u_engine0/clk

Figures (from ``report.json``): setup +13.56 ps at SS and +165.59 ps at FF, hold +29.00 ps at SS and +1.00 ps at FF in functional mode; shift setup +5.50 ns at SS; clock latency 535.2 ps at SS, skew 39.4 ps, port skew 32.8 ps at SS (bar 35.7 ps; the plan's budget of 30 ps is missed); power 760.2 mW with each engine counted at 172.2 mW; IR drop 1.30% (9.13 mV) on VDD and 1.22% on VSS, worst at the vote bank ``u_vote_agg.u_vote_bank1.u_ram``; DRC 0 violations on the deck's 697 of 3,481 windows, with 344,979 markers in 16 rules that stock blocks break too, which the command does not judge; mutants 28 of 30 and 18 of 20; coverage 100% of lines and 99.41% of branches; 57,130 synthesized cells.
