Tile hold margin
================

The first routed tile met hold at FF by only 2.3 ps, and sign-off agreed to
the picosecond. Flat timing across the levels reads hold inside a block 4 to
6 ps worse, so this run rebuilt the tile (``make tile``) with hold repaired to
a margin of 20 ps in place of 10, and with nothing else changed. The
synthesis, floorplan and placement came out as before, so the two runs
differ from the tree on.

=============================== ============ ============
figure                          tile_route_1 tile_route_2
=============================== ============ ============
hold margin (ps)                10           20
hold buffers, tree              847          1,574
hold buffers, global route      70           73
cells (taps and fill aside)     24,216       24,946
utilization, routed             58.4%        59.4%
setup at SS, tree (ps)          +72.2        +55.5
setup at SS, global route (ps)  +42.6        +21.8
setup at SS, extracted (ps)     +62.8        +45.7
hold at FF, extracted (ps)      +2.3         +11.7
router markers                  0            0
clk mean arrival at SS (ps)     315          314
clk arrival spread at SS (ps)   297 to 347   296 to 347
worst clock slew at TT (ps)     23.8         23.5
=============================== ============ ============

The extra 10 ps of hold cost 730 buffers, 3% of the tile's cells, and 17 to
21 ps of setup. Utilization rose by a point, still within the routed
floorplan check's two points of 59%. Detailed routing took 26 minutes and
ended with no marker.

The figures are the flow's own, and sign-off has not been run on this tile
yet.
