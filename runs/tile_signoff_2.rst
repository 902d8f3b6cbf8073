Tile sign-off on the ECO and Vt database
========================================

``signoff run signoff/mlse_tile.toml --record`` on the routed tile of run
``tile_route_3`` (commit 4ec63e9, with the rst_n exception and the
deferred-commit and learn_gap runs of the bench)::

   SIGNOFF OPEN mlse_tile (not signed off): 25 passed; open: mutants; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

======================================= ============== ==============
figure                                  tile_signoff_1 tile_signoff_2
======================================= ============== ==============
setup at SS (ps)                        +62.8          +25.0
hold at FF (ps)                         +2.3           +12.7
power at the workload (mW)              9.19           9.07
leakage at TT (mW)                      0.053          0.029
static IR drop                          0.21%          0.20%
utilization                             58.4%          59.5%
cells, placed                           24,216         25,044
control mutants caught                  11 of 20       11 of 20
======================================= ============== ==============

Every check but the control mutants passes, among them DRC, LVS, routing,
setup and hold in both modes at SS, TT and FF, clocks, crossings, gate-level
simulation, equivalence, coverage (98.1% of lines, 96.9% of branches), power
and IR drop. The control mutants stay open, with the reason in
signoff/pending: the survivors only change when gated registers are clocked,
and the proof that would set them aside does not finish at this size.

The first run of this database, without ``--record``, failed only the record
check, because runs/signoff.csv still held the figures of ``tile_signoff_1``.
