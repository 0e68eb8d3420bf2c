RXEQ interface specification
============================

RXEQ equalizes sixteen NRZ lanes at 25.78125 GBd. Each lane tile (``rxeq_tile``) takes one word of 32 six-bit ADC samples per cycle of ``clk_dsp`` (805.664 MHz) and returns 32 decisions and an 8-bit phase-interpolator code. The control top (``rxeq``) holds the configuration endpoint on ``clk_mgmt`` (200 MHz), the register bus to the tiles and the reflection search. This document gives what is seen at the ports and in the registers, exactly enough to write a model or a testbench from it. The reference model in ``model/`` follows it bit for bit.

Conventions
-----------

All datapath values are integers in units of half an ADC LSB. Signed fields are two's complement. A decision bit of 1 stands for +1 and 0 for -1, and the same holds for error bits. Where a formula multiplies by a decision or an error, the bit is read as +1 or -1. ``sat(x, N)`` clamps x to the range of an N-bit signed integer. ``>>>`` is an arithmetic right shift (floor division by a power of two).

``FLOAT_TAPS`` (written T below) is the number of floating taps per lane, a constant in ``rxeq_pkg``. It is 2, chosen by trial synthesis (see the RXEQ specification, Tile size), and the design accepts 2 to 6. The floating-tap sum is ``VW`` bits wide, with ``VW = 10`` for T up to 4 and ``VW = 11`` for 5 or 6.

In the tile register map and in the maps of targets 16 and 17, unused bits and addresses that are not listed read 0 and ignore writes, and writes to a register of type RO are ignored.

Top ports
---------

=================  ====  ========  =====  =======================================================
Port               Dir   Width     Edge   Description
=================  ====  ========  =====  =======================================================
``clk_dsp``        in    1         S      DSP clock, 1.2412 ns
``clk_mgmt``       in    1         S      management clock, 5.0 ns, asynchronous to ``clk_dsp``
``rst_n``          in    1         S      reset, asynchronous, active low
``adc_data``       in    16 x 192  N      sample s of lane L at bits 192L+6s+5 .. 192L+6s, sample 0 earliest
``dec_data``       out   16 x 32   N      decision s of lane L at bit 32L+s
``pi_code``        out   16 x 8    N      phase code of lane L at bits 8L+7 .. 8L
``cfg_in_data``    in    32        S      request stream data (``clk_mgmt``)
``cfg_in_valid``   in    1         S      request stream valid
``cfg_in_last``    in    1         S      last word of a request packet
``cfg_in_ready``   out   1         S      request stream ready
``cfg_out_data``   out   32        S      response stream data (``clk_mgmt``)
``cfg_out_valid``  out   1         S      response stream valid
``cfg_out_last``   out   1         S      last word of a response packet
``cfg_out_ready``  in    1         S      response stream ready
``scan_en``        in    1         S      scan enable, 0 in functional mode
``scan_in``        in    8         S      scan chain inputs
``scan_out``       out   8         S      scan chain outputs
=================  ====  ========  =====  =======================================================

A word moves on a stream at a rising edge of ``clk_mgmt`` where valid and ready are both high. The north pin order is given in the RXEQ specification, Pin order.

Tile ports
----------

================  ====  =====  =====  ====================================================
Port              Dir   Width  Edge   Description
================  ====  =====  =====  ====================================================
``clk_dsp``       in    1      S      DSP clock
``rst_n``         in    1      S      lane reset, synchronous to ``clk_dsp``, active low
``adc_data``      in    192    N      sample s at bits 6s+5 .. 6s
``dec_data``      out   32     N      decision s at bit s
``pi_code``       out   8      N      phase code
``reg_req``       in    1      S      register request, one cycle per access
``reg_we``        in    1      S      1 for a write
``reg_addr``      in    8      S      register address
``reg_wdata``     in    32     S      write data
``reg_ack``       out   1      S      answer, one cycle per access
``reg_rdata``     out   32     S      read data, valid with ``reg_ack``
``snp_data``      out   64     S      snoop word: error bits 63..32, decisions 31..0
``scan_en``       in    1      S      scan enable
``scan_in``       in    8      S      scan chain inputs
``scan_out``      out   8      S      scan chain outputs (tied low in the RTL)
================  ====  =====  =====  ====================================================

