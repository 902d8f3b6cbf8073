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

![routed top](runs/release_run_3_top.png)

**Release 1.0 is commit a5cef8d, signed off by run `release_run_3`
(runs/release_run_3.rst).** From a clean checkout of a5cef8d with an empty
build folder, one uninterrupted `make tile top NUM_CORES=8` and
`make -j 2 signoff NUM_CORES=7` rebuilt both levels to GDS, the Vt ECO
included, in 2 h 59 min; all four designs (the tile and the top, each closed
and after the Vt ECO, the ECOs under `--release`) gave SIGNOFF PASS, and
`make checks` passed. `make handoff` then built every hand-off view in the
same folder. The pending list is empty. Later commits change only the
README, doc/ and runs/, so a checkout of main builds the same design. The
flow repeats byte for byte at a fixed thread count: the release run's
databases, netlists and views are those of the earlier clean build
`release_run_2`, and its GDS and SPEF differ only in their date stamps.

The RTL is frozen at commit f235556, with the outline: die 412.128 × 206.064 um
(84,925 um²), core 411.264 × 203.904 um (83,858 um²), tiles 40.176 × 144.450 um.
Since then the RTL has changed only by the gate-rule assertions in the tile's
control (commits 51efb3e and 66292cc), which synthesis reads without; the tile's
synthesized netlist is byte-identical.

## Targets and results

Every figure below comes from run `release_run_3` (runs/release_run_3.rst):
the clean build and sign-off of commit a5cef8d, release 1.0, and the
project's own checks (`make checks`) on the same databases, in the same
`make signoff`. runs/runs.csv and the records beside it give every run. SRAM
timing and power rest on the kit's typical-only views, so those paths and the
drop are estimates.

| target | specification | measured, released design | run |
|---|---|---|---|
| core clock, tile | 900 MHz at SS with OCV | setup +25.0 ps at SS, hold +12.7 ps at FF, both modes | release_run_3: mlse_tile_vt |
| core clock, top | 900 MHz at SS with OCV | setup +44.9 ps at SS, hold +14.7 ps at FF, both modes | release_run_3: mlse_vt |
| flat timing across the levels | met in both modes | setup +25.0 ps at SS, hold +12.7 ps at FF, both modes | release_run_3: own check |
| payload throughput | 8·(256−D)/256 per cycle | 7.25 per cycle at D = 24, goal throughput_ratio 1.0 | release_run_3: mlse_vt |
| bit-exact against the model | every output beat | top: 12 bench runs pass on RTL, on the synthesized and final netlists, and 12 of 12 runs pass on the assembled final netlists of both levels; tile: 7 runs of its own bench on RTL and both netlists | release_run_3: mlse_vt, mlse_tile_vt, own check |
| coverage | 90% of lines and branches | top 99.1% and 98.1%, tile 100% and 100% | release_run_3: mlse_vt, mlse_tile_vt |
| mutants, top draw | 26 of 30, 14 of 20 control | 26 of 30, 17 of 20 | release_run_3: mlse_vt |
| mutants, tile draw | 26 of 30, 14 of 20 control | 27 of 30, 14 of 20; the gate-enable survivors are all caught by the gate-rule assertions in an own check | release_run_3: mlse_tile_vt, own check |
| tile cells | about 22,000 | 23,667 synthesized, 25,044 placed with scan, tree and buffers | release_run_3: mlse_tile_vt |
| top cells | about 15,000 | 23,195 synthesized, 27,910 placed | release_run_3: mlse_vt |
| SLVT share | at most 32% at each level | tile 11.3%, top 4.8% | release_run_3: own check |
| RVT share | at least 30% at each level | tile 86.6%, top 93.6% | release_run_3: own check |
| no setup or hold violation after the Vt ECO | every mode and corner | worst hold +12.7 ps (tile) and +14.7 ps (top), at FF | release_run_3: ECO goals |
| tile utilization | 59% routed | 59.5% | release_run_3: mlse_tile_vt |
| channels between tiles | at most 10 um | 9.984 um | release_run_3: top's final database |
| outline | 84,925 um² top, 5,804 um² tile | 84,925 and 5,803 um² | release_run_3: goals |
| static IR drop | 3% per rail: top 2%, tile 1% | VDD 1.49% + 0.21%, VSS 1.79% + 0.19% | release_run_3: mlse_vt, mlse_tile_vt |
| power at the workload | reported | top 147.2 mW, of it 8 × 10.70 mW in the tiles | release_run_3: mlse_vt, mlse_tile_vt |
| DRC, LVS | clean | clean at both levels (LVS as the command's trace of metal and vias to the cells' pins, since the kit has no LVS deck) | release_run_3: all four runs |
| slew, capacitance, fanout | Liberty's limits | no violator at either level | release_run_3: all four runs |
| scan | full, every chain shifts | 6 chains of the top with the tiles' in series, 4 of the tile, each flushed | release_run_3: own check |

