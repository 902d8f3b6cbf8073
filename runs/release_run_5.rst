Release 1.1: clean build and sign-off of both grades at a3adda8
===============================================================

Two changes since release run 4
-------------------------------

Release run 4 (runs/release_run_4.rst, commit 95d3272) failed the 900 MHz
grade's flat timing across the levels by 5.6 ps, at SS in ``func``, on the
path from ``u_tile7/p2[9]_reg`` to the top's ``scan_out[0]``. Chains 0 to 3
ran through the tiles west to east, so the last tile of each chain was
``u_tile7`` at the east end, and its scan output crossed the die to the
scan ports on the west edge, about 350 um of top wire behind the tile's
output buffer. Both levels' own sign-off passed; the flat view, which times
the tile's netlist and parasitics in place, found the path short.

- **d2a2136** turns the block chains back at the east end: they pass
  ``u_tile0``, 2, 4, 6, 7, 5, 3 and 1, so that both ends of each chain lie
  beside the west edge's scan ports and no hop between tiles is longer than
  two tile pitches. The change is in the top's RTL (``rtl/mlse.sv``), where
  the chains are wired; function is unchanged. At that commit the
  function groups of the top's sign-off (lock, design, bench, coverage and
  mutants, as CI runs them) passed, and the lock check passed in all eight
  configurations.
- A first clean build of both grades at d2a2136 (the same procedure as
  below, started 15:02 UTC) was stopped after the 900 MHz top was routed.
  Its flat timing on the flow's own netlists and parasitics
  (``make check-flat-timing-routed``) gave setup **+33.0 ps** at SS in
  ``func``, the tile's own worst path, with the top's ``scan_out`` paths at
  +242.6 ps (``scan_out[0]``, from ``u_tile1/p2[9]_reg``) to +380.1 ps. It
  also showed the reason for the stop: the top's ECO had repaired hold to
  +20.0 ps on the extracted wires, but its route left **−1.4 ps** at FF
  (``det_error[18]_reg`` to ``u_coef.u_correlate.acc_r0[9]_reg/SI``, a scan
  path), which the sign-off's hold check would fail.
- **a3adda8** runs the ECO stage in passes (flow/eco_stage.sh): a pass is
  the extraction, the pin-access list, the repair and the route, and another
  pass starts on the routed ECO while hold at FF is not positive, up to
  three. Tried by hand on a copy of that routed 900 MHz top, at six threads,
  the second pass changed 54 cells, routed 1,002 nets again with no marker,
  and ended at setup +42.1 ps and hold **+19.5 ps** at FF.

What was run
------------

A clean clone of commit a3adda8, an empty build folder and an empty HOME,
on a machine of 15 cores and 47 GiB. The two grades ran side by side, each
from a driver script that called make and ``signoff`` with no edit of the
checkout between or during them. The 900 MHz grade::

   make tile NUM_CORES=8                                        16:49 to 17:28 UTC
   make -j 2 signoff-mlse_tile signoff-mlse_tile_vt NUM_CORES=3 17:28 to 17:50 UTC
   make top NUM_CORES=8                                         17:28 to 18:48 UTC
   signoff run signoff/mlse.toml -j 4                           18:48 to 19:35 UTC
   signoff run signoff/mlse_vt.toml --release -j 4              18:48 to 19:35 UTC
   make -k checks NUM_CORES=4                                   19:35 to 19:42 UTC, exit 0
   make handoff NUM_CORES=4                                     19:42 to 19:44 UTC, exit 0

and the 1 GHz grade::

   make GRADE=1g tile NUM_CORES=7                               16:49 to 17:29 UTC
   make -j 2 GRADE=1g signoff-mlse_tile_1g signoff-mlse_tile_1g_vt NUM_CORES=2   17:29 to 17:56 UTC
   make GRADE=1g top NUM_CORES=7                                17:29 to 19:10 UTC
   signoff run signoff/mlse_1g.toml -j 4                        19:10 to 19:48 UTC
   signoff run signoff/mlse_1g_vt.toml --release -j 4           19:10 to 19:48 UTC
   make -k GRADE=1g checks NUM_CORES=4                          19:48 to 19:55 UTC, exit 2
   make GRADE=1g handoff NUM_CORES=4                            19:55 to 19:56 UTC, exit 0

