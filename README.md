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

![routed top](runs/release_run_5_top.png)

The 900 MHz top of run release_run_5 at a3adda8; the 1 GHz top of the same
run is runs/release_run_5_top_1g.png.

**Release 1.1 is commit a3adda8, both grades, signed off by run
`release_run_5` (runs/release_run_5.rst).** From a clean checkout of a3adda8
with an empty build folder, both grades were built to GDS, the Vt ECOs
included, and signed off side by side: the four 900 MHz designs (the tile and the top, each
closed and after the Vt ECO, the ECOs under `--release`) gave SIGNOFF PASS
with their figures within 2% of runs/signoff.csv, `make checks` passed, and
`make handoff` built every view. Of the 1 GHz grade the tile's two designs
gave SIGNOFF PASS, `make GRADE=1g checks` passed every check but the
assembled bench's `test=commit` run, and `make GRADE=1g handoff` built every
view; its top is listed below.

**Release 1.0 is commit a5cef8d**, the 900 MHz grade alone, signed off by
run `release_run_3` (runs/release_run_3.rst). Since then the flow serves
both grades as settings of one flow (commit 3fd4de0), the ECO stage takes up
the wires that the router cannot take up again (commit 95d3272,
runs/eco_access.rst) and repairs in passes until hold is met (commit
a3adda8), and the top's block chains turn back at the east end (commit
d2a2136). Release run 4 at 95d3272 (runs/release_run_4.rst) failed the
900 MHz grade's flat timing by 5.6 ps on the scan path from `u_tile7` to
`scan_out[0]`, which crossed the die; d2a2136 removed that wire. The flow
repeats byte for byte at a fixed thread count.

**The 1 GHz grade is not signed off at its top.** Its tile passes sign-off,
closed and after its Vt ECO (the ECO under `--release`), at 1 ns. Its top,
built on that tile in the released die, meets 1000 ps and passes every
other sign-off check, but one run of the locked bench fails. The top
bench's `test=commit` fails at 1 ns because its traffic ends before the
CLEAR that it sends over the 100 MHz ring in mid-traffic is checked; the
stream of that run is bit-exact (runs/signoff_1g.rst). With that run
failing, the bench, gate-level, coverage and mutant checks of the top are
open (`SIGNOFF OPEN`), the Vt ECO cannot pass under `--release`, and the
project's bench on the assembled netlists fails the same run. Those items
stand in tb/pending, since the bench is locked. A change of the design that
passes that run is on the branch `candidate` and not yet signed off (see
release run 6 below). In run release_run_5 both of
the top's runs ended `SIGNOFF FAIL`, because the `record` check failed too:
with the new chain order the top's setup slack moved from the recorded
+31.7 ps to +3.9 ps, still met, and runs/signoff.csv was written again after
the run (`--only slack --record`).

**Since release 1.1** main has taken two commits. 823048f fixes the
documents' markup. 2319a5e adds a second condition to the ECO's pin-access
list, wires whose points on a pin lie across a global-route cell line
(runs/eco_access.rst), so that the router is not left to stop with DRT-1231.
On main the 900 MHz grade was built again with it in run `eco_rule_900`
(runs/release_run_6.rst, last section), with the tile's stages, unchanged,
taken from release run 6. Both top designs gave SIGNOFF PASS (the Vt ECO
under `--release`): setup +38.5 ps closed and +26.0 ps after the Vt ECO,
hold +17.6 ps, 4,120 cells resized, TT leakage 1.076 and 1.046 mW, and
`make checks` passed (flat timing +26.0 ps and +12.7 ps). The top's ECO
routed in one session. The 1 GHz grade was not built again on main, so its
figures below are release run 5's at a3adda8.

**Release run 6 (runs/release_run_6.rst) is not a release.** It built and
signed off both grades from a clean clone of 294d949 on the branch
`candidate`, whose commit b1ecd94 ends COMMIT's BUSY as soon as the core has
taken a set. With that change the locked bench passed at 1 ns on the top, on
both netlists and on the assembled netlists, and all four tile designs gave
SIGNOFF PASS. All four top designs failed two checks that release run 5
passed, though. `rtl` could not match 257 of the top's flops to the RTL
after Yosys had widened the top's register arrays differently from release
run 5. `clocks` failed
on the TT slew (71 and 97 ps against 60) at the learned-set registers, which
the new placement put 100 um from the rest of their gated clock's sinks.
The 1 GHz flat timing also failed, by 35.7 ps, on the core reset into the
east tiles. The branch waits for those three fixes.