Every tile output is driven straight from a register.

Tile datapath
-------------

Word w holds samples ``x[32w]`` to ``x[32w+31]``, and symbol n = 32w + s is sample s of word w.

FFE
   ``u[n] = 2 x[n] + ((c_pre x[n+1] + c_post x[n-1]) >>> 4)``, with 6-bit signed ``c_pre`` and ``c_post``. u lies in -188 .. 190.

Floating taps
   ``v[n] = u[n] - sum over k < T of d[n - p_k] f_k``, with ``p_k = 96 + q_k``, 8-bit unsigned ``q_k`` and 7-bit signed ``f_k``. v is held in VW bits and never overflows, because ``abs(v) <= 190 + 64 T``.

Tap 1
   ``zp[n] = sat(v[n] - h1, 9)`` and ``zm[n] = sat(v[n] + h1, 9)``, with 7-bit signed ``h1``. The decision is ``d[n] = (zp[n] >= 0)`` when ``d[n-1]`` is 1 and ``d[n] = (zm[n] >= 0)`` when it is 0.

Error slicer
   ``z[n]`` is ``zp[n]`` when ``d[n-1]`` is 1 and ``zm[n]`` otherwise. ``e[n] = (z[n] - d[n] L >= 0)``, with the 8-bit signed data level L.

For the FFE and the LMS, ``sx[n] = (x[n] >= 0)``.

Pipeline and register sampling
------------------------------

Let E(w) be the rising edge of ``clk_dsp`` at which word w is captured from ``adc_data``. Stage k of word w is the register transfer at edge E(w) + k. A register "sampled at stage k" is read as it stands in the cycle that ends at edge E(w) + k, so a write or an integrator update made at edge E takes part from stages at edge E + 1 onwards.

=====  ========  ===============================================================================
k      Stage     Work for word w
=====  ========  ===============================================================================
0      IN        ``adc_data`` captured
1      HOLD      word w held while word w+1 is captured
2      FFE-A     FFE partial products. ``c_pre`` and ``c_post`` sampled
3      FFE-B     ``u`` registered. PRESEL: ``q_k`` sampled, decisions from words w-4 and older selected
4      FLT       ``v`` registered. ``f_k`` sampled. Decisions of word w-3 (the newest) selected
5      SPEC      ``h1`` sampled. ``zp``, ``zm``, both slicers, decisions for d[-1] = 0 and 1
6      RES       ``d`` of word w registered and driven on ``dec_data``
7      ERR       ``L`` sampled. ``e`` registered. ``snp_data`` = {e, d} of word w
8      SUM       sign-product sums of word w registered
9      INT       adapt enables and steps sampled. Integrators and the phase filter updated
10     PI        ``pi_code`` register takes the phase accumulator's bits 23..16
=====  ========  ===============================================================================

So ``dec_data`` shows word w's decisions from edge E(w) + 6, six cycles after capture. ``snp_data`` shows word w from edge E(w) + 7. The word's first symbol uses ``x[32w-1]`` from word w-1 and its last uses ``x[32w+32]`` from word w+1. The decision ``d[32w-1]`` that resolves symbol 0 comes from the RES register of word w-1. The value of q_k sampled at PRESEL is carried with the word to FLT and to the LMS of f_k.

Adaptation
----------

Each adapted quantity has an 18-bit signed integrator. Its tap is the integrator's top bits:

==========  ======  ==============  ==========  =========================
Quantity    Bits    Integrator      Enable      Step field
==========  ======  ==============  ==========  =========================
c_pre       6       bits 17..12     ADAPT 0     STEP 2..0
c_post      6       bits 17..12     ADAPT 1     STEP 2..0
h1          7       bits 17..11     ADAPT 2     STEP 6..4
L           8       bits 17..10     ADAPT 3     STEP 14..12
f_k         7       bits 17..11     ADAPT 4+k   STEP 10..8
==========  ======  ==============  ==========  =========================

At SUM, each quantity gets the sum over the word's 32 symbols of one sign product, each +1 or -1:

