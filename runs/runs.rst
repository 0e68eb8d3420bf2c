Runs
====

Each row is a run that decided something. Slack is at SS unless marked, in
ps. Placement and global-route rows are the flow's own figures (estimated
parasitics); routed rows are sign-off's, with extracted parasitics in every
mode and corner. Hold before the clock tree is with ideal clocks. DRC counts
the router's markers at the end of detailed routing. Area is the cell area
with taps, and the utilization is of the core.

Lane tile
---------

=============================================  ==========  ========  ========  ==============  ========  =====  ===================
Run                                            Stage       WNS       TNS       Hold            Overflow  DRC    Area
=============================================  ==========  ========  ========  ==============  ========  =====  ===================
Four taps, 49.680 um outline, earlier RTL      placement   -125.3    -3,970.5  n/a             n/a       n/a    39,334 cells, 74.8%
Four taps, intermediate RTL, placement repair  placement   -8.6      -69.6     n/a             n/a       n/a    37,813 cells, 71.0%
Four taps, committed RTL                       placement   +68.8     0.0       +10.4           n/a       n/a    5,278 um2, 73.1%
Two taps, 53.568 um x 155.52 um outline        placement   +78.5     0.0       +8.5            n/a       n/a    4,421 um2, 53.3%
Clock tree and own repair at SS and FF         CTS         +43.0     0.0       +9.6 (FF)       n/a       n/a    4,572 um2, 55.1%
Global route                                   GRT         +6.6      0.0       +10.0 (FF)      0         n/a    4,577 um2, 55.1%
Detailed route, sign-off                       GDS         +20.2     0.0       -6.0 (FF)       0         0      4,577 um2, 55.1%
Hold ECO on the routed tile, sign-off          GDS         +19.7     0.0       +9.2            0         0      4,580 um2, 55.2%
Edge rails tied on M3, clock tree and repair   CTS         +42.6     0.0       +10.0 (FF)      n/a       n/a    n/a
Edge rails tied on M3, global route            GRT         +4.9      0.0       +10.0 (FF)      0         n/a    4,578 um2, 55.1%
Edge rails tied, routed, ECO, sign-off         GDS         +31.3     0.0       +10.0           0         0      4,581 um2, 55.2%
Same, rebuilt from a clean checkout            GDS         +31.3     0.0       +10.0           0         0      55.2%
North-band budgets, make tile and views        GDS         +31.7     0.0       +10.0           0         0      4,581 um2, 55.2%
Same, make signoff on a clean checkout         GDS         +31.7     0.0       +10.0           0         0      4,581 um2, 55.2%
Same, make signoff at f846dff, side by side    GDS         +31.7     0.0       +10.0           0         0      4,581 um2, 55.2%
Same, make signoff at 417b5a2 (release 1.1)    GDS         +31.7     0.0       +10.0           0         0      4,581 um2, 55.2%
Same, make signoff at 1abd237                  GDS         +31.7     0.0       +10.0           0         0      4,581 um2, 55.2%
Same, make signoff at c34cd17 (release 1.2)    GDS         +31.7     0.0       +10.0           0         0      4,581 um2, 55.2%
=============================================  ==========  ========  ========  ==============  ========  =====  ===================

The first routed tile also missed the tile's 1% of static drop on VSS
(1.89%) on its edge rails. With the edge rails tied on M3 the drop is 0.36%,
and that run signs off. The runs are described in the run records Lane
tile placed at the DSP clock (placement) and Lane tile routed and signed
off (clock tree to sign-off).

Top
---

Hold on the placed rows is with ideal clocks. Area is the strip's cell area,
tiles aside.

