Top sign-off on the ECO and Vt database
=======================================

Two whole runs of ``signoff run signoff/mlse.toml --record`` on the routed
top of run ``top_route_3``, with the tile of ``tile_route_3`` and its sign-off
report of ``tile_signoff_2``.

The first (``top_signoff_2``, commit 4d76578) passed slew, hold and the drop
on VSS, which had failed on ``top_route_1``, and failed only setup in the
shift mode::

   fail setup/shift/SS: -3.5813 ns (at least 0), rst_n to u_reset.u_sync.first_stage_reg/D; 1 of 7715 endpoints miss

The shift constraints bounded ``rst_n`` to one ``clk`` period, as the
functional ones do, but still gave it the 4 ns input delay of the other
``clk`` ports, so the bound could never be met. ``rst_n`` now has no
clock-relative input delay in either mode (commit fb90a08). The second run
(``top_signoff_3``) gave::

   SIGNOFF OPEN mlse (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

``levels`` stays open because the tile's run is OPEN on its control mutants.

======================================= ============== ==============
figure                                  top_signoff_1  top_signoff_3
======================================= ============== ==============
setup at SS, func (ps)                  +57.2          +31.2
setup at SS, shift (ns)                 not recorded   +0.875
hold at FF, both modes (ps)             −35.1          +16.1
slew violators                          109            0
IR drop, VDD / VSS                      not recorded   1.50% / 1.79%
power at the workload (mW)              not recorded   134.1
of it, macros (mW)                      not recorded   122.7
placed cells                            26,180         27,870
coverage, lines / branches              not recorded   99.1% / 98.0%
mutants, all / control                  26/30, 17/20   26/30, 17/20
======================================= ============== ==============

The power and drop analysis carries all eight tiles: the 122.7 mW of macro
power is 8 × 9.07 mW from the tile's own sign-off run, the SRAMs' 30.2 mW
from their typical Liberty view and the specification's 20 mW added on top of
it. The SRAM figures rest on a typical-only model and are estimates.

The project's own checks on these two runs' netlists and parasitics (``make
checks``) all passed:

======================= ===================================================
check                   result
======================= ===================================================
flat timing             func SS +25.0 / +40.8 ps, func FF +287.3 / +12.7 ps
                        (setup / hold); shift +875.5 / +12.7 ps worst
IR-drop shares          VDD 1.495% + 0.204% = 1.70%, VSS 1.789% + 0.174% =
                        1.96%, against 3%
scan shift              6 chains at the top, 22,496 scan flops; 4 chains in
                        the tile, 2,425 flops
Vt mix                  top SLVT 3.8%, RVT 94.9%; tile SLVT 11.3%, RVT 86.6%
four-state              no unknown on det_valid or ring_out_valid after reset
======================= ===================================================

``make signoff`` at commit 1ed228c then ran on the finished build folder.
Every stage's stamp was unchanged, so it rebuilt nothing, ran both sign-offs
without ``--record`` and then ``make checks``. The tile gave SIGNOFF OPEN with
26 checks passed (``tile_signoff_3``), the top SIGNOFF OPEN with 29 passed
(``top_signoff_4``), the record check included at both levels, so the
figures repeated within its 2%. Every own check passed again.
