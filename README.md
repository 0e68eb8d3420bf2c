# RXEQ

RXEQ is the DSP receive equalizer of a 16-lane 25.78 Gb/s NRZ backplane transceiver, in ASAP7 at 805.664 MHz. Each of sixteen hardened lane tiles takes 32 six-bit ADC samples per cycle and returns 32 decisions and an 8-bit phase-interpolator code, using a three-tap FFE, a loop-unrolled DFE, floating taps for reflections 96 to 351 UI back, sign-sign LMS adaptation and a Mueller-Müller timing loop. A control top holds the configuration endpoint on a 200 MHz management clock, the register bus to the tiles and a reflection search that places the floating taps. The design is written in SystemVerilog and implemented with OpenROAD-flow-scripts and the project's own floorplan, grid, clock, scan, repair and ECO scripts.

![Routed top: sixteen tiles along the north edge, the control strip below](runs/rxeq_route.png)

**RTL freeze:** the RTL is frozen at commit d7066d3 (`FLOAT_TAPS` = 2). The outline, 1014.768 um x 185.6 um (5.47:1), is derived in the specification (Die and channels). It replaces the first outline (956.448 um x 172.640 um), whose 13.5 um strip did not route (design review R4-1). Later RTL changes need a reason from a report, a review or a failing test.

**Status: release 1.1 is built and signed off, also under the release bars, and `make signoff` on a clean checkout (commit 417b5a2) rebuilt it and every configuration before it, byte for byte, with SIGNOFF PASS at each (Release 1.1 below).** Release 1.1 is the release 1.0 block with its `clk_dsp` trunk routed again on a double-spacing rule by a metal-only ECO on the released top; the tiles are unchanged. The ECO's configuration `signoff/rxeq_clk.toml` gives SIGNOFF PASS (run `rxeq-clk`, 30 checks passed: setup +5.0 ps at SS, hold +4.1 ps at SS and +10.0 ps at FF, static IR drop 0.94%, DRC on the deck's 388 sampled windows, and LVS), with the frozen check against the released top: no cell added, removed, resized or moved, 59 nets rerouted. Two of its targets are missed and listed in `signoff/pending`: the largest coupling of a trunk net to one other net is 2.7 fF (target 2 fF, 15.0 fF before), and the clock arrival at the sixteen tile clock roots spreads by 16.3 ps at FF and 17.0 ps at SS (target 10 ps; 29.2 and 37.8 ps before).

Release 1.0 stands as it was signed off at both levels before and after leakage recovery. The tile gives SIGNOFF PASS (setup +31.7 ps at SS, hold +10.0 ps at FF, run `rxeq_tile` in `runs/signoff.csv`), and so does its leakage-recovery ECO (run `rxeq_tile-lkg`). The top gives SIGNOFF PASS with 29 checks passed (run `rxeq`): setup +24.7 ps at SS, hold +5.0 ps at FF, electrical, structure, equivalence, RTL equivalence, crossings, static IR drop (VDD 0.74%, VSS 0.95% against 2%), DRC and LVS. The top's IR drop was closed by the north band's rail ties, the last stage of the top's ECO (`flow/scripts/top_rail_ties.py`, run records North band rail ties). The top's leakage-recovery ECO (12,523 swaps to RVT) gives SIGNOFF PASS with 30 checks passed, setup +5.0 ps and hold +8.7 ps (run `rxeq-lkg`). Flat timing of the routed top with its tiles, the scan shift simulation and the Vt check pass on the sign-off netlists. `make signoff` from a clean checkout (commit f846dff, empty `build/` and HOME) rebuilt both levels and both recoveries to the same databases, byte for byte, as the runs above signed off. It gave SIGNOFF PASS at `rxeq_tile` (27 passed), `rxeq` (29 passed), `rxeq_tile-lkg` (28 passed) and `rxeq-lkg` (30 passed), every own check passed, and the target exited with status 0 after 5 h 15 min (run records, make signoff with its parts side by side).

Leakage at TT on the sign-off workload, before and after the recovery:

| Level | Before | After | Runs |
|---|---|---|---|
| Tile | 17.4 uW | 5.41 uW | `rxeq_tile`, `rxeq_tile-lkg` |
| Top's own cells | 28.9 uW | 7.98 uW | `rxeq`, `rxeq-lkg` |
| Block (sixteen tiles and the top) | 307 uW | 94.5 uW | sum of the rows above |

