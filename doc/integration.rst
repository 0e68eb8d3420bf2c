RXEQ integration guide
======================

RXEQ is the DSP receive equalizer of a 16-lane NRZ backplane transceiver, delivered as one hard block in ASAP7. Sixteen lane tiles sit in a row along the north edge, and the control top fills a strip below them. Each lane's ADC words come in and its decisions and phase code go out on the north edge, straight above the lane's tile, while clocks, reset, configuration and scan use the south edge. The ports and registers are described in the RXEQ interface specification, and the sizes are derived in the RXEQ specification.

This guide describes release 1.2, and the history of the releases is at its end (Releases). Both levels are signed off, before and after their leakage recovery, the top again after the trunk ECO of release 1.1, which changed only its metal, and after the search engine's ECO of release 1.2, which added four gates (Limits of the sign-off, below). The figures come from the sign-off runs that each names, on the databases built by the project's scripts (the top rebuilt from global placement after the make signoff build, then its ECO, rail ties, recovery, trunk ECO and search engine's ECO), as ``make signoff`` on a clean checkout at commit c34cd17 judged them.

Views
-----

``make handoff`` writes the views into ``build/handoff``: the tile's from its leakage-recovered database (as in release 1.0), the top's from the database of the search engine's ECO (run ``rxeq-drop``). ``scripts/check_views.py`` reads each of them back; on the build of ``make signoff`` at commit c34cd17 it ended with ``check_views: PASS``.

=====================================  ==========================================================================
File                                   Contents
=====================================  ==========================================================================
``rxeq.gds``                           the block, with the sixteen tiles merged
``rxeq_tile.gds``                      the lane tile alone
``rxeq.lef``, ``rxeq_tile.lef``        abstracts, each occupied layer covered over the whole outline
``rxeq_SS.lib`` (and TT, FF)           timing model of the block, one corner each
``rxeq_tile_SS.lib`` (and TT, FF)      timing model of the tile, one corner each
``rxeq.v``, ``rxeq_tile.v``            netlists, the top's with the tiles as instances
``rxeq_SS.spef`` (and FF)              parasitics of the top's own nets
``rxeq_tile_SS.spef`` (and FF)         parasitics of the tile
``rxeq_func.sdc``, ``rxeq_shift.sdc``  constraints of each mode, plain SDC (tile files alike)
``pin_order.csv``                      the north pin order
=====================================  ==========================================================================

The timing models were written from constraints that hold the clocks alone, so no driving cell or port delay is counted into their arcs. The netlists and parasitics are sign-off's own, so their names agree. The SDC files give the port delays with a ``-reference_pin`` on one of the block's registers, and they therefore need the netlist. With the timing models, use the port budgets below.

Outline and pins
----------------

==================  ===================================================================
Item                Value
==================  ===================================================================
Block outline       1014.768 um x 185.6 um (188,341 um2)
Tiles               sixteen of 53.568 um x 155.52 um, lane 0 at the west, 2 um below
                    the north edge, 9.936 um apart
Side margins        4.320 um at the west and east
Placement grid      0.054 um sites, 0.27 um rows; all horizontal sizes are multiples of
                    0.432 um
==================  ===================================================================

All signal pins are on M5, one wire (24 nm) wide and 0.3 um deep.

=======  ===========================================================  ======  ==========================================
Edge     Ports                                                        Pins    Placement
=======  ===========================================================  ======  ==========================================
North    ``adc_data`` (3,072 in), ``dec_data`` (512 out),             3,712   in pin-order file order, west to east,
         ``pi_code`` (128 out)                                                0.192 um apart (four M5 tracks)
South    ``clk_dsp``, ``clk_mgmt``, ``rst_n``, ``cfg_*`` (70),        90      0.288 um apart (six tracks)
         ``scan_en``, ``scan_in`` (8), ``scan_out`` (8)
East,    none
west
=======  ===========================================================  ======  ==========================================

On the south edge ``clk_dsp`` sits at the middle of the block (x = 507.372 um), ``rst_n`` and the ``cfg_in_*`` ports to its west, and ``clk_mgmt`` and the ``cfg_out_*`` ports to its east. ``scan_in`` and ``scan_en`` are at the west end from x = 4.620 um, and ``scan_out`` at the east end up to x = 1010.172 um.

Inside the block, signals use M2 to M7. M7 carries supply straps over the whole block as well, and M8 and M9 carry only the supply mesh. The abstract therefore blocks M1 to M9 over the whole outline, and the chip cannot route over the block below the pad layer.

Pin-order file
--------------

``pin_order.csv`` lists the 3,712 north pins, one row each, with the columns ``lane``, ``index``, ``tile_pin`` and ``top_pin``. Rows run lane by lane from the west, and within a lane in the order of its pins from west to east:

==========  =================================================================
Index       Pins of lane L
==========  =================================================================
0 to 191    ADC bits by bit plane: bit 0 of samples 0 to 31, then bit 1, up to
            bit 5
192 to 223  decisions 0 to 31
224 to 231  phase code bits 0 to 7
==========  =================================================================

For example, the first rows of lane 0 are ``adc_data[0]``, ``adc_data[6]`` and ``adc_data[12]`` (bit 0 of samples 0, 1 and 2), and index 32 is ``adc_data[1]``. The top pin of lane L is the tile pin shifted by the lane's offset in the bus (192L for ``adc_data``, 32L for ``dec_data``, 8L for ``pi_code``). A lane's 232 pins take 44.544 um and are centred over its tile, so the pin of index k in lane L has its centre at x = 8.940 + 63.504 L + 0.192 k um. For example, ``adc_data[192]`` (lane 1, index 0) is at x = 72.444 um and ``pi_code[127]`` (lane 15, index 231) at x = 1005.852 um, as in the routed top of the first sign-off. Each north pin lies straight above its tile pin, and a buffer of the north band drives it (output) or takes it (input), so the neighbour sees one known cell at every lane pin.

Clocks
------

=============  ==========  ============================  =========================
Clock          Period      Uncertainty (setup, hold)     Pin
=============  ==========  ============================  =========================
``clk_dsp``    1.2412 ns   35 ps, 8 ps                   south, middle of the block
``clk_mgmt``   5.0 ns      150 ps, 8 ps                  south, east of ``clk_dsp``
=============  ==========  ============================  =========================

The two clocks are asynchronous, and the block handles every crossing between them inside. Timing holds at SS (setup and hold) and at FF (hold), with extracted parasitics and 5% on-chip variation. In shift mode both clocks run at 10 ns, in phase, and are timed together.

The insertion delay is the mean clock arrival at the block's registers. The block's own tree balances the top's flops to the tile registers, so one figure serves each clock. The sign-off run of release 1.2 (run ``rxeq-drop``, figures ``clock_arrival_*``, within 0.5 ps of release 1.1's run ``rxeq-clk``) measured, with release 1.0's top (run ``rxeq``) in brackets:

