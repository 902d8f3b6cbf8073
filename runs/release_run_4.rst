Release 1.1: clean build and sign-off of both grades at 95d3272
===============================================================

What was run
------------

A clean clone of commit 95d3272, an empty build folder and an empty HOME, on
a machine of 15 cores and 47 GiB. The two grades ran side by side, each from
a driver script of its own that called make and ``signoff`` with no edit of
the checkout between or during them. The 900 MHz grade::

   make tile NUM_CORES=8                                        08:23 to 09:24 UTC
   make top NUM_CORES=8                                         09:24 to 11:17 UTC
   make -j 2 signoff-mlse_tile signoff-mlse_tile_vt NUM_CORES=3 09:24 to 09:49 UTC
   signoff run signoff/mlse.toml -j 4                           11:17 to 12:42 UTC
   signoff run signoff/mlse_vt.toml --release -j 4              11:17 to 12:42 UTC
   make -k checks NUM_CORES=4                                   12:42 to 12:58 UTC, exit 2
   make handoff NUM_CORES=4                                     12:58 to 13:00 UTC, exit 0

and the 1 GHz grade::

   make GRADE=1g tile NUM_CORES=4                               08:23 to 10:06 UTC
   make GRADE=1g top NUM_CORES=7                                10:06 to 11:29 UTC, stopped in its ECO stage
   make GRADE=1g top NUM_CORES=7                                11:31 to 12:34 UTC
   make -j 2 GRADE=1g signoff-mlse_tile_1g signoff-mlse_tile_1g_vt NUM_CORES=2   12:17 to 12:49 UTC
   signoff run signoff/mlse_1g.toml -j 4                        12:49 to about 14:10 UTC
   signoff run signoff/mlse_1g_vt.toml --release -j 4           12:49 to about 14:10 UTC

``make -k GRADE=1g checks`` and ``make GRADE=1g handoff`` were not run: the
session had to land first.

These are the commands of ``make -j 2 signoff`` and ``make -j 2 signoff-1g``
taken apart: each level's sign-off runs are the recipes of the
``signoff-NAME`` targets, and ``make checks`` is the recipe's last step. They
were taken apart so that the tile's sign-off could run while the top was
built, since the phony ``signoff-mlse_tile`` targets would otherwise run the
tile's sign-off a second time after the top.

Two things went wrong in the drivers, neither in the flow:

- The 1 GHz driver first called the tile's sign-off targets without
  ``GRADE=1g`` (make: no rule to make target ``signoff-mlse_tile_1g``); the
  command above was run by hand at 11:25 instead.
- At 11:28 the kernel's out-of-memory killer stopped the router of the 1 GHz
  top's ECO stage (``ECO route: attempt 1 failed with status 137``) at 11.7 GB,
  while the two 900 MHz top sign-off runs (9.5 GB and 7.0 GB in their own
  processes) and the two 1 GHz tile sign-off runs started at 11:25 ran beside
  it. The tile's sign-off runs were stopped, and ``make GRADE=1g top`` was run
  again: it redid the ECO stage from the routed database, whose inputs were
  unchanged, and every later stage. The tile's sign-off then ran again from
  the start, once the top's ECO had routed.

An earlier start of this run at the same commit, on another machine, ended
when that machine was shut down; nothing of it is used here.

Results
-------

