Sign-off of the 1 GHz grade
===========================

The tile of the 1 GHz grade (``tile_1g_route_3``, built at the flow of
commit 15f67f2) was signed off in the build folder that built it.

What was run
------------

::

   signoff run signoff/mlse_tile_1g.toml -j 3
   signoff run signoff/mlse_tile_1g_vt.toml --release -j 3
   signoff run signoff/mlse_tile_1g.toml -j 3 --record
   signoff run signoff/mlse_tile_1g_vt.toml --record -j 3 --out build/signoff/mlse_tile_1g_vt_record
   signoff run signoff/mlse_tile_1g_vt.toml --release -j 5

The first two runs passed every check but ``record``, since runs/signoff.csv
had no row for the new names yet (``run once with --record``). The command
refuses ``--record`` together with ``--release``, so the figures were
recorded by a run of each configuration without the release bars, and the
Vt ECO's release run was then repeated against them.

Results
-------

::

   SIGNOFF PASS mlse_tile_1g: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS mlse_tile_1g_vt: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

================================= =============== ===============
figure                            mlse_tile_1g    mlse_tile_1g_vt
================================= =============== ===============
period                            1 ns            1 ns
setup at SS (ps)                  +21.6           +15.4
hold at FF (ps)                   +19.8           +19.8
power at the workload (mW)        12.28           12.18
TT leakage (mW)                   0.0531          0.0449
cells, placed                     25,172          25,172
cell area (um²)                   3,305.0         3,305.0
die (um²)                         5,857.7         5,857.7
IR drop, VDD and VSS              0.233%, 0.235%  0.231%, 0.232%
coverage, lines and branches      100%, 100%      100%, 100%
mutants, all and control          27/30, 14/20    27/30, 14/20
cells resized by the Vt ECO                       1,700
================================= =============== ===============

The Vt ECO's frozen compare found no cell added, removed or moved, and 1,700
resized. Every goal of the ECO holds: setup and hold are positive in both
modes at SS, TT and FF. The drop limit of the tile is 0.6% in this grade.

The project's own checks on the same tile, run by hand: ``scripts/vt_mix.py``
gave SLVT 21.4% and RVT 70.6% closed, and SLVT 18.1% and RVT 77.3% after the
Vt ECO; ``make GRADE=1g check-scan-mlse_tile`` flushed all four chains (2,425
of 2,425 scan flops); ``make GRADE=1g check-routed-mlse_tile`` read 59.2%
routed utilization against 59%.

The top
-------

Once the top was built (``top_1g_route``), both of its configurations ran
side by side, each with ``--record``, since runs/signoff.csv had no row for
them yet. The runs of commit b380376 were stopped at the end of that
session, before the DRC and the checks after it had finished; both were run
again in full in the same build folder, on the same databases, at commit
b380376 with nothing in the flow changed::

   signoff run signoff/mlse_1g.toml --record -j 3
   signoff run signoff/mlse_1g_vt.toml --record -j 3

Results::

   SIGNOFF OPEN mlse_1g (not signed off): 25 passed; open: bench, coverage, mutants, gatesim;
     not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN mlse_1g_vt (not signed off): 26 passed; open: bench, coverage, mutants, gatesim;
     not applicable: antenna, rebuilt, faults, record

Every check passed but four, which all come from one run of the locked bench
and stand in tb/pending; ``drc`` (3 of 3), ``levels`` (1 of 1, reading the
tile's ``mlse_tile_1g_vt`` run) and ``goals`` (2 of 2, throughput ratio 1.0)
passed in both. The four open checks, from the ``mlse_1g`` run:

::

   OPEN  bench        15 of 16 items passed
         fail run/test=commit: BENCH FAIL: commit:    5406.5 ns: traffic ended before the CLEAR was checked,
         after: [   3088.7 ns] mid-traffic set applies from window 56 of 137
   OPEN  coverage     1 of 2 items passed
   OPEN  mutants      0 of 1 items passed
   OPEN  gatesim      22 of 24 items passed
         fail synth/test=commit: fails from seed1, seed2, seed3, ones
         fail final/test=commit: fails from seed1, seed2, seed3, ones

The commit run writes a new set in mid-traffic, waits for it to apply, then
sends a CLEAR over the ring and waits for that to cross and for eight more
windows, and fails if the 4,000 input beats have all been sent by then.
The ring runs at 100 MHz in both grades, so at 1 GHz the same ring work
takes about 11% more core cycles, and the traffic, paced in core cycles, ends
first. The stream of that run is bit-exact (``3973 beats received, 0
mismatched``), and the set applies from window 56 of 137 as the model says.
The bench is locked, so the four items stand in tb/pending for both
configurations. Coverage and mutants are judged only when every bench run
passes, and the Vt ECO's ``--release`` run, under which nothing may be open,
was not made.

================================= =============== ===============
figure                            mlse_1g         mlse_1g_vt
================================= =============== ===============
period                            1 ns            1 ns
setup at SS (ps), func and shift  +31.7, +764.5   +31.5, +743.5
hold at FF (ps), both modes       +14.1           +16.3
power at the workload (mW)        165.9           165.7
of it in the tiles and SRAMs (mW) 153.1           153.1
TT leakage (mW)                   1.076           1.059
cells, placed                     27,692          27,692
utilization of the core           65.0%           65.0%
IR drop, VSS                      1.978%          1.978%
cells resized by the Vt ECO                       2,523
================================= =============== ===============

The power counts each of the eight tiles at the 12.18 mW of its own run. The
TT leakage includes the SRAMs (1.03 mW) and leaves out the tiles. The Vt
ECO's frozen compare passed (25 of 25 items: no cell added, removed or moved,
2,523 resized), and its goals hold in both modes at SS, TT and FF.

The project's checks
--------------------

``make -k GRADE=1g checks CHECK_JOBS=3`` on the same databases and sign-off
runs:

=========================== ======================================================
check                       result
=========================== ======================================================
scan shift, tile            PASS: 4 chains, 2,425 of 2,425 scan flops
scan shift, top             PASS: 6 chains, 22,496 of 22,496 scan flops
four-state                  PASS: 2,537 clk and 282 ring_clk cycles
Vt mix, tile and top        PASS both: SLVT 18.1% and 8.1%, RVT 77.3% and 89.4%
flat timing                 PASS: func +15.3 ps setup at SS, +10.7 ps hold at FF; shift +743.5 and +10.7 ps
IR shares                   PASS: VDD 1.648% + 0.231%, VSS 1.978% + 0.232%
assembled bench             FAIL: 11 of 12 runs; ``+test=commit`` fails as on RTL
pin order                   PASS: 181 pins, south and west in the interface's order
hand-off SDC                PASS: within 1.0 ps of the flow's in both modes
gate-enable mutants         PASS: 10 of 10 caught by the gate assertions at 1 ns
routed tile and top         PASS both (utilization and channels)
=========================== ======================================================

The assembled bench fails for the same reason as the sign-off bench: its
commit run (``traffic ended before the CLEAR was checked``, 5406.5 ns) is
the locked bench's; its other 11 runs pass on the final netlists of both
levels, the tile's in all eight places. It stands in tb/pending as
``gate_assembled_1g``.

Not run
-------

The Vt ECO of the top under ``--release``, which cannot pass while the bench
items are open.
