Release run 6: both grades at 294d949, not a release
====================================================

Release run 6 built and signed off both grades from a clean clone of commit
294d949, which sits on the branch ``candidate`` and not on main. Every
tile design gave SIGNOFF PASS and the 1 GHz top's locked bench passed at
1 ns for the first time, but all four top designs failed two checks that
had passed in release run 5, so the run is not a release and its three
commits were kept off main. Release 1.1 (commit a3adda8, run
release_run_5) stays the released design of both grades.

Three changes since release run 5
---------------------------------

- **b1ecd94** ends COMMIT's BUSY once the core has taken the set, which is
  when the acknowledge arrives in ``ring_clk``, and no longer after the
  return half of the handshake. At the bench's polling a commit then reads
  done 80 ns sooner. The locked bench's ``test=commit`` checks a CLEAR
  sent in mid-traffic and fails if its 4,000 input beats have all been
  sent by then. On RTL in Verilator, at the check, 4,000 beats had been
  sent before the change at 1 ns (the failure listed in tb/pending) and
  3,868 after it. At 1.111 ns the figures were 3,961 and 3,830. At that
  commit ``signoff --only lock,design,bench,coverage,mutants`` passed for
  ``mlse`` and ``mlse_1g``, with the same mutant draw and survivors as
  before, so the 1 GHz rows left tb/pending.
- **49d54d1** escapes the magnitude bars and widens two tables, so that
  every page of doc/ and runs/ parses without a docutils error.
- **294d949** adds a second condition to flow/eco_access.py for the
  DRT-1231 stops (runs/eco_access.rst, section "Points across a cell
  line").

What was run
------------

The same drivers as in release run 5, on a clean clone of 294d949 with an
empty build folder and an empty HOME, on 15 cores. The 900 MHz grade ran at
eight threads and the 1 GHz grade at seven, side by side::

   make tile NUM_CORES=8                                        21:23 to 21:53 UTC
   make -j 2 signoff-mlse_tile signoff-mlse_tile_vt NUM_CORES=3 21:53 to 22:07 UTC
   make top NUM_CORES=8                                         21:53 to 22:45 UTC
   signoff run signoff/mlse.toml -j 4                           22:45 to 23:31 UTC
   signoff run signoff/mlse_vt.toml --release -j 4              22:45 to 23:28 UTC
   make -k checks NUM_CORES=4                                   23:29 to 23:37 UTC, exit 0
   make handoff NUM_CORES=4                                     23:37 to 23:38 UTC, exit 0

   make GRADE=1g tile NUM_CORES=7                               21:23 to 21:55 UTC
   make -j 2 GRADE=1g signoff-mlse_tile_1g signoff-mlse_tile_1g_vt NUM_CORES=2   21:55 to 22:16 UTC
   make GRADE=1g top NUM_CORES=7                                21:55 to 22:54 UTC
   signoff run signoff/mlse_1g.toml -j 4                        22:54 to 23:40 UTC
   signoff run signoff/mlse_1g_vt.toml --release -j 4           22:54 to 23:41 UTC
   make -k GRADE=1g checks NUM_CORES=4                          23:41 to 23:47 UTC, exit 2
   make GRADE=1g handoff NUM_CORES=4                            23:47 to 23:49 UTC, exit 0

A first start of the same run at b1ecd94 was stopped after five minutes to
take in 294d949, and is not counted.

Results
-------

::

   SIGNOFF PASS mlse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mlse_tile_vt: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL mlse (not signed off): 28 passed; failed: rtl, clocks; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF FAIL mlse_vt (not signed off): 29 passed; failed: rtl, clocks; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS mlse_tile_1g: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS mlse_tile_1g_vt: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL mlse_1g (not signed off): 28 passed; failed: rtl, clocks; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF FAIL mlse_1g_vt (not signed off): 29 passed; failed: rtl, clocks; not applicable: antenna, rebuilt, faults

In the two 1 GHz top runs the bench (16 of 16), gate-level simulation
(24 of 24), coverage and mutants passed at 1 ns, and so did slack, DRC,
LVS, IR, levels, goals and record. The two failures are the same in all
four top runs.

``rtl``, the comparison of the final netlist with the RTL::

   fail registers: 257 of 2987 registers' next states differ from the RTL: u_coef.solve_done, u_coef.solve_singular, ...
   fail macros: 4 of 1820 macro inputs differ from the RTL: u_reorder.u_buffer.g_bank[3].u_sram.u_macro/ren_in, ...

The top's synthesized netlist changed with the RTL edit in places that the
edit does not touch. Yosys's memory_share widens some register arrays to
wider words, and memory_dff moves flops into their read ports, in an order
that follows the netlist. In release run 5 it widened
``u_coef.u_correlate.lag2`` by four. At b1ecd94 it left that array as it
was, and the flops that it named after the widened words found no partner
in the check's reading of the RTL. The points that the check could not prove
are in the correlator's products and beat sums (``lag1``, ``lag2``,
``square``, ``beat_r0`` to ``beat_r2``), the solver, the filter's products,
the feeder's ``center_word``, the reorder buffer's read address and output
counters, and the learned set in ``status_word``. The final netlist
matched the synthesized one (``equiv``, 6 of 6), and the benches passed on
both netlists. The check's own reading of the RTL was not examined, so it
was not established which side's naming moved.

