RXEQ specification
==================

RXEQ is the DSP receive equalizer of a 16-lane backplane transceiver. Every lane carries NRZ at 25.78125 GBd, and its ADC delivers 32 six-bit samples per cycle of the 805.664 MHz DSP clock. A lane tile equalizes one lane with a three-tap FFE, a DFE whose first tap is loop-unrolled, floating taps that cancel reflections 96 to 351 UI back, sign-sign LMS adaptation and a Mueller-Müller timing loop. The control top holds the configuration endpoint on the 200 MHz management clock, the register bus to the tiles and a reflection search that moves the floating taps. The block is built in ASAP7 with OpenROAD-flow-scripts and the project's own floorplan, grid, clock, scan, repair and ECO scripts. It contains no macros.

The ports, registers and exact arithmetic are in the RXEQ interface specification. This document gives the structure, the floorplan, the clocks and the budgets, and derives the main sizes.

Rates and latency
-----------------

The clock period is 1 / 805.664 MHz = 1.2412 ns. A tile decides 32 symbols per cycle, which is 32 x 805.664 MHz = 25.78125 GBd, and the sixteen lanes give 16 x 25.78125 = 412.5 Gb/s.

A word is driven on ``adc_data`` in the cycle that ends at edge 0, where it is captured. Its decisions are registered at edge 6, six cycles after capture, and are on ``dec_data`` in the cycle after that edge. The latency pin to pin, counted from the cycle in which a word is driven to the cycle in which its decisions are on the pins, is therefore 7 cycles, within the ten allowed. The top adds no register on the lane paths, so the latency is the same at both levels. The figures that the testbenches measure are in the README.

The two loops that the requirements bound are met by construction:

* Tap 1: the RES stage chooses each decision by d[31] of the previous word, so the select closes in one cycle. The d[31] register fans out to the 32 two-input multiplexers of the tile.
* Floating taps: the decisions of word w, registered at edge 6, are read by FLT of word w+3 at edge 7. Word w+3 starts exactly 96 UI after word w, so a decision reaches the floating-tap sum of the symbol 96 UI later one cycle after it is resolved, and the loop FLT, SPEC, RES spans three stages. A fourth stage inside this loop would break every position from 96 to 127 UI, so the loop has no spare stage. Only the FFE can take another stage.

Tile structure
--------------

================================  ======================================================================
Unit                              Function
================================  ======================================================================
``rxeq_tile_ffe``                 input, hold and the two FFE stages
``rxeq_tile_history``             decision history (eight words before the newest), PRESEL, tap shifters
``rxeq_tile_sum``                 floating-tap sum (FLT)
``rxeq_tile_slicer``              speculative slicers and the 32-symbol prefix (SPEC)
``rxeq_tile_resolve``             tap-1 resolution (RES) and the decision register
``rxeq_tile_error``               error slicers (ERR) and the snoop word
``rxeq_tile_adapt``               sign-product sums and 18-bit integrators
``rxeq_tile_phase``               phase detector sum, PI filter, phase code register
``rxeq_tile_regs``                register bank and register-bus interface
``rxeq_clock_gate``               wrapper of the kit's ICG cell, test enable on ``scan_en``
``rxeq_sync``                     two-flop synchronizer
================================  ======================================================================

The history keeps 288 decision bits, which cover 96 to 351 UI for every symbol of a word. Write q_k = 32a + b. Symbol s of tap k reads the newest word only when a = 0 and s >= b. All other bits come from older words, which are already in the RES and history registers a cycle earlier, so the PRESEL register holds the older-word select one stage ahead of FLT. Each tap has one log shifter over the history, and FLT keeps only a 32-way shift of the newest word by b, a static 2:1 choice per symbol, the sign multiplexer and the sum. The selected bits, delayed three cycles, are reused by the LMS of f_k.

The floating-tap sum is sized from ``FLOAT_TAPS``. The largest magnitude of v before saturation is 190 + 64 T, and the tap-1 sums add another 64, so v needs 10 bits up to four taps and 11 bits at five or six. For example x[n] = +31 with both neighbours at -32 and c_pre = c_post = -32 gives u = 62 + 128 = 190, and six taps at f = -64 with d = +1 then give v = 574.

Datapath registers have no reset. Registers that adapt or configure have a synchronous reset. Clock gates sit on the integrators, the phase filter and the register bank, and each gate's enable is ORed with the reset, so that the synchronous reset is clocked in whatever the gate's own enable is. The input, decision and phase registers are on ungated leaves, because a gate would cost about 90 ps of the phase-code output budget.

