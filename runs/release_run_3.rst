Release 1.0: clean build and sign-off of a5cef8d
=================================================

What was run
------------

A clean clone of commit a5cef8d, an empty build folder and an empty HOME,
one script that ran the two make commands back to back with no edit, no
restart and no other checkout between them::

   make tile top NUM_CORES=8          05:00 to 07:15 UTC, 2 h 15 min
   make -j 2 signoff NUM_CORES=7      07:15 to 07:59 UTC, 44 min
   make handoff NUM_CORES=8           08:04 to 08:06 UTC, 2 min

Both make commands ended with code 0. ``make signoff`` ran the four sign-off
runs, ``mlse_tile_vt`` and ``mlse_vt`` with ``--release``, and then
``make checks``. ``make handoff`` then ran in the same folder, on the same
checkout.

In ``make tile top`` the tile took 45 minutes and the top 90, of which the
top's ECO took 43 minutes: its first route attempt stopped with DRT-1231 at
``u_feeder.u_seeds.entry[11][7]_reg/SI``, as in every top build since the
rebuild, and the second attempt, in a new session, routed with 0 markers
(334 cells changed, 4,788 nets routed again). The tile's ECO routed in one
attempt (98 cells changed, 1,874 nets routed again, 0 markers).

Results
-------

::

   SIGNOFF PASS mlse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mlse_tile_vt: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mlse: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS mlse_vt: 31 passed; not applicable: antenna, rebuilt, faults

No check was left not run in any of the four reports. The ``record`` check
passed in all four: every main figure lies within 2% of runs/signoff.csv
(for a slack, 2% of the period), so that file was not written again.

================================= =============== =============== =============== ===============
figure                            mlse_tile       mlse_tile_vt    mlse            mlse_vt
================================= =============== =============== =============== ===============
setup at SS (ps)                  +49.5           +25.0           +45.8           +44.9
hold at FF (ps)                   +12.7           +12.7           +14.7           +14.7
power at the workload (mW)        10.97           10.70           147.37          147.16
cells, placed                     25,044          25,044          27,910          27,910
cell area (um²)                   3,288.6         3,288.6         3,590.2         3,590.2
wire (um)                         110,298         110,298         246,573         246,573
TT leakage (mW)                   0.0515          0.0284          1.076           1.049
cells resized by the Vt ECO                       3,696                           3,748
IR drop, worst rail               0.21%           0.21%           1.79%           1.79%
coverage, lines / branches        100% / 100%     100% / 100%     99.1% / 98.1%   99.1% / 98.1%
mutants, all / control            27/30, 14/20    27/30, 14/20    26/30, 17/20    26/30, 17/20
================================= =============== =============== =============== ===============

``make checks`` (part of the same ``make signoff``) passed every check:

- scan shift through every chain: the tile's 4 (2,425 of 2,425 scan flops)
  and the top's 6 with the tiles' in series (22,496 of 22,496);
- four-state: 2,537 ``clk`` and 282 ``ring_clk`` cycles, no unknown on
  ``det_valid`` or ``ring_out_valid``;
- Vt mix: tile SLVT 11.3%, RVT 86.6%; top SLVT 4.8%, RVT 93.6%; TT leakage
  of the tile's cells 0.0290 mW, of the top's own cells 0.0169 mW and of its
  SRAMs 1.0312 mW;
- flat timing across the levels: setup +25.0 ps at SS and hold +12.7 ps at
  FF in both modes;
- IR shares: VDD 1.705% and VSS 1.983% of the 3% budget;
- the bench on the assembled final netlists: 12 of 12 runs, none left out
  (257 s);
- gate-enable mutants: 10 of 10 caught by the gate-rule assertions;
- pin order: 181 pins in the interface's order;
- hand-off SDC: equal to the flow's to 0.001 ps in both modes (func setup
  44.923 ps and hold at SS 34.095 ps; shift 875.695 and 54.618 ps).

The Vt mix of the two closed designs was run by hand in the same folder
after ``make handoff`` (``scripts/vt_mix.py`` on each ``closed/final.odb``):
tile SLVT 21.0% and RVT 71.9%, top SLVT 13.4% and RVT 80.2%, TT leakage of
the top's own cells 0.0407 mW.

``make handoff`` built the top's LEF and its SS and FF Liberty views (one
corner in each session), passed its pin-order and hand-off SDC checks again
with the same figures, and listed every hand-off file.

Repeatability
-------------

All 51 files compared are byte for byte those of ``release_run_2`` (a clean
build of 2bcd94c, whose flow inputs are those of a5cef8d): every stage's
``.odb`` of both levels, closed and final, the closed and final netlists,
the tile's LEF and Liberty views, the top's LEF and Liberty views, the
hand-off SDC files and the pin table. The four GDS files (closed and final,
each level), compared record by record, differ only in the date fields of
their library and structure records (188 of 10,956,151 records in the top's
final GDS), and the two SPEF files only in their ``*DATE`` line. The
layout picture that the final stage draws, runs/release_run_3_top.png, is
byte for byte the picture of ``release_run_2``.
