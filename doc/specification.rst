Brenta-FVE specification
========================

Brenta-FVE classifies every pixel of two 512 x 424 depth sensors with a random forest of 16 trees and turns the leaves' 3D votes into one pose of 16 joints per frame. It is built in ASAP7 at 1.4 GHz as the top level `fve_top` with four copies of the hardened partition `fve_engine`. Each engine evaluates its own trees on every pixel; the top feeds the engines, keeps the strongest votes of each joint and runs mean-shift on them. Ports, formats and registers are in the interface note; this document gives the behaviour behind them.

Data flow
---------

The two sensors give 120 frames a second each at 512 x 424, merged into one stream of four depths a beat. The core clock is 24 times the 58.33 MHz pixel clock, 1.4 GHz, so the merged stream brings a pixel every 26.9 cycles on average. Each engine lane evaluates one tree, one node test a cycle, and a depth-12 tree takes 12 tests, so a lane needs 12 cycles a pixel without bank conflicts. That figure is an engine's own and holds while its leaf credits last. At the top, where every lane can vote on every pixel, the vote path may slow the engines slightly.

The sustained workload must stay at 20 cycles a pixel or less. For an engine it is the engine testbench's workload run: a near human figure (1.8 to 2.0 m) and a far one (7 m) before a wall at 8 m, in two frames of 256 x 32 behind a short frame that fills the window, classified by four layered trees of twelve tests a pixel, with probe offsets spread uniformly over the whole s10 range, a quarter of the leaves background and a vote threshold of 1000. That gives 1.8 to 1.9 votes a pixel. The cycles are counted at the engine's leaf port from one frame's end-of-frame marker to the next and divided by the valid pixels of the frame. For the top it is the top testbench's workload run: three frames of 64 x 16 (a figure before a wall, a far figure, and two figures at 4 and 10 m), classified in every engine by four looped trees of 9 to 10 tests a pixel, with offsets over the whole s10 range and a tenth of the leaves background. That gives 12.8 to 13.5 votes a pixel over the 16 lanes. The cycles are counted at the depth port from the beat of the 30th line after the first frame's start to the last beat, at four pixels a beat, with ``pose_ready`` high.

Top, along the data flow:

- `fve_depth_in` registers the depth port at the west pins and pipelines it to the spine centre.
- `fve_ingest` checks the geometry, marks invalid depths, packs two beats into one 8-pixel word with its context (in the way of the word repacker, ASTRON dp_repack_data), and broadcasts it to the four engines when all four hold a credit.
- `fve_leaf_merge` keeps a credit FIFO for each engine, filters the votes against each joint's smallest kept key, and queues the passing votes by vote bank.
- `fve_vote_agg` keeps the 64 strongest votes of each joint in eight `fakeram_256x64` banks, in two halves that swap at each frame end.
- `fve_meanshift` runs up to eight mean-shift iterations for each joint and `fve_pose_out` sends the pose.
- `fve_apb`, `fve_regs` and `fve_model_load` hold the registers and load the models.

Engine, along the data flow:

- `fve_bcast_rx` takes broadcast words into an 8-word FIFO, returns credits, and writes each word into the window.
- `fve_window` holds the last 48 lines in twelve `fakeram_256x128` banks.
- `fve_dispatch` reads each centre word once, computes each valid pixel's reciprocal depth and 3D point, and queues the pixels for the lanes.
- `fve_xbar` joins the lanes' probe ports to the twelve banks.
- `fve_lane` (LANES copies) walks one tree with a node and a leaf `fakeram_256x128`.
- `fve_leaf_tx` merges the lanes' votes, drops weak and background ones, adds the pixel's 3D point and sends them with credits.
- `fve_load_rx` decodes model-load beats.

Computation
-----------

The following integer rules define every result. The reference model in ``model/`` follows them bit for bit. floor() rounds toward minus infinity, and sat16() clamps to -32768 to 32767.

Pixel validity
~~~~~~~~~~~~~~

