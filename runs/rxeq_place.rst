Top placed at the real clocks
=============================

The top was taken from RTL through synthesis, floorplan, scan swap, global
placement, scan stitch, detailed placement and a setup repair at placement,
with ``flow/rxeq/run.sh views place``. The tiles enter as views that
``flow/scripts/top_tile_abstract.tcl`` writes from the tile's placed database
(``3_place.odb``), one corner a session and with an ideal clock, so every
figure that crosses a tile boundary is an estimate. Slack is read from
``3_place.odb`` at SS alone, with placement parasitics, ideal clocks, the
specification's uncertainties and 5% derates. The picture is
``runs/rxeq_place.png``: sixteen tiles along the north edge, and in the strip
below them one fence under each tile for its station and a middle fence for
the endpoint, bridge, bus root, resets and search engine.

Results
-------

======================================  ====================================
Figure                                  Value
======================================  ====================================
Die                                     894.240 x 162.920 um
Top cells after synthesis               27,374 (3,615 um2), tiles aside
Of these in ``rxeq_search``             12,599 (1,618 um2)
Top cells after detailed placement      27,826, taps aside
Scan flops, chains                      5,278 SDFH, 8 chains of 659 or 660
Lockup latches                          48 (6 a chain)
Strip utilization                       33.8% (4,039 of 11,956 um2 of rows)
Worst setup slack at SS                 -13.9 ps (target -62 ps)
Total negative slack at SS              -104.2 ps, 27 endpoints
Worst hold slack at SS, ideal clocks    22.8 ps
Vt shares of placed cells               RVT 50.2%, LVT 46.4%, SLVT 3.4%
======================================  ====================================

``scripts/check_top_floorplan.py --chains 8`` passes on the placed database,
and ``make -f tests/cases/check_top_floorplan.mk bad-top-floorplan`` shows it
rejecting a DEF that breaks each rule once. ``signoff run signoff/rxeq.toml
--early`` on the placed database gives SIGNOFF PARTIAL with lock, placement,
exceptions, constrained and sdc passed. With ``-D stage=3_place``, grid,
macros, crossings and structure pass on the placed database as well.

Runs
----

The first placement missed by 450 ps, all of it in the search engine::

    u_search/product[14]$_DFF_P_/D              1183.91 1633.44 -449.54 (VIOLATED)
    u_search/accumulator[28][20]$_DFFE_PP_/D    1176.04 1599.55 -423.50 (VIOLATED)

All 626 failing endpoints were in ``rxeq_search``. The worst path runs from
the state register through the multiplier's operand choice (``state ==
THRESH`` or ``MULT``) and the 8 x 8 multiplier into ``product`` in one cycle.
The accumulators take the read-group choice (``reading``, from a 17-bit count
compare), a 4-way operand multiplexer and the 22-bit add in one cycle. Every
other unit met with at least 400 ps to spare.

Synthesis with ``ABC_AREA = 1`` (29,711 top cells) made the worst path longer,
and a scan_en input delay in the flow's SDC sent the repair after the
scan-enable tree instead of the logic, so both were dropped. The flow now repairs
setup once after detailed placement (``POST_DETAIL_PLACE_TCL``), since the
stock flow repairs setup only after the tree. That repair resized 1,236 cells
(990 of them to a lower Vt) and added 78 buffers.

======================================  ========  ===========  ========  ======
Run                                     WNS (ps)  TNS (ps)     Cells     Strip
======================================  ========  ===========  ========  ======
No repair at placement                  -449.5    -143,951.2   27,754    33.7%
``ABC_AREA = 1``, no repair             -533.1    -47,538.1    n/a       n/a
scan_en timed at 40%, with repair       -366.8    -115,444.9   n/a       n/a
Repair at placement                     -13.9     -104.2       27,826    33.8%
======================================  ========  ===========  ========  ======

The 27 endpoints that still miss are ``u_search/product`` (-13.9 ps),
``u_search/accumulator`` (-7.8 ps) and ``u_search/agreements`` (-6.0 ps, the
popcount of each delay's 32 agreements). Pipelining the multiplier's operand
choice a cycle ahead would give the search engine its margin back.

Floorplan runs that failed
--------------------------

The macro placer stopped with MPL-0006 on fixed tiles with its default halo of
10 um, so the halo is now 0 and it reports "No unfixed macros". A hard
blockage over the tile area made global placement diverge (GPL-0304), since
the placer charged the blockage to every fence. Without it, the rows alone
keep cells out of the channels, and cells that land outside the strip are
brought back by detailed placement. Exclusive fences make the detailed placer
push repair buffers out of them, up to tens of um from their nets (DPL-0036
on 46 cells), so before every legalization ``top_fence_members.tcl`` adds the
cells that lie over a fence to its group.

Open
----

The tile views come from the tile's placed database with an ideal clock, so
the clock-to-output and setup figures of the tiles leave out their trees.
Not run or not judged here: the clock tree, routing, hold with a built tree,
the fast corner, extracted parasitics, power and IR drop (there is no top
testbench yet, so design.json has no bench) and every sign-off check that
needs a routed database.
