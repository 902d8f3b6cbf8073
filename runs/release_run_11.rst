Release run 11: the tops of both grades from release run 10's build
====================================================================

Release run 11 continues release run 10 in its build folder. Clones of
main at 6192ec8 (1 GHz) and 9283650 (900 MHz) were linked to that folder,
so every stage whose inputs were unchanged was kept. Commits after
f051893 up to 6192ec8 change only documents and records.

1 GHz top
---------

The routed ECO was run again from route.odb at six threads, because an
ECO route needs about 13 GB and was stopped by the kernel twice while
sign-off runs shared the machine. Passes::

   ECO pass 1: 281 instances, 3,960 nets routed again, hold at FF -7.7 ps
   ECO pass 2:  61 instances, 1,128 nets, hold at FF +19.5 ps
   ECO pass 3 (FF alone): 25 instances, 464 nets, hold at FF +18.7 ps

Sign-off (``--only FIGURES --record`` first, since the new exception moved
the recorded figures, then the whole runs)::

   SIGNOFF PASS mlse_1g: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS mlse_1g_vt: 32 passed; not applicable: antenna, rebuilt     (--release)

================================= ========== ===========
figure                            mlse_1g    mlse_1g_vt
================================= ========== ===========
setup at SS (ps)                  +22.3      +22.3
hold at FF (ps)                   +18.7      +18.7
port skew (ps)                    24.9       24.9
power at the workload (mW)        167.2      167.1
cells, placed                     29,280     29,280
IR drop, worst rail               1.974%     1.974%
cells resized by the Vt ECO                  1,110
================================= ========== ===========

``make GRADE=1g checks`` and ``make GRADE=1g handoff`` then passed
(rc=0). Picture: runs/release_run_11_top_1g.png. This ECO ran before
commit 9283650 added the port skew step to the top's ECO stage. That step,
run by hand on this eco.odb, finds no late leaf (latest port register
+21.3 ps after the mean, limit 40.0 ps) and leaves the database as it is.

900 MHz top
-----------

The top built in release run 10 failed sign-off in both designs on one
item::

   SIGNOFF FAIL mlse: 30 passed; failed: clocks; not applicable: frozen, antenna, rebuilt
   SIGNOFF FAIL mlse_vt: 31 passed; failed: clocks; not applicable: antenna, rebuilt
   fail port_skew/func/SS/clk: 0.056661 ns (at most 0.05555),
        u_feeder.u_queue.stage_word[50]_reg/CLK at 0.6236, mean 0.5669; 8 of 131 port registers over

The eight registers share clknet_leaf_165_clk_regs. Its trunk buffer
(clkbuf_4_3__f_clk_regs at 108, 46 um) drives twelve leaves spread over
the lower edge, and the leaf's stage took 90.7 ps against about 45 ps
elsewhere. Commit 9283650 adds flow/eco_skew.sh to the top's ECO stage:
each leaf whose port registers lie more than 4% of the period after the
mean is driven from one level higher. At 900 MHz it moved leaves 165 and
163 to clknet_3_1_0_clk_regs and routed them (setup +38.6 ps, hold at FF
+1.6 ps after the route, so no repair pass). The skew step was run by
hand on the ECO result of release run 10 (the same inputs), not after
the ECO's passes again, since a second full ECO had been stopped by the
kernel.

Not done: the two sign-off runs of the moved build were stopped when the
session had to land, so the 900 MHz top is not signed off. Its record
runs passed (figures in runs/signoff.csv). ``make -k checks`` found flat
hold at FF of -0.1 ps in both modes (``check-flat-timing``, a listed miss)
and ``check-ir`` could not run without the sign-off report.
