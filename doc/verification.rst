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
drop        Lanes 3 and 4 in the mask, lane 3 at +20 in every sample. Lane 3 is put in  R2-2      rxeq_drop
            reset while two energies of its pass 3 are in the squarer, and lane 4 is
            selected at the next edge. Then a drop in the correlation cycles of a
            pass, and one in the energy stage with the search disabled, the engine's
            clock gated and the search enabled again. After each, lane 4's sweep runs
            and its tap registers are read back. Only the mended top runs it (RXEQ
            integration guide, Releases)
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

The workload runs measure both figures from the pins. Decisions per cycle count the decision bits that arrive equal to the model's, over the cycles in which every lane's decisions are known, divided by the number of those cycles. The top shows 512 and the tile 32. Latency is taken from marked words. The testbench notes the cycle in which it drives a marked word and watches ``dec_data`` for that word's decisions, which the generator has made sure appear nowhere in between. It prints the largest distance, counted from the cycle in which the word is driven to the cycle in which its decisions are on the pins. That is 7 at both levels, the pin-to-pin latency given in the RXEQ specification (Rates and latency). The word is captured at the end of the cycle in which it is driven, and its decisions are registered six cycles after capture. ``FIGURE steady_from_ns`` and ``steady_to_ns`` give the window in which the activity for power is representative.

Four-state reset check
----------------------

``tests/reset_x/run.sh`` simulates each level in Icarus Verilog 13 from all-X flop contents. The tile gets one ``clk_dsp`` cycle of reset, and the top four ``clk_mgmt`` cycles of ``rst_n`` with both clocks running. Then the bench issues reads at once: at the tile ADAPT in the first cycle and DFE later, at the top the management registers and lane 0's first four registers through the bridge. It fails if ``reg_ack`` at the tile, or ``cfg_in_ready``, ``cfg_out_valid`` or ``cfg_out_last`` at the top, is X or Z in any cycle after reset, if read data is unknown while it is valid, or if a read is not answered. The kit's own Verilog model of the ICG cell is used from ``$FLOW_HOME/platforms/asap7/verilog/stdcell``.

Icarus 13 cannot read the RTL directly. It rejects bit selects of packed-array elements indexed by loop variables and assignments of enumerated values, so the script first elaborates each level with yosys (``read_slang``, ``proc``), which lowers processes to plain Verilog and optimizes nothing. Note that Icarus 13 also reports ``$isunknown`` of a concatenation of known bits as unknown, so the bench tests one signal at a time.