::

   SIGNOFF PASS mlse_tile: 28 passed
   SIGNOFF PASS mlse_tile_vt: 29 passed (--release)
   SIGNOFF PASS mlse: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS mlse_vt: 31 passed; not applicable: antenna, rebuilt, faults (--release)
   SIGNOFF PASS mlse_tile_1g (every check passed or not applicable)
   SIGNOFF PASS mlse_tile_1g_vt: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults (--release)
   SIGNOFF OPEN mlse_1g (not signed off): 26 passed; open: bench, coverage, mutants, gatesim
   SIGNOFF FAIL mlse_1g_vt (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim

No check was left not run in any report. The ``record`` check passed in the
four 900 MHz runs, so every recorded figure lies within 2% of runs/signoff.csv.
The 1 GHz top's four open items are the locked bench's ``test=commit`` run
(tb/pending); under ``--release`` nothing may be open, so ``mlse_1g_vt``
fails on them, as expected.

================================= ========= ============ =========== =========== ============ =============== ========= ==========
figure                            mlse_tile mlse_tile_vt mlse        mlse_vt     mlse_tile_1g mlse_tile_1g_vt mlse_1g   mlse_1g_vt
================================= ========= ============ =========== =========== ============ =============== ========= ==========
setup at SS (ps)                  +49.5     +33.0        +35.8       +25.4       +21.7        +21.4           see below see below
hold at FF (ps)                   +12.7     +12.7        +15.8       +15.8       +19.8        +19.8
power at the workload (mW)        10.97     10.71        147.48      147.22      12.28        12.19
TT leakage (mW)                   0.0515    0.0293       1.076       1.044       0.0531       0.0456
cells, placed                     25,044    25,044       28,100      28,100      25,172       25,172
cell area (um²)                   3,288.6   3,288.6      3,603.9     3,603.9     3,305.0      3,305.0
wire (um)                         110,297   110,297      247,205     247,205     110,539      110,539
IR drop, worst rail               0.212%    0.210%       1.790%      1.790%      0.235%       0.232%
mutants, all / control            90% / 70% 90% / 70%    86.7% / 85% 86.7% / 85% 90% / 70%    90% / 70%
cells resized by the Vt ECO                 3,580                    4,380                    1,624
================================= ========= ============ =========== =========== ============ =============== ========= ==========

The 1 GHz top's figures were not collected from its reports before the
session landed; its verdict lines above are the last lines of its two logs.

The flow's own figures
----------------------

The pin-access rule (runs/eco_access.rst) took up 3 nets in the 900 MHz
tile's ECO, 4 in the 900 MHz top's and 6 in the 1 GHz tile's, and each of
these ECOs routed in its first session with no DRT-1231 and no marker (900
MHz tile: 98 cells changed, 1,877 nets rerouted, +45.7/+11.7 ps before and
+49.5/+12.7 ps after; 900 MHz top: 235 cells, 3,576 nets, +29.0/−7.0 ps
before and +28.8/+15.8 ps after; 1 GHz tile: 101 cells, 1,750 nets,
+13.7/+14.8 ps before and +15.3/+19.2 ps after). The 1 GHz top's ECO, run
again after the out-of-memory stop, took up 4 nets and routed in one
session with no marker (285 cells, 4,318 nets; −29.9/+3.4 ps before and
+18.2/+17.0 ps after).

The 900 MHz top's placement differs from release 1.0's: the tile's views
changed with the tile's ECO (3 more nets rerouted), and the top's
timing-driven placement reads them. Its setup after the ECO is +28.8 ps
(+45.8 ps in release 1.0), and +25.4 ps after its Vt ECO (4,380 cells
swapped to RVT: 95.8% RVT, 3.1% SLVT of the top's own cells).

``make checks``, 900 MHz grade
------------------------------

- scan shift: PASS, the tile's 4 chains (2,425 of 2,425 scan flops) and the
  top's 6 with the tiles' in series (22,496 of 22,496);
- four-state: PASS, 2,537 ``clk`` and 282 ``ring_clk`` cycles;
- Vt mix: PASS at both levels (top SLVT 3.1%, RVT 95.8%);
- **flat timing across the levels: FAIL**, setup −5.6 ps at SS in ``func``
  (hold +41.7 ps; FF and ``shift`` pass), worst path ``u_tile7/p2[9]_reg``
  to ``scan_out[0]``;
- IR shares, the bench on the assembled final netlists (12 of 12 runs),
  the gate-enable mutants and the pin order (181 pins): PASS;
- ``make handoff``: every view built, pin order and hand-off SDC (within
  1.0 ps in both modes) PASS.

The failing path runs from a flop inside the eighth tile out through the
top's ``scan_out[0]`` port in ``func``, the top's worst endpoint in the flow
too. The sign-off of each level passes alone: the tile's Vt ECO at 900 MHz
keeps no cells on its port paths (only the 1 GHz grade's does, DR-18), and
took this path's slack from the tile's views once the top's placement
changed. It was not analysed further before the session landed.

Outcome
-------

Release 1.1 is **not** declared at 95d3272: the 900 MHz grade's six sign-off
runs pass but ``make checks`` fails on flat timing by 5.6 ps, and the 1 GHz
grade's checks and hand-off were not run in this session. Release 1.0
(a5cef8d) stays the released grade.

Pictures: runs/release_run_4_top.png (900 MHz top) and
runs/release_run_4_top_1g.png (1 GHz top), drawn by the final stage of this
run.
