# MLSE detector slice

A noise-predictive MLSE detector for one real dimension of a 60 GBd
dual-polarization 16QAM receiver, hardened in ASAP7 in two speed grades,
900 MHz and 1 GHz. Samples arrive eight to a beat, are cut into windows of
256 steps that overlap by the survivor depth D = 24, and run through a 4-state
trellis with per-survivor order-2 noise prediction in eight identical tiles.
Decisions and error samples leave in stream order, 7.25 payload decisions per
cycle, so ten instances carry a dimension at 900 MHz and nine at 1 GHz. The
top, `mlse`, holds the feeder, eight SRAMs, the output reorder, the
coefficient unit (Levinson solve over blocks of 65,536 errors) and a
register-ring station; the tile, `mlse_tile`, is hardened once and placed
eight times.

![routed top](runs/release_run_3_top.png)

The tops of run release_run_4 at 95d3272: runs/release_run_4_top.png (900 MHz) and runs/release_run_4_top_1g.png (1 GHz).

**Release 1.0 is commit a5cef8d, the 900 MHz grade, signed off by run
`release_run_3` (runs/release_run_3.rst).** From a clean checkout of a5cef8d
with an empty build folder, one uninterrupted `make tile top NUM_CORES=8` and
`make -j 2 signoff NUM_CORES=7` rebuilt both levels to GDS, the Vt ECO
included, in 2 h 59 min; all four designs (the tile and the top, each closed
and after the Vt ECO, the ECOs under `--release`) gave SIGNOFF PASS, and
`make checks` passed. `make handoff` then built every hand-off view in the
same folder. The flow repeats byte for byte at a fixed thread count.

Since release 1.0 the flow serves both grades (commit 3fd4de0): the period,
the tile's port budgets and the outline rules became settings, and the
constraints read them. For the 900 MHz grade these settings have the released
values. **The 900 MHz grade was rebuilt on that flow and signed off again at
commit b380376 (run `signoff_900`, runs/signoff_900.rst)**: both levels from
the same RTL, all four designs at SIGNOFF PASS (the Vt ECOs under
`--release`), with every recorded figure equal to release 1.0, and
`make checks` passing. Commit 95d3272 changed the ECO stage (the pin-access
rule), so the figures of b380376 are not those of this commit; the figures
of this commit's flow are in run release_run_4. This README's figures come
from the commits that each run names.

**Release 1.1 is not declared.** Commit 95d3272 puts the pin-access rule
in every ECO stage, and its clean build of both grades (run
`release_run_4`, runs/release_run_4.rst) routed all four ECOs in one
session with no DRT-1231: the top's second route session is gone. In that
run the six sign-off runs of the 900 MHz grade and the 1 GHz tile gave
SIGNOFF PASS (the Vt ECOs under `--release`), but the 900 MHz grade's
`make checks` fails flat timing across the levels by 5.6 ps (func, SS,
`u_tile7/p2[9]_reg` to `scan_out[0]`), since the top's placement changed
with the new tile views; the 1 GHz grade's checks and hand-off were not run
in that session. The figures below stay those of the runs they name.

**The 1 GHz grade is not signed off.** Its tile passes sign-off, closed and
after its Vt ECO (the ECO under `--release`), at 1 ns. Its top, built on that
tile in the released die, meets 1000 ps and passes every sign-off check,
DRC, LVS, IR drop, levels and goals included, but for one run of the locked
bench (runs/signoff_1g.rst). The top bench's `test=commit` fails at 1 ns,
because its traffic ends before the CLEAR that it sends over the 100 MHz
ring in mid-traffic is checked; the stream of that run is bit-exact (0 of
3,973 beats mismatched). With that run failing, the bench, gate-level,
coverage and mutant checks of the top are open (`SIGNOFF OPEN`), the Vt ECO
cannot pass under `--release`, and the project's bench on the assembled
netlists fails the same run; those items stand in tb/pending, since the
bench is locked. Every other project check of the grade passes.

The RTL is frozen at commit f235556 and serves both grades. The 900 MHz
outline is a die of 412.128 × 206.064 um (84,925 um²) with tiles of
40.176 × 144.450 um; the 1 GHz grade keeps that die and its pins, and its
tiles are 40.176 × 145.800 um (5,857.7 um²). Since the freeze the RTL has
changed only by the gate-rule assertions in the tile's control (commits
51efb3e and 66292cc), which synthesis reads without.

## Targets and results

The 900 MHz column is run `signoff_900`: the rebuild and sign-off of both
levels on the flow of commit b380376 (runs/signoff_900.rst), whose figures
equal release 1.0's (run `release_run_3`, commit a5cef8d). The 1 GHz column
is run `signoff_1g`: the tile's sign-off runs at commit 15f67f2 and the top's
at commit b380376, with the project's checks on the same databases
(runs/signoff_1g.rst). runs/runs.csv and the records beside it give every
run. SRAM timing and power rest on the kit's typical-only views, so those
paths and the drop are estimates.

