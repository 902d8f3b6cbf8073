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

![routed top](runs/release_run_9_top.png)

The 900 MHz top of run release_run_9 at c8d8f27; the 1 GHz top of the same
run is runs/release_run_9_top_1g.png.

**Release 1.2 is commit c8d8f27, with both grades signed off by run
`release_run_9` (runs/release_run_9.rst).** From a clean checkout of
c8d8f27 with an empty build folder, both grades were built to GDS, the Vt
ECOs included, and signed off side by side. All eight designs (tile and top
of each grade, each closed and after the Vt ECO, the ECOs under
`--release`) gave SIGNOFF PASS, `make checks` and `make GRADE=1g checks`
passed every check (the 900 MHz checks on a second run: the first read the
`mlse_vt` report while that run was still writing it, and `check-ir` failed
for want of it), and `make handoff` built every view of both grades.
The 900 MHz top's setup moved beyond the record's 2% (+31.4 to +63.6 ps),
so its two designs' figures were recorded in that run (runs/signoff.csv),
as the run record describes.

**Main after release 1.2 mends three functional faults (commits 9a49b89
and bd49cca), and is not yet signed off at the top level.** Release 1.2 has these faults, seen
at the top's ports in RTL simulation on legal input:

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

**Status of main.** The 1 GHz top is signed off at main (run release_run_11,
runs/release_run_11.rst): mlse_1g and mlse_1g_vt (`--release`) gave SIGNOFF
PASS with setup +22.3 ps and hold +18.7 ps, and `make GRADE=1g checks` and
`make GRADE=1g handoff` passed. The 900 MHz top is open: its first build
failed sign-off's port skew item (56.7 ps against 55.6 ps), commit 9283650
adds a port skew step to the top's ECO stage, and the rebuilt top has not
been through sign-off. Its flat hold at FF is -0.1 ps (listed miss).

Run release_run_10 (runs/release_run_10.rst) builds both grades at f051893
from a clean clone. Its four tile designs gave SIGNOFF PASS, the Vt ECOs
under `--release`: setup +40.9 ps and +33.8 ps at 900 MHz (closed and Vt
ECO), +29.0 ps and +26.2 ps at 1 GHz, hold +19.4 ps in all four, routed
utilization 60.8% and 60.7% (runs/release_run_10_tile.png and
runs/release_run_10_tile_1g.png). `.ci/run` passed on clean clones of
a91189d and f051893. The 900 MHz top was built and in its sign-off,
and the 1 GHz top in its routed ECO, when this session had to land, so
neither top is signed off at f051893, and the project's
checks and hand-off views of that commit were not run. The figures below
are those of release 1.2.

**Release 1.1 is commit a3adda8** (run `release_run_5`, the 900 MHz grade
and the 1 GHz tile), and **release 1.0 is commit a5cef8d** (run `release_run_3`, the 900 MHz
grade). The flow repeats byte for byte at a fixed thread count.

The RTL was frozen at commit f235556 and serves both grades. Every change
since, with its reason, is listed in the specification (RTL freeze). The
900 MHz outline is a die of 412.128 × 206.064 um (84,925 um²) with tiles of
40.176 × 144.450 um; the 1 GHz grade keeps that die and its pins, and its
tiles are 40.176 × 145.800 um (5,857.7 um²).

## Targets and results

Both columns are run `release_run_9` at commit c8d8f27 (runs/release_run_9.rst),
a clean build of both grades with the project's checks on the same
databases, and so are release 1.2's, before the changes of commits 9a49b89 and bd49cca. runs/runs.csv and the records beside it give every run. SRAM
timing and power rest on the kit's typical-only views, so those paths and
the drop are estimates.