## Release 1.1

Release 1.1 is commit bd3f5fa: its `flow/rxeq/clk_eco.sh`, `flow/scripts/top_clk_eco.py` and `signoff/rxeq_clk.toml` built and judged the database of run `rxeq-clk` (`6_final.odb` sha256 9c9224e39de9). The ECO script ran before that commit with the same steps and settings; the commit added comments and the trial setting `CLK_ECO_SPACING`, which is unset by default. Later commits add records, pictures, `make handoff` from the 1.1 top and an own check of the trunk's rule. Release 1.1 changes only the top's metal. `flow/rxeq/clk_eco.sh` takes the released top of release 1.0 (the recovered top of run `rxeq-lkg`) and, as the flow variant `clk`:

- traces the `clk_dsp` trunk from its pin through buffers to the sixteen tile clock pins (18 nets), gives those nets the rule `clk_dsp_trunk` (minimum width, twice the minimum spacing on M1 to M7) and routes them again in an incremental global route and a detailed route of the whole top; the router moves 41 other nets to make room (the local buffers' outputs and the roots of the local trees, of the search engine's gated tree and of `clk_mgmt`, and 20 signal nets);
- lays VSS shields on M6 two tracks from the trunk's M6 runs where the track is free and can be joined to VSS: 302 um beside 1,540 um of runs (10% of both sides), since most free stretches end at the grid's via pads under the M7 straps;
- leaves every cell, fill and base layer as it was, and `clk_mgmt` as built (no net of it couples more than 1.0 fF to one other net).

Figures of release 1.1 against 1.0 (run records, Trunk ECO):

| Figure | Release 1.0 | Release 1.1 | Runs |
|---|---|---|---|
| Largest coupling of a trunk net to one net, SS and FF (target 2 fF) | 15.0 fF | 2.7 fF (one pair; every other trunk net 1.3 fF or less) | `scripts/spef_coupling.py` on the parasitics of `rxeq-lkg` and `rxeq-clk` |
| Spread of the `clk_dsp` arrival at the tile clock roots (target 10 ps) | 29.2 ps FF, 37.8 ps SS | 16.3 ps FF, 17.0 ps SS | `scripts/trunk_probe.sh` on the flat sessions of both |
| Worst `adc_data` hold at FF, lanes 8 to 11 | 17.4 to 18.8 ps | 25.8 to 28.5 ps | same |
| Flat timing, func | setup +0.1 ps SS; hold +8.0 ps SS, +10.1 ps FF | setup +0.1 ps SS; hold +1.7 ps SS, +9.0 ps FF | `scripts/flat_timing.sh` on both |
| Sign-off | SIGNOFF PASS, 30 passed: setup +5.0 ps SS, hold +10.6 ps SS, +8.7 ps FF | SIGNOFF PASS, 30 passed: setup +5.0 ps SS, hold +4.1 ps SS, +10.0 ps FF | runs `rxeq-lkg` and `rxeq-clk` (`runs/signoff.csv`) |
| `clk_dsp` insertion (mean register arrival) at SS, TT, FF | 430, 325, 266 ps | 424, 321, 263 ps | same runs, figures `clock_arrival_*` |

The netlist is the same as release 1.0's (sign-off's `final.v` of both runs differ only in their comment lines), and on it the Vt check passes as before (RVT 96.6%, SLVT 0.0%) and so does the scan shift simulation of the eight chains. `make handoff` now writes the top's views from the release 1.1 database; the tile's are those of release 1.0. Release runs (`signoff run ... --release`, which also compare the figures with `runs/signoff.csv`) on the commits of this release:

| Configuration | Release run | Verdict |
|---|---|---|
| `signoff/rxeq_clk.toml` | `rxeq-clk` (`--out build/signoff/rxeq_clk_release`) | SIGNOFF PASS, 31 passed |
| `signoff/rxeq_tile_lkg.toml` | `rxeq_tile-lkg` | SIGNOFF PASS, 29 passed |
| `signoff/rxeq_tile.toml` | `rxeq_tile` | SIGNOFF PASS, 28 passed |
| `signoff/rxeq_lkg.toml` | `rxeq-lkg` (`--out build/signoff/rxeq_lkg_release`), run twice | first run SIGNOFF FAIL: 30 passed, and `mutants` could not start its bench (`prlimit: failed to execute .../mutants/bench0/test=lock.sh: Text file busy`); second run on the same database SIGNOFF PASS, 31 passed (mutants 2 of 2 items) |
| `signoff/rxeq.toml` | `rxeq` (`--out build/signoff/rxeq_release`), on the closed top of release 1.0 | SIGNOFF PASS, 30 passed |