A depth d in mm is valid when DEPTH_MIN <= d <= DEPTH_MAX (at most 32767). The ingest replaces every invalid depth by 0 before the broadcast, so in the engines a depth of 0 means invalid. Invalid pixels are not classified and give no vote.

Reciprocal and probe offsets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For a valid pixel at column x, frame line y, depth d:

- recip = min(65535, floor(2^24 / d))
- for each node offset component o (s10): s = floor(o x recip / 2^16)
- the x components are then clamped to -63 to 63, and the y components to -23 to 23

The offsets therefore shrink with depth, as the feature requires, and a probe never leaves the window's reach of 23 lines and 63 pixels. The clamp is part of the model definition and applies in forest training too.

Probe value
~~~~~~~~~~~

A probe at (x + sx, y + sy) reads the background depth (BACKGROUND) when x + sx < 0, x + sx >= FRAME_WIDTH, y + sy < 0, or y + sy is past the frame's last line, or when the depth there is 0. Otherwise it reads the depth there.

Node test
~~~~~~~~~

With du and dv the two probe values, diff = du - dv (s17). The result is 1 (right) when diff >= threshold and 0 (left) otherwise. The walk starts at the left node of node word 0. After a test with result r, the next node is side r of node word ``child``. If the node's leaf flag for r is set, or the test was the twelfth, the walk ends at the leaf in side r of leaf word ``child``.

Vote
~~~~

A leaf with the background bit set, or with confidence below VOTE_THRESHOLD, gives no vote. Otherwise the vote is:

- joint = the leaf's joint, weight = its confidence
- the pixel's point, with the sensor's intrinsics: X = sat16(floor((x - CX) x d x INV_FX / 2^24)), Y = sat16(floor((y - CY) x d x INV_FY / 2^24)), Z = d
- the vote's position: sat16(X + leaf X offset), sat16(Y + leaf Y offset), sat16(Z + leaf Z offset)

Each lane gives at most one vote a pixel, so a frame gives at most 16 votes a pixel.

Strongest votes
~~~~~~~~~~~~~~~

Votes are ranked by the key (weight, X, Y, Z), compared in that order, with X, Y and Z signed. For each joint and frame the aggregator keeps the 64 votes with the largest keys. A vote enters while its joint holds fewer than 64 votes; after that it enters only if its key is strictly larger than the smallest kept key, and it replaces a vote with that key. The kept set is therefore the same in whatever order the votes arrive. Two votes with equal keys are equal in every field, so which of them is replaced does not matter.

Mean-shift
~~~~~~~~~~

For each joint with c kept votes (w, X, Y, Z), with h = MS_BANDWIDTH, L = MS_ITERATIONS (0 acts as 1, over 8 as 8) and t = MS_STOP:

1. If c = 0, the beat is invalid with X = Y = Z = 0 and the iterations field 0.
2. Iteration 1 takes every kept vote: W = sum of w. If W = 0 the beat is invalid with X = Y = Z = 0 and the iterations field 0. Otherwise m = (floor(sum wX / W), floor(sum wY / W), floor(sum wZ / W)).
3. Iterations 2 to L take the votes with abs(X - mx), abs(Y - my) and abs(Z - mz) all at most h. If their W is 0, the beat is invalid, keeps the last m, and stops. That iteration counts as run. Otherwise the new mean m' is computed as above, shift = the largest of abs(m' - m) over the three axes, and m = m'. If shift <= t, the joint stops with the converged bit set.
4. The beat carries m, the iterations run (minus one in the field), c, and the two flags.

The sums and the mean do not depend on the order of the kept votes.

Window
------

Lines are numbered by a counter n in each engine that starts at 0 at reset and runs on across frames; the frame's own line number serves only for the frame-edge bounds. The window holds 48 lines of up to 64 words. Word w of line n lives in bank (n + 5w) mod 12, at address 64 x ((n div 12) mod 4) + w. Each word has exactly one place, and the words near one pixel spread over the banks, including at long range where the offsets shrink.

