Protocol models
===============

The engine's window is a memory shared by one writer and 2 x LANES probe ports, and its correctness rests on four ordering rules (write, release, frame and flush) and on the crossbar's replay of lost probes. We check these with two small Murphi models, run by rumur:

- ``model/window_protocol.m`` holds the messages: broadcast words with credits, the window writer, the dispatcher, the lanes, the leaf sender with its markers, and the top's leaf merge.
- ``model/barrel_replay.m`` holds the crossbar cycle by cycle: the lanes' slot tables, bank arbitration with rotating priority, shared reads, the return pipeline with the bank output registers, and window accesses that compete for a bank.

Both are reduced to the smallest size at which requests still meet, and each run finishes in under five minutes on 8 threads.

Window, dispatch and leaf order
-------------------------------

The ingest sends data words and flush words to every engine when all of them hold a broadcast credit. Each engine writes a word into its ring when the write rule allows it. The dispatcher reads the centre words in order once they may be released, and queues their valid pixels for every lane. A lane takes pixels in order into its slots and finishes them in any order, with or without a vote. The leaf sender merges the lanes' vote registers and queues the frame's marker. The top takes votes and holds each engine's marker until all engines have delivered theirs.

The ring keeps the engine's proportions. A window of W = 2R + 2 lines with reach R gives the rules below, and with W = 48 and R = 23 they are the engine's rules. Line n + R + 1 lands on the slot of line n - R - 1, which only pixels of lines n - 2R - 1 to n - 1 can probe. A pixel of line n released once line n + R is written finds every line it can probe. The ring has no spare line, so an error of one line in either rule shows at once.

=========================  ====================================  ===============================
Item                       Engine                                Model
=========================  ====================================  ===============================
reach R, window W          23 and 48 lines                       1 and 4 lines
write rule                 line n + 24 after line n - 1          line n + 2 after line n - 1
release rule               line n + 23, or the frame's last      line n + 1, or the frame's last
words a line               64                                    2 (1 with two engines)
lines a frame              1 to 511                              1 to 3, chosen by the ingest
frames, flushes            unbounded                             2 frames, at most 1 flush
engines, lanes, slots      4, 4, 10                              1, 2, 2 (or 2, 1, 1)
broadcast FIFO, top FIFO   8, 8                                  2, 1
=========================  ====================================  ===============================

A word's valid flag is chosen by the ingest, so frames and lines without valid pixels occur. A flush can come anywhere in a frame, including before its first word is complete.

The following are checked:

- Ownership. A word is never written over a line that a pixel waiting for release, queued for a lane or in a lane may still probe, nor over a centre word the dispatcher has not read.
- Data. Every line that a released pixel may probe holds that line in every word, unless it lies outside the pixel's frame. Every centre word is read from its own line.
- Order. At the top, every vote of frame N arrives after the marker of frame N - 1 and before the marker of frame N, and each marker carries the flush bit of its frame.
- Deadlock freedom. From every reachable state all frames can still finish (a rumur liveness property), no state other than the finished run is stuck, and the finished run leaves every engine idle.
- Messages. A word in a full FIFO, a credit at a full counter, a data word outside a frame, a first word inside a frame, a word out of place, or a marker of the wrong frame is an error.

Seven cover properties show that the close cases occur, for example a line written next to the oldest line still probed, a pixel released by the last-line rule, and a flushed frame's pixel finished after the flush.

Barrel and crossbar
-------------------

Each cycle the slot at the current barrel position of every lane sends the probes it still needs. A new node test sends two new probes, and a test that lost one sends only the lost one again, with priority. At each bank one request wins, in the order given by the priority pointer, and every request to the winner's word shares the read. The grant and the bank output register travel down a fixed-latency pipeline to the slot that asked, which either loads the depth or marks the probe for its next turn. A window access (a write, or a centre read of the dispatcher) takes its bank in a cycle with no probe on it, and after ten cycles of waiting ahead of every probe, as the engine now does.

Competition at a bank in one cycle involves one slot of each lane only, because all barrels turn together. What decides fairness is therefore how far the pointer moves between two turns of one slot. With the pointer moving one port a cycle, that is 10 mod 2 x LANES ports, which is 2 at four lanes, 4 at three and 2 at two. The model keeps that step.

=========================  =================  ======================  ===========================
Item                       Engine             Two-lane runs           Three- and four-lane runs
=========================  =================  ======================  ===========================
lanes, ports               4, 8               2, 4                    3, 6 and 4, 8
barrel turn                10 cycles          2 cycles                1 cycle
arbitration to depth       3 cycles           1 cycle                 in the same cycle
banks, words a bank        12, 256            2, 3 (or 1, 4)          1, 4
pointer step a turn        1 (10 mod 8 = 2    2                       4 and 2
                           before the fix)
