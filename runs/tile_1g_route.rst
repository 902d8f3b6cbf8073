Tile of the 1 GHz grade
=======================

The tile went through the flow at 1000 ps three times. The RTL is the
released one, since the loop trial (``loop_trial_1g``) found that cells
alone close both loops.

First pass: released settings
-----------------------------

``tile_1g_route_1`` ran with the released tile settings at 1000 ps, the port
budgets scaled to 40% and 50% of the period (400 ps and 500 ps), and the
outline solved with the released growth factors at the released width. It
was stopped in detailed routing, once global route had given its figures:

::

   place: worst slack max 11.45
   tree: setup at SS 10.5 ps (TNS 0.0), hold at FF 14.4 ps (TNS 0.0), hold at SS 40.0 ps
   global_route: setup at SS 8.0 ps (TNS 0.0), hold at FF 18.1 ps (TNS 0.0), hold at SS 45.9 ps

Both loops met the period after placement (recursion +15.3 ps at
``path[2]_reg``, second loop +44.6 ps at ``decision[0]_reg``, history select
+11.5 ps at ``chosen[59]_reg``), with 22.6% SLVT. Two findings stopped it.
The cells grew 1.118 times from synthesis to global route, against the
released 1.07 × 1.03, so the 142.83 um tile reached 60.5% utilization at
global route, over the 59% target. And the port paths took 160 ps from an
input pin and 159 ps to an output pin after placement, against budgets that
left them 400 ps and 300 ps of slack, which the tile's Vt stage would have
spent.

Second pass: tight budgets
--------------------------

``tile_1g_route_2`` took a tree and repair growth of 1.05, which gave a
40.176 × 145.800 um tile, a repair margin of 30 ps, the Vt stage's keep-out
of the port paths, and budgets of 740 ps in and 750 ps out, set to hold the
port paths near their placed delay. It was stopped after global route:

::

   tree: setup at SS -11.9 ps (TNS -18.0), hold at FF -30.4 ps (TNS -68.8), hold at SS -58.5 ps
   global_route: setup at SS -20.3 ps (TNS -35.3), hold at FF -30.1 ps (TNS -41.7), hold at SS -56.9 ps
   Startpoint: smp_load (input port clocked by clk)
   Endpoint: u_window_gate.u_icg
                                -20.3   slack (VIOLATED)
   Startpoint: win_start (input port clocked by clk)
   Endpoint: start_reg (rising edge-triggered flip-flop clocked by clk)
                                -30.1   slack (VIOLATED)

The word and window gates take their enables straight from ``smp_load`` and
``win_start``, and a gate's enable is due before the gated branch's clock,
which arrives ahead of the registers' mean. With 227 ps left inside the tile
these gates missed setup, and hold repair could not add delay on the input
paths without breaking the 30 ps setup margin.

Third pass: the grade's tile
----------------------------

``tile_1g_route_3`` lowers the input budget to 640 ps, which leaves the
input paths 327 ps, room for the gates and for hold buffers. Everything else
is as in the second pass.

::

   tree: setup at SS -5.3 ps (TNS -5.3), hold at FF 12.3 ps (TNS 0.0), hold at SS 25.4 ps
   global_route: setup at SS 16.9 ps (TNS 0.0), hold at FF 17.3 ps (TNS 0.0), hold at SS 46.7 ps
   eco_before: setup at SS 13.7 ps (TNS 0.0), hold at FF 14.8 ps (TNS 0.0), hold at SS 38.6 ps
   trial extracted before: worst setup 13.7 ps, recursion 50.3 ps, decision loop 62.6 ps, history 47.9 ps, SLVT 21.5%

The worst paths of the routed tile are now its output paths (``res_word``
registers to their pins, +13.7 ps at 750 ps of budget), and both loops have
50 ps or more. The figures of the last line come from
``scripts/loop_trial.tcl`` on ``route.odb`` and its extracted wires.

The ECO added 101 cells for hold and slew and routed in one attempt with no
marker. The Vt stage then kept the 980 cells of the port paths, swapped 1,700
others to RVT in its 60 rounds, and stopped at the round limit with
candidates left:

::

   eco_after: setup at SS 14.9 ps (TNS 0.0), hold at FF 19.0 ps (TNS 0.0), hold at SS 52.2 ps
   Vt: 980 cells on the port paths kept as they are
   Vt: 1700 cells swapped to RVT in 60 rounds, 979 left out
   vt_after: setup at SS 15.1 ps (TNS 0.0), hold at FF 19.0 ps (TNS 0.0), hold at SS 52.2 ps
   SLVT 21.4% (at most 32%), RVT 70.6% (at least 30%)      closed
   SLVT 18.1% (at most 32%), RVT 77.3% (at least 30%)      after the Vt ECO
   PASS utilization: routed 59.2% against 59%

The closed tile's TT leakage is 0.0530 mW and 0.0452 mW after the Vt ECO
(``scripts/vt_mix.py``). The first attempt of the Vt stage stopped on a
command that this OpenROAD lacks (``all_fanout``); the stage now collects the
port paths' cells with ``get_fanout`` and ``get_fanin``.

========================== ============= ============= =============
figure                     route_1       route_2       route_3
========================== ============= ============= =============
tile (um)                  40.176 ×      40.176 ×      40.176 ×
                           142.830       145.800       145.800
budgets in / out (ps)      400 / 500     740 / 750     640 / 750
setup at SS, tree (ps)     +10.5         −11.9         −5.3
setup at SS, global route  +8.0          −20.3         +16.9
hold at FF, global route   +18.1         −30.1         +17.3
utilization, global route  60.5%         58.8%         59.1%
SLVT, global route         21.0%         21.5%         21.5%
setup at SS, routed (ps)   not run       not run       +14.9 closed,
                                                       +15.1 Vt ECO
hold at FF, routed (ps)    not run       not run       +19.0
utilization, routed        not run       not run       59.2%
========================== ============= ============= =============
