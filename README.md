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

**Status at commit b61ffb4: the design is not signed off, and the top does
not close at the current commit.** The tree stage now repeats exactly (commit
80c01a8): a rebuild from a clean clone and a rebuild of the build of record
gave byte-identical tile databases from the tree to the final netlist and
views, and byte-identical top databases through detailed routing. On that
repeatable top, the ECO's route leaves 304 router markers in the feeder strip
(a full reroute leaves the same 304), so the top's flow stops at its ECO
(runs/rebuild_2.rst). The tile passes both of its whole sign-off runs at the
current flow (tile_signoff_5 and tile_vt_signoff_2, SIGNOFF PASS, figures equal
to the earlier runs). The top's figures below come from its last whole runs,
top_signoff_5 and top_vt_signoff_1 (both SIGNOFF PASS, commit 54d9967), on
databases made by the earlier tree stage, whose cell mirroring no run could
repeat; `signoff/pending` lists the top's routing for both of its designs.
Release 1.0 is not declared.

The RTL is frozen at commit f235556, with the outline: die 412.128 × 206.064 um
(84,925 um²), core 411.264 × 203.904 um (83,858 um²), tiles 40.176 × 144.450 um.
Since then the RTL has changed only by the gate-rule assertions in the tile's
control (commits 51efb3e and 66292cc), which synthesis reads without; the tile's
synthesized netlist is byte-identical.

## Targets and results

The top's layout and figures come from the top of run `top_route_3`
(commit 4d76578), finished as the closed design after the repair ECO and
after the Vt ECO, and signed off in the runs `top_signoff_5` and
`top_vt_signoff_1` at commit 54d9967 (runs/top_signoff_5.rst); the current
flow does not reproduce it (see above). The tile's figures come from
`tile_signoff_4` and `tile_vt_signoff_1` (commit 54d9967) and were repeated to
every printed digit by `tile_signoff_5` and `tile_vt_signoff_2` at commit
40cf36f, whose tile databases the current commit rebuilds byte for byte
(runs/rebuild_2.rst). The own checks ran on the databases of 54d9967 at
commit 66292cc, and not on the rebuilt tile. runs/runs.csv and the records
beside it give every run. SRAM timing and power rest on the kit's
typical-only views, so those paths and the drop are estimates.

| target | specification | measured, released design | run |
|---|---|---|---|
| core clock, tile | 900 MHz at SS with OCV | setup +25.0 ps at SS, hold +12.7 ps at FF, both modes | tile_vt_signoff_1 |
| core clock, top | 900 MHz at SS with OCV | setup +31.2 ps at SS, hold +16.1 ps at FF, both modes | top_vt_signoff_1 |
| flat timing across the levels | met in both modes | setup +25.0 ps at SS, hold +12.7 ps at FF, both modes | own check |
| payload throughput | 8·(256−D)/256 per cycle | 7.25 per cycle at D = 24, goal throughput_ratio 1.0 | top_vt_signoff_1 |
| bit-exact against the model | every output beat | top: 12 bench runs pass on RTL, on the synthesized and final netlists, and on the assembled final netlists of both levels; tile: 7 runs of its own bench on RTL and both netlists | top_vt_signoff_1, tile_vt_signoff_1, own check |
| coverage | 90% of lines and branches | top 99.1% and 98.1%, tile 100% and 100% | top_vt_signoff_1, tile_vt_signoff_1 |
| mutants, top draw | 26 of 30, 14 of 20 control | 26 of 30, 17 of 20 | top_vt_signoff_1 |
| mutants, tile draw | 26 of 30, 14 of 20 control | 27 of 30, 14 of 20; the gate-enable survivors are all caught by the gate-rule assertions in an own check | tile_vt_signoff_1, own check |
| tile cells | about 22,000 | 23,667 synthesized, 25,044 placed with scan, tree and buffers | tile_vt_signoff_1 |
| top cells | about 15,000 | 23,195 synthesized, 27,870 placed | top_vt_signoff_1 |
| SLVT share | at most 32% at each level | tile 11.3%, top 3.8% | own check |
| RVT share | at least 30% at each level | tile 86.6%, top 94.9% | own check |
| no setup or hold violation after the Vt ECO | every mode and corner | worst hold +12.7 ps (tile) and +16.1 ps (top), at FF | ECO goals |
| tile utilization | 59% routed | 59.5% | tile_vt_signoff_1 |
| channels between tiles | at most 10 um | 9.984 um | top_route_3 |
| outline | 84,925 um² top, 5,804 um² tile | 84,925 and 5,803 um² | goals |
| static IR drop | 3% per rail: top 2%, tile 1% | VDD 1.49% + 0.21%, VSS 1.79% + 0.19% | top_vt_signoff_1, tile_vt_signoff_1 |
| power at the workload | reported | top 147.1 mW, of it 8 × 10.70 mW in the tiles | top_vt_signoff_1, tile_vt_signoff_1 |
| DRC, LVS | clean | clean at both levels (LVS as the command's trace of metal and vias to the cells' pins, since the kit has no LVS deck) | all four runs |
| slew, capacitance, fanout | Liberty's limits | no violator at either level | all four runs |
| scan | full, every chain shifts | 6 chains of the top with the tiles' in series, 4 of the tile, each flushed | own check |