### Closed design and Vt ECO

The Vt ECO swaps LVT and SLVT cells with setup slack to spare back to RVT on
the closed database, and changes nothing else: the frozen compare finds no
cell moved, added or removed and no wire changed.

| figure | tile, closed | tile, Vt ECO | top, closed | top, Vt ECO |
|---|---|---|---|---|
| run (release_run_3) | mlse_tile | mlse_tile_vt | mlse | mlse_vt |
| setup at SS | +49.5 ps | +25.0 ps | +45.8 ps | +44.9 ps |
| hold at FF | +12.7 ps | +12.7 ps | +14.7 ps | +14.7 ps |
| SLVT, RVT share | 21.0%, 71.9% | 11.3%, 86.6% | 13.4%, 80.2% | 4.8%, 93.6% |
| TT leakage | 0.0515 mW | 0.0284 mW | 1.076 mW | 1.049 mW |
| of it in the top's own cells | | | 0.0407 mW | 0.0169 mW |
| power at the workload | 10.97 mW | 10.70 mW | 147.4 mW | 147.2 mW |
| cells resized | | 3,696 | | 3,748 |

The Vt shares and the top's own-cell leakage come from the project's Vt mix
check (`scripts/vt_mix.py`): on the Vt ECO's databases as part of
`make checks`, and on the closed databases by hand in the same folder. The
top's TT leakage includes the SRAMs' 1.03 mW and leaves out the tiles, which are counted at their own level.

## Status

Closed: release 1.0 (commit a5cef8d, run release_run_3). That is the
specification, interface and design review (DR-1 to DR-14, each with its
test or run), the reference model, the RTL of both levels at full size, the
top's self-checking bench (12 runs) and the tile's own bench (7 runs), the
constraints of both modes at both levels, a flow whose stages repeat byte for
byte at a fixed thread count, both levels through scan, clock tree, routing,
repair ECO, Vt ECO and GDS with all four designs at SIGNOFF PASS, the Vt ECO
with its own sign-off against the frozen closed design, the project's own
checks on the same databases, and the hand-off views (`make handoff`, which
needs the top's final database). The pending list is empty: no target is
missed.

Open, none of it a sign-off item: the known limits of the verification (a
dispatch that waits for a late learned set cannot be reached at the ports,
the 16-bit status counters never wrap in a short run, gate-level simulation
has no delays), listed in doc/verification.rst; the limits of the hand-off
checks (the hand-off SDC is compared with the flow's at SS only, the tile's
SPEF is read by no hand-off check, the merged GDS has no DRC or LVS beyond
each level's sign-off run, and the LEF is not compared with the GDS), listed
in doc/integration.rst. The top's cell count is over the plan's estimate,
mostly from the coefficient unit's 24 products, the seed queue, scan and hold
buffers (see the run records). The top's ECO route always stops once with
DRT-1231 at the same pin and routes in its second session, which costs about
25 minutes of each top build.

## Using the repository

You need the `signoff` command (the project's sign-off), OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with numpy and
pytest, and OpenROAD-flow-scripts' ASAP7 platform at `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, lock, design, bench, coverage and mutants, the tile through global placement with its checks, and `signoff --early` on both levels of both grades |
| `make tile`, `make top` | the tile, then the top, to GDS, closed and after the Vt ECO, with the tile's abstract and timing views for the top |
| `make handoff` | the top's GDS and LEF, SS and FF Liberty, both levels' netlists and SPEF, an SDC of each mode with the port delays as numbers, and the pin order, with the pin-order and SDC checks |
| `make -j 2 signoff` | both levels of the 900 MHz grade from a clean checkout, the whole sign-off of each level's closed design and Vt ECO (the ECO under the release bars), then `make checks` (hours) |
| `make -j 2 signoff-1g` | the same for the 1 GHz grade |
| `make checks` | the project's own checks: scan shift, Vt mix, four-state, flat timing, IR-drop shares, the bench on the assembled final netlists, pin order, hand-off SDC, the gate-enable mutants against the assertions, and routed utilization and channels |
| `python3 model/gen_cases.py`, `python3 model/gen_tile_cases.py` | regenerate the test vectors of the top and the tile from the model |

Every build command takes `GRADE=900m` (the default) or `GRADE=1g`, for
example `make tile top GRADE=1g`. The 900 MHz grade builds in `build/` and the
1 GHz grade in `build/1g/`; sign-off writes to `build/signoff/NAME`. `build/`
can be a link to a scratch folder.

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
