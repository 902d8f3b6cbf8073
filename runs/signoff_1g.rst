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
them yet::

   signoff run signoff/mlse_1g.toml --record -j 4
   signoff run signoff/mlse_1g_vt.toml --record -j 4

Every check that had finished when this record was written passed, except
four, which all come from one run of the locked bench:

::

   FAIL  bench        15 of 16 items passed, 1257 s
         fail run/test=commit: BENCH FAIL: commit:    5406.5 ns: traffic ended before the CLEAR was checked,
         after: [   3088.7 ns] mid-traffic set applies from window 56 of 137
   ERROR coverage     1 of 2 items passed, 1369 s
   ERROR mutants      0 of 1 items passed, 1557 s
   FAIL  gatesim      22 of 24 items passed, 1690 s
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

The top's timing, from the sign-off runs' own reports: setup +31.7 ps at SS
and hold +14.1 ps at FF for ``mlse_1g``, and +31.5 ps and +16.3 ps for
``mlse_1g_vt``, in both modes, with every slack item passing at SS, TT and
FF. The Vt ECO's frozen compare passed (25 of 25 items). The drop check
passed at both. The DRC, ``levels``, goals and ``record`` checks of the top
were still running when this record was written.

Not run
-------

The project's checks on the top ran by hand while the DRC ran: the top's
scan shift (6 chains, 22,496 of 22,496 scan flops) and the Vt mix of both
levels passed, and ``make GRADE=1g handoff`` passed its pin-order and
hand-off SDC checks. Flat timing, the assembled bench, the IR shares, the
routed checks and the gate mutants at 1 ns had not finished.
