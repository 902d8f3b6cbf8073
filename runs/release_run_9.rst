Release run 9: both grades at c8d8f27
=====================================

Release run 9 built and signed off both grades from a clean clone of commit
c8d8f27 on main, with an empty build folder and an empty HOME, on 15 cores.
It carries the floorplan change that turns the reorder buffer's bank 1 to
face its logic (the open item of release run 7), the view-edge check, and
the ECO's last pass at FF alone, which release run 8 showed was needed. All
eight designs gave SIGNOFF PASS. ``make checks`` and ``make GRADE=1g
checks`` passed every check, the routed floorplan check included, and
``make handoff`` built every view of both grades.

Changes since release run 7
---------------------------

- **eea93f8**, floorplan: the reorder buffer's bank 1 is placed N, with its
  pins west, so that banks 0 and 1 face the channel between them, where the
  write logic from the gather stands; bank 0 stays MY. Each tied input of
  the placed netlist gets its own tie cell beside it (``repair_tie_fanout``
  at placement, where a tie net has more than two pins): the top's 256
  write-mask pins of the four banks had one TIEHI. The tile has no such net
  after the scan stitch and places byte for byte as before.
- **2d3b32f**, checks: ``check-view-edges-LEVEL`` (in ``make checks``)
  times hold at FF from each data input of the routed level at edges of 0,
  25, 50, 75 and 100 ps, and fails where a slower edge gives less hold than
  the ideal edge at which the FF view is written; ``test-view-edges-bad``
  claims the view at 100 ps and must fail.
- **c8d8f27**, ECO: after its passes with SS and FF in one session,
  ``flow/eco_stage.sh`` runs one pass with FF alone, which repairs and
  routes only where FF alone finds hold under the margin that the passes
  before did not (section "Release run 8").

Release run 8
-------------

Release run 8 was a clean build of both grades at 2d3b32f (eea93f8 for the
tiles and the start of the tops; the commits between them change only the
checks). Its build folder and logs were lost with the machine, so only the
figures noted during that run are given here. The four tile designs were
byte for byte those of release run 7 and gave SIGNOFF PASS. The 1 GHz top
and its Vt ECO gave SIGNOFF PASS, and ``make GRADE=1g checks`` passed, the
routed floorplan check included. The 900 MHz top and its Vt ECO failed only
``record``::

   setup_slack_ns 0.063738, recorded 0.031448 (within 0.0222)

and ``make checks`` failed the flat timing check alone, on hold at the
feeder's input::

   func SS hold -23.0 ps, func FF hold -14.0 ps   eq_valid -> u_feeder.u_queue.stage_valid_reg

Sign-off's own hold at FF on that path was +2.0 ps, and the ECO had read
+18.8 ps. The port delays of the constraints count from the register nearest
the clock's mean arrival at each corner that a session has loaded. The
ECO's session of SS and FF took ``u_feeder.u_queue.stage_word[60]_reg``, a
session of FF alone takes ``u_coef.u_correlate.lag1[0][7]_reg`` (eq_valid
hold -0.55 ps there), sign-off at FF took
``u_reorder.u_buffer.gather_word[34]_reg`` (+2.0 ps), and the flat check,
which loads both netlists, a register in a tile (-14.0 ps). Commit c8d8f27
therefore adds a pass that times FF alone.

What was run
------------

Both grades side by side, the 900 MHz grade at eight threads and the
1 GHz grade at seven::

   make tile NUM_CORES=8                                          12:31 to 13:03 UTC
   make -j 2 signoff-mlse_tile signoff-mlse_tile_vt NUM_CORES=3   13:03 to 13:21 UTC
   make top NUM_CORES=8                                           13:03 to 14:03 UTC
   signoff run signoff/mlse.toml --record -j 3                    14:03 to 14:55 UTC
   signoff run signoff/mlse_vt.toml --only bench,size,placement,routing,power,slack,constrained,exceptions,goals,record --record -j 3
                                                                  14:17 to 14:23 UTC
   signoff run signoff/mlse_vt.toml --release -j 3                14:23 to 15:15 UTC
   make -k checks NUM_CORES=4                                     14:55 to 15:04 UTC, exit 2
   make check-ir NUM_CORES=4                                      15:21 UTC, exit 0
   make -k checks NUM_CORES=4                                     15:21 to 15:29 UTC, exit 0
   signoff run signoff/mlse.toml -j 8 (own out folder)            15:21 to 15:43 UTC
   make handoff NUM_CORES=4                                       15:04 to 15:05 UTC, exit 0

   make GRADE=1g tile NUM_CORES=7                                 12:31 to 13:00 UTC
   make -j 2 GRADE=1g signoff-mlse_tile_1g signoff-mlse_tile_1g_vt NUM_CORES=2   13:00 to 13:12 UTC
   make GRADE=1g top NUM_CORES=7                                  13:00 to 13:59 UTC
   signoff run signoff/mlse_1g.toml -j 3                          13:59 to 14:51 UTC
   signoff run signoff/mlse_1g_vt.toml --release -j 3             13:59 to 14:51 UTC
   make -k GRADE=1g checks NUM_CORES=4                            14:51 to 15:00 UTC, exit 0
   make GRADE=1g handoff NUM_CORES=4                              15:00 to 15:01 UTC, exit 0