=========================  =================  ======================  ===========================

Four cover properties show a slot holding one depth while its other probe waits, a shared read, a test losing twice and an access waiting. The model follows the lost arbitrations of lane 0 slot 0 and starts from every pointer value, which by rotation covers every port and slot. The following are checked:

- Data. A slot loads a depth only from the word of its own probe, and only for the slot and probe that asked.
- Bound. A node test loses at most PROBE_BOUND arbitrations before both its depths are held.
- Window access. An access waits at most ACCESS_BOUND cycles.

Running
-------

``make model`` runs every line of ``model/runs.txt`` through ``model/check.sh``. Each line names a model, the constants it overrides and the result it must give, either a pass or the message of the property that must fail. Runs that must fail with one property use one thread, so their traces repeat. The target stops with a message when rumur is missing, and a run that times out, does not compile or gives no result fails. The verifiers and their logs, with the traces, are left in ``build/model``.

Results
-------

The figures below are from one ``make model`` run on the development machine with 8 threads (27 passed, 0 failed, 8.5 minutes).

==========================  ===============================================  ==========  =====
Run                         Result                                           States      Time
==========================  ===============================================  ==========  =====
window_one_engine           pass                                             2,703,556   91 s
window_two_engines          pass                                             748,743     27 s
window_write_early          ownership fails                                  239,883     6 s
window_unread_ignored       ownership fails                                  110,792     2 s
window_release_early        data fails                                       105         0 s
window_no_last_lines        deadlock                                         331         0 s
window_frame_overlap        order fails (vote before the previous marker)    10,855      0 s
window_marker_early         order fails (vote after its marker)              52,580      1 s
window_flush_keeps_words    data fails                                       1,309       0 s
barrel_two_lanes            pass, bound 4                                    14,728,946  57 s
barrel_no_grant_check       data fails                                       643,473     4 s
barrel_depth_not_kept       bound fails                                      8,765,773   27 s
barrel_late_register        data fails                                       643,468     4 s
barrel_no_retry_priority    pass (the mutant survives)                       6,106,190   25 s
barrel_one_bank             pass, bound 4                                    626,610     2 s
barrel_one_bank_bound       bound 3 fails                                    562,178     2 s
barrel_one_bank_cycle       pass with rotation by cycle, bound 5             661,485     2 s
barrel_three_lanes          pass, bound 6                                    33,430      0 s
barrel_three_lanes_cycle    bound 40 fails with rotation by cycle            59,401      1 s
barrel_four_lanes           pass, bound 8                                    1,874,368   11 s
barrel_four_lanes_bound     bound 7 fails                                    1,391,543   7 s
barrel_four_lanes_cycle     bound 40 fails with rotation by cycle            2,178,538   11 s
barrel_two_words            pass, bound 1                                    1,621,000   5 s
barrel_access               pass, bound 3, access waits at most 2 cycles     16,993,135  54 s
barrel_access_probe_bound   bound 2 fails with one window access             6,376,428   16 s
barrel_access_bound         access bound 1 fails                             84,829      0 s
barrel_access_free_only     access bound 8 fails with free cycles only       11,680,001  31 s
==========================  ===============================================  ==========  =====

Findings
--------

The window model finds no error in the write, release, frame and flush rules as the specification gives them, with the readings listed under "Decisions". Every mutant of those rules fails.

The barrel model finds two faults in the crossbar rules:

- With the pointer moving one port a cycle, a probe can wait for ever at four lanes, the default. At a given barrel position the pointer then takes only every other value, so a port can stay behind re-issued probes of other lanes that keep coming back in turn. The pattern below repeats every four turns and lane 0's probe is never served. At three lanes a node test lost more than 40 arbitrations in the model. At two lanes it stays bounded (at most 5 in ``barrel_one_bank_cycle``). The engine's pointer now moves one port per barrel turn (when the barrel position wraps). A node test then loses at most 2 x LANES arbitrations, because in one of any 2 x LANES consecutive turns the pointer stands on each of its ports. The runs reach that bound at two and four lanes.
- A window access that only takes a bank in a cycle with no probe on it waits for ever while probes hit its bank every cycle. The engine now lets an access that has waited one full turn (10 cycles) take its bank in the next cycle ahead of every probe, and the probes it displaces are re-issued as usual. The access then waits at most 10 cycles. One such access cost a node test two more lost arbitrations in ``barrel_access``.

Starvation pattern at four lanes, at a barrel position where the pointer is odd. Lane 0's first probe (port 0) waits for word a of bank B. Lanes 2 and 3 send their second probes (ports 5 and 7) to bank B at words b and c, and their first probes to other banks. Each of them starts a new node test in the turn after its second probe is served, so that probe loses once as a new request and is re-issued in the next turn.

