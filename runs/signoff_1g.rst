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

Not run
-------

The top of the 1 GHz grade had not finished its build when these runs ended,
so ``mlse_1g`` and ``mlse_1g_vt`` were not run, and neither were the checks
that need the top (flat timing, IR shares, the assembled bench, pin order,
hand-off SDC and the top's scan, Vt mix and routed checks).
