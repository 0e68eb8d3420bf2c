RXEQ interface specification
============================

RXEQ equalizes sixteen NRZ lanes at 25.78125 GBd. Each lane tile (``rxeq_tile``) takes one word of 32 six-bit ADC samples per cycle of ``clk_dsp`` (805.664 MHz) and returns 32 decisions and an 8-bit phase-interpolator code. The control top (``rxeq``) holds the configuration endpoint on ``clk_mgmt`` (200 MHz), the register bus to the tiles and the reflection search. This document gives what is seen at the ports and in the registers, exactly enough to write a model or a testbench from it. The reference model in ``model/`` follows it bit for bit.

Conventions
-----------

All datapath values are integers in units of half an ADC LSB. Signed fields are two's complement. A decision bit of 1 stands for +1 and 0 for -1, and the same holds for error bits. Where a formula multiplies by a decision or an error, the bit is read as +1 or -1. ``sat(x, N)`` clamps x to the range of an N-bit signed integer. ``>>>`` is an arithmetic right shift (floor division by a power of two).

``FLOAT_TAPS`` (written T below) is the number of floating taps per lane, a constant in ``rxeq_pkg``. The planned value is 4, and the accepted range is 2 to 6. The floating-tap sum is ``VW`` bits wide, with ``VW = 10`` for T up to 4 and ``VW = 11`` for 5 or 6.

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
   ``v[n] = u[n] - sum over k < T of d[n - p_k] f_k``, with ``p_k = 96 + q_k``, 8-bit unsigned ``q_k`` and 7-bit signed ``f_k``. v is held in VW bits and never overflows, because ``|v| <= 190 + 64 T``.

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

==========  ======  ==============  ========  =========================
Quantity    Bits    Integrator      Enable    Step field
==========  ======  ==============  ========  =========================
c_pre       6       bits 17..12     ADAPT 0   STEP 2..0
c_post      6       bits 17..12     ADAPT 1   STEP 2..0
h1          7       bits 17..11     ADAPT 2   STEP 6..4
L           8       bits 17..10     ADAPT 3   STEP 14..12
f_k         7       bits 17..11     ADAPT 4+k STEP 10..8
==========  ======  ==============  ========  =========================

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

Unused bits read 0 and ignore writes. An address that is not listed reads 0 and ignores writes, and so do the TAP addresses for k >= T and the ADAPT bits 4+k for k >= T. Reading a tap returns the integrator's top bits, and reading PHASE returns ``PI_A[23:16]``, which ``pi_code`` shows one edge later.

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

The response header repeats the request's opcode, target, address and count, and puts a status in bits 27..24. A read with status done is followed by count data words. Every other response is the header alone. ``cfg_out_last`` marks the response's final word.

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
0x02     SEARCH_STATUS   RO    0 busy, 7..4 lane, 15..8 sweeps done (mod 256), 23..16 taps moved
                               (mod 256)
=======  ==============  ====  ====================================================================  =====

Reflection search
-----------------

The engine sweeps one lane at a time. It takes the next lane of the lane mask in increasing order, wrapping, starting at lane 0 after the DSP domain leaves reset, and checks ``enable`` only when it chooses a lane. It skips a lane in reset and abandons a sweep whose lane enters reset, without writing anything.

The engine keeps the selected lane's decision history from ``snp_data``. A sweep is eight passes. Pass p (0 .. 7) correlates, for each j in 0 .. 31 and delay D = 96 + 32p + j, the sum over 2^k words and their 32 symbols of ``e[n] d[n - D]``, giving C_j. After the pass each candidate gets ``m_j = min(|C_j >>> shift|, 255)`` and energy ``E_j = m_j^2``, E_j is added to the sweep sum, and the candidate competes for the T places of the kept list. A candidate enters the list only if its energy is strictly above the weakest kept one, which it replaces, so ties go to the shorter delay.

After pass 7 the mean is the sweep sum >> 8 and the threshold is ``(mean * ratio) >> 4``. A kept candidate qualifies when its energy is strictly above the threshold. The engine then takes the lane lock and reads TAP_POS_k and TAP_WT_k of every tap. First, each tap whose position equals a qualifying delay (q_k = D - 96) stays. Then, for the remaining qualifying candidates from strongest to weakest (equal energies by shorter delay), the tap with the smallest ``|f_k|`` among the taps that neither stay nor have moved in this update is chosen (equal weights by lowest index). It moves only if ``(m * scale) >> 4`` is strictly above its ``|f_k|``, by a write of D - 96 to TAP_POS_k, and otherwise the update ends. The engine then releases the lock.

The scale test keeps a tap that is cancelling a reflection, because the error taken after the floating taps shows little correlation at a position that is already cancelled.

Lane lock and order of requests
-------------------------------

The register bus carries one access at a time, and the bridge wins over the search engine when both wait. The lane lock serializes the search engine's update sequence against software packets that touch the tap registers of the same lane (addresses 0x10 to 0x1F). The engine holds the lock from its first read to its last write. A software packet to a lane whose address range touches those addresses holds the lock from its first access to its last, and releases it at the end of the packet, on an error status, or when the lane or the DSP domain enters reset. The engine waits for a lock that a packet holds, and a packet waits for a lock that the engine holds. So software sees and writes the tap set either wholly before or wholly after an update.

=====================================================  =========================================================
Case                                                   Outcome
=====================================================  =========================================================
Software writes TAP_POS_k while an update waits        the packet finishes first, and the update reads its values
Software writes TAP_WT_k during an update              the packet waits until the update ends, and its write stands
Software reads taps during an update                   the read waits, and returns the tap set after the update
Software writes ADAPT, STEP or other non-tap registers these are not locked, so the order is free
Two software packets                                   in the order of the request stream
=====================================================  =========================================================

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

The minimum length of ``rst_n`` is given in the RXEQ specification, Resets. No port accepts a transfer while the logic behind it is in reset.

Control top timing
------------------

This section gives the cycle timing of the endpoint, bridge, bus, stations and snoop chain.
