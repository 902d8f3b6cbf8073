Integration notes
=================

The ``mlse`` block is dropped into the DSP as a hardened macro, forty times: ten
per real dimension. This document says what you must provide around it and
what you get from it. The ports and registers are in the interface document.

Views
-----

``make handoff`` builds every view from the repository, the tile first. The
table gives where each one lands.

================================ ===================================
view                             file
================================ ===================================
GDS of the top, tiles merged     ``build/mlse/final.gds``
abstract LEF of the top          ``build/mlse/mlse.lef``
Liberty of the top, SS and FF    ``build/mlse/mlse_ss.lib``, ``mlse_ff.lib``
final netlists                   ``build/mlse/final.v``, ``build/mlse_tile/final.v``
SPEF                             ``build/mlse/final.spef``, ``build/mlse_tile/final.spef``
LEF, Liberty and GDS of the tile ``build/mlse_tile/``
SDC by mode                      ``constraints/LEVEL.MODE.sdc``
================================ ===================================

Each timing view is written in a session with one corner loaded,
from constraints without a driving cell on the clock port, so that the fast
view carries the fast clock-to-output.

Clocks and resets
-----------------

``clk`` runs at 900 MHz in the functional mode and at 100 MHz during scan
shift. ``ring_clk`` runs at 100 MHz and is asynchronous to ``clk``. Both clocks
must run while their reset is low, because each reset is taken through a
two-flop synchronizer and every flop has a synchronous reset or none. Hold
``rst_n`` low for at least 4 ``clk`` cycles and ``ring_rst_n`` for at least 4
``ring_clk`` cycles. Either domain can be reset alone.

Port timing
-----------

Budgets count from the mean clock arrival at the block's registers. Inputs are
taken as driven by ``BUFx2_ASAP7_75t_R`` and outputs as loaded by 4 fF.

=============== ============================ =========================
ports           functional mode              shift mode
=============== ============================ =========================
``eq_*``        445 ps input delay           40% of 10 ns
``det_*``       555 ps output delay          40% of 10 ns
``ring_*``      4.5 ns                       4.5 ns
``scan_*``      40% of the clock's period    40% of the clock's period
``rst_n``       asynchronous, bounded to one ``clk`` period
=============== ============================ =========================

The equalizer abuts the ``eq_`` edge, so its registers must launch within the
445 ps that the block leaves at its south-edge pins.

Scan
----

Scan is full and muxed. There are six chains: chains 0 to 3 run in series
through the eight tiles, west to east, chain 4 holds the top's own ``clk``
flops and chain 5 the ``ring_clk`` flops. Shift with ``scan_en`` high at
100 MHz on both clocks. The SRAM chip enables are held off while ``scan_en`` is
high, so shift never writes the buffers. The scan flops have only an inverting
output, so each chain inverts at every stage, and the test program must allow
for it.

Power
-----

The block is fed over its M9 mesh. The static drop is shared as 2% of the
supply for the top and 1% for each tile, so the DSP's grid must hold its own
drop at the block's M9 pins. Each 256x64 SRAM is budgeted at 3 mW and each
128x64 SRAM at 2 mW.

Register ring
-------------

The ring station passes every frame on three ``ring_clk`` cycles after it
received it. Count one station for each block on the ring when you set HOP. A
ring may hold at most 127 stations.