| target | specification | 900 MHz | 1 GHz |
|---|---|---|---|
| core clock, tile | the grade's clock at SS with OCV | setup +25.6 ps at SS, hold +18.9 ps at FF, both modes (mlse_tile_vt) | setup +20.3 ps at SS, hold +17.2 ps at FF, both modes (mlse_tile_1g_vt) |
| core clock, top | the grade's clock at SS with OCV | setup +63.6 ps at SS, hold +19.9 ps at FF, both modes (mlse_vt) | setup +33.1 ps at SS, hold +18.7 ps at FF, both modes (mlse_1g_vt) |
| flat timing across the levels | met in both modes | setup +25.6 ps at SS, hold +8.7 ps, both modes (own check) | setup +14.1 ps at SS, hold +5.0 ps, both modes (own check) |
| payload throughput | 8·(256−D)/256 per cycle | 7.25 per cycle at D = 24, goal throughput_ratio 1.0 (mlse_vt) | 7.25 per cycle, goal throughput_ratio 1.0 (mlse_1g_vt) |
| bit-exact against the model | every output beat | top: 12 bench runs on RTL, synthesized and final netlists, and on the assembled final netlists; tile: 7 runs on RTL and both netlists | the same, at 1 ns |
| coverage | 90% of lines and branches | top 99.1% and 98.1%, tile 100% and 100% | top 99.5% and 98.4%, tile 100% and 100% |
| mutants | 26 of 30, 14 of 20 control | top 86.7% and 85%, tile 90% and 70% | top 86.7% and 85%, tile 90% and 70% |
| tile cells | about 22,000 | 23,667 synthesized, 24,807 placed | 23,667 synthesized, 25,337 placed |
| top cells | about 15,000 | 23,178 synthesized, 29,155 placed | 23,178 synthesized, 28,826 placed |
| SLVT share | at most 32% at each level | tile 11.7%, top 12.3% | tile 18.3%, top 11.2% |
| RVT share | at least 30% at each level | tile 86.1%, top 83.5% | tile 76.6%, top 84.9% |
| no setup or hold violation after the Vt ECO | every mode and corner | worst hold +18.9 ps (tile), +19.9 ps (top) | worst hold +17.2 ps (tile), +18.7 ps (top) |
| TT leakage, closed and after the Vt ECO | reported | tile 0.0515 and 0.0292 mW, top 1.079 and 1.073 mW | tile 0.0526 and 0.0457 mW, top 1.079 and 1.069 mW |
| tile utilization | 59% routed | 59.2% | 59.5% |
| channels between tiles | at most 10 um | 9.98 um | 9.98 um (the same tile pitch) |
| outline | top 84,925 um²; tile from 59% | 84,925 and 5,803 um² | 84,925 um² (the same die) and 5,857.7 um² |
| static IR drop | 3% per rail, split 2% + 1% at 900 MHz and 2.4% + 0.6% at 1 GHz | VDD 1.498% + 0.224%, VSS 1.788% + 0.207% | VDD 1.652% + 0.237%, VSS 1.980% + 0.239% |
| power at the workload | reported | top 147.1 mW, of it 8 × 10.63 mW in the tiles | top 166.4 mW, of it 8 × 12.23 mW in the tiles |
| DRC, LVS | clean | clean at both levels | clean at both levels |
| clock slew at TT | at most 60 ps (ASAP7) | top 32.5 ps, tile 24.2 ps | top 33.8 ps, tile 28.9 ps |
| slew, capacitance, fanout | Liberty's limits | no violator at either level, the tiles' 100 ps input limit included | the same |
| scan | full, every chain shifts | 6 chains of the top (22,487 flops), 4 of the tile (2,425), each flushed | the same |

The SLVT and RVT shares come from the project's Vt mix check on the Vt ECO's
databases; the top's TT leakage includes the SRAMs' 1.03 mW and leaves out
the tiles, which are counted at their own level. The top's SLVT share rose
from 4.3% (release run 5) to 10.8% (release run 7) with the input-edge
repair's buffers, and is 12.3% in release run 9.

### Closed design and Vt ECO

The Vt ECO swaps LVT and SLVT cells with setup slack to spare back to RVT on
the closed database, and changes nothing else: the frozen compare finds no
cell moved, added or removed and no wire changed. At 1 GHz it keeps the
cells on the tile's port paths, which the top times through the tile's
views (DR-18).

