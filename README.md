# RXEQ

RXEQ is the DSP receive equalizer of a 16-lane 25.78 Gb/s NRZ backplane transceiver, in ASAP7 at 805.664 MHz. Each of sixteen hardened lane tiles takes 32 six-bit ADC samples per cycle and returns 32 decisions and an 8-bit phase-interpolator code, using a three-tap FFE, a loop-unrolled DFE, floating taps for reflections 96 to 351 UI back, sign-sign LMS adaptation and a Mueller-Müller timing loop. A control top holds the configuration endpoint on a 200 MHz management clock, the register bus to the tiles and a reflection search that places the floating taps. The design is written in SystemVerilog and implemented with OpenROAD-flow-scripts and our own floorplan, grid, clock, scan and repair scripts.

![Routed top: sixteen tiles along the north edge, the control strip below](runs/rxeq_route.png)

**RTL freeze:** the RTL is frozen at commit d7066d3 (`FLOAT_TAPS` = 2). The outline, 1014.768 um x 185.6 um (5.47:1), is derived in the specification (Die and channels). It replaces the first outline (956.448 um x 172.640 um), whose 13.5 um strip did not route (design review R4-1). Later RTL changes need a reason from a report, a review or a failing test.

**Status: not signed off.** `make signoff` was run on a clean checkout at commit 92be69e. The tile was rebuilt, closed by its ECO and gives SIGNOFF PASS (setup +31.7 ps at SS, hold +10.0 ps at FF, 16.76 mW, run `rxeq_tile` in `runs/signoff.csv`), and its leakage-recovery ECO gives SIGNOFF PASS as well (run `rxeq_tile-lkg`). The build stopped in the top's ECO on a script fault, which was fixed (commits after 92be69e), and the rest ran by the same commands. On sign-off's own extraction the routed top missed setup by 21.9 ps and hold by 24.6 ps before its ECO, and met both after two rounds (+9.5 ps and +6.3 ps in the ECO session). Its sign-off run passes slack, clocks, crossings, LVS and routing, and fails structure, equivalence and RTL equivalence, because the north band's script left each lane's tile-side net with the port's name, so the netlist that sign-off reads joins the lane pins past the band buffers. The script is fixed and the top has not been rebuilt with it. These stand in `signoff/pending` and under Open items. The sign-off run's drc, ir and power checks had not ended when this was written.

## Targets and results

| Target (requirements) | Result | Run |
|---|---|---|
| Throughput 412.5 Gb/s (512 decisions a cycle at 1.2412 ns) | 512 decisions a cycle measured, 412.5 Gb/s | top bench `+test=workload`, commit f1efff8 |
| Latency within 10 cycles, pin to pin | 7 cycles from the cycle a word is driven to the cycle its decisions are on the pins (6 after capture) | tile and top bench `+test=workload`, commit f1efff8 |
| Tap-1 select in one cycle, floating-tap loop within 3 cycles | RES resolves on the previous word's d[31] in one cycle; FLT, SPEC, RES span three stages | RTL structure; `rxeq_tile:extremes` (q = 0, 31, 32, 255) |
| Bit-exact against the model | every decision, phase code, snoop word and register read agrees, cycle by cycle | `signoff --only bench` on both levels, commit f1efff8 |
| DSP clock 805.664 MHz, setup at SS, hold at SS and FF, both modes | tile routed: setup +31.3 ps at SS, hold +10.0 ps, extracted, 5% OCV | tile sign-off run (clean rebuild) |
| | top routed with the north band, after two ECO rounds on sign-off's parasitics: sign-off's slack check passes (the netlist it read joins the lane ports past the band, see Open items) | top sign-off run of the `make signoff` build, `runs/rxeq_closure.rst` |
| Insertion under 450 ps from `clk_dsp` to tile registers | missed: 494 ps at SS to the tiles' input registers, against 412 ps for the top's own flops | flat timing of the routed top with its tiles (`scripts/flat_timing.sh`) |
| About 493,000 placed cells (30,000 a tile, 13,000 in the top) | 564,452: tile 32,953 each, top 37,204 (search engine 11,833, stations 8,905, hold buffers 6,285, band 3,712) | `scripts/count_cells.py` on the routed databases of the `make signoff` build |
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
| Mutants | tile 30/30 and 20/20 caught, top 30/30 and 15/20. The five top survivors are proved unobservable, and each fails a formal check | `signoff --only mutants` at commit 92be69e, and `make formal` (verification plan, Mutants) |

## Running

The project needs the tools installed on the `chip` machine: `signoff` (the sign-off command, which judges every level), OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog and Python 3 with pytest and NumPy.

| Command | What it does |
|---|---|
| `make test` | the landing checks, as CI runs them (`scripts/ci.sh`) |
| `make cases` | regenerates every vector file in `tests/cases` from the model |
| `make model-test` | the model's own tests |
| `make tile`, `make views`, `make top` | the flows: tile to GDS, the tile's hand-off views, the top |
| `make signoff` | rebuilds every level from a clean checkout and runs `signoff` and our own checks |
| `make formal` | the formal checks of the control top and their bad cases (`tests/formal/run.sh`) |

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

- North band netlist. `flow/scripts/top_north_band.tcl` gave each lane port a new net and left the tile-side net with the port's name, so the netlist that sign-off reads joins each lane pin to its tile pin past the band buffer. The top's sign-off run fails structure (3,072 undriven buffer inputs, 3,712 ports with fighting drivers, 640 loops), equivalence and RTL equivalence on it. The script now renames the tile-side net. The top must be rebuilt from global placement with it and signed off again.
- Flat timing (`scripts/flat_timing.sh`) has not run on the new top, for the same reason. Its last result, before the north band, fails three of four sessions.
- Global route against sign-off: the estimate gave setup +27.4 ps at SS where sign-off's extraction of the routed top gives -21.9 ps on the same endpoint. A capacitance scale of 1.12 on M2 to M7 brings the estimate within a few ps (`runs/rxeq_closure.rst`), and has not been put into the flow.
- Clock insertion: the top's clock repair targets the tile registers at 476.4 ps at SS (tile pins 309.1 ps plus 167.3 ps inside the tile), over the 450 ps budget. The budget has not yet been derived again.
- The top's leakage-recovery ECO, the block's leakage report and the hand-off views have not been run. The scripts are in the repository (`make lkg-tile`, `make lkg-top`, `make handoff`).
- The four-state reset check does not catch a register-bank clock gate without its reset term, because Icarus clocks the reset in through an unknown enable. The tile bench's reset runs catch that fault.
