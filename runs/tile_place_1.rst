Tile placement at full size
===========================

The tile went through the flow's stages from synthesis to placement at full
size (``make build/mlse_tile/place.odb``), first on the RTL of commit 326e008
at D = 32 (``tile_place_1``) and again after D moved to 24 (``tile_place_2``).
Synthesis maps flops to RVT and logic to LVT, RVT and SLVT with ABC's speed
script, no adder map and a Kogge-Stone carry map. The core is sized from the
synthesized area with the plan's growth factors, so the outline is still an
estimate.

The first run asked whether this recipe meets the period before any tree or
repair beyond placement. It does, with about 100 ps to spare at SS, so the
delay-mapping script (more area and more SLVT) is not needed and the SLVT
share starts well under the cap. The worst paths are the per-state
recursion, as the plan requires. At D = 32 they ran from the decision
register through the branch choice, the add and the four-way compare into the
history register, and at D = 24 from one decision register back to another::

   Outline: cells 2960.2 um2, core target 6227.5 um2, die 42.336 x 153.360 um
   [INFO RSZ-0098] No setup violations found
   worst slack max 89.70
   tns max 0.00
   Startpoint: decision[2]_reg (rising edge-triggered flip-flop clocked by clk)
   Endpoint: decision[2]_reg (rising edge-triggered flip-flop clocked by clk)

================ ================== ==================
figure           tile_place_1       tile_place_2
================ ================== ==================
D                32                 24
die (um)         43.200 x 157.410   42.336 x 153.360
cells            24,330             22,961
cell area (um²)  3,265.9            3,099.4
utilization      50.3%              50.1%
WNS at SS (ps)   +109.7             +89.7
TNS (ps)         0                  0
RVT / LVT / SLVT 70.2 / 7.8 / 22.1% 69.4 / 7.7 / 22.9%
================ ================== ==================

Timing is with ideal clocks, placement parasitics, the SS corner alone and the
SDC's derates and uncertainty. Hold, the clock tree, routing and the growth
factors were not checked. The picture is the cell density of ``tile_place_1``.
