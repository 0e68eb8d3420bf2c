Top on the routed tile, clock tree and global route
===================================================

The top reads the routed tile's hand-off views (LEF, and Liberty at SS, TT
and FF from ``build/flow/rxeq_tile/views``). It was taken from the floorplan
through its own ``clk_dsp`` trunk, the clock tree and global route with
``flow/rxeq/run.sh finish``. Global route still ends with overflow, so the
top has no routed database, GDS or sign-off run yet.

Clock tree
----------

``flow/scripts/top_clock_trunk.tcl`` builds the ``clk_dsp`` trunk before the
tree builder runs. It is a binary tree from the south pin in the middle of the
die, with each node at the midpoint of the tile pins below it, so every path
from the pin to a tile is the same 7.5 tile pitches (447 um) long. A branch
longer than two pitches gets one repeater. The trunk has 17 BUFx12f cells (root,
two repeaters, two, four and eight nodes) and 16 more for the local chains. Each
of the eight taps drives two tile clock pins and a chain of two buffers, and the
top's own DSP flops (2,875 sinks) move to the nearest chain's output. The tree
builder then gets only the eight local nets, the search engine's gated net and
``clk_mgmt`` (``-clk_nets``), so the trunk is left as placed.

The fences were taken out before the tree. The flow legalizes the tree's buffers
before any hook can add them to a group, and the detailed placer keeps every
cell that is not a member out of a fence, exclusive or inclusive::

    [ERROR DPL-0036] Detailed placement failed.
    Error: cts.tcl, 53 Detailed placement failed in CTS: DPL-0036

The strip is placed by then, and the last legalizations move cells little.

Latency at SS, from the first run's tree with placement parasitics (clock
wires estimated on M6, where the trunk runs). The trunk has not changed since,
so only the gated branch's row is new:

=============================================  =====================
Figure                                         Value
=============================================  =====================
``clk_dsp`` pin to tile clock pin              277 to 286 ps
Tile insertion from its SS Liberty             106 to 154 ps
``clk_dsp`` pin to tile registers              383 to 440 ps (limit 450)
Search engine flops behind the gate, mean      420 ps (568 before)
``clk_mgmt`` latency, skew                     197 to 239 ps, 42 ps
=============================================  =====================

The search engine's flops (1,660 sinks) sit behind one clock gate, whose
subtree the tree builder builds on its own and does not balance against the
local trees. Fed from the tap next to it, as in the first run, they arrived
at a mean of 568 ps and up to 656 ps, against 416 ps for the local trees'
sinks. That lateness is what the hold repair then paid for.

The gate now takes the trunk root's output, so that its flops come early.
``top_cts_repair.tcl`` then puts BUFx2 cells ahead of the gate's clock pin,
one at a time, until the mean SS arrival of its flops reaches that of the
local trees' sinks, which stand in for the tile registers::

    gated branch: u_search/u_gate/u_cell, 1660 sinks, 4 delay buffers, mean arrival 420.4 ps against 415.8 ps on 2882 local sinks

Repair after the tree
---------------------

``SKIP_CTS_REPAIR_TIMING`` is set, and ``top_cts_repair.tcl`` reads the SDC
again with the tree built, so that the port delays count from the mean
register arrival, and repairs setup and then hold with SS and FF loaded. The
first run and the current one (gate on the root with its delay chain, and
the spread placement below)::

    [INFO RSZ-0046] Found 958 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5050 hold buffers.

    [INFO RSZ-0046] Found 1570 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1790 hold buffers.

The hold endpoints are more but shallower, so a third of the buffers cover
them. A run with the gate fix alone, at the old placement density, needed
1,541.

Global route
------------

The congestion reports (``congestion-N.rpt``, every five extra iterations)
name each overflowing cell of the routing grid. In the first run almost all
the overflow lay between x = 300 and 500 um, which is the middle fence with
the search engine. Two kinds of entry make it up. In the strip, horizontal
cells are full::

    srcs: net:u_search/net4105 net:station_snoop\[327\] ... net:clknet_2_1__leaf_u_search\/clk_engine
    comment: capacity:24 usage:26 overflow:2
    bbox = (369.3600, 13.1100) - (369.9300, 13.6800) on Layer -

and the router, short of room there, takes search engine nets up over the
tiles, where M2 to M6 are blocked and the capacity is zero::

    srcs: net:u_search/net4057
    comment: capacity:0 usage:1 overflow:1
    bbox = (439.4700, 129.3900) - (440.0400, 129.9600) on Layer -