Write rule. Line n + 24 may be written once no pixel of line n - 1 or earlier is in flight in any lane or waiting for release. This is the only flow control on the broadcast, through the FIFO and its credits. A pixel stops holding its lines after its last node test, before its leaf is read. The lanes' oldest lines are gathered every eight cycles, so a write can come a few cycles later than the rule allows, never earlier.

Release rule. A pixel of line n is released to the lanes once line n + 23 is fully written, or once the last line of n's frame is written. A pixel of a frame is released only after every lane has finished every pixel of the previous frame and the previous frame's marker is queued in `fve_leaf_tx`. So no probe meets an unwritten line, the last lines of a frame are classified without waiting for the next frame, and no vote of a frame overtakes one of the frame before.

A line counts as written only when its last word is in the window. "Released" means read by the dispatcher, which reads each centre word once. A line shorter than FRAME_WIDTH is dispatched up to its last word. Pixels of a longer line past FRAME_WIDTH are classified, and their probes at or past the width read the background.

Dispatch and lanes
------------------

The dispatcher reads each centre word once and queues its valid pixels with their reciprocal, 3D point and bounds. Each lane takes the pixels in order at its own pace, so the lanes stay within about two lines of each other.

Node-test loop of one lane slot, without contention (10 cycles from a node read to the next node address):

=====  ==================================================================
Cycle  Work
=====  ==================================================================
9      next node, leaf or new pixel; node SRAM address
0      node from the SRAM (or the root register), Booth rows, first carry-save level
1      offsets times the reciprocal
2      clamp, probe column and line, frame bounds
3      bank (one-hot) and address
4      request carried to the crossbar slice
5      arbitration, bank address pins
6      window bank read, data registered beside the bank
7      depths gathered and registered in the slice
8      depths carried back to the lane, background, difference and threshold test
=====  ==================================================================

A continuing walk reads its child pair before the test result is known, and the result then picks the node in cycle 0. The root node, the left node of pair 0, is also held in a register, written with pair 0 and kept over reset like the SRAM. The crossbar is cut into four slices by the channel that their banks' pins face (banks 0 and 6; 1, 2, 7 and 8; 3, 4, 9 and 10; 5 and 11), each with its own copy of the request registers.

A lane holds ten pixel slots in a barrel and starts one test a cycle. A probe that loses arbitration is re-issued on its slot's next turn, ten cycles later, with priority; the slot keeps the depth of a probe already served, and the other slots go on, so the barrel never stalls. A finished pixel's leaf is read on its slot's next turn, while a new pixel reads its root node in the same turn. One pixel therefore takes 12 cycles a lane with a depth-12 tree and no conflict.

Crossbar
~~~~~~~~

The crossbar joins 2 x LANES probe ports to the twelve banks. Each bank serves one request a cycle. Re-issued probes come first, and among equals the priority rotates by one port each barrel turn of ten cycles. All barrels turn together from reset and lane k drives ports 2k and 2k + 1, so a node test loses at most 2 x LANES arbitrations to other probes. Probes to the same word of a bank in one cycle share the read. The grant travels back with the data at a fixed latency, so nothing already in flight depends on later arbitration. A window write takes its bank in a cycle with no probe on it, and the dispatcher's centre read in a cycle with neither a probe nor a write on it. An access that has waited ten cycles takes its bank in the next cycle ahead of every probe, and the probes it displaces lose arbitration and are re-issued. When the write and a centre read have both waited that long for one bank, the write goes first, so a write waits at most 10 cycles and a centre read at most 11. The bank-conflict count of a frame counts every probe request that loses arbitration, re-issued and displaced ones included.

Engine boundary
~~~~~~~~~~~~~~~

