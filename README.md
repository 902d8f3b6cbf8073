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

![placed top](runs/top_place_3.png)

The design is **not signed off**. It has been taken through placement at both
levels; clock trees, routing, GDS and a whole sign-off run are still open.

## Targets and results

Figures come from commit `COMMIT` unless a row says otherwise. Timing is at
SS with OCV derates and the specification's uncertainty, with ideal clocks and
placement parasitics, so it is an estimate until the routed run.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 900 MHz (1111 ps) | tile WNS +89.7 ps, top WNS +90.2 ps (placed) | tile_place_2, top_place_3 |
| payload throughput | 8·(256−D)/256 per cycle | 7.25 per cycle at D = 24 (bench) | `signoff --only bench`, test=workload |
| bit-exact against the model | every output beat | 11 bench runs pass | `signoff --only bench` |
| coverage | 90% lines and branches | passed | `signoff --only coverage` |
| mutants | 26 of 30, 14 of 20 control | 26 of 30, 17 of 20 | `signoff --only mutants` |
| tile cells | about 22,000 | 23,667 synthesized, 22,961 placed | synth-depth, tile_place_2 |
| top cells | about 15,000 | 22,696 placed (with scan and repair) | top_place_3 |
| SLVT share | at most 32% each level | tile 22.9% (placed) | tile_place_2 |
| RVT share | at least 30% each level | tile 69.4% (placed) | tile_place_2 |
| tile utilization | 59% routed | 50.1% placed | tile_place_2 |
| channels between tiles | at most 10 um | 10 um | top_place_3 |
| outline | 2:1 | see runs/top_place_1.rst | top_place_3 |
| static IR drop | 3% per rail (top 2%, tile 1%) | not run | open |
| hold at FF, routing, DRC, LVS | clean | not run | open |

## Status

Closed: the specification and interface, the reference model, the RTL of
both levels at full size, the self-checking bench (11 runs, bit-exact), the
constraints of both modes at both levels, and placement of both levels at
full size with setup met at SS.

Open, with their rows in `signoff/pending`: clock trees, routing, GDS and the
whole sign-off run of both levels; gate-level simulation; equivalence;
flat timing; static IR drop; the Vt mix on the closed design and TT leakage;
RTL freeze. The top's cell count is over the plan's estimate (see the run
records).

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