| target | specification | 900 MHz | 1 GHz |
|---|---|---|---|
| core clock, tile | the grade's clock at SS with OCV | setup +25.0 ps at SS, hold +12.7 ps at FF, both modes (mlse_tile_vt) | setup +15.4 ps at SS, hold +19.8 ps at FF, both modes (mlse_tile_1g_vt) |
| core clock, top | the grade's clock at SS with OCV | setup +44.9 ps at SS, hold +14.7 ps at FF, both modes (mlse_vt) | setup +31.5 ps at SS, hold +16.3 ps at FF, both modes (mlse_1g_vt; its slack checks pass, the run is open for the bench item) |
| flat timing across the levels | met in both modes | setup +25.0 ps at SS, hold +12.7 ps at FF, both modes (own check) | setup +15.3 ps at SS, hold +10.7 ps at FF, both modes (own check) |
| payload throughput | 8·(256−D)/256 per cycle | 7.25 per cycle at D = 24, goal throughput_ratio 1.0 (mlse_vt) | 7.25 per cycle, goal throughput_ratio 1.0 (mlse_1g_vt) |
| bit-exact against the model | every output beat | top: 12 bench runs on RTL, synthesized and final netlists, and on the assembled final netlists; tile: 7 runs on RTL and both netlists | tile: 7 runs on RTL and both netlists; top: 11 of 12 runs on RTL, both netlists and the assembled netlists, the 12th (`test=commit`) bit-exact but failing its CLEAR check (open) |
| coverage | 90% of lines and branches | top 99.1% and 98.1%, tile 100% and 100% | tile 100% and 100%; top not measured (open, needs every bench run to pass) |
| mutants | 26 of 30, 14 of 20 control | top 26 and 17, tile 27 and 14 | tile 27 and 14; top not judged (open, as coverage) |
| tile cells | about 22,000 | 23,667 synthesized, 25,044 placed | 23,667 synthesized, 25,172 placed |
| top cells | about 15,000 | 23,195 synthesized, 27,910 placed | 23,195 synthesized, 27,692 placed |
| SLVT share | at most 32% at each level | tile 11.3%, top 4.8% | tile 18.1%, top 8.1% |
| RVT share | at least 30% at each level | tile 86.6%, top 93.6% | tile 77.3%, top 89.4% |
| no setup or hold violation after the Vt ECO | every mode and corner | worst hold +12.7 ps (tile), +14.7 ps (top) | every goal met at both levels; worst hold +19.8 ps (tile), +16.3 ps (top) |
| TT leakage, closed and after the Vt ECO | reported | tile 0.0515 and 0.0284 mW, top 1.076 and 1.049 mW | tile 0.0531 and 0.0449 mW, top 1.076 and 1.059 mW |
| tile utilization | 59% routed | 59.5% | 59.2% (own check) |
| channels between tiles | at most 10 um | 9.984 um | 9.984 um (the same tile pitch) |
| outline | top 84,925 um²; tile from 59% | 84,925 and 5,803 um² | 84,925 um² (the same die) and 5,857.7 um² |
| static IR drop | 3% per rail, split 2% + 1% at 900 MHz and 2.4% + 0.6% at 1 GHz | VDD 1.49% + 0.21%, VSS 1.79% + 0.19% | VDD 1.648% + 0.231%, VSS 1.978% + 0.232% |
| power at the workload | reported | top 147.2 mW, of it 8 × 10.70 mW in the tiles | top 165.7 mW, of it 8 × 12.18 mW in the tiles |
| DRC, LVS | clean | clean at both levels | clean at both levels |
| slew, capacitance, fanout | Liberty's limits | no violator at either level | no violator at either level |
| scan | full, every chain shifts | 6 chains of the top, 4 of the tile, each flushed | 6 chains of the top (22,496 flops), 4 of the tile (2,425), each flushed |

The SLVT and RVT shares come from the project's Vt mix check on the Vt ECO's
databases; the top's TT leakage includes the SRAMs' 1.03 mW and leaves out
the tiles, which are counted at their own level.

### Closed design and Vt ECO

The Vt ECO swaps LVT and SLVT cells with setup slack to spare back to RVT on
the closed database, and changes nothing else: the frozen compare finds no
cell moved, added or removed and no wire changed.

| figure | tile, closed | tile, Vt ECO | top, closed | top, Vt ECO |
|---|---|---|---|---|
| run (release_run_3, and signoff_900 equal) | mlse_tile | mlse_tile_vt | mlse | mlse_vt |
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

