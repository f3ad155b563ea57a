Crossbar fairness and window access starvation
==============================================

The barrel model found two ways for the crossbar to starve a request. The priority pointer moved one port a cycle, so at one barrel position it moved 10 mod 8 = 2 ports a turn at four lanes. A re-issued probe on an even port could then stay behind two other lanes' probes that took turns on its bank, and it was never served. A window write, and the dispatcher's centre read, took a bank only in a cycle with no probe on it, so a bank that probes hit in every cycle kept them out for ever.

We changed the crossbar in three ways:

- The pointer moves one port a barrel turn, from a turn counter that starts at reset with the lanes' barrels. Each slot finds the pointer one port further at each of its turns.
- An access that has waited ten cycles takes its bank in the next cycle ahead of every probe. The flag is registered per bank and set from that bank's own grant. Probes on a forced bank get no bank select, so they are never served, count as conflicts and are re-issued. When the write and a centre read have both waited that long for one bank, the write goes first.
- The centre read is posted once by the dispatcher and held in the crossbar until its bank takes it. The dispatcher no longer re-posts it every five cycles.

The engine's assertions now start one cycle after the first reset has acted, as the top's do. Before that a random start state fired a_retire and a_credits.

Results
-------

Engine bench, every run at seed 1, from the sign-off bench check:

==========================  ===========  ===========
Figure                      Before       After
==========================  ===========  ===========
cycles_per_pixel            14.98        14.96
conflicts                   180,457      180,561
conflicts_per_pixel         11.140       11.146
ideal_cycles_per_pixel      12.000       12.000
loop_cycles                 10.00        10.00
collide_cycles_per_pixel    28.53        28.31
short_cycles_per_pixel      12.51        12.34
==========================  ===========  ===========

Synthesis (``make synth-engine``) and placement (``make place-engine NUM_THREADS=4``), with ideal clocks at SS:

================================================  ===========  ===========
Figure                                            Before       After
================================================  ===========  ===========
cells                                             67,565       67,956
registers                                         24,023       24,068
crossbar cells                                    12,617       12,952
synthesis, request to bank address pins (ps)      -15.4        -14.6
placement, setup WNS after repair (ps)            +4.4         +21.2
placement, bank address pins after repair (ps)    +29.7        +43.7
placement, bank address pins before repair (ps)   -72.8        -109.0
placement, hold WNS before hold repair (ps)       -25.0        -25.1
================================================  ===========  ===========

``make model`` gives 27 passed, 0 failed. The model's default constants already are the new rules.

Open
----

- The engine bench does not fail when the pointer moves every cycle again, and no run of it forces a centre read. A crossbar bench that drives the starvation pattern and an access under full load catches both, but it is not part of the testbench yet.
- The models check one window access at a time, not a write and a centre read that are forced on one bank in the same cycle.
