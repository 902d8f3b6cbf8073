Top slew, tile clock pins and hold
==================================

Sign-off on the first routed top (``top_route_1``) failed on slew, hold and
the drop on VSS, and the flow's own figures showed slow tile clock pins. This
run rebuilt the top on the tile of ``tile_route_2`` with four changes:

- hold repaired to a margin of 20 ps in place of 10
- ``repair_design`` at global route held 30% under the slew limit and 20%
  under the capacitance limit
- the tile clock pins clustered in pairs in place of fours
- the M8 and M9 mesh at a pitch of 10.8 um in place of 21.6

The slew misses were the broadcast nets, each an ``INVx2`` driving about
175 um to four tile inputs. The estimate at global route saw them, and
``repair_design`` without a margin left them (85 found, 2 buffers inserted)::

   _32056_/Y   320.0  381.0  -61.0 (VIOLATED)     global route estimate
   _32056_/Y   320.0  457.4 -137.4 (VIOLATED)     extracted

With the margin it resized 209 cells and added 53 buffers, and the extracted
top has no slew, capacitance or fanout violator.

A buffer for each tile clock pin (``-macro_clustering_size 1``) stopped the
tree builder, which crashed while writing its nets::

   Signal 11 received
    2# odb::dbTable<odb::_dbNet, 128u>::create() in /usr/local/bin/openroad.bin
    5# cts::TritonCTS::writeClockNetsToDb(...)

Pairs of tiles on one buffer built, and brought the slew at the tile clock
pins at TT from 41 to 128 ps down to 43 to 45 ps.

======================================= ================= =================
figure                                  top_route_1       top_route_2
======================================= ================= =================
cells (taps and fill aside)             26,180            28,070
hold buffers, tree and global route     3,048             2,379
setup at SS, global route (ps)          +17.4             +53.4
setup at SS, extracted (ps)             +57.2             +60.2
hold at FF, global route (ps)           +6.3              +8.8
hold at FF, extracted (ps)              -10.1             -11.5
hold misses at FF, extracted            3                 1
slew violators, extracted               126               0
tile clock pin slew at TT (ps)          41 to 128         43 to 45
worst register clock slew at TT (ps)    not measured      58.3
port registers from the mean at TT (ps) -25.6             -29.1
clk mean arrival at SS / FF (ps)        574 / 301         567 / 301
router markers                          0                 0
RVT / LVT / SLVT (%)                    79.3 / 6.4 / 14.3 80.7 / 5.9 / 13.4
======================================= ================= =================

One hold miss is left, ``eq_sample[1]`` into
``u_feeder.u_queue.slot_data[1]_reg`` at -11.5 ps (FF). Its data path is only
the port buffer (28 ps), while the early derate on the reference register's
clock and the late derate on the capturing register's clock together take
about 30 ps out of a tree of 300 ps. At global route it was not among the
worst hold paths (the worst had 8.8 ps), while the estimated tree was 53 ps
slower at SS than the extracted one. A wider margin everywhere is a costly
cure for one endpoint. A hold repair on the extracted database after routing,
or a delay cell on the short ``eq_`` input paths, is the next step.

Detailed routing took 50 minutes on eight threads (8,011 markers after the
first pass, none at the end), against 38 for ``top_route_1``. The routed
floorplan check passes. The drop was not measured here, since the flow has no
drop analysis with the workload's power, so whether the denser mesh brings VSS
under 2% rests on the next sign-off run.