==========  ==========================================
Quantity    Sign product for symbol n
==========  ==========================================
c_pre       ``-e[n] sx[n+1]``
c_post      ``-e[n] sx[n-1]``
h1          ``e[n] d[n-1]``
L           ``e[n] d[n]``
f_k         ``e[n] d[n - p_k]``
==========  ==========================================

The sum S lies in -32 .. 32. At INT, an enabled integrator becomes ``sat(I + (S << step), 18)``. A disabled integrator holds. The bit ``d[n - p_k]`` is the one that FLT selected for that symbol.

Phase detector and filter
-------------------------

The Mueller-Müller detector gives ``t[n] = e[n] d[n-1] - e[n-1] d[n]`` for each symbol, and SUM registers the word's sum ``TD`` (-64 .. 64). ``e[32w-1]`` and ``d[32w-1]`` come from word w-1.

At INT, when ADAPT bit 10 is set, the filter input is ``P = TD + cgain (c_pre - c_target)``, with c_pre as sampled at INT. The filter then updates its 20-bit integral ``PI_I`` and 24-bit accumulator ``PI_A``, both from their old values:

* ``PI_I <- sat(PI_I + (P << ki), 20)``
* ``PI_A <- (PI_A + (P << kp) + (PI_I >>> 8)) mod 2^24``

With bit 10 clear both hold. ``pi_code`` is a separate register that takes ``PI_A[23:16]`` at every edge. The term in c_pre ties the loop to one sampling phase. Without it the LMS of c_pre and h1 cancels the detector's mean output at any phase (see the RXEQ specification, Phase loop).

Tile register access
--------------------

A request is presented on ``reg_req``, ``reg_we``, ``reg_addr`` and ``reg_wdata`` for exactly one cycle, and is registered by the tile at the edge ending that cycle (edge R). At edge R + 1 the tile performs the access: a write updates its register, and ``reg_ack`` rises for one cycle with ``reg_rdata``. A read returns the register as it stood in the cycle between edges R and R + 1. ``reg_rdata`` is 0 with the ack of a write. Requests come at most one every three cycles. A request whose edge R falls while ``rst_n`` is low is dropped and never answered, and so is one whose access edge R + 1 falls in reset.

When a write and an integrator or filter update meet at one edge, the write wins and the update of that word is lost.

Tile register map
-----------------

The TAP addresses for k >= T and the ADAPT bits 4+k for k >= T read 0 and ignore writes. Reading a tap returns the integrator's top bits, and reading PHASE returns ``PI_A[23:16]``, which ``pi_code`` shows one edge later.

=======  =============  ====  ===========================================================  ============
Addr     Name           Type  Fields                                                       Reset
=======  =============  ====  ===========================================================  ============
0x00     ADAPT          RW    0 c_pre, 1 c_post, 2 h1, 3 L, 4+k f_k, 10 phase loop          0
0x01     STEP           RW    2..0 FFE step, 6..4 h1 step, 10..8 floating step,             0
                              14..12 level step
0x02     FFE            RW    5..0 c_pre, 13..8 c_post                                      0
0x03     DFE            RW    6..0 h1, 15..8 L                                              L = 64
0x04     PHASE_CTRL     RW    2..0 kp, 6..4 ki, 11..8 cgain (signed), 21..16 c_target        0
                              (signed)
0x05     PHASE          RW    7..0 phase code                                               0
0x06     INFO           RO    3..0 FLOAT_TAPS                                               T
0x10+k   TAP_POS_k      RW    7..0 q_k                                                      0
0x18+k   TAP_WT_k       RW    6..0 f_k                                                      0
=======  =============  ====  ===========================================================  ============

Writes to a tap load its integrator with the tap value in the top bits and zeros below, and a write to FFE or DFE loads both taps that it holds. A write to TAP_POS_k also clears f_k's integrator at the same edge. Words that sampled the old q_k at PRESEL still update f_k after that edge, at their own INT. A write to PHASE loads ``PI_A`` with the code in bits 23..16 and zeros below, and clears ``PI_I``.

Tile reset
----------

