Survivor depth from the first tile synthesis
============================================

The plan sets D to the allowed value whose tile comes nearest 22,000 cells at
the first synthesis. The tile RTL of commit 326e008 was synthesized three
times with the flow's synthesis stage (``flow/synth.tcl`` with the tile's
settings, SS libraries, flops RVT, logic LVT, RVT and SLVT), changing only
``SURVIVOR_DEPTH`` in a copy of the package.

===== ======== ======= =========== ===================================
D     cells    flops   area (um²)  payload decisions per cycle
===== ======== ======= =========== ===================================
24    23,667   2,425   2,960       7.25
32    25,103   2,561   3,120       7.00
40    25,335   2,697   3,160       6.75
===== ======== ======= =========== ===================================

D = 24 comes nearest, so the package sets it, and every figure after this run
is at D = 24. All three counts lie above the plan's 22,000, by 8 to 15%. The
counts include the tie cells and buffers that Yosys leaves and no scan flops.
The step from 32 to 40 is smaller than the one from 24 to 32 because ABC maps
each netlist afresh, so the differences carry a few hundred cells of noise.

The tile engineer's own synthesis of the same RTL at D = 32 with a Booth
multiplier map gave 21,829 cells, so the recipe moves the count by about 15%.
The flow's recipe is the one that counts here.