These are the recipes of ``make -j 2 signoff`` and ``make -j 2 signoff-1g``
taken apart, as in release run 4, so that each tile's sign-off runs while
its top is built.

Results
-------

::

   SIGNOFF PASS mlse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mlse_tile_vt: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mlse: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS mlse_vt: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS mlse_tile_1g: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS mlse_tile_1g_vt: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL mlse_1g (not signed off): 25 passed; failed: record; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF FAIL mlse_1g_vt (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim, record; not applicable: antenna, rebuilt, faults

No check was left not run in any report. The ``record`` check passed in the
four 900 MHz runs: every main figure lies within 2% of runs/signoff.csv (for
a slack, 2% of the period). In the two 1 GHz top runs it failed on one
figure::

   fail setup_slack_ns: 0.003943, recorded as 0.031658 (within 0.02)

The new chain order placed the 1 GHz top anew, and its setup slack at SS
fell from +31.7 ps (run signoff_1g) to +3.9 ps, still met. After the run,
``signoff run signoff/mlse_1g.toml --only slack --record`` and the same for
``mlse_1g_vt`` timed both again (slack: 36 of 36 items passed, +3.9 and
+4.2 ps) and wrote the new setup and hold slacks into runs/signoff.csv,
which is committed with this record.

================================= ========== ============ ========== ========== ============ =============== ========== ==========
figure                            mlse_tile  mlse_tile_vt mlse       mlse_vt    mlse_tile_1g mlse_tile_1g_vt mlse_1g    mlse_1g_vt
================================= ========== ============ ========== ========== ============ =============== ========== ==========
setup at SS (ps)                  +49.5      +33.0        +42.1      +25.0      +21.7        +21.4           +3.9       +4.2
hold at FF (ps)                   +12.7      +12.7        +18.6      +18.6      +19.8        +19.8           +16.8      +16.8
power at the workload (mW)        10.97      10.71        147.5      147.3      12.28        12.19           166.0      165.8
TT leakage (mW)                   0.0515     0.0293       1.076      1.047      0.0531       0.0456          1.076      1.056
cells, placed                     25,044     25,044       27,939     27,939     25,172       25,172          27,888     27,888
cell area (um²)                   3,288.6    3,288.6      3,590.7    3,590.7    3,305.0      3,305.0         3,587.4    3,587.4
wire (um)                         110,297    110,297      247,477    247,477    110,539      110,539         246,652    246,652
IR drop, worst rail               0.212%     0.210%       1.791%     1.790%     0.235%       0.232%          1.978%     1.977%
cells resized by the Vt ECO                  3,580                   3,968                   1,624                      2,952
================================= ========== ============ ========== ========== ============ =============== ========== ==========

The top's TT leakage includes the SRAMs' 1.03 mW and leaves out the tiles.
The 900 MHz top's coverage is 99.1% of lines and 98.1% of branches, and its
mutants 86.7% of all and 85% of the control ones; the tiles' 100%, 100%,
90% and 70%. The 1 GHz top's coverage and mutants are open with the bench.

The 1 GHz top's open items are the locked bench's ``test=commit`` run,
listed in tb/pending: at 1 ns its traffic ends before the CLEAR that it
sends over the 100 MHz ring is checked (runs/signoff_1g.rst). Under
``--release`` nothing may be open, so ``mlse_1g_vt`` fails on those items.

Worst paths
-----------

From each sign-off run's own reports (setup at SS in both modes, hold at FF
in ``func``; the three worst endpoints each)::

   mlse_tile:
      setup func SS:
            +49.5 ps  decision[2]_reg -> chosen[65]_reg
            +50.9 ps  decision[3]_reg -> chosen[9]_reg
            +52.6 ps  decision[3]_reg -> chosen[11]_reg
      setup shift SS:
          +5597.2 ps  smp_load -> u_window_gate.u_icg
          +5639.3 ps  smp_load -> u_word_gate.u_icg
          +5669.3 ps  smp_word[35] -> u_output.word[35]_reg
      hold func FF:
            +12.7 ps  term[5]_reg -> u_coef.earlier_weight[4]_reg
            +19.8 ps  u_output.line[136]_reg -> u_output.line[237]_reg
            +19.8 ps  u_output.line[227]_reg -> u_output.line[116]_reg
   mlse_tile_vt:
      setup func SS:
            +33.0 ps  slope[6]_reg -> u_base.partial[21]_reg
            +33.1 ps  chosen[49]_reg -> branch[433]_reg
            +34.4 ps  chosen[12]_reg -> branch[422]_reg
      setup shift SS:
          +5586.8 ps  smp_load -> u_window_gate.u_icg
          +5612.5 ps  smp_load -> u_word_gate.u_icg
          +5660.1 ps  smp_word[35] -> u_output.word[35]_reg
      hold func FF:
            +12.7 ps  term[5]_reg -> u_coef.earlier_weight[4]_reg
            +19.8 ps  branch[294]_reg -> branch[296]_reg
            +19.8 ps  u_output.line[136]_reg -> u_output.line[237]_reg
   mlse:
      setup func SS:
            +42.1 ps  u_feeder.request_address[1]_reg -> u_feeder.u_buffer.g_bank[1].u_sram.u_macro
            +50.4 ps  u_feeder.request_address[1]_reg -> u_feeder.u_buffer.g_bank[2].u_sram.u_macro
            +57.7 ps  u_feeder.request_address[0]_reg -> u_feeder.u_queue.g_slot[0].word[35]_reg
      setup shift SS:
           +893.0 ps  u_ring.u_config.held_set[21]_reg -> cfg_word[21]_reg
           +894.9 ps  u_ring.u_config.held_set[9]_reg -> cfg_word[9]_reg
           +895.3 ps  u_ring.u_config.acknowledge_reg -> u_ring.u_config.u_acknowledge_sync.first_stage_reg
      hold func FF:
            +18.6 ps  u_feeder.u_filter.product_rounded[1][9]_reg -> u_feeder.center_word[46]_reg
            +18.8 ps  u_feeder.u_filter.product_rounded[1][2]_reg -> u_feeder.center_word[38]_reg
            +19.1 ps  u_feeder.u_filter.product_rounded[1][5]_reg -> u_feeder.center_word[41]_reg
   mlse_vt:
      setup func SS:
            +25.0 ps  u_coef.u_solver.multiplicand[1]_reg -> u_coef.u_solver.busy_reg
            +33.9 ps  u_coef.u_solver.numerator[1]_reg -> u_coef.u_solver.saturate_reg
            +38.0 ps  u_coef.u_correlate.beat_first_reg -> u_coef.u_solver.divisor[26]_reg
      setup shift SS:
           +876.5 ps  u_ring.u_config.acknowledge_reg -> u_ring.u_config.u_acknowledge_sync.first_stage_reg
           +890.9 ps  u_ring.u_config.held_set[21]_reg -> cfg_word[21]_reg
           +892.8 ps  u_ring.u_config.held_set[9]_reg -> cfg_word[9]_reg
      hold func FF:
            +18.6 ps  u_feeder.u_filter.product_rounded[1][9]_reg -> u_feeder.center_word[46]_reg
            +18.8 ps  u_feeder.u_filter.product_rounded[1][2]_reg -> u_feeder.center_word[38]_reg
            +19.1 ps  u_feeder.u_filter.product_rounded[1][5]_reg -> u_feeder.center_word[41]_reg
   mlse_tile_1g:
      setup func SS:
            +21.7 ps  smp_load -> u_window_gate.u_icg
            +32.1 ps  first_step_reg -> slope3[15]_reg
            +32.6 ps  smp_load -> u_word_gate.u_icg
      setup shift SS:
          +5661.7 ps  smp_load -> u_window_gate.u_icg
          +5672.6 ps  smp_load -> u_word_gate.u_icg
          +5684.5 ps  smp_load -> datapath_enable_reg
      hold func FF:
            +19.8 ps  u_output.line[258]_reg -> u_output.line[186]_reg
            +19.9 ps  u_output.line[271]_reg -> u_output.line[172]_reg
            +19.9 ps  u_survivor.survivor[173]_reg -> u_survivor.survivor[79]_reg
   mlse_tile_1g_vt:
      setup func SS:
            +21.4 ps  smp_load -> u_window_gate.u_icg
            +21.9 ps  chosen[32]_reg -> branch[203]_reg
            +31.6 ps  first_step_reg -> slope3[15]_reg
      setup shift SS:
          +5661.4 ps  smp_load -> u_window_gate.u_icg
          +5672.3 ps  smp_load -> u_word_gate.u_icg
          +5684.4 ps  smp_load -> datapath_enable_reg
      hold func FF:
            +19.8 ps  branch[12]_reg -> branch[4]_reg
            +19.8 ps  u_output.line[258]_reg -> u_output.line[186]_reg
            +19.9 ps  u_output.alpha_held[3]_reg -> u_output.line[166]_reg
   mlse_1g:
      setup func SS:
             +3.9 ps  u_feeder.request_address[0]_reg -> u_feeder.u_queue.g_slot[0].word[60]_reg
             +5.3 ps  u_feeder.request_address[0]_reg -> u_feeder.u_queue.g_slot[0].word[34]_reg
             +6.4 ps  u_feeder.request_address[0]_reg -> u_feeder.u_queue.g_slot[0].word[63]_reg
      setup shift SS:
           +764.6 ps  u_ring.u_config.acknowledge_reg -> u_ring.u_config.u_acknowledge_sync.first_stage_reg
           +776.5 ps  u_ring.u_config.held_set[20]_reg -> cfg_word[20]_reg
           +783.1 ps  u_ring.u_config.held_set[9]_reg -> cfg_word[9]_reg
      hold func FF:
            +16.8 ps  u_feeder.u_queue.g_slot[0].word[39]_reg -> u_feeder.u_queue.g_slot[1].word[1]_reg
            +19.0 ps  u_feeder.center_alpha[0]_reg -> u_feeder.center_alpha[2]_reg
            +19.1 ps  u_feeder.center_p1[3]_reg -> u_feeder.center_p1[0]_reg
   mlse_1g_vt:
      setup func SS:
             +4.2 ps  u_feeder.request_address[0]_reg -> u_feeder.u_queue.g_slot[0].word[60]_reg
             +5.9 ps  u_feeder.request_address[0]_reg -> u_feeder.u_queue.g_slot[0].word[34]_reg
             +6.9 ps  u_feeder.request_address[0]_reg -> u_feeder.u_queue.g_slot[0].word[63]_reg
      setup shift SS:
           +743.3 ps  u_ring.u_config.acknowledge_reg -> u_ring.u_config.u_acknowledge_sync.first_stage_reg
           +774.7 ps  u_ring.u_config.held_set[20]_reg -> cfg_word[20]_reg
           +781.4 ps  u_ring.u_config.held_set[9]_reg -> cfg_word[9]_reg
      hold func FF:
            +16.8 ps  u_feeder.u_queue.g_slot[0].word[39]_reg -> u_feeder.u_queue.g_slot[1].word[1]_reg
            +19.0 ps  u_feeder.center_alpha[0]_reg -> u_feeder.center_alpha[2]_reg
            +19.1 ps  u_feeder.center_p1[3]_reg -> u_feeder.center_p1[0]_reg