====  =======  ==============================  =====================  ======
Turn  Pointer  Re-issued on bank B             New on bank B          Served
====  =======  ==============================  =====================  ======
1     3        port 0 (a), port 7 (c)          port 5 (b)             7
2     5        port 0, port 5                  port 7 (new test)      5
3     7        port 0, port 7                  port 5 (new test)      7
4     1        port 0, port 5                  port 7 (new test)      5
====  =======  ==============================  =====================  ======

No check fails when re-issued probes lose their priority, at these sizes and with the pointer moving per turn. The priority shortens typical waits but no bound here depends on it.

Decisions
---------

The specification leaves the following open. We modelled them as stated here, and the models pass with them.

- The dispatcher reads each centre word from the window once the word may be released, not from the write path. A queue behind the write path would have to hold 24 lines of pixels. Its read needs a bank, and the crossbar in the specification has only probe ports, so we treat the centre read as a window access with the same rule as the write.
- Words written but not yet read by the dispatcher count as pixels waiting for release in the write rule, whether or not their pixels are valid (``window_unread_ignored`` fails without this).
- A lane has finished a frame only when its last vote has left its vote register for the leaf sender (``window_marker_early``).
- The frame rule is one gate at the dispatcher. No centre word of frame N + 1 is read before frame N's marker is queued.
- A flush drops the flushed frame's words that the dispatcher has not read. Pixels already released, queued or in flight are finished, and their votes go before the flushed marker.
- A flush in mid-line moves the line counter past the partial line, so the next frame starts on a line of its own. The partial line never counts as written for the release rule (``window_flush_keeps_words``).
- A flush word that reaches an engine with no frame open (the frame's first beat was taken, its first word never completed) opens and closes an empty frame, and the engine sends a marker with the flush bit for it (``window_frame_overlap``).
- All barrels turn together from reset, so exactly one slot of each lane can meet at a bank in a cycle.
- Lane k's first and second probes use crossbar ports 2k and 2k + 1. Rotation fairness depends on this numbering.

Test cases
----------

Each counterexample is a case for the benches. Line numbers are the engine's (R = 23).

- Write limit. Hold the lanes with leaf credits withheld so that the dispatcher stops on line n, and keep the broadcast full. No word of line n + 25 may be written, and the broadcast credits must stop. Run it with frames whose lines hold no valid pixel as well (``window_write_early``, ``window_unread_ignored``).
- Release limit. Slow the broadcast with gaps, use a forest with probes at +23 lines, and check every result against the reference model (``window_release_early``).
- Last lines. Send a frame followed by nothing, and a frame followed by a flush. The marker, the pose and ``status_idle`` must follow (``window_no_last_lines``).
- Bare flush. Write CONTROL.flush after a frame's first beat and before its second. The engines must send a flushed marker before any vote of the next frame, and no pose is sent (``window_frame_overlap``).
- Marker after the last vote. Use a frame of one line in which every lane votes on the last pixel in the same cycle, with leaf credits withheld for a few cycles. Every vote must precede the marker (``window_marker_early``).
- Flush in mid-line. Flush after part of a line. No pixel of the flushed frame is released after the flush, and its marker has the flush bit (``window_flush_keeps_words``).
- Lost probe with a kept depth. Put both offsets of a node on one bank at different words while another lane uses that bank. Results must match the model (``barrel_no_grant_check``, ``barrel_depth_not_kept``, ``barrel_late_register``).
- Starvation at four lanes. In a crossbar bench, drive the pattern above and check that port 0 is served within 2 x LANES + 1 turns of its first request. It fails with the pointer moving per cycle and must pass with the pointer moving per turn.
- Window access under load. Send a probe to one bank in every cycle and post a window write to that bank. The write must complete within 11 cycles (``barrel_access_free_only``).

What the models leave out
-------------------------

- The bank and address map. Each line has one place in the ring, which the map gives by construction, so the models use ring slots.
- Pixels within a word. A word stands for its eight pixels.
- Short lines, run and stop, model loads, resets, the vote filter and aggregation, and mean-shift.
- More than two frames in a run, more than one flush, and deeper FIFOs. An earlier revision with three frames and FIFOs of two explored 138 million states in 23 minutes without an error, but its liveness proof did not finish, so it was cut to two frames and FIFOs of one.
- Two engines with lines of two words. With one lane of two slots the run was stopped after 15 minutes and 96 million states, so the two-engine run has one slot and one word a line.
- In the barrel model, writes to words that a probe reads, which the release rule excludes, and a read and a write of one word in one cycle.
- The three- and four-lane runs model one barrel position, which is exact for arbitration but leaves out the pipeline, and one bank with four words. The pipeline and the data checks are covered by the two-lane runs.
- How many window accesses can meet one node test in the engine. The models check one. The write rule limits the writes during a pixel's life to about one line, and the centre reads to two, but we have not derived a tight bound.