The RTL was frozen at commit f235556 and serves both grades. The 900 MHz
outline is a die of 412.128 × 206.064 um (84,925 um²) with tiles of
40.176 × 144.450 um; the 1 GHz grade keeps that die and its pins, and its
tiles are 40.176 × 145.800 um (5,857.7 um²). Since the freeze the RTL has
changed by the gate-rule assertions in the tile's control (commits
51efb3e and 66292cc), which synthesis reads without, and by the order in
which the top's block chains pass the tiles (commit d2a2136), which changes
no function.

## Targets and results

Both columns are run `release_run_5` at commit a3adda8 (runs/release_run_5.rst),
the last clean build of both grades. The 900 MHz grade on main since 2319a5e
is given above (run eco_rule_900). Release run 5 built and signed off both
grades once, with the project's checks on the same databases. runs/runs.csv and the records beside it give every
run. SRAM timing and power rest on the kit's typical-only views, so those
paths and the drop are estimates.

| target | specification | 900 MHz | 1 GHz |
|---|---|---|---|
| core clock, tile | the grade's clock at SS with OCV | setup +33.0 ps at SS, hold +12.7 ps at FF, both modes (mlse_tile_vt) | setup +21.4 ps at SS, hold +19.8 ps at FF, both modes (mlse_tile_1g_vt) |
| core clock, top | the grade's clock at SS with OCV | setup +25.0 ps at SS, hold +18.6 ps at FF, both modes (mlse_vt) | setup +4.2 ps at SS, hold +16.8 ps at FF, both modes (mlse_1g_vt; its slack checks pass, the run fails for the bench item) |
| flat timing across the levels | met in both modes | setup +25.3 ps at SS, hold +12.7 ps at FF, both modes (own check) | setup +4.2 ps at SS, hold +16.8 ps at FF, both modes (own check) |
| payload throughput | 8·(256−D)/256 per cycle | 7.25 per cycle at D = 24, goal throughput_ratio 1.0 (mlse_vt) | 7.25 per cycle, goal throughput_ratio 1.0 (mlse_1g_vt) |
| bit-exact against the model | every output beat | top: 12 bench runs on RTL, synthesized and final netlists, and on the assembled final netlists; tile: 7 runs on RTL and both netlists | tile: 7 runs on RTL and both netlists; top: 11 of 12 runs on RTL, both netlists and the assembled netlists, the 12th (`test=commit`) failing its CLEAR check (open) |
| coverage | 90% of lines and branches | top 99.1% and 98.1%, tile 100% and 100% | tile 100% and 100%; top not measured (open, needs every bench run to pass) |
| mutants | 26 of 30, 14 of 20 control | top 86.7% and 85%, tile 90% and 70% | tile 90% and 70%; top not judged (open, as coverage) |
| tile cells | about 22,000 | 23,667 synthesized, 25,044 placed | 23,667 synthesized, 25,172 placed |
| top cells | about 15,000 | 23,195 synthesized, 27,939 placed | 23,195 synthesized, 27,888 placed |
| SLVT share | at most 32% at each level | tile 11.7%, top 4.3% | tile 18.4%, top 6.9% |
| RVT share | at least 30% at each level | tile 86.2%, top 94.4% | tile 77.0%, top 90.9% |
| no setup or hold violation after the Vt ECO | every mode and corner | worst hold +12.7 ps (tile), +18.6 ps (top) | worst hold +19.8 ps (tile), +16.8 ps (top) |
| TT leakage, closed and after the Vt ECO | reported | tile 0.0515 and 0.0293 mW, top 1.076 and 1.047 mW | tile 0.0531 and 0.0456 mW, top 1.076 and 1.056 mW |
| tile utilization | 59% routed | 59.5% | 59.2% |
| channels between tiles | at most 10 um | 9.98 um | 9.98 um (the same tile pitch) |
| outline | top 84,925 um²; tile from 59% | 84,925 and 5,803 um² | 84,925 um² (the same die) and 5,857.7 um² |
| static IR drop | 3% per rail, split 2% + 1% at 900 MHz and 2.4% + 0.6% at 1 GHz | VDD 1.494% + 0.210%, VSS 1.790% + 0.194% | VDD 1.648% + 0.231%, VSS 1.977% + 0.232% |
| power at the workload | reported | top 147.3 mW, of it 8 × 10.71 mW in the tiles | top 165.8 mW, of it 8 × 12.19 mW in the tiles |
| DRC, LVS | clean | clean at both levels | clean at both levels |
| slew, capacitance, fanout | Liberty's limits | no violator at either level | no violator at either level |
| scan | full, every chain shifts | 6 chains of the top (22,496 flops), 4 of the tile (2,425), each flushed | the same |