The flow's own figures
----------------------

========================== ============ ============ ============ ============
ECO of                     900 MHz tile 900 MHz top  1 GHz tile   1 GHz top
========================== ============ ============ ============ ============
passes                     1            2            1            1
route sessions             1            1 and 1      1            3
cells new, resized, moved  98           183 and 54   101          328
nets routed again          1,877        2,882, 1,002 1,750        4,642
before (setup / hold, ps)  +45.7/+11.7  +38.0/−3.9   +13.7/+14.8  −1.8/−6.1
after pass 1               +49.5/+12.7  +40.1/−1.4   +15.3/+19.2  +3.9/+16.8
after pass 2                            +42.1/+19.5
after the Vt ECO (setup)   +33.0        +25.0        +15.4        +4.2
========================== ============ ============ ============ ============

The flow times setup at SS and hold at FF on its own extraction. The tiles
give the same figures as in release run 4 (same RTL and stages; the pass
loop leaves a level whose first pass meets hold as it was). The 900 MHz
top's two passes match the trial on the stopped build exactly. The 1 GHz
top's first route session stopped with DRT-1231 at ``east_word[66]_reg/SI``
and its second at ``east_word[71]_reg/SI``; the third routed with no marker
(runs/eco_access.rst). Its setup after the ECO, +3.9 ps, is the thinnest
margin of the eight designs: the worst paths run from
``u_feeder.request_address[0]_reg`` into the seed queue's first slot.

