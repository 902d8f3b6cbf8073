Clean build of 2bcd94c and sign-off of both levels
===================================================

What was run
------------

1. A clean clone of commit 2bcd94c (the ECO's route in sessions of its own),
   an empty build folder and an empty HOME::

      make tile top NUM_CORES=8          00:40 to 02:59 UTC, 2 h 19 min
      make -j 2 signoff NUM_CORES=7      02:59 to 03:38 UTC, 39 min

   ``make tile top`` passed. Both tile designs gave SIGNOFF PASS. Both top
   designs gave SIGNOFF FAIL on one item each, and on nothing else::

      SIGNOFF PASS mlse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
      SIGNOFF PASS mlse_tile_vt: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
      SIGNOFF FAIL mlse (not signed off): 29 passed; failed: routing; not applicable: frozen, antenna, rebuilt, faults
              fail pending/*: nothing fails under the pending row mlse:routing: remove the row
      SIGNOFF FAIL mlse_vt (not signed off): 30 passed; failed: routing; not applicable: antenna, rebuilt, faults
              fail pending/*: nothing fails under the pending row mlse_vt:routing: remove the row

   The two rows had listed the top's stalled ECO route, which 2bcd94c
   mends; the commit left them in the pending list. Because sign-off
   stopped there, ``make checks`` did not run.

2. Commit e86bce5 empties the pending list and changes nothing else. In the
   same folder, on a checkout of e86bce5::

      make -j 2 signoff NUM_CORES=7      03:38 to 04:28 UTC, 50 min

   No flow stage ran again: the pending list is not an input of any stage,
   and every stage's stamp was unchanged. The four sign-off runs and
   ``make checks`` then gave the results below.

This is therefore not one uninterrupted ``make signoff`` at one commit, and
release 1.0 is not declared on it.

The ECO's route
---------------

The tile's ECO routed in one attempt (98 cells changed, 1,874 nets routed
again, 0 markers; setup +49.5 ps, hold +12.7 ps). Its ``eco.odb`` is byte
for byte the one that the single-session stage made before, and so are its
``vt.odb``, ``final.odb``, ``final.v`` and closed ``final.odb`` (compared
with the build of record, whose tile databases ``tile_signoff_5`` and
``tile_vt_signoff_2`` judged). The top's ECO stopped in its first
attempt with DRT-1231 at ``u_feeder.u_seeds.entry[11][7]_reg/SI``, as in
every run since the rebuild, and the second attempt, in a new session, routed
with 0 markers (334 cells changed, 4,788 nets routed again; setup +45.8 ps
at SS and hold +14.7 ps at FF on the wires extracted after it). The Vt ECO
then swapped 3,748 cells, with no slew or capacitance violator before or
after.

Repeatability
-------------

Side by side, ``make top NUM_CORES=8`` in the build of record, from the
databases of runs/rebuild_2.rst, redid the tile's ECO and the top from its
ECO on. Its top ``route.odb``, ``eco.odb``, ``vt.odb``, ``final.odb`` and
``final.v`` are byte for byte those of the clean build, and so is the
tile's ``eco.odb``.

Results
-------

::

   SIGNOFF PASS mlse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mlse_tile_vt: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mlse: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS mlse_vt: 31 passed; not applicable: antenna, rebuilt, faults

``mlse_tile_vt`` and ``mlse_vt`` ran with ``--release``. The ``record`` check
passed in all four: every main figure lies within 2% of runs/signoff.csv
(for a slack, 2% of the period), so that file was not written again.

================================= =============== =============== =============== ===============
figure                            mlse_tile       mlse_tile_vt    mlse            mlse_vt
================================= =============== =============== =============== ===============
setup at SS (ps)                  +49.5           +25.0           +45.8           +44.9
hold at FF (ps)                   +12.7           +12.7           +14.7           +14.7
power at the workload (mW)        10.97           10.70           147.37          147.16
TT leakage (mW)                   0.0515          0.0284          1.076           1.049
cells, placed                     25,044          25,044          27,910          27,910
cells resized by the Vt ECO                       3,696                           3,748
wire (um)                         110,298         110,298         246,573         246,573
IR drop, VDD / VSS                0.21% / 0.19%   0.21% / 0.19%   1.49% / 1.79%   1.49% / 1.79%
coverage, lines / branches        100% / 100%     100% / 100%     99.1% / 98.1%   99.1% / 98.1%
mutants, all / control            27/30, 14/20    27/30, 14/20    26/30, 17/20    26/30, 17/20
================================= =============== =============== =============== ===============

The top's mutant survivors are the seven that doc/verification.rst lists.

``make checks`` (part of the same ``make signoff``) passed every check:

- scan shift through every chain: the tile's 4 (2,425 of 2,425 scan flops)
  and the top's 6 with the tiles' in series (22,496 of 22,496);
- four-state: 2,537 ``clk`` and 282 ``ring_clk`` cycles, no unknown on
  ``det_valid`` or ``ring_out_valid``;
- Vt mix: tile SLVT 11.3%, RVT 86.6%; top SLVT 4.8%, RVT 93.6%; the top's
  own cells 0.0169 mW of TT leakage and its SRAMs 1.0312 mW;
- flat timing across the levels: setup +25.0 ps at SS and hold +12.7 ps at
  FF in both modes;
- IR shares: VDD 1.705% and VSS 1.983% of the 3% budget;
- the bench on the assembled final netlists: 12 of 12 runs, none left out;
- pin order: 181 pins in the interface's order;
- hand-off SDC: equal to the flow's to 0.001 ps in both modes (func setup
  44.923 ps and hold at SS 34.095 ps; shift 875.695 and 54.618 ps);
- gate-enable mutants: 10 of 10 caught by the gate-rule assertions.

The Vt mix of the two closed designs was run by hand in the same folder
(``scripts/vt_mix.py`` on ``closed/final.odb``): tile SLVT 21.0% and RVT
71.9%, top SLVT 13.4% and RVT 80.2%, the top's own cells 0.0407 mW.

After that, ``make handoff NUM_CORES=8`` in the same folder at e86bce5
built the top's LEF and its SS and FF Liberty views (one corner in each
session) and listed every hand-off file; its pin-order and hand-off SDC
checks passed again with the same figures. The first entry of the
``det_valid`` clock-to-output table is 840 ps in the SS view and 425 ps in
the FF view.
