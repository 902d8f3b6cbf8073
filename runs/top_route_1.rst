First routed top
================

The top was rebuilt from synthesis on the views of the routed tile
(``tile_route_1``) and taken through its own tree, global and detailed
routing, fill and GDS (``make top``). The smaller tile made the die
412.128 x 206.064 um, with tiles every 50.160 um and a 55.5 um strip. It
routed clean and its GDS holds the eight tiles' layouts, with the eight SRAMs
left as black boxes, since the kit has no layout for them::

   Stream: fakeram_256x64 has no GDS and stays a black box
   Stream: fakeregfile_128x64 has no GDS and stays a black box
   Stream: wrote build/mlse/final.gds, 176 cells, 0 errors

Before the tree, the SRAMs' clock pins are taken off the net, and after it
each SRAM gets a buffer of its own, driven from the net above the nearest
leaf of the register tree. The tree builder then balances the tiles alone,
against the insertion delay in their Liberty views (250 to 314 ps for a
rising edge at SS). It delayed the register tree by a chain of eight buffers
to meet them, so at global route the tile pins are clocked at 304 to 338 ps
and the top's flops at a mean of 631 ps at SS, with the tiles' own flops near
the same time. In a scratch run where the SRAM pins were hung directly on the
nearest leaf net, one SRAM was clocked 135 ps after the mean. With buffers of
their own they sit 30 to 55 ps after the mean at global route. The hold
buffers fell only from 3,019 to 2,937 in the scratch runs, since the worst
misses are set by the SRAMs' own 50 ps hold time, and in this run hold repair
after the tree added 2,786.

Two faults were left by this run::

   final: setup at SS 57.2 ps (TNS 0.0), hold at FF -10.1 ps (TNS -21.6)
   Startpoint: eq_sample[1] (input port clocked by clk)
   Endpoint: u_feeder.u_queue.slot_data[1]_reg                      -10.1

Hold at global route had been +6.3 ps at FF, and the extracted clock tree came
out 57 ps faster than the estimate, which moved the mean arrival that the
input delays count from. Three input ports miss, ``eq_sample[0]``,
``eq_sample[1]`` and ``eq_valid``. The next run repairs hold with a margin of
20 ps at both levels. The tree builder also clustered the tile clock pins in
fours on long wires, which left a slew of up to 128 ps at TT on the clock pin
of ``u_tile4``, against a limit of 60 ps. The next run gives the tiles tree
buffers of their own.

=================================== ============
figure                              top_route_1
=================================== ============
die (um)                            412.1 x 206.1
cells (taps and fill aside)         26,180
setup at SS, placement (ps)         +21.1
setup at SS, tree (ps)              +47.4
setup at SS, global route (ps)      +17.4
setup at SS, extracted (ps)         +57.2
hold at FF, global route (ps)       +6.3
hold at FF, extracted (ps)          -10.1
hold buffers                        3,048
global route overflow               0
router markers                      0
clk mean arrival at SS / FF (ps)    574 / 301
port registers from the mean, TT    -25.6 ps at worst
tile clock pin slew at TT (ps)      41 to 128
RVT / LVT / SLVT (%)                79.3 / 6.4 / 14.3
=================================== ============

Global routing used under 8% of M2 to M7, and detailed routing took 38
minutes on eight threads, from 7,533 markers after the first pass to none.
The routed floorplan check passes (channels 9.98 um, 16 macros facing their
logic, two top chains and four chains through the tiles, signals up to M7).
All figures are the flow's own, with the tiles and SRAMs timed by their
Liberty views, so they leave out paths inside the tiles, and the SRAMs have
only a typical view. No sign-off run was made on this database.
