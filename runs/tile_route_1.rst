First routed tile
=================

The tile went from placement through the clock tree, global and detailed
routing, fill and GDS (``make tile``), with SS and FF loaded together in every
stage after placement. The first run (``tile_route_0``) used the floorplan of
``tile_place_3`` and was made to try the new stages. It routed clean and met
setup and hold, but it ended at 52.0% utilization, against the 59% that the
tile is sized for. The tree, repair and hold buffers had grown the placed
area by 2.5%, where the floorplan allowed 16%::

   synthesized              2,960 um²
   scan and taps            3,178 um²   (x 1.074)
   after global route       3,259 um²   (x 1.025)

The tree-and-repair factor in the tile's settings was set to 1.03 from this
run, and the second run (``tile_route_1``) rebuilt the tile from synthesis on
the smaller core. It ended at 58.4%, which the routed floorplan check passes
(within 2 points of 59%). The tile is now 40.176 x 144.450 um, so the top's
outline shrinks with it.

The tree builder first stopped on its dummy loads with both corners loaded,
on a master that exists in the LEF::

   [ERROR CTS-0118] No phyiscal master cell found for dummy cell INVx3_ASAP7_75t_L.

The tree is built without dummy loads. The tile has nine clock gates, and the
builder balanced the gated branches within 50 ps of each other at SS without
help, so none were needed. Hold repair after the tree added 847 buffers,
and 70 more at global route.

================================ ================= =================
figure                           tile_route_0      tile_route_1
================================ ================= =================
die (um)                         42.3 x 153.4      40.2 x 144.5
cells (taps and fill aside)      24,067            24,216
utilization, routed              52.0%             58.4%
setup at SS, tree (ps)           +77.3             +72.2
setup at SS, global route (ps)   +44.1             +42.6
setup at SS, extracted (ps)      +56.1             +62.8
hold at FF, extracted (ps)       +4.3              +2.3
global route overflow            0                 0
router markers                   0                 0
clk mean arrival at SS / FF (ps) 321 / 168         315 / 165
clk arrival spread at SS (ps)    not measured      297 to 347
worst clock slew at TT (ps)      not measured      23.8
RVT / LVT / SLVT (%)             70.8 / 7.3 / 21.9 70.9 / 7.4 / 21.7
================================ ================= =================

Global routing used a quarter of the resources on M2 to M6 with no overflow
(M3 at 50%, M2 at 40%, M6 almost unused), and detailed routing took 20
minutes on eight threads, going from 6,451 markers after the first pass to
none.

The figures are the flow's own timing, on OpenROAD's extraction with the
platform's rules and the functional constraints with scan shift left free,
with both corners in one session. A sign-off run on ``tile_route_1`` gave the
same setup and hold slack to the picosecond, and passed placement, routing,
the grid, the drop (0.21%), DRC, LVS and every timing check in both modes::

   setup_slack_func_SS_ns 0.062765     hold_slack_func_FF_ns 0.002303
   port_skew_ns 0.029026               clock_slew_ps 23.781
   drc_violations 0                    router_violations 0

Hold at FF is only 2.3 ps over, less than the 4 to 6 ps by which hold inside
a block reads worse in flat timing, so the next run repairs hold with a
margin of 20 ps in place of 10.
