Release run 7: both grades at 8c0fc0f
=====================================

Release run 7 built and signed off both grades from a clean clone of commit
8c0fc0f on main. It carries the BUSY change that lets the locked bench pass
at 1 ns (branch ``candidate`` in release run 6) together with the three
flow changes that release run 6 showed were missing. All four tile designs
gave SIGNOFF PASS in the build. The four top designs passed every check but
``record``, because the top's cell area grew by 2.6 to 3.6% with the new
edge repair at the tiles' inputs. The figures were recorded again and the
four top runs repeated on the same databases, which then gave SIGNOFF PASS
(section "Sign-off"). The project's checks passed in both grades except the
routed floorplan check, which finds one SRAM of the reorder buffer with its
pins away from its logic (section "Open").

Changes since release run 6
---------------------------

- **a7a7b09** (b1ecd94 of the branch): COMMIT's BUSY falls once the core has
  taken the set, so the locked bench's ``test=commit`` passes at 1 ns and the
  1 GHz rows leave tb/pending (runs/release_run_6.rst).
- **42c7229**, synthesis: register arrays are mapped to flops word by word
  ahead of ``synth``, state machines keep their RTL encoding (``-nofsm``),
  and flops are named before ``opt -purge``, while each still drives its
  register's own net. On floorplan databases ``signoff --only rtl`` passed
  for the top with and without the BUSY change, and for the tile. The top
  synthesizes to 23,178 cells (23,195 in release run 5).
- **bc612e0**, clock tree: after the tree, every register leaf of the top
  whose sinks and driver span more than 40 um (half perimeter) is split. The
  driver keeps the group nearest to it, and every other group gets a buffer
  of the same size at its centre, fed from the driver's input net.
- **8c0fc0f**, views: each tile view is timed with a 100 ps edge at every
  data input at SS and TT and an ideal edge at FF, and each data input of
  the written Liberty carries ``max_transition`` 100 ps. Before, the views'
  single-value check arcs assumed an ideal edge and the pins had no limit,
  so the top left 889 of 928 tile data pins of the 1 GHz top with edges over
  60 ps, up to 494 ps, and the core reset reached ``u_tile7`` with a 238 ps
  edge that the flat netlist charged 53 ps inside the tile.

What was run
------------

The same drivers as in release run 6, on a clean clone of 8c0fc0f with an
empty build folder and an empty HOME, on 15 cores. The 900 MHz grade ran at
eight threads and the 1 GHz grade at seven, side by side::

   make tile NUM_CORES=8                                        02:46 to 03:22 UTC
   make -j 2 signoff-mlse_tile signoff-mlse_tile_vt NUM_CORES=3 03:22 to 03:36 UTC
   make top NUM_CORES=8                                         03:22 to 04:27 UTC
   signoff run signoff/mlse.toml -j 4                           04:27 to 05:14 UTC
   signoff run signoff/mlse_vt.toml --release -j 4              04:27 to 05:13 UTC
   make -k checks NUM_CORES=4                                   05:14 to 05:22 UTC, exit 2
   make handoff NUM_CORES=4                                     05:22 to 05:23 UTC, exit 0

   make GRADE=1g tile NUM_CORES=7                               02:46 to 03:25 UTC
   make -j 2 GRADE=1g signoff-mlse_tile_1g signoff-mlse_tile_1g_vt NUM_CORES=2   03:25 to 03:48 UTC
   make GRADE=1g top NUM_CORES=7                                03:25 to 04:35 UTC
   signoff run signoff/mlse_1g.toml -j 4                        04:35 to 05:21 UTC
   signoff run signoff/mlse_1g_vt.toml --release -j 4           04:35 to 05:21 UTC
   make -k GRADE=1g checks NUM_CORES=4                          05:21 to 05:31 UTC, exit 2
   make GRADE=1g handoff NUM_CORES=4                            05:31 to 05:32 UTC, exit 0

``.ci/run`` passed on another clean clone of 8c0fc0f during the build
(exit 0, at two threads).

Results of the build
--------------------