Control top
-----------

==============================  ===================================================================
Unit                            Function
==============================  ===================================================================
``rxeq_cfg_endpoint``           request and response packets, management registers (``clk_mgmt``)
``rxeq_cfg_bridge``             four-phase request and acknowledge between the clocks
``rxeq_reg_bus``                arbitration, lane lock, bus root in the middle of the strip
``rxeq_reg_station``            one register stage per lane along the south strip
``rxeq_snoop_chain``            the selected lane's snoop word, carried to the search engine
``rxeq_search``                 reflection search and tap moves (``clk_dsp``, gated when idle)
``rxeq_reset``                  reset synchronizers and soft reset distribution
==============================  ===================================================================

The cycle timing of each unit is given in the RXEQ interface specification, Control top timing.

Phase loop
----------

The Mueller-Müller detector measures the balance of the first pre-cursor and post-cursor in the error after equalization. The LMS of h1 drives the post-cursor term of the detector to zero and the LMS of c_pre drives the pre-cursor term to zero, so with every tap adapting the detector's mean output is zero at any sampling phase. A small phase step is then absorbed by c_pre and h1 instead of being corrected, and the phase wanders. To avoid this, the filter input adds ``cgain (c_pre - c_target)``, which makes one sampling phase stable. The loop then settles where the adapted pre-cursor tap equals the programmed target.

The model tests ``test_phase_loop_holds_lock_point`` and ``test_phase_loop_drifts_without_c_pre_term`` (``tests/model``) run the closed loop for 20,000 words with every tap adapting, a 2 ppm drift, kp 7, ki 3 and c_target -4:

=====================================  ==============  ==============
Words 10,000 to 20,000                 cgain 4         cgain 0
=====================================  ==============  ==============
mean sampling phase                    +0.008 UI       +0.394 UI
sampling phase, peak to peak           0.010 UI        0.096 UI
c_pre                                  -5 to -4        -16 to -14
bit errors                             0               576
=====================================  ==============  ==============

A higher phase code samples later, so the sign of cgain is positive for negative feedback.

Floorplan
---------

All horizontal sizes are multiples of 0.432 um, the common multiple of the 0.054 um placement site and the 0.048 um M5 track pitch. So every tile starts on the same site and track, and each die pin can sit straight above its tile pin.

Tile size
^^^^^^^^^

The plan sized the tile at 49.680 um x 145.8 um from an estimate of 2,900 flops and 4,100 um2 of cells. The first synthesis of the full RTL gave more, because the FFE's 64 products, the tap shifters and the carry-save sums take more cells than estimated. ``FLOAT_TAPS`` sets most of the difference, so it was chosen from a trial synthesis of the tile at each value (``flow/rxeq_tile/run.sh synth FLOW_VARIANT=tN``, RTL of commit 25b0a73, SS libraries, before scan and repair):

==========  ===============  =======  ===================
FLOAT_TAPS  Synthesized      Flops    Cell area
==========  ===============  =======  ===================
2           32,537           3,659    4,171 um2
3           36,959           3,857    4,641 um2
4           40,490           4,055    5,034 um2
==========  ===============  =======  ===================

Two taps come nearest the 30,000 placed cells of the estimate, so ``FLOAT_TAPS`` is 2. The tile then needs the synthesized 4,171 um2, plus 267 um2 for the swap of 3,659 flops from DFFHQNx1 (0.2916 um2) to SDFHx1 (0.3645 um2), plus about 8% for the clock tree and the setup and hold buffers, which is about 4,780 um2 of final cells. At 58% that asks for a core of about 8,240 um2.

==================================  ==============================  ========================================
Item                                Value                           Derivation
==================================  ==============================  ========================================
Tile width                          53.568 um                       124 x 0.432
Tile height                         155.52 um                       576 rows of 0.27 um
Tile area                           8,331 um2
Core                                53.568 um x 154.98 um           one empty row at the north and south edge
Sites per row                       992                             53.568 / 0.054
==================================  ==============================  ========================================