The 900 MHz top's setup moved by more than the record allows (+31.4 ps
recorded, +63.6 ps now, with 2% of the period at 22.2 ps), as in release
run 8, so its figures were recorded in this run. sign-off refuses
``--record`` together with ``--release``; the first run of ``mlse_vt``,
started with both, stopped at once with SIGNOFF ERROR, and its figures were
recorded by the ``--only ... --record`` run above, in a second clone of the
same commit that shares the build folder, before its full ``--release``
run. The full ``mlse`` run under ``--record`` renews the figures and leaves
``record`` not applicable, so it was repeated without ``--record`` on the
same database. runs/signoff.csv took the renewed rows of ``mlse`` and
``mlse_vt``; the other six designs' figures were within the record and
stand as they were.

The first ``make -k checks`` of the 900 MHz grade started while the
``mlse_vt`` run was still going, which empties its folder first, and
``check-ir`` failed for want of its report (``ir_share: FAIL (no report
.../mlse_vt/report.json)``); every other check passed. It passed alone once
the run had ended, and the whole ``make -k checks`` was run again.

``.ci/run`` passed on another clean clone of c8d8f27 during the sign-off
runs (exit 0, four threads, 14:53 to 15:18 UTC).

Results of the build
--------------------

::

   SIGNOFF PASS mlse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mlse_tile_vt: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mlse: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record      (--record)
   SIGNOFF PASS mlse: 30 passed; not applicable: frozen, antenna, rebuilt, faults                (again, without --record)
   SIGNOFF PASS mlse_vt: 31 passed; not applicable: antenna, rebuilt, faults                    (--release)
   SIGNOFF PASS mlse_tile_1g: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS mlse_tile_1g_vt: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mlse_1g: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS mlse_1g_vt: 31 passed; not applicable: antenna, rebuilt, faults                 (--release)

The tiles are byte for byte those of release runs 7 and 8 (the same
figures to the last digit); the port pass found nothing in either tile.

================================= ========== ============ ========== ========== ============ =============== ========== ==========
figure                            mlse_tile  mlse_tile_vt mlse       mlse_vt    mlse_tile_1g mlse_tile_1g_vt mlse_1g    mlse_1g_vt
================================= ========== ============ ========== ========== ============ =============== ========== ==========
setup at SS (ps)                  +39.8      +25.6        +63.6      +63.6      +20.3        +20.3           +33.1      +33.1
hold at FF (ps)                   +18.9      +18.9        +20.0      +19.9      +17.4        +17.2           +17.1      +18.7
power at the workload (mW)        10.89      10.63        147.1      147.1      12.32        12.23           166.5      166.4
TT leakage (mW)                   0.0515     0.0292       1.079      1.073      0.0526       0.0457          1.079      1.069
cells, synthesized                23,667     23,667       23,178     23,178     23,667       23,667          23,178     23,178
cells, placed                     24,807     24,807       29,155     29,155     25,337       25,337          28,826     28,826
cell area (um2)                   3,271.4    3,271.4      3,699.3    3,699.3    3,318.7      3,318.7         3,671.3    3,671.3
IR drop, worst rail               0.228%     0.224%       1.788%     1.788%     0.240%       0.239%          1.980%     1.980%
clock slew at TT (ps)             24.2       24.2         32.5       32.5       28.9         28.9            33.8       33.8
cells resized by the Vt ECO                  3,580                   1,644                   1,492                      2,013
================================= ========== ============ ========== ========== ============ =============== ========== ==========

Against release run 7 the 900 MHz top gained 32.2 ps of setup (+31.4 to
+63.6 ps) and the 1 GHz top 13.2 ps (+19.9 to +33.1 ps): the reorder
buffer's write wires no longer pass bank 1. The tops' cell area fell by
0.4% (900 MHz) and rose by 0.1% (1 GHz).

The ECO of the 900 MHz top (``eco_summary.txt`` of the build)::

   pass 1  244 cells new, resized or moved; 3,451 nets routed again; hold at FF +9.9 -> +18.8 ps (SS and FF)
   pass 2  FF alone: hold -0.5 ps (eq_valid -> u_feeder.u_queue.stage_valid_reg); 21 cells; 387 nets; +20.0 ps (SS and FF)

In the other three levels the pass at FF alone read the same hold as the
pass before it (tile +18.9 ps, 1 GHz tile +17.4 ps, 1 GHz top +14.7 ps,
each with both corners and with FF alone) and changed nothing. Every ECO routed in its first
session.

