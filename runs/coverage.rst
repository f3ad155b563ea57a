Code coverage of both testbenches
=================================

The sign-off coverage check counts the RTL lines and branches that all runs of a level's testbench reach together, and needs 90% of each. We ran it at both levels, once with the testbenches as they stood with the ``protocol`` runs added, and once after the changes below::

    signoff run signoff/fve_engine.toml --only coverage -j 4 --out build/engine.coverage
    signoff run signoff/fve_top.toml --only coverage -j 4 --out build/top.coverage

The first pair of runs wrote to the same folders, which were then renamed ``build/engine.coverage.before`` and ``build/top.coverage.before``. Both levels were above the bar from the start. We still went through every point in ``coverage/uncovered.txt``. Where the interface or the specification lets a legal input reach the point, a run now drives it and its result is compared with the reference model. Where no legal input reaches it, the level's sign-off configuration excludes it with the reason.

Results
-------

=========  ========  ===========================  ===========================
Level      Measure   Before                       After
=========  ========  ===========================  ===========================
engine     lines     99.797% (984 of 986)         100% (979 of 979)
engine     branches  98.928% (369 of 373)         99.728% (366 of 367)
top        lines     98.681% (2,095 of 2,123)     100% (2,112 of 2,112)
top        branches  97.09% (834 of 859)          99.412% (845 of 850)
=========  ========  ===========================  ===========================

The engine testbench did not change. Its gain comes from the two exclusions alone.

New stimulus at the top
-----------------------

=====================================================  ===========  ====================================================================
Point                                                  Run          Stimulus
=====================================================  ===========  ====================================================================
``fve_dispatch``, line counter wrap on flushed lines   protocol     CONTROL.flush after twenty lines of 8 pixels, none released, then
                                                                    a full frame that must find its lines
``fve_ingest``, over-long line (five points)           geometry     a line of 260 beats with valid depths in word 63 and past the
                                                                    128th beat
``fve_load_rx``, unlisted configuration index          stopload     LOAD_DATA beats with configuration indices 3 and 12, before the
                                                                    frames of the new model
``fve_regs``, MS_ITERATIONS 0 and over 8               clamp, ties  MS_ITERATIONS 0 in ``clamp`` and 12 in ``ties``
``fve_regs``, clearing writes to the event counters    workload     a write to PIXELS, CONFLICTS, POSES and REPLACEMENTS, each read
                                                                    back as 0
``fve_reset_sync``, ``test_mode`` path                 resets       both resets with ``test_mode`` set, with ``depth_ready`` and
                                                                    ``pose_valid`` required low after the first ``clk`` edge
=====================================================  ===========  ====================================================================

The reference model raised an error on a line of more than 128 beats. It now drops the beats past the 128th and sends word 63 with the line end, as the specification's section "Frames, run, flush and loads" gives, and ``model/test_top_model.py`` has a test for it. The ``test_mode`` check fails when the testbench holds the pin at 0 during the same reset, which shows that it sees the bypass.

While trimming the top testbench for time, a first version cut the ``frames`` run to 8 lines a frame. That left ``fve_xbar`` line 180 uncovered, because only the ``frames`` run forces a window write past the probes at the top. The run went back to 16 lines a frame, with one frame fewer, and still forces such writes.

Exclusions
----------

======================  ==========================================  ==============================================================================
Module (levels)         Text                                        Why no legal input reaches it
======================  ==========================================  ==============================================================================
``fve_dispatch``        ``default: begin`` (the state machine)      the state register holds fourteen named codes and is only ever given one
(both)                                                              of them after reset
``fve_xbar`` (both)     ``write_age != 5'd31``,                     the ages count while a write or centre read waits, and the forced access
                        ``centre_age != 5'd31``                     grants them within ten and eleven cycles, so they never reach 31
``fve_meanshift_lane``  ``default: begin``                          the state register holds seven named codes and is only ever given one of
(top)                                                               them after reset
``fve_load_rx`` (top)   ``if (beat_valid && !engine_idle) begin``   the top sends a load beat only while classification is stopped and every
                                                                    engine is idle, so at this level no engine sees a beat while busy
======================  ==========================================  ==============================================================================

The two ages in ``fve_xbar`` belong to the assertions ``a_write_wait`` and ``a_centre_wait``, which check the same bounds in every run. The engine testbench covers the busy load beat in its ``loads`` run.

What stays uncovered
--------------------

These points are reachable by legal inputs, but no run reaches them, so the behaviour behind them is not checked.

- ``fve_ingest`` lines 104 and 204: a frame of 512 lines or more keeps line number 511, and the line count stops at 1023. The dispatcher takes about 57 ``clk`` cycles a line even when no pixel is valid (5,700 cycles for a 100-line empty frame of 8 pixels a line), so a 512-line frame costs about 29,000 cycles, 3.5 s of the top's 40 s, and a 1024-line frame twice that.
- ``fve_leaf_tx`` line 212 (both levels), ``fve_regs`` lines 79 and 428: saturation of the 32-bit conflict total, of CYCLES, PIXELS, POSES and REPLACEMENTS, and of CONFLICTS. Each needs 2^32 events, and CYCLES alone takes about 3 s of ``clk`` at 1.4 GHz to get there.