- The engine registers ``rst_n`` once more before it fans out. Its port input registers take a transfer in the first cycle in which ``rst_n`` is high at the engine's pin. ``status_idle`` is 1 during and right after reset. Its ``rst_n`` must stay low for at least 32 ``clk`` cycles, as the top's reset rule gives it. The engine testbench applies resets of 32 and 40 cycles, and a shorter reset is not supported.
- A frame ends at a word with the last-word-of-frame bit or the flush bit. The engine reads neither the first-word bit, the valid flags (validity is a depth other than 0) nor the reserved bits.
- ``bcast_credit`` pulses when a word leaves the FIFO for the window's write register.
- A flush word ends the frame in progress. Lines already read by the dispatcher are classified and give votes, a partial line is abandoned and the line counter moves on, and the marker carries the flush bit. A flush word outside a frame gives a marker with the flush bit and no votes.
- A load beat while the engine is not idle is dropped and sets ``status_error``. Beats for a lane at or above LANES, or for target 3, are ignored. One 128-bit staging register serves both SRAM targets and all lanes, and a dropped beat leaves it unchanged.
- A reset of the engine returns its configuration registers to their reset values and keeps the SRAMs.
- Queues: 4 pixels and 4 votes a lane, 32 written lines, and 4 frame ends.

Vote path
---------

`fve_leaf_tx` sends an engine's votes of a frame in any order, then its end-of-frame marker. `fve_leaf_merge` registers each record on arrival together with its joint's full flag and smallest kept key, compares in the next cycle, in registered parts, and in the cycle after that drops a vote only when its joint holds 64 votes and its key is not larger than that smallest key. Such a vote could never enter, so the filter changes no result. The filter's copy of a smallest key may be a few cycles old; within a frame it can only rise, so a stale copy drops nothing that would have entered. Passing votes go to one queue for each vote bank, served round-robin over the engines in the way of the framed round-robin multiplexer (ASTRON dp_mux, "Purpose" and "Description", mode 0). An engine's marker stops its FIFO until all four engines have delivered theirs.

Joint j's 64 slots lie in bank j mod 4 of the filling half, at addresses 64 x (j div 4) to 64 x (j div 4) + 63. Per joint and half the aggregator keeps a count; for the filling half it also keeps the joint's smallest key and a tournament of six levels over the 64 slots, each node holding the slot of the smallest key below it (120 bits of flops a joint). While a joint fills, each vote is written to the next slot and the tournament is built as it goes. A replacement writes the new vote into the smallest key's slot and reads the smallest record of the sibling subtree at each level, seven bank cycles in all. The next vote of the same joint is decided ten cycles after a replacement, and a vote of another joint in the same bank seven cycles after it.

At the fourth marker the aggregator waits until every bank queue and update is finished, and then swaps the halves with their counts, and clears the filter's smallest keys and full flags before any engine FIFO restarts. The swap also waits while mean-shift still reads the other half. The new filling half's counts start at 0, so nothing of an older frame or from power-up is ever read. When any of the four markers has its flush bit set, the filling half is discarded instead: its counts are cleared and no pose is sent.

Mean-shift uses four kernel lanes, lane b serving the joints of bank b, one vote a cycle each, reading only the slots below the joint's count.

Frames, run, flush and loads
----------------------------

