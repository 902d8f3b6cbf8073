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

![routed top](runs/release_run_12_top.png)

The 900 MHz top of run release_run_12 at deec35e; the 1 GHz top of run
release_run_11 is runs/release_run_11_top_1g.png.

**Main is not signed off.** The requirements (Sign-off) sign a design off
when one run of `make signoff` from a clean checkout rebuilds every level to
GDS, ECOs included, gives SIGNOFF PASS at every level and passes the
project's checks. No such run of main has ended. Release run 13
(runs/release_run_13.rst), a clean build of main begun at 40a13c4, gave
SIGNOFF PASS for the four tile designs, with the same figures as release
run 10 and the databases compared byte for byte equal to its, and found that `make` ran the top's port skew step without
the level's variables, so the top's ECO stage failed; commit a86ab35 mends
the recipe. The tops' ECO stages were being built again at a86ab35 when the
session landed, so neither top is built by a clean run. What main has is a
SIGNOFF PASS of each level on kept databases: the four tile designs in run
release_run_10 at f051893 (runs/release_run_10.rst), the 1 GHz top in run
release_run_11 at 6192ec8 (runs/release_run_11.rst) and the 900 MHz top in
run release_run_12 at deec35e (runs/release_run_12.rst), the Vt ECOs under
`--release`, with `make checks`, `make GRADE=1g checks` and the hand-off of
both grades passing on the same databases (the 900 MHz IR share check only
when run again once the 900 MHz sign-off reports were written). These runs
continued one build folder across the commits, each stage kept while its
inputs were unchanged, and two steps of the top's ECO stage were run by hand
on that stage's kept result (the run records say which). The 1 GHz top that
main's flow builds has not been built: its kept database comes from an ECO
stage run at six threads before the port skew step joined that stage, and a
`make` rebuild runs the stage again at eight threads, which gives another
database. The figures below are those per-level results, not a sign-off of
main.

Release 1.2 has these faults, seen at the top's ports in RTL simulation on
legal input:

- With windows back to back, the decision of the last payload step of each
  window came from the next window's starting metrics (commit 9a49b89
  mends the tile's survivor unit).
- From power-up, the core could take the power-up value of the ring side's
  request flop as a commit when it left its reset before the ring reset had
  reached that flop, and run with an unreset set (bd49cca: the ring reset
  also passes a two-flop synchronizer in `clk`, and the core takes a set
  only while it is high).
- A commit made while another was pending replaced it whole, so a LOAD
  could be lost to a later CLEAR (bd49cca: the commit is merged into the
  pending set).

Each has a run of the top's bench that failed before its change and passes
after it (`test=back_to_back`, `test=power_up`, `test=commit_merge`, commit
a91189d). The sign-off command takes twelve runs of a bench, so these run
in `make bench-extra` (part of `make ci`), count for coverage and mutants
as an extra bench, and stand as three `[[fault]]` rows that plant the old
RTL. The tile's new netlist synthesizes to 24,638 cells against 23,667,
and the flow sized the tile's outline from its synthesized area, so commit
f051893 holds each grade's tile to its frozen outline (40.176 × 144.450 um
and 40.176 × 145.800 um) in the settings.

The top's ECO stage ends with a port skew step (flow/eco_skew.sh, commits
9283650 and deec35e): the 900 MHz top's first build failed sign-off's port
skew item (56.7 ps against 55.6 ps) with eight input registers on one
leaf, so the step drives each late port leaf from one level higher up the
tree and repairs hold to the level's margin afterwards. At 1 GHz it finds
no late leaf.

**Release 1.2 is commit c8d8f27, with both grades signed off by run
`release_run_9` (runs/release_run_9.rst)**, from a clean checkout with an
empty build folder, the project's checks and the hand-off views included.
**Release 1.1 is commit a3adda8** (run `release_run_5`, the 900 MHz grade
and the 1 GHz tile), and **release 1.0 is commit a5cef8d** (run
`release_run_3`, the 900 MHz grade). The flow repeats byte for byte at a
fixed thread count.

The RTL was frozen at commit f235556 and serves both grades. Every change
since, with its reason, is listed in the specification (RTL freeze). The
900 MHz outline is a die of 412.128 × 206.064 um (84,925 um²) with tiles of
40.176 × 144.450 um; the 1 GHz grade keeps that die and its pins, and its
tiles are 40.176 × 145.800 um (5,857.7 um²).

