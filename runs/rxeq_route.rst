Top on the routed tile, clock tree and global route
===================================================

The top now reads the routed tile's hand-off views (LEF, and Liberty at SS,
TT and FF from ``build/flow/rxeq_tile/views``) in place of the views that it
wrote itself from the tile's placed database. It was taken again from
synthesis through detailed placement, its own ``clk_dsp`` trunk and the clock
tree, with ``flow/rxeq/run.sh views place`` and then ``cts``, on six cores.
Global route was started with ``finish`` and was still removing overflow
when this record was written, so the top has no routed database, GDS or
sign-off run yet.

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

We took the fences out before the tree. The flow legalizes the tree's buffers
before any hook can add them to a group, and the detailed placer keeps every
cell that is not a member out of a fence, exclusive or inclusive::

    [ERROR DPL-0036] Detailed placement failed.
    Error: cts.tcl, 53 Detailed placement failed in CTS: DPL-0036

The strip is placed by then, and the last legalizations move cells little.

Latency at SS, from the built tree with placement parasitics (clock wires
estimated on M6, where the trunk runs):

=============================================  =====================
Figure                                         Value
=============================================  =====================
``clk_dsp`` pin to tile clock pin              277 to 286 ps
Tile insertion from its SS Liberty             106 to 154 ps
``clk_dsp`` pin to tile registers              383 to 440 ps (limit 450)
Search engine flops behind the gate            up to 656 ps
``clk_mgmt`` latency, skew                     197 to 239 ps, 42 ps
=============================================  =====================

The search engine's 1,661 flops sit behind one clock gate, whose subtree the
tree builder builds on its own and does not balance against the taps. Fed from
the root, the gate's flops arrived at 224 ps, about 200 ps before the tile
registers. Fed from the tap next to it, they arrive up to 656 ps, about 200 ps
after. That lateness is what the hold repair then paid for.

Repair after the tree
---------------------

``SKIP_CTS_REPAIR_TIMING`` is set, and ``top_cts_repair.tcl`` reads the SDC
again with the tree built, so that the port delays count from the mean
register arrival, and repairs setup and then hold with SS and FF loaded::

    [INFO RSZ-0094] Found 324 endpoints with setup violations.
    [INFO RSZ-0046] Found 958 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5050 hold buffers.

=================================  =============  =============
Figure                             Before repair  After repair
=================================  =============  =============
Worst setup slack at SS            -66.6 ps       -1.8 ps
Total negative slack at SS         n/a            -3.0 ps
Worst hold slack                   -199.5 ps      +8.0 ps
Hold buffers                       0              5,050
=================================  =============  =============

Placement on the routed views gave -4.2 ps of setup slack and -29.9 ps of TNS
at SS, against -3.1 ps and -13.4 ps on the placed views, so the placement
result holds. ``signoff run signoff/rxeq.toml -D stage=4_cts --only
placement,macros,grid,levels`` passes placement, grid and macros on the built
tree, so the routed tile's LEF and Liberty agree with the layout. It fails
levels, because the tile's own run judged its ECO GDS and ended FAIL, while the
top merges the base GDS that the hand-off views were written from.

Global route
------------

Global route (M2 to M7 for signals, M5 to M7 for clocks) reported overflow
after its first pass and was past its eighteenth of 30 extra iterations about
15 minutes in. Its congestion report was not yet written, so where the
overflow lies is not known. The likely places are the middle of the strip,
where the search engine and most of the 5,050 hold buffers sit, and the
strip's horizontal tracks, which carry the register bus and the snoop chain
the whole width of the die under tiles that block M1 to M6.

Not run or not judged
---------------------

Detailed route, fill, the GDS with the tile merged, and the full sign-off run
were not reached. The figures above rest on placement parasitics. The clock
skew at the top's port registers, hold at FF with extracted parasitics and the
Vt shares after repair were not measured. The next steps are to bring the
gated branch to the taps' latency (drive the gate from the level above its
tap, or give the search engine a local chain of its own), which should remove
most of the hold buffers, and then to judge global route again.
