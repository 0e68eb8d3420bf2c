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

The figures are from the committed RTL (``FLOAT_TAPS`` = 2) and the tile on its
53.568 um x 155.52 um outline.

======================================  ====================================
Figure                                  Value
======================================  ====================================
Die                                     956.448 x 172.640 um
Top cells after synthesis               26,791 (3,533 um2), tiles aside
Of these in ``rxeq_search``             12,016 (1,540 um2)
Top cells after detailed placement      26,881, taps aside
Scan flops, chains                      5,179 SDFH, 8 chains of 647 or 648
Lockup latches                          48 (6 a chain)
Strip utilization                       30.4% (3,894 of 12,795 um2 of rows)
Worst setup slack at SS                 -3.1 ps (target -62 ps)
Total negative slack at SS              -13.4 ps, 10 endpoints
Worst hold slack at SS, ideal clocks    23.3 ps
Vt shares of placed cells               RVT 49.4%, LVT 50.4%, SLVT 0.3%
======================================  ====================================

``scripts/check_top_floorplan.py --chains 8`` passes on the placed database,
and ``make -f tests/cases/check_top_floorplan.mk bad-top-floorplan`` shows it
rejecting a DEF that breaks each rule once. ``signoff run signoff/rxeq.toml
--early`` on the placed database gives SIGNOFF PARTIAL with lock, placement,
exceptions, constrained and sdc passed. With ``-D stage=3_place``, design,
structure, grid, macros and crossings pass on the placed database as well.

Runs
----

The first placement (``FLOAT_TAPS`` = 4, the tile at 49.680 um x 145.8 um)
missed by 450 ps, all of it in the search engine::

    u_search/product[14]$_DFF_P_/D              1183.91 1633.44 -449.54 (VIOLATED)
    u_search/accumulator[28][20]$_DFFE_PP_/D    1176.04 1599.55 -423.50 (VIOLATED)

All 626 failing endpoints were in ``rxeq_search``. The worst path ran from the
state register through the multiplier's operand choice (``state == THRESH`` or
``MULT``) and the 8 x 8 multiplier into ``product`` in one cycle. The
accumulators take the read-group choice (``reading``, from a 17-bit count
compare), a 4-way operand multiplexer and the 22-bit add in one cycle. Every
other unit met with at least 400 ps to spare.

Synthesis with ``ABC_AREA = 1`` (29,711 top cells) made the worst path longer,
and a scan_en input delay in the flow's SDC sent the repair after the
scan-enable tree instead of the logic, so both were dropped. The flow now
repairs setup once after detailed placement (``POST_DETAIL_PLACE_TCL``), since
the stock flow repairs setup only after the tree.

With two floating taps and the larger tile, the placement before repair missed
by 168 ps at 229 endpoints, again all in ``rxeq_search``. The worst path now
runs from ``state`` through ``reading`` and the read-group choice, the 4-way
and 8-way operand multiplexers and the shift by ``energy_shift`` into
``shifted``. The repair resized 119 cells (83 of them to a lower Vt) and left
10 endpoints within 3.1 ps, in ``shifted`` and ``accumulator``.

=========================================  ========  ===========  ========  ======
Run                                        WNS (ps)  TNS (ps)     Cells     Strip
=========================================  ========  ===========  ========  ======
4 taps, no repair at placement             -449.5    -143,951.2   27,754    33.7%
4 taps, ``ABC_AREA = 1``, no repair        -533.1    -47,538.1    n/a       n/a
4 taps, scan_en timed at 40%, repair       -366.8    -115,444.9   n/a       n/a
4 taps, repair at placement                -13.9     -104.2       27,826    33.8%
2 taps, new tile, no repair                -168.0    -8,492.0     n/a       n/a
2 taps, new tile, repair at placement      -3.1      -13.4        26,881    30.4%
=========================================  ========  ===========  ========  ======

Floorplan runs that failed
--------------------------

While the floorplan scripts were developed, the macro placer stopped with
MPL-0006 on fixed tiles with its default halo of 10 um, so the halo is now 0
and it reports "No unfixed macros". A hard blockage over the tile area made
global placement diverge (GPL-0304), since the placer charged the blockage to
every fence. Without it, the rows alone keep cells out of the channels, and
cells that land outside the strip are brought back by detailed placement.
Exclusive fences make the detailed placer push repair buffers out of them, up
to tens of um from their nets (DPL-0036 on 46 cells), so before every
legalization ``top_fence_members.tcl`` adds the cells that lie over a fence to
its group.

Open
----

The tile views come from the tile's placed database with an ideal clock, so
the clock-to-output and setup figures of the tiles leave out their trees.
Not run or not judged here: the clock tree, routing, hold with a built tree,
the fast corner, extracted parasitics, power and IR drop, and every sign-off
check that needs a routed database.