`make signoff` on a clean checkout at commit 417b5a2 (empty `build/` and HOME, beside the locked limits) rebuilt the tile, the top, both recoveries and the trunk ECO to the same databases, byte for byte, as the runs above judged (`6_final.odb` of the ECO sha256 9c9224e39de9). It gave SIGNOFF PASS at `rxeq_tile` (27 passed), `rxeq_tile-lkg` (28), `rxeq` (29), `rxeq-lkg` (30) and `rxeq-clk` (30), each with the lock compared; every own check passed, the trunk ECO's flat timing, scan, Vt check and `make check-trunk-rule` included, and the target exited with status 0 after 5 h 19 min (run records, make signoff for release 1.1). `make handoff` was not run in that clone; its views come from the project's own build, whose databases carry the same hashes.

What remains open for release 1.1 is under Open items.

## Release 1.0

Release 1.0 is commit c4ad91c: the release runs below judged the databases that the scripts of that commit build, and the commits after it change documents, add two probe scripts (`scripts/trunk_probe.tcl`, `scripts/spef_coupling.py`) that the build does not run, and let `make signoff` run its parts side by side, which rebuilt the same databases byte for byte. Each level and each leakage-recovery configuration gave SIGNOFF PASS under the release bars (`signoff run ... --release`), which also compare the figures with `runs/signoff.csv`:

| Configuration | Release run | Verdict |
|---|---|---|
| `signoff/rxeq_tile.toml` | `rxeq_tile` | SIGNOFF PASS, 28 passed |
| `signoff/rxeq_tile_lkg.toml` | `rxeq_tile-lkg` | SIGNOFF PASS, 29 passed |
| `signoff/rxeq.toml` | `rxeq` | SIGNOFF PASS, 30 passed |
| `signoff/rxeq_lkg.toml` | `rxeq-lkg` | SIGNOFF PASS, 31 passed |

The hand-off views come from `make handoff` on the recovered databases (integration guide, Views). What the release does not cover is under Open items.

## Targets and results

