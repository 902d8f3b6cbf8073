Release run 13: a clean build of main, both grades
==================================================

Release run 13 is the run that the requirements (Sign-off) ask for: both
grades of main built from a clean clone with an empty build folder and an
empty HOME, on 15 cores, every stage by ``make`` and nothing run by hand
or carried over from another build. It started at 40a13c4. It has not
ended: the four tile designs are signed off, and the run found a fault in
the top's ECO recipe, which commit a86ab35 mends. The session had to land
while the tops' ECO stages were being built again at a86ab35, so neither
top is built or signed off by this run, and main is not signed off. Build
and logs lay outside the repository and are not committed.

What was run
------------

Both grades side by side, the 900 MHz grade at normal priority and the
1 GHz grade at ``nice 10``, every flow step at eight threads (``make``'s
default). The Makefile's ``signoff`` target was run as its parts, so that
the tiles' sign-off could run beside the tops' builds at a thread count
that the machine's 47 GB hold (the same ``signoff run`` commands as the
target, with another ``-j``)::

   make build/mlse/synth.v NUM_CORES=8                       21:14 to 21:16 UTC
   make tile NUM_CORES=8                                     21:14 to 22:46 UTC
   signoff run signoff/mlse_tile.toml -j 3                   22:46 to 23:20 UTC
   signoff run signoff/mlse_tile_vt.toml --release -j 3      22:46 to 23:20 UTC
   make top NUM_CORES=8                                      22:46 to 01:17 UTC, failed in the ECO stage

   make GRADE=1g build/1g/mlse/synth.v NUM_CORES=8           21:14 to 21:16 UTC
   make GRADE=1g tile NUM_CORES=8                            21:14 to 22:48 UTC
   signoff run signoff/mlse_tile_1g.toml -j 2                22:48 to 23:44 UTC
   signoff run signoff/mlse_tile_1g_vt.toml --release -j 2   22:48 to 23:45 UTC
   make GRADE=1g build/1g/mlse/route.odb NUM_CORES=8         22:48 to 00:23 UTC
   make GRADE=1g top NUM_CORES=8                             00:23 to 01:19 UTC, stopped in the ECO stage

Tiles
-----

The tiles' databases that were compared are byte for byte those of
release run 10 (f051893): route.odb, eco.odb and closed/final.odb of the
900 MHz tile and eco.odb of the 1 GHz tile (built at seven threads there,
eight here). The others were not compared, and the sign-off figures are equal to the last digit::

   SIGNOFF PASS mlse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mlse_tile_vt: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults           (--release)
   SIGNOFF PASS mlse_tile_1g: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS mlse_tile_1g_vt: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults        (--release)

================================= ========== ============ ============ ===============
figure                            mlse_tile  mlse_tile_vt mlse_tile_1g mlse_tile_1g_vt
================================= ========== ============ ============ ===============
setup at SS (ps)                  +40.9      +33.8        +29.0        +26.2
hold at FF (ps)                   +19.4      +19.4        +19.4        +19.4
power at the workload (mW)        11.08      10.95        12.42        12.27
cells, placed                     25,670     25,670       25,953       25,953
IR drop, worst rail               0.240%     0.239%       0.253%       0.250%
cells resized by the Vt ECO                  2,144                     2,142
================================= ========== ============ ============ ===============

The fault in the top's ECO recipe
---------------------------------

Both tops' synthesis (one netlist for both grades), placement, tree, global
route and route gave the databases of release run 10 byte for byte
(place.odb, global_route.odb and route.odb of the 900 MHz top, tree.odb,
global_route.odb and route.odb of the 1 GHz top, which release run 10
built at seven threads). The 900 MHz top's ECO
passes then gave release run 10's figures (255 instances, 3,589 nets
routed again, setup +38.1 ps and hold at FF +10.0 ps, and the pass at FF
alone found nothing more), and the stage failed on its next command::

   mv: cannot stat '/eco.odb': No such file or directory
   make: *** [Makefile:212: build/mlse/eco.odb] Error 1
   make: *** Deleting file 'build/mlse/eco.odb'

The recipe ran ``flow/eco_skew.sh`` after ``&&`` without the level's
variables, which prefix only the first command, so the skew step read an
empty ``BUILD_DIR``. Release runs 11 and 12 ran the skew step and its hold
repair by hand with the variables set, so the make path of the step had
never run. The 1 GHz top's ECO (pass 1: 281 instances, 3,960 nets, as in
release run 11 at six threads) would have reached the same line, and its
build was stopped. Commit a86ab35 sets the variables for both commands.
The Makefile is no stage input, so every stage before the ECO was kept, and
``make top`` of both grades started again at a86ab35 at 01:20 UTC; the
ECO stage, which make had deleted, was built anew from route.odb.

At landing
----------

At 02:25 UTC, when the session had to land, both tops were still in the
ECO stage at a86ab35, and the stop ended the builds:

- 900 MHz: the ECO passes gave the figures above again, and the skew step,
  now run by ``make``, found the two late leaves of release run 11 and
  moved them as there::

     Skew: 130 port registers, latest 56.7 ps after the mean, limit 44.4 ps, 2 late leaves
     Skew: clkbuf_leaf_165_clk_regs moved from clknet_4_3__leaf_clk_regs to clknet_3_1_0_clk_regs
     Skew: clkbuf_leaf_163_clk_regs moved from clknet_4_3__leaf_clk_regs to clknet_3_1_0_clk_regs

  Its route of the moved clock nets and the hold repair pass after it had
  not ended.
- 1 GHz: pass 1 read hold at FF -7.7 ps and pass 2 took 61 instances and
  1,128 nets, the figures of release run 11 at six threads; pass 2's route
  had not ended.

So far every database and figure of this run that could be compared equals
that of release runs 10 to 12. That does not sign anything off: the make
path of the skew step, its repair pass, the Vt ECO, final and GDS of the
tops, and the sign-off of both tops remain to be run.

Open
----

The tops of both grades, their sign-off, ``make checks`` and ``make
handoff`` of both grades remain to be run. tb/pending keeps the rows
``make-signoff`` and ``make-signoff-1g``. This build folder is kept on the
machine; a later session that finds it can go on with ``make -j 2 signoff``
and ``make -j 2 signoff-1g``, whose stages with unchanged inputs are then
taken as this run built them.