- CONTROL.run takes effect at frame boundaries. While it is clear and no frame is in progress, ``depth_ready`` is low. Once a frame has started with ``depth_sof``, the ingest accepts it through ``depth_eof`` whatever run does.
- A beat outside a frame without ``depth_sof`` is taken and dropped, and sets STATUS.geometry_error.
- A line whose beat count differs from FRAME_WIDTH / 4, or a frame whose line count differs from FRAME_HEIGHT, sets STATUS.geometry_error. The line that a flush cuts short and a flushed frame's line count are not checked. Beats past the 128th of a line are dropped. A line that ends on the first beat of a word sends the word with its upper four depths 0. The frame is still processed, with probes into missing words reading undefined depths.
- A write of 1 to CONTROL.flush ends the frame in progress, if any, as discarded: the ingest sends a flush word, the engines drop the frame's pixels that are not yet released, finish those in flight and send a marker with the flush bit, and the top discards the frame's votes and sends no pose. Later beats of that frame, up to a new ``depth_sof``, are dropped.
- Inside a frame, a first-beat flag and its sensor bit are ignored, the beat counts as a beat of the frame, and STATUS.geometry_error is set. A last beat of a frame without the last-beat-of-line flag also ends the line. Frames longer than 511 lines keep line number 511 for the rest. A flush outside a frame has no effect. After a flush, beats up to the next first beat of a frame are dropped and set STATUS.geometry_error.
- PIXELS counts four pixels for every accepted beat, in a frame or not, when the ingest takes the beat, up to five beats after the depth port accepted it. STATUS.running, frame in progress and geometry error follow the ingest in the same way. CONFLICTS adds the four markers' counts once per frame end, over two cycles; an APB write in either cycle wins and drops that frame's count. All five counters saturate at 2^32 - 1.
- DEPTH_MIN, DEPTH_MAX and FRAME_HEIGHT take effect at once. The mean-shift settings are taken when a frame's mean-shift starts.
- The swap of the vote halves waits until mean-shift has handed all 16 beats of the previous pose to the pose output.
- A load (a write of LOAD_DATA or of an engine configuration register) is taken only while run is clear, no frame is in progress, and every unit is idle: every engine's ``status_idle``, empty leaf FIFOs and vote queues, mean-shift and pose output idle. Otherwise it is refused (see the interface note). STATUS.idle is set only after the units have been idle for eight consecutive cycles, because the idle signals of the engines and of the top pass through different numbers of registers.
- Configuration registers keep the written value cut to the field width, with no range check. MS_ITERATIONS reads back as written. LOAD_DATA reads 0. A write to a read-only register is ignored without an error. A write of CONTROL with both run and flush set does both.

Resets
------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Both are active low and may be asserted at any time. Each is synchronized on both edges by a two-stage synchronizer without an asynchronous clear, so every register of a domain enters and leaves reset on the same clock edge. ``test_mode`` bypasses the synchronizers. The engines receive the top's synchronized core reset through one more register.

Each reset must last at least 32 ``clk`` cycles and 4 ``pclk`` cycles, whichever is longer. That covers both synchronizers, the engines' extra register, and the other domain's view of the handshake.

=================  ===================================================================================
Reset              Effect
=================  ===================================================================================
``rst_n`` alone    The core, engines included, returns to its reset state and register reset values. Frames in progress, votes and poses are lost; SRAM contents (models, votes) are kept but never read as results, since the vote counts start at 0. ``depth_ready`` and ``pose_valid`` are low during the reset. An APB access during it ends with ``apb_pslverr`` and no effect. After it the core side takes no request until it has seen the request low.
``presetn`` alone  The APB side returns to idle; core registers keep their values. An access in progress is dropped: a write whose request already reached the core is done exactly once, otherwise not at all. After an error completion the APB side raises no request until the acknowledge is low.
both               Both of the above.
=================  ===================================================================================

An access takes five ``pclk`` cycles from its setup phase (three wait states), and six back to back. The engines' extra reset register is not bypassed by ``test_mode``.

A transfer that the master still presents when ``presetn`` rises is served as a new access, so a write held across an APB reset can be done once before the reset and once after it. A master that abandons a transfer when it asserts ``presetn`` can still see it performed once, when its request had reached the core in the two ``pclk`` cycles that the synchronizer takes. If the core is reset after it has performed an access but before a ``pclk`` edge has sampled its acknowledge, the access ends with ``apb_pslverr``, and the reset undoes its register effects. An access whose acknowledge was sampled ends without an error, even when the core reset begins in its last three ``pclk`` cycles, and that reset undoes its register effects. In either case a LOAD_DATA beat may already have written an engine SRAM word.

An APB access that starts in the first ``pclk`` cycle after ``presetn`` rises waits with ``apb_pready`` low until the APB side leaves reset, and is then served. The core's synchronized reset ends two ``clk`` cycles after ``rst_n`` rises. An access whose setup phase is sampled at the first or second ``pclk`` edge after that ends with ``apb_pslverr`` and no effect; from the third edge on it is served. A reset shorter than the minimum can leave the handshake waiting until the next full-length reset.

Engine port budgets
-------------------

Every engine port is registered next to its pins, and each budget counts from the mean clock arrival at the engine's registers.

