Engine timing at placement
==========================

The first placement of the engine, on the trial netlist with ideal clocks and only ``repair_design``, gave a setup WNS of about -600 ps at SS. The worst paths were deep logic and high fan-out in the lanes, and the long wires between the lanes, the crossbar and the window banks. We re-pipelined the engine against the placed paths in seven iterations. Each iteration was synthesized with ``make synth-engine`` and placed with ``make place-engine NUM_THREADS=4`` in a separate workspace, and each placed database was then repaired in a session of its own with ``scan_en`` held at 0. The flow itself did not repair timing at placement at the time, so the two right-hand columns are from those sessions, not from the flow.

Paths and fixes
---------------

- Return path, bank output to the lane's depth register: -359 ps over 609 um of wire, then -316 ps in the crossbar's gather. One select flop for each port, bank and pixel now drives 16 loads, the gathered depths are registered in each crossbar slice, and a transit cycle carries them to the lane. The crossbar is sliced by the channel that its banks' pins face.
- Request path, lane probe to the bank address pins: -83 ps over 220 um. Each slice has its own copy of the request registers.
- Lane arithmetic, offsets times reciprocal into the clamp and bounds: -148 ps and -220 ps. The Booth rows and the first carry-save level moved into cycle 0, and lines are carried as (n div 12, n mod 12) so that the bank map needs no mod-48 adder.
- Cycle 9, next state to the node SRAM address: -140 ps. A continuing walk reads its child pair before the test result is known, the root node is kept in a register, and a new pixel waits in its own gated register.
- Fan-out of configuration and load data across the die: -127 ps and -85 ps. Each lane keeps its own copies.
- Dispatcher divider and multiplier: -143 ps and -142 ps. The divider takes two cycles a quotient bit in 9-bit halves (10.75 cycles a pixel for a full word, against the lanes' 12), and the multiplier is nine Booth rows, four carry-save levels and one adder.

Iterations
----------

WNS and TNS in ps at SS. "Functional" holds ``scan_en`` at 0 and leaves ``scan_out`` untimed.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells, flops
     - Flow WNS
     - Functional WNS / TNS
     - Repair keeping logic
     - Repair rebuilding logic
   * - first RTL
     - 54,939, 17,411
     - -422
     - -422 / -169,810
     - -63 / -12,839
     - +10.6 / 0
   * - bench fixes
     - 54,894, 17,417
     - -359
     - -359 / -110,224
     - -62 / -6,959
     - not run
   * - it1
     - 62,495, 21,540
     - -376
     - -316 / -127,091
     - +12 / 0
     - not run
   * - it2
     - 67,972, 23,124
     - -369
     - -309 / -146,770
     - -20 / -866
     - not run
   * - it3
     - 66,602, 23,536
     - -303
     - -293 / -90,150
     - -80 / -3,848
     - -40 / -638
   * - it4
     - 67,174, 23,696
     - -372
     - -359 / -90,867
     - -101 / -4,912
     - -27 / -368
   * - it5
     - 67,203, 23,644
     - -459
     - -459 / -95,482
     - -110 / -9,568
     - +19.4 / 0
   * - it7 (kept)
     - 67,565, 24,023
     - -507
     - -417 / -120,095
     - -23 / -271
     - +24.6 / 0

Results swing by about 60 ps from one synthesis to the next, because synthesis sizes every adder to just meet the period by its own estimate and placement then shows that logic 20 to 35% slower. Splitting a stage therefore gives back slack only after repair. We kept it7, whose unrepaired figure is worse than the first RTL's, because it is the best after repair.

The flow's own figure is dominated by the ``scan_en`` input, whose 400 ps budget reaches about 24,000 scan-enable pins, and by ``scan_out``. Under the flow's constraints a repair of the same database stops at -243 ps on those paths.

Open
----

- The placement stage needs ``repair_timing -setup`` after ``repair_design``, with ``scan_en`` held at 0 in that repair.
- Placed hold is -36 ps with ideal clocks, before any hold repair.