=============  ===============  ===============  ===============
Clock          SS               TT               FF
=============  ===============  ===============  ===============
``clk_dsp``    424 ps (430)     321 ps (325)     263 ps (266)
``clk_mgmt``   449 ps (449)     328 ps (328)     258 ps (258)
=============  ===============  ===============  ===============

Flat timing of release 1.2 with its tiles (``scripts/flat_timing.sh`` on runs ``rxeq-drop`` and ``rxeq_tile-lkg``) puts the mean arrival at the tile input registers at 439 ps at SS and 290 ps at FF, and at the top's flops at 423 ps and 263 ps; on release 1.1 (run ``rxeq-clk``) they were 439, 290, 422 and 263 ps. On release 1.0's closed top (run ``rxeq``) the same figures were 446, 293, 428 and 265 ps. The limit from the ``clk_dsp`` pin to the tile registers is 450 ps at SS.

The ``clk_dsp`` trunk, from the pin to the sixteen tile clock pins, runs on the rule ``clk_dsp_trunk`` (minimum width, twice the minimum spacing on M1 to M7) from release 1.1, mostly on M6 along the middle of the strip and at the taps' height, 2 um under the tiles. VSS shields lie two M6 tracks from it over 302 um of its 1,540 um of M6 runs (the trunk ECO's shield step, run records, Trunk ECO). Elsewhere its neighbours on M6 are at least two tracks away. In the parasitics of run ``rxeq-drop`` (``scripts/spef_coupling.py``) no trunk net couples more than 2.7 fF to any single other net: the east repeater's output and the east level-1 node's output couple to each other by that over 127 um, as in release 1.1, whose trunk wires and shields release 1.2 keeps box for box. The block's abstract covers each layer it occupies over its whole outline, so no wire of the chip passes over the trunk. At FF the trunk brings the clock to the tile clock roots between 164.8 and 181.1 ps after the pin, and at SS between 244.6 and 261.6 ps (``scripts/trunk_probe.sh`` in the flat sessions of runs ``rxeq-drop`` and ``rxeq_tile-lkg``; 164.7 to 181.1 and 244.5 to 261.5 ps in release 1.1, run records, Trunk ECO).

Port budgets
^^^^^^^^^^^^

Port delays count from the mean clock arrival at the block's registers, not from the clock pin. An input budget is the latest arrival outside the block, and an output budget is the time the outside takes after the block's output. The minimum is 0 on every port.

=====================================================  ===========  ==============  ======================
Ports                                                  Clock        Input           Output
=====================================================  ===========  ==============  ======================
``adc_data``                                           clk_dsp      435 ps
``dec_data``                                           clk_dsp                      435 ps
``pi_code``                                            clk_dsp                      560 ps
``cfg_in_data``, ``cfg_in_valid``, ``cfg_in_last``,    clk_mgmt     2.5 ns          2.5 ns
``cfg_out_ready`` in; ``cfg_in_ready``,
``cfg_out_data``, ``cfg_out_valid``, ``cfg_out_last``
out
``scan_in``, ``scan_out``                              clk_dsp      40% of period   40% of period
``rst_n``                                              none         asynchronous
=====================================================  ===========  ==============  ======================