The broadcast and leaf paths leave the clock tree that the two levels share at the root. Of the 650 ps insertion budget, up to about 520 ps on each side is not shared, so the 5% early and late derates can cost 0.05 x 520 x 2 = 52 ps; we reserve 55 ps. The five H-tree taps may differ by 15 ps, so 70 ps of each 714 ps boundary path belongs to the clock alone. With the 21 ps setup uncertainty counted once, 623 ps is left for data across both levels.

The top's tree is padded below the spine tap to the engines' own mean insertion delay, taken with ``clk`` driven by the tap buffer, and trimmed on the routed parasitics, so the two levels' registers are clocked alike on average. The flat clock check fails where their means at SS differ by more than 5 ps. At the 650 ps insertion limit the unshared part would be 500 ps, and the derates (50 ps), the tap spread (15 ps) and the levels' difference (5 ps) take at most the 70 ps, so the reserve holds for every tree that passes the flat clock check. Run flow-5 measures the terms at SS: the root arrives at 151.5 ps and the latest sink at 576.6 ps, so the derates cost 0.05 x 425 x 2 = 42.5 ps, the taps differ by 2.3 ps and the levels' means by 0.6 ps, 45.4 ps in all.

=====================  ==========  ==========  ================================================================
Ports                  Max         Min         Split
=====================  ==========  ==========  ================================================================
inputs (broadcast,     400 ps      -45 ps      the top's clock-to-output and spine route with a fan-out of four (330 ps) plus the 70 ps of
load, credits, reset)                          clock; the engine keeps 714 - 21 - 400 = 293 ps from its pin to its register
outputs (leaf,         400 ps      -45 ps      the same split in the other direction
credits, status)
scan ports, func       400 ps      -45 ps      as the data ports
all ports, shift       4,000 ps    -45 ps      40% of the 10 ns shift period
=====================  ==========  ==========  ================================================================

The hold margin for the unshared clock at FF, about 5% of some 310 ps each way plus the 15 ps tap spread, is taken inside the engine by the -45 ps minimum delays, so the top needs no hold repair at the boundary.

Top ports carry the budgets of the requirements: ``depth_*`` and ``pose_*`` 320 ps against ``clk``, ``apb_*`` 2.5 ns against ``pclk``, drivers of BUFx4 strength and 10 fF loads. In functional mode the scan ports get 100 ps, since they carry nothing there and bits 0 to 15 pass straight through to the engines. Both resets are bounded to one period of the clock that they reset, with no hold check, and every crossing between ``pclk`` and ``clk`` is bounded to one ``clk`` period.

Floorplan
---------

Engine. The side is the square root of the cell and macro area over 0.63, plus one row of core margin on every side, rounded up to a whole number of 2.16 um steps plus 1.08 um, so that a whole number of rows fits and mirrored copies keep their pins on track: 258.12 um at LANES = 4 with the synthesized netlist of the frozen RTL (run eco-1). The twelve window banks stand in the middle as two rows of three back-to-back pairs (R0 and MY), with the crossbar slices in the 13.17 um channels between the pairs' pin edges and a 10.8 um gap between the rows. Each lane's node and leaf SRAMs face each other (node MY, leaf R0) in columns on the west and east sides, with the lane's logic between their pins. A strip about 66 um deep along the north edge holds the broadcast receiver, dispatcher and leaf transmitter. Broadcast, load and reset pins are on the north edge (M5) and leaf, status and scan pins on the east edge (M4), from 4 um off the north-east corner, on every fourth track; ``clk`` is at the north midpoint. The copies are drawn R0 (SW), MY (SE), MX (NW) and R180 (NE), so every copy's pins face the centre.

Top. The die is two engines plus the 70.2 um spine, 586.44 um square, with the engines flush with the die corners. The keep-out for the thermal and process monitor, 24 x 24 um, is centred 60 um west of the die centre on the horizontal bar, as a placement blockage and obstructions on M1 to M7 with the rows cut under it. The eight vote banks stand as four back-to-back pairs centred on the east arm, with 24.79 um channels. Depth pins are on the west edge, pose pins on the east, APB on the north, and scan, resets and test controls on the south, each group centred on its arm, with ``clk`` at the south midpoint.

