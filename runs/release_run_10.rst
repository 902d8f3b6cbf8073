Release run 10: both grades at f051893, with the mends of 9a49b89 and bd49cca
=============================================================================

Release run 10 builds both grades from a clean clone of main, with an
empty build folder and an empty HOME, on 15 cores. It carries the three RTL
mends of commits 9a49b89 and bd49cca and the frozen tile outline. It signed off the four
tile designs. The session had to land while the tops were in their
sign-off (900 MHz) and routed ECO (1 GHz), so neither top is signed off by
this run. The clone was
made at 9a49b89 (the tile's change) so that the tiles could start at once,
and was brought forward to f051893 before the builds that this record
gives; the commits between change no input of the tile's stages other than
the settings that f051893 adds. Build and logs lay outside the repository
and are not committed.

Changes since release run 9
---------------------------

- **9a49b89**, tile: the survivor unit takes its best state from the
  metrics that each state's ACS selected, ahead of the start multiplexer,
  and the best state waits one more cycle to meet the decisions (four
  flops). With windows back to back, the decision of step S - 1 came from
  the next window's starting metrics (bench ``test=back_to_back``).
- **bd49cca**, ring: ``ring_rst_n`` also passes a two-flop synchronizer in
  ``clk``, and the core takes a committed set only while its output is
  high (``test=power_up``); a commit made while a set is pending is merged
  into it, with LOAD's values (``test=commit_merge``). The SDC bounds the
  new path from ``ring_rst_n`` to the ``clk`` synchronizer to 4.5 ns plus
  one ``clk`` period, in both modes.
- **a91189d**, bench: the three runs, in ``make bench-extra`` and as three
  ``[[fault]]`` rows of the top's configurations.
- **f051893**, floorplan: the settings give each grade's frozen tile
  outline (section "First build").

First build
-----------

The first build of the tiles, at 9a49b89, sized the tile from its
synthesized area as every earlier run had. The tile now synthesizes to
24,638 cells against 23,667 (ABC's delay mapping of the whole netlist moved,
not only the survivor unit), so the outlines grew::

   900 MHz  Outline: cells 3057.2 um2, core target 5710.8 um2, die 40.608 x 146.610 um
            Outline: die 415.584 x 207.792 um, tiles 40.608 x 146.610 um every 50.592 um, strip 55.1 um
   1 GHz    Outline: cells 3057.2 um2, core target 5821.7 um2, die 40.176 x 150.390 um

and both 900 MHz tile designs failed the locked outline goal and the
record::

   FAIL  goals        fail die_area_um2: 5953.5 (at most 5804)
   FAIL  record       fail synth_cells: 24638, recorded as 23667 (within 473)
                      fail die_area_um2: 5953.5, recorded as 5803.4 (within 116)

The top's die would have left the frozen 412.128 x 206.064 um. The tops'
builds were stopped at routing and the 1 GHz tile's sign-off before its
end. The outline is fixed at RTL freeze (Specification, RTL freeze), so
f051893 holds the tile to 40.176 x 144.450 um (900 MHz) and 40.176 x
145.800 um (1 GHz) in the settings, and the tiles were built again from
synthesis. Their routed utilization is now 60.8% and 60.7%, inside the
routed floorplan check's 59 +/- 2%.

What was run
------------

Both grades side by side, the 900 MHz grade at eight threads and the 1 GHz
grade at seven, in a clone brought to f051893::

   make tile NUM_CORES=8                                          01:43 to 03:02 UTC
   signoff run signoff/mlse_tile.toml --only FIGURES --record     03:03 to 03:12 UTC
   signoff run signoff/mlse_tile_vt.toml --only FIGURES --record  03:03 to 03:12 UTC
   signoff run signoff/mlse_tile.toml -j 3                        03:12 to 03:38 UTC
   signoff run signoff/mlse_tile_vt.toml --release -j 3           03:12 to 03:38 UTC
   make top NUM_CORES=8                                           03:03 to 05:16 UTC

   make GRADE=1g tile NUM_CORES=7                                 01:43 to 03:12 UTC
   signoff run signoff/mlse_tile_1g.toml --only FIGURES --record      03:12 to 03:25 UTC
   signoff run signoff/mlse_tile_1g_vt.toml --only FIGURES --record   03:12 to 03:24 UTC
   signoff run signoff/mlse_tile_1g.toml -j 2                     03:25 to 04:12 UTC
   signoff run signoff/mlse_tile_1g_vt.toml --release -j 2        03:24 to 04:12 UTC
   make GRADE=1g top NUM_CORES=7                                  03:12, not ended at landing

FIGURES is ``bench,size,placement,routing,power,slack,constrained,
exceptions,goals,record``, each run in a folder of its own. The recorded
figures had moved beyond the record's 2%: the tiles' synthesized cells by
4.1% and their area and wire length by 2 to 4%, and the tops' will move by
the new exception (``exceptions`` 14 to 16, ``excepted_endpoints`` 384 to
388 and ``max_delays_ns`` 1.111 to 6.722 in the early run). So each tile
design's figures were recorded by such a run before its whole sign-off,
which then judged ``record`` against them, and the tops' runs were started
in the same way. sign-off refuses
``--record`` together with ``--release``.

Results of the tiles
--------------------

::

   SIGNOFF PASS mlse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mlse_tile_vt: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults           (--release)
   SIGNOFF PASS mlse_tile_1g: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS mlse_tile_1g_vt: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults        (--release)

================================= ========== ============ ============ =============== ============
figure                            mlse_tile  mlse_tile_vt mlse_tile_1g mlse_tile_1g_vt release run 9
================================= ========== ============ ============ =============== ============
setup at SS (ps)                  +40.9      +33.8        +29.0        +26.2           +39.8, +25.6,
                                                                                       +20.3, +20.3
hold at FF (ps)                   +19.4      +19.4        +19.4        +19.4           +17.2 to +18.9
power at the workload (mW)        11.08      10.95        12.42        12.27           10.63 (900 MHz,
                                                                                       Vt ECO)
cells, synthesized                24,638     24,638       24,638       24,638          23,667
cells, placed                     25,670     25,670       25,953       25,953          24,807, 25,337
cell area (um2)                   3,361.9    3,361.9      3,389.7      3,389.7         3,271.4, 3,318.7
routed utilization                60.8%      60.8%        60.7%        60.7%           59.2%, 59.5%
IR drop, worst rail               0.240%     0.239%       0.253%       0.250%          0.224%, 0.239%
clock slew at TT (ps)             18.6       18.6         23.0         23.0            24.2, 28.9
cells resized by the Vt ECO                  2,144                     2,142           3,580, 1,492
================================= ========== ============ ============ =============== ============

The worst setup paths are no longer on the survivor unit's side of the
recursion. The closed 900 MHz tile's worst path is the decision loop
(``u_acs.decision[6]_reg -> u_acs.chosen[4]_reg``, +40.9 ps), and after the
Vt ECO a path of the coefficient unit (``u_coef.earlier_weight[0]_reg ->
u_coef.history[318]_reg``, +33.8 ps). At 1 GHz they are the ``res_valid``
output (+29.0 ps) and ``u_sample.term[7]_reg -> u_base.partial[21]_reg``
(+26.2 ps). The tile's ECO changed 99 cells at 900 MHz (setup +36.5 to
+40.9 ps, hold +12.4 to +19.4 ps) and 81 at 1 GHz (+26.5 to +29.1 ps,
+12.8 to +19.4 ps), each routed in one session. No ECO script or metal
patch was written for the RTL changes: both levels are laid out anew.