## Targets and results

The 900 MHz column is run `release_run_10` for the tile (at f051893) and run
`release_run_12` for the top (at deec35e); the 1 GHz column is run
`release_run_10` for the tile and run `release_run_11` for the top (at
6192ec8). The project's checks ran on the same databases. runs/runs.csv and
the records beside it give every run. SRAM timing and power rest on the
kit's typical-only views, so those paths and the drop are estimates.

| target | specification | 900 MHz | 1 GHz |
|---|---|---|---|
| core clock, tile | the grade's clock at SS with OCV | setup +33.8 ps at SS, hold +19.4 ps at FF, both modes (mlse_tile_vt) | setup +26.2 ps at SS, hold +19.4 ps at FF, both modes (mlse_tile_1g_vt) |
| core clock, top | the grade's clock at SS with OCV | setup +36.1 ps at SS, hold +18.6 ps at FF, both modes (mlse_vt) | setup +22.3 ps at SS, hold +18.7 ps at FF, both modes (mlse_1g_vt) |
| flat timing across the levels | met in both modes | setup +33.8 ps at SS, hold +9.1 ps, both modes (own check) | setup +21.3 ps at SS, hold +9.6 ps, both modes (own check) |
| payload throughput | 8·(256−D)/256 per cycle | 7.25 per cycle at D = 24, goal throughput_ratio 1.0 (mlse_vt) | 7.25 per cycle, goal throughput_ratio 1.0 (mlse_1g_vt) |
| bit-exact against the model | every output beat | top: 12 bench runs on RTL, synthesized and final netlists, and on the assembled final netlists, and 3 more runs and the read phase bench on RTL (`make bench-extra`); tile: 7 runs on RTL and both netlists | the same, at 1 ns |
| coverage | 90% of lines and branches | top 99.1% and 97.8%, tile 100% and 100% | top 99.5% and 98.1%, tile 100% and 100% |
| mutants | 26 of 30, 14 of 20 control | top 86.7% and 85%, tile 90% and 70% | top 86.7% and 85%, tile 90% and 70% |
| tile cells | about 22,000 | 24,638 synthesized, 25,670 placed | 24,638 synthesized, 25,953 placed |
| top cells | about 15,000 | 23,197 synthesized, 29,247 placed | 23,197 synthesized, 29,280 placed |
| SLVT share | at most 32% at each level | tile 14.6%, top 4.3% | tile 14.5%, top 15.6% |
| RVT share | at least 30% at each level | tile 82.2%, top 94.3% | tile 81.4%, top 78.2% |
| no setup or hold violation after the Vt ECO | every mode and corner | worst hold +19.4 ps (tile), +18.6 ps (top) | worst hold +19.4 ps (tile), +18.7 ps (top) |
| TT leakage, closed and after the Vt ECO | reported | tile 0.0481 and 0.0371 mW, top 1.084 and 1.047 mW | tile 0.0489 and 0.0379 mW, top 1.084 and 1.080 mW |
| tile utilization | 59% routed | 60.8% | 60.7% |
| channels between tiles | at most 10 um | 9.98 um | 9.98 um (the same tile pitch) |
| outline | top 84,925 um²; tile from 59% | 84,925 and 5,803 um² | 84,925 um² (the same die) and 5,857.7 um² |
| static IR drop | 3% per rail, split 2% + 1% at 900 MHz and 2.4% + 0.6% at 1 GHz | VDD 1.498% + 0.212%, VSS 1.785% + 0.239% | VDD 1.654% + 0.224%, VSS 1.974% + 0.250% |
| power at the workload | reported | top 149.6 mW, of it 8 × 10.95 mW in the tiles | top 167.1 mW, of it 8 × 12.27 mW in the tiles |
| DRC, LVS | clean | clean at both levels | clean at both levels |
| clock slew at TT | at most 60 ps (ASAP7) | top 43.6 ps, tile 18.6 ps | top 29.8 ps, tile 23.0 ps |
| slew, capacitance, fanout | Liberty's limits | no violator at either level, the tiles' 100 ps input limit included | the same |
| scan | full, every chain shifts | 6 chains of the top (22,521 flops), 4 of the tile (2,429), each flushed | the same |