Power grid. The engine has M1 and M2 rails at 0.54 um, M3 straps 0.018 um wide every 10.8 um, M5 straps 0.12 um every 5.4 um and M6 straps 0.288 um every 5.4 um, which are also its supply pins. The top adds M7 straps 0.544 um wide every 21.6 um and an M8 and M9 mesh of 2.0 um straps every 10.8 um (the widest strap that the rules allow, on the tightest pitch with 1.0 um spacing, since these layers carry only power), reaching the engines through M6 to M7 vias. Only M8 and M9 cross the keep-out. The grid is fed at bumps on a 43.2 um grid for each rail, VDD and VSS in a checkerboard; each bump is a 16 um pad over one M9 strap of its own net. The engine's abstract gives each supply strap as segments of one top M7 pitch (21.6 um), cut between the top's straps, so that the top's drop analysis, which takes a block's current at the centre of each supply shape, spreads the engine's current along its straps; with whole straps it would place all of an engine's current on the straps' midpoints.

Sizes
-----

Trial synthesis at LANES = 4 gives about 67,600 cells an engine (about 8,900 a lane) and about 54,800 at the top with the engines as black boxes. Of the accepted LANES values, 4 comes nearest to the 70,000 cells planned for an engine. With four engines the design holds about 323,000 cells before scan, clock tree and repair, and 88 SRAMs.

Clocking
--------

``clk`` enters at the midpoint of the south edge, on M7 and 0.16 um wide, with no other pin within 1 um. Our own script builds the H-tree from it: a trunk up the south arm to the root, a bar along the horizontal spine, and five taps, one beside each engine's clock pin and one for the spine. The script finds the engines, the keep-out and the spine's macros by query, places its buffers in the spine and fixes them. Every tree net from the pin to the taps' inputs is routed on M6 and M7 only, apart from the vias into the buffers' pins, under a non-default rule of 0.16 um width and 0.072 um spacing. The kit's width table has no legal width at double the minimum, so 0.16 um is the next legal width, and wires that wide need 0.072 um of spacing, a little more than double the minimum of 0.032 um. A routed-layout check (``make check-htree-top``) holds the tree's nets to these layers, this width and this rule.

- A macro is an obstacle to the bar only where its abstract obstructs M6 or M7. The vote banks obstruct M1 to M4 only, so the east half of the bar runs straight over them, and only the keep-out forces the west half around it, 14 um above the bar. The root therefore moves 14 um west of the die centre, so that both halves are 178.18 um long, and each half is one span without a repeater.
- The spine tap sits in the north arm, on a branch as long as an engine branch and with the same number of repeaters. The engine junctions drive two taps each and the spine junction one. We do not add a second load to the spine junction, since a cell there would serve no function. Instead the junctions and the spine tap are sized twice: at placement and again on the global routes, before timing repair, one buffer at a time among five sizes.
- After routing, tap buffers are swapped between threshold voltages of equal footprint, on extracted parasitics, to bring the five arrivals together. A tap's arrival is measured at the output of its tap buffer.
- Each engine builds its own tree from its ``clk`` pin. The SRAM clock pins are taken off before the tree is built and each is put back on a leaf buffer of its own beside the pin, as a sibling of the nearest register leaf.
- The top's own tree hangs below the spine tap. Its latency target is the engine's mean insertion delay at SS from the engine's timing view, reached with delay buffers next to the spine tap. It is built with a skew limit of 30 ps, so that no register, and in particular no port register, lies more than 30 ps from the top's mean arrival. Without the limit the tree builder delays some registers on purpose to help their data paths.

Targets: taps within 15 ps of each other at SS and FF; at most 650 ps from ``clk`` to any flop or SRAM clock pin and 120 ps of skew, flat across both levels; port registers within 30 ps of their level's mean arrival. The flat clock check (``make check-clock``) measures the first three from the top's ``clk`` pin with both levels' netlists and parasitics, with the BUFx4 driver on ``clk`` that the constraints give, and reports the root's arrival and each level's mean, earliest and latest arrival.
