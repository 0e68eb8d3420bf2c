Top closure: north band, search engine select, clock balance, ECO on sign-off's parasitics
==========================================================================================

The routed top of the previous closure (first ECO) missed setup at SS by
34.9 ps in the search engine, hold at FF by 3.6 ps on ``adc_data``, and the
port-buffer rule on all 3,712 lane ports. Flat timing missed hold at FF by
21.1 ps on ``adc_data`` as well. This run record covers the changes made for
each class and the runs that judged them. Figures are in ps at SS unless
marked.

Lane ports
----------

Sign-off's electrical check wants a buffer at every port that switches. The
lane pins were wired straight to the tile pins 2 um below::

    FAIL  electrical   port_buffers: 3712 ports have no buffer or pad

The north band (specification, North band) takes five rows of the 2 um
margin, 0.54 um above the tiles and over each tile's width only. After global
placement ``flow/scripts/top_north_band.tcl`` reads the pin-order file, moves
each lane port to a net of its own and puts one BUFx2 (RVT) under its pin, in
the two middle rows by turns::

    north band: 3712 buffers placed

The port's short net is kept out of repair (dont_touch) and the tile side is
left free, so that hold repair can add delay there. The top floorplan check
now holds each lane port to exactly one buffer in the band, within 1 um of its
pin, that reaches the tile pin.

The tile's north budgets grow by the band buffer at SS (specification, Port
budgets): 475 ps on ``adc_data``, 480 ps on ``dec_data`` and 605 ps on
``pi_code``. The tile of the previous closure passed its slack checks on them
unchanged (setup +31.3, hold +10.0), and the tile rebuilt by ``make tile`` and
``make views`` on the new constraints signs off (SIGNOFF PASS, setup +31.7,
hold +10.0 at FF, 16.76 mW).

Tile views without wires
------------------------

While the tile's mean register arrival was added to its views, the figure
came out at 119 ps at SS from the views session and 167 ps from a session with
the tile's SPEF. ``extract_parasitics`` alone does not annotate the timer, so
``flow/scripts/tile_views.tcl`` had written every earlier Liberty view of the
tile with no wire delay at all. The views session now sets the platform's via
resistance on the cut layers (the technology LEF has none), extracts, writes
the SPEF and reads it back:

==========================  ==================  ==================
Mean register arrival       Views before (ps)   Views now (ps)
==========================  ==================  ==================
SS                          119.1               167.3
TT                          88.4                129.3
FF                          70.8                108.1
==========================  ==================  ==================

The top's flow up to routing in this record ran on the previous tile's views,
which have the same fault. The ECO and sign-off read the new views.

Search engine
-------------

The 61 failing endpoints all started at ``u_search/count``. The energy stage
compared the 17-bit count against 2 and 33 and subtracted 2 in the same
cycle as the operand selects, and the result fanned out to 94 select loads
behind two buffers::

    u_search/count[1]$_SDFFE_PP0P_/QN   0.5205
    u_search/_14868_/Y (AND2x4)          0.7856
    u_search/place3064/Y (BUFx6f)        0.9324   51 loads
    u_search/shifted[1]$_DFFE_PP_/D      1.6268   slack -0.0349

Two registers now follow ``count`` at every assignment: the window flag and
the index (count minus 2). The selects start from flops, and the engine's
cycle timing is unchanged (design review R4-6). The top bench passes all 14
items on the new RTL.

Clock balance
-------------

The previous tree matched the top's local trees to the mean arrival of their
own sinks. The top's clock repair (``flow/scripts/top_cts_repair.tcl``) now
reads the tile's mean register arrival from its SS view and adds BUFx2 cells
ahead of each local buffer, the engine's clock gate and ``clk_mgmt``'s root
until their flops' mean SS arrival equals the tile pins' arrival plus that
figure::

    tile registers: clock pins at 298.9 ps, insertion 168.1 ps, target 467.0 ps
    clk_dsp_local_0_delay: 311 sinks, 1 delay buffers, mean arrival 461.5 ps (early 251.3 ps) against 467.0 ps