| Target (requirements) | Result | Run |
|---|---|---|
| Throughput 412.5 Gb/s (512 decisions a cycle at 1.2412 ns) | 512 decisions a cycle measured, 412.5 Gb/s | top bench `+test=workload`, commit f1efff8 |
| Latency within 10 cycles, pin to pin | 7 cycles from the cycle a word is driven to the cycle its decisions are on the pins (6 after capture) | tile and top bench `+test=workload`, commit f1efff8 |
| Tap-1 select in one cycle, floating-tap loop within 3 cycles | RES resolves on the previous word's d[31] in one cycle; FLT, SPEC, RES span three stages | RTL structure; `rxeq_tile:extremes` (q = 0, 31, 32, 255) |
| Bit-exact against the model | every decision, phase code, snoop word and register read agrees, cycle by cycle | `signoff --only bench` on both levels, commit f1efff8 |
| DSP clock 805.664 MHz, setup at SS, hold at SS and FF, both modes | tile: setup +31.7 ps, hold +10.0 ps; top: setup +24.7 ps at SS, hold +5.0 ps at FF, extracted, 5% OCV | sign-off runs `rxeq_tile` and `rxeq` (`runs/signoff.csv`) |
| | flat timing of the top with its tiles passes func and shift at SS and FF (setup +24.7 ps, hold +4.8 ps, `adc_data` hold +14.4 ps at FF) | `scripts/flat_timing.sh` on both sign-off runs (`runs/rxeq_closure.rst`, Clock balance of the rebuilt top) |
| | released databases (release 1.0, the recovered top and tiles): flat func passes at SS (setup +0.1 ps, hold +8.0 ps) and FF (hold +10.1 ps), and shift at both (setup +1,131.3 ps, hold +8.0 ps at SS and +10.1 ps at FF); the worst setup path lies inside `u_tile_2`, at the tile's own recovered slack | `scripts/flat_timing.sh --top build/signoff/rxeq_lkg --tile build/signoff/rxeq_tile_lkg` on sign-off runs `rxeq-lkg` and `rxeq_tile-lkg` (`make signoff`, part `so-lkg-checks`) |
| Insertion under 450 ps from `clk_dsp` to tile registers | 446 ps at SS and 293 ps at FF to the tile input registers, 428 ps and 265 ps to the top's flops | flat timing, same run |
| About 493,000 placed cells (30,000 a tile, 13,000 in the top) | 564,445: tile 32,953 each, top 37,197 (search engine 11,837, stations 8,905, hold buffers 6,268, band 3,712) | `scripts/count_cells.py` on the routed databases of the `make signoff` build |
| Tile utilization 58% | 55.2% routed | tile sign-off run, commit d203fce |
| Outline about 5.5:1 | 1014.768 um x 185.6 um, 5.47:1 | top floorplan, commit a94cafc |
| Channels at most 10 um | 9.936 um, no cells | top floorplan, commit a94cafc |
| 3,712 lane pins on the north edge in pin-file order | passes on the routed tile and the placed top | `scripts/check_floorplan.py --final`, `scripts/check_top_floorplan.py` |
| SLVT at most 35% per level | tile 0.0% (RVT 76.0%), top 0.2% (RVT 62.9%), routed netlists before recovery | `scripts/check_vt.py` on both sign-off netlists |
| Scan: eight chains through every tile and the top | 8 chains of 7,960 to 7,977 flops through all sixteen tiles, with 22 lockup latches each; the shift simulation passes on the routed netlists of both levels | `tests/scan/run.sh` on both sign-off netlists |
| RVT at least 30% after recovery | tile 97.6% RVT, 0.0% SLVT; top 96.6% RVT, 0.0% SLVT (62.9% and 0.2% before) | sign-off runs `rxeq_tile-lkg` and `rxeq-lkg`, `scripts/check_vt.py --recovered` on their netlists |
| Static IR drop: 1% tile, 2% top | tile 0.36% on VSS; top 0.74% on VDD and 0.95% on VSS with the north band's rail ties (4.6% on VDD without them) | sign-off runs `rxeq_tile` and `rxeq` |
| Power | tile 16.8 mW at TT on the workload; block 280.9 mW with its sixteen tiles, of which the top's own cells take 12.8 mW | sign-off runs `rxeq_tile` and `rxeq` |
| DRC and LVS | tile clean (0 markers beyond stock, LVS clean); top with the tiles merged clean on the deck's 388 sampled windows, LVS traced | sign-off runs `rxeq_tile` and `rxeq` |
| Coverage 90% lines and branches | tile 100% / 100%, top 98.5% / 97.4% | tile: `signoff --only coverage`, commit f1efff8; top: sign-off run `rxeq` |
| Mutants | tile 30/30 and 20/20 caught, top 30/30 and 15/20. The five top survivors are proved unobservable, and each fails a formal check | `signoff --only mutants` at commit 92be69e, and `make formal` (verification plan, Mutants) |

## Running

The project needs the tools installed on the `chip` machine: `signoff` (the sign-off command, which judges every level), OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog and Python 3 with pytest and NumPy.