A trial, not in the flow, mapped the register arrays word by word right
after elaboration (``proc``, ``flatten``, ``memory_collect`` and
``memory_map`` ahead of ``synth``). Every array was then named word by word
and no flop was left without a name. On a floorplan database of that netlist
``signoff --only rtl`` cleared the macro item and cut the register misses
from 257 to 161, all of them in the coefficient solver (``u_coef.u_solver``)
and the learned set. That is not a pass, so the trial stays on the branch as
the next step.

``clocks``, the clock slew at the register pins at TT::

   fail slew/func/TT: 71.253 ps (at most 60), status_word[30]_reg/CLK; 35 of 3096 pins over      (900 MHz top)
   fail slew/func/TT: 96.647 ps (at most 60), status_word[37]_reg/CLK; 11 of 3096 pins over      (1 GHz top)

These are the learned-set registers behind the solver's clock gate. In
the new placement of the 900 MHz top they stand about 100 um west of where
they stood in release run 5, near x = 135 um. The leaf buffer
``clkbuf_4_0_0_u_coef.u_solver.solver_clk`` at x = 208 um drives them
across a sink box 73 um wide. In release run 5 the same registers stood in
a box of 4 um by 5 um beside their leaf buffer. The flow repairs the
tree against the Liberty limits, which are far above sign-off's 60 ps at
TT, and does not time clock slew at TT at the top, so nothing in the flow
saw it. The tile's views stage prints that slew for the tile alone.

Flat timing in the 1 GHz grade's checks failed as well::

   func   SS   -35.7  43.1  FAIL     core_rst_n_reg -> u_tile7/reset_n_reg (u_tile6: -22.3)

The path is the core reset from the top's synchronizer to the east tiles.
About 560 ps of it is in the top (from clock to output through eight
buffers across the die), and 145 ps is in the tile's own input chain
of five hold buffers on ``rst_n``. The top's sign-off, which times the
tile through its views, gave +11.5 ps for its worst path. The gap between
the views and the flat netlist on this pin was not examined. The 900 MHz
flat timing passed at +24.1 ps setup and +3.6 ps hold at FF (+0.5 ps at
SS), against +12.7 ps hold in release run 5.

================================= ========== ============ ========== ========== ============ =============== ========== ==========
figure                            mlse_tile  mlse_tile_vt mlse       mlse_vt    mlse_tile_1g mlse_tile_1g_vt mlse_1g    mlse_1g_vt
================================= ========== ============ ========== ========== ============ =============== ========== ==========
verdict                           PASS       PASS         FAIL       FAIL       PASS         PASS            FAIL       FAIL
setup at SS (ps)                  +49.0      +33.0        +22.5      +24.1      +21.6        +15.6           +11.5      +11.6
hold at FF (ps)                   +12.7      +12.7        +11.0      +14.1      +19.8        +19.8           +17.2      +17.1
power at the workload (mW)        10.97      10.70        147.3      147.2      12.28        12.17           165.8      165.7
TT leakage (mW)                   0.0515     0.0291       1.064      1.051      0.0531       0.0447          1.064      1.051
cells, synthesized                23,667     23,667       22,898     22,898     23,667       23,667          22,898     22,898
cells, placed                     25,044     25,044       27,670     27,670     25,172       25,172          27,757     27,757
IR drop, worst rail               0.212%     0.210%       1.790%     1.790%     0.235%       0.232%          1.982%     1.982%
cells resized by the Vt ECO                  3,604                   2,326                   1,724                      2,276
================================= ========== ============ ========== ========== ============ =============== ========== ==========

The project's checks: the 900 MHz grade passed all of them (exit 0; Vt mix
tile SLVT 11.6% and RVT 86.3%, top 5.5% and 93.0%; IR shares VDD 1.705%
and VSS 1.984%; the assembled bench 12 of 12). The 1 GHz grade passed all
but flat timing (exit 2; Vt mix tile 18.0% and 77.4%, top 5.3% and 92.6%;
IR shares VDD 1.881% and VSS 2.214%; the assembled bench 12 of 12, its
``test=commit`` run included). ``make handoff`` built every view of both
grades.