Mean arrivals at the clock tree stage (placement parasitics), against the
tile registers (tile clock pins plus the tile's own insertion):

===============================  ==========  ==========
Group                            SS (ps)     FF (ps)
===============================  ==========  ==========
Tile registers                   465.9       297.0
Top DSP flops, ungated           461.7       286.3
Search engine flops              477.9       273.9
``clk_mgmt`` flops               471.9       268.8
===============================  ==========  ==========

ECO on sign-off's parasitics
----------------------------

The first ECO repaired on the flow's own SPEF, which has no via resistance,
and ended 35 ps better than sign-off found. ``flow/scripts/top_eco.tcl`` now
reads sign-off's SS and FF parasitics of the database it starts from, and
``flow/rxeq/run.sh eco`` runs rounds of extraction and repair until a round
finds nothing to repair. Read as sign-off writes it, the SPEF left the search
engine's clock tree without wires: tool-made names such as
``clknet_leaf_0_u_search/clk_engine`` hold an escaped slash in the database,
and 281 drivers went unannotated. With the names matched, the ECO session on
the earlier routed top gives sign-off's own figure:

=================================================  ==========  ============
Session on the earlier routed top (before ECO)     Setup       TNS
=================================================  ==========  ============
Sign-off                                           -48.1       -3,462.0
ECO session, sign-off's SPEF as written            -40.1       n/a
ECO session, names matched                         -48.1       -3,461.7
=================================================  ==========  ============

The blanket 40 ps setup margin of the previous ECO is now 5 ps.

Global route against sign-off
-----------------------------

In the build of ``make signoff`` on a clean checkout, the top's flow saw no
setup miss at global route, and sign-off's extraction of the routed top found
-21.9 ps before the ECO. ``flow/scripts/top_correlate.tcl`` times the worst
endpoints of the routed top on sign-off's SPEF and the same endpoints on the
global-route estimate of ``5_1_grt.odb``. The worst path is the same in both,
from ``u_search/count_less_two[3]`` through two BUFx10 (fanouts 43 and 56)
into ``shifted[8]``::

    global route   u_search/count_less_two[3]$_SDFFE_PP1P_/QN  12.1 fF  slew 155.1  129.5 ps
    sign-off       u_search/count_less_two[3]$_SDFFE_PP1P_/QN  13.8 fF  slew 177.5  137.4 ps
    global route   data path 1,135.5 ps, slack +27.4
    sign-off       data path 1,181.8 ps, slack -21.9

The clocks move together (launch 16 ps and capture 16 ps earlier when routed),
and the data path is 46 ps (4%) slower. Every stage loses a little, most where
a weak driver sees 12 to 14% more capacitance than the estimate gives. The
platform's layer figures already carry via resistance, so the gap is in the
capacitance. Scaling the layer capacitance of M2 to M7 by 1.12 in the same
session brings the estimate to sign-off's figure within a few ps:

==============================================  ==============  ==============  =====================
Setup at SS, ps                                 Worst           Same endpoint   Routed minus estimate,
                                                                as sign-off's   120 worst endpoints
==============================================  ==============  ==============  =====================
Sign-off extraction, routed (before the ECO)    -21.9           -21.9           n/a
Global-route estimate, platform figures         +27.4           +27.4           mean -21.4 (-60.6 to +7.8)
Global-route estimate, capacitance x 1.12       -19.4           -16.2           mean +5.1 (-18.1 to +32.6)
==============================================  ==============  ==============  =====================

Hold does not follow the scale. The worst hold endpoint before the ECO
(-24.6 ps at SS) is a scan input of ``u_search/sweep_sum[3]`` fed by
``u_station_5``. Routed, the station's flop is clocked at 385.3 ps (early)
and the engine's at 491.9 ps (late), and the same endpoint had +24.0 ps on
the estimate (+34.1 ps with the scale). The cause of that clock difference
was not looked into. The ECO adds hold buffers for
these endpoints.

The scale has not been put into the flow's global-route stage. The top of
this closure was built and signed off without it, and a change there would
need the top rebuilt before sign-off.

The build of make signoff
-------------------------

``make signoff`` ran on a clean checkout at commit 92be69e. The tile, its ECO
and its views took about 50 minutes and came out as in the tile's earlier
sign-off (setup +31.7, hold +10.0). The top reached the clock tree at +100.1
and global route without setup misses, and routed with 0 violations. Its
first ECO round stopped after repair on a script fault (``dy`` is no method
of a box). With that fixed, global route stopped on congestion (GRT-0232)
once the nets of every cell beside a changed one were taken out, 5,147 nets
in all, because the band's rows lie between the tiles and the lane pins.
Neighbours are now taken in the strip only. The ECO then ran by the same
command:

==================================  ==========  ==========  ===========
ECO round (sign-off's SPEF, SS/FF)  Setup       Hold        Cells
==================================  ==========  ==========  ===========
Round 1, before repair              -21.9       -24.6       n/a
Round 1, after repair (estimate)    +10.1       +10.0       1,119 added or resized, 4,425 nets rerouted, 0 DRC
Round 2, before repair              +9.5        +6.3        none needed
==================================  ==========  ==========  ===========

The round-2 figures are sign-off's own extraction of the routed result, read
in the ECO session. The sign-off run of the result passed slack, clocks,
crossings, LVS and routing, and failed on the band's netlist::

    FAIL  structure    4 of 7 items passed
      fail undriven: 3072 undriven nets and pins ... north_buffer_0.A ...
      fail drivers: 3712 nets with drivers that can fight ... adc_data[0] ...
    FAIL  equiv        5 of 7 items passed
      fail outputs: 640 of 675 outputs differ from the synthesised netlist

The band script moved each lane port to a new net and left the tile's net
with the port's name. In the netlist that name is the port itself, so the
tile pin sits on the port and the buffer hangs beside it. The database is
connected as intended (the top floorplan check passes, 3,712 lane ports with
a buffer under their pin), but sign-off judges the netlist. The script now
renames the tile-side net and gives the port's net the port's name. The top
has not been rebuilt with it, and flat timing was not run on this build.

Rebuild with the band fix and the scaled estimate
-------------------------------------------------

The top was rebuilt from global placement with two changes. The band script
gives each lane's tile-side net its own name (``north_lane_N``), and the
global-route stage estimates and repairs with the layer capacitance of M2 to
M7 at 1.12 times the platform's figures (section above). Placement and the
clock tree came out as in the build before (clock tree +100.1 ps setup,
+1.6 ps hold). At global route the scaled estimate found the same six search
engine endpoints that sign-off had found routed, and repair fixed them::

    Found 6 endpoints with setup violations.
    0* ... -20.861 ... u_search/shifted\[5\]$_DFFE_PP_/D
    final ... 15.735 ... u_search/shifted\[5\]$_DFFE_PP_/D
    Inserted 4 buffers.  Resized 1 instances: ... 1 VT

Detailed routing ended with 0 violations. A sign-off run of structure,
equivalence and RTL equivalence on this routed database, before its ECO,
passed all three (run ``rxeq_base_struct``), so the band netlist fault is
gone.

==============================================  ===============  ===============
Routed top before its ECO, sign-off's SPEF      Setup (SS)       Hold (SS, FF)
==============================================  ===============  ===============
Platform figures at global route (earlier)      -21.9            -24.6
Capacitance x 1.12 at global route              +4.4             -22.2
==============================================  ===============  ===============

The scale closed the setup gap. Hold did not move, as the correlation had
shown, and the ECO still adds the hold buffers.

Two ECO rounds on sign-off's SPEF then took the top to setup +24.7 ps and hold
+5.0 ps (round 1 added or resized 1,086 cells and rerouted 4,390 nets, round 2
found nothing to repair), and the sign-off run of that database passed every
check but one::

    FAIL  ir           1 of 2 items passed, 523 s
            fail drop/VDD: 4.595 % (at most 2), 32.2 mV at hold9445 (581.391, 185.49)

The worst cells all sit in the band's top row over lanes 8 to 11. Along that
row the VDD rail reads 0.698 V at x = 565 um and 627 um, between the tiles,
and sags to 0.668 V over lane 9. The grid's M7 straps over the tiles stop at
the rail below (y = 184.977 um), and those in the channels reach the top
(y = 185.517 um), because the lane pins on M5 leave no room for a via stack
on the top rail over a tile. The rail is thus fed every 63.5 um. The flow's
own hold repair had left about ten buffers a lane in that row (0.89% drop
before the ECO), and the ECO packed 100 to 140 more over each of lanes 8 to
11, above the search engine. Why the ECO's buffers gather over those four
lanes was not looked into.

A third ECO round that treated the top row as blocked was tried. It moved
the 589 cells found there into the band's lower rows under a placement
blockage (largest move 22.9 um, 3% more wire length), and repair raised hold
to the flow's 10 ps margin on the way (92 more hold buffers). Global route of
the 2,092 nets to reroute then stayed in its maze routing for over 40
minutes without a message, and the round was stopped. The change was taken
out of the ECO script again, so the script is the one that made the routed
top. The drop stays open (``signoff/pending``, row ``rxeq:ir``).

The cause is in the grid, and the fix belongs there. A VDD rail that carries
cells must reach a strap over every tile. Either the band's top row gets no
cells (a blockage from the floorplan on, so that the flow's own repair does
not use it either), or the top rail is tied down on M3 to the VDD rail below
it, which has a stack at every M7 strap. The second needs no new placement
and no new routing of signal nets if the ties go on tracks that routing left
free; it is the ECO's last stage now (section North band rail ties).

Wall time of the stages, on 6 to 8 cores of this machine:

==========================================  ============  ===============================
Stage                                       Time          Cores
==========================================  ============  ===============================
Tile to GDS, its ECO and views              about 50 min  8
Top, global placement to GDS                76 min        6
Top ECO, two rounds with sign-off's SPEF    65 min        6
Top sign-off, every check                   57 min        8 (DRC takes most of it)
Flat timing, four sessions in a row         25 min        1
==========================================  ============  ===============================

Clock balance of the rebuilt top
--------------------------------

Flat timing of the routed top with its tiles (``scripts/flat_timing.sh`` on
the sign-off outputs of both levels of the make signoff build) gives the
``clk_dsp`` arrival at the clock pins of three groups. Sign-off's derates
make the late arrival 1.05 and the early 0.95 times the nominal one, so the
mean of the two is the nominal arrival:

==================  ======  ==========================  ==========================
Group               Flops   SS, ps (early, late, mean)  FF, ps (early, late, mean)
==================  ======  ==========================  ==========================
Top flops           4,518   396.2, 460.2, 428.2         246.6, 284.1, 265.4
Tile input regs     3,072   412.9, 478.2, 445.6         272.0, 313.3, 292.7
Tile output regs    640     410.9, 475.6, 443.3         269.4, 309.9, 289.7
==================  ======  ==========================  ==========================

The insertion to the tile registers is 446 ps at SS, under the 450 ps of the
specification. The top's flops arrive 17 ps before the tile input registers
at SS and 27 ps before them at FF. The tree step aimed them at 476 ps, its own
estimate of the tile registers' arrival, so routing and extraction made the
trunk faster than estimated by about 30 ps. The top's flops scale with the
tiles, as planned, to within 10 ps from SS to FF. The difference costs hold
margin on paths from the top into the tiles and is covered by the ECO's hold
buffers. Flat timing passes in all four sessions, with no object left
unfound::

    flat func SS: PASS, setup 24.7 ps (TNS 0.0), hold 4.8 ps (TNS 0.0), boundary 256.8 / 73.0 ps, 3712 north ports 357.9 / 73.0 ps
    flat func FF: PASS, setup 348.4 ps (TNS 0.0), hold 5.0 ps (TNS 0.0), boundary 348.4 / 10.2 ps, 3712 north ports 529.9 / 14.4 ps
    flat shift SS: PASS, setup 1160.2 ps (TNS 0.0), hold 4.8 ps (TNS 0.0), boundary 4636.2 / 73.0 ps, 3712 north ports 9116.7 / 73.0 ps
    flat shift FF: PASS, setup 1198.2 ps (TNS 0.0), hold 5.0 ps (TNS 0.0), boundary 4727.8 / 10.2 ps, 3712 north ports 9288.8 / 14.3 ps

``adc_data`` holds by 14.4 ps at FF, where the earlier top missed by 13.4 ps.
The scan shift simulation (``tests/scan/run.sh``) passes on the same
netlists, all eight chains, and ``scripts/check_vt.py`` gives the top RVT
62.9%, LVT 36.9% and SLVT 0.2% before the leakage recovery.

Leakage recovery of the top
---------------------------

``make lkg-top`` swapped cells of the closed top to RVT where sign-off's
extraction of that database left the slack, with the tiles timed by the
recovered tile's views. The swaps go in bulk by slack class first and then
one at a time, and a swap that breaks the 5 ps setup or 10 ps hold margin is
taken back. Clock-tree cells keep their flavour::

    lkg before: cells 37213  R 23399 (62.9%)  L 13726 (36.9%)  SL 72 (0.2%)
    lkg round 6 (one at a time): 7413 tried, 6710 swapped, 0 without room
    lkg: 12523 cells swapped
    lkg after: cells 37213  R 35919 (96.5%)  L 1264 (3.4%)  SL 14 (0.0%)
    lkg after: mean clock arrival at 5251 register pins, late 463.26 ps, early 245.94 ps
    lkg: wiring unchanged, 42426 routed signal nets, 4200705 wire entries

The one-at-a-time round took 45 of the run's 60 minutes on 6 threads. The
recipe's sign-off run was stopped and started again by hand with the same
arguments on 14 cores (``-j 14``), because the session's time was short.
Its verdict::

    OPEN  ir           1 of 2 items passed, 522 s
            fail drop/VDD: 4.5924 % (at most 2), 32.1 mV at hold9445 (581.391, 185.49) [open: ...]
    PASS  drc          3 of 3 items passed, 2342 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF OPEN rxeq-lkg (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

=========================================  ===========  ===========
Top, sign-off at TT and SS                 Closed       Recovered
=========================================  ===========  ===========
Leakage of the top's own cells (TT)        28.9 uW      7.98 uW
Block power (TT, tiles at their runs)      280.9 mW     275.3 mW
Setup at SS, ps                            +24.7        +5.0
Hold, ps                                   +5.0         +8.7
RVT, LVT, SLVT (``check_vt.py``)           62.9, 36.9,  96.6, 3.4,
                                           0.2%         0.0%
=========================================  ===========  ===========

Hand-off views
--------------

The steps of ``make handoff`` were run from the recovered databases of both
levels while the top's recovered sign-off run was still in its DRC, so the
recipe's first two lines (the check that each sign-off run read the database)
were left out, and the database's checksum was compared with the run's
inputs once the run had ended. The first read-back failed on the top's SPEF::

    FAIL  top SS with rxeq_SS.spef and the func SDC: read without error or warning (Warning 1648: ... instance u_bus/_1277_:A not found.
    FAIL  top SS with rxeq_SS.spef and the func SDC: 46722 loaded nets without parasitics

Sign-off writes the top's SPEF with '|' as its divider and keeps the '/' of
the flat names, which OpenSTA reads as hierarchy. The target now writes it
with '/' and escaped slashes, as flat timing does, and ``check_views.py``
then passes on every view (tile and top LEF against the pin-order file, both
SDC modes, Liberty at TT, netlists with SPEF at SS and FF).

Corner of each timing view
~~~~~~~~~~~~~~~~~~~~~~~~~~

With several corners loaded in one session, a written timing model can take
the slow corner's delays at every corner and so hide hold misses at the top.
The views here are written one corner a session (``flow/scripts/tile_views.tcl``
through ``flow/rxeq_tile/run.sh views``, ``flow/scripts/handoff_views.tcl``
through ``make handoff``), each with the clock alone in its SDC and no driving
cell. The first clock-to-output entry of ``reg_ack`` (tile) and
``cfg_in_ready`` (top) read from the written Liberty files shows each corner's
own delays:

==============================================  =========  =========
View, first cell_rise entry                     SS (ps)    FF (ps)
==============================================  =========  =========
Tile views of the closed tile (``make views``)  292.5      167.4
Tile hand-off view, recovered tile              328.3      179.2
Top hand-off view, recovered top                629.9      338.7
==============================================  =========  =========

The mean register arrival that the tile views report is 167.3 ps at SS,
129.3 ps at TT and 108.1 ps at FF. These figures were read from the
files in the main checkout's build: the closed tile's views of run
``rxeq_tile`` and the hand-off views of runs ``rxeq_tile-lkg`` and
``rxeq-lkg``. No new run was made for them.

North band rail ties
--------------------

The top's VDD drop (section above) comes from the band's top VDD rail, which
has no via stack over a tile. ``flow/scripts/top_rail_ties.py`` is now the
last stage of ``flow/rxeq/run.sh eco``, after the ECO rounds and before the
final report and GDS. It joins that rail to the VDD rail one row pair below
(y = 184.95 um), which has a stack at every M7 strap, with a minimum-width M3
strap and a VIA23 at each end. A strap goes only on an M3 track where no M3
shape of another net comes within one track over its length plus 60 nm, and
no V2 cut within 60 nm of either via, and straps stand at least 0.5 um apart.
No cell moves and no signal net is rerouted, and the netlist is unchanged.
On the routed top of the ECO::

    rail ties: lane  8,  46 straps from 184.950 to 185.490 um
    rail ties: lane  9,  34 straps from 184.950 to 185.490 um
    rail ties: lane 10,  41 straps from 184.950 to 185.490 um
    rail ties: lane 11,  37 straps from 184.950 to 185.490 um
    rail ties: 1021 straps, fewest on a lane 34

Lanes 8 to 11, where the ECO's hold buffers crowd the top row, have the
fewest free tracks; the other lanes have 69 to 77. The stage fails when a
lane gets fewer than 20 straps, or when the database already has straps. Run
again on its own output it stopped with an error, as it should::

    SystemExit: rail ties: VDD already has single VIA23 cuts in the band

It ran on the ECO's last round with ``RXEQ_ECO_ROUNDS=0 flow/rxeq/run.sh
eco``, which runs only the ties, the report and the GDS (9 s for the ties, 4
minutes in all). Sign-off's ir check on the tied top:

==========================  ==============  ==============
Static drop (sign-off)      Before ties     With ties
==========================  ==============  ==============
VDD                         4.60%           0.74%
VSS                         0.95%           0.95%
==========================  ==============  ==============

The first run of the tied top was stopped after its ir check, since the
pending rows ``rxeq:ir`` and ``rxeq-lkg:ir`` then failed with nothing under
them. They were removed, and the top was signed off again (next section).

Sign-off of the tied top and its recovery
-----------------------------------------

``signoff run signoff/rxeq.toml -j 8 --record`` on the tied top (run
``rxeq``, 71 minutes on 8 cores, of which DRC took 3,521 s)::

    PASS  slack        30 of 30 items passed, 146 s
    PASS  ir           2 of 2 items passed, 677 s
    PASS  lvs          7 of 7 items passed, 918 s
    PASS  drc          3 of 3 items passed, 3521 s
            note: the deck ran on 388 of the die's 1938 windows; --seed draws others
    SIGNOFF PASS rxeq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures equal the earlier run's in ``runs/signoff.csv`` (setup +24.7 ps,
hold +5.0 ps, 280.9 mW), so the record did not change. Flat timing on its
outputs gives the same four lines as in Clock balance of the rebuilt top,
with no object left unfound, and the scan shift passes all eight chains on
its netlist. ``scripts/check_vt.py`` and ``scripts/count_cells.py`` give the
same figures as before, since the ties add no cell.

``make lkg-top LKG_CPUS=8-14 LKG_THREADS=6 SIGNOFF_ARGS="-j 7 --record"``
then ran the leakage recovery on the tied top. It swapped the same 12,523
cells (RVT 96.5%, SLVT 0.0%, wiring unchanged) in 61 minutes with its
extraction, report and GDS, and its sign-off run took 69 minutes (DRC
4,135 s on 7 cores)::

    PASS  ir           2 of 2 items passed, 620 s
    PASS  frozen       24 of 24 items passed, 195 s
    PASS  drc          3 of 3 items passed, 4135 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS rxeq-lkg: 30 passed; not applicable: antenna, rebuilt, faults, record
    check_vt (recovered): PASS

Setup is +5.0 ps at SS and hold +8.7 ps, total power 275.3 mW at TT and the
leakage of the top's own cells 7.98 uW, as in the earlier recovery.

Release runs
------------

Each configuration was run once more with the release bars (``signoff run
CONFIG --release``), which leave nothing open and compare the run's figures
with ``runs/signoff.csv``. The databases are those of the runs above; the
two tile runs came first, while the top's ECO and recovery were redone with
the ties.

==========================  ===================  ============  =========================================
Configuration               Cores                DRC           Verdict
==========================  ===================  ============  =========================================
``rxeq_tile.toml``          4                    856 s         SIGNOFF PASS rxeq_tile: 28 passed
``rxeq_tile_lkg.toml``      4                    844 s         SIGNOFF PASS rxeq_tile-lkg: 29 passed
``rxeq.toml``               8                    3,747 s       SIGNOFF PASS rxeq: 30 passed
``rxeq_lkg.toml``           7                    4,179 s       SIGNOFF PASS rxeq-lkg: 31 passed
==========================  ===================  ============  =========================================

The record check, which a run with ``--record`` leaves out, is the one more
check that passes in each release run of the top.

The top's recovery ran with the leakage swap script as it was before commit
bc4af57, which stops it looking up the net 'NULL' of an unconnected output
by name (276 STA-0101 warnings). That lookup found nothing, so the same swaps
are expected from the script as committed. The clean build of ``make
signoff`` at 59eb9ce (last section) reran it, and its recovered top is byte
for byte the same.

``make handoff`` then ran end to end on the recovered databases of the tied
top, its two checks that each sign-off run read the same database included,
and ``scripts/check_views.py`` passed on every view::

    ok    top LEF: 3712 north pins in pin-order file order, west to east
    ok    top SS with rxeq_SS.spef and the func SDC: every loaded net annotated (210 drivers without parasitics, all without loads)
          worst setup 5.0 ps, hold 10.6 ps (for information)
    check_views: PASS

Since the deck runs on a sample of 388 of the die's 1,938 windows, three more
draws were run on the databases with the ties (``--only drc``, so no
sign-off): seed 2 on the tied top (2,914 s on 8 cores), seed 3 on its
recovery (3,157 s on 7 cores) and seed 4 on the tied top. All three passed
with no marker outside the rules that stock blocks break. A fourth, seed 5
on the recovery (``--out build/signoff/rxeq_lkg_drc_seed5``, 2,969 s on 7
cores), passed in the same way::

    PASS  drc          3 of 3 items passed, 2969 s
            note: 305399 markers lie in 19 rules that stock blocks break too, and are not judged

A fifth, seed 6 on the tied top (``--out build/signoff/rxeq_drc_seed6``,
3,004 s on 7 cores), passed too::

    PASS  drc          3 of 3 items passed, 3004 s
            note: 302968 markers lie in 19 rules that stock blocks break too, and are not judged

The draws may overlap, so they do not add up to a full check of the die.

Later clock at lanes 8 to 11
----------------------------

The ECO puts 362 to 420 hold cells on ``adc_data`` in the band over lanes 8
to 11, against about 210 over each other lane. ``scripts/trunk_probe.tcl``
loads the flat session of ``scripts/flat_timing.sh`` (func, FF, outputs of
runs ``rxeq`` and ``rxeq_tile``, the tied top) and reads the clock arrival
at every ``clk_dsp`` trunk buffer and at each tile's clock root buffer
(``clkbuf_regs_0_clk_dsp/A``), with the hold slack of each lane's 192
``adc_data`` ports::

    probe lane  0  root   164.4   188.4  hold    33.0    39.0
    probe lane  7  root   172.8   197.7  hold    22.0    28.1
    probe lane  8  root   188.6   215.1  hold    14.4    21.6
    probe lane  9  root   191.6   218.5  hold    14.6    23.5
    probe lane 12  root   177.7   203.2  hold    17.3    23.2

The tiles are one netlist with one SPEF, and each tile adds the same 99 ps
from its clock root to its input registers. So the clock that reaches lanes
8 to 11 16 to 29 ps later than lanes 0 to 7, and 10 to 15 ps later than
lanes 12 to 15, is late in the top's trunk, and the ECO pays it back with
hold cells on those lanes' ``adc_data`` paths. Along the trunk (minimum
arrival at FF, ps, from the driver's output to the load's input):

===========================================  =======================  =======================
Segment                                      West                     East
===========================================  =======================  =======================
Repeater to level-1 node                     62.8 to 74.6 (11.8)      58.1 to 83.2 (25.1)
Level-1 node to inner level-2 node           90.4 to 110.5 (20.1)     102.2 to 129.3 (27.1)
Level-1 node to outer level-2 node           90.4 to 107.9 (17.5)     102.2 to 120.9 (18.7)
===========================================  =======================  =======================

The inner level-2 nodes feed taps 2 and 3 (lanes 4 to 7) in the west and
taps 4 and 5 (lanes 8 to 11) in the east; the outer ones feed taps 0 and 1
and taps 6 and 7.

The routed lengths are equal on both sides (``clk_dsp_repeater_0_17_out`` and
``clk_dsp_repeater_0_33_out`` 127 um on M6 each, the level-1 nodes' outputs
254 um each), so the difference is in the capacitance. In sign-off's FF
SPEF of run ``rxeq`` (``scripts/spef_coupling.py``)::

    net                                 total   ground coupling  (fF)
    clk_dsp_repeater_0_17_out            13.6     12.0      1.5
    clk_dsp_node_1_2_out                 31.2     24.4      6.8
    clk_dsp_repeater_0_33_out            25.5      8.8     16.6
        to clk_dsp_node_1_18_out            15.0
    clk_dsp_node_1_18_out                40.2     22.6     17.6
        to clk_dsp_repeater_0_33_out        15.0

On the east side the router laid the repeater's output and the level-1
node's output on neighbouring M6 tracks over the 127 um where both run (x =
634 to 761 um), and the two couple by 15 fF; on the west side they lie
apart (1.0 fF). The node's westward branch, to the level-2 node of taps 4
and 5, is the part that runs beside the repeater's wire, which is why lanes
8 to 11 lose most. The trunk's nets are the project's own and carry no
non-default rule, so the router may place them on neighbouring tracks. A
double-spacing rule on the trunk nets (as the tree builder gives its own
root nets) would remove this coupling. It was not applied: the top is
signed off as it is, and the hold cells cost area and the band's top-row
supply (section North band rail ties), not timing.

make signoff from a clean checkout
----------------------------------

``make signoff SIGNOFF_ARGS="-j 8 --record" LKG_CPUS=8-14 LKG_THREADS=6`` ran
at commit 59eb9ce in a new worktree with an empty ``build/``, under ``env -i``
with an empty HOME and only PATH set. It started at 02:47 UTC on 2026-12-25.
The flow stages ran on the cores that the run scripts pin (tile 0 to 7 with 8
threads, top 8 to 13 with 6), and the sign-off runs on all cores with 8 jobs.

=================================================  ==========  ==============================
Stage                                              Time        Result
=================================================  ==========  ==============================
Tile, RTL to GDS                                   31 min      routed, 0 violations
Tile ECO, report and GDS                           12 min      as in run ``rxeq_tile``
Tile views (SS, TT, FF, one session each)          1.5 min
Top, synthesis to GDS                              80 min      routed, 0 violations
Top ECO (two rounds), rail ties, report and GDS    60 min      1,086 cells, 4,390 nets; 1,021 ties
Sign-off ``rxeq_tile``                             6 min       SIGNOFF PASS, 26 passed
Sign-off ``rxeq``                                  49 min      SIGNOFF PASS, 28 passed
=================================================  ==========  ==============================

Every database that sign-off read is the same file as the one the earlier
runs signed off (sha256 of ``6_final.odb``: tile eco d0917afad4a1, top eco
c4c1a6949d9f), and so were the stages in between that were compared (tile
5_route; top 2_1_floorplan, 3_3_place_gp, 3_5_place_dp, 4_1_cts, 5_1_grt,
5_route, 6_final of the base flow, and the ECO's pre-tie 6_1_fill). Only the
GDS files and the synthesised netlist's source paths differ, by the time
stamps and the checkout's folder. The tile's views (LEF, netlist, and the
SS, TT and FF Liberty that the top reads) are the same files as before, and
its SPEF differs only in its date line.

Sign-off's verdicts::

    SIGNOFF PASS rxeq_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rxeq: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock check is not applicable there because the worktree has no lock
folder beside it (``there is no ../shared/lock, so nothing was compared``);
in the project's own checkout ``signoff lock`` compares it, and the runs
``rxeq_tile`` and ``rxeq`` before passed it. With ``--record`` each run
wrote its figures to ``runs/signoff.csv``, and the file came out unchanged:
setup +31.7 ps and hold +10.0 ps for the tile, setup +24.7 ps at SS and hold
+5.0 ps at FF for the top, IR drop 0.32% and 0.95%, power 16.8 and 280.9 mW,
DRC 0 beyond the stock markers on both.

The project's own checks that follow in ``make signoff``::

    reset_x: PASS
    PASS: 0 failed                        (check_floorplan.py, tile, --final)
    TOP FLOORPLAN PASS: 0 faults          (check_top_floorplan.py, --chains 8)
    check_vt (before recovery): PASS
    scan tile: PASS
    scan top: PASS
    flat func SS: PASS, setup 24.7 ps (TNS 0.0), hold 4.8 ps (TNS 0.0), boundary 256.8 / 73.0 ps, 3712 north ports 357.9 / 73.0 ps
    flat func FF: PASS, setup 348.4 ps (TNS 0.0), hold 5.0 ps (TNS 0.0), boundary 348.4 / 10.2 ps, 3712 north ports 529.9 / 14.4 ps
    flat shift SS: PASS, setup 1160.2 ps (TNS 0.0), hold 4.8 ps (TNS 0.0), boundary 4636.2 / 73.0 ps, 3712 north ports 9116.7 / 73.0 ps
    flat shift FF: PASS, setup 1198.2 ps (TNS 0.0), hold 5.0 ps (TNS 0.0), boundary 4727.8 / 10.2 ps, 3712 north ports 9288.8 / 14.3 ps

The two floorplan checks, the Vt check, the four-state reset check and the
scan shift of all eight chains through sixteen tiles pass, and flat timing
gives the same four lines as on the earlier top. The sign-off runs and every
own check of ``make signoff`` had passed 4 hours 13 minutes after the start
(07:00 UTC).

``make signoff`` then went on to the leakage recovery. ``make lkg-tile``
(cores 8 to 14, 6 threads) made the same recovered tile, byte for byte
(sha256 of ``lkg/6_final.odb`` 874a12523f7b, as for run ``rxeq_tile-lkg``
before), and its sign-off run passed in 41 minutes with the extraction and
the swap rounds::

    SIGNOFF PASS rxeq_tile-lkg: 27 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults, record
    check_vt (recovered): PASS

Setup is +0.1 ps at SS and hold +10.3 ps, and ``runs/signoff.csv`` again
came out unchanged. ``make lkg-top`` started at 07:41 UTC and swapped the
same 12,523 cells (wiring unchanged); its report and GDS were written at
08:24 UTC. The recovered top is byte for byte the one that run ``rxeq-lkg``
signed off (sha256 of ``lkg/6_final.odb`` 296e92d29a60, and the same
netlist and DEF). This run used the leakage swap script as committed, with
the fix for the net 'NULL' lookup, so the fix is now shown to leave the
swaps as they were (section Release runs).

The recovered top's own sign-off run in ``make signoff`` had passed its
first checks (slack 30 of 30 among them) when the session's time for runs
ran out, and it was stopped there, so the exit status of the whole target
is not on record. Its wall time to that point was 5 hours 40 minutes; the
recovered top's sign-off run took 69 minutes before, which puts a full
``make signoff`` at about 7 hours on this machine.

make signoff with its parts side by side
----------------------------------------

A full serial ``make signoff`` takes about 7 hours, most of it while the
cores that the top's flow does not use stand idle. Since commit f846dff the
target runs its parts as separate make targets with ``-j 4 -k``, each on its
own cores at the thread counts of the serial target:

- ``so-tile``: the tile to GDS, its ECO and views (cores 0 to 7);
- ``so-top``: the top to GDS and its ECO, after ``so-tile`` (cores 8 to 13);
- ``so-tile-checks`` and ``so-lkg-tile``: the tile's sign-off, the
  four-state reset check, the tile floorplan check, then the tile's
  recovery with its sign-off run, after ``so-tile`` (``SIGNOFF_CPUS`` and
  ``LKG_TILE_CPUS``, 0 to 7);
- ``so-top-signoff`` and ``so-top-checks``: the top's sign-off, the top
  floorplan check, the Vt check, the scan shift and flat timing, after the
  top and the tile's recovery (``SIGNOFF_CPUS``, 0 to 7);
- ``so-lkg-top``: the top's recovery with its sign-off run, after the top
  and the tile's recovery (``LKG_TOP_CPUS``, 8 to 14).

A check that fails is written to ``build/signoff/failures`` and the others
still run; make lists the file and fails at the end.

The run: a new worktree at f846dff beside the project's checkout, so that
``signoff lock`` compares the locked limits, with ``build/`` a link to an
empty folder and::

    env -i HOME=<empty folder> PATH=$PATH make signoff SIGNOFF_ARGS="-j 8 --record" LKG_THREADS=6

============================  =============  ========  =====  =====================================
Part                          Started (UTC)  Time      Cores  Result
============================  =============  ========  =====  =====================================
``so-tile``                   09:17:15       48.6 min  0-7    tile routed, ECO, views
``so-tile-checks``            10:05:52       7.3 min   0-7    SIGNOFF PASS rxeq_tile, 27 passed
``so-lkg-tile``               10:13:07       49.8 min  0-7    SIGNOFF PASS rxeq_tile-lkg, 28 passed
``so-top``: synthesis to GDS  10:05:52       85.3 min  8-13   routed, 0 violations
``so-top``: ECO, ties, GDS    11:31:12       70.8 min  8-13   1,086 cells, 4,390 nets; 1,021 ties
``so-top-signoff``            12:41:57       54.7 min  0-7    SIGNOFF PASS rxeq, 29 passed
``so-top-checks``             13:36:41       14.0 min  0-7    every check PASS
``so-lkg-top``: swaps, GDS    12:41:57       49.9 min  8-14   12,523 swaps
``so-lkg-top``: sign-off      13:31:48       60.0 min  8-14   SIGNOFF PASS rxeq-lkg, 30 passed
============================  =============  ========  =====  =====================================

Every database that sign-off read is the same file, byte for byte, as in
the earlier runs (sha256 of ``6_final.odb``: tile eco d0917afad4a1, top eco
c4c1a6949d9f, recovered tile 874a12523f7b, recovered top 296e92d29a60), and
so are the stages compared on the way (tile 5_route; top 2_1_floorplan,
3_3_place_gp, 3_5_place_dp, 4_1_cts, 5_1_grt, 5_route and the base
6_final) and the tile's views for the top (LEF, netlist and the SS, TT and FF
Liberty of the closed tile; LEF and the three Liberty files of the
recovered tile). The ECO took the same two rounds
(1,086 cells, 4,390 nets, then none to repair) and the recovery the same
12,523 swaps.

Sign-off's verdicts::

    SIGNOFF PASS rxeq_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rxeq_tile-lkg: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rxeq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS rxeq-lkg: 30 passed; not applicable: antenna, rebuilt, faults, record

With the worktree beside the project's checkout, each run also passed the
lock check. The figures are those of the earlier runs, and
``runs/signoff.csv`` came out unchanged after the four ``--record`` runs:
tile setup +31.7 ps and hold +10.0 ps, recovered tile +0.1 ps and
+10.3 ps, top +24.7 ps at SS and +5.0 ps at FF, recovered top +5.0 ps and +8.7 ps.

The own checks::

    reset_x: PASS
    PASS: 0 failed                        (check_floorplan.py, tile, --final)
    TOP FLOORPLAN PASS: 0 faults          (check_top_floorplan.py, --chains 8)
    check_vt (before recovery): PASS
    check_vt (recovered): PASS            (tile)
    check_vt (recovered): PASS            (top)
    scan tile: PASS
    scan top: PASS
    flat func SS: PASS, setup 24.7 ps (TNS 0.0), hold 4.8 ps (TNS 0.0), boundary 256.8 / 73.0 ps, 3712 north ports 357.9 / 73.0 ps
    flat func FF: PASS, setup 348.4 ps (TNS 0.0), hold 5.0 ps (TNS 0.0), boundary 348.4 / 10.2 ps, 3712 north ports 529.9 / 14.4 ps
    flat shift SS: PASS, setup 1160.2 ps (TNS 0.0), hold 4.8 ps (TNS 0.0), boundary 4636.2 / 73.0 ps, 3712 north ports 9116.7 / 73.0 ps
    flat shift FF: PASS, setup 1198.2 ps (TNS 0.0), hold 5.0 ps (TNS 0.0), boundary 4727.8 / 10.2 ps, 3712 north ports 9288.8 / 14.3 ps

The target ended with ``make signoff: exit status 0`` at 14:31:55 UTC,
5 hours 14 minutes 40 seconds (18,880 s) after its start, against about
7 hours for the serial target. No check was written to the failures
list.

The parts that share the machine run slower than alone: the top's ECO took
71 minutes against 60, the top's recovery swaps 50 against 39, and the
top's sign-off 55 against 49. The tile's recovery ran beside the top's
flow and ended 99 minutes before the top was ready, so the path that
decides the wall time is the tile, the top, and then the top's recovery
with its sign-off run.

Before this run, a dry run of the new target (``make -n signoff``) in the
project's own checkout ran the tile's recovery for real, since the
recursive make had cleared MAKEFLAGS and lost ``-n``. It was stopped within
two minutes; it had rewritten only the recovery's copied inputs in that
checkout's build folder. The recursive makes now keep make's flags and run
with ``-j1``, and ``make -n signoff`` in a scratch worktree printed the
commands without running them.