| Command | What it does |
|---|---|
| `make test` | the landing checks, as CI runs them (`scripts/ci.sh`) |
| `make cases` | regenerates every vector file in `tests/cases` from the model |
| `make model-test` | the model's own tests |
| `make tile`, `make views`, `make top` | the flows: tile to GDS, the tile's hand-off views, the top |
| `make signoff` | rebuilds every level from a clean checkout and runs `signoff`, the project's own checks, the leakage recovery and the trunk ECO, with independent parts side by side on pinned cores (`SIGNOFF_CPUS`, `LKG_TILE_CPUS`, `LKG_TOP_CPUS`; the flows pin their own); the trunk ECO starts as soon as the recovered top is built, beside that top's sign-off run, and its checks then confirm that the run read the database the ECO started from; `SIGNOFF_ARGS="-j 8"` passes options to each sign-off run, and a failed check is listed at the end |
| `make formal` | the formal checks of the control top and their bad cases (`tests/formal/run.sh`) |
| `make lkg-tile`, `make lkg-top` | the leakage-recovery ECO of each level on its closed database, with its sign-off run and the Vt check (`make signoff` runs both; `lkg-top-db` and `lkg-top-signoff` are the top's two halves) |
| `make clk-top` | release 1.1: once the recovered top's sign-off run has read it, the trunk ECO on the recovered top (`flow/rxeq/clk_eco.sh`, target `clk-top-eco`), its sign-off run `rxeq-clk` and the Vt check (`clk-top-signoff`); `make signoff` runs the two halves, then flat timing, scan and `make check-trunk-rule` on its outputs |
| `make handoff` | the hand-off views of release 1.1, the tile's from its recovered database and the top's from the trunk ECO's, read back by `scripts/check_views.py` |

`build/` holds every result and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/` | the Python reference model and the case generator |
| `tb/`, `tests/` | the testbenches, generated cases, model tests, the four-state reset check and the formal checks |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configurations, hook scripts and the pin-order file |
| `signoff/` | sign-off configuration of each level, locked limits and the pending list |
| `scripts/` | the project's own checks and the CI sequence |
| `doc/` | specification, interface specification, design review, verification plan, model |
| `runs/` | run records and layout pictures |

## Open items

- The top's DRC runs the deck on 388 of the die's 1,938 windows of 10 um, drawn by sign-off. Five more draws (`--only drc --seed 2`, `--seed 4` and `--seed 6` on the tied top, `--seed 3` and `--seed 5` on its recovery) passed as well, but the draws may overlap and not every window, nor every one of the north band's rail ties, has been checked. On the release 1.1 top, the sign-off draw and two more (`--seed 2`, `--seed 3`) passed and covered about 55% of the trunk's wires and at least 61% of its shields (`scripts/drc_window_cover.py`, run records, Trunk ECO); the rest was not checked by the deck.
- Release 1.1 misses two targets of the trunk ECO, listed in `signoff/pending` with their best figures: the east repeater's output and the east level-1 node's output still couple by 2.7 fF (target 2 fF), since the tree makes them run side by side for 127 um and the rule leaves them two tracks apart with no room for a shield; and the arrival at the tile clock roots spreads by 16.3 ps at FF and 17.0 ps at SS (target 10 ps), mostly from the east level-1 segment, whose rerouted wire leaves M6 around the node, and from the two tiles of a tap's pair. Closing the spread needs the trunk's branches balanced again with cells, which a metal-only ECO cannot do (run records, Trunk ECO).
- The shields cover 10% of the track beside the trunk's M6 runs. The free stretches that were left out end at the grid's via pads under the M7 straps or lie below the core rows, where no VSS shape can join them.
- The trunk ECO's router moved 41 nets besides the trunk, among them the roots of the top's local trees and of `clk_mgmt`. Holding every other wire fixed did not converge. The hold cells over lanes 8 to 11 (362 to 420 a lane, about 210 elsewhere) are kept; removing those that no longer serve is left to a later recovery. Flat hold at SS fell from +8.0 to +1.7 ps on a path from a station on tap 4's local tree into the search engine.
- Sign-off holds nets with a non-default rule to the LEF's spacing, not to the rule's (its routing check says so in a note). `make check-trunk-rule` (`scripts/check_trunk_rule.py`) measures the rule's spacing from every trunk shape on M2 to M7 to every other net's wires, vias and supply shapes and the tiles' outlines, and passes on the release 1.1 database; it leaves out the cells' own pin shapes and 200 nm around the trunk's own pins, and its bad case (`make check-trunk-rule-bad`) fails as it should.
- The first release run of `signoff/rxeq_lkg.toml` for release 1.1 failed because its mutants check could not start a bench script (`Text file busy`) and judged no mutant, since the system refused to run a script still open for writing; the second run on the same database passed. Why the file was still open was not found.
- The RTL equivalence check of the top proves all but 78 of 20,223 compare points. Those 78 (`u_search.agreements`) rest on 20,000 random cycles, as sign-off notes.
- The five top mutants that survive are proved unobservable by the formal checks, which have known weaknesses of their own (verification plan, Known weaknesses).
- The four-state reset check does not catch a register-bank clock gate without its reset term, because Icarus clocks the reset in through an unknown enable. The tile bench's reset runs catch that fault.
