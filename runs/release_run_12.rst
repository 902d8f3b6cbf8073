Release run 12: the 900 MHz top, hold repaired after the skew step
==================================================================

Release run 12 continues release runs 10 and 11 in their build folder,
from a clone of main at deec35e. Commits after 9283650 up to deec35e change
only documents, records and flow/eco_skew.sh, so every stage before the
top's ECO was kept: the tiles of release run 10 (f051893) and the 900 MHz
top's synthesis to routing of release run 10. Build and logs lay outside
the repository and are not committed.

Change since release run 11
---------------------------

- **deec35e**, flow: the top's skew step (flow/eco_skew.sh) runs its hold
  repair pass whenever hold at FF after the skew route is under the level's
  hold_margin (20 ps), not only when it is negative. In release run 11 the
  skew route read +1.6 ps with both corners, and the flat netlist check
  timed ``scan_in[4]`` into ``u_feeder.u_queue.stage_word[9]`` (a register
  on a moved leaf) at -0.1 ps at FF in both modes. The 1 GHz top moves no
  leaf, so the change does not reach it.

Build
-----

The new eco_skew.sh changes the top's ECO stamp. The ECO's passes and the
skew step of release run 11 were kept, since their inputs are unchanged,
and the new tail of flow/eco_skew.sh (the repair pass, ``ECO_PASS=skew``)
was run by hand at eight threads on release run 11's skewed, routed ECO,
with the level's variables as the Makefile sets them. A rebuild with
``make`` runs the whole ECO stage again, passes and skew step included.
Then ``make top`` (eight threads) built the Vt ECO, the final database
and GDS::

   eco_passskew_before: setup at SS 38.6 ps, hold at FF 1.6 ps, hold at SS 11.0 ps
   repair: 14 buffers for slew and capacitance, 65 hold buffers (61 endpoints under 20 ps)
   ECO: 79 instances new, resized or moved, 1,366 nets routed again, 0 DRC
   eco_after: setup at SS 33.2 ps, hold at FF 18.8 ps, hold at SS 40.8 ps
   Vt ECO: 5,944 cells swapped, setup at SS 36.1 ps, hold at FF 18.6 ps
   final: 29,247 cells, utilization 64.6%, RVT 94.3%, LVT 1.4%, SLVT 4.3%, overflow 0, DRC 0

Sign-off
--------

The record runs (``--only FIGURES --record``) wrote the figures that the
repair had moved (setup -5.4 ps, hold +17.2 ps) to runs/signoff.csv. The
whole runs of both designs started at the same time beside them::

   SIGNOFF PASS mlse: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS mlse_vt: 32 passed; not applicable: antenna, rebuilt        (--release)

Both ran 2 h 12 min at ``-j 3``, beside the two record runs at ``-j 2`` and
then ``make -k checks`` at four threads.

================================= ========== ===========
figure                            mlse       mlse_vt
================================= ========== ===========
setup at SS (ps)                  +33.2      +36.1
hold at FF (ps)                   +18.8      +18.6
port skew, func SS (ps)           52.2       52.2
clock slew at TT (ps)             43.6       43.6
power at the workload (mW)        149.9      149.6
TT leakage (mW)                   1.088      1.048
cells, placed                     29,247     29,247
utilization                       64.6%      64.6%
IR drop, worst rail               1.785%     1.785%
lines, branches covered           99.6%,     99.1%,
                                  99.4%      97.8%
mutants, control mutants          86.7%, 85% 86.7%, 85%
cells resized by the Vt ECO                  5,944
================================= ========== ===========

Port skew is 52.2 ps against sign-off's 55.55 ps (5% of the period), from
56.7 ps before the skew step. The top's clock slew at TT rose to 43.6 ps
(29.8 ps in the 1 GHz top), under the 60 ps limit: the two moved leaves
each drive their registers from a buffer one level higher up the tree.

Checks and hand-off
-------------------

``make -k checks`` ran while the whole sign-off runs were still going, so
``check-ir`` failed for want of mlse_vt's report (``ir_share: FAIL (no
report ...)``). Every other check passed. ``make check-ir`` after the
sign-off runs passed::

   rail          mlse  mlse_tile     sum  result
   VDD         1.498%     0.212%  1.710%  PASS
   VSS         1.785%     0.239%  2.024%  PASS

Flat timing across the levels (``check-flat-timing``), the -0.1 ps miss of
release run 11 gone::

   mode   corner  setup ps   hold ps  result
   func   SS          33.8      38.9  PASS
   func   FF         297.5       9.1  PASS
   shift  SS         719.2      38.9  PASS
   shift  FF         911.0       9.1  PASS

The worst flat setup path is inside a tile (``u_coef.earlier_weight[0]`` to
``u_coef.history[318]``), and the worst flat hold path is
``eq_sample[46]`` into ``u_feeder.u_queue.stage_word[46]``. Scan shift (6
chains of the top, 22,521 flops; 4 of the tile, 2,429), Vt mix (tile SLVT
14.6%, RVT 82.2%; top SLVT 4.3%, RVT 94.3%), four-state, the 12 bench runs
on the assembled final netlists, pin order, hand-off SDC, the gate-enable
mutants, the view edges and the routed floorplan passed. ``make handoff``
then passed (rc=0).

The Vt shares of the closed databases in the README were read by hand with
``scripts/vt_mix.py --report-only`` on each closed/final.odb of both grades
in the same folder.

Picture: runs/release_run_12_top.png (the 900 MHz top's final database).