The ECOs
--------

Each of the four ECOs ran one pass and routed in its first session, with no
DRT-1231 and no marker (runs/eco_access.rst):

========================== ============ ============ ============ ============
ECO of                     900 MHz tile 900 MHz top  1 GHz tile   1 GHz top
========================== ============ ============ ============ ============
cells new, resized, moved  98           273          101          255
nets routed again          1,885        4,161        1,760        3,809
of them for pin access     11           10           16           12
before (setup / hold, ps)  +45.7/+11.7  +17.6/+7.3   +13.7/+14.8  +5.5/−2.7
after                      +49.0/+12.7  +22.5/+17.5  +14.4/+19.1  +11.5/+17.2
========================== ============ ============ ============ ============

The flow times setup at SS and hold at FF on its own extraction.

Worst paths
-----------

From the sign-off reports of the two top runs (setup at SS in both modes,
hold at FF in ``func``; the three worst endpoints each). The tiles' paths
are those of release run 5 within 0.5 ps, but for the 1 GHz tile's Vt ECO,
whose worst setup path is now ``term[6]_reg`` to ``u_base.partial[87]_reg``
at +15.6 ps::

   mlse:
      setup func SS:
            +22.5 ps  u_feeder.request_address[1]_reg -> u_feeder.u_queue.g_slot[0].word[57]_reg
            +23.2 ps  u_feeder.request_address[1]_reg -> u_feeder.u_queue.g_slot[0].word[37]_reg
            +26.7 ps  u_feeder.request_address[1]_reg -> u_feeder.u_queue.g_slot[0].word[33]_reg
      setup shift SS:
           +881.9 ps  u_ring.u_config.acknowledge_reg -> u_ring.u_config.u_acknowledge_sync.first_stage_reg
           +899.8 ps  u_ring.u_config.held_set[6]_reg -> cfg_word[6]_reg
           +900.5 ps  u_ring.u_config.held_set[4]_reg -> cfg_word[4]_reg
      hold func FF:
            +11.0 ps  eq_sample[0] -> u_feeder.u_queue.slot_data[0]_reg
            +14.9 ps  eq_sample[42] -> u_feeder.u_queue.slot_data[42]_reg
            +14.9 ps  eq_valid -> u_feeder.u_queue.stage_valid_reg
   mlse_1g:
      setup func SS:
            +11.5 ps  u_feeder.request_address[0]_reg -> u_feeder.u_queue.g_slot[0].word[13]_reg
            +12.0 ps  u_feeder.request_address[0]_reg -> u_feeder.u_queue.g_slot[0].word[10]_reg
            +12.3 ps  u_feeder.request_address[0]_reg -> u_feeder.u_queue.g_slot[0].word[36]_reg
      setup shift SS:
           +766.7 ps  u_ring.u_config.acknowledge_reg -> u_ring.u_config.u_acknowledge_sync.first_stage_reg
           +787.3 ps  u_ring.u_config.held_set[18]_reg -> cfg_word[18]_reg
           +787.8 ps  u_ring.u_config.held_set[19]_reg -> cfg_word[19]_reg
      hold func FF:
            +17.2 ps  u_coef.u_solver.numerator[27]_reg -> u_reorder.u_buffer.read_bank[1]_reg
            +18.6 ps  u_feeder.u_filter.product_settings[18]_reg -> u_feeder.center_p1[8]_reg
            +18.9 ps  u_feeder.u_filter.product_settings[9]_reg -> u_feeder.center_p2[9]_reg

In both tops the worst setup paths still run from the feeder's request
address into the first slot of the read queue.

Outcome
-------

Not a release. The branch ``candidate`` keeps b1ecd94, 49d54d1 and 294d949
for the next build, which needs three things first:

- a synthesis whose flop names the ``rtl`` check can match for any RTL
  edit (the word-by-word trial above is a start);
- a guard on clock slew at TT at the top: a sink box of a few tens of
  microns under one leaf buffer, or a repair of the leaf nets against
  sign-off's 60 ps;
- the 1 GHz reset path from the top into the east tiles, in the flat view.

The documentation fix and the ECO rule were taken onto main without the RTL
change (the section below). Pictures of this run's tops:
runs/release_run_6_top.png and runs/release_run_6_top_1g.png.

The ECO rule on main: run eco_rule_900
--------------------------------------