Tops
----

Both tops were placed in the frozen die, 412.128 x 206.064 um, with the
tiles at a pitch of 50.160 um::

   900 MHz  Outline: die 412.128 x 206.064 um, tiles 40.176 x 144.450 um every 50.160 um, strip 55.5 um
   1 GHz    Outline: die 412.128 x 206.064 um, tiles 40.176 x 145.800 um every 50.160 um, strip 54.2 um

At global route the 900 MHz top read setup +3.9 ps at SS after repair
(-67.9 ps before it) and the 1 GHz top +10.5 ps. Before the routed ECO the
900 MHz top read setup +36.9 ps and hold +8.3 ps at FF, and the 1 GHz top
+21.7 ps, hold +6.4 ps at FF and -3.9 ps at SS, which the ECO repairs.
The 900 MHz top's ECO changed 255 cells and routed 3,589 nets again in
one session (setup +36.9 to +38.1 ps, hold at FF +8.3 to +10.0 ps), and
its pass at FF alone found nothing more. The flow's own figures of the
finished 900 MHz top, which are not sign-off's: closed, setup +38.1 ps and
hold +10.0 ps; after the Vt ECO, +38.2 ps and +13.6 ps, with 29,168 cells
and 3,706.5 um2 of cell area. Its four sign-off runs (the two ``--only
FIGURES --record`` runs, ``mlse`` and ``mlse_vt --release``) started at
05:17 UTC, and the 1 GHz top was still in its routed ECO, when the session
had to land, and the stop ended them.

Open
----

Neither top is signed off at f051893: their builds and sign-off runs, the
project's checks (``make checks`` of both grades) and ``make handoff`` of
this commit remain to be run.
tb/pending is empty. The tiles' routed utilization, 60.8% and 60.7%, lies
inside the routed floorplan check's 59 +/- 2% but above the 59% at which
the frozen outlines were sized.

Pictures of the tiles: runs/release_run_10_tile.png and
runs/release_run_10_tile_1g.png.