=============================================  ==========  ========  ===========  ==============  ========  ======  ===================
Run                                            Stage       WNS       TNS          Hold            Overflow  DRC     Area
=============================================  ==========  ========  ===========  ==============  ========  ======  ===================
Four taps, no repair at placement              placement   -449.5    -143,951.2   n/a             n/a       n/a     33.7%
Four taps, repair at placement                 placement   -13.9     -104.2       n/a             n/a       n/a     33.8%
Two taps, tile views from the placed tile      placement   -3.1      -13.4        +23.3           n/a       n/a     3,894 um2, 30.4%
Routed tile's views                            placement   -4.2      -29.9        n/a             n/a       n/a     n/a
Own clk_dsp trunk, repair at SS and FF         CTS         -1.8      -3.0         +8.0            n/a       n/a     4,403 um2
Global route, first run                        GRT         n/a       n/a          n/a             36,929    n/a     n/a
Gate balanced, fences at 0.4, density 0.42     CTS         +1.5      0.0          +7.8            n/a       n/a     n/a
Same, lower M3 to M7 adjustments               GRT         n/a       n/a          n/a             15,277    n/a     n/a
26.46 um strip, tile clock-tree views          GRT         n/a       n/a          n/a             0         n/a     n/a
26.46 um strip, routed tile views              CTS         +4.5      0.0          +5.8            n/a       n/a     n/a
Same                                           GRT         +2.7      0.0          +10.0           0         n/a     n/a
Same, pins a track wide (stopped)              DRT         n/a       n/a          n/a             0         18,797  n/a
Pins one wire wide, routed, sign-off           GDS         -48.1     -3,462.0     -6.4 (FF)       0         0       4,172 um2
Timing ECO on the routed top, sign-off         GDS         -34.9     -582.9       -3.6 (FF)       0         0       4,203 um2
ECO with 40 ps setup margin, slack checks      GDS         -13.2     -42.0        -1.1 (FF)       0         0       n/a
North band, make signoff build, routed         GDS         -21.9     -81.9        -24.6           0         0       n/a
Same, two ECO rounds (ECO session, SPEF)       GDS         +9.5      0.0          +6.3            0         0       n/a
Band nets renamed, capacitance x1.12 at GRT    GRT         +15.7     0.0          +10.0           0         n/a     n/a
Same, routed, sign-off's SPEF before the ECO   GDS         +4.4      0.0          -22.2           0         0       n/a
Same, two ECO rounds, sign-off (rxeq)          GDS         +24.7     0.0          +5.0 (FF)       0         0       4,751 um2
Leakage recovery, sign-off (rxeq-lkg)          GDS         +5.0      0.0          +8.7            0         0       4,751 um2
North band rail ties, sign-off (rxeq)          GDS         +24.7     0.0          +5.0 (FF)       0         0       4,751 um2
Same, leakage recovery, sign-off (rxeq-lkg)    GDS         +5.0      0.0          +8.7            0         0       4,751 um2
Tied top, make signoff on a clean checkout     GDS         +24.7     0.0          +5.0 (FF)       0         0       4,751 um2
Same, make signoff at f846dff, side by side    GDS         +24.7     0.0          +5.0 (FF)       0         0       4,751 um2
Same, its leakage recovery (rxeq-lkg)          GDS         +5.0      0.0          +8.7            0         0       4,751 um2
Trunk on a held-wire route (stopped)           DRT         n/a       n/a          n/a             n/a       23-51   n/a
Trunk ECO, 2x spacing, sign-off (rxeq-clk)     GDS         +5.0      0.0          +4.1            0         0       4,751 um2
Trunk ECO, 4x spacing on M6 (not taken)        DRT         n/a       n/a          n/a             n/a       0       n/a
Tied top, make signoff at 417b5a2              GDS         +24.7     0.0          +5.0 (FF)       0         0       4,751 um2
Same, its leakage recovery (rxeq-lkg)          GDS         +5.0      0.0          +8.7            0         0       4,751 um2
Same, trunk ECO, 2x spacing (rxeq-clk)         GDS         +5.0      0.0          +4.1            0         0       4,751 um2
Search ECO, trial before the timing ECO        GDS         n/a       n/a          n/a             n/a       0       n/a
Search ECO on 1.1, OR2 mid-pins (stopped)      GDS         -15.2     -25.5        n/a             0         0       n/a
Same, NAND2x1 of complements (stopped)         GDS         n/a       n/a          n/a             0         0       n/a
Same, NAND2x2, sign-off (rxeq-drop)            GDS         +3.8      0.0          +2.4            0         0       4,751 um2
Tied top, make signoff at 1abd237              GDS         +24.7     0.0          +5.0 (FF)       0         0       4,751 um2
Same, its leakage recovery (rxeq-lkg)          GDS         +5.0      0.0          +8.7            0         0       4,751 um2
Same, trunk ECO, 2x spacing (rxeq-clk)         GDS         +5.0      0.0          +4.1            0         0       4,751 um2
Same, search ECO, trunk held (rxeq-drop)       GDS         +3.8      0.0          +3.4            0         0       4,751 um2
Every other wire held, sign-off routing FAIL   GDS         +3.7      0.0          +3.5            0         0       4,751 um2
Tied top, make signoff at c34cd17              GDS         +24.7     0.0          +5.0 (FF)       0         0       4,751 um2
Same, its leakage recovery (rxeq-lkg)          GDS         +5.0      0.0          +8.7            0         0       4,751 um2
Same, trunk ECO, 2x spacing (rxeq-clk)         GDS         +5.0      0.0          +4.1            0         0       4,751 um2
Same, search ECO, repair rounds (rxeq-drop)    GDS         +3.9      0.0          +3.5            0         0       4,751 um2
=============================================  ==========  ========  ===========  ==============  ========  ======  ===================

The runs are described in the run records Top placed at the real clocks
(placement) and Top on the routed tile, clock tree and global route (routed
tile views, clock tree, global route). Top
overflow is the sum over the congestion report's entries at the 20th extra
iteration, and neither run converged.