Main took 49d54d1 and 294d949 as 823048f and 2319a5e, on the RTL of release
1.1, and the 900 MHz grade was built and signed off again at 2319a5e. The
tile's inputs at 2319a5e are those of release run 6 (the tile's RTL is the
same on both sides), so its build folder and its two sign-off runs were
copied from release run 6, and ``make tile`` found every stage up to date.
The top was built from its first stage, in a clone of 2319a5e with an empty
HOME at eight threads, and signed off::

   make top NUM_CORES=8                                         23:52 to 00:47 UTC
   signoff run signoff/mlse.toml -j 4                           00:47 to 01:29 UTC
   signoff run signoff/mlse_vt.toml --release -j 4              00:47 to 01:29 UTC
   make -k checks NUM_CORES=4                                   01:29 to 01:36 UTC, exit 0

The top's synthesized netlist was byte for byte that of release run 5.

::

   SIGNOFF PASS mlse: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS mlse_vt: 31 passed; not applicable: antenna, rebuilt, faults

``rtl`` (6 of 6), ``clocks`` (16 of 16) and ``record`` (19 of 19) passed in
both. The learned-set registers stood in a sink box of 8 um by 5 um beside
their leaf buffer. The ECO listed 36 nets for pin access, took up 12 of
them that no changed cell had taken, ran one pass and routed in its first
session with no marker (220 cells changed, 3,492 nets routed again, +33.9
and +0.7 ps before, +38.5 and +17.6 ps after, on the flow's extraction).
``make checks`` passed every check: scan shift (2,425 and 22,496 flops),
four-state, Vt mix (tile SLVT 11.6% and RVT 86.3%, top 3.8% and 94.9%), flat
timing (setup +26.0 ps at SS, hold +12.7 ps at FF, both modes), IR shares
(VDD 1.704%, VSS 1.984%), the assembled bench (12 of 12), pin order,
hand-off SDC, gate mutants (10 of 10) and the routed checks. ``make
handoff`` was not run in this build.

======================================= =========== ===========
figure                                  mlse        mlse_vt
======================================= =========== ===========
setup at SS (ps)                        +38.5       +26.0
hold at FF (ps)                         +17.6       +17.6
power at the workload (mW)              147.5       147.2
TT leakage (mW)                         1.076       1.046
cells, synthesized                      23,195      23,195
cells, placed                           27,933      27,933
cells resized by the Vt ECO                         4,120
IR drop, worst rail                     1.790%      1.790%
======================================= =========== ===========

Worst paths::

   mlse:
      setup func SS:
            +38.5 ps  u_feeder.request_address[0]_reg -> u_feeder.u_queue.g_slot[0].word[28]_reg
            +38.5 ps  u_feeder.request_address[0]_reg -> u_feeder.u_queue.g_slot[0].word[30]_reg
            +38.7 ps  u_feeder.request_address[0]_reg -> u_feeder.u_queue.g_slot[0].word[0]_reg
      setup shift SS:
           +887.1 ps  u_ring.u_config.acknowledge_reg -> u_ring.u_config.u_acknowledge_sync.first_stage_reg
           +893.6 ps  u_ring.u_config.held_set[19]_reg -> cfg_word[19]_reg
           +894.1 ps  u_ring.u_config.held_set[21]_reg -> cfg_word[21]_reg
      hold func FF:
            +17.6 ps  u_ring.u_status.snapshot[32]_reg -> u_coef.fixed_p2[3]_reg
            +18.3 ps  u_feeder.request_address[3]_reg -> u_feeder.u_buffer.g_bank[0].u_sram.u_macro
            +18.5 ps  u_feeder.u_filter.product_settings[6]_reg -> u_feeder.u_filter.access_settings[30]_reg
   mlse_vt:
      setup func SS:
            +26.0 ps  u_coef.u_solver.doubled[16]_reg -> u_coef.u_solver.numerator[27]_reg
            +39.5 ps  det_error[0]_reg -> u_coef.u_correlate.lag2[0][10]_reg
            +41.9 ps  u_feeder.request_address[0]_reg -> u_feeder.u_queue.g_slot[0].word[28]_reg
      setup shift SS:
           +867.7 ps  u_ring.u_config.acknowledge_reg -> u_ring.u_config.u_acknowledge_sync.first_stage_reg
           +891.4 ps  u_ring.u_config.held_set[19]_reg -> cfg_word[19]_reg
           +892.0 ps  u_ring.u_config.held_set[21]_reg -> cfg_word[21]_reg
      hold func FF:
            +17.6 ps  u_ring.u_status.snapshot[32]_reg -> u_coef.fixed_p2[3]_reg
            +18.5 ps  u_feeder.u_filter.product_settings[6]_reg -> u_feeder.u_filter.access_settings[30]_reg
            +18.6 ps  u_feeder.u_filter.product_settings[17]_reg -> u_feeder.center_p1[7]_reg

So the 900 MHz grade stays signed off on main with the rule. The run is not
a clean build of the grade (the tile came from release run 6's folder), and
it did not build the 1 GHz grade on main. Picture: runs/eco_rule_900_top.png.