The SLVT and RVT shares come from the project's Vt mix check on the Vt ECO's
databases; the top's TT leakage includes the SRAMs' 1.03 mW and leaves out
the tiles, which are counted at their own level.

### Closed design and Vt ECO

The Vt ECO swaps LVT and SLVT cells with setup slack to spare back to RVT on
the closed database, and changes nothing else: the frozen compare finds no
cell moved, added or removed and no wire changed.

| figure | tile, closed | tile, Vt ECO | top, closed | top, Vt ECO |
|---|---|---|---|---|
| run (release_run_5) | mlse_tile | mlse_tile_vt | mlse | mlse_vt |
| setup at SS | +49.5 ps | +33.0 ps | +42.1 ps | +25.0 ps |
| hold at FF | +12.7 ps | +12.7 ps | +18.6 ps | +18.6 ps |
| SLVT, RVT share | 21.0%, 71.9% | 11.7%, 86.2% | 13.5%, 80.2% | 4.3%, 94.4% |
| TT leakage | 0.0515 mW | 0.0293 mW | 1.076 mW | 1.047 mW |
| of it in the top's own cells | | | 0.0408 mW | 0.0155 mW |
| power at the workload | 10.97 mW | 10.71 mW | 147.5 mW | 147.3 mW |
| cells resized | | 3,580 | | 3,968 |

The Vt shares and the top's own-cell leakage come from the project's Vt mix
script (`scripts/vt_mix.py`): on the Vt ECO's databases as part of
`make checks`, and on the closed databases by hand (`make report-vt-LEVEL
CHECK_STAGE=closed/final`) in the same folder.

At 1 GHz the tile's Vt ECO keeps the cells on its port paths, which the
top times through the tile's views (DR-18):

| figure | tile, closed | tile, Vt ECO | top, closed | top, Vt ECO |
|---|---|---|---|---|
| run (release_run_5) | mlse_tile_1g | mlse_tile_1g_vt | mlse_1g (fails: bench item, record) | mlse_1g_vt (fails: bench item, record) |
| setup at SS | +21.7 ps | +21.4 ps | +3.9 ps | +4.2 ps |
| hold at FF | +19.8 ps | +19.8 ps | +16.8 ps | +16.8 ps |
| SLVT, RVT share | 21.4%, 70.6% | 18.4%, 77.0% | 13.5%, 80.3% | 6.9%, 90.9% |
| TT leakage | 0.0531 mW | 0.0456 mW | 1.076 mW | 1.056 mW |
| of it in the top's own cells | | | 0.0407 mW | 0.0232 mW |
| power at the workload | 12.28 mW | 12.19 mW | 166.0 mW | 165.8 mW |
| cells resized | | 1,624 | | 2,952 |

The 1 GHz top's record check failed in run release_run_5 only because its
setup slack moved from the recorded +31.7 ps to +3.9 ps with the new chain
order's placement; runs/signoff.csv now holds the new slacks (timed again
with `--only slack --record`).

## Status

Closed, 900 MHz grade: release 1.1 (commit a3adda8, run release_run_5),
after release 1.0 (commit a5cef8d, run release_run_3), and on main at
2319a5e both top designs and the project's checks again (run eco_rule_900,
with the tile's unchanged stages and sign-off runs taken from release run 6;
not a clean build, and `make handoff` was not run there). That is the
specification, interface and design review (DR-1 to DR-14, each with its
test or run), the reference model, the RTL of both levels at full size, the
top's self-checking bench (12 runs) and the tile's own bench (7 runs), the
constraints of both modes at both levels, a flow whose stages repeat byte
for byte at a fixed thread count, both levels through scan, clock tree,
routing, repair ECO, Vt ECO and GDS with all four designs at SIGNOFF PASS,
the Vt ECO with its own sign-off against the frozen closed design, the
project's own checks on the same databases (flat timing across the levels
included), and the hand-off views.

