Tile sign-off, first whole run
==============================

``signoff run signoff/mlse_tile.toml`` ran every check on the routed tile of
``tile_route_1`` (working tree of commit 7282889, D = 24), in 13 minutes on six
cores. It gave SIGNOFF FAIL on two items, with 25 checks passed and seven not
applicable::

   FAIL  mutants      1 of 2 items passed, 784 s
           fail control: 55 % (at least 70), 11 of 20 caught (0 others proved equivalent)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for mlse_tile: run once with --record, and commit it
   SIGNOFF FAIL mlse_tile (not signed off): 25 passed; failed: mutants, record

The record was then written by a run of the checks that give the main figures
with ``--record`` (``runs/signoff.csv``). The control mutants are clock-gate
enables and reset values of gate enables, which change only when registers
load values that nothing reads. doc/verification.rst lists them, and
``mlse_tile:mutants:control`` stands in ``signoff/pending``.

============================== ===========================
figure                         tile_route_1
============================== ===========================
setup slack, func, SS          +62.8 ps
hold slack, func, FF           +2.3 ps
setup slack, shift, SS         +5.61 ns
clock arrival at SS, mean      315 ps
port skew                      29.0 ps
clock slew at TT               23.8 ps
die                            40.176 × 144.450 um
utilization                    58.4%
placed cells                   24,216
IR drop                        0.21% (limit 1%)
power at the workload          9.19 mW (leakage 0.053 mW at TT)
DRC, LVS, router markers       0, pass, 0
lines, branches covered        98.1%, 96.9%
mutants, all / control         26 of 30 / 11 of 20
============================== ===========================

The bench runs on the tile through the top, as ``mlse_tb.dut.u_tile0`` to
``u_tile7``, and the gate-level simulation passed on the synthesized and the
final netlist. Hold at FF is only 2.3 ps over, which leaves no room for the 4
to 6 ps by which hold inside a block reads worse in flat timing. Flat timing
on the routed levels has not run yet.
