# RXEQ

RXEQ is the DSP receive equalizer of a 16-lane 25.78 Gb/s NRZ backplane transceiver, in ASAP7 at 805.664 MHz. Each of sixteen hardened lane tiles takes 32 six-bit ADC samples per cycle and returns 32 decisions and an 8-bit phase-interpolator code, using a three-tap FFE, a loop-unrolled DFE, floating taps for reflections 96 to 351 UI back, sign-sign LMS adaptation and a Mueller-Müller timing loop. A control top holds the configuration endpoint on a 200 MHz management clock, the register bus to the tiles and a reflection search that places the floating taps. The design is written in SystemVerilog and implemented with OpenROAD-flow-scripts and the project's own floorplan, grid, clock, scan, repair and ECO scripts.

![Release 1.2, routed: sixteen tiles along the north edge, the control strip below (make layout-image)](runs/rxeq_route.png)

## Targets and results

Figures are those of release 1.2, which is handed over: the recovered tiles (sign-off run `rxeq_tile-lkg`) and the top after the search engine's ECO (run `rxeq-drop`). Brackets give the closed design (runs `rxeq_tile`, `rxeq`). Every run and own check named here is from `make signoff` on a clean checkout at commit c34cd17 (run records, make signoff for release 1.2).

| Target (requirements) | Result | Run |
|---|---|---|
| Throughput 412.5 Gb/s | 512 decisions a cycle, 412.5 Gb/s | `rxeq-drop`, bench `test=workload` |
| Latency within 10 cycles, pin to pin | 7 cycles, from the cycle a word is driven to the cycle its decisions are on the pins | `rxeq-drop`, bench `test=workload` |
| Tap-1 select in one cycle, floating-tap loop within 3 | one cycle (RES), three stages (FLT, SPEC, RES) | RTL, `rxeq_tile-lkg` bench `test=extremes` |
| Bit-exact against the model | agrees cycle by cycle on the RTL and the netlists | bench and gate simulation of both runs |
| `clk_dsp` 805.664 MHz, setup at SS, hold at SS and FF | tile setup +0.09 ps, hold +28.9 ps at SS, +10.3 ps at FF (closed +31.7, +11.7, +10.0) | `rxeq_tile-lkg` (`rxeq_tile`) |
| | top setup +3.9 ps, hold +3.5 ps at SS, +9.8 ps at FF (closed +24.7, +7.3, +5.0) | `rxeq-drop` (`rxeq`) |
| | top with tiles, flat, func and shift pass with setup +0.1 ps, hold +1.1 ps at SS, +8.7 ps at FF | `scripts/flat_timing.sh` on both runs |
| Insertion under 450 ps to the tile registers | 439 ps at SS and 290 ps at FF to the tile input registers (closed 446, 293) | same flat timing |
| About 493,000 placed cells | 564,446, with 32,953 in each tile and 37,198 in the top | `scripts/count_cells.py` on both databases, after the run |
| Tile utilization 58% | 55.2%, below plan, since the routed cells take 4,581 um2, not the 4,780 um2 estimated at RTL freeze | `scripts/check_floorplan.py --final` |
| Outline about 5.5:1, channels at most 10 um | 1014.768 um x 185.6 um (5.47:1), 9.936 um channels with no cells | `scripts/check_top_floorplan.py` |
| 3,712 lane pins on the north edge, in pin-file order | pass on the routed tile and the placed top | both floorplan checks |
| SLVT at most 35%, RVT at least 30% after recovery | RVT 97.6% tile, 96.6% top, SLVT 0.0% (closed RVT 76.0% and 62.9%, SLVT 0.2% at most) | `scripts/check_vt.py` on the sign-off netlists |
| Eight scan chains through every tile and the top | 8 chains of 7,960 to 7,977 flops, 22 lockup latches each, shifted through | `tests/scan/run.sh` on both runs' netlists |
| Static IR drop 1% tile, 2% top | 0.30% tile, 0.94% top (closed 0.32%, 0.95%) | `rxeq_tile-lkg`, `rxeq-drop` |
| Power at TT on the workload | block 275.3 mW, tile 16.4 mW, block leakage 94.5 uW (closed 280.9 mW, 16.8 mW, 307 uW) | `rxeq-drop`, `rxeq_tile-lkg` |
| DRC with no class of error beyond a stock block's, LVS | clean at the tile, and at the top on the deck's 388 sampled windows, with LVS traced to the cells' pins | `rxeq_tile-lkg`, `rxeq-drop` |
| Coverage 90%, lines and branches | tile 100% and 100%, top 98.5% and 97.4% | `rxeq_tile-lkg`, `rxeq-drop` |
| Mutants caught, all and control | tile 30/30 and 20/20, top 30/30 and 15/20, the five survivors proved unobservable | `rxeq_tile-lkg`, `rxeq-drop`, and `make formal` at 6231feb and `make formal-drop` (verification plan, Mutants) |

## Status