Closed, 1 GHz grade: the lock and the grade as a setting of one flow, with
its own build folder, settings, design files and sign-off configurations;
the design review DR-15 to DR-19 (doc/design_review.rst); the loop trial on
the released tile, which kept the RTL (runs/loop_trial_1g.rst); the tile,
closed and after its Vt ECO, at SIGNOFF PASS (the Vt ECO under `--release`);
the top, closed and after its Vt ECO, passing every timing, layout and
power check at 1000 ps (setup +3.9 ps and +4.2 ps at SS, hold +16.8 ps at
FF) but the bench item below; the hand-off views (`make GRADE=1g handoff`);
and the project's checks but the assembled bench, flat timing included
(run release_run_5). The grade's floorplan is frozen:
the released die of 412.128 × 206.064 um with its pins and pin order, and
tiles of 40.176 × 145.800 um (5,857.7 um²) at a pitch of 50.160 um, with
channels of 9.984 um. It is not in the grade's locked limits yet.

Open, 1 GHz grade, listed in tb/pending: the locked top bench's
`test=commit` run, which fails at 1 ns for the bench's own pacing (its
traffic ends before the CLEAR that it sends over the 100 MHz ring is
checked), and with it the top's bench, gate-level, coverage and mutant
checks in `mlse_1g` and `mlse_1g_vt` (`SIGNOFF OPEN`, and `SIGNOFF FAIL`
under `--release`) and the project's assembled bench (`gate_assembled`).
The bench is locked, so it was not changed.

Closed on main, flow: the DRT-1231 stops of the ECO route.
flow/eco_access.py also lists nets whose wire's points on a pin lie in
different global-route cells (commit 2319a5e). On release run 5's 1 GHz top
it listed both nets at which that ECO had stopped. Every ECO of release run 6
(both levels of both grades) and the 900 MHz top's ECO of run eco_rule_900
routed in their first session. The 1 GHz top has not been built on main's
RTL with the rule. flow/eco_route.sh still starts another session if the
router stops.

Open, 1 GHz grade, the bench item's fix: commit b1ecd94 on the branch
`candidate` passes the locked bench at 1 ns (runs/release_run_6.rst), but
its build failed `rtl` and `clocks` in all four top runs and the 1 GHz flat
timing. Three things are needed before it can come to main: a synthesis
whose flop names do not move with unrelated RTL edits (a trial that maps
register arrays word by word before synthesis cut the `rtl` misses from 257
to 161, all in the coefficient solver, and is not a fix yet), a check or
repair of clock slew at TT at the top, and the 1 GHz reset path from the
top's synchronizer into the east tiles, which the top's sign-off through the
tile's views gave +11.5 ps and the flat view −35.7 ps.

Open, 1 GHz grade, margins: the top's setup slack is +3.9 ps closed and
+4.2 ps after its Vt ECO (worst paths from `u_feeder.request_address[0]_reg`
into the seed queue's first slot), met but thin; the ECO repairs hold only.
Open, checks: in run release_run_5 the assembled bench's Verilator build of
the 1 GHz netlists failed once at link time on a loaded machine and built
on the next two tries; the cause was not found (runs/release_run_5.rst).

Closed, 900 MHz grade: flat timing across the levels, which failed by
5.6 ps in run release_run_4 on the scan path from `u_tile7` to
`scan_out[0]`; the block chains now end at `u_tile1` beside the scan ports
(commit d2a2136), and the 900 MHz top's ECO, which in that placement left
hold at −1.4 ps after its first route, repairs in a second pass (commit
a3adda8). The DRT-1231 stop at `u_feeder.u_seeds.entry[11][7]_reg/SI` of
earlier builds is gone from both grades' tops since commit 95d3272.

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
| `make report-eco-access-LEVEL` | the nets of a routed level whose wires end on a pin in a global-route cell without that pin's access point, or whose points on a pin lie in different cells (runs/eco_access.rst) |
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
