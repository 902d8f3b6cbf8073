The 900 MHz grade signed off again on the grade-aware flow
==========================================================

Release 1.0 (commit a5cef8d, run ``release_run_3``) was built by the flow of
that commit. Commit 3fd4de0 and later made the period, the tile's port
budgets, the outline rules and the Vt stage's port keep-out settings of one
flow for both grades; the tile rebuilt on it was byte for byte the released
one (runs/grade_flow_900.rst), but the top had not been rebuilt and neither
level had been signed off again. This run rebuilds the 900 MHz grade on that
flow and signs it off.

What was run
------------

One build folder, first in a clean clone with an empty HOME, then moved
beside a checkout of commit b380376; the flow's files are the same at
commits 15f67f2 and b380376:

- at commit 3fd4de0, ``make tile top NUM_CORES=8``: the tile to its ECO and
  the top's synthesis (runs/grade_flow_900.rst);
- at commit 15f67f2, ``make tile top NUM_CORES=6``: the tile's Vt stage and
  everything after it, then the top from its floorplan to its global route,
  stopped in its detailed route;
- at commit b380376, ``make build/mlse/eco.odb NUM_CORES=8``, then
  ``make top NUM_CORES=8``: the top's detailed route and every stage after
  it. Each earlier stage's stamp found its inputs unchanged.

- Sign-off of the four designs, side by side in pairs::

     signoff run signoff/mlse_tile.toml -j 3
     signoff run signoff/mlse_tile_vt.toml --release -j 3
     signoff run signoff/mlse.toml -j 5
     signoff run signoff/mlse_vt.toml --release -j 5

- The project's checks (``make checks``) on the same databases and runs.

The top's ECO route stopped once with DRT-1231 at
``u_feeder.u_seeds.entry[11][7]_reg/SI`` and routed in its second session,
as in every build since runs/rebuild_2.rst; runs/eco_access.rst finds the
cause.

Results
-------

::

   SIGNOFF PASS mlse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mlse_tile_vt: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mlse: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS mlse_vt: 31 passed; not applicable: antenna, rebuilt, faults

The ``record`` check of each run compared its figures with those that
release 1.0 recorded in runs/signoff.csv and passed (17 of 17 at the tile,
19 of 19 at the top). The figures, equal to release 1.0's:

================================= =========== ============ =========== ===========
figure                            mlse_tile   mlse_tile_vt mlse        mlse_vt
================================= =========== ============ =========== ===========
setup at SS, func (ps)            +49.5       +25.0        +45.8       +44.9
hold at FF, both modes (ps)       +12.7       +12.7        +14.7       +14.7
power at the workload (mW)        10.97       10.70        147.37      147.16
TT leakage (mW)                   0.0515      0.0284       1.076       1.049
cells, placed                     25,044      25,044       27,910      27,910
IR drop, worst rail               0.212%      0.210%       1.789%      1.789%
================================= =========== ============ =========== ===========

The top's ECO summary (``eco_summary.txt``) reads as release 1.0's: setup
+45.8 ps and hold +14.7 ps after the ECO, no marker, and the Vt stage leaves
SLVT at 4.8%. The top's layout picture (``final.png``) is byte for byte
``release_run_3_top.png``, so no new picture is committed.

The project's checks, ``make checks`` on the same databases and runs (in two
parts, the flat timing and IR shares once the top's sign-off runs were
done):

=========================== ======================================================
check                       result
=========================== ======================================================
scan shift, tile            PASS: 4 chains, 2,425 of 2,425 scan flops
scan shift, top             PASS: 6 chains, 22,496 of 22,496 scan flops
four-state                  PASS: 2,537 clk and 282 ring_clk cycles
Vt mix, tile and top        PASS both: SLVT 11.3% and 4.8%, RVT 86.6% and 93.6%
flat timing                 PASS: func +25.0 ps setup at SS, +12.7 ps hold at FF; shift +875.7 and +12.7 ps
IR shares                   PASS: VDD 1.495% + 0.210%, VSS 1.789% + 0.194%
assembled bench             PASS: 12 of 12 runs on both levels' final netlists
pin order                   PASS: 181 pins
hand-off SDC                PASS: within 1.0 ps of the flow's in both modes
gate-enable mutants         PASS: 10 of 10 caught by the gate assertions
routed tile and top         PASS both: tile 59.5% against 59%, channels 9.98 um
=========================== ======================================================