The 58% counts the final cells, so the figure that decides is the utilization of the routed tile, reported by ``scripts/check_floorplan.py``. The routed tile's cells, taps included, take 4,581 um2 against the 4,780 um2 estimated above, because the clock tree and the setup and hold buffers added less than the 8% allowed for them. Its utilization is therefore 55.2%, below the 58% that the outline was sized for (``scripts/check_floorplan.py --final`` on the routed tile of ``make signoff`` at commit 417b5a2). The outline was fixed at RTL freeze and has not been changed.

Die and channels
^^^^^^^^^^^^^^^^

The sixteen tiles sit in one row along the north edge, lane 0 at the west, 2 um below the die edge. Channels between tiles are 9.936 um (23 x 0.432) and hold no cells. Sixteen tiles and fifteen channels take 16 x 53.568 + 15 x 9.936 = 1006.128 um. With side margins of 4.320 um (10 x 0.432) the die is 1014.768 um wide. The south strip under the tiles holds all top logic in 98 rows (26.46 um), which makes the die 185.6 um tall.

The strip height is set by the search engine's wiring, not by its area. Every signal in the strip runs on M2 to M7, and over the tiles, which use M1 to M6, only M7 is free and it runs north to south. So the strip's own horizontal tracks carry every east-west wire of the top. With a 13.5 um strip the search engine lay along it as a 350 um row, its horizontal wiring needed about four times its vertical, and global routing did not converge (15,277 of overflow after 20 extra iterations, run record "Top on the routed tile, clock tree and global route"). The strip is therefore twice as tall, and the channels are widened to 9.936 um so that the die keeps about 5.5:1.

=============================  ===========================================================
Item                           Value
=============================  ===========================================================
Die width                      1014.768 um (2 x 4.320 + 16 x 53.568 + 15 x 9.936)
Die height                     185.600 um (2 um north margin, 155.52 um of tile, 0.54 um gap, 26.46 um of strip, 1.08 um below it)
North margin                   2.000 um (0.54 um gap, 5 band rows of 0.27 um, 0.11 um to the die edge)
Die area                       188,341 um2
Aspect ratio                   5.47 : 1
=============================  ===========================================================

Block size
^^^^^^^^^^

The plan estimated about 493,000 placed cells, 30,000 in each tile and 13,000 in the top. The closed block has 564,445, counted on the routed databases of the make signoff build (top rebuilt from global placement) by ``scripts/count_cells.py`` (taps, fill and decap left out):

============================================  ===========  ===========
Part                                          Placed       Estimate
============================================  ===========  ===========
Lane tile, each                               32,953       30,000
Sixteen tiles                                 527,248      480,000
Top                                           37,197       13,000
Block                                         564,445      493,000
============================================  ===========  ===========

The tile is 10% over, which ``FLOAT_TAPS`` = 2 accounts for (Tile size). The top is nearly three times its estimate. Its cells go to the search engine (11,837), the sixteen register stations (8,905), hold buffers (6,268), the lane-port buffers of the north band (3,712), the configuration endpoint (3,508), the register bus (849), the bridge (630), the clock tree and its delay chains (343), the reset logic (179), port buffers (72), scan lockup latches (48) and 846 other logic and repair cells. The planned size is corrected to about 565,000 placed cells. Of the hold buffers, 4,111 sit in the north band, on the short lane wires between the band buffers and the tile pins, and 2,157 in the strip.

Pin order and pitch
^^^^^^^^^^^^^^^^^^^

The north edge carries 232 pins a lane, 3,712 in all, in the order of the pin-order file ``flow/pin_order.csv``: lanes west to east, and within each lane the 192 ADC bits by bit plane (bit 0 of samples 0 to 31, then bit 1, up to bit 5), then decisions 0 to 31, then phase bits 0 to 7. Pins sit on M5 at a pitch of four tracks (0.192 um), so a lane's group is 232 x 0.192 = 44.544 um wide and is centred in its tile with 4.512 um (94 tracks) on each side. Each die pin lies straight above its tile pin, 2 um away. Clocks, reset, configuration and scan pins are on the south edge, with ``clk_dsp`` in the middle.

North band
^^^^^^^^^^