For example, with the SS arrival above, a word on ``adc_data`` must reach the pin no later than 424 + 435 = 859 ps after the ``clk_dsp`` edge at the block's pin. Every port is timed with a BUFx2 (RVT) driving it and 4 fF on it. ``rst_n`` must reach every synchronizer within one DSP period of the others, which the block holds inside.

Reset
-----

``rst_n`` is asynchronous and active low. It passes a two-flop synchronizer in each clock domain and acts there as a synchronous reset, so both clocks must run while it is low.

==============================================  ============================================
Step                                            Rule
==============================================  ============================================
``rst_n`` low                                   at least four ``clk_mgmt`` cycles (20 ns)
DSP domain leaves reset                         at the fourth ``clk_dsp`` edge after the rise
Management domain leaves reset                  at the third ``clk_mgmt`` edge after the rise
``cfg_in_ready``                                low until the management domain leaves reset
==============================================  ============================================

The DSP domain is running about 5 ns before the first configuration packet can be taken. Software can reset the DSP domain (DSP_RESET) and each lane (LANE_RESET) through the management registers, and ``rst_n`` clears both bits. The derivation of the minimum length is in the RXEQ interface specification, Reset distribution.

Supply and power grid
---------------------

The block has one supply, VDD and VSS, on a single voltage domain. Its supply pins in ``rxeq.lef`` are the M9 straps. The top's database has no supply pins of its own, because its grid is fed at bumps, so the hand-off script adds them to the abstract only, one on each M9 strap, and the GDS has no supply pin labels.

==========  ============================================  ============================================
Layer       Shapes                                        Role
==========  ============================================  ============================================
M1, M2      rails, 0.018 um, on every 0.27 um row         cells of the strip and the north band
M3          ties, 0.018 um wide, 0.57 um long, at least   join the north band's top VDD rail to the
            0.5 um apart, 34 to 77 over each tile         VDD rail below it, over the tiles
M7          straps 0.544 um wide at 10.8 um pitch         joins the strip rails and the tiles' M6
M8          straps 1.6 um wide at 10.8 um pitch           mesh
M9          straps 1.6 um wide at 10.8 um pitch           mesh, fed from the bumps
==========  ============================================  ============================================

The block is to be fed from bumps above it, each rail on a 50 um grid, VDD from (25, 25) um and VSS from (50, 50) um, offset from one another by 25 um in x and y. Each bump is taken as a 16 um pad over the M9 straps of its rail, and the block's sign-off drop analysis feeds the grid there (80 VDD and 60 VSS bumps). The static drop allowed is 3% of the supply on each rail, of which the tile takes 1% and the top's grid 2%. Sign-off measured 0.30% in the recovered tile (run ``rxeq_tile-lkg``) and 0.73% on VDD and 0.94% on VSS in the top's grid of release 1.1 (run ``rxeq-clk``). The closed levels gave 0.32% (run ``rxeq_tile``), and 0.74% and 0.95% (run ``rxeq``). The north band's top VDD rail lies under the lane pins, so the grid has no via stack on it over a tile. M3 ties join it to the VDD rail below, which has one at every M7 strap. Without them that rail was fed only in the channels between the tiles, and the drop was 4.6% (run records, North band rail ties).

Scan
----

========================  ====================================================================
Item                      Value
========================  ====================================================================
Chains                    8, from ``scan_in[i]`` at the south-west through tiles 0 to 15 to
                          ``scan_out[i]`` at the south-east
Length                    7,977 flops (chains 0 to 2), 7,960 flops (chains 3 to 7)
Polarity                  chains 0 to 2 invert the data, chains 3 to 7 pass it as shifted in
Lockup latches            22 in each chain: one at the end of each tile segment, and the
                          others between ``clk_mgmt`` and ``clk_dsp`` flops in the top
Enable                    ``scan_en`` high for the whole shift; it opens every clock gate
Shift                     100 MHz, both clocks in phase
========================  ====================================================================

The lengths and polarities were traced and shifted in simulation through all eight chains (``tests/scan/run.sh``) on the sign-off netlists of runs ``rxeq_tile-lkg`` and ``rxeq-drop``, and of the closed levels, the recovered top and the 1.1 top, in ``make signoff`` at commit c34cd17.

Power
-----

Power is sign-off's figure at TT on the testbench workload, with extracted parasitics.

=====================================================  ==========  ===============  ==============================================
Level                                                  Total       Leakage          Run
=====================================================  ==========  ===============  ==============================================
Tile, recovered (release 1.1)                          16.42 mW    5.41 uW          ``rxeq_tile-lkg``
Block, sixteen recovered tiles and the top             275.3 mW    94.5 uW          ``rxeq-drop``, with ``rxeq_tile-lkg``
Tile, closed                                           16.76 mW    17.4 uW          ``rxeq_tile``
Block, closed                                          280.9 mW    307 uW           ``rxeq``, with ``rxeq_tile``
=====================================================  ==========  ===============  ==============================================

The block's leakage is the top's own cells (7.98 uW recovered, 28.9 uW closed) and sixteen times the tile's.

