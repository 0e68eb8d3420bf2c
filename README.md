# RXEQ

RXEQ is the DSP receive equalizer of a 16-lane 25.78 Gb/s NRZ backplane transceiver, in ASAP7 at 805.664 MHz. Each of sixteen hardened lane tiles takes 32 six-bit ADC samples per cycle and returns 32 decisions and an 8-bit phase-interpolator code, using a three-tap FFE, a loop-unrolled DFE, floating taps for reflections 96 to 351 UI back, sign-sign LMS adaptation and a Mueller-Müller timing loop. A control top holds the configuration endpoint on a 200 MHz management clock, the register bus to the tiles and a reflection search that places the floating taps. The design is written in SystemVerilog and implemented with OpenROAD-flow-scripts and our own floorplan, grid, clock, scan and repair scripts.

![Routed top: sixteen tiles along the north edge, the control strip below](runs/rxeq_route.png)

**RTL freeze:** the RTL is frozen at commit d7066d3 (`FLOAT_TAPS` = 2). The outline, 1014.768 um x 185.6 um (5.47:1), is derived in the specification (Die and channels). It replaces the first outline (956.448 um x 172.640 um), whose 13.5 um strip did not route (design review R4-1). Later RTL changes need a reason from a report, a review or a failing test.

**Status: not signed off.** The lane tile is routed and gives SIGNOFF PASS on its own level (`signoff run signoff/rxeq_tile.toml`, rebuilt from a clean checkout). The top is routed with its sixteen tiles merged and has had its first full sign-off run (`signoff run signoff/rxeq.toml` on the ECO database, 26 checks passed, DRC and LVS clean): it misses setup at SS by 34.9 ps in the search engine, hold at FF by 3.6 ps on `adc_data`, and the port-buffer rule on all 3,712 lane ports. These stand in `signoff/pending` and under Open items.

## Targets and results

| Target (requirements) | Result | Run |
|---|---|---|
| Throughput 412.5 Gb/s (512 decisions a cycle at 1.2412 ns) | 512 decisions a cycle measured, 412.5 Gb/s | top bench `+test=workload`, commit f1efff8 |
| Latency within 10 cycles, pin to pin | 7 cycles from the cycle a word is driven to the cycle its decisions are on the pins (6 after capture) | tile and top bench `+test=workload`, commit f1efff8 |
| Tap-1 select in one cycle, floating-tap loop within 3 cycles | RES resolves on the previous word's d[31] in one cycle; FLT, SPEC, RES span three stages | RTL structure; `rxeq_tile:extremes` (q = 0, 31, 32, 255) |
| Bit-exact against the model | every decision, phase code, snoop word and register read agrees, cycle by cycle | `signoff --only bench` on both levels, commit f1efff8 |
| DSP clock 805.664 MHz, setup at SS, hold at SS and FF, both modes | tile routed: setup +31.3 ps at SS, hold +10.0 ps, extracted, 5% OCV | tile sign-off run (clean rebuild) |
| | top routed, after its ECO: setup -34.9 ps at SS (61 endpoints, search engine), hold -3.6 ps at FF (`adc_data`), shift hold passes at SS; with the ECO's 40 ps setup margin -13.2 ps (4 endpoints) and -1.1 ps | top sign-off run; slack checks alone on the margin ECO (`runs/rxeq_route.rst`) |
| Insertion under 450 ps from `clk_dsp` to tile registers | missed: 494 ps at SS to the tiles' input registers, against 412 ps for the top's own flops | flat timing of the routed top with its tiles (`scripts/flat_timing.sh`) |
| About 30,000 cells a tile, 13,000 in the top | tile 32,537 synthesized, 32,938 routed (FLOAT_TAPS = 2); top 26,791 synthesized | flow synthesis, commits d7066d3 and 7ddf991 |
| Tile utilization 58% | 55.2% routed | tile sign-off run, commit d203fce |
| Outline about 5.5:1 | 1014.768 um x 185.6 um, 5.47:1 | top floorplan, commit a94cafc |
| Channels at most 10 um | 9.936 um, no cells | top floorplan, commit a94cafc |
| 3,712 lane pins on the north edge in pin-file order | passes on the routed tile and the placed top | `scripts/check_floorplan.py --final`, `scripts/check_top_floorplan.py` |
| SLVT at most 35% per level | tile 0.0% (RVT 76.0%), top 0.5% (RVT 52.2%), routed netlists | `scripts/check_vt.py` on both sign-off netlists |
| Scan: eight chains through every tile and the top | 8 chains of 7,959 to 7,976 flops through all sixteen tiles and 647 or 648 top flops each; the shift simulation passes on the routed netlists of both levels | `tests/scan/run.sh`, `scripts/check_top_floorplan.py --chains 8` on the routed top |
| RVT at least 30% after recovery | not run (no leakage-recovery ECO yet) | |
| Static IR drop: 1% tile, 2% top | tile 0.36% on VSS; top grid 0.99% (routed, before its ECO) | sign-off runs of both levels |
| Power | tile 16.8 mW at TT on the workload; top 278.6 mW with its sixteen tiles | sign-off runs of both levels |
| DRC and LVS | tile clean (0 markers beyond stock, LVS clean); top with the tiles merged clean | sign-off runs of both levels |
| Coverage 90% lines and branches | tile 100% / 100%, top passes | `signoff --only coverage`, commit f1efff8 |
| Mutants | tile 30/30 and 20/20 caught; top 30/30 and 16/20 | `signoff --only mutants`, commit ca6b7ab |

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

- Lane ports without buffers. Every lane pin is wired straight to its tile pin 2 um below, so the top's sign-off rejects all 3,712 lane ports (a buffer or pad at each port), and the same wires leave no place for hold delay: `adc_data` misses hold at FF by 3.6 ps in sign-off and by 21.1 ps in flat timing. The fix is a band of buffer rows along the north edge with the tile's north budgets reduced by the buffer delay, which means closing the tile again (design review R4-4).
- Setup at SS in the search engine: -34.9 ps on 61 endpoints after the ECO that the full sign-off run judged, from `u_search/count` through the operand selects. The ECO script now repairs setup to a 40 ps margin, and sign-off's slack checks alone give that result -13.2 ps on 4 endpoints; a full sign-off run of it has not been made, and the signed-off configuration still names the first ECO's database.
- Clock balance. The local trees stand in for the tile registers at SS, but flat timing puts the tiles' input registers at 494 ps at SS and 328 ps at FF, against the top flops' 412 and 268 ps, and over the 450 ps insertion budget. The trunk is to be made faster and the local chains matched to the tiles' own insertion from their views.
- Flat timing (`scripts/flat_timing.sh`, routed top after its first ECO with the routed tiles) passes `shift` at SS, where the bridge crossing now holds with `clk_mgmt` delayed to the DSP flops, and fails the other three sessions on the two items above. These stand in `signoff/pending` under `flat_timing`.
- The leakage-recovery ECO, the leakage report at TT and the hand-off views of the top have not been run.
- The top's synthesized size (26,791 cells) is twice its estimate, mostly in the search engine (12,016 cells).
- The top's mutant run leaves four control-logic survivors (16 of 20 caught, the bar is 14). No input sequence that the specification allows reaches them, by the reasoning in the verification plan (Mutants); that reasoning was not checked by simulation or a proof.
- The four-state reset check does not catch a register-bank clock gate without its reset term, because Icarus clocks the reset in through an unknown enable. The tile bench's reset runs catch that fault.
- Flat timing's sessions print "object 'NULL' not found" warnings from the first line of `scripts/flat_timing.tcl`; their cause was not looked into.