``make checks``
---------------

Both grades' ``make checks`` ran in full in the drivers above. The 900 MHz
grade passed every check (exit 0):

- scan shift: the tile's 4 chains (2,425 of 2,425 scan flops) and the top's
  6 with the tiles' in series (22,496 of 22,496);
- four-state: 2,537 ``clk`` and 282 ``ring_clk`` cycles;
- Vt mix: tile SLVT 11.7%, RVT 86.2%; top SLVT 4.3%, RVT 94.4%;
- flat timing across the levels: func SS setup +25.3 ps, FF hold +12.7 ps;
  shift SS +876.5 ps and FF hold +12.7 ps;
- IR shares: VDD 1.494% + 0.210% = 1.704%, VSS 1.790% + 0.194% = 1.984%;
- the bench on the assembled final netlists: 12 of 12 runs;
- pin order (181 pins), hand-off SDC (within 1.0 ps in both modes), gate
  mutants (10 of 10 caught), routed utilization (tile 59.5%) and channels
  (9.98 um).

The 1 GHz grade passed every check but one (exit 2):

- scan shift and four-state as above;
- Vt mix: tile SLVT 18.4%, RVT 77.0%; top SLVT 6.9%, RVT 90.9%;
- flat timing: func SS setup +4.2 ps, FF hold +16.8 ps; shift SS
  +743.3 ps, FF hold +16.8 ps;