After each level is closed, a leakage-recovery ECO swaps cells to a higher Vt of the same footprint wherever the slack at SS (setup) and FF (hold) leaves room, with the margins that the level was closed with. Placement and routing do not change. On the tile, sign-off's power check on the same workload gave (runs ``rxeq_tile`` and ``rxeq_tile-lkg``):

=====================================  ==============  ==============  ==========
Tile                                   Leakage (TT)    Total (TT)      Setup (SS)
=====================================  ==============  ==============  ==========
Closed, before the recovery            17.4 uW         16.76 mW        +31.7 ps
After the recovery (7,126 swaps)       5.41 uW         16.42 mW        +0.09 ps
=====================================  ==============  ==============  ==========

The recovery uses the setup slack down to the tile's own margin, which is zero. On the top it swapped 12,523 cells, and the leakage of the top's own cells fell from 28.9 uW to 7.98 uW at TT (runs ``rxeq`` and ``rxeq-lkg``), with setup +5.0 ps at SS and hold +8.7 ps. The block's leakage falls from 307 uW to 94.5 uW, and its total power at TT from 280.9 mW to 275.3 mW.

Vt mix
------

The RVT share must be at least 30% and the SLVT share at most 35% at each level after the recovery. Counted on the routed netlists (``scripts/check_vt.py``), without taps and fill:

===========================================  =======  =======  =======  =============================
Level                                        RVT      LVT      SLVT     Netlist of run
===========================================  =======  =======  =======  =============================
Tile, after the recovery                     97.6%    2.4%     0.0%     ``rxeq_tile-lkg``
Top, after the recovery and both ECOs        96.6%    3.4%     0.0%     ``rxeq-drop``
Tile, closed, before the recovery            76.0%    24.0%    0.0%     ``rxeq_tile``
Top, closed, before the recovery             62.9%    36.9%    0.2%     ``rxeq``
===========================================  =======  =======  =======  =============================

Clock-tree buffers, clock gates and the tree's dummy loads keep their flavour where they drive the tree, so that the insertion delay that the top is balanced to does not move. Registers are swapped, since their clock pins change the leaf loads by about 3%: on the earlier tile the mean register arrival moved by 0.2 ps at SS.

Limits of the sign-off
----------------------

Both levels, both leakage recoveries, the trunk ECO of release 1.1 and the search engine's ECO of release 1.2 give SIGNOFF PASS (runs ``rxeq_tile``, ``rxeq_tile-lkg``, ``rxeq``, ``rxeq-lkg``, ``rxeq-clk`` and ``rxeq-drop``). What the block's sign-off leaves out is listed here; the README's open items are kept up to date.

* The top's DRC runs the deck on 388 of the die's 1,938 windows of 10 um, drawn by sign-off. On release 1.0, five more draws with other seeds passed too (``--seed`` 2, 4 and 6 on the closed top, 3 and 5 on its recovery). Draws may overlap, and the remaining windows were not checked. For release 1.1 the deck ran on its own draw of 388 windows (run ``rxeq-clk``) and on four more draws (``--seed 2`` to ``--seed 5``), all clean. The trunk's new wires and shields were judged only where a window fell on them, about 60% of the wires and at least 69% of the shields (``scripts/drc_window_cover.py``). For release 1.2 the deck ran on one draw of 388 windows (run ``rxeq-drop``), and no further draw was run; its trunk wires and shields are those of release 1.1, box for box (``make check-trunk-wires``).
* The hold cells on ``adc_data`` over lanes 8 to 11 (362 to 420 a lane, about 210 elsewhere) were placed for release 1.0's later clock there and are kept in release 1.1. Removing those that no longer serve is left to a later recovery (run records, Later clock at lanes 8 to 11).
* The RTL equivalence rests on 20,000 random cycles for 78 of the top's 20,223 compare points (``u_search.agreements``) and for 3 of the tile's 11,229 (``u_adapt.h1_sum[1]``, ``u_adapt.sign_sum[22]``, ``u_phase.later_count[0]``), as sign-off notes in runs ``rxeq-clk`` and ``rxeq_tile-lkg``.
* The views in this guide's table are written by ``make handoff`` from the recovered tile and the search engine ECO's top, after a check that each level's sign-off run read the same database, and read back by ``scripts/check_views.py``. On the build of ``make signoff`` at commit c34cd17 it wrote the 21 files and ``check_views`` passed (run records, make signoff for release 1.2).
* The trunk ECO misses two of its own targets. One pair of trunk nets couples by 2.7 fF (target 2 fF), in release 1.1 and 1.2 alike. The arrival at the tile clock roots spreads by 16.3 ps at FF and 17.0 ps at SS in release 1.2 (target 10 ps; ``scripts/trunk_probe.sh`` on runs ``rxeq-drop`` and ``rxeq_tile-lkg``), as in release 1.1: the search engine's ECO holds every wire of the 1.1 top that it need not route (run records, Search ECO with every other wire held). Both are in the sign-off's timing, which passes, and neither is a sign-off bar. The trunk ECO's three attempts changed the spacing rule and what the router could move, and none added wire to the early west branch or held the east level-1 segment on M6 (run records, Trunk ECO).
* ``make signoff`` for release 1.2 ran on a clean checkout (commit c34cd17) with a build folder whose stage records matched every database stage but the search engine's synthesis and ECO. It kept the tile and its recovery, recorded on inputs unchanged since they were built, and the top, its recovery and the trunk ECO, run under the stage keeper in that folder to the same databases, byte for byte, as release 1.1; it ran the search engine's synthesis and ECO. Every sign-off run and own check ran in it. From an empty build folder the chain takes about nine hours here, and it has not run that way for release 1.2; it last did for release 1.1 (commit 417b5a2), which rebuilt every database byte for byte (run records, make signoff for release 1.1 and make signoff for release 1.2). Release 1.1's own configuration gives SIGNOFF PASS under the release bars (release run ``rxeq-clk``).