The cases ``reset_x_tile_noreset`` and ``reset_x_top_noreset`` skip the reset. The script runs them every time and fails unless the check rejects them, which it does (the tile's first read is answered with unknown data, and at the top every stream control stays X). A clock gate on the tile's register bank whose enable lacks the reset term is not caught by this check, since the unknown enable lets Icarus clock the reset in. The ``resets`` runs of both testbenches catch it, from a zero and from a random start.

Formal checks
-------------

Five control mutants survive the top runs (see Mutants below). Formal checks show that none of them can change an output under the inputs that the specification allows, and prove the search engine's shadow registers of ``count``. The checks run in SymbiYosys on the RTL as yosys reads it through ``read_slang``. Most of them prove with ABC's ``pdr``, after ``scorr`` in the bus and crossing checks. The search miter uses k-induction in yices instead.

``make formal`` runs ``tests/formal/run.sh``. It runs three checks at a time on cores 12 to 14, and ``FORMAL_CPUS`` can name other cores. Each check runs in its own folder ``build/formal/FILE_TASK`` with a limit of 900 s, and ``build/formal/summary.txt`` lists every result with its time. A proof counts only when its result is PASS.

Every check file also has bad cases, which must fail with a counterexample on a named assertion. A bad case is either a mutant copy of one RTL file, written by ``tests/formal/mutate.sh``, or an environment weaker than the specification's. The run fails if a tool is missing, if a proof fails, is undecided or times out, or if a bad case passes.

The script removes a check's folder before sby starts, because sby stops without clearing it when it cannot parse a task file, and the previous run's status would then be read as the new one. A copy of ``tile_access.sby`` with a misspelled task prefix now ends as ERROR, where the script before commit 6231feb reported the earlier PASS.

The checks build on each other. Only the crossing check sees both clocks and the top's ports, with the real endpoint, bridge and reset distribution. Its assumptions are the specification's.

==========================  ==========================================================  ================================
Input                       Assumed                                                     Source
==========================  ==========================================================  ================================
``clk_dsp``, ``clk_mgmt``   1.2412 ns and 5.0 ns, asynchronous and never sharing an     RXEQ specification, Clocks.
                            edge. Four or five ``clk_dsp`` edges fall in each           Interface specification,
                            ``clk_mgmt`` cycle, in any order.                           Crossings.
``rst_n``                   Asynchronous and low for at least 20 ns, which is 32 half   Interface specification, Reset
                            periods of ``clk_dsp`` and four ``clk_mgmt`` edges. Its     distribution.
                            high time is free. It may start high, and nothing is
                            claimed before the first reset.
Stream inputs               The request and response stream inputs are free at every    Interface specification, Top
                            ``clk_mgmt`` edge.                                          ports.
``scan_en``                 Held at 0.                                                  RXEQ specification, Modes.
==========================  ==========================================================  ================================

DSP_RESET and LANE_RESET are not assumed, because the endpoint's RTL writes them. From these assumptions the crossing check proves the environment of the register bus (``tests/formal/dsp_env.sv``), and the bus checks assume that environment from any state in a cycle of DSP reset. In the same way the engine check proves the engine's quiet time after a reset (``tests/formal/engine_env.sv``), and the bus checks assume it of a free engine. The bus checks model each tile as its register access timing alone (``tests/formal/tile_model.sv``), and the tile access check proves that timing against the tile's register bank.

================================  ==============================================================  ============================================
Check                             What it proves                                                  Bad cases, which must fail
================================  ==============================================================  ============================================
``crossing.sby proof``            Every DSP reset lasts 12 cycles at least. Every lane is in      ``short_reset``, with ``rst_n`` low for 2
                                  reset with the DSP domain. The bridge raises no access in the   ``clk_mgmt`` edges and 12 half periods,
                                  8 cycles after a DSP reset. A bridge access targets a lane or   fails on ``reset_length``.
                                  target 16, and finds its lane out of reset unless the whole
                                  domain is in reset. The management side leaves its first reset
                                  after the DSP domain. All of this holds from the first reset
                                  on, and the bus answers the bridge freely.
``engine.sby engine``             The engine raises no access and no lock flag in the 8 cycles    ``lock_early``, survivor 103, fails on
                                  after a DSP reset. Its lock flag is high exactly from the       ``flag_with_update``.
                                  first read's request to the end of the update. The root's
                                  engine lock is free in THRESH. Resets, the bridge, the
                                  stations' answers and the end of an update are free.
``tile_access.sby access``        The tile's register bank raises ``reg_ack`` exactly when the    ``request_in_reset``, a bank that keeps a
                                  access timing of the bus checks does, for any requests, resets  request taken in reset, fails on
                                  and datapath values.                                            ``ack_as_model``.
``bus.sby protocol``              A station answers only the access that the root granted. While  ``protocol_station5``, survivor 90, fails on
                                  the root runs, a lane answer reaches it only with a lane        ``answer_with_access`` or
                                  access open. The bridge is never answered "in reset". Station   ``bridge_never_in_reset``.
                                  L and the ``rst_n`` of tile L follow the root's resets by h     ``protocol_station13``, survivor 99, fails
                                  cycles, the number of hops from the root. This check needs      on ``station_reset_follows`` of lane 13.
                                  less of the environment, with DSP resets after the first of 3
                                  cycles and no quiet time.
``bus.sby shadow_station5``       The root and stations 7 to 0 are compared with a copy on        ``shadow_station5_early``, with the bridge
                                  survivor 90. Both give the bridge and the engine every grant,   quiet for 4 cycles only, fails on
                                  answer, read value and DSP top register alike. Both drive the   ``bridge_answer_agrees``.
                                  east half alike and give every west tile the same requests and
                                  resets.
``bus.sby shadow_station13``      Stations 8 to 15 are compared with a copy on survivor 99 fed    ``shadow_station13_short`` has DSP resets of
                                  by the same root. Both give the root the same answers and       3 cycles. It fails when an access to lane 15
                                  every east tile the same requests and resets.                   is answered across such a reset.
``endpoint.sby status``           A packet whose access returns "in reset" makes no further       ``status_mutant``, survivor 101, fails on
                                  access. It is answered target in reset, or bad length, for any  ``status_after_in_reset``.
                                  answers of the bridge.
``endpoint.sby quiet``            The check assumes that the bridge never holds an answer "in     ``loud``, without the bus protocol's result,
                                  reset" once the management domain runs. The bus protocol check  fails on ``no_access_in_reset``.
                                  proves this, and the crossing check orders it after the first
                                  DSP reset. With that, no access of a packet is found in reset.
``search.sby shadow``             From the first reset edge on, in every state,                   ``bad_reset``, with a reset value one off,
                                  ``count_in_energy_window`` equals                               and ``fill_start``, survivor 96, fail on
                                  ``count >= 2 && count <= 33`` and ``count_less_two`` equals     ``index_as_before``.
                                  ``count - 2`` modulo 32. The energy stage's window and index
                                  are those it read from ``count`` before. All inputs are free.
``search_miter.sby fill_start``   The engine and a copy on survivor 96 start from the same        ``energy_start``, with ``count_less_two``
                                  state, any state, and get the same inputs. They give the same   one off when the energies start, fails on
                                  outputs in every cycle. The proof is k-induction with depth 3.  ``index_agrees``.
================================  ==============================================================  ============================================

The table gives two runs of ``make formal``, one on commit a120af9 and one with ``FORMAL_CPUS=0-2`` on commit 6231feb. The RTL is the same in both and unchanged since 92be69e. Every result was as expected in both runs, each bad case failed on the assertion shown, and the runs took about 13 and 14 minutes on three cores. Times are in seconds and vary with the load on the machine. ``make formal-drop`` runs the same checks on the search engine's mended copy of the RTL (the release 1.2 patch). With ``FORMAL_CPUS=14 FORMAL_JOBS=1`` on the files of commit 1eec239 every result was as expected, in about 31 minutes on one core (``search_miter.sby fill_start`` 568 s, ``bus.sby shadow_station5`` 506 s).

======================================  ========  ====================================  =======  =======
Check                                   Expected  Result                                a120af9  6231feb
======================================  ========  ====================================  =======  =======
``tile_access.sby access``              pass      PASS                                      1 s      0 s
``tile_access.sby request_in_reset``    fail      FAIL, ``ack_as_model``                    1 s      0 s
``search.sby shadow``                   pass      PASS                                      9 s      7 s
``search.sby bad_reset``                fail      FAIL, ``index_as_before``                 8 s      6 s
``search.sby fill_start``               fail      FAIL, ``index_as_before``                 8 s      7 s
``search_miter.sby fill_start``         pass      PASS                                    305 s    332 s
``search_miter.sby energy_start``       fail      FAIL, ``index_agrees``                   35 s     38 s
``endpoint.sby status``                 pass      PASS                                      2 s      2 s
``endpoint.sby status_mutant``          fail      FAIL, ``status_after_in_reset``           6 s      5 s
``endpoint.sby quiet``                  pass      PASS                                      2 s      3 s
``endpoint.sby loud``                   fail      FAIL, ``no_access_in_reset``              4 s      4 s
``engine.sby engine``                   pass      PASS                                     21 s     34 s
``engine.sby lock_early``               fail      FAIL, ``flag_with_update``               77 s    117 s
``crossing.sby proof``                  pass      PASS                                    109 s    227 s
``crossing.sby short_reset``            fail      FAIL, ``reset_length``                    4 s      5 s
``bus.sby protocol``                    pass      PASS                                    142 s    156 s
``bus.sby protocol_station5``           fail      FAIL, ``answer_with_access``              9 s      8 s
``bus.sby protocol_station13``          fail      FAIL, ``station_reset_follows``           6 s      7 s
``bus.sby shadow_station5``             pass      PASS                                    608 s    542 s
``bus.sby shadow_station13``            pass      PASS                                    213 s    224 s
``bus.sby shadow_station5_early``       fail      FAIL, ``bridge_answer_agrees``           13 s      9 s
``bus.sby shadow_station13_short``      fail      FAIL, ``answer_agrees``                  59 s    115 s
======================================  ========  ====================================  =======  =======

Known weaknesses
^^^^^^^^^^^^^^^^

Reading the checks shows the gaps below. All files named are in ``tests/formal``.

====================  ==================================================================  ======================
Weakness              Detail                                                              Files
====================  ==================================================================  ======================
Loose patterns        Some bad cases match their failed assertion by a pattern.           ``run.sh``
                      ``search.sby`` ``bad_reset`` and ``fill_start`` accept any
                      assertion whose name contains ``index_``, and the two shadow bad
                      cases of ``bus.sby`` accept any assertion in ``u_shadow``. Both
                      patterns are wider than the one assertion that the check table
                      names.
State literals        State encodings are written as numbers, for example                 ``bus_env.sv``,
                      ``u_bridge.state == 2'd0``, ``3'd5``, ``4'd4`` and ``4'd5`` to      ``crossing_props.sv``,
                      ``4'd9``. If the RTL changed the order of its states, they would    ``shadow_west.sv``,
                      silently name other states.                                         ``endpoint_props.sv``,
                                                                                          ``engine_props.sv``,
                                                                                          ``search_miter.sv``
Untested assertions   ``no_access_after_in_reset``, ``lock_free_in_thresh``,              ``endpoint_props.sv``,
                      ``tile_reset_follows``, ``registers_agree``, ``root_agrees``,       ``engine_props.sv``,
                      ``root_fields_agree`` and ``candidate_in_range`` have no bad case,  ``bus_props.sv``,
                      so none of them has been seen to fail.                              ``shadow_west.sv``,
                                                                                          ``search_miter.sv``
No covers             There are no cover statements. Nothing shows that the assumptions   every ``.sby`` file
                      of a check can all be met at once, and a contradiction among them
                      would let the shadow proofs pass vacuously.
Argued links          The quiet assumption of the endpoint check rests on the bus and     ``endpoint_props.sv``,
                      crossing proofs, and the bus checks take the crossing check's       ``bus_env.sv``,
                      environment. Both links are argued in comments and are not checked  ``crossing_props.sv``
                      by a tool.
Rebuilt mutants       The five survivors are rebuilt from text patterns. Nothing          ``mutate.sh``
                      confirms that they are the same mutants that sign-off drew.
                      The script uses GNU sed's ``0,/re/`` form under ``/bin/sh``.
More untested         ``window_register``, ``index_register``,                            ``search_props.sv``,
assertions            ``reading_as_before``, ``outputs_agree``, the ``delay_*_agrees``    ``search_miter.sv``,
                      group, most shadow ``*_agrees`` assertions, ``dsp_reset_first``,    ``shadow_*.sv``,
                      ``lane_reset_with_domain``, ``bridge_quiet``,                       ``crossing_props.sv``,
                      ``target_in_range``, ``lane_clear_in_access`` and                   ``engine_props.sv``
                      ``engine_quiet`` have no bad case either.
Other failures        A bad case passes when any failed assertion matches its pattern.    ``run.sh``
                      Nothing checks that no other assertion failed as well.
====================  ==================================================================  ======================

What is not covered here
------------------------

The testbenches do not exercise scan shift, which has its own simulation. ``snp_data`` is compared at the tile only, and at the top it shows through the search results. The decisions against the transmitted symbols, and the closed-loop quality of adaptation and the phase loop, are the model's own tests (``tests/model``) and are not measured on the RTL.

Mutants
^^^^^^^

Against the mutants that signoff draws from the RTL, the top runs catch 30 of 30 over all modules and 15 of 20 in control logic (``signoff run signoff/rxeq.toml --only lock,design,bench,mutants``, commit 92be69e, 1,067 s for the mutants). On the mended copy of the RTL the top runs again catch 30 of 30 and 15 of 20, and the survivors are the same five, with 96 and 103 six lines further down in ``rxeq_search.sv`` (``signoff run signoff/rxeq_drop.toml --only lock,design,bench,coverage,mutants`` on the files of commit 1eec239, 747 s for the mutants). The five control mutants that survive change no output under any input sequence that the specification allows, so the plan has no run for them. The formal checks (Formal checks above) prove why, and each mutant fails at least one of them. The table gives, for each survivor, the checks that prove it unobservable and the bad cases that fail on it.

========================  ==============================================================  ================================  ================================
Survivor                  Why no run catches it                                           Proved unobservable by            Bad cases that fail
========================  ==============================================================  ================================  ================================
90, station 5 answer      ``rtl/rxeq_reg_station.sv:69`` holds the answer high while the  ``bus.sby shadow_station5``,      ``protocol_station5``,
                          station is in reset. A false answer reaches the root a few      with ``crossing.sby`` and         ``shadow_station5_early``
                          cycles after the DSP domain leaves reset, when no requester     ``engine.sby``
                          waits. The bridge and the engine are quiet for 8 cycles after
                          a reset.
96, ``count_less_two``    ``rtl/rxeq_search.sv:390`` starts the register at 31 instead    ``search_miter.sby fill_start``   ``search.sby fill_start``
                          of 30 when a lane is selected. It is loaded with 30 again when
                          the passes start. The energy stage reads it only in ENERGY,
                          and its delays only while their valid bits are set.
99, station 13 reset      ``rtl/rxeq_reg_station.sv:62`` is stuck at 0, so stations 14    ``bus.sby shadow_station13``,     ``protocol_station13``,
                          and 15 never see the DSP reset. They differ only for an access  with ``crossing.sby``             ``shadow_station13_short``
                          to lane 14 or 15 that passes station 13 outwards before the
                          reset reaches it and inwards after it has passed. That needs a
                          DSP reset of at most six cycles, and every DSP reset lasts 12
                          cycles at least.
101, endpoint status      ``rtl/rxeq_cfg_endpoint.sv:148`` never merges in the in-reset   ``endpoint.sby quiet``, with      ``endpoint.sby status_mutant``
                          status of a write's last access. No access is answered "in      ``bus.sby protocol`` and
                          reset". The bus never answers the bridge so, since an access's  ``crossing.sby``
                          lane is out of reset while it is open.
103, engine lock flag     ``rtl/rxeq_search.sv:444`` raises the flag in the first THRESH  ``engine.sby engine``             ``engine.sby lock_early``
                          cycle instead of the last. The root uses it only to release
                          the engine's lane lock. That lock is free in THRESH, since it
                          is taken at the first read's grant.
========================  ==============================================================  ================================  ================================

Survivors 90 and 99 would show with a bridge access within four cycles of a DSP reset, or with a DSP reset of three cycles, which an ``rst_n`` pulse shorter than its minimum could give. The specification gives no behaviour for that, so it is not tested. The bad cases ``shadow_station5_early`` and ``shadow_station13_short`` show the difference that the checks would then see.
