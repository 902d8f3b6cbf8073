Top ECO, Vt recovery and the rebuilt tile
=========================================

This run rebuilt the top from a clean build folder (``make top`` at commit
4d76578) on the tile of ``tile_route_3``, with the settings of
``top_route_2`` and the two new stages after detailed routing. The whole
build took one hour, 21 minutes of it in detailed routing.

The tile's Vt stage slowed its port paths, so the top's setup at global
route fell from +53.4 to +12.2 ps, and came back to +36.4 ps once
extracted. Hold at FF on the extracted top was +6.0 ps before the ECO, so
the one miss of ``top_route_2`` did not return here. The ECO found what the
20 ps hold margin and the 30% slew margin asked for::

   [INFO RSZ-0034] Found 164 slew violations.
   [INFO RSZ-0038] Inserted 21 buffers in 136 nets.
   [INFO RSZ-0046] Found 228 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 247 hold buffers.
   ECO: 300 instances new, resized or moved, 0 removed, 4220 nets to route again, 3639 of them beside
   ECO router markers: 0

The 164 slew items lie within the margin, not over the limit: the flow's
extracted report lists no slew, capacitance or fanout violator before or
after the ECO.

=============================== ============= ============= =============
figure                          top_route_2   route, eco    vt, final
=============================== ============= ============= =============
setup at SS, global route (ps)  +53.4         +12.2         not run
setup at SS, extracted (ps)     +60.2         +42.0         +31.2
hold at FF, extracted (ps)      -11.5         +16.1         +16.1
hold misses at FF, extracted    1             0             0
slew violators, extracted       0             0             0
cells (taps and fill aside)     28,070        27,870        27,870
RVT / LVT / SLVT (%)            80.7/5.9/13.4 80.2/6.3/13.5 94.9/1.3/3.8
TT leakage, standard cells (mW) not measured  0.0407        0.0142
router markers                  0             0             0
=============================== ============= ============= =============

The Vt stage moved 4,104 cells to RVT and cut the top's own TT leakage by
65%; the tiles' leakage is reported at their level (``tile_route_3``). The
SRAMs' 1.03 mW of TT leakage comes from their only, typical, view and is
an estimate. The figures are the flow's own; the top's sign-off run on this
database is recorded in ``top_signoff_2``.