At 1 GHz the tile's Vt ECO keeps the 980 cells on its port paths, which the
top times through the tile's views, and swaps 1,700 others:

| figure | tile, closed | tile, Vt ECO | top, closed | top, Vt ECO |
|---|---|---|---|---|
| run (signoff_1g) | mlse_tile_1g | mlse_tile_1g_vt | mlse_1g (open) | mlse_1g_vt (open) |
| setup at SS | +21.6 ps | +15.4 ps | +31.7 ps | +31.5 ps |
| hold at FF | +19.8 ps | +19.8 ps | +14.1 ps | +16.3 ps |
| SLVT, RVT share | 21.4%, 70.6% | 18.1%, 77.3% | 13.6%, 80.3% | 8.1%, 89.4% |
| TT leakage | 0.0531 mW | 0.0449 mW | 1.076 mW | 1.059 mW |
| of it in the top's own cells | | | 0.0408 mW | 0.0264 mW |
| power at the workload | 12.28 mW | 12.18 mW | 165.9 mW | 165.7 mW |
| cells resized | | 1,700 | | 2,523 |

## Status

Closed, 900 MHz grade: release 1.0 (commit a5cef8d, run release_run_3),
signed off again on the grade-aware flow at commit b380376 (run
signoff_900). That is the specification, interface and design review (DR-1
to DR-14, each with its test or run), the reference model, the RTL of both
levels at full size, the top's self-checking bench (12 runs) and the tile's
own bench (7 runs), the constraints of both modes at both levels, a flow
whose stages repeat byte for byte at a fixed thread count, both levels
through scan, clock tree, routing, repair ECO, Vt ECO and GDS with all four
designs at SIGNOFF PASS, the Vt ECO with its own sign-off against the frozen
closed design, the project's own checks on the same databases, and the
hand-off views.

Closed, 1 GHz grade: the lock and the grade as a setting of one flow, with
its own build folder, settings, design files and sign-off configurations;
the design review DR-15 to DR-19 (doc/design_review.rst); the loop trial on
the released tile, which kept the RTL (runs/loop_trial_1g.rst); the tile,
closed and after its Vt ECO, at SIGNOFF PASS (the Vt ECO under `--release`);
the top, closed and after its Vt ECO, passing every sign-off check but the
bench item below; the hand-off views (`make GRADE=1g handoff`); and the
project's checks but the assembled bench. The grade's floorplan is frozen:
the released die of 412.128 × 206.064 um with its pins and pin order, and
tiles of 40.176 × 145.800 um (5,857.7 um²) at a pitch of 50.160 um, with
channels of 9.984 um. It is not in the grade's locked limits yet.

Open, 1 GHz grade, listed in tb/pending: the locked top bench's
`test=commit` run, which fails at 1 ns for the bench's own pacing (its
traffic ends before the CLEAR that it sends over the 100 MHz ring is
checked), and with it the top's bench, gate-level, coverage and mutant
checks in `mlse_1g` and `mlse_1g_vt` and the project's assembled bench
(`gate_assembled_1g`); the `--release` run of `mlse_1g_vt` was therefore not
made. The bench is locked, so it was not changed.

Open, 900 MHz grade at 95d3272 (run release_run_4): flat timing across
the levels fails by 5.6 ps in `func` at SS on the path from `u_tile7/p2[9]_reg`
to `scan_out[0]`; the 900 MHz tile's Vt ECO does not keep its port-path
cells, as the 1 GHz grade's does (DR-18). Release 1.0 (a5cef8d) stays the
released design.

Closed, both grades: the ECO route's DRT-1231 stop at
`u_feeder.u_seeds.entry[11][7]_reg/SI`. The cause (runs/eco_access.rst) is
a kept scan-input wire ending on a global-route cell line 3 nm from its
pin's access point; flow/eco_access.py lists such nets and the ECO takes
their wires up, and in run release_run_4 every ECO of both grades routed in
one session.

Open, none of it a sign-off item: the known limits of the verification (a
dispatch that waits for a late learned set cannot be reached at the ports,
the 16-bit status counters never wrap in a short run, gate-level simulation
has no delays, and the four-state bench runs its clock at 1.111 ns in both
grades), listed in doc/verification.rst; the limits of the hand-off checks
(the hand-off SDC is compared with the flow's at SS only, the tile's SPEF is
read by no hand-off check, the merged GDS has no DRC or LVS beyond each
level's sign-off run, and the LEF is not compared with the GDS), listed in
doc/integration.rst. The top's cell count is over the plan's estimate,
mostly from the coefficient unit's 24 products, the seed queue, scan and hold
buffers (see the run records).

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
| `make report-eco-access-LEVEL` | the nets of a routed level whose wires end on a pin in a global-route cell without that pin's access point (runs/eco_access.rst) |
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
