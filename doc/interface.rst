Brenta-FVE interface
====================

Brenta-FVE takes two merged depth streams, classifies every valid pixel with a 16-tree forest in four engines, keeps the strongest votes of each of 16 joints and sends one pose of 16 joints per frame. This note gives what is seen at the ports and registers of both levels, `fve_top` and the hardened partition `fve_engine`. Rules of computation (reciprocal, probes, votes, mean-shift) are in the specification, section "Computation".

All data ports use valid/ready or credits on the rising edge of `clk`. Numbers are unsigned unless marked s (two's complement). Bit ranges are inclusive.

Top ports
---------

=========================  =====  ===  ==========  ==================================================
Port                       Width  Dir  Clock       Function
=========================  =====  ===  ==========  ==================================================
``clk``                    1      in               core clock, 714 ps
``rst_n``                  1      in   async       core reset, active low
``depth_valid``            1      in   clk         a beat is offered
``depth_ready``            1      out  clk         the beat is taken when both are high
``depth_data``             64     in   clk         four 16-bit depths in mm, pixel 0 in bits 15:0
``depth_sof``              1      in   clk         first beat of a frame
``depth_eol``              1      in   clk         last beat of a line
``depth_eof``              1      in   clk         last beat of a frame (with ``depth_eol``)
``depth_sensor``           1      in   clk         sensor of the frame, read with ``depth_sof``
``pose_valid``             1      out  clk         a pose beat is offered
``pose_ready``             1      in   clk         the beat is taken when both are high
``pose_data``              64     out  clk         one joint a beat, see "Pose beat"
``pose_last``              1      out  clk         sixteenth beat of a pose
``pclk``                   1      in               APB clock, 5 ns, asynchronous to ``clk``
``presetn``                1      in   async       APB reset, active low
``apb_psel``               1      in   pclk        APB3
``apb_penable``            1      in   pclk        APB3
``apb_pwrite``             1      in   pclk        APB3
``apb_paddr``              12     in   pclk        byte address, bits 1:0 ignored
``apb_pwdata``             32     in   pclk        APB3
``apb_prdata``             32     out  pclk        APB3
``apb_pready``             1      out  pclk        APB3
``apb_pslverr``            1      out  pclk        APB3
``scan_en``                1      in               scan shift enable, 0 in functional mode
``test_mode``              1      in               1 in scan modes, bypasses the reset synchronizers
``scan_in``                20     in               chain inputs, see "Scan chains"
``scan_out``               20     out              chain outputs
=========================  =====  ===  ==========  ==================================================

Engine ports
------------

=================  =====  ===  ==========================================================
Port               Width  Dir  Function
=================  =====  ===  ==========================================================
``clk``            1      in   core clock
``rst_n``          1      in   synchronous reset, active low, registered in the top
``bcast_valid``    1      in   one broadcast word
``bcast_data``     192    in   see "Broadcast word"
``bcast_credit``   1      out  one pulse for each input FIFO slot freed
``load_valid``     1      in   one model-load beat, no back-pressure
``load_data``      48     in   see "Model-load beat"
``leaf_valid``     1      out  one leaf record
``leaf_data``      64     out  see "Leaf record"
``leaf_credit``    1      in   one pulse for each top FIFO slot freed
``status_idle``    1      out  no pixel queued, waiting or in flight, no vote pending
``status_error``   1      out  a load beat arrived while not idle (sticky until reset)
``scan_en``        1      in   scan shift enable
``test_mode``      1      in   scan modes
``scan_in``        4      in   chain inputs
``scan_out``       4      out  chain outputs
=================  =====  ===  ==========================================================

Credits
~~~~~~~

The engine's broadcast FIFO holds 8 words, and the top's leaf FIFO for each engine holds 8 records. Each credit counter starts at 8 when its reset ends. The top sends a broadcast word only when all four engines' counters are above zero, and decrements all four. An engine sends a leaf record only when its counter is above zero. A credit pulse and a send in the same cycle leave the counter unchanged. A counter never exceeds 8; a pulse at 8 is a fault of the other side and is ignored.

Formats
-------

Broadcast word
~~~~~~~~~~~~~~

=========  =====================================================================
Bits       Field
=========  =====================================================================
127:0      eight depths of 16 bits, pixel i of the word in bits 16i+15:16i; 0 is invalid
135:128    valid flags, bit i set when pixel i's depth is not 0
141:136    word position in the line (0 to 63); pixel column = 8 x word + i
150:142    line number in the frame (0 to 511)
151        sensor of the frame
152        first word of a frame
153        last word of a line
154        last word of a frame (with bit 153)
155        flush: the word carries no data, and ends the frame in progress as discarded
191:156    reserved, sent as 0 and not read
=========  =====================================================================

Model-load beat
~~~~~~~~~~~~~~~

=======  ==================================================================
Bits     Field
=======  ==================================================================
47:46    target: 0 node SRAM, 1 leaf SRAM, 2 configuration, 3 reserved (ignored)
45:44    lane (0 to LANES-1); ignored for configuration
43:36    address: SRAM word (0 to 255) or configuration index
35:34    quarter: bits 32q+31:32q of the 128-bit SRAM word
33:32    reserved, 0
31:0     data
=======  ==================================================================

Each SRAM beat writes its quarter into a 128-bit staging register of the engine. A beat with quarter 3 then writes the staging word into the addressed SRAM, so quarters 0 to 2 must come first. A configuration beat writes one engine configuration register at once.

============  ====================================  =========================
Index         Engine configuration register         Reset value
============  ====================================  =========================
0             frame width in pixels, 9:0            512
1             background depth, 15:0                20000
2             vote threshold, 10:0                  0
4, 5, 6, 7    sensor 0: CX, CY, INV_FX, INV_FY      256, 212, 45965, 45965
8, 9, 10, 11  sensor 1: CX, CY, INV_FX, INV_FY      256, 212, 45965, 45965
============  ====================================  =========================

CX is bits 9:0, CY bits 8:0 and INV_FX and INV_FY bits 15:0 of the data.

Other indices are ignored. The top writes these registers only through its own copies in `fve_regs` (see "Registers"), so both levels always hold the same values.

Node record (64 bits, two to an SRAM word)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======  =========================================================
Bits     Field
=======  =========================================================
9:0      s, first probe x offset (``ux``)
19:10    s, first probe y offset (``uy``)
29:20    s, second probe x offset (``vx``)
39:30    s, second probe y offset (``vy``)
53:40    s, threshold in mm
61:54    child pair: SRAM word of both children
62       the left child is a leaf
63       the right child is a leaf
=======  =========================================================

SRAM word p holds the pair p: the left node (result 0) in bits 63:0 and the right node in bits 127:64. The root is the left node of word 0.

Leaf record (64 bits, two to a leaf SRAM word)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Leaf SRAM word p holds the leaf for result 0 in bits 63:0 and for result 1 in bits 127:64.

=======  =========================================================
Bits     Field
=======  =========================================================
3:0      joint (0 to 15)
4        background: the pixel gives no vote
15:5     confidence, the vote's weight (0 to 2047)
31:16    s, X offset in mm
47:32    s, Y offset in mm
63:48    s, Z offset in mm
=======  =========================================================

Leaf port record
~~~~~~~~~~~~~~~~

Bit 0 tells a vote (0) from an end-of-frame marker (1).

=======  =====================================
Bits     Vote
=======  =====================================
0        0
4:1      joint
15:5     weight
31:16    s, X in mm
47:32    s, Y in mm
63:48    s, Z in mm
=======  =====================================

=======  =====================================
Bits     End-of-frame marker
=======  =====================================
0        1
1        the frame was flushed
15:2     0
47:16    bank conflicts of the frame
63:48    0
=======  =====================================

The bank-conflict count is the number of probe requests that lost arbitration during the frame, saturating at 2^32-1.

Pose beat
~~~~~~~~~

=======  ==========================================================
Bits     Field
=======  ==========================================================
3:0      joint; beats come in joint order 0 to 15
4        invalid: no votes, or zero weight under the kernel
5        converged: stopped because the shift fell to the stop value
8:6      iterations run, minus one
15:9     votes kept for the joint (0 to 64)
31:16    s, X in mm
47:32    s, Y in mm
63:48    s, Z in mm
=======  ==========================================================

Registers
---------

Registers are 32 bits, at word addresses of the 4 KB space. Unlisted bits read 0 and ignore writes. An access to an unlisted address ends with ``apb_pslverr`` and has no effect. Every access crosses to the core, so each takes several ``pclk`` cycles with ``apb_pready`` low.

=======  ================  ====  ===========  ==============================================================
Offset   Name              Type  Reset        Fields
=======  ================  ====  ===========  ==============================================================
0x000    ID                RO    0x46560001
0x004    CONTROL           RW    0            0 run; 1 flush (write 1, reads 0)
0x008    STATUS            mix   0            0 running, CONTROL.run as the ingest last took it outside a frame (RO);
                                              1 frame in progress, the ingest is inside a frame (RO); 2 idle (RO);
                                              3 load refused (W1C); 4 geometry error (W1C);
                                              5 engine error, OR of ``status_error`` (RO);
                                              6 pose pending: a frame has ended without a flush and the last beat
                                              of its pose has not been taken (RO)
0x010    FRAME_WIDTH       RWL   512          9:0 pixels, a multiple of 8, 8 to 512
0x014    FRAME_HEIGHT      RW    424          8:0 lines expected, 1 to 511
0x018    DEPTH_MIN         RW    1            14:0 smallest valid depth in mm
0x01C    DEPTH_MAX         RW    32767        14:0 largest valid depth in mm
0x020    BACKGROUND        RWL   20000        15:0 depth read by probes outside the frame or onto invalid pixels
0x024    VOTE_THRESHOLD    RWL   0            10:0 smallest confidence that votes
0x030    CX0               RWL   256          9:0 sensor 0 principal point, column
0x034    CY0               RWL   212          8:0 sensor 0 principal point, line
0x038    INV_FX0           RWL   45965        15:0 sensor 0, 2^24 / focal length in pixels
0x03C    INV_FY0           RWL   45965        15:0
0x040    CX1               RWL   256          sensor 1, as above
0x044    CY1               RWL   212
0x048    INV_FX1           RWL   45965
0x04C    INV_FY1           RWL   45965
0x050    MS_BANDWIDTH      RW    100          15:0 kernel half-width in mm
0x054    MS_ITERATIONS     RW    8            3:0 iteration limit; 0 acts as 1 and values over 8 as 8
0x058    MS_STOP           RW    2            15:0 shift in mm at or under which a joint stops
0x060    CYCLES            RC    0            31:0 ``clk`` cycles since reset or the last write
0x064    PIXELS            RC    0            31:0 pixels accepted at the depth input, counted as the ingest takes them
0x068    CONFLICTS         RC    0            31:0 sum of the engines' bank-conflict counts
0x06C    POSES             RC    0            31:0 poses whose sixteenth beat was taken
0x070    REPLACEMENTS      RC    0            31:0 votes that replaced a kept vote
0x080    LOAD_HEADER       RW    0            15:0 model-load header (bits 47:32 of the beat);
                                              18:16 engine, 0 to 3, or 4 to 7 for all four;
                                              target 2 must not be used, since engine configuration
                                              is written at its own addresses
0x084    LOAD_DATA         WO    0            31:0 sends one beat with LOAD_HEADER
=======  ================  ====  ===========  ==============================================================

RW is read and write; RO read only (writes ignored); W1C cleared by writing 1; RC read, and cleared to 0 by any write. RWL is an engine configuration register. A write to it, or to LOAD_DATA, is a load: it is taken only while classification is stopped (CONTROL.run clear and no frame in progress) and STATUS.idle is set. A load that is taken updates the top's register and sends the matching configuration beat to all four engines (for LOAD_DATA, the beat to the selected engines). A load that is refused changes nothing, sets STATUS.load_refused and ends with ``apb_pslverr``.

Where requests meet
~~~~~~~~~~~~~~~~~~~

===========================================================  ==============================================================
Case                                                         Outcome
===========================================================  ==============================================================
Two probes on one bank in one cycle, different words         one is served, the other is re-issued ten cycles later; results are unchanged
Two probes on one word of one bank in one cycle              one read serves both
Window write and probe read on one bank in one cycle         the write waits, ten cycles at most, then displaces the probes; no probe reads a line being written
APB write to a W1C or RC register while the core sets it     the core's update wins for STATUS bits; the write wins for counters (they read 0)
APB write of CONTROL.run while a frame is in progress        run is taken at once; the ingest finishes the frame through ``depth_eof`` before it stops
Model load while classification runs or any unit is busy     refused, flagged and ``apb_pslverr``; no SRAM or register changes
Swap of the vote halves while mean-shift reads               the swap waits until mean-shift has sent the pose
``pose_ready`` low                                           mean-shift, then the vote path, then the engines, then ``depth_ready`` stall in turn; nothing is lost
Broadcast credits at zero for any engine                     the ingest sends nothing; ``depth_ready`` falls once its buffer is full
Leaf credits at zero                                         the engine's lanes stall behind its vote queue; results are unchanged
Credit pulse at a full counter                               ignored
APB access while the core is in reset                        ends with ``apb_pslverr`` within five ``pclk`` cycles, no effect
APB access during the APB side's own reset                   ``apb_pready`` stays low; the access is served once that reset ends
Access in the first cycle after a reset ends                 see the specification, section "Resets"
===========================================================  ==============================================================

Scan chains
-----------

========================  ===================================================
Top ``scan_in/out`` bits  Chain
========================  ===================================================
4k to 4k+3                engine k's chains 0 to 3, passed straight through
16 to 18                  the top's own ``clk`` chains
19                        the top's ``pclk`` chain
========================  ===================================================

In the RTL, ``scan_out`` of both levels is 0; the chains are stitched after placement. The reset synchronizers stay out of the chains.
