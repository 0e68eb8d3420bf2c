# RXEQ

RXEQ is the DSP receive equalizer of a 16-lane 25.78 Gb/s NRZ backplane transceiver, in ASAP7 at 805.664 MHz. Each of sixteen hardened lane tiles takes 32 six-bit ADC samples per cycle and returns 32 decisions and an 8-bit phase-interpolator code, using a three-tap FFE, a loop-unrolled DFE, floating taps for reflections 96 to 351 UI back, sign-sign LMS adaptation and a Mueller-Müller timing loop. A control top holds the configuration endpoint on a 200 MHz management clock, the register bus to the tiles and a reflection search that places the floating taps. The design is written in SystemVerilog and implemented with OpenROAD-flow-scripts and the project's own floorplan, grid, clock, scan, repair and ECO scripts.

![Routed top: sixteen tiles along the north edge, the control strip below](runs/rxeq_route.png)

**RTL freeze:** the RTL is frozen at commit d7066d3 (`FLOAT_TAPS` = 2). The outline, 1014.768 um x 185.6 um (5.47:1), is derived in the specification (Die and channels). It replaces the first outline (956.448 um x 172.640 um), whose 13.5 um strip did not route (design review R4-1). Later RTL changes need a reason from a report, a review or a failing test.

**Status: release 1.0, signed off at both levels before and after leakage recovery (Release 1.0 below).** The tile gives SIGNOFF PASS (setup +31.7 ps at SS, hold +10.0 ps at FF, run `rxeq_tile` in `runs/signoff.csv`), and so does its leakage-recovery ECO (run `rxeq_tile-lkg`). The top gives SIGNOFF PASS with 29 checks passed (run `rxeq`): setup +24.7 ps at SS, hold +5.0 ps at FF, electrical, structure, equivalence, RTL equivalence, crossings, static IR drop (VDD 0.74%, VSS 0.95% against 2%), DRC and LVS. The top's IR drop was closed by the north band's rail ties, the last stage of the top's ECO (`flow/scripts/top_rail_ties.py`, run records North band rail ties). The top's leakage-recovery ECO (12,523 swaps to RVT) gives SIGNOFF PASS with 30 checks passed, setup +5.0 ps and hold +8.7 ps (run `rxeq-lkg`). Flat timing of the routed top with its tiles, the scan shift simulation and the Vt check pass on the sign-off netlists. `make handoff` writes the hand-off views from the recovered databases and reads them back. `make signoff` from a clean checkout (commit f846dff, empty `build/` and HOME) rebuilt both levels and both recoveries to the same databases, byte for byte, as the runs above signed off. It gave SIGNOFF PASS at `rxeq_tile` (27 passed), `rxeq` (29 passed), `rxeq_tile-lkg` (28 passed) and `rxeq-lkg` (30 passed), every own check passed, and the target exited with status 0 after 5 h 15 min (run records, make signoff with its parts side by side).

Leakage at TT on the sign-off workload, before and after the recovery:

| Level | Before | After | Runs |
|---|---|---|---|
| Tile | 17.4 uW | 5.41 uW | `rxeq_tile`, `rxeq_tile-lkg` |
| Top's own cells | 28.9 uW | 7.98 uW | `rxeq`, `rxeq-lkg` |
| Block (sixteen tiles and the top) | 307 uW | 94.5 uW | sum of the rows above |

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
| `make signoff` | rebuilds every level from a clean checkout and runs `signoff`, the project's own checks and the leakage recovery, with independent parts side by side on pinned cores (`SIGNOFF_CPUS`, `LKG_TILE_CPUS`, `LKG_TOP_CPUS`; the flows pin their own); `SIGNOFF_ARGS="-j 8"` passes options to each sign-off run, and a failed check is listed at the end |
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
| `scripts/` | the project's own checks and the CI sequence |
| `doc/` | specification, interface specification, design review, verification plan, model |
| `runs/` | run records and layout pictures |

## Open items

- The top's DRC runs the deck on 388 of the die's 1,938 windows of 10 um, drawn by sign-off. Five more draws (`--only drc --seed 2`, `--seed 4` and `--seed 6` on the tied top, `--seed 3` and `--seed 5` on its recovery) passed as well, but the draws may overlap and not every window, nor every one of the north band's rail ties, has been checked.
- The ECO's hold cells gather in the north band over lanes 8 to 11 (362 to 420 a lane, about 210 elsewhere), because the clock reaches those tiles 16 to 29 ps later at FF than lanes 0 to 7. The cause is coupling of 15 fF between two neighbouring M6 wires of the east half of the `clk_dsp` trunk, which has no non-default rule (run records, Later clock at lanes 8 to 11). A double-spacing rule on the trunk would remove it; it was not applied to the signed-off top. The rail ties leave fewer free tracks there (34 to 46 ties a lane, against 69 to 77 elsewhere).
- The RTL equivalence check of the top proves all but 78 of 20,223 compare points. Those 78 (`u_search.agreements`) rest on 20,000 random cycles, as sign-off notes.
- The five top mutants that survive are proved unobservable by the formal checks, which have known weaknesses of their own (verification plan, Known weaknesses).
- The four-state reset check does not catch a register-bank clock gate without its reset term, because Icarus clocks the reset in through an unknown enable. The tile bench's reset runs catch that fault.