``rst_n`` low at a rising edge puts every register of the bank, every integrator, ``PI_I``, ``PI_A`` and the ``pi_code`` register to its reset value at that edge. The datapath registers have no reset and keep computing, so ``dec_data`` and ``snp_data`` go on following the inputs with the reset taps. Every clock gate's enable is ORed with the reset, so one cycle of reset is enough for the tile alone. Because the taps are 0 after reset, the decisions no longer depend on the state from before it once word w with E(w) after the reset has reached RES.

Configuration packets
---------------------

The endpoint takes one request packet at a time and answers each with exactly one response packet, in order. A request starts with a header word:

=======  =========  ===========================================================
Bits     Field      Meaning
=======  =========  ===========================================================
31..28   opcode     1 write, 2 read, any other value is a bad opcode
27..21   reserved   ignored
20..16   target     0 .. 15 lane tile, 16 DSP top registers, 17 management registers
15..8    address    first register address
7..0     count      number of registers, 1 to 16
=======  =========  ===========================================================

A write request carries count data words after the header, the last with ``cfg_in_last``. A read request is the header alone, with ``cfg_in_last``. Word i of the packet goes to address + i, modulo 256.

The response header repeats the request's opcode, target, address and count, and puts a status in bits 27..24. Bits 23..21 are 0. A read with status done is followed by count data words. Every other response is the header alone. ``cfg_out_last`` marks the response's final word.

======  ==================  =======================================================================
Code    Status              Cause
======  ==================  =======================================================================
0       done                every access made
1       bad opcode          opcode not 1 or 2
2       bad target          target above 17
3       bad length          count 0 or above 16, or the packet's length does not match
4       target in reset     the target is in reset at the header, or an access found it in reset
======  ==================  =======================================================================

The first status that applies, in the order of the table, is returned. With bad opcode, bad target or a bad count in the header, the endpoint takes the rest of the packet up to ``cfg_in_last`` without acting on it. For a write it issues each data word as an access when it takes the word, while the status is still done. If ``cfg_in_last`` comes before word count, the status is bad length and the words already taken have been written. If word count lacks ``cfg_in_last``, all count words are written, the words after it are taken up to ``cfg_in_last`` and dropped, and the status is bad length. A read header without ``cfg_in_last`` is bad length, and the endpoint takes words up to ``cfg_in_last`` and makes no access. Once an access returns "in reset", the status is target in reset and no further access of that packet is made.

The endpoint accepts the next header only after the last word of the previous response has been taken. ``cfg_in_ready`` is low while the management domain is in reset.

Management registers (target 17)
--------------------------------

These live in the ``clk_mgmt`` domain and are reset only by ``rst_n``.

=======  ===========  ====  ===============================================  =====
Addr     Name         Type  Fields                                           Reset
=======  ===========  ====  ===============================================  =====
0x00     DSP_RESET    RW    0 DSP-domain soft reset                          0
0x01     LANE_RESET   RW    15..0 lane soft reset, bit L for lane L           0
=======  ===========  ====  ===============================================  =====

DSP top registers (target 16)
-----------------------------

These live in the ``clk_dsp`` domain and are reset with it.

=======  ==============  ====  ====================================================================  =====
Addr     Name            Type  Fields                                                                Reset
=======  ==============  ====  ====================================================================  =====
0x00     SEARCH_CTRL     RW    0 enable, 31..16 lane mask                                            0
0x01     SEARCH_CFG      RW    3..0 window exponent k, 7..4 energy shift, 15..8 ratio (unsigned,     0
                               1/16 units), 23..16 move scale (unsigned, 1/16 units)
0x02     SEARCH_STATUS   RO    0 busy, 7..4 lane, 15..8 sweeps done (mod 256), 23..16 taps moved     0
                               (mod 256). Busy is set at the edge that selects a lane and cleared
                               at the edge where the sweep ends or is dropped. A dropped sweep that
                               waits for an answer clears it at the edge where that answer reaches
                               the engine. Lane is the lane selected last
=======  ==============  ====  ====================================================================  =====

Reflection search
-----------------

The engine sweeps one lane at a time. It takes the next lane of the lane mask in increasing order, wrapping, starting at lane 0 after the DSP domain leaves reset, and checks ``enable`` only when it chooses a lane. It skips a lane in reset and abandons a sweep whose lane enters reset, without writing anything.

