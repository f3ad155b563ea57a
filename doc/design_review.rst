Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and a second set of cases was raised later against the plan and the requirements. Each finding below gives the failing case, its severity, the fix now in the specification, and the bench run or flow run that covers it. Bench runs are named ``LEVEL:RUN`` after the plusargs of ``tb/fve_engine_tb.sv`` and ``tb/fve_top_tb.sv``.

First review
------------

.. list-table::
   :header-rows: 1

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - 424 = 8 x 48 + 40, so slots taken from the frame's line number let line 0 of frame N+1 overwrite line 384 of frame N while lines 401 to 423 are still classified.
     - high
     - Window slots follow a line counter that runs across frames; the frame line number serves only for the bounds.
     - engine:frames, top:workload
   * - R2
     - A lane hold lets a bank output register take another lane's word, and lane-to-arbiter-to-lane with a 1,200-flop hold does not fit in 714 ps (about 810 ps at SS).
     - high
     - No barrel stall. A lost probe is re-issued on its slot's next turn with priority; the return path has a fixed latency.
     - engine:collide; placed timing of the request path at SS (``runs/engine_placement.rst``)
   * - R3
     - 16 lanes give 1.33 votes a cycle into a merge of one a cycle, and each replacement holds a bank for nine cycles.
     - high
     - Filter on all four FIFO heads against each joint's smallest kept key; one queue for each vote bank; a six-level tournament makes a replacement seven bank cycles.
     - top:votes, top:workload
   * - R4
     - A lane starting line n+1 probes line n+24 before it is written; the strict rule also drains every barrel (12.28 cycles a pixel).
     - high
     - Line n+24 is written once no pixel of line n-1 or earlier is in flight; a pixel of line n is released once line n+23 is written.
     - engine:apart, engine:ideal
   * - R5
     - With the bank taken from the line alone, a far subject's probes fall on five to seven banks: 20 to 25 cycles a pixel.
     - medium
     - bank = (n + 5 x word) mod 12.
     - engine:short, engine:workload, top:workload
   * - R6
     - A six-cycle core reset during a held APB request performs the write after the APB side has returned an error.
     - medium
     - Minimum reset length of 32 clk and 4 pclk cycles; the core side waits for the request low after reset; the APB side waits for the acknowledge low after an error.
     - top:resets
   * - R7
     - After a swap, mean-shift reads all 64 slots, most from an older frame or from power-up; an empty joint divides by zero.
     - medium
     - Counts swap with the halves; mean-shift reads only slots below the count; an empty joint gives a flagged beat.
     - top:empty
   * - R8
     - Clearing run mid-frame leaves lines unclassifiable, so idle never rises, or a load mixes two models.
     - medium
     - Run acts at frame boundaries; idle covers the window and the vote path; a flush discards a partial frame.
     - top:stopload
   * - R9
     - Under the 650 ps insertion budget about 520 ps of each side's clock is not shared, so 5% OCV costs about 55 ps.
     - low
     - Engine port budgets leave 10% of insertion less the trunk.
     - flat timing at SS and FF

Second review
-------------

.. list-table::
   :header-rows: 1

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With no frame after it, a frame's last 23 lines wait for lines that never come: no marker, no pose, and the engines never become idle, so every load is refused.
     - high
     - Once a frame's last line is written, all its remaining lines are released; probes below the frame read the background.
     - engine:frames, top:stopload
   * - S2
     - Lanes that reach frame N+1 first send its votes before another lane's last votes and marker of frame N, and the top counts them in frame N.
     - high
     - No pixel of frame N+1 is released until every lane has finished frame N and its marker is queued.
     - engine:frames, top:frames
   * - S3
     - The halves swap while votes of frame N still wait in a bank queue; the filter keeps frame N's weakest weights and drops frame N+1 votes.
     - medium
     - Swap only when every bank queue and update is done; the swap clears the filter's smallest keys and full flags.
     - top:votes, top:frames
   * - S4
     - An asynchronous reset assertion reaches the synchronous resets of the held address, data and request at different times, so a request can carry partly cleared data.
     - medium
     - Both edges of each reset pass a plain two-stage synchronizer, so a domain enters and leaves reset on one edge.
     - top:resets; crossing check
   * - S5
     - "Ties keep the older vote" needs ages that are not stored, and arrival order depends on timing, so one frame can give two poses.
     - medium
     - Votes are ranked by (weight, X, Y, Z); the filter drops only votes whose key is not above the smallest kept key. The kept set is order-independent.
     - top:votes, top:ties
   * - S6
     - A scaled offset beyond 23 lines or 63 pixels has no defined result, and forest training must match the hardware.
     - low
     - Each scaled component is clamped to +-63 pixels and +-23 lines before the frame bounds; the rule is part of the model definition.
     - engine:short, top:clamp

