Lane tile placed at the DSP clock
=================================

The tile was taken from RTL through synthesis, floorplan, scan swap, global
placement, scan stitch and detailed placement at the real period of 1241.2 ps,
with ``flow/rxeq_tile/run.sh`` and then ``flow/rxeq_tile/run.sh report``.
Slack is read from ``3_place.odb`` at SS alone, with placement parasitics,
ideal clocks, 35 ps setup uncertainty and 5% derates. The picture is
``runs/rxeq_tile_place.png``.

Results
-------

======================================  ===============================
Figure                                  Value
======================================  ===============================
Cells after synthesis                   40,490 (5,034 um2)
Flops after synthesis                   4,055 DFFHQNx1, 10 ICGx1
Cells after detailed placement          39,007, taps aside
Scan flops, chains                      4,055 SDFHx1 in 8 chains of 506 or 507
Utilization at placement                73.1% (5,278 of 7,217 um2)
Worst setup slack at SS                 +68.8 ps (target -62 ps)
Total negative slack at SS              0.0 ps
Worst hold slack at SS, ideal clocks    10.4 ps
Vt shares of placed cells               RVT 74.8%, LVT 25.2%, SLVT 0.0%
======================================  ===============================

The floorplan check (``scripts/check_floorplan.py``) passes on the placed
database, and ``signoff run signoff/rxeq_tile.toml --early`` on it gives
SIGNOFF PARTIAL with lock, placement, exceptions, constrained and sdc passed.
The worst endpoints are now in FLT and in the phase filter's INT stage::

    u_sum.float_out[69]$_DFF_P_/D        1177.88 1109.12   68.76 (MET)
    u_phase.integral[7]$_SDFF_PP0_/D     1183.03 1099.69   83.34 (MET)

Runs
----

The first placement (an earlier state of the tile RTL) missed by 125 ps. The
four worst endpoints were scan outputs in the flow's functional timing::

    scan_out[7] (output)                  709.72  834.97 -125.25 (VIOLATED)
    u_phase.accumulator[21]$_SDFF_PN0_/D  1177.85 1267.12  -89.27 (VIOLATED)

Each chain ends on a negative-level lockup latch, which opens at the falling
edge, so with the strip budget of 40% a scan output had about 90 ps left. The
scan ports carry nothing outside shift, but sign-off times every port in every
mode, so they now keep 10% of the period outside shift and 40% in shift.

The worst register paths were in the phase filter's INT stage
(``rxeq_tile_phase``: gain times offset, the shifts by kp and ki and the 24-bit
accumulator sum in one cycle, -89 ps), the FLT stage (``u_sum.float_out``,
-64 ps) and the SPEC stage (``u_slicer.decision_if_high`` and ``_low``, -33 ps).
The flow now repairs setup once after global placement (``POST_RESIZE_TCL``),
since the stock flow repairs setup only before placement and after the clock
tree. On an intermediate state of the RTL that repair took 8 endpoints from
-4.6 ps to none, and legalization left -8.6 ps. The committed RTL moves the kp
and ki shifts and the detector subtraction ahead of the phase filter's
carry-save tree, picks pair sums in FLT and keeps the FFE sums in carry-save
form. It placed with no setup violation, so the repair had nothing to do.

==================================  ========  =========  ============  ======
Run                                 WNS (ps)  TNS (ps)   Placed cells  Util.
==================================  ========  =========  ============  ======
Earlier RTL, scan outputs at 40%    -125.3    -3,970.5   39,334        74.8%
Intermediate RTL, repair placed     -8.6      -69.6      37,813        71.0%
Committed RTL                       +68.8     0.0        39,007        73.1%
==================================  ========  =========  ============  ======

Open
----

Utilization is 73.1% before the clock tree and hold buffers, against 58% of the
final cells. The tile has 4,055 flops where the floorplan was sized for 2,900,
and 5,034 um2 of synthesized cells where it allowed about 4,100 um2 for all of
them, so the outline or the RTL must change before routing.

Not run or not judged here: the clock tree, routing, hold with a built tree,
the fast corner, extracted parasitics and every sign-off check that needs a
routed database.