The engine keeps the selected lane's decision history from ``snp_data``. A sweep is eight passes. Pass p (0 .. 7) correlates, for each j in 0 .. 31 and delay D = 96 + 32p + j, the sum over 2^k words and their 32 symbols of ``e[n] d[n - D]``, giving C_j. After the pass each candidate gets ``m_j = min(|C_j >>> shift|, 255)`` and energy ``E_j = m_j^2``, E_j is added to the sweep sum, and the candidate competes for the T places of the kept list. A candidate enters the list only if its energy is strictly above the weakest kept one, which it replaces (of equally weak ones, the one with the longest delay), so ties go to the shorter delay.

After pass 7 the mean is the sweep sum >> 8 and the threshold is ``(mean * ratio) >> 4``. A kept candidate qualifies when its energy is strictly above the threshold. The engine then takes the lane lock and reads TAP_POS_k and TAP_WT_k of every tap. First, each tap whose position equals a qualifying delay (q_k = D - 96) stays. Then, for the remaining qualifying candidates from strongest to weakest (equal energies by shorter delay), the tap with the smallest ``|f_k|`` among the taps that neither stay nor have moved in this update is chosen (equal weights by lowest index). It moves only if ``(m * scale) >> 4`` is strictly above its ``|f_k|``, by a write of D - 96 to TAP_POS_k, and otherwise the update ends. The engine then releases the lock.

A position whose reflection a tap already cancels shows little correlation, because the error is taken after the floating taps, so it does not normally qualify and its tap does not stay. Since m is at most M = min(2^(k+5-shift), 255), or M = 1 for a shift above k + 5, a tap with ``|f_k|`` of at least ``(M * scale) >> 4`` is never moved. A weaker tap moves when a candidate qualifies with ``(m * scale) >> 4`` above its ``|f_k|``, so the ratio must keep noise candidates below the threshold, and the scale must fail the test for the weak candidates that still qualify. As an example, the top testbench's search run (``+test=search``, see the RXEQ verification plan, Top runs) uses k = 5, shift 3, ratio 255 and scale 1 on lane 12, whose channel has a main cursor of 16 LSB and reflections of 0.20 at 110 UI, -0.17 at 150 UI and 0.05 at 320 UI. The first sweep places the two taps on the larger reflections, and the next two sweeps leave them there. Their weights (6 and -5) are below the bound of (128 * 1) >> 4 = 8, and the reflection at 320 UI qualifies but is too weak to pass the scale test.

Lane lock and order of requests
-------------------------------

The register bus carries one access at a time, and the bridge wins over the search engine when both wait. The lane lock serializes the search engine's update sequence against software packets that touch the tap registers of the same lane (addresses 0x10 to 0x1F). The engine holds the lock from its first read to its last write. A software packet to a lane whose address range touches those addresses holds the lock from its first access to its last, and releases it at the end of the packet, on an error status, or when the lane or the DSP domain enters reset. The engine waits for a lock that a packet holds, and a packet waits for a lock that the engine holds. So software sees and writes the tap set either wholly before or wholly after an update.

=======================================================  ============================================================
Case                                                     Outcome
=======================================================  ============================================================
Software writes TAP_POS_k while an update waits          the packet finishes first, and the update reads its values
Software writes TAP_WT_k during an update                the packet waits until the update ends, and its write stands
Software reads taps during an update                     the read waits, and returns the tap set after the update
Software writes ADAPT, STEP or other non-tap registers   these are not locked, so the order is free
Two software packets                                     in the order of the request stream
=======================================================  ============================================================

Resets
------

``rst_n`` enters each clock domain through a two-stage synchronizer and acts there as a synchronous reset. The DSP domain is in reset while the synchronized ``rst_n`` is low or DSP_RESET is set. Lane L is in reset while the DSP domain is or LANE_RESET bit L is set. The soft reset bits reach the DSP domain through synchronizers and reach each tile through the station pipeline, so a tile's reset never clears its own reset bit.

=================  ==============================================================================================
Reset              Effect
=================  ==============================================================================================
``rst_n``          every domain; management registers cleared, streams idle, ``cfg_in_ready`` low until released
DSP_RESET          bus, stations, search engine, DSP top registers and all tiles. Requests to targets 0 to 16 get
                   target in reset. The management domain and its registers go on