The SLVT and RVT shares come from the project's Vt mix check on the Vt ECO's
databases; the top's TT leakage includes the SRAMs' 1.03 mW and leaves out
the tiles, which are counted at their own level. The 900 MHz top's Vt ECO
swapped 5,944 cells back to RVT, so its SLVT share fell from 17.1% to 4.3%.

### Closed design and Vt ECO

The Vt ECO swaps LVT and SLVT cells with setup slack to spare back to RVT on
the closed database, and changes nothing else: the frozen compare finds no
cell moved, added or removed and no wire changed. At 1 GHz it keeps the
cells on the tile's port paths, which the top times through the tile's
views (DR-18).

| figure | tile, closed | tile, Vt ECO | top, closed | top, Vt ECO |
|---|---|---|---|---|
| 900 MHz run (tile release_run_10, top release_run_12) | mlse_tile | mlse_tile_vt | mlse | mlse_vt |
| setup at SS | +40.9 ps | +33.8 ps | +33.2 ps | +36.1 ps |
| hold at FF | +19.4 ps | +19.4 ps | +18.8 ps | +18.6 ps |
| SLVT, RVT share | 19.1%, 73.9% | 14.6%, 82.2% | 17.1%, 74.0% | 4.3%, 94.3% |
| TT leakage | 0.0481 mW | 0.0371 mW | 1.084 mW | 1.047 mW |
| of it in the top's own cells | | | 0.0527 mW | 0.0162 mW |
| power at the workload | 11.08 mW | 10.95 mW | 149.9 mW | 149.6 mW |
| cells resized | | 2,144 | | 5,944 |
| 1 GHz run (tile release_run_10, top release_run_11) | mlse_tile_1g | mlse_tile_1g_vt | mlse_1g | mlse_1g_vt |
| setup at SS | +29.0 ps | +26.2 ps | +22.3 ps | +22.3 ps |
| hold at FF | +19.4 ps | +19.4 ps | +18.7 ps | +18.7 ps |
| SLVT, RVT share | 19.1%, 73.1% | 14.5%, 81.4% | 17.1%, 74.4% | 15.6%, 78.2% |
| TT leakage | 0.0489 mW | 0.0379 mW | 1.084 mW | 1.080 mW |
| of it in the top's own cells | | | 0.0525 mW | 0.0483 mW |
| power at the workload | 12.42 mW | 12.27 mW | 167.2 mW | 167.1 mW |
| cells resized | | 2,142 | | 1,110 |

The Vt shares and the top's own-cell leakage come from the project's Vt mix
script (`scripts/vt_mix.py`): on the Vt ECO's databases as part of
`make checks`, and on the closed databases by hand (`make report-vt-LEVEL
CHECK_STAGE=closed/final`) in the same folder. Setup, hold and power are
sign-off's figures; the release_run_12 record gives how the 900 MHz top's
figures were made.

## Status

