# RXEQ

RXEQ is the DSP receive equalizer of a 16-lane 25.78 Gb/s NRZ backplane transceiver, in ASAP7 at 805.664 MHz. Each of sixteen hardened lane tiles takes 32 six-bit ADC samples per cycle and returns 32 decisions and an 8-bit phase-interpolator code, using a three-tap FFE, a loop-unrolled DFE, floating taps for reflections 96 to 351 UI back, sign-sign LMS adaptation and a Mueller-Müller timing loop. A control top holds the configuration endpoint on a 200 MHz management clock, the register bus to the tiles and a reflection search that places the floating taps. The design is written in SystemVerilog and implemented with OpenROAD-flow-scripts and our own floorplan, grid, clock, scan and repair scripts.

![Top floorplan: sixteen tiles along the north edge, the control strip below](runs/rxeq_place.png)

**RTL freeze:** the RTL is frozen at commit d7066d3 (`FLOAT_TAPS` = 2). The outline that follows from it, 956.448 um x 172.640 um (5.54:1), is derived in the specification (Die and channels). Later RTL changes need a reason from a report, a review or a failing test.

**Status: not signed off.** The lane tile is routed and gives SIGNOFF PASS on its own level (`signoff run signoff/rxeq_tile.toml`, ECO database of commit d203fce). The top is placed with its clock tree built, but its global route still overflows, so the top has no routed database, no GDS and no full sign-off run. The open items are listed under "Open items" and in `signoff/pending`.

## Targets and results

| Target (requirements) | Result | Run |
|---|---|---|
| Throughput 412.5 Gb/s (512 decisions a cycle at 1.2412 ns) | 512 decisions a cycle measured, 412.5 Gb/s | top bench `+test=workload`, commit f1efff8 |
| Latency within 10 cycles, pin to pin | 7 cycles from the cycle a word is driven to the cycle its decisions are on the pins (6 after capture) | tile and top bench `+test=workload`, commit f1efff8 |
| Tap-1 select in one cycle, floating-tap loop within 3 cycles | RES resolves on the previous word's d[31] in one cycle; FLT, SPEC, RES span three stages | RTL structure; `rxeq_tile:extremes` (q = 0, 31, 32, 255) |
| Bit-exact against the model | every decision, phase code, snoop word and register read agrees, cycle by cycle | `signoff --only bench` on both levels, commit f1efff8 |
| DSP clock 805.664 MHz, setup at SS, hold at SS and FF, both modes | tile routed: setup +31.3 ps at SS, hold +10.0 ps, extracted, 5% OCV | tile sign-off run, commit d203fce |
| | top after the clock tree: setup +1.5 ps, hold +7.8 ps at SS (flow figures, not routed) | `runs/rxeq_route.rst`, commit 974aa8b |
| Insertion under 450 ps from `clk_dsp` to tile registers | 383 to 440 ps at SS through the own trunk (placement parasitics) | `runs/rxeq_route.rst` |
| About 30,000 cells a tile, 13,000 in the top | tile 32,537 synthesized, 32,938 routed (FLOAT_TAPS = 2); top 26,791 synthesized | flow synthesis, commits d7066d3 and 7ddf991 |
| Tile utilization 58% | 55.2% routed | tile sign-off run, commit d203fce |
| Outline about 5.5:1 | 956.448 um x 172.640 um, 5.54:1 | top floorplan, commit 7ddf991 |
| Channels at most 10 um | 6.048 um, no cells | `scripts/check_top_floorplan.py`, commit 7ddf991 |
| 3,712 lane pins on the north edge in pin-file order | passes on the routed tile and the placed top | `scripts/check_floorplan.py --final`, `scripts/check_top_floorplan.py` |
| SLVT at most 35% per level | tile 0.0% routed (RVT 76.0%, `scripts/check_vt.py` on the routed netlist); top 0.3% placed | commit d203fce; `runs/rxeq_place.rst` |
| Scan: eight chains through every tile and the top | tile: 8 chains of 457, shift simulation passes on the routed netlist (`tests/scan/run.sh --levels tile`); top stitched in 8 chains of 647 or 648 at placement, not simulated routed | commit d203fce; `runs/rxeq_place.rst` |
| RVT at least 30% after recovery | not run (no leakage-recovery ECO yet) | |
| Static IR drop: 1% tile, 2% top | tile 0.36% on VSS; top not measured | tile sign-off run, commit d203fce |
| Power | tile 16.8 mW at TT on the workload | tile sign-off run, commit d203fce |
| DRC and LVS | tile clean (0 markers beyond stock, LVS clean); top not run | tile sign-off run, commit d203fce |
| Coverage 90% lines and branches | tile 100% / 100%, top passes | `signoff --only coverage`, commit f1efff8 |
| Mutants | tile 30/30 and 20/20 caught; top passes with 5 survivors | `signoff --only mutants` |

## Running

The project needs the tools installed on the `chip` machine: `signoff` (the sign-off command, which judges every level), OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog and Python 3 with pytest and NumPy.

| Command | What it does |
|---|---|
| `make test` | the landing checks, as CI runs them (`scripts/ci.sh`) |
| `make cases` | regenerates every vector file in `tests/cases` from the model |
| `make model-test` | the model's own tests |
| `make tile`, `make views`, `make top` | the flows: tile to GDS, the tile's hand-off views, the top |
| `make signoff` | rebuilds every level from a clean checkout and runs `signoff` and our own checks |

`build/` holds every result and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/` | the Python reference model and the case generator |
| `tb/`, `tests/` | the testbenches, generated cases, model tests and the four-state reset check |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configurations, hook scripts and the pin-order file |
| `signoff/` | sign-off configuration of each level, locked limits and the pending list |
| `scripts/` | our own checks and the CI sequence |
| `doc/` | specification, interface specification, design review, verification plan, model |
| `runs/` | run records and layout pictures |

## Open items

- The top's global route does not converge: 15,277 of overflow after 20 extra iterations, concentrated in the two halves of the search engine in the 13.5 um strip (`runs/rxeq_route.rst`). The routed checks of the top stand in `signoff/pending`.
- Flat timing of the hierarchy (`scripts/flat_timing.sh`, routed tile with the clock-tree top and estimated top parasitics) passes in `func` at SS (+8.0 ps setup, +20.3 ps hold) and fails hold in the other three sessions: -35.1 ps at FF (search engine flops into tile scan inputs, and `adc_data` at -13.4 ps), and -207.6 ps in `shift` on the bridge's crossing, where the `clk_mgmt` tree arrives about 300 ps before `clk_dsp`. These stand in `signoff/pending` under `flat_timing`. The scan shift simulation passes on the tile and on the clock-tree top with its tiles (8 chains of 7,959 to 7,976 flops), and the Vt script gives SLVT 0.6% in the top. None of these has run on a routed top.
- The leakage-recovery ECO, the leakage report at TT and the hand-off release have not been run.
- The top's synthesized size (26,791 cells) is twice its estimate, mostly in the search engine (12,016 cells), which is also where the strip congests.
- The top's mutant run leaves five survivors that no port sequence found so far reaches (`u_endpoint.status_after_access`, `u_station_5.answer`, `u_station_13.reset`, `u_search.bus_lock` and one more); the check passes with them, and they still need better tests.
- The four-state reset check does not catch a register-bank clock gate without its reset term, because Icarus clocks the reset in through an unknown enable. The tile bench's reset runs catch that fault.
- One build of the tile had an empty supply wire removed from its database by hand before the GDS merge. The script that made it is fixed, so a clean rebuild needs no manual step, but that rebuild has not been run end to end.