### Closed design and Vt ECO

The Vt ECO swaps LVT and SLVT cells with setup slack to spare back to RVT on
the closed database, and changes nothing else: the frozen compare finds no
cell moved, added or removed and no wire changed.

| figure | tile, closed | tile, Vt ECO | top, closed | top, Vt ECO |
|---|---|---|---|---|
| run | tile_signoff_4 | tile_vt_signoff_1 | top_signoff_5 | top_vt_signoff_1 |
| setup at SS | +49.5 ps | +25.0 ps | +42.0 ps | +31.2 ps |
| hold at FF | +12.7 ps | +12.7 ps | +16.1 ps | +16.1 ps |
| SLVT, RVT share | 21.0%, 71.9% | 11.3%, 86.6% | 13.5%, 80.2% | 3.8%, 94.9% |
| TT leakage | 0.0515 mW | 0.0284 mW | 1.076 mW | 1.046 mW |
| of it in the top's own cells | | | 0.0407 mW | 0.0142 mW |
| power at the workload | 10.97 mW | 10.70 mW | 147.4 mW | 147.1 mW |
| cells resized | | 3,696 | | 4,104 |

The Vt shares and the top's own-cell leakage come from the project's Vt mix
check on the same databases. The top's TT leakage includes the SRAMs'
1.03 mW and leaves out the tiles, which are counted at their own level.

## Status

Closed: the specification, interface and design review (DR-1 to DR-14, each
with its test or run), the reference model, the RTL of both levels at full
size, the top's self-checking bench (12 runs) and the tile's own bench (7
runs), the constraints of both modes at both levels, a flow whose stages
repeat byte for byte at a fixed thread count, the tile through scan, clock
tree, routing, repair ECO, Vt ECO and GDS with both designs at SIGNOFF PASS at
the current flow, the Vt ECO with its own sign-off against the frozen closed
design, and the hand-off views (`make handoff`, which needs the top's final
database). The top reached SIGNOFF PASS in both designs at commit 54d9967.

Open: the top's routing after its ECO at the current commit (304 markers in
the feeder strip, listed in `signoff/pending` for `mlse` and `mlse_vt`); then
release 1.0 from one uninterrupted `make tile top` and `make -j 2 signoff` at a
clean checkout, and `make checks` on the rebuilt databases. Known limits of the verification (a
dispatch that waits for a late learned set cannot be reached at the ports,
the 16-bit status counters never wrap in a short run, gate-level simulation
has no delays) are listed in doc/verification.rst. The top's cell count is
over the plan's estimate, mostly from the coefficient unit's 24 products, the
seed queue, scan and hold buffers (see the run records).

## Using the repository

You need the `signoff` command (the project's sign-off), OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with numpy and
pytest, and OpenROAD-flow-scripts' ASAP7 platform at `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, lock, design, bench, coverage and mutants, the tile through global placement with its checks, and `signoff --early` on both levels |
| `make tile` | the tile to GDS, closed and after the Vt ECO, with its abstract and timing views |
| `make top` | the top to GDS, closed and after the Vt ECO, on the tile's views |
| `make handoff` | the top's GDS and LEF, SS and FF Liberty, both levels' netlists and SPEF, an SDC of each mode with the port delays as numbers, and the pin order, with the pin-order and SDC checks |
| `make -j 2 signoff` | both levels from a clean checkout, the whole sign-off of each level's closed design and Vt ECO (the ECO under the release bars), then `make checks` (hours) |
| `make checks` | the project's own checks: scan shift, Vt mix, four-state, flat timing, IR-drop shares, the bench on the assembled final netlists, pin order, hand-off SDC, and the gate-enable mutants against the assertions |
| `python3 model/gen_cases.py`, `python3 model/gen_tile_cases.py` | regenerate the test vectors of the top and the tile from the model |

`build/` holds every result. It can be a link to a scratch folder.

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/`, `models/` | RTL, one module per file, and models of the kit's SRAM macros |
| `model/`, `tests/` | reference model, case generator, model tests and cases |
| `tb/` | self-checking testbenches of the top and the tile |
| `constraints/` | SDC by level and mode |
| `flow/`, `scripts/` | flow stages and the project's own checks |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `runs/` | run table, run records and layout pictures |