Worst paths after the Vt ECO, three endpoints each (sign-off's
``timing/MODE/CORNER`` reports)::

   mlse_vt   setup func SS   +63.6  u_feeder.u_queue.held_index[2][1]_reg -> u_feeder.u_queue.g_slot[2].u_gate.u_icg
                             +97.7  u_reorder.u_buffer.det_error[22]_reg -> u_coef.u_correlate.lag2[5][10]_reg
                             +102.7 u_feeder.u_schedule.request_valid_reg -> u_feeder.u_queue.g_slot[0].word[28]_reg
             setup shift SS  +849.9 u_ring.u_config.acknowledge_reg -> u_ring.u_config.u_acknowledge_sync.first_stage_reg
             hold func FF    +19.9  u_ring.ring_out_data[5]_reg -> u_ring.u_status.status[14]_reg
                             +20.0  u_coef.applied_window[8]_reg -> u_feeder.u_west.win_start[1]_reg
                             +20.0  u_coef.u_correlate.acc_r1[19]_reg -> u_coef.u_solver.multiplicand[12]_reg
   mlse_1g_vt setup func SS  +33.1  u_feeder.u_schedule.request_address[1]_reg -> u_feeder.u_queue.g_slot[1].u_gate.u_icg
                             +37.1  u_coef.u_correlate.beat_first_reg -> u_coef.u_correlate.acc_r0[17]_reg
                             +38.3  u_coef.u_correlate.beat_first_reg -> u_coef.u_solver.multiplicand[24]_reg
             setup shift SS  +730.5 u_ring.u_config.acknowledge_reg -> u_ring.u_config.u_acknowledge_sync.first_stage_reg
             hold func FF    +18.7  u_feeder.u_queue.g_slot[1].word[10]_reg -> u_feeder.u_buffer.g_bank[1].u_sram.u_macro
                             +18.8  u_feeder.u_filter.center_seed[3]_reg -> u_feeder.u_filter.fetch_settings[28]_reg
                             +19.1  u_feeder.u_queue.g_slot[1].word[2]_reg -> u_feeder.u_queue.stride_phase[3]_reg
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

The shift mode's setup is given by its worst endpoint alone; the shift
mode's hold has the same three endpoints as the functional mode's in each
design. The closed 1 GHz top (``mlse_1g``) had its worst hold at
``ring_in_data[10] -> u_ring.first_data[10]_reg``, +17.1 ps; after the
Vt ECO it is not among the three worst.

Flat timing across the levels (``make checks``, both netlists with
sign-off's parasitics for every copy)::

   900 MHz  func SS  setup +25.6  hold +8.7      func FF  hold +9.2    PASS
   1 GHz    func SS  setup +14.1  hold +5.0      func FF  hold +6.7    PASS

The worst flat paths::

   900 MHz  setup SS  +25.6  u_tile0/u_acs.chosen[23]_reg -> u_tile0/u_branch.branch[42]_reg
            hold SS   +8.7   eq_sample[1] -> u_feeder.u_queue.stage_word[1]_reg
            hold FF   +9.2   eq_sample[1] -> u_feeder.u_queue.stage_word[1]_reg
                      +10.7  eq_valid -> u_feeder.u_queue.stage_valid_reg
   1 GHz    setup SS  +14.1  u_reorder.u_buffer.det_error[40]_reg -> det_error[40]
            hold SS   +5.0   eq_sample[7] -> u_feeder.u_queue.stage_word[7]_reg
            hold FF   +6.7   eq_sample[26] -> u_feeder.u_queue.stage_word[26]_reg

The flat check's worst paths are now port paths, whose delays count from
the register nearest the clock's mean arrival over both levels. That
register is another than sign-off's at the top alone, so these paths read
19 ps (1 GHz setup) and 11 to 12 ps (hold) less there than at sign-off.
The 900 MHz flat hold on eq_valid, -14.0 ps in release run 8, is +10.7 ps.

The project's checks: scan shift of both levels, four-state, Vt mix, flat
timing, IR shares, the assembled gate-level bench (12 of 12 runs in each
grade), gate mutants (10 of 10 caught), pin order, the hand-off SDC, the
routed floorplan of both levels and the view edges of both levels passed
in both grades. The Vt mix after the Vt ECO: tile 11.7% SLVT and 86.1%
RVT, top 12.3% and 83.5% (900 MHz); tile 18.3% and 76.6%, top 11.2% and
84.9% (1 GHz). On the closed databases (``make report-vt-LEVEL
CHECK_STAGE=closed/final``): tile 21.2% and 71.6%, top 13.6% and 77.8%
(900 MHz); tile 21.0% and 70.7%, top 13.7% and 78.0% (1 GHz). The top's own
cells leak 0.0437 mW closed and 0.0395 mW after the Vt ECO at 900 MHz, and
0.0436 and 0.0361 mW at 1 GHz. IR shares (top + tile): VDD 1.498% + 0.224%
and VSS 1.788% + 0.207% at 900 MHz; VDD 1.652% + 0.237% and VSS 1.980% +
0.239% at 1 GHz. Hold at the data inputs at edges up to 100 ps against the
ideal edge: worst slack 23.8 ps (tile) and 19.0 ps (top) at 900 MHz, 17.1
and 10.7 ps at 1 GHz, with no input losing hold at a slower edge.

Open
----

Nothing of the sign-off or of the project's checks is open; tb/pending is
empty. Not done in this run: the views still leave out the tile's OCV
derates, which only the flat check covers, and the flat check's port paths
read less slack than sign-off's (above), which no check examines further.

Pictures of the tops: runs/release_run_9_top.png and
runs/release_run_9_top_1g.png.
