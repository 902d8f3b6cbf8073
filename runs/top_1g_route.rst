Top of the 1 GHz grade
======================

``make GRADE=1g top NUM_CORES=8`` built the top on the grade's signed-off
tile (``tile_1g_route_3``), in the released die with the released pins, at
commit 15f67f2's flow.

Outline
-------

::

   Outline: die 412.128 x 206.064 um, tiles 40.176 x 145.800 um every 50.160 um, strip 54.2 um

The tiles keep their x positions and pitch, so the channels stay 9.984 um.
They are 1.35 um taller than the released ones, which the feeder strip gives
up (54.2 um against 55.5 um), with the 42 um SRAMs still inside it.

Paths by class after the tree
-----------------------------

``scripts/path_classes.tcl`` timed ``tree.odb`` at SS (setup) and FF (hold)
with the tree built and the placement's estimate of the wires, and reported
the worst path of each class:

::

   class into the tiles         SS max: 169.4 ps, core_rst_n_reg/QN to u_tile7/rst_n
   class into the tiles         FF min: 43.5 ps, scan_in[2] to u_tile0/scan_in[2]
   class out of the tiles       SS max: 49.7 ps, u_tile7/scan_out[2] to scan_out[2]
   class out of the tiles       FF min: 22.3 ps, u_tile3/res_valid to u_reorder.u_gather.west_tile[0]_reg/D
   class into the SRAMs         SS max: 55.6 ps, u_feeder.request_address[0]_reg/QN to u_feeder.u_buffer.g_bank[3].u_sram.u_macro/wd_in[7]
   class into the SRAMs         FF min: 5.3 ps, u_feeder.u_queue.g_slot[1].word[50]_reg/QN to u_feeder.u_buffer.g_bank[1].u_sram.u_macro/wd_in[50]
   class out of the SRAMs       SS max: 331.0 ps, u_feeder.u_buffer.g_bank[0].u_sram.u_macro/rd_out[51] to u_feeder.fetch_word[51]_reg/D
   class out of the SRAMs       FF min: 162.2 ps, u_feeder.u_buffer.g_bank[3].u_sram.u_macro/rd_out[42] to u_feeder.fetch_word[42]_reg/D
   class from the input ports   SS max: 190.6 ps, eq_sample[18] to u_feeder.u_queue.slot_data[18]_reg/D
   class from the input ports   FF min: -3.4 ps, eq_sample[9] to u_feeder.u_queue.slot_data[9]_reg/D
   class to the output ports    SS max: 49.7 ps, u_tile7/scan_out[2] to scan_out[2]
   class to the output ports    FF min: 20.6 ps, det_symbol[5]_reg/QN to det_symbol[5]
   class all                    SS max: 8.3 ps, u_feeder.u_queue.held_index[0][11]_reg/QN to u_feeder.u_queue.g_slot[2].u_gate.u_icg/ENA
   class all                    FF min: -11.2 ps, u_feeder.u_queue.g_slot[1].word[20]_reg/QN to u_feeder.u_seeds.entry[23][6]_reg/SI

The top did not come up 65 ps short. Its worst setup path after the tree is
inside the feeder (the write queue's slot index into a slot's clock-gate
enable, +8.3 ps), and the paths across the tiles' pins keep 50 ps or more:
the broadcast into the tiles has 169 ps, and the worst path out of the tiles
is a scan chain's output in the functional mode (40% of the period). The
SRAMs' 10% derate costs most on their write side (+55.6 ps). The flow's own
figures at the same stage were setup +17.5 ps and hold +17.9 ps; this
script's session reads the placement's estimate of the wires, not the
flow's, so its hold figures (−3.4 ps and −11.2 ps) are that estimate's.

Stages
------

::

   tree_built: setup at SS -57.4 ps (TNS -114.9), hold at FF -61.2 ps (TNS -17709.6), hold at SS -87.8 ps
   tree: setup at SS 17.5 ps (TNS 0.0), hold at FF 17.9 ps (TNS 0.0), hold at SS 30.1 ps
   global_route_initial: setup at SS -3.1 ps (TNS -3.1), hold at FF -2.6 ps (TNS -5.7), hold at SS 23.9 ps
   global_route: setup at SS 9.1 ps (TNS 0.0), hold at FF 9.5 ps (TNS 0.0), hold at SS 39.2 ps
   route: 0 router markers
   eco_before: setup at SS 31.7 ps (TNS 0.0), hold at FF 5.2 ps (TNS 0.0), hold at SS 28.8 ps
   [INFO RSZ-0034] Found 138 slew violations.
   [INFO RSZ-0038] Inserted 15 buffers in 107 nets.
   [INFO RSZ-0046] Found 149 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 121 hold buffers.
   ECO: 172 instances new, resized or moved, 0 removed, 2759 nets to route again, 2419 of them beside
   ECO route: attempt 1 on eco_placed.odb
   ECO router markers: 0
   eco_after: setup at SS 31.7 ps (TNS 0.0), hold at FF 17.4 ps (TNS 0.0), hold at SS 42.7 ps

The routed top met 1000 ps with 31.7 ps to spare at SS on its extracted
wires, and the ECO took hold at FF from +5.2 ps to +17.4 ps.

The ECO's route
---------------

The ECO routed in one attempt. Every top build of the 900 MHz grade since
the rebuild of runs/rebuild_2.rst stopped in its first ECO route with
DRT-1231 at ``u_feeder.u_seeds.entry[11][7]_reg/SI`` and routed in a second
session, about 25 minutes a build. This grade's top did not meet it. The
flop's nets in this ECO, read from ``route.odb`` and ``eco_placed.odb``:

::

   flop u_feeder.u_seeds.entry\[11\]\[7\]_reg SDFHx1_ASAP7_75t_R R0 76.842 16.2 78.192 16.47
     pin CLK   net clknet_leaf_11_clk_regs   wire before True after False pins 11
     pin QN    net _00675_                   wire before True after True pins 3
     pin D     net _04893_                   wire before True after True pins 2
     pin SE    net net3236                   wire before True after False pins 62
     pin SI    net net4832                   wire before True after True pins 2

The ECO took the wires off the flop's clock and scan-enable nets, since
other cells on them changed, and kept those of its scan input, data and
output. A flop with some of its nets to route again beside kept wires of
the others is the setting in which the released top's router found no
access point for the kept pin. That the 1 GHz top routes in one session
with the same kind of split suggests that the block lies in the particular
placement around the released flop, not in the ECO's rule itself. The cause
was not found: the 900 MHz top was not routed again at this commit to study
it, so the item stays open. (A later rebuild found it: runs/eco_access.rst.)

Hand-off views
--------------

``make GRADE=1g handoff`` built the top's LEF, SS and FF Liberty (one corner
in each session), the hand-off SDC of both modes and the pin table from the
final database, and passed its two checks:

::

   pin_order: PASS (181 pins)
   func   setup  all          31.541     31.541  +0.000  PASS
   func   hold   all          49.136     49.136  +0.000  PASS
   shift  setup  all         743.543    743.543  +0.000  PASS
   shift  hold   all          43.436     43.436  +0.000  PASS

The hand-off SDC of the functional mode carries the grade's period as a
number (``create_clock -name clk -period 1000``).

.. image:: top_1g_route.png