Releases
--------

The RTL is frozen at commit d7066d3 (``FLOAT_TAPS`` = 2). The outline, 1014.768 um x 185.6 um (5.47:1), is derived in the specification (Die and channels). It replaces the first outline (956.448 um x 172.640 um), whose 13.5 um strip did not route (design review R4-1). Later RTL changes need a reason from a report, a review or a failing test.

Release 1.2
^^^^^^^^^^^

Release 1.2 is the release 1.1 block with one change to the top's search engine, made by a functional ECO on the 1.1 top; the tiles are unchanged. At a drop the engine clears the valid bits of its energy stage, so that no energy of the dropped sweep reaches the sum or the kept list of the next lane's sweep (RXEQ interface specification, Search engine). In release 1.1 a lane reset during the energy stage of a pass, with the next lane of the mask out of reset, passes two energies of the old lane's correlations to the new sweep. They raise its threshold and can move a tap of the new lane onto a delay of 96 to 127 UI (run records, Search engine ECO). On release 1.1, software avoids it by clearing ``SEARCH_CTRL.enable`` and waiting for ``SEARCH_STATUS.busy`` to fall before it puts a lane that the mask holds into reset.

The change is ``eco/rxeq_search_drop.patch``, which ``make drop-rtl`` applies to a copy of the RTL, since ``rtl/`` stays as the released layout was built from it. ``make drop-top`` resynthesises the top from the copy, finds the changed registers and their new gates by comparing the two netlists (``flow/scripts/top_drop_cones.py``: ``energy_valid_a``, ``_b`` and ``_c``, four gates), adds them to the routed 1.1 top (``flow/rxeq/drop_eco.sh``, flow variant ``drop``) and signs it off with ``signoff/rxeq_drop.toml`` (run ``rxeq-drop``). The plan's OR2 of the drop net and ``dsp_reset`` is built as a NAND2 of their complements, which the layout already has, since the drop net lies on the engine's worst path. Its frozen check holds every other cell of the 1.1 top in its place and size: 4 cells added, the 3 gates that drove the valid bits before removed, none moved or resized, 80 nets rerouted.

Release 1.2 is commit c34cd17: its ``flow/rxeq/drop_eco.sh``, ``flow/scripts/top_drop_cones.py``, ``flow/scripts/top_drop_eco.tcl``, ``flow/scripts/top_drop_repair.tcl``, ``flow/scripts/trunk_wires.tcl`` and ``signoff/rxeq_drop.toml`` built and judged the database of run ``rxeq-drop`` (``6_final.odb`` sha256 6bf7b6dcf385). The ECO's detailed route holds every net of the 1.1 top that keeps its wire, 42,342 of them with the 18 nets of the ``clk_dsp`` trunk: their wires go into the route as FIXED and come out as they are in the 1.1 top. Repair rounds follow, each check and route in an OpenROAD session of its own: the router's checker runs over the changed nets' region, and the nets of each marker that names a changed net are routed again with every other wire held; in the release build one round routed five nets again and the next check found no marker. ``make check-trunk-wires`` finds the trunk's wires and the supply nets' special wires, the shields among them, the same as in the 1.1 top. Run ``rxeq-drop`` gives SIGNOFF PASS (30 checks passed: setup +3.9 ps at SS, hold +3.5 ps at SS and +9.8 ps at FF, static IR drop 0.94%, DRC on the deck's 388 sampled windows, and LVS), with 80 nets rerouted against the 1.1 top. Flat timing with the recovered tiles, the scan shift simulation of the eight chains, the Vt check and the trunk's rule pass on its outputs. The trunk's largest coupling to one other net is 2.7 fF (the east repeater's output to the east level-1 node's output), and the arrival at the tile clock roots spreads by 16.3 ps at FF and 17.0 ps at SS (``make trunk-probes``; target 10 ps), as in release 1.1. ``make signoff`` on a clean checkout at c34cd17 gave SIGNOFF PASS at every configuration and exited with status 0 (run records, make signoff for release 1.2).

Release 1.1
^^^^^^^^^^^

