Tile sign-off with its own bench, closed design and Vt ECO
==========================================================

Two whole runs on the routed tile of run ``tile_route_3``, at commit 54d9967,
side by side with six threads each::

   signoff run signoff/mlse_tile.toml -j 6 --record      (tile_signoff_4)
   signoff run signoff/mlse_tile_vt.toml -j 6 --record   (tile_vt_signoff_1)

   SIGNOFF PASS mlse_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mlse_tile_vt: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

``mlse_tile`` is the closed database after the repair ECO, finished on its own
into ``closed/``. ``mlse_tile_vt`` is the same database after the Vt stage,
with the closed one as its ``[frozen]`` start.

What changed
------------

The earlier runs tested the tile's draw through the top's workload alone and
caught 11 of 20 control mutants. The tile now has its own bench of seven runs,
which judges both outputs in every cycle and drives gaps inside the drain,
resets in mid-window with a load in the first cycle after them, and
half-rounding and full-scale windows. With it the draw is caught at 27 of 30
and 14 of 20. The power figure now comes from the tile's own workload, windows
back to back at the maximum rate, so it is higher than the top's workload gave.

A first pair of runs at commit 8b9f0cc also passed. Its bench judged
``res_word`` from cycle c + 2 of the power-up reset, which 2 of 40 random
starts failed outside the sign-off command, so the bench was corrected and the
runs repeated.

Figures
-------

======================================= ============== ============== =================
figure                                  tile_signoff_2 tile_signoff_4 tile_vt_signoff_1
======================================= ============== ============== =================
design                                  Vt stage       closed         Vt ECO
setup at SS, func (ps)                  +25.0          +49.5          +25.0
hold at FF (ps)                         +12.7          +12.7          +12.7
power at the workload (mW)              9.07           10.97          10.70
leakage at TT (mW)                      0.029          0.0515         0.0284
static IR drop                          0.20%          0.21%          0.21%
lines, branches covered                 98.1%, 96.9%   100%, 100%     100%, 100%
mutants, all and control                26/30, 11/20   27/30, 14/20   27/30, 14/20
cells resized, moved, nets rerouted     n/a            n/a            3,696, 0, 0
======================================= ============== ============== =================

Every check passes in both runs, among them DRC, LVS, routing, setup and hold
in both modes at SS, TT and FF (all goals of the ECO run hold), clocks,
crossings, equivalence, gate-level simulation of both netlists and the frozen
compare. Not run here: the project's own checks, which ``make checks`` runs on
the released databases.
