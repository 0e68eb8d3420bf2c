RXEQ verification plan
======================

RXEQ is verified against its reference models. ``model/gen_cases.py`` drives ``TileModel`` and ``TopModel`` with seeded stimulus and writes what the models expect, cycle by cycle, into vector files in ``tests/cases``. Two self-checking testbenches replay those files on the RTL: ``tb/rxeq_tile_tb.sv`` for the hardened tile and ``tb/rxeq_tb.sv`` for the top with its sixteen tiles. They compare every output that the model marks as known in every cycle, print each mismatch with its cycle and field, and end with ``BENCH PASS`` or ``BENCH FAIL``. A short four-state simulation in Icarus Verilog (``tests/reset_x``) checks that no control output is unknown after reset.

The testbenches contain no model of their own. All timing, arithmetic and status decisions come from the models, which follow the RXEQ interface specification, so a disagreement between RTL and model shows up as a mismatch in the first cycle where an output differs.

Vector files
------------

``python3 model/gen_cases.py`` makes every case in about 40 s on three cores, for the ``FLOAT_TAPS`` that ``rtl/rxeq_pkg.sv`` sets. A name on the command line (``tile_resets``, ``rxeq_lock``, ``reset_x``) makes only that case. The first line of each file says that it is generated, by what and with which seed, and the second says what the case does. Lanes run on ``rxeq.channel.Channel``: random NRZ symbols through a pulse with ISI, one or two reflections between 96 and 351 UI, noise and a slow phase drift. Where a case runs the phase loop, the channel's sampling phase follows the lane's ``pi_code``.

All fields are hexadecimal. A tile file has one line a ``clk_dsp`` cycle:

====================  ======================================================================
Field                 Meaning
====================  ======================================================================
``rst_n`` .. ``adc``  ``rst_n``, ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``,
                      ``adc_data``: the inputs held in the cycle before the edge
``known``             bit 0 ``dec_data``, 1 ``pi_code``, 2 ``reg_ack`` and ``reg_rdata``,
                      3 ``snp_data``, 4 the word on this line is marked
``dec`` .. ``snp``    ``dec_data``, ``pi_code``, ``reg_ack``, ``reg_rdata``, ``snp_data`` as
                      registered by the edge before
``mark``              for a marked word, the decisions it will produce, else 0
====================  ======================================================================

A top file runs on one fixed timeline, given by its ``T`` line: ``clk_dsp`` rising edges every 1242 ps on even picoseconds and ``clk_mgmt`` rising edges every 5000 ps on odd picoseconds, so the two clocks never share an edge and the model's order of events is exact. Lines come in time order:

========  ==============================================================================
Line      Fields
========  ==============================================================================
``T``     ``clk_dsp`` period and first edge, ``clk_mgmt`` period and first edge, in ps
``D``     one ``clk_dsp`` edge: the level of ``rst_n`` at the edge, the known masks of
          ``dec_data`` and ``pi_code`` (a bit a lane), then for each lane either
          ``adc,dec,pi`` or ``=`` when all three are as on the line before
``K``     lane and decisions of a marked word, which is driven on the next ``D`` line
``M``     one ``clk_mgmt`` edge: ``rst_n``, ``cfg_in_valid``, ``cfg_in_data``,
          ``cfg_in_last``, ``cfg_out_ready``, a known mask (bit 0 ``cfg_in_ready``,
          1 ``cfg_out_valid``, 2 ``cfg_out_data``, 3 ``cfg_out_last``), then the four
          outputs as registered by the edge before
========  ==============================================================================

``rst_n`` is asynchronous at the top and changes only on the ``clk_mgmt`` timeline. The testbench drives it from the ``M`` lines and checks at every ``clk_dsp`` edge that its level is the one the ``D`` line gives, which proves that the simulation keeps to the timeline the model saw.

Testbenches
-----------

Both testbenches drive inputs and sample outputs at the falling edge of the clock concerned, half a period before the rising edge that takes the inputs. Every output comes from a register, so what they sample is what the model's ``outputs()`` returned before that edge. ``scan_en`` and ``scan_in`` are held at 0, and ``scan_out`` must stay 0. Each run reads ``tests/cases/tile_NAME.txt`` or ``tests/cases/rxeq_NAME.txt`` for ``+test=NAME``, only reads files, and stops at a watchdog if the simulation does not end.

The tile clock takes its period from ``+period_ns``, rounded to whole picoseconds. At the top the case fixes the timeline, so the testbench fails a run whose ``+period_ns`` is more than 1% away from the case's 1242 ps.

The runs that a ``+verilator+rand+reset+2`` plusarg starts from random flop contents test the reset from a random state. The model marks every output unknown until its reset has taken effect, so nothing is compared before then.

Tile runs
^^^^^^^^^