Release 1.1 is built and signed off, also under the release bars, and ``make signoff`` on a clean checkout (commit 417b5a2) rebuilt it and every configuration before it, byte for byte, with SIGNOFF PASS at each. Release 1.1 is the release 1.0 block with its ``clk_dsp`` trunk routed again on a double-spacing rule by a metal-only ECO on the released top; the tiles are unchanged. The ECO's configuration ``signoff/rxeq_clk.toml`` gives SIGNOFF PASS (run ``rxeq-clk``, 30 checks passed: setup +5.0 ps at SS, hold +4.1 ps at SS and +10.0 ps at FF, static IR drop 0.94%, DRC on the deck's 388 sampled windows, and LVS), with the frozen check against the released top: no cell added, removed, resized or moved, 59 nets rerouted. Two of its targets are missed and listed in ``signoff/pending``: the largest coupling of a trunk net to one other net is 2.7 fF (target 2 fF, 15.0 fF before), and the clock arrival at the sixteen tile clock roots spreads by 16.3 ps at FF and 17.0 ps at SS (target 10 ps; 29.2 and 37.8 ps before).

Release 1.1 is commit bd3f5fa: its ``flow/rxeq/clk_eco.sh``, ``flow/scripts/top_clk_eco.py`` and ``signoff/rxeq_clk.toml`` built and judged the database of run ``rxeq-clk`` (``6_final.odb`` sha256 9c9224e39de9). The ECO script ran before that commit with the same steps and settings; the commit added comments and the trial setting ``CLK_ECO_SPACING``, which is unset by default. Later commits add records, pictures, ``make handoff`` from the 1.1 top and an own check of the trunk's rule. Release 1.1 changes only the top's metal. ``flow/rxeq/clk_eco.sh`` takes the released top of release 1.0 (the recovered top of run ``rxeq-lkg``) and, as the flow variant ``clk``:

- traces the ``clk_dsp`` trunk from its pin through buffers to the sixteen tile clock pins (18 nets), gives those nets the rule ``clk_dsp_trunk`` (minimum width, twice the minimum spacing on M1 to M7) and routes them again in an incremental global route and a detailed route of the whole top; the router moves 41 other nets to make room (the local buffers' outputs and the roots of the local trees, of the search engine's gated tree and of ``clk_mgmt``, and 20 signal nets);
- lays VSS shields on M6 two tracks from the trunk's M6 runs where the track is free and can be joined to VSS: 302 um beside 1,540 um of runs (10% of both sides), since most free stretches end at the grid's via pads under the M7 straps;
- leaves every cell, fill and base layer as it was, and ``clk_mgmt`` as built (no net of it couples more than 1.0 fF to one other net).

Figures of release 1.1 against 1.0 (run records, Trunk ECO):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
     - Runs
   * - Largest coupling of a trunk net to one net, SS and FF (target 2 fF)
     - 15.0 fF
     - 2.7 fF (one pair; every other trunk net 1.3 fF or less)
     - ``scripts/spef_coupling.py`` on the parasitics of ``rxeq-lkg`` and ``rxeq-clk``
   * - Spread of the ``clk_dsp`` arrival at the tile clock roots (target 10 ps)
     - 29.2 ps FF, 37.8 ps SS
     - 16.3 ps FF, 17.0 ps SS
     - ``scripts/trunk_probe.sh`` on the flat sessions of both
   * - Worst ``adc_data`` hold at FF, lanes 8 to 11
     - 17.4 to 18.8 ps
     - 25.8 to 28.5 ps
     - same
   * - Flat timing, func
     - setup +0.1 ps SS; hold +8.0 ps SS, +10.1 ps FF
     - setup +0.1 ps SS; hold +1.7 ps SS, +9.0 ps FF
     - ``scripts/flat_timing.sh`` on both
   * - Sign-off
     - SIGNOFF PASS, 30 passed: setup +5.0 ps SS, hold +10.6 ps SS, +8.7 ps FF
     - SIGNOFF PASS, 30 passed: setup +5.0 ps SS, hold +4.1 ps SS, +10.0 ps FF
     - runs ``rxeq-lkg`` and ``rxeq-clk`` (``runs/signoff.csv``)
   * - ``clk_dsp`` insertion (mean register arrival) at SS, TT, FF
     - 430, 325, 266 ps
     - 424, 321, 263 ps
     - same runs, figures ``clock_arrival_*``

The netlist is the same as release 1.0's (sign-off's ``final.v`` of both runs differ only in their comment lines), and on it the Vt check passes as before (RVT 96.6%, SLVT 0.0%) and so does the scan shift simulation of the eight chains. ``make handoff`` now writes the top's views from the release 1.1 database; the tile's are those of release 1.0. Release runs (``signoff run ... --release``, which also compare the figures with ``runs/signoff.csv``) on the commits of this release:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Release run
     - Verdict
   * - ``signoff/rxeq_clk.toml``
     - ``rxeq-clk`` (``--out build/signoff/rxeq_clk_release``)
     - SIGNOFF PASS, 31 passed
   * - ``signoff/rxeq_tile_lkg.toml``
     - ``rxeq_tile-lkg``
     - SIGNOFF PASS, 29 passed
   * - ``signoff/rxeq_tile.toml``
     - ``rxeq_tile``
     - SIGNOFF PASS, 28 passed
   * - ``signoff/rxeq_lkg.toml``
     - ``rxeq-lkg`` (``--out build/signoff/rxeq_lkg_release``), run twice
     - first run SIGNOFF FAIL: 30 passed, and ``mutants`` could not start its bench (``prlimit: failed to execute .../mutants/bench0/test=lock.sh: Text file busy``); second run on the same database SIGNOFF PASS, 31 passed (mutants 2 of 2 items)
   * - ``signoff/rxeq.toml``
     - ``rxeq`` (``--out build/signoff/rxeq_release``), on the closed top of release 1.0
     - SIGNOFF PASS, 30 passed