LANE_RESET bit L   tile L only. Its station answers accesses with "in reset" and drops writes, the engine skips L
=================  ==============================================================================================

The minimum length of ``rst_n`` is given in Control top timing, Reset distribution. No port accepts a transfer while the logic behind it is in reset.

Control top timing
------------------

The endpoint, the management registers and the management side of the bridge run on ``clk_mgmt``. The rest of the top runs on ``clk_dsp``: the DSP side of the bridge, the bus root with the DSP top registers, the sixteen stations with their snoop stages, and the search engine. Every top output is driven straight from a register. Below, "at edge E" means that a register takes its new value at edge E, so the value is seen in the cycle after E.

Crossings
^^^^^^^^^

A level that crosses between the clocks passes a two-flop synchronizer. The first two edges of the receiving clock after the change load the synchronizer, and logic acts on it at the third edge. This is the exact rule of the model, in which the two clocks never share an edge. In silicon a change close to an edge can be caught one cycle early or late, which the handshakes tolerate. Only two kinds of signal cross: levels through ``rxeq_sync`` (the resets, the soft reset bits and the bridge's request and acknowledge), and the bridge's request fields and answer, which are held stable while their qualifier is high.

Configuration endpoint
^^^^^^^^^^^^^^^^^^^^^^

The endpoint handles one packet at a time. It raises ``cfg_in_ready`` when it can take a word and act on it at once, so a word is never taken and then left waiting. Let H be the edge that takes the header, D the edge that takes a data word, and C the edge at which a bridge access completes (see the bridge below).

==========================================  ==================================================================
Step                                        Timing
==========================================  ==================================================================
Header                                      Taken while ``cfg_in_ready`` is high. The status is decided at H
                                            from the header, ``cfg_in_last`` and the reset bits as they stood
                                            before H
Write word, target 17                       The register is written at D, and ``cfg_in_ready`` stays high
Write word, targets 0 to 16                 The bridge request is raised at D. ``cfg_in_ready`` is low from D
                                            and high again from the access's C
Read, target 17                             Register address + i is read at edge H + 1 + i
Read, targets 0 to 16                       Access 0 is raised at H, and access i + 1 at the C of access i
Drain (error status)                        ``cfg_in_ready`` high, words taken and dropped up to ``cfg_in_last``
Response                                    The header is loaded at Z + 1, where Z is the edge that ends the
                                            request: H for an error header with ``cfg_in_last``, the edge that
                                            takes the last word of a drained packet or of a write to target
                                            17, the edge that reads the last register of a read of target 17
                                            (H + count), the C of the packet's last access, or the C of an
                                            access answered in reset. Then one word an edge while
                                            ``cfg_out_ready`` is high
Next header                                 ``cfg_in_ready`` rises at the edge that takes the response's last
                                            word, so the next header can be taken at the following edge
==========================================  ==================================================================

While the management domain is in reset, ``cfg_in_ready`` and ``cfg_out_valid`` are low and ``cfg_out_data`` and ``cfg_out_last`` are 0. ``cfg_in_ready`` rises at the first edge after the synchronized reset is released. A word taken in the two cycles before the synchronized reset acts is lost with its packet.

Every access of a packet to a lane tile whose address range touches 0x10 to 0x1F carries a lock flag. Each of them except the packet's last also carries a hold flag. The last is the count-th access, or the write of the word that has ``cfg_in_last``.

Bridge
^^^^^^

The bridge carries one access at a time with a four-phase handshake. Its request fields (write flag, target, address, write data, lock and hold) are loaded with the request and held until it falls. The read data and the in-reset flag are loaded with the acknowledge and held until it falls.

=====  ======================================  =====================================================================
Phase  Edge                                    Action
=====  ======================================  =====================================================================
1      ``clk_mgmt`` edge Q                     Request rises with its fields
       third ``clk_dsp`` edge after Q (B)      DSP side takes the fields and asks the bus root from the cycle after B
2      ``clk_dsp`` edge Y + 1                  Acknowledge rises with read data and in-reset flag (Y: root answer)
       third ``clk_mgmt`` edge after Y + 1     Endpoint takes the read data and the flag, and the request falls
3      third ``clk_dsp`` edge after that       Acknowledge falls
4      third ``clk_mgmt`` edge after that (C)  Access complete. The next request may rise at C
=====  ======================================  =====================================================================

The management side never raises a request while the acknowledge it sees is high. As an example, a read of lane 7 takes seven ``clk_dsp`` cycles from B to Y + 1 and eight ``clk_mgmt`` cycles (40 ns) from Q to C. A read of lane 0 takes 14 ``clk_dsp`` cycles more and eleven ``clk_mgmt`` cycles in all.

Register bus and stations
^^^^^^^^^^^^^^^^^^^^^^^^^

The bus root sits in the middle of the strip. It drives station 7 and station 8 together. Stations 7 to 0 follow one another westwards and stations 8 to 15 eastwards, one register stage each, so lane L is h stations from the root, with h = 8 - L for L up to 7 and h = L - 7 from 8 on. Each station contains its lane's snoop stage.

The root grants at most one access at a time. At an edge X where no access is open and the DSP domain is not in reset, it grants the waiting bridge access, or else the waiting engine access. A bridge access with the lock flag is passed over while the engine holds the lock of its lane, and an engine access is passed over while a packet holds the lock of the engine's lane. The root answers its own registers (target 16) at X + 1: a write takes effect at X + 1 and a read returns the register as it stood before it. For a lane the timing is:

=================================  ================================================================================
Edge                               Event for an access to lane L granted at X
=================================  ================================================================================
X + h                              Station L takes the access. If its lane reset bit is set it makes no request.
                                   Otherwise ``reg_req``, ``reg_we``, ``reg_addr`` and ``reg_wdata`` come from its
                                   registers for one cycle
X + h + 1                          Tile registers the request (edge R)
X + h + 2                          Tile makes the access and raises ``reg_ack``
X + h + 3                          Station registers its answer
X + 2h + 3 (Y)                     Root registers the answer, having passed one register in each station on the way
Y + 1                              The requester takes the answer. The root can grant again from Y + 1
=================================  ================================================================================

So an access takes 5 cycles from X to Y at lanes 7 and 8, and 19 cycles at lanes 0 and 15. The tile sees a request at most once every six cycles.

A station answers "in reset" at X + h + 3 when its lane reset bit was set at X + h, and also when the tile does not raise ``reg_ack`` at X + h + 2, which happens exactly when the tile's ``rst_n`` is low at X + h + 2. A write answered "in reset" has no effect. The station's own control state is reset only with the DSP domain, so an access to a lane in reset always gets its answer.

The lane lock is state of the root. A packet's lock is taken at the grant of an access with the lock flag. It is released at the edge Y of an access without the hold flag or answered in reset, and at any edge where the root sees that lane in reset. The engine's lock is taken at the grant of its first read. It is released at the edge after the engine ends its update, and also when the root sees the lane in reset.

Snoop chain
^^^^^^^^^^^

The engine's select register (a lane and a valid bit) is passed outwards one station a cycle, so station L sees a selection made at edge A from A + h. Each station registers the selected tile's ``snp_data``, or zero, ORed with the word from the station beyond it, and the engine's input register in the middle ORs the two halves. A ``snp_data`` value that tile L registers at edge t is in the engine's input register at t + h + 1. Word w of lane L, shown on ``snp_data`` from E(w) + 7, therefore reaches it at E(w) + h + 8. The first word of a newly selected lane arrives at A + 2h + 1.

Search engine
^^^^^^^^^^^^^

The engine's clock is gated off while it has no lane selected and ``enable`` is clear. The gate is open while the DSP domain is in reset. A sweep runs through these phases:

==================  ====================  ====================================================================
Phase               Length (cycles)       Work
==================  ====================  ====================================================================
Scan                1 for each lane       While ``enable`` is set the engine looks at one lane a cycle, from
                    looked at             the lane after the last one selected. At the edge A where that lane
                                          is in the mask and not in reset it selects it and takes SEARCH_CFG
Fill                32                    the twelve-word history fills with the new lane's words
Pass p              4 x 2^k               correlation of 2^k words, one every fourth cycle
Energies            37                    32 candidates through the squarer, one a cycle, in order of delay
Threshold           5                     mean, threshold and the qualifying flags, after pass 7 only
Update              by bus timing         lock, reads and moves
==================  ====================  ====================================================================

Pass 0 starts at edge P0 = A + 32 and pass p + 1 at P(p+1) = Pp + 4 x 2^k + 37. Pass p takes every fourth word that enters the engine's input register, those of edges Pp - 1, Pp + 3 and so on up to Pp + 4 x 2^k - 5. For each such word w it correlates the errors of w with the decisions of words w - 3 - p and w - 4 - p, which the history holds, at eight delays a cycle over four cycles. This lets eight counters and adders serve the 32 delays. The energies of pass p are in the sweep sum and the kept list at edge Pp + 4 x 2^k + 37. After pass 7 the threshold and the qualifying flags are registered at edge T0 = P7 + 4 x 2^k + 42, where the first read is raised.

The update raises one access at a time, each at the edge where the previous answer reaches the engine (Y + 1 of that access): first TAP_POS_0 to TAP_POS_T-1, then TAP_WT_0 to TAP_WT_T-1. After the last read, each remaining candidate takes three edges, from the edge after the one at which the answer reaches the engine: one picks the candidate and its tap, one forms m times scale, and one makes the scale test and raises the write. The next candidate's three edges start at the edge after the write's answer reaches the engine. The update ends at a pick that finds no candidate or no free tap (Y + 2 of the last read or write), or at a failed test (Y + 4). At that edge the engine counts the sweep and drops its lock, which the root frees at the next edge. A move is counted when its write is answered done. For lane 0 with four taps, eight reads and one move hold the lock for about 200 cycles.

At any edge where the selected lane is in reset, as the root sees it, or an access of the update is answered in reset, the engine drops the sweep. It first waits for the answer of an access that is granted or open. The sweep is not counted and the next scan starts from the lane after it. The energies of the dropped sweep that are still in the squarer's pipeline are discarded at the drop, so that none reaches the sweep sum or the kept list of the next sweep, which can select its lane at the next edge.

Reset distribution
^^^^^^^^^^^^^^^^^^

``rst_n`` passes a two-flop synchronizer in each domain. In ``clk_mgmt`` its output is the synchronous reset of the endpoint, the management registers and the bridge's management side, which act at the third edge after ``rst_n`` changes. In ``clk_dsp`` the synchronized ``rst_n``, DSP_RESET and LANE_RESET (each bit through its own synchronizer, held clear while the synchronized ``rst_n`` is low) set one register of DSP-domain reset and sixteen registers of lane reset. The DSP reset acts in the bus root, the bridge's DSP side and the search engine at the fourth ``clk_dsp`` edge after ``rst_n`` or DSP_RESET changes. The root passes the DSP reset and the lane resets on through the stations with the accesses, so station L and the ``rst_n`` of tile L follow the root by h cycles. A lane's reset bit acts in the root and the engine at the fourth ``clk_dsp`` edge after the write of LANE_RESET and in tile L at edge 5 + h after it. Because a reset and an access travel the stations together, a station sees a lane's reset exactly as the root saw it when it granted the access.

The management side clears a raised request no later than the third ``clk_mgmt`` edge after ``rst_n`` falls, and at that edge it also clears the reset bits. The DSP side's synchronizers of the reset bits sample again from the third ``clk_dsp`` edge after ``rst_n`` rises, once the synchronized ``rst_n`` has released them, and its request synchronizer, held by the DSP reset one register later, from the fourth. Both must find the cleared values, which takes a low time of more than 3 x 5.0 - 2 x 1.2412 = 12.5 ns. The gated clocks, the station pipeline and the tiles need less, since each acts on one cycle of reset and the stations carry the reset as a pulse of its own length. ``rst_n`` must therefore be low for at least four ``clk_mgmt`` cycles (20 ns). The DSP domain then leaves reset at the fourth ``clk_dsp`` edge after the rise (at most 4 x 1.2412 = 4.96 ns) and the management domain at the third ``clk_mgmt`` edge (at least 2 x 5.0 = 10 ns), so the first access after a reset finds the DSP side running. The 5 ns between them shrinks only by the skew between the two synchronizers' clocks, which is tens of ps.