Review of the H-tree root
-------------------------

The implementation moved the H-tree root 6.9 um east of the centre, against the plan's west shift, so that change was reviewed against the requirements and the plan alone, on paper, with the routed figures of runs ci-1 and eco-1. Delay figures marked as estimates come from hand sums on the kit's buffer tables and the routed lengths.

.. list-table::
   :header-rows: 1

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The vote banks' abstract obstructs M1 to M4 only, and signal nets run 35.3 mm of M6 and 3.5 mm of M7 over them, so the script's bank detour is not needed. It lengthens each of the three branches by 20.9 um and puts the east repeater in the 16.2 um channel before the south-east engine's pins, at the first hot spot of the global-route congestion report.
     - medium
     - Fixed: a macro is an obstacle only on the layers that its abstract obstructs. The bar runs straight over the banks, only the keep-out detours the west half, and the root lands 14 um west of the centre, where the two 178.18 um halves balance. Each half is one span, so no repeater stands in a channel.
     - run flow-4 (``htree.rpt``); flat clock check, taps within 8.6 ps at SS and 2.0 ps at FF
   * - H2
     - The spine branch matches an engine branch in length and repeaters but not in layers or junction load. East minus west tap arrival is -3.9 ps at SS and +3.5 ps at FF, so no flavour swap brings the taps closer than about 3.7 ps at both corners. Tap sizing at placement estimates the tree's wires with M5's resistance.
     - medium
     - Fixed against the 15 ps target: the junctions and the spine tap are sized on global-route parasitics, every tree net keeps to M6 and M7, and the branch buffers' flavours are trimmed on the routed parasitics. The taps are within 2.3 ps at SS and 5.0 ps at FF. The spine junction still drives one tap where a bar junction drives two, since a second load there would be a cell without a function, and the west half alone carries the detour around the keep-out, so the taps do not move exactly together between the corners (8.6 ps at SS and 2.0 ps at FF in flow-4).
     - flat clock check, runs flow-4 and flow-5
   * - H3
     - The flat clock check times ``clk`` from an ideal edge, while the constraints and the sign-off command put a BUFx4 driver on it: every tap is about 9 ps later at SS, and the insertion about 558 ps instead of 549 ps.
     - low
     - Fixed: the flat clock check drives ``clk`` with the constraints' BUFx4. Insertion is 580.9 ps at SS and 358.4 ps at FF.
     - flat clock check, run flow-4
   * - H4
     - The derivation of the 55 ps reserve needs a shared trunk of at least 100 ps, but the root arrival is in no report (about 128 ps at SS, an estimate), and the top tree's residual latency mismatch to the engines (up to about 9 ps, measured only at SS) is not counted: at the insertion limit the clock alone would take 76 ps against 70.
     - low
     - Fixed: the flat clock check reports the root and each level's mean, and fails where the levels' means at SS differ by more than 5 ps. In flow-4 the top's registers were 14.5 ps early, because the engine's delay was taken at an ideal edge, the pads stopped half a stage short and the routed tree came out faster than its estimate. The engine's delay is now taken with the tap buffer driving ``clk`` and the pads are trimmed after routing: the means differ by 0.6 ps in flow-5 (root 151.5 ps at SS). The specification's derivation counts derates of 50 ps, taps of 15 ps and levels of 5 ps at the 650 ps limit, within the 70 ps reserve, so the engine port budgets stand.
     - flat clock check, runs release-1 (fails) and flow-5 (passes); ``runs/clock_levels.rst``
   * - H5
     - The routed root net has 23.78 um on M4 and 5.54 um on M5 at the default width, under the bank row, and the rule's 0.064 um spacing is below the layers' own minimum for wide wires.
     - low
     - Fixed: ``clk`` is an M7 pin, every tree net is held to M6 and M7 by the router's per-net layer range, and the rule's spacing is the 0.072 um that wide wires need. ``make check-htree-top`` holds the routed tree to the layers, the 0.16 um width and the rule, and fails on a bad case.
     - H-tree layer check in CI, run flow-4 (10 nets, no wire off M6 and M7 outside pin vias)
   * - H6
     - The specification gave a 247.32 um engine, a 564.84 um die, 22.7 um bank channels and 193.7 um bar halves, against 258.12, 586.44, 24.79 and 199.08 um in the build.
     - medium
     - Fixed: the specification gives the built figures and names the run.
     - run eco-1

