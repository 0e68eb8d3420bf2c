Lane tile routed and signed off
===============================

The lane tile with two floating taps was taken from RTL to GDS on the
53.568 um x 155.52 um outline with ``flow/rxeq_tile/run.sh finish``, then
through the timing ECO stage (``run.sh eco``), and judged with
``signoff run signoff/rxeq_tile.toml -j 6``. The hand-off views come from
``run.sh views FLOW_VARIANT=eco``. The picture is ``runs/rxeq_tile_route.png``.

Results
-------

The figures are those of the run that signs off (edge rails tied on M3,
routed, ECO), from sign-off's report unless marked as the flow's.

======================================  ==============================================
Figure                                  Value
======================================  ==============================================
Cells after synthesis                   32,537 (4,171 um2), 3,659 flops
Cells placed, routed                    32,938
Utilization, routed                     55.2% (4,581 of 8,302 um2), at most 58%
Clock tree                              198 leaf nets of up to 20 registers
Latest register from ``clk_dsp``        144 ps at SS, 82 ps at FF (views, no driver)
Mean register arrival at SS             214 ps with the SDC's BUFx2 on ``clk_dsp``
Clock skew, port register skew          21.7 ps, 12.6 ps
Clock slew at the registers             22.7 ps
Hold buffers (flow)                     1,086 after the tree, 68 at global route, 45 in the ECO
Router markers                          0
Worst setup slack                       +31.3 ps at SS
Worst hold slack                        +10.0 ps
Power at TT (workload)                  16.8 mW
Static drop                             0.36% (2.5 mV) on VSS, at most 1%
======================================  ==============================================

Sign-off (``signoff run signoff/rxeq_tile.toml -j 6``) first passed every
check but ``ir``, which failed only because the pending row of the earlier
drop no longer had anything under it. With the row removed, the full run
ends ``SIGNOFF PASS rxeq_tile: 28 passed``.

Clock tree
----------

The tile is small enough for one tree from the south pin, so the settings are
chosen for its 155 um height (``flow/rxeq_tile/config.mk``). Clock wires are
estimated on M5 (19 ohm/um) instead of the platform's 51 ohm/um, the root is
a BUFx16f with BUFx12f buffers every 60 um, and leaves take up to 20
registers within 15 um. Levels are balanced, so the branches behind the eight
clock gates carry as many stages as the free ones. After the tree the flow
reads the SDC again (the port budgets then count from the mean register
arrival) and repairs setup and hold at SS and FF with 10 ps of hold margin.

The SDC puts a BUFx2 driver on ``clk_dsp``, which alone takes 74 ps at SS
(149 ps slew at the pin) before the tree is built. In the timing views, which
have no driver, the latest register is 144 ps from the pin at SS, 104 ps at
TT and 82 ps at FF, so the top's trunk keeps about 300 ps of the 450 ps
budget.

Global and detailed route
-------------------------

Global routing on M2 to M6 ended without overflow, with M3 the fullest layer::

    M2              201912         86798           42.99%             0 /  0 /  0
    M3              287008        156812           54.64%             0 /  0 /  0
    M4              216763         12418            5.73%             0 /  0 /  0
    M5              211939         28503           13.45%             0 /  0 /  0
    Total          1050194        284904           27.13%             0 /  0 /  0

Setup was +6.6 ps and hold +10.0 ps at that point, so detailed routing was
started. It converged in five iterations (8,662, 1,106, 681, 8 and 0 markers)
in 17 minutes, and setup came back to +20.2 ps at SS once extracted. The
second build, with the edge rails tied, routed alike (+4.9 ps at global
route, 9,174 to 0 markers in five iterations, +31.3 ps at sign-off).

Hold on the scan inputs
-----------------------

The first sign-off run of the routed tile missed hold on two endpoints::

    fail hold/func/FF: -0.005962 ns (at least 0), scan_in[6] to u_ffe.partial_sum[45]$_DFF_P_/SI; 2 of 7334 endpoints miss, by 0.01179 ns in all

Both are the first flops of chains 6 and 7, reached from the port through the
port buffer alone. Their clock arrives about 20 ps after the register that the
input delay refers to, and the routed wires took 16 ps off the margin that the
global route had left. The ECO stage (``flow/scripts/tile_eco.tcl``) reads the
routed database with its own extraction for each corner, repairs to the same
10 ps of hold margin, legalizes only the new cells with the rest locked, and
routes the change. It added 45 buffers on 43 endpoints, and the router ended
with no marker.

==========================  ===========  ===========
Sign-off figure             Routed       After ECO
==========================  ===========  ===========
Setup, worst at SS          +20.2 ps     +19.7 ps
Hold, worst (FF)            -6.0 ps      +9.2 ps
Hold endpoints missing      2            0
Cell area                   4,526 um2    4,530 um2
==========================  ===========  ===========

Static drop
-----------

The sign-off run after the ECO, the first in which the workload also ran on
the routed netlist, gave 1.89% (13.3 mV) of drop on VSS against the tile's 1%::

    fail drop/VSS: 1.8937 % (at most 1), 13.3 mV at hold3724 (24.273, 155.25)

The drop sits on the VSS rails at the core's north and south edges. The
inner rails have ten M2 to M5 via stacks each, the edge rails two, because
pdngen drops every via that would meet the M5 pins above them, and the M5
straps under the pin groups then end one rail short. Cells on the edge rows
hang on a rail fed from its two ends through 53 um of M1 and M2.

A first fix kept the two edge rows free of logic with placement blockages.
Detailed placement then stopped on the fixed taps and end caps under them::

    [WARNING DPL-0004] Placed in rows check failed (8).
    [ERROR DPL-0033] detailed placement checks failed.

The grid script now ties each edge rail on M3 to the next rail of its net, at
every M5 strap whose via stack was dropped (eight on each edge), with a
VIA23 on the edge rail and an M3 bar of 0.08 um over the two rows. M3 lies
below the pins, so nothing is dropped. The tile was then placed and routed
again from the grid, and the ECO stage was run on the new database (45 hold
buffers again, setup +31.2 ps and hold -1.0 ps before it).

The GDS merge of that build stopped in KLayout::

    ERROR: RuntimeError: Not a floating-point value: M6 (line=78117, cell=, file=6_final.def) in Layout.read

The grid script had made an empty special wire on VDD, which has no edge
rail, and the DEF writer put out a bare ``+ ROUTED`` for it. The script now
makes the wire only with its first tie. The empty wire was removed from that
build's final database before the ECO, which changes no shape.

=========================  ====================  ====================
Sign-off figure            First routed tile     Edge rails tied
=========================  ====================  ====================
Static drop on VSS         1.89% (13.3 mV)       0.36% (2.5 mV)
Setup, worst at SS         +19.7 ps              +31.3 ps
Hold, worst                +9.2 ps               +10.0 ps
=========================  ====================  ====================

Clean rebuild
-------------

The tile was built again from an empty ``build/`` on a new machine, with
``make tile`` and ``make views`` on eight cores: 42 minutes to the base GDS,
55 minutes with the ECO and the views. No step needed a hand edit. The ECO
added or resized 45 cells. The sign-off run on the result gives SIGNOFF PASS
(28 passed) with the same figures as above: setup +31.3 ps at SS, hold
+10.0 ps at FF, 55.2% utilization, 0.36% static drop, 16.8 mW at TT and no
DRC marker beyond the stock block's.

Not checked
-----------

Flat timing of the tile inside the top and the Vt shares of the routed tile
are left to the project's own scripts and were not run here, and neither was
the leakage recovery ECO. The tile's GDS is the ECO variant's.