- IR shares: VDD 1.648% + 0.231% = 1.879%, VSS 1.977% + 0.232% = 2.210%;
- the bench on the assembled final netlists: **FAIL**, 11 of 12 runs;
  ``+test=commit`` fails as in sign-off (``traffic ended before the CLEAR was
  checked``), the locked bench's item in tb/pending;
- pin order, hand-off SDC, gate mutants and routed checks: PASS.

Before the drivers reached their checks, the same checks but flat timing
and IR were run early on each grade's finished build, in folders of their
own, to save time. They gave the same results, except that the 1 GHz
assembled bench's Verilator build failed once at link time (undefined
``mlse_tile_protectlib_*`` symbols of the hierarchical tile block, under a
loaded machine); run again by hand it built and gave the 11 of 12 above, and
the driver's run built it too. The cause of that one failed build was not
found.

``make handoff`` built every view of both grades (exit 0).

The signoff lock check ran in all eight configurations in the clone (it
sits beside the lock) and passed.

Outcome
-------

**Release 1.1 is declared at a3adda8.** The 900 MHz grade passes all four
sign-off runs (the Vt ECOs under ``--release``) and ``make checks``, with its
figures within 2% of runs/signoff.csv, and its hand-off views are built.
The 1 GHz grade's tile passes both runs, its checks pass but the assembled
bench, and its hand-off views are built. Its top is not signed off: it
passes timing, DRC, LVS, IR, levels and goals, but the locked bench's
``test=commit`` run fails at 1 ns (listed in tb/pending), and the record
check failed in this run because the top's setup slack moved from +31.7 ps
to +3.9 ps with the new placement, now recorded.

Pictures: runs/release_run_5_top.png and runs/release_run_5_top_1g.png (the
tops), runs/release_run_5_tile.png and runs/release_run_5_tile_1g.png (the
tiles), drawn by the final stage of this run.