| figure | tile, closed | tile, Vt ECO | top, closed | top, Vt ECO |
|---|---|---|---|---|
| 900 MHz run (release_run_9) | mlse_tile | mlse_tile_vt | mlse | mlse_vt |
| setup at SS | +39.8 ps | +25.6 ps | +63.6 ps | +63.6 ps |
| hold at FF | +18.9 ps | +18.9 ps | +20.0 ps | +19.9 ps |
| SLVT, RVT share | 21.2%, 71.6% | 11.7%, 86.1% | 13.6%, 77.8% | 12.3%, 83.5% |
| TT leakage | 0.0515 mW | 0.0292 mW | 1.079 mW | 1.073 mW |
| of it in the top's own cells | | | 0.0437 mW | 0.0395 mW |
| power at the workload | 10.89 mW | 10.63 mW | 147.1 mW | 147.1 mW |
| cells resized | | 3,580 | | 1,644 |
| 1 GHz run (release_run_9) | mlse_tile_1g | mlse_tile_1g_vt | mlse_1g | mlse_1g_vt |
| setup at SS | +20.3 ps | +20.3 ps | +33.1 ps | +33.1 ps |
| hold at FF | +17.4 ps | +17.2 ps | +17.1 ps | +18.7 ps |
| SLVT, RVT share | 21.0%, 70.7% | 18.3%, 76.6% | 13.7%, 78.0% | 11.2%, 84.9% |
| TT leakage | 0.0526 mW | 0.0457 mW | 1.079 mW | 1.069 mW |
| of it in the top's own cells | | | 0.0436 mW | 0.0361 mW |
| power at the workload | 12.32 mW | 12.23 mW | 166.5 mW | 166.4 mW |
| cells resized | | 1,492 | | 2,013 |

The Vt shares and the top's own-cell leakage come from the project's Vt mix
script (`scripts/vt_mix.py`): on the Vt ECO's databases as part of
`make checks`, and on the closed databases by hand (`make report-vt-LEVEL
CHECK_STAGE=closed/final`) in the same folder.

## Status

Closed, both grades, at release 1.2 (run release_run_9 at c8d8f27): the specification,
interface and design review (DR-1 to DR-19, each with its test or run), the
reference model, the RTL of both levels at full size, the top's
self-checking bench (12 runs) and the tile's own bench (7 runs), the
constraints of both modes at both levels, one flow with settings per grade
whose stages repeat byte for byte at a fixed thread count, both levels
through scan, clock tree, routing, repair ECO, Vt ECO and GDS with all
eight designs at SIGNOFF PASS, the Vt ECOs with their own sign-off against
the frozen closed design under `--release`, the project's own checks on the
same databases (flat timing across the levels, the routed floorplan and the
views' input edges included), and the hand-off views of both grades.
Nothing is listed in tb/pending. At f051893 the four tile designs are
signed off (run release_run_10), and the three extra runs of the top's
bench pass (15 runs in all, 12 of them in sign-off). The 1 GHz grade's floorplan is frozen: the
released die of 412.128 × 206.064 um with its pins and pin order, and tiles
of 40.176 × 145.800 um (5,857.7 um²) at a pitch of 50.160 um, with channels
of 9.984 um. It is not in the grade's locked limits yet.

Open, sign-off of main: the tops of both grades at f051893 (the changes
of commits 9a49b89 and bd49cca), with the project's checks and the hand-off
views of that commit.

Open, margins and method: the views leave out the tile's OCV derates, so
only the flat check covers them (22.5 ps on the 1 GHz reset path in release
run 6). The flat check's worst paths are now port paths (1 GHz: setup
+14.1 ps on `det_error[40]`, hold +5.0 ps on `eq_sample[7]`), whose delays
count from the register nearest the clock's mean arrival over both levels;
that register is another than sign-off's at the top alone, so the same
paths read 11 to 19 ps more there, and no check examines which reference
the integrating chip will use. In run release_run_5 the assembled bench's
Verilator build of the 1 GHz netlists failed once at link time on a loaded
machine and built on the next two tries; the cause was not found
(runs/release_run_5.rst). It built at the first try in release runs 6 to 9.
The tile's routed utilization at f051893 is 60.8% (900 MHz) and 60.7% (1 GHz)
in the frozen outlines, inside the routed floorplan check's 59 ± 2% but
above the 59% that the outlines were sized for.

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
doc/integration.rst. The top's cell count is over the plan's estimate,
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
| `make bench-extra`, `make bench-run TEST=name` | the top bench's runs beyond sign-off's twelve (`test=power_up` at 14 power-up states and all ones, `test=back_to_back`, `test=commit_merge`, at 1.111 and 1 ns), or one run |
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