``make signoff`` on a clean checkout at commit 417b5a2 (empty ``build/`` and HOME, beside the locked limits) rebuilt the tile, the top, both recoveries and the trunk ECO to the same databases, byte for byte, as the runs above judged (``6_final.odb`` of the ECO sha256 9c9224e39de9). It gave SIGNOFF PASS at ``rxeq_tile`` (27 passed), ``rxeq_tile-lkg`` (28), ``rxeq`` (29), ``rxeq-lkg`` (30) and ``rxeq-clk`` (30), each with the lock compared; every own check passed, the trunk ECO's flat timing, scan, Vt check and ``make check-trunk-rule`` included, and the target exited with status 0 after 5 h 19 min (run records, make signoff for release 1.1). ``make handoff`` was run on that build afterwards and wrote the same views as the project's build, but for the date fields of the GDS and SPEF files.

What remains open is listed under Limits of the sign-off above and in the README's open items.

Release 1.0
^^^^^^^^^^^

Release 1.0 stands as it was signed off at both levels before and after leakage recovery. The tile gives SIGNOFF PASS (setup +31.7 ps at SS, hold +10.0 ps at FF, run ``rxeq_tile`` in ``runs/signoff.csv``), and so does its leakage-recovery ECO (run ``rxeq_tile-lkg``). The top gives SIGNOFF PASS with 29 checks passed (run ``rxeq``): setup +24.7 ps at SS, hold +5.0 ps at FF, electrical, structure, equivalence, RTL equivalence, crossings, static IR drop (VDD 0.74%, VSS 0.95% against 2%), DRC and LVS. The top's IR drop was closed by the north band's rail ties, the last stage of the top's ECO (``flow/scripts/top_rail_ties.py``, run records North band rail ties). The top's leakage-recovery ECO (12,523 swaps to RVT) gives SIGNOFF PASS with 30 checks passed, setup +5.0 ps and hold +8.7 ps (run ``rxeq-lkg``). Flat timing of the routed top with its tiles, the scan shift simulation and the Vt check pass on the sign-off netlists. ``make signoff`` from a clean checkout (commit f846dff, empty ``build/`` and HOME) rebuilt both levels and both recoveries to the same databases, byte for byte, as the runs above signed off. It gave SIGNOFF PASS at ``rxeq_tile`` (27 passed), ``rxeq`` (29 passed), ``rxeq_tile-lkg`` (28 passed) and ``rxeq-lkg`` (30 passed), every own check passed, and the target exited with status 0 after 5 h 15 min (run records, make signoff with its parts side by side).

Leakage at TT on the sign-off workload, before and after the recovery:

.. list-table::
   :header-rows: 1

   * - Level
     - Before
     - After
     - Runs
   * - Tile
     - 17.4 uW
     - 5.41 uW
     - ``rxeq_tile``, ``rxeq_tile-lkg``
   * - Top's own cells
     - 28.9 uW
     - 7.98 uW
     - ``rxeq``, ``rxeq-lkg``
   * - Block (sixteen tiles and the top)
     - 307 uW
     - 94.5 uW
     - sum of the rows above

Release 1.0 is commit c4ad91c: the release runs below judged the databases that the scripts of that commit build, and the commits after it change documents, add two probe scripts (``scripts/trunk_probe.tcl``, ``scripts/spef_coupling.py``) that the build does not run, and let ``make signoff`` run its parts side by side, which rebuilt the same databases byte for byte. Each level and each leakage-recovery configuration gave SIGNOFF PASS under the release bars (``signoff run ... --release``), which also compare the figures with ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Release run
     - Verdict
   * - ``signoff/rxeq_tile.toml``
     - ``rxeq_tile``
     - SIGNOFF PASS, 28 passed
   * - ``signoff/rxeq_tile_lkg.toml``
     - ``rxeq_tile-lkg``
     - SIGNOFF PASS, 29 passed
   * - ``signoff/rxeq.toml``
     - ``rxeq``
     - SIGNOFF PASS, 30 passed
   * - ``signoff/rxeq_lkg.toml``
     - ``rxeq-lkg``
     - SIGNOFF PASS, 31 passed

The hand-off views of release 1.0 came from ``make handoff`` on the recovered databases of both levels. Since release 1.1 the top's views come from the trunk ECO's database (Views, above).

The table of targets as the README gave it for release 1.0, with the closed design's figures and the runs that made them:

.. list-table::
   :header-rows: 1

   * - Target (requirements)
     - Result
     - Run
   * - Throughput 412.5 Gb/s (512 decisions a cycle at 1.2412 ns)
     - 512 decisions a cycle measured, 412.5 Gb/s
     - top bench ``+test=workload``, commit f1efff8
   * - Latency within 10 cycles, pin to pin
     - 7 cycles from the cycle a word is driven to the cycle its decisions are on the pins (6 after capture)
     - tile and top bench ``+test=workload``, commit f1efff8
   * - Tap-1 select in one cycle, floating-tap loop within 3 cycles
     - RES resolves on the previous word's d[31] in one cycle; FLT, SPEC, RES span three stages
     - RTL structure; ``rxeq_tile:extremes`` (q = 0, 31, 32, 255)
   * - Bit-exact against the model
     - every decision, phase code, snoop word and register read agrees, cycle by cycle
     - ``signoff --only bench`` on both levels, commit f1efff8
   * - DSP clock 805.664 MHz, setup at SS, hold at SS and FF, both modes
     - tile: setup +31.7 ps, hold +10.0 ps; top: setup +24.7 ps at SS, hold +5.0 ps at FF, extracted, 5% OCV
     - sign-off runs ``rxeq_tile`` and ``rxeq`` (``runs/signoff.csv``)
   * - 
     - flat timing of the top with its tiles passes func and shift at SS and FF (setup +24.7 ps, hold +4.8 ps, ``adc_data`` hold +14.4 ps at FF)
     - ``scripts/flat_timing.sh`` on both sign-off runs (run records, Top closure, Clock balance of the rebuilt top)
   * - 
     - released databases (release 1.0, the recovered top and tiles): flat func passes at SS (setup +0.1 ps, hold +8.0 ps) and FF (hold +10.1 ps), and shift at both (setup +1,131.3 ps, hold +8.0 ps at SS and +10.1 ps at FF); the worst setup path lies inside ``u_tile_2``, at the tile's own recovered slack
     - ``scripts/flat_timing.sh --top build/signoff/rxeq_lkg --tile build/signoff/rxeq_tile_lkg`` on sign-off runs ``rxeq-lkg`` and ``rxeq_tile-lkg`` (``make signoff``, part ``so-lkg-checks``)
   * - Insertion under 450 ps from ``clk_dsp`` to tile registers
     - 446 ps at SS and 293 ps at FF to the tile input registers, 428 ps and 265 ps to the top's flops
     - flat timing, same run
   * - About 493,000 placed cells (30,000 a tile, 13,000 in the top)
     - 564,445: tile 32,953 each, top 37,197 (search engine 11,837, stations 8,905, hold buffers 6,268, band 3,712)
     - ``scripts/count_cells.py`` on the routed databases of the ``make signoff`` build
   * - Tile utilization 58%
     - 55.2% routed
     - tile sign-off run, commit d203fce
   * - Outline about 5.5:1
     - 1014.768 um x 185.6 um, 5.47:1
     - top floorplan, commit a94cafc
   * - Channels at most 10 um
     - 9.936 um, no cells
     - top floorplan, commit a94cafc
   * - 3,712 lane pins on the north edge in pin-file order
     - passes on the routed tile and the placed top
     - ``scripts/check_floorplan.py --final``, ``scripts/check_top_floorplan.py``
   * - SLVT at most 35% per level
     - tile 0.0% (RVT 76.0%), top 0.2% (RVT 62.9%), routed netlists before recovery
     - ``scripts/check_vt.py`` on both sign-off netlists
   * - Scan: eight chains through every tile and the top
     - 8 chains of 7,960 to 7,977 flops through all sixteen tiles, with 22 lockup latches each; the shift simulation passes on the routed netlists of both levels
     - ``tests/scan/run.sh`` on both sign-off netlists
   * - RVT at least 30% after recovery
     - tile 97.6% RVT, 0.0% SLVT; top 96.6% RVT, 0.0% SLVT (62.9% and 0.2% before)
     - sign-off runs ``rxeq_tile-lkg`` and ``rxeq-lkg``, ``scripts/check_vt.py --recovered`` on their netlists
   * - Static IR drop: 1% tile, 2% top
     - tile 0.32% on VDD and 0.31% on VSS (0.36% on VSS in the first tile with tied edge rails, runs table); top 0.74% on VDD and 0.95% on VSS with the north band's rail ties (4.6% on VDD without them)
     - sign-off runs ``rxeq_tile`` and ``rxeq``
   * - Power
     - tile 16.8 mW at TT on the workload; block 280.9 mW with its sixteen tiles, of which the top's own cells take 12.8 mW
     - sign-off runs ``rxeq_tile`` and ``rxeq``
   * - DRC and LVS
     - tile clean (0 markers beyond stock, LVS clean); top with the tiles merged clean on the deck's 388 sampled windows, LVS traced
     - sign-off runs ``rxeq_tile`` and ``rxeq``
   * - Coverage 90% lines and branches
     - tile 100% / 100%, top 98.5% / 97.4%
     - tile: ``signoff --only coverage``, commit f1efff8; top: sign-off run ``rxeq``
   * - Mutants
     - tile 30/30 and 20/20 caught, top 30/30 and 15/20. The five top survivors are proved unobservable, and each fails a formal check
     - ``signoff --only mutants`` at commit 92be69e, and ``make formal`` (verification plan, Mutants)