Every lane port has its own buffer (BUFx2, RVT) in a band of five rows along the north edge, so that the neighbour sees one known cell at each pin and the top has a place for hold delay on ``adc_data``. The band's rows start 0.54 um above the tiles, as the strip ends 0.54 um below them, and run over each tile's width only, so the channels stay empty. A buffer sits under its pin. Neighbouring pins are 0.192 um apart and a buffer is 0.27 um wide, so the pins alternate between the two middle rows, and the outer rows are left for tap cells and for the hold buffers that repair adds. The band's rails are M1 and M2 followpins and climb to the M7 straps like the strip's rails, all but the top VDD rail: over a tile the lane pins on M5 leave no room for a via stack on it, so it is fed only where an M7 strap clears the pins, once a tile pitch. After the ECO, M3 ties join it to the VDD rail one row pair below, on M3 tracks that routing left free, at least 0.5 um apart (North band rail ties in the run records). A buffer on an input port drives the tile pin, and one on an output port drives the port from the tile pin.

The bit-plane order spreads each sample across the tile's width. The input registers sit under their pins across the whole width, and the order is undone in the cycle that follows (HOLD).

Layers and power
^^^^^^^^^^^^^^^^

Tiles route signals on M2 to M6 and have their supply pins on M6. Their grid is M1 and M2 rails with M5 and M6 straps. The top routes signals up to M7, adds M7 straps over the whole die stitched to the tile M6 straps, and an M8 and M9 mesh that carries only power. The static IR drop allowed per rail is 3%, shared as 1% in the tile and 2% in the top grid, since the drops add. The top is fed at bump sites, each rail on a 50 um grid offset 25 um from the other, and each bump is modelled as the M9 strap points under a 16 um pad.

Clocks
------

==============  ==========  ===============  ======================  ============
Clock           Period      Setup margin     Hold margin             Source
==============  ==========  ===============  ======================  ============
``clk_dsp``     1.2412 ns   35 ps            8 ps                    south, middle
``clk_mgmt``    5.0 ns      150 ps           8 ps                    south, middle
==============  ==========  ===============  ======================  ============

The targets hold at SS (0.63 V, 100 C) for setup and hold and at FF for hold, with extracted parasitics and 5% on-chip variation. The two clocks are asynchronous. Every crossing goes through a synchronizer or is held stable under a synchronized qualifier, and is constrained with ``set_max_delay -ignore_clock_latency`` and a hold false path, never with clock groups.