==========  ==========================================================================  ========  ==================
Run         Stimulus and what it shows                                                  Covers    Case
==========  ==========================================================================  ========  ==================
workload    A channel with reflections at 132 and 233 UI, a floating tap on each,       goals     tile_workload
            every quantity and the phase loop adapting for 2,400 cycles, taps read
            back every 200 cycles, twelve marked words. Gives the figures and the
            activity for power
regs        Reset values, every address from 0x00 to 0x27 and some above written with             tile_regs
            ones and with random data and read back, INFO read-only, accesses at the
            highest rate, writes to FFE, DFE, PHASE and the taps in edges where every
            integrator updates (the write wins), a position write clearing its weight
extremes    Full-scale samples with c_pre = c_post = -32, every floating tap at -64     DR-3,     tile_extremes
            and at +63 with h1 at -64 and +63, so that v reaches its bound and the      DR-4
            tap-1 sums saturate. Each tap in turn at q = 0, 31, 32 and 255 over all 32
            symbols, then all at once. Integrators driven to their rails. The phase
            code driven across the wrap upwards and downwards
adapt       Each adapted quantity alone, then all at two steps, then the phase loop     R2-1      tile_adapt
            proportional only, with the integral, and with the c_pre term at two
            gains, on a drifting channel that follows ``pi_code``
resets      A one-cycle reset from the start state and an access in the first cycle     DR-2      tile_resets
            after it. Resets of 1, 2 and 5 cycles in mid-traffic, each followed at
            once by an access. A reset in each cycle from the one before an access's
            request to the one after its answer. A write issued in reset. Twice, taps
            and the phase set by writes with adaptation off, the clock gates left
            closed, then a one-cycle reset, decisions compared and every register read
            back
==========  ==========================================================================  ========  ==================

``resets`` also runs from a random start state.

Top runs
^^^^^^^^

==========  ==========================================================================  ========  ==================
Run         Stimulus and what it shows                                                  Covers    Case
==========  ==========================================================================  ========  ==================
workload    All sixteen lanes on their own channels, adaptation and the phase loop      goals     rxeq_workload
            configured through the request stream, the search sweeping every lane,
            register reads, marked words on every lane. Gives the figures and the
            activity for power
config      Requests to the management registers, both in one packet, to the DSP top    DR-1      rxeq_config
            registers and to lanes 0, 7, 8 and 15, 16-word packets, address wrap at
            0xFF. Every status: bad opcode, bad target, bad length (count 0 or 17, a
            write header with ``cfg_in_last``, short and long writes, a read with data
            words), target in reset for a lane and for the DSP domain, and the order
            of precedence. Gaps on the request stream and backpressure on the response
            stream, including a response held for 40 cycles
registers   Every lane, in random order, gets random values in ADAPT (phase loop                  rxeq_registers
            only), STEP, FFE, DFE, PHASE_CTRL, PHASE, the tap positions and the tap
            weights through the request stream, and its registers are read back. The
            lanes carry no samples, so their decisions show h1 and the floating taps,
            and ``pi_code`` shows the phase loop's gains. Then every lane gets random
            samples and odd c_pre, c_post, h1 and L, so that the lowest bit of u
            decides some of the signs
extremes    Full-scale samples on lanes 0, 7, 8 and 15. Lane 0 at the most negative     DR-3,     rxeq_extremes
            coefficients with every tap at -64, lane 15 at the most positive with       DR-4
            every tap at +63, at q = 0, 31, 32 and 255, written through the stream.
            Integrators at their rails on lane 7, the phase code wrapping both ways on
            lane 8
search      Lane 3 with one reflection at 200 UI: its first sweep moves a tap to q =    R2-2      rxeq_search
            104. Lane 12 with FLOAT_TAPS + 1 reflections: its first sweep puts the
            taps on the largest, and its next two sweeps, with a move scale of
            1/16, leave them there although the weakest qualifies
lock        Lane 7 swept over and over. In each sweep one software request to its tap   DR-5,     rxeq_lock
            registers (a write of TAP_POS_1 onto the reflection, a write of TAP_WT_0,   R2-3
            a read of two taps, a two-word write) reaches the bus root in a chosen
            cycle, from eight cycles before the engine takes the lane lock to three
            after it lets go, until every cycle of the update window is covered. The
            first two taps are read back after each request, which shows who came
            first. Then 16-word tap writes racing the update before, at and inside the
            window
resets      ``rst_n`` at its minimum of four ``clk_mgmt`` cycles from the start state   DR-1,     rxeq_resets
            and in mid-traffic (adaptation, sweeps, a 16-word write, a stalled          DR-2
            response). DSP_RESET alone and in mid-traffic, LANE_RESET alone with its
            neighbours answering. Each followed by an access in the first cycle it can
            be taken. Lane 5 reset during its sweep's fill, a pass and two points of
            its update, each with an access to the lane straight after, and a later
            sweep still counted. The shortest soft resets alone and together, and
            ``rst_n`` while both are set. Lanes 7 and 0 with taps written and
            adaptation off, then a lane reset, decisions compared and registers read
