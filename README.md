# MLSE detector slice

A noise-predictive MLSE detector for one real dimension of a 60 GBd
dual-polarization 16QAM receiver, hardened in ASAP7 at 900 MHz. Samples arrive
eight to a beat, are cut into windows of 256 steps that overlap by the survivor
depth D = 24, and run through a 4-state trellis with per-survivor order-2 noise
prediction in eight identical tiles. Decisions and error samples leave in
stream order, 7.25 payload decisions per cycle. The top, `mlse`, holds the
feeder, eight SRAMs, the output reorder, the coefficient unit (Levinson solve
over blocks of 65,536 errors) and a register-ring station; the tile,
`mlse_tile`, is hardened once and placed eight times.

![routed top](runs/top_route_1.png)

The design is **not signed off**. Both levels have been routed to GDS and run
through the whole sign-off once. The tile passes every check but its control
mutants. The top passes DRC, LVS, setup and the throughput goal, and misses
slew on 109 pins, hold at a few ports, and its 2% share of the IR-drop limit on
VSS (2.24%).

## Targets and results

Each figure names the run that made it (runs/runs.csv and the records beside
it). Tile figures come from its sign-off run on commit 7282889 with the routed
tile, and top figures from its sign-off run on the routed top of commit
cda6d5e's parent settings. SRAM timing and power rest on the kit's typical-only
views, so those paths and the drop are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock, tile | 900 MHz at SS with OCV | setup +62.8 ps at SS, hold +2.3 ps at FF, both modes | tile_signoff_1 |
| core clock, top | 900 MHz at SS with OCV | setup +57.2 ps at SS; hold −6.5 ps at FF and −35.1 ps in shift at 3 endpoints (open) | top_route_1, top_signoff_1 |
| payload throughput | 8·(256−D)/256 per cycle | 7.25 per cycle at D = 24 | bench test=workload |
| bit-exact against the model | every output beat | 11 bench runs pass on RTL, gate-level pass on the tile | tile_signoff_1 |
| coverage | 90% of lines and branches | 98.1% lines, 96.9% branches | tile_signoff_1 |
| mutants, top draw | 26 of 30, 14 of 20 control | 26 of 30, 17 of 20 | CI function run |
| mutants, tile draw | 26 of 30, 14 of 20 control | 26 of 30, **11 of 20** (open) | tile_signoff_1 |
| tile cells | about 22,000 | 23,667 synthesized, 24,216 routed | synth-depth, tile_signoff_1 |
| top cells | about 15,000 | 23,195 synthesized, 26,180 routed (with scan, tree and hold buffers) | top_signoff_1 |
| SLVT share | at most 32% at each level | tile 21.7%, top 14.3% (routed) | tile_route_1, top_route_1 |
| RVT share | at least 30% at each level | tile 70.9%, top 79.3% (routed) | tile_route_1, top_route_1 |
| TT leakage | reported | tile 0.053 mW | tile_signoff_1 |
| tile utilization | 59% routed | 58.4% | tile_route_1 |
| channels between tiles | at most 10 um | 9.98 um | top_route_1 |
| outline | 2:1 | die 412.128 × 206.064 um (84,925 um²), tile 40.176 × 144.450 um | top_route_1, tile_route_1 |
| static IR drop | 3% per rail: top 2%, tile 1% | tile 0.21%; top VSS 2.24% (open) | tile_signoff_1, top_signoff_1 |
| DRC, LVS | clean | clean at both levels | tile_signoff_1, top_signoff_1 |
| slew, capacitance | Liberty's limits | tile clean; top 109 pins over the slew limit at SS (open) | tile_signoff_1, top_signoff_1 |
| flat timing | met in both modes | placed, no parasitics: hold −5.0 ps at FF (open) | own check |

## Status

Closed: the specification and interface, the reference model, the RTL of
both levels at full size, the self-checking bench (11 runs, bit-exact), the
constraints of both modes at both levels, and both levels through clock tree,
routing and GDS. The tile passes its whole sign-off run but for its control
mutants.

Open, each with its row in `signoff/pending`: the tile's control mutants; at
the top, slew repair after routing, a few hold misses, the VSS drop over the
strip, the levels and record checks; flat timing on the routed
levels; the IR-drop shares of both levels together; the Vt change and TT
leakage after it (both levels are already within the Vt mix); RTL freeze. The top's cell count is over the plan's estimate, mostly from the
coefficient unit's 24 products and the seed queue (see the run records).

## Using the repository

You need the `signoff` command (the project's sign-off), OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with numpy and
pytest, and OpenROAD-flow-scripts' ASAP7 platform at `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, lock, design, bench, coverage and mutants, the tile through global placement with its checks, and `signoff --early` on both levels |
| `make tile` | the tile through placement, with its abstract and timing views |
| `make top` | the top through placement |
| `python3 model/gen_cases.py` | regenerates the test vectors from the model |

`build/` holds every result. It can be a link to a scratch folder.

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/`, `models/` | RTL, one module per file, and models of the kit's SRAM macros |
| `model/`, `tests/` | reference model, case generator, model tests and cases |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC by level and mode |
| `flow/`, `scripts/` | flow stages and the project's own checks |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `runs/` | run table, run records and layout pictures |
