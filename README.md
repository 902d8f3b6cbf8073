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

![routed tile](runs/tile_route_1.png)

The design is **not signed off**. The tile has been routed and run through the
whole sign-off, which it passes but for its control mutants. The top has been
placed; its clock tree, routing, GDS and sign-off run are still open.

## Targets and results

Each figure names the run that made it (runs/runs.csv and the records beside
it). Tile figures come from its sign-off run on commit 7282889 with the routed
tile; top figures from its placed run on commit f235556, with ideal clocks and
placement parasitics, so they are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock, tile | 900 MHz at SS with OCV | setup +62.8 ps at SS, hold +2.3 ps at FF, both modes | tile_signoff_1 |
| core clock, top | 900 MHz at SS with OCV | setup +92.5 ps at SS (placed, estimate) | top_place_4 |
| payload throughput | 8·(256−D)/256 per cycle | 7.25 per cycle at D = 24 | bench test=workload |
| bit-exact against the model | every output beat | 11 bench runs pass on RTL, gate-level pass on the tile | tile_signoff_1 |
| coverage | 90% of lines and branches | 98.1% lines, 96.9% branches | tile_signoff_1 |
| mutants, top draw | 26 of 30, 14 of 20 control | 26 of 30, 17 of 20 | CI function run |
| mutants, tile draw | 26 of 30, 14 of 20 control | 26 of 30, **11 of 20** (open) | tile_signoff_1 |
| tile cells | about 22,000 | 23,667 synthesized, 24,216 routed | synth-depth, tile_signoff_1 |
| top cells | about 15,000 | 22,678 placed (with scan and repair) | top_place_4 |
| SLVT share | at most 32% at each level | tile 21.7% (routed), top 16.5% (placed) | tile_route_1, top_place_4 |
| RVT share | at least 30% at each level | tile 70.9% (routed), top 76.1% (placed) | tile_route_1, top_place_4 |
| TT leakage | reported | tile 0.053 mW | tile_signoff_1 |
| tile utilization | 59% routed | 58.4% | tile_route_1 |
| channels between tiles | at most 10 um | 9.98 um | top_place_4 |
| outline | 2:1 | 429.408 × 214.704 um (placed top) | top_place_4 |
| static IR drop | 3% per rail, tile 1% | tile 0.21%; top not run | tile_signoff_1 |
| DRC, LVS | clean | tile clean; top not run | tile_signoff_1 |
| flat timing | met in both modes | placed, no parasitics: hold −5.0 ps at FF (open) | own check |

## Status

Closed: the specification and interface, the reference model, the RTL of
both levels at full size, the self-checking bench (11 runs, bit-exact), the
constraints of both modes at both levels, placement of both levels at full
size, and the tile's clock tree, routing, GDS and whole sign-off run but for
its control mutants.

Open, each with its row in `signoff/pending` where a run has shown it: the
tile's control mutants; the top's clock tree, routing, GDS and sign-off run;
flat timing on the routed levels; the IR-drop shares of both levels together;
RTL freeze. The top's cell count is over the plan's estimate, mostly from the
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