crossing    ``rst_n`` at its minimum length starting in each ``clk_mgmt`` cycle of a    DR-1      rxeq_crossing
            bridge transfer, from the header to the response, to lanes 7, 0 and 15,
            and in each of six cycles after a soft reset bit is written, each followed
            by an access in the first cycle the endpoint takes one
==========  ==========================================================================  ========  ==================

``resets`` and ``crossing`` also run from a random start state. Every run compares all 512 decisions and 16 phase codes where known, ``cfg_in_ready``, and the whole response stream. The lane lock run is the longest, at about 29,000 ``clk_dsp`` cycles, because a sweep can race only one software request.

Figures
^^^^^^^

The workload runs measure both figures from the pins. Decisions per cycle count the decision bits that arrive equal to the model's, over the cycles in which every lane's decisions are known, divided by the number of those cycles. The top shows 512 and the tile 32. Latency is taken from marked words. The testbench notes the cycle in which it drives a marked word and watches ``dec_data`` for that word's decisions, which the generator has made sure appear nowhere in between. It prints the largest distance, counted from the cycle in which the word is driven to the cycle in which its decisions are on the pins. That is 7 at both levels: the word is captured at the end of the cycle it is driven in and its decisions are registered six edges later, as the specification states. ``FIGURE steady_from_ns`` and ``steady_to_ns`` give the window in which the activity for power is representative.

Four-state reset check
----------------------

``tests/reset_x/run.sh`` simulates each level in Icarus Verilog 13 from all-X flop contents. The tile gets one ``clk_dsp`` cycle of reset, and the top four ``clk_mgmt`` cycles of ``rst_n`` with both clocks running. Then the bench issues reads at once: at the tile ADAPT in the first cycle and DFE later, at the top the management registers and lane 0's first four registers through the bridge. It fails if ``reg_ack`` at the tile, or ``cfg_in_ready``, ``cfg_out_valid`` or ``cfg_out_last`` at the top, is X or Z in any cycle after reset, if read data is unknown while it is valid, or if a read is not answered. The kit's own Verilog model of the ICG cell is used from ``$FLOW_HOME/platforms/asap7/verilog/stdcell``.

Icarus 13 cannot read the RTL directly. It rejects bit selects of packed-array elements indexed by loop variables and assignments of enumerated values, so the script first elaborates each level with yosys (``read_slang``, ``proc``), which lowers processes to plain Verilog and optimizes nothing. Note that Icarus 13 also reports ``$isunknown`` of a concatenation of known bits as unknown, so the bench tests one signal at a time.

The cases ``reset_x_tile_noreset`` and ``reset_x_top_noreset`` skip the reset. The script runs them every time and fails unless the check rejects them, which it does (the tile's first read is answered with unknown data, and at the top every stream control stays X). A clock gate on the tile's register bank whose enable lacks the reset term is not caught by this check, since the unknown enable lets Icarus clock the reset in. The ``resets`` runs of both testbenches catch it, from a zero and from a random start.

What is not covered here
------------------------

The testbenches do not exercise scan shift, which has its own simulation. ``snp_data`` is compared at the tile only, and at the top it shows through the search results. The decisions against the transmitted symbols, and the closed-loop quality of adaptation and the phase loop, are the model's own tests (``tests/model``) and are not measured on the RTL.

Mutants
^^^^^^^

Against the mutants that signoff draws from the RTL, the top runs catch 30 of 30 over all modules and 16 of 20 in control logic. The four control mutants that survive change no output under any input sequence that the specification allows, so no run is planned for them:

==============================  ===================================================================
Mutant                          Why no run catches it
==============================  ===================================================================
Endpoint status after the last  The in-reset status of a write's last access is never merged in. A
access of a write               bridge access is answered in reset only if its lane's reset bit is
                                set between the header and the grant. The bits change only through
                                a packet to target 17, one packet is handled at a time, the header
                                checks them, and a cleared bit reaches the root before any later
                                access can
Engine lock flag                The flag rises in the first THRESH cycle instead of the last. The
                                root uses it only to release the engine's lane lock, which is
                                already free in THRESH because it is taken at the first read's grant
Station 5 answer                The answer is held high while the station is in reset, so a false
                                answer reaches the root a few cycles after the DSP domain leaves
                                reset. Only a bridge request raised no more than three cycles after
                                that point could take it, and DSP_RESET (checked at the header) and
                                the order in which ``rst_n`` releases the domains keep requests
                                later
Station 13 reset                Stuck at 0, so stations 14 and 15 never see the DSP reset. They
                                differ only for an access to lane 14 or 15 that passes station 13
                                outwards before the reset reaches it and inwards after it has
                                passed, which needs a DSP reset of at most six cycles. DSP_RESET and
                                ``rst_n`` at their minimum give about 16 cycles
==============================  ===================================================================

The last two would show with ``rst_n`` shorter than its minimum. The specification gives no behaviour for that, so no run tests it.
