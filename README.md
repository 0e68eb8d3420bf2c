# RXEQ

RXEQ is the DSP receive equalizer of a 16-lane 25.78 Gb/s NRZ backplane transceiver, in ASAP7 at 805.664 MHz. Each of sixteen hardened lane tiles takes 32 six-bit ADC samples per cycle and returns 32 decisions and an 8-bit phase-interpolator code, using a three-tap FFE, a loop-unrolled DFE, floating taps for reflections 96 to 351 UI back, sign-sign LMS adaptation and a Mueller-Müller timing loop. A control top holds the configuration endpoint on a 200 MHz management clock, the register bus to the tiles and a reflection search that places the floating taps. The design is written in SystemVerilog and implemented with OpenROAD-flow-scripts and our own floorplan, grid, clock, scan and repair scripts.

![Routed top: sixteen tiles along the north edge, the control strip below](runs/rxeq_route.png)

**RTL freeze:** the RTL is frozen at commit d7066d3 (`FLOAT_TAPS` = 2). The outline, 1014.768 um x 185.6 um (5.47:1), is derived in the specification (Die and channels). It replaces the first outline (956.448 um x 172.640 um), whose 13.5 um strip did not route (design review R4-1). Later RTL changes need a reason from a report, a review or a failing test.

**Status: not signed off.** `make signoff` was run on a clean checkout at commit 92be69e, and the top was rebuilt from global placement with the fixes made since (commit 6f34c53 and later, run records Rebuild with the band fix). The tile gives SIGNOFF PASS (setup +31.7 ps at SS, hold +10.0 ps at FF, run `rxeq_tile` in `runs/signoff.csv`), and so does its leakage-recovery ECO (run `rxeq_tile-lkg`). The top's sign-off run passes 28 checks, among them slack (setup +24.7 ps at SS, hold +5.0 ps at FF), electrical, structure, equivalence, RTL equivalence, crossings, DRC and LVS (run `rxeq`). It fails the static IR drop on VDD, 4.6% against 2%, in the north band's top row over lanes 8 to 11. That rail lies under the lane pins and the grid feeds it only between the tiles, so the fix needs a grid or floorplan change and a rebuild of the top (Open items). Flat timing of the routed top with its tiles, the scan shift simulation and the Vt check pass on the same netlists. The top's leakage-recovery ECO (12,523 swaps to RVT) passes 29 checks with setup +5.0 ps and hold +8.7 ps, and is open on the same IR drop (run `rxeq-lkg`). The hand-off views were written from the recovered databases and read back (`make handoff`). Release 1.0 is not stated, because the IR drop is open.

Leakage at TT on the sign-off workload, before and after the recovery:

| Level | Before | After | Runs |
|---|---|---|---|
| Tile | 17.4 uW | 5.41 uW | `rxeq_tile`, `rxeq_tile-lkg` |
| Top's own cells | 28.9 uW | 7.98 uW | `rxeq`, `rxeq-lkg` |
| Block (sixteen tiles and the top) | 307 uW | 94.5 uW | sum of the rows above |

## Targets and results