``clk_dsp`` enters at the middle of the south edge and drives a placed, buffered tree along the strip with equal wire lengths to the sixteen tile clock pins. The top's own DSP flops hang on local trees from the nearest tap, balanced to the tile registers' insertion delay. The tile's hand-off view gives its registers' mean arrival from the clock pin at each corner (167 ps at SS in the views of the tile's make signoff build). After the tree is built, the top adds delay buffers ahead of each local tree until its flops' mean SS arrival equals the tile pins' arrival plus that figure. The delay is cells, as the tile's own tree is, so the two scale alike and the match holds at FF as well. ``clk_mgmt`` has a local tree in the middle of the strip, behind a chain of delay buffers that brings its registers to the mean arrival of the DSP flops. The two clocks are timed together in shift mode, and the bridge's held fields reach ``clk_dsp`` flops whose D pins keep a hold check there. The insertion delay from ``clk_dsp`` to the tile registers is held under 450 ps at SS, so the derates on the unshared clock paths stay near 20 ps.

Sign-off removes the pessimism of the clock path that launch and capture share, so a path is charged 5% of each clock path below the point where the two part. The earliest parting point is the trunk's root buffer, 51 ps from the pin at SS, where the search engine's gate branches off, so the worst charge on one side is 5% of the insertion less 51 ps, 20 ps at 450 ps. The tree step aims the top's flops at the tile registers' arrival as it estimates it (309 ps to the tile pins and 167 ps inside the tile, 476 ps). Extracted, flat timing of the routed top reads the tile input registers at a mean of 446 ps at SS and 293 ps at FF, and the top's flops at 428 ps and 265 ps. Each figure is the mean of the early and late arrival, since the derates are symmetric. The run records give the table (top closure, Clock balance of the rebuilt top).

The trunk's rule and shields
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

From release 1.1 every net of the ``clk_dsp`` trunk carries the non-default rule ``clk_dsp_trunk``: each layer's minimum width and twice its minimum spacing on M1 to M7 (64 nm on M6, 48 nm on M4 and M5). The trunk is the 18 nets from the ``clk_dsp`` pin through the root buffer, the two repeaters, the six nodes and the eight taps to the sixteen tile clock pins, found by tracing buffers from the pin to the tile pins. The search engine's delay cell and the taps' local chains hang on trunk nets but start trees of their own, which keep the tree builder's rules.

The rule is applied by a metal-only ECO on the released top (``flow/rxeq/clk_eco.sh``): no cell is added, removed, resized or moved, and no base layer changes. The trunk nets are routed again on the rule by an incremental global route and a detailed route of the whole top. To make room for the wider spacing, the detailed router moves other nets as well: 41 in the release 1.1 database, among them the outputs of the taps' local buffers, the roots of the eight local trees, of the search engine's gated tree and of ``clk_mgmt``, which sit beside the taps and the root, and 20 signal nets. The ECO's sign-off therefore allows 59 rerouted nets (the 18 trunk nets and those 41). A route that held every other wire fixed did not converge (run records, Trunk ECO).

VSS shields lie on M6 two tracks from the trunk's M6 runs, since the rule keeps the first track free. A shield is laid only where its track is free along its length and where it can be joined to VSS: it runs into a VSS via pad of the grid that spans its width, or takes a VIA67 to an M7 VSS strap above it, clear of the grid's own V6 cuts. Most free stretches of track end at the grid's via pads under the M7 straps and cannot be joined, so shields cover only part of the trunk (run records, Trunk ECO, for the figure).

``clk_mgmt`` is left as built. Its tree is local to the middle of the strip, its root and branch nets carry the tree builder's rules, and no net of it couples more than 1.0 fF to any single other net in the extracted parasitics of the released top.

Modes
-----

``func`` is the functional mode with ``scan_en`` at 0. ``shift`` holds ``scan_en`` at 1 and runs both clocks at 10 ns in phase, timed together. There are eight scan chains. Each enters at the south-west, passes tiles 0 to 15 west to east and leaves at the south-east. The top's flops join each chain in x order between the tiles they sit under, so no chain runs back along the strip. A tile has eight segments of equal length, each ending on a negative-level lockup latch (DLLx1) before its ``scan_out``, and a lockup latch separates ``clk_mgmt`` flops from ``clk_dsp`` flops within a chain.

Port budgets
------------

Port delays count from the mean clock arrival at the registers. The top's own DSP flops are balanced to the tile registers' arrival, so the top's mean is the tile's. The tile's north budgets are the top's plus the north band's buffer and wires at SS.

The band buffer's delay comes from the RVT Liberty at SS with a BUFx2 driving the input, as the specification's neighbour does. It is 28 ps into 1 fF and 37 ps into 4 fF. An input buffer drives about 2 um of M5 and the tile pin (about 1.5 fF, 30 ps), and an output buffer drives the neighbour's 4 fF (37 ps). With the 5% late derate and a few picoseconds for the wires and slopes, the budget allows 40 ps on inputs and 45 ps on outputs.

=======================  ==================  ==================  ===========================================
Ports                    Top                 Tile                Derivation
=======================  ==================  ==================  ===========================================
``adc_data``             435 ps input        475 ps input        top budget plus 40 ps of band buffer and wire
``dec_data``             435 ps output       480 ps output       top budget plus 45 ps of band buffer and wire
``pi_code``              560 ps output       605 ps output       top budget plus 45 ps
``cfg_*``                2.5 ns              n/a                 management clock
register bus, snoop      n/a                 496 ps each side    40% of 1241.2 ps on each side of the strip
=======================  ==================  ==================  ===========================================

With a 35 ps uncertainty, ``pi_code`` leaves the tile 1241.2 - 605 - 35 = 601 ps from the mean clock arrival for its register's clock-to-output and wire, which is why the phase code register sits under its pin on an ungated leaf.

Timing and Vt
-------------

At SS a DSP cycle leaves about 1,050 ps of logic after the uncertainty, the flop overhead and 5% derates. The FLT stage is the longest planned stage and the tightest loop: a 5-level shift of the newest word, a 2:1 choice, a sign multiplexer and a five-term carry-save sum into a 10-bit add.

Synthesis maps RVT and LVT cells. SLVT enters only by repair on named paths. Our own script counts each level's SLVT share against the 35% cap at every stage. After closure a Vt-swap ECO on the routed database raises the RVT share to 30% or more in every tile and in the top, and leakage is reported at TT before and after.

Resets
------

``rst_n`` enters each domain through a two-flop synchronizer and acts there as a synchronous reset. The DSP-domain and lane soft reset bits live in the management domain and reach the tiles through the stations, so a tile's reset never clears its own reset bit. The minimum ``rst_n`` length and its derivation are in the RXEQ interface specification, Control top timing.
