Top sign-off, closed design and Vt ECO
======================================

Two whole runs on the routed top of run ``top_route_3``, with the tile of
``tile_route_3`` and its ECO run ``tile_vt_signoff_1``, at commit 54d9967,
side by side with six threads each::

   signoff run signoff/mlse.toml -j 6 --record      (top_signoff_5)
   signoff run signoff/mlse_vt.toml -j 6 --record   (top_vt_signoff_1)

   SIGNOFF PASS mlse: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS mlse_vt: 30 passed; not applicable: antenna, rebuilt, faults, record

``levels`` passes in both, since the tile's ECO run, whose GDS the top holds,
says PASS::

   levels  mlse_tile: build/signoff/mlse_tile_vt/report.json says PASS

The top's bench now also carries a commit cut by a ring reset and a
half-rounding case, and the tile is taken at the power of its own workload
(10.70 mW against 9.07 mW from the top's workload), so the top's power rose.
The drop did not move, because its worst points are at the reorder SRAMs.

======================================= ============== ============== =================
figure                                  top_signoff_3  top_signoff_5  top_vt_signoff_1
======================================= ============== ============== =================
design                                  Vt stage       closed         Vt ECO
setup at SS, func (ps)                  +31.2          +42.0          +31.2
setup at SS, shift (ns)                 +0.875         +0.894         +0.875
hold at FF, both modes (ps)             +16.1          +16.1          +16.1
power at the workload (mW)              134.1          147.4          147.1
of it in the macros (mW)                122.7          135.8          135.8
leakage at TT, cells and SRAMs (mW)     not recorded   1.076          1.046
IR drop VDD, VSS                        1.50%, 1.79%   1.49%, 1.79%   1.49%, 1.79%
lines, branches covered                 99.1%, 98.0%   99.1%, 98.1%   99.1%, 98.1%
mutants, all and control                26/30, 17/20   26/30, 17/20   26/30, 17/20
cells resized, moved, nets rerouted     n/a            n/a            4,104, 0, 0
======================================= ============== ============== =================

Every goal of the ECO run holds: no negative setup or hold slack in either
mode at SS, TT or FF (worst hold +16.1 ps at FF), the outline at 84,925 um²
and the throughput ratio 1. The frozen compare found no change beyond cell
masters. DRC and LVS are clean in both. Not run here: the project's own
checks, which ``make checks`` runs on the released databases.