| Target (requirements) | Result | Run |
|---|---|---|
| Throughput 412.5 Gb/s (512 decisions a cycle at 1.2412 ns) | 512 decisions a cycle measured, 412.5 Gb/s | top bench `+test=workload`, commit f1efff8 |
| Latency within 10 cycles, pin to pin | 7 cycles from the cycle a word is driven to the cycle its decisions are on the pins (6 after capture) | tile and top bench `+test=workload`, commit f1efff8 |
| Tap-1 select in one cycle, floating-tap loop within 3 cycles | RES resolves on the previous word's d[31] in one cycle; FLT, SPEC, RES span three stages | RTL structure; `rxeq_tile:extremes` (q = 0, 31, 32, 255) |
| Bit-exact against the model | every decision, phase code, snoop word and register read agrees, cycle by cycle | `signoff --only bench` on both levels, commit f1efff8 |
| DSP clock 805.664 MHz, setup at SS, hold at SS and FF, both modes | tile: setup +31.7 ps, hold +10.0 ps; top: setup +24.7 ps at SS, hold +5.0 ps at FF, extracted, 5% OCV | sign-off runs `rxeq_tile` and `rxeq` (`runs/signoff.csv`) |
| | flat timing of the top with its tiles passes func and shift at SS and FF (setup +24.7 ps, hold +4.8 ps, `adc_data` hold +14.4 ps at FF) | `scripts/flat_timing.sh` on both sign-off runs (`runs/rxeq_closure.rst`, Clock balance of the rebuilt top) |
| Insertion under 450 ps from `clk_dsp` to tile registers | 446 ps at SS and 293 ps at FF to the tile input registers, 428 ps and 265 ps to the top's flops | flat timing, same run |
| About 493,000 placed cells (30,000 a tile, 13,000 in the top) | 564,445: tile 32,953 each, top 37,197 (search engine 11,837, stations 8,905, hold buffers 6,268, band 3,712) | `scripts/count_cells.py` on the routed databases of the `make signoff` build |
| Tile utilization 58% | 55.2% routed | tile sign-off run, commit d203fce |
| Outline about 5.5:1 | 1014.768 um x 185.6 um, 5.47:1 | top floorplan, commit a94cafc |
| Channels at most 10 um | 9.936 um, no cells | top floorplan, commit a94cafc |
| 3,712 lane pins on the north edge in pin-file order | passes on the routed tile and the placed top | `scripts/check_floorplan.py --final`, `scripts/check_top_floorplan.py` |
| SLVT at most 35% per level | tile 0.0% (RVT 76.0%), top 0.2% (RVT 62.9%), routed netlists before recovery | `scripts/check_vt.py` on both sign-off netlists |
| Scan: eight chains through every tile and the top | 8 chains of 7,960 to 7,977 flops through all sixteen tiles, with 22 lockup latches each; the shift simulation passes on the routed netlists of both levels | `tests/scan/run.sh` on both sign-off netlists |
| RVT at least 30% after recovery | tile 97.6% RVT, 0.0% SLVT; top 96.6% RVT, 0.0% SLVT (62.9% and 0.2% before) | sign-off runs `rxeq_tile-lkg` and `rxeq-lkg`, `scripts/check_vt.py --recovered` on their netlists |
| Static IR drop: 1% tile, 2% top | tile 0.36% on VSS; top missed, VDD 4.6% in the band's top row (0.89% before the ECO) | sign-off runs `rxeq_tile` and `rxeq`, and a run of ir on the top before its ECO |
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
| `make signoff` | rebuilds every level from a clean checkout and runs `signoff`, our own checks and the leakage recovery |
| `make formal` | the formal checks of the control top and their bad cases (`tests/formal/run.sh`) |
| `make lkg-tile`, `make lkg-top` | the leakage-recovery ECO of each level on its closed database, with its sign-off run and the Vt check (`make signoff` runs both) |
| `make handoff` | the hand-off views of both levels from the recovered databases, read back by `scripts/check_views.py` |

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
| `scripts/` | our own checks and the CI sequence |
| `doc/` | specification, interface specification, design review, verification plan, model |
| `runs/` | run records and layout pictures |

## Open items

- Static IR drop of the top. The VDD rail of the north band's top row lies under the lane pins on M5, so the grid has no via stack on it over a tile and feeds it only in the channels, 63.5 um apart. The flow's hold repair and the ECO put hold buffers there, up to 140 a lane over lanes 8 to 11, and the drop reaches 4.6% against the top's 2%. Before the ECO it was 0.89%. An ECO round that moved those cells out did not get through global route in 40 minutes and was stopped (runs/rxeq_closure.rst). The fix is a blockage over that row from the floorplan on, or M3 ties from the top rail to the rail below as in the tile, and a rebuild of the top.
- The RTL equivalence check of the top proves all but 78 of 20,223 compare points. Those 78 (`u_search.agreements`) rest on 20,000 random cycles, as sign-off notes.
- The five top mutants that survive are proved unobservable by the formal checks, which have known weaknesses of their own (verification plan, Known weaknesses).
- The four-state reset check does not catch a register-bank clock gate without its reset term, because Icarus clocks the reset in through an unknown enable. The tile bench's reset runs catch that fault.