Release 1.2 (commit c34cd17) is release 1.1 with the search engine's mend, added to the 1.1 top by a functional ECO: a sweep dropped by a lane reset while energies are in the squarer no longer passes them to the next lane's sweep. The mend is `eco/rxeq_search_drop.patch` on a copy of the RTL (`make drop-rtl`) and the same change in the model; the new top case `drop` fails without it. The ECO adds 4 cells, removes 3 and moves or resizes none. Its detailed route holds every wire of the 1.1 top that it need not route, the `clk_dsp` trunk's among them, and puts each back code for code (`flow/scripts/trunk_wires.tcl`); repair rounds then route again, each check and route in a session of its own, the nets of any marker of the router's checker that names a changed net (`flow/scripts/top_drop_repair.tcl`). `make check-trunk-wires` finds the trunk's wires and shields as in the 1.1 top. `make signoff` on a clean checkout at c34cd17 ran the search ECO's synthesis and ECO stages, kept every other database stage from the records of its build folder, gave SIGNOFF PASS at `rxeq_tile`, `rxeq_tile-lkg`, `rxeq`, `rxeq-lkg`, `rxeq-clk` and `rxeq-drop`, passed every own check and exited with status 0 after 4 h 50 min (run records, make signoff for release 1.2).

Release 1.1 (commit bd3f5fa) routed the top's `clk_dsp` trunk again on a double-spacing rule by a metal-only ECO. `make signoff` on a clean checkout at 417b5a2 rebuilt it and every earlier configuration byte for byte from an empty build folder, gave SIGNOFF PASS at `rxeq_tile`, `rxeq_tile-lkg`, `rxeq`, `rxeq-lkg` and `rxeq-clk`, passed every own check and exited with status 0 after 5 h 19 min. The RTL is frozen at d7066d3. The release history is in the integration guide (Releases).

## Running

The project needs `signoff` (the sign-off command), OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, `patch` and Python 3 with pytest and NumPy, as installed on the `chip` machine.

| Command | What it does |
|---|---|
| `make test` | the landing checks, as CI runs them |
| `make tile`, `make views`, `make top` | the tile to GDS, its views, the top |
| `make lkg-tile`, `make lkg-top`, `make clk-top` | leakage recovery of each level, the trunk ECO, each with its sign-off run |
| `make drop-rtl`, `make drop-top` | the mended copy of the RTL, the search engine's ECO on the 1.1 top with its sign-off run |
| `make check-trunk-wires`, `make trunk-wires-test`, `make trunk-probes` | the trunk's wires and shields of the released top against the 1.1 top, the ECO's hold on them, and the trunk's arrival and coupling figures (own checks of `make signoff`; the test and the bad cases `make check-trunk-wires-bad` and `make check-trunk-rule-bad` need a build and are not in CI) |
| `make signoff` | every level, recovery and ECO from a clean checkout, each with `signoff` and the own checks; a database stage whose inputs have the content of its last run in `build/` is kept (`scripts/stage.py`, `make stage-test`) |
| `make handoff` | the hand-off views, read back by `scripts/check_views.py` |
| `make layout-image` | the picture above, from the release 1.2 database |
| `make formal`, `make formal-drop`, `make cases`, `make model-test` | formal checks on the RTL and on the mended copy, vector files, model tests |

## Folders

`rtl/`, `model/`, `tb/` and `tests/` hold the design and its verification, `eco/` the RTL patch of release 1.2, `constraints/` the SDC by level and mode, `flow/` the ORFS configurations and hook scripts, `signoff/` the sign-off configurations, limits and pending list, `scripts/` the own checks, `doc/` the specifications and the integration guide, and `runs/` the run records. `build/` holds every result and is never committed.

## Open items

- The arrival at the tile clock roots spreads by 16.3 ps at FF and 17.0 ps at SS against 10 ps, as in release 1.1 (`make trunk-probes` in `make signoff`, runs `rxeq-drop` and `rxeq_tile-lkg`; `trunk-eco:spread`).
- A trunk net couples by 2.7 fF to one other net against the trunk ECO's 2 fF, the east repeater's output to the east level-1 node's output, as in release 1.1 (run `rxeq-drop`, `trunk-eco:coupling`).
- `make signoff` for release 1.2 ran the search ECO's two stages and kept the other five from the records of its build folder: the tile's two stages were recorded afterwards, on inputs unchanged since a rebuild made them, and the top's three ran under the stage keeper in that folder (run records, Kept stages). From an empty build folder the chain takes about nine hours here, and it has not run so for release 1.2 (it did for release 1.1 at 417b5a2).
- The search ECO routes four clock leaf nets again, since a cell on each stands beside a new gate. Flat hold at SS is +1.1 ps against +1.7 ps in release 1.1, and holding those nets was not tried (run records, Search ECO with every other wire held).
- The trunk ECO's VSS shields cover 10% of the trunk's M6 runs, as in release 1.1: release 1.2 keeps the supply nets' special wires box for box (`make check-trunk-wires`).
- Sign-off holds the trunk to the LEF's spacing. `scripts/check_trunk_rule.py` measures the rule's spacing, pin shapes aside, and passes on the release 1.1 and 1.2 databases in `make signoff`.
- The top's DRC runs on 388 of 1,938 windows a draw. Five draws of release 1.1 reached about 60% of the trunk's wires (`scripts/drc_window_cover.py`); release 1.2 has had one draw.
- RTL equivalence rests on random cycles for 69 of the top's 20,223 compare points and 3 of the tile's 11,229 (runs `rxeq-drop`, `rxeq_tile-lkg`).
- Five top mutants survive, proved unobservable by formal checks with known weaknesses (verification plan, Mutants).
- The four-state reset check misses a clock gate without its reset term, which the testbenches' reset runs catch (verification plan, Four-state reset check).
- The first release run of `rxeq-lkg` for 1.1 failed with "Text file busy" before judging its mutants, and the repeat passed. The cause was not found.

The run records (Trunk ECO; Search ECO with every other wire held) and the integration guide (Limits of the sign-off) give the detail of the trunk's items and of the last.