::

   SIGNOFF PASS mlse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mlse_tile_vt: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL mlse (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF FAIL mlse_vt (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS mlse_tile_1g: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS mlse_tile_1g_vt: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL mlse_1g (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF FAIL mlse_1g_vt (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

The only failed item in the four top runs::

   fail cell_area_um2: 3715.9, recorded as 3587.3 (within 71.7)     (mlse, mlse_vt)
   fail cell_area_um2: 3666, recorded as 3573.9 (within 71.5)       (mlse_1g, mlse_1g_vt)

``rtl`` (6 of 6) and ``clocks`` (16 of 16), which failed in all four top
runs of release run 6, passed in all four. The 1 GHz top's bench (16 of 16),
gate-level runs (24 of 24), coverage and mutants passed at 1 ns.

================================= ========== ============ ========== ========== ============ =============== ========== ==========
figure                            mlse_tile  mlse_tile_vt mlse       mlse_vt    mlse_tile_1g mlse_tile_1g_vt mlse_1g    mlse_1g_vt
================================= ========== ============ ========== ========== ============ =============== ========== ==========
setup at SS (ps)                  +39.8      +25.6        +31.4      +31.8      +20.3        +20.3           +19.9      +20.1
hold at FF (ps)                   +18.9      +18.9        +18.7      +18.7      +17.4        +17.2           +17.7      +17.5
power at the workload (mW)        10.89      10.63        147.3      147.2      12.32        12.23           166.5      166.4
TT leakage (mW)                   0.0515     0.0292       1.079      1.068      0.0526       0.0457          1.079      1.064
cells, synthesized                23,667     23,667       23,178     23,178     23,667       23,667          23,178     23,178
cells, placed                     24,807     24,807       29,272     29,272     25,337       25,337          28,636     28,636
cell area (um2)                   3,271.4    3,271.4      3,715.9    3,715.9    3,318.7      3,318.7         3,666.0    3,666.0
IR drop, worst rail               0.228%     0.224%       1.791%     1.791%     0.240%       0.239%          1.980%     1.980%
cells resized by the Vt ECO                  3,580                   2,386                   1,492                      2,815
================================= ========== ============ ========== ========== ============ =============== ========== ==========

Against release run 6 the 1 GHz top gained 8.4 ps of setup closed (+11.5 to
+19.9 ps) and its worst paths are no longer the feeder's
``request_address`` into the seed queue's first slot. At global route it
stood at +14.8 ps (−10.4 ps in release run 6).

The top's placed cells rose by 1,602 (900 MHz) and 879 (1 GHz) against
release run 6. Counted by the flow's instance names, about 280 of them come
from synthesis in each grade, about 800 and 710 are repair buffers (the
placement, wire and slew buffers that now hold the tile inputs to the views'
edge), and the rest are hold buffers (+490 at 900 MHz, −80 at 1 GHz).

The clock-leaf split added 15 buffers and moved 6 drivers in the 900 MHz
top, and 13 and 6 in the 1 GHz top. Sign-off's clock slew at TT::

   pass slew/func/TT: 34.592 ps (at most 60), u_feeder.u_queue.g_slot[0].word[44]_reg/CLK; 0 of 3087 pins over   (900 MHz top)
   pass slew/func/TT: 34.022 ps (at most 60), u_reorder.u_buffer.det_error[9]_reg/CLK; 0 of 3087 pins over       (1 GHz top)

Worst paths after the Vt ECO, three endpoints each::

   mlse_vt   setup func SS   +31.8  u_feeder.u_schedule.request_address[0]_reg -> u_feeder.u_buffer.g_bank[3].u_sram.u_macro
                             +37.9  u_feeder.u_schedule.request_address[0]_reg -> u_feeder.u_buffer.g_bank[1].u_sram.u_macro
                             +46.9  u_feeder.u_schedule.request_address[0]_reg -> u_feeder.u_queue.g_slot[0].word[59]_reg
             setup shift SS  +856.4 u_ring.u_config.acknowledge_reg -> u_ring.u_config.u_acknowledge_sync.first_stage_reg
             hold func FF    +18.7  u_ring.u_config.held_set[17]_reg -> u_ring.u_config.held_set[13]_reg
                             +18.9  u_feeder.u_filter.product_rounded[7][0]_reg -> u_feeder.u_west.smp_word[32]_reg
                             +18.9  u_feeder.u_filter.product_sample[4][1]_reg -> u_feeder.u_filter.center_word[38]_reg
   mlse_1g_vt setup func SS  +20.1  u_feeder.u_schedule.slot[1]_reg -> u_coef.next_p2[8]_reg
                             +23.9  u_feeder.u_schedule.slot[1]_reg -> u_coef.next_p2[1]_reg
                             +28.2  u_feeder.u_schedule.slot[1]_reg -> u_feeder.u_schedule.request_p2[0]_reg
             setup shift SS  +734.7 u_ring.u_config.acknowledge_reg -> u_ring.u_config.u_acknowledge_sync.first_stage_reg
             hold func FF    +17.5  u_feeder.u_queue.stage_word[23]_reg -> u_feeder.u_queue.g_slot[0].word[23]_reg
                             +18.2  u_feeder.u_queue.stage_word[55]_reg -> u_feeder.u_queue.g_slot[0].word[56]_reg
                             +18.2  u_reset.u_sync.first_stage_reg -> u_reset.u_sync.q_reg
   mlse_tile_vt setup func SS +25.6 u_acs.chosen[23]_reg -> u_branch.branch[42]_reg
                             +33.2  u_acs.chosen[23]_reg -> u_branch.branch[41]_reg
                             +34.5  u_acs.chosen[23]_reg -> u_branch.branch[40]_reg
             setup shift SS  +5564.0 smp_load -> u_window_gate.u_icg
             hold func FF    +18.9  u_output.collect[48]_reg -> u_output.collect[19]_reg
                             +19.4  u_survivor.survivor[29]_reg -> u_output.res_word[57]_reg
                             +19.4  u_survivor.survivor[31]_reg -> u_output.res_word[50]_reg
   mlse_tile_1g_vt setup SS  +20.3  smp_word[36] -> word[36]_reg
                             +27.0  u_coef.slope3[7]_reg -> u_base.partial[87]_reg
                             +29.5  smp_word[6] -> word[6]_reg
             setup shift SS  +5660.3 smp_word[36] -> word[36]_reg
             hold func FF    +17.2  u_base.partial[68]_reg -> u_coef.history[300]_reg
                             +19.2  u_output.line[123]_reg -> u_output.line[78]_reg
                             +19.4  u_sample.term[9]_reg -> u_coef.p1_alpha_low[1]_reg

The shift mode's setup is given by its worst endpoint alone.

Flat timing across the levels (``make checks``, both netlists with
sign-off's parasitics for every copy)::

   900 MHz  func SS  setup +24.9  hold +10.3      func FF  hold +10.4   PASS
   1 GHz    func SS  setup +20.1  hold +24.1      func FF  hold +17.2   PASS

The tile inputs now hold their limit at the top. The worst slew against a
limit in the 900 MHz top at SS is at one of them (sign-off's
``max_slew.rpt``)::

   u_tile2/coef_alpha[3]                   0.100000    0.082782    0.017218 (MET)

The 1 GHz flat timing, which failed by 35.7 ps on the core reset into
``u_tile7`` in release run 6, passed. The 900 MHz flat hold rose from
+3.6 ps to +10.3 ps.

The project's checks: scan shift of both levels, four-state, Vt mix, flat
timing, IR shares, the assembled gate-level bench (12 of 12 runs in each
grade), gate mutants (10 of 10 caught), pin order and the hand-off SDC
passed in both grades. The Vt mix after the Vt ECO: tile 11.7% SLVT and
86.1% RVT, top 10.8% and 86.1% (900 MHz); tile 18.3% and 76.6%, top 9.6%
and 87.6% (1 GHz). IR shares (top + tile): VSS 1.791% + 0.207% at 900 MHz
and 1.980% + 0.239% at 1 GHz.

Sign-off
--------

The edge repair is a design change that moves the tops' cell area beyond
the record's 2%, so the four tops' figures were recorded again from runs of
the same databases (``signoff run signoff/NAME.toml --only
bench,size,placement,routing,power,slack,constrained,exceptions,goals,record
--record -j 2`` with an out folder of its own, one for each top design), and
runs/signoff.csv took their values. Besides the cell area, the setup slack
of the 1 GHz tops (+3.9 to +19.9 ps), the bench's cycle count (the BUSY
change) and the synthesized cells moved. The four full top runs were then
repeated in the build's own folders, from 05:38 UTC. The first run of
``mlse_1g_vt`` was stopped by the kernel for want of memory at 05:44, with
four sign-off runs and the closed-database Vt reports loaded at once, and
was started again at 05:53 alone::

   SIGNOFF PASS mlse: 30 passed; not applicable: frozen, antenna, rebuilt, faults          (05:38 to 06:32 UTC)
   SIGNOFF PASS mlse_vt: 31 passed; not applicable: antenna, rebuilt, faults               (05:38 to 06:32 UTC, --release)
   SIGNOFF PASS mlse_1g: 30 passed; not applicable: frozen, antenna, rebuilt, faults       (05:38 to 06:32 UTC)
   SIGNOFF PASS mlse_1g_vt: 31 passed; not applicable: antenna, rebuilt, faults            (05:53 to 06:45 UTC, --release)

With the four tile designs of the build, all eight designs of both grades
are at SIGNOFF PASS on the databases of 8c0fc0f. The project's checks were
not run again after the repeated runs, which rewrote the same parasitics.

Open
----

The routed floorplan check (``check-routed-mlse``, part of ``make checks``)
failed in both grades::

   FAIL macros: u_reorder.u_buffer.g_bank\[1\].u_sram.u_macro pins face east, away from their logic

The reorder buffer's four banks share one write-data bus, and the floorplan
places its logic in the row's middle channel, between banks 1 and 2, with
banks 0 and 1 mirrored so that their pins face east. In this run the last
logic gates ahead of the write data (behind their hold buffers) stand at
x = 229 to 251 um (mean 237 um), mostly between banks 0 and 1, where in
release run 6 they stood at 229 to 236 um. Bank 1 (x = 238.4 to 246.8 um)
then has the mean of the cells on its pins at 237.8 um, west of its centre
at 242.6 um, and its write-data hold buffers at 228.7 um, so those wires
pass the macro. The check is right about the layout, and the top's timing
is met all the same. The fix is in the floorplan (a placement region for
that logic in the middle channel, or the bank's orientation) and needs both
tops built again, so it is listed in tb/pending for the next build.

Not done in this run: the tiles' figures were not recorded again (their
record items passed), and hold in the views at an edge between the ideal
and 100 ps was not examined. The views still leave out the tile's OCV
derates, which only the flat check covers.

Pictures of the tops: runs/release_run_7_top.png and
runs/release_run_7_top_1g.png.