Horizontal overflow was over four times the vertical. The cell area in the
strip, counted in 50 um columns of the built tree's database, showed why:
the columns from 250 to 700 um were at 59 to 68% with 4,485 of the hold
buffers, and the rest of the strip at 4 to 18%.

Three changes were made, all judged in one run:

* The search engine's gate is balanced as described above.
* Every fence is filled to 0.4 of its area in place of 0.5, and
  ``PLACE_DENSITY`` is 0.42 in place of 0.55. With the middle fence alone
  widened, the placer still packed it to 0.55 and left the rest empty. The
  columns from 300 to 650 um then came out of repair at 61 to 75%, and the
  overflow only moved to 400 to 500 um.
* ``top_pre_grt.tcl`` lowers the global-route adjustment of M4 and M6 to
  0.10 and of M3, M5 and M7 to 0.20, 0.15 and 0.15 (the platform gives 0.25
  to all). M2 keeps 0.25 for pin access. It is set before global route only,
  so the placer does not see it.

The middle columns now hold 51 to 64% over 250 to 700 um. The overflow,
summed over the report's entries:

=====================================  ===========  ============  ============  ============
Run                                    Iteration 5  Iteration 10  Iteration 15  Iteration 20
=====================================  ===========  ============  ============  ============
First run (gate on a tap)              43,290       n/a           n/a           36,929
Gate fix only, density 0.55            70,896       37,466        60,676        stopped
Gate fix, density 0.42, adjustments    29,432       19,422        16,113        15,277
=====================================  ===========  ============  ============  ============

The current run has less than half the first run's overflow, but it levels
off well short of zero. What is left sits at 350 to 450 um and 550 to 650 um,
the two halves of the search engine, and two thirds of it is nets pushed up
over the tiles. At the 25th iteration it was 16,561, and the run was
stopped there.

=================================  ==================  ==================
Figure at SS                       First run           Current run
=================================  ==================  ==================
Hold buffers                       5,050               1,790
Worst setup slack after repair     -1.8 ps             +1.5 ps
Total negative slack               -3.0 ps             0.0 ps
Worst hold slack after repair      +8.0 ps             +7.8 ps
Global-route overflow, iter. 20    36,929              15,277
=================================  ==================  ==================

The 26.46 um strip
------------------

The strip's height, not the density, was the cause. Over the tiles only M7 is
free, and it runs north to south, so every east-west wire of the top uses the
strip's own M2, M4 and M6 tracks. A block of 12,000 cells laid as a 350 um x
13.5 um row needs far more horizontal wiring than the same block near square,
which is what the four-to-one ratio of horizontal to vertical overflow showed.
The strip now has 98 rows (26.46 um), and the channels grow from 6.048 to
9.936 um so that the die keeps about 5.5:1 (1014.768 um x 185.6 um, 5.47:1).
The fences, the trunk and the supply sources follow the new outline from their
scripts. The middle fence is now 227 um wide, in five pieces between the
stations of lanes 6 to 9.

The first run on the new outline read views of the tile's clock-tree database,
to judge routing before the routed tile was rebuilt. Global route converged
there, and again on the routed tile's views::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0102] Start extra iteration 4/30
    Total          8991804        701310            7.80%             0 /  0 /  0

In the same run the tree repair gained two steps. The search engine's gate and
``clk_mgmt`` each get delay buffers until the mean SS arrival of their flops
matches the local trees' sinks, and a second hold pass runs with the shift
constraints (``scan_en`` high, both clocks at 10 ns and timed together), since
the bridge's held fields missed hold in shift by up to 208 ps in flat timing.
``unset_path_exceptions`` clears the functional crossing exceptions for that
pass (OpenROAD has no ``reset_path``)::

    local trees: 2874 sinks, mean arrival 440.1 ps (early 241.2 ps)
    u_search_u_gate_u_cell_delay: 1668 sinks, 8 delay buffers, mean arrival 438.0 ps (early 216.8 ps) against 440.1 ps
    clk_mgmt_delay: 701 sinks, 13 delay buffers, mean arrival 436.8 ps (early 219.5 ps) against 440.1 ps

The early figures are the FF corner's. Both chains match at SS and arrive
about 22 to 24 ps early at FF, because they are cells while the trunk to the
tiles is mostly wire. The flow's hold repair at FF covers that residual.

=================================  ==================  ====================
Figure (flow, SS unless marked)    13.5 um strip       26.46 um strip
=================================  ==================  ====================
Hold buffers after the tree        1,790               1,414 + 174 (shift)
Setup slack after the tree         +1.5 ps             +4.5 ps
Hold slack after the tree          +7.8 ps             +5.8 ps
Global-route overflow              15,277 (iter. 20)   0 (iter. 4)
Setup slack after global route     not reached         +2.7 ps, TNS 0
Hold slack after global route      not reached         +10.0 ps
=================================  ==================  ====================