Closed, both grades, at main (runs release_run_10 to release_run_12, at the
commits given above): the specification, interface and design review (DR-1
to DR-19, each with its test or run), the reference model, the RTL of both
levels at full size with the three mends since release 1.2, the top's
self-checking bench (12 runs in sign-off and 3 more in `make bench-extra`),
the top's read phase bench (one run in `make bench-extra`, the one-bank
stream at each of the eight read phases), the tile's own bench (7 runs),
the constraints of both modes at both levels, one flow with settings per
grade whose stages repeat byte for byte at a fixed thread count, both levels through scan, clock tree, routing,
repair ECO (the top's with its port skew step), Vt ECO and GDS with all
eight designs at SIGNOFF PASS on kept databases (not a sign-off of main,
above), the Vt ECOs with their own sign-off against
the frozen closed design under `--release`, the project's own checks on the
same databases (flat timing across the levels, the routed floorplan and the
views' input edges included), and the hand-off views of both grades.
No check of sign-off is listed in tb/pending. The 1 GHz grade's floorplan is frozen: the
released die of 412.128 × 206.064 um with its pins and pin order, and tiles
of 40.176 × 145.800 um (5,857.7 um²) at a pitch of 50.160 um, with channels
of 9.984 um. It is not in the grade's locked limits yet.

Open, release: main is not signed off, since no run of `make signoff` or
`make signoff-1g` from a clean checkout of main has been made. Its figures
come from one build folder carried from f051893 to deec35e, and two steps of
the top's ECO stage were run by hand on that stage's kept result: the skew
step in release run 11 and its hold repair pass in release run 12, at eight
threads. The 1 GHz top's ECO ran at six threads before the skew step joined
the stage; a `make` rebuild runs that stage again at eight threads, and that
rebuild has not been run, so the 1 GHz top of main's flow has not been built.
Release run 13 (a clean build begun at 40a13c4) signed off the tiles,
found the ECO recipe's fault that a86ab35 mends, and was stopped at landing
with both tops in their ECO stage; the tops, their sign-off, `make checks`
and `make handoff` of both grades remain to be run.
Each grade's missing clean run stands in tb/pending as a row of its own
(`make-signoff`, `make-signoff-1g`). The requirements name signoff/pending
for such rows, but tb/pending is locked and sign-off reads one list only, so
the rows stand there.
Release 1.2 keeps its three
faults.

Open, margins and method: the views leave out the tile's OCV derates, so
only the flat check covers them (22.5 ps on the 1 GHz reset path in release
run 6). The flat check's worst hold paths are input port paths (900 MHz:
+9.1 ps on `eq_sample[46]`; 1 GHz: +9.6 ps on `eq_sample[16]`), whose delays
count from the register nearest the clock's mean arrival over both levels;
that register is another than sign-off's at the top alone, whose worst
hold is +18.6 ps (900 MHz) and +18.7 ps (1 GHz), and no check examines which
reference the integrating chip will use. In run release_run_5 the assembled bench's
Verilator build of the 1 GHz netlists failed once at link time on a loaded
machine and built on the next two tries; the cause was not found
(runs/release_run_5.rst). It built at the first try in release runs 6 to 9
and 11. The tile's routed utilization at f051893 is
60.8% (900 MHz) and 60.7% (1 GHz) in the frozen outlines, inside the routed
floorplan check's 59 ± 2% but above the 59% that the outlines were sized for.

Open, none of it a sign-off item: the limits of the three extra runs (the
power-up states are Verilator seeds, which another Verilator version may
map to other values; the old RTL lost a LOAD without a core reset at one
of twelve spacings only; a CLEAR lost behind a LOAD is not tested; the runs
are made at D = 24 only), the known limits of the verification (a
dispatch that waits for a late learned set cannot be reached at the ports,
the 16-bit status counters never wrap in a short run, gate-level simulation
has no delays, and the four-state bench runs its clock at 1.111 ns in both
grades), listed in doc/verification.rst; the limits of the hand-off checks
(the hand-off SDC is compared with the flow's at SS only, the tile's SPEF is
read by no hand-off check, the merged GDS has no DRC or LVS beyond each
level's sign-off run, and the LEF is not compared with the GDS), listed in
doc/integration.rst. By reasoning only and untested, a `ring_rst_n` pulse of
one `ring_clk` edge, shorter than the 4 cycles that the integration notes
require, could leave the status crossing in a rhythm of two cycles. The top's cell count is over the plan's estimate,
mostly from the coefficient unit's 24 products, the seed queue, scan, hold
buffers and the tile-input repair (see the run records).

## Using the repository

You need the `signoff` command (the project's sign-off), OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with numpy and
pytest, and OpenROAD-flow-scripts' ASAP7 platform at `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, the bench's extra runs, lock, design, bench, coverage and mutants, the tile through global placement with its checks, and `signoff --early` on both levels of both grades |
| `make tile`, `make top` | the tile, then the top, to GDS, closed and after the Vt ECO, with the tile's abstract and timing views for the top |
| `make handoff` | the top's GDS and LEF, SS and FF Liberty, both levels' netlists and SPEF, an SDC of each mode with the port delays as numbers, and the pin order, with the pin-order and SDC checks |
| `make -j 2 signoff` | both levels of the 900 MHz grade from a clean checkout, the whole sign-off of each level's closed design and Vt ECO (the ECO under the release bars), then `make checks` (hours) |
| `make -j 2 signoff-1g` | the same for the 1 GHz grade |
| `make bench-extra`, `make bench-run TEST=name` | the top bench's runs beyond sign-off's twelve (`test=power_up` at 14 power-up states and all ones, `test=back_to_back`, `test=commit_merge`) and the read phase bench's `test=read_phases`, at 1.111 and 1 ns, or one run |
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
