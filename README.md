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

![routed top](runs/top_route_3.png)

The design is **not signed off**, because one item of the sign-off command
cannot be settled at the tile's size. Both levels have been rebuilt from a
clean checkout to GDS, ECO and Vt recovery included, and run through the
whole sign-off. The top passes 28 checks (29 on a repeat run by `make signoff`), among them setup and hold in both
modes at SS, TT and FF, slew, IR drop, DRC, LVS and the throughput goal, and
is OPEN only on `levels`. The tile passes 25 checks (26 with the record check on a repeat run) and is OPEN only on its
control mutants: the nine survivors are clock-gate enables and reset values
that change nothing a port can show, and the proof that the command uses to
set such mutants aside does not finish at the tile's size (a `tool:` item in
`signoff/pending`, with no own check standing in). The project's own checks
(flat timing, IR-drop shares, scan shift, Vt mix, four-state) all pass.

The RTL is frozen at commit f235556, with the outline: die 412.128 × 206.064 um
(84,925 um²), core 411.264 × 203.904 um (83,858 um²), tiles 40.176 × 144.450 um.

## Targets and results

Figures come from the tile built at commit 4ec63e9 (runs `tile_route_3`,
`tile_signoff_2`), the top built at commit 4d76578 on that tile
(`top_route_3`), and the top's sign-off at commit fb90a08 (`top_signoff_3`).
runs/runs.csv and the records beside it give every run. SRAM timing and power
rest on the kit's typical-only views, so those paths and the drop are
estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock, tile | 900 MHz at SS with OCV | setup +25.0 ps at SS, hold +12.7 ps at FF, both modes | tile_signoff_2 |
| core clock, top | 900 MHz at SS with OCV | setup +31.2 ps at SS, hold +16.1 ps at FF, both modes | top_signoff_3 |
| flat timing across the levels | met in both modes | setup +25.0 ps at SS, hold +12.7 ps at FF | own check, top_signoff_3 |
| payload throughput | 8·(256−D)/256 per cycle | 7.25 per cycle at D = 24, goal throughput_ratio 1.0 | top_signoff_3 |
| bit-exact against the model | every output beat | 12 bench runs pass on RTL and on the top's synthesized and final netlists (tiles as RTL there); the workload run on the tile's own netlists | top_signoff_3, tile_signoff_2 |
| coverage | 90% of lines and branches | 99.1% lines, 98.0% branches | top_signoff_3 |
| mutants, top draw | 26 of 30, 14 of 20 control | 26 of 30, 17 of 20 | top_signoff_3 |
| mutants, tile draw | 26 of 30, 14 of 20 control | 26 of 30, **11 of 20** (open, tool item) | tile_signoff_2 |
| tile cells | about 22,000 | 23,667 synthesized, 25,044 placed with scan, tree and buffers | tile_signoff_2 |
| top cells | about 15,000 | 23,195 synthesized, 27,870 placed | top_signoff_3 |
| SLVT share | at most 32% at each level | tile 11.3%, top 3.8% | tile_route_3, top_route_3 |
| RVT share | at least 30% at each level | tile 86.6%, top 94.9% | tile_route_3, top_route_3 |
| TT leakage before and after the Vt stage | reported | tile 0.0513 to 0.0290 mW, top cells 0.0407 to 0.0142 mW | tile_route_3, top_route_3 |
| tile utilization | 59% routed | 59.5% | tile_signoff_2 |
| channels between tiles | at most 10 um | 9.984 um | top_route_3 |
| outline | 2:1 | 412.128 × 206.064 um | top_signoff_3 |
| static IR drop | 3% per rail: top 2%, tile 1% | VDD 1.50% + 0.20%, VSS 1.79% + 0.17% | top_signoff_3, tile_signoff_2 |
| power at the workload | reported | top 134.1 mW, of it 8 × 9.07 mW in the tiles | top_signoff_3, tile_signoff_2 |
| DRC, LVS | clean | clean at both levels (LVS as the command's trace of metal and vias to the cells' pins, since the kit has no LVS deck) | top_signoff_3, tile_signoff_2 |
| slew, capacitance, fanout | Liberty's limits | no violator at either level | top_signoff_3, tile_signoff_2 |

## Status

Closed: the specification, interface and design review (DR-1 to DR-14, each
with its test or run), the reference model, the RTL of both levels at full
size, the self-checking bench (12 runs, bit-exact), the constraints of both
modes at both levels, and both levels through scan, clock tree, routing, ECO,
Vt recovery and GDS, with the top's hand-off views (`make handoff`). RTL
freeze is declared at f235556.

Open, each with its row in `signoff/pending`:

- `mlse_tile:mutants:control` (tool item): 11 of 20 control mutants caught
  against 14; doc/verification.rst lists each survivor with its analysis.
- `mlse:levels` (tool item): follows from the tile's open item.

The top's cell count is over the plan's estimate, mostly from the coefficient
unit's 24 products, the seed queue, scan and hold buffers (see the run
records).

## Using the repository

You need the `signoff` command (the project's sign-off), OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with numpy and
pytest, and OpenROAD-flow-scripts' ASAP7 platform at `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, lock, design, bench, coverage and mutants, the tile through global placement with its checks, and `signoff --early` on both levels |
| `make tile` | the tile to GDS, with its abstract and timing views |
| `make top` | the top to GDS, on the tile's views |
| `make handoff` | the top's GDS, LEF, SS and FF Liberty, netlist and SPEF |
| `make signoff` | both levels from a clean checkout, the whole sign-off of each, then `make checks` (hours) |
| `make checks` | the project's own checks: scan shift, Vt mix, four-state, flat timing, IR-drop shares |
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