Detailed route
--------------

The first detailed route on the new outline kept about 15,000 markers on M5
after its first pass, one metal-spacing and about three end-of-line markers at
each north pin, while the tiles' south pins, which take their wires the same
way, had none. The top's die pins were a whole M5 track wide (48 nm) where the
tile's pins and the wires are 24 nm. With die pins of one wire width the first
pass kept 95 and 45 markers on M5, and the route went to zero::

    [INFO DRT-0199]   Number of violations = 14730.    (first pass)
    [INFO DRT-0199]   Number of violations = 450.      (third)
    [INFO DRT-0199]   Number of violations = 38.       (tenth to thirteenth, M3 shorts to supply stacks)
    [INFO DRT-0199]   Number of violations = 0.

The last 38 markers stood for several passes as M3 signal wires crossing the
M3 pads of the supply stacks between the strip's rails and the M7 straps, in
the search engine, and cleared in the later passes. Detailed route took
79 minutes on six cores and 28.7 GB.

Sign-off of the routed top and its ECO
--------------------------------------

``signoff run signoff/rxeq.toml`` on the routed database (``-D variant=base``)
passed placement, grid, routing, IR, LVS, DRC, clocks, crossings, gate-level
runs and mutants, and missed setup at SS by 48.1 ps, hold at FF by 6.4 ps,
slew on 104 pins, and the port buffers. The equivalence checks also failed on
the tiles' 128 scan inputs, which the stitch rewires to the top's flops. A
tile reads them only with ``scan_en`` high, so the configuration now holds them
at 0 in the functional comparison, with that reason.

``flow/rxeq/run.sh eco`` (``flow/scripts/top_eco.tcl``) then repairs slew and
timing on the routed database with its own parasitics and routes the change.
Its first form repaired setup to no margin. It added or resized 429 cells
and rerouted 547 nets to zero markers, and sign-off gives (26 checks pass, among them DRC with the tiles' GDS
merged, LVS traced to the cells' and tiles' pins, IR, power and the tiles'
level runs):

=========================  ====================  ====================
Sign-off figure            Routed                After the ECO
=========================  ====================  ====================
Setup, worst at SS         -48.1 ps (180 ends)   -34.9 ps (61 ends)
Hold, worst (FF)           -6.4 ps (198 ends)    -3.6 ps (162 ends)
Hold in shift at SS        +2.0 ps               passes
Slew over the limit        104 pins at SS        none
Port buffers               3,712 lane ports      3,712 lane ports
Static drop, top grid      0.99%                 0.99% (limit 2%)
DRC, LVS                   clean                 clean
=========================  ====================  ====================

The setup misses are in the search engine, from ``u_search/count`` through
the operand selects (fanouts of 43 and 51 behind two buffers) into
``u_search/shifted``. The ECO closed them to +0.8 ps on the parasitics it
read, and the rerouted wires read 35 ps worse at sign-off. The ECO script
therefore now repairs setup to a 40 ps margin. A run of that form (variant
``eco2``, 585 cells added or resized, 892 nets rerouted to zero markers)
reached +43.2 ps on its own parasitics. Sign-off's slack, electrical and
routing checks on it (``--only``, not a sign-off run) give setup -13.2 ps at
SS on 4 endpoints (TNS -42 ps, ``u_search/count`` to the accumulators), hold
-1.1 ps at FF on 82 ``adc_data`` endpoints, routing clean and the same
port-buffer miss. That run read the ECO script after its comments had been
edited, stopped on its last line with every result written, and its final
report and GDS were made with ``do-6_report do-gds`` by hand.

The hold misses are all ``adc_data`` ports into the tiles at FF. The port's
reference register is a search engine flop, whose branch matches the local
trees at SS and comes about 24 ps early at FF, and the lane wires are 2 um
with no buffer and no row to put one in. The port-buffer miss has the same
cause. Both wait for a band of buffer rows along the north edge (design
review R4-4).

Not run or not judged
---------------------

The leakage-recovery ECO and the hand-off views of the top were not run. The
scan shift simulation of the routed top (after its first ECO) with its tiles
passes on all eight chains of 7,959 to 7,976 flops, and the top floorplan
check traces the same chains in the routed database. The Vt shares of the
routed netlists are SLVT 0.0% and RVT 76.0% in the tile, SLVT 0.5% and RVT
52.2% in the top.
