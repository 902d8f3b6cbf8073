Top sign-off, first whole run
=============================

``signoff run`` with the top's configuration ran on a copy of the routed top of
``top_route_1`` (commit cda6d5e's parent settings, the tile of
``tile_route_1``), on ten cores, in 53 minutes, most of them DRC. It gave
SIGNOFF FAIL with 25 checks passed; failed: ir, slack, electrical, levels,
record. The first three::

   FAIL  electrical   9 of 13 items passed
           fail slew/func/SS: 109 pins over; worst _32056_/Y 0.4389 ns (at most 0.32)
           fail slew/func/FF: 9 pins over; worst u_coef.u_correlate.acc_r0[3]_reg/SE 0.3258 ns (at most 0.32)
   FAIL  slack        30 of 36 items passed
           fail hold/func/FF: -0.006477 ns (at least 0), eq_sample[1] to u_feeder.u_queue.slot_data[1]_reg/D; 3 of 7660 endpoints miss
           fail hold/shift/SS: -0.035137 ns (at least 0), rst_n to u_reset.u_sync.first_stage_reg/D; 3 of 7649 endpoints miss
   FAIL  ir           1 of 2 items passed
           fail drop/VSS: 2.2391 % (at most 2), 15.7 mV at u_reorder.u_buffer.g_bank[1].u_sram.u_macro (242.596, 17.664)

Setup, the clocks, crossings, equivalence with the synthesized netlist and
with the RTL, structure, gate-level simulation from random starts, the bench,
coverage, mutants (26 of 30 and 17 of 20), placement, macros, the grid,
routing, DRC, LVS, power, the throughput goal and the constraint checks all
passed. The levels check fails because the tile's own run is not PASS, and the
record check because the routed top has not been run with ``--record`` yet.

The slew misses lie on the long nets of the feeder strip and on the scan
enable of the coefficient unit, which the flow did not repair after routing.
The hold misses are three input ports whose clock tree came out 57 ps faster
when extracted than estimated, and ``rst_n`` into its synchronizer in shift
mode, where the functional mode's one-period bound does not apply. The drop on
VSS peaks at a reorder SRAM at the south edge of the strip, the farthest point
from the M9 pins over the tiles. The next pass repairs hold with a 20 ps
margin and gives each tile clock pin a buffer of its own. Slew repair after
routing and a denser M8 and M9 mesh over the strip are still to be done.

============================== ===========================
figure                         top_route_1, sign-off
============================== ===========================
setup slack, func, SS          +57 ps (flow figure)
worst hold, func, FF           −6.5 ps at 3 endpoints
worst hold, shift, SS          −35.1 ps at 3 endpoints
slew over the limit            109 pins at SS, 9 at FF
IR drop, VSS                   2.24% (top share 2%)
die                            412.128 × 206.064 um
mutants, all / control         26 of 30 / 17 of 20
DRC                            clean
============================== ===========================
