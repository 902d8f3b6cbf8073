Tile ECO and Vt recovery
========================

This run rebuilt the tile from a clean build folder (``make tile`` at commit
4ec63e9) with two new stages after detailed routing. The stages up to the
route are those of ``tile_route_2`` and gave the same result.

The ECO stage repairs slew, capacitance and hold on extracted wires and
routes the touched nets again. Its first two tries failed. With the
extraction in the same session as the ECO route, the router met the routed
nets without their patch shapes and ended its first pass with::

   Completing 100% with 674826 violations.

Extraction now runs in a session of its own before the ECO. The next try
stopped in the router's fourth pass on a net that the ECO had not touched::

   [ERROR DRT-1231] Pin u_output.line\[17\]_reg/D does not have access point

A new hold buffer beside that flop left its pin without an access point for
the old wire. The ECO now routes again the nets of every cell within 1 um of
a changed one, in its row and the rows beside it, and destroys the wire of
any pin that the router still names. With that it routed clean::

   ECO: 98 instances new, resized or moved, 0 removed, 1874 nets to route again, 1677 of them beside
   ECO router markers: 0

The Vt stage then swapped LVT and SLVT logic cells back to RVT, those with
the most setup slack first, in batches that keep setup at SS at 25 ps or
more and hold where it was. Wires do not change, since the flavours share
their layout. Leakage is the vt_mix script's TT figure on each database.

=============================== ============= ============= =============
figure                          route         eco           vt, final
=============================== ============= ============= =============
setup at SS, extracted (ps)     +45.7         +49.5         +25.0
hold at FF, extracted (ps)      +11.7         +12.7         +12.7
hold buffers added              none          95            none
cells (taps and fill aside)     24,949        25,044        25,044
RVT / LVT / SLVT (%)            not measured  71.9/7.1/21.0 86.6/2.1/11.3
TT leakage, standard cells (mW) not measured  0.0513        0.0290
utilization, routed             not measured  59.5%         59.5%
router markers                  0             0             0
=============================== ============= ============= =============

The Vt swap moved 3,696 cells to RVT and cut the tile's TT leakage by 43%,
at the cost of 24.5 ps of setup slack, which the floor of 25 ps bounds. Hold
repair reached +12.7 ps, short of its 20 ps margin, because the remaining
endpoints' setup margin stopped it. The figures are the flow's own; the
tile's sign-off run on this database is recorded in ``tile_signoff_2``.
