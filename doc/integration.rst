Integration notes
=================

The ``mlse`` block is dropped into the DSP as a hardened macro, forty times: ten
per real dimension. This document says what you must provide around it and
what you get from it. The ports and registers are in the interface document.

Views
-----

The views are those of the Vt ECO of each level, which is the design that
is signed off. Release 1.2 is both grades at commit c8d8f27, signed off by
run ``release_run_9``: take the views of either grade from a build of that
commit. Release 1.0 (commit a5cef8d, run ``release_run_3``) was the
900 MHz grade alone. Release 1.2 has three functional faults at the ports
that main mends (Specification, RTL freeze). Main is not signed off: no run
of ``make signoff`` from a clean checkout of main has been made. Each level
of main gave SIGNOFF PASS on databases kept across commits in runs
``release_run_10`` to ``release_run_12``, two steps of the top's ECO stage
there run by hand, and the 1 GHz top that main's flow builds has not been
built. A build of main gives views that no sign-off run has read.

``make handoff`` builds every view of the 900 MHz grade from the repository,
the tile first, and ``make handoff GRADE=1g`` those of the 1 GHz grade under
``build/1g/``. It then checks the pin order and reads the two SDC files back
before it lists the files. Both grades have the same die, pins and pin order,
so either drops into the same place. Nothing under ``build/`` is committed.

================================ ================================================ ==========================================
view                             file                                             checked against
================================ ================================================ ==========================================
GDS of the top, tiles merged     ``build/mlse/final.gds``                         KLayout: the top cell places ``mlse_tile``
                                                                                  eight times, and the tile cell holds its
                                                                                  layout
abstract LEF of the top          ``build/mlse/mlse.lef``                          the outline, 412.128 × 206.064 um
Liberty of the top, SS and FF    ``build/mlse/mlse_ss.lib``, ``mlse_ff.lib``      one corner loaded in each session
final netlists                   ``build/mlse/final.v``,                          the testbench on the assembled netlists
                                 ``build/mlse_tile/final.v``
SPEF                             ``build/mlse/final.spef``,                       the top's file is read by the SDC check
                                 ``build/mlse_tile/final.spef``
SDC by mode                      ``build/mlse/handoff/mlse.func.sdc``,            the flow's constraints, within 1 ps at SS
                                 ``mlse.shift.sdc``
pin order                        ``build/mlse/handoff/mlse.pins.csv``             the interface document, section Pin order
LEF, Liberty and GDS of the tile ``build/mlse_tile/``                             used by the top's flow
================================ ================================================ ==========================================

The SRAM cells in the GDS are empty, because the kit has no layout for its
SRAMs. Each timing view is written in a session with one corner loaded, from
constraints without a driving cell on the clock port, so that the fast view
carries the fast clock-to-output. The first entry of the ``det_valid``
clock-to-output table is 840 ps in the SS view and 425 ps in the FF view
(``make handoff`` in the folder of ``release_run_3``, as in ``release_run_2``
before it).

The check arcs of a view are single values, timed for one edge at each data
input. The SS and TT views are timed with a 100 ps edge at every data input
and the FF view with an ideal edge, so that setup and hold both err on the
safe side. Each data input of a view also carries a ``max_transition`` of
100 ps, so your repair and your sign-off hold the drivers to that edge.
Inside the block, the tile's inputs are held to it in the same way.
``make checks`` (``check-view-edges-mlse_tile`` and ``check-view-edges-mlse``)
times hold at FF from each data input of each routed level at edges of 0, 25,
50, 75 and 100 ps, and fails if any of these edges leaves an input less hold
slack than the ideal edge that the FF view is timed at; the edges between
these five are not timed.

The pin table has one line per signal pin: name, edge, order along the edge
(from 0, west to east on the south edge and south to north on the west
edge), layer, and the pin's centre in um. ``make check-pin-order`` compares
it with the order of the interface document and fails on any difference.

Clocks and resets
-----------------

``clk`` runs at 900 MHz (or 1 GHz in that grade) in the functional mode and
at 100 MHz during scan shift. ``ring_clk`` runs at 100 MHz and is asynchronous to ``clk``. Both clocks
must run while their reset is low, because each reset is taken through a
two-flop synchronizer and every flop has a synchronous reset or none. Hold
``rst_n`` low for at least 4 ``clk`` cycles and ``ring_rst_n`` for at least 4
``ring_clk`` cycles. Either domain can be reset alone, and the resets can be
released in any order.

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
``ring_rst_n``  4.5 ns, and one ``clk``      the same
                period more into ``clk``
``scan_*``      40% of the clock's period    40% of the clock's period
``rst_n``       asynchronous, bounded to one ``clk`` period
=============== ============================ =========================

The equalizer abuts the ``eq_`` edge, so its registers must launch within the
445 ps that the block leaves at its south-edge pins.

Integrator constraints
~~~~~~~~~~~~~~~~~~~~~~

The constraints in ``constraints/`` count the port delays from the clock's
mean arrival at the block's registers, which the sign-off installation works
out when the SDC is read. The hand-off SDC files carry the same clocks,
uncertainties, derates, case analysis, drivers, loads and exceptions, with
the clocks propagated and every port delay written as a number against the
clock's edge at the port. For each clock, the register nearest the mean
arrival is taken as reference. An input delay is the budget plus the clock's
rising arrival at that register, and an output delay is the budget minus it.
The late arrival is used for ``-max`` and the early one for ``-min``, as
OpenSTA uses a reference pin. A comment in each file names the register and
its arrivals.

The numbers are worked out at SS on the final database with its extracted
parasitics, so they must be written again after any change to the layout.
They do not hold at FF, where the tree is faster (mean arrival 296 ps against
563 ps at SS). Time the FF corner with the FF Liberty view, or with the
constraints in ``constraints/`` and the sign-off installation.

Scan
----

Scan is full and muxed. There are six chains: chains 0 to 3 run in series
through the eight tiles, east along the even tiles and back west along the
odd ones (``u_tile0``, 2, 4, 6, 7, 5, 3, 1), so that both ends of each chain
lie near the west edge's scan ports; chain 4 holds the top's own ``clk``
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

Hand-off checks
---------------

``make check-handoff-sdc`` times the final top at SS under each hand-off SDC
file, in a session without the sign-off helper, and under the flow's own
file. It fails when the worst slack of all paths, of the paths from the
inputs or of the paths to the outputs differs by more than 1 ps. In
``release_run_3`` (``make checks`` and again ``make handoff``) it gave these
worst slacks at SS, and the port paths agreed within 0.001 ps:

====== ============ ============ ============ ============
mode   setup, flow  setup, SDC   hold, flow   hold, SDC
====== ============ ============ ============ ============
func   44.923 ps    44.923 ps    34.095 ps    34.095 ps
shift  875.695 ps   875.695 ps   54.618 ps    54.618 ps
====== ============ ============ ============ ============

``make check-gate-assembled`` runs the top-level testbench on the top's final
netlist with the tile's final netlist in all eight places, built by
Verilator with the tile as a hierarchical block. Each cell is simulated with
the kit's RVT model of its function, the scan flops and the clock gate with
the scan check's own models, and the SRAMs with the models in ``models/``.
``scan_en`` is held low by the testbench. A run passes only when the
testbench prints BENCH PASS at its end. All 12 runs were run with
``+period_ns=1.111`` and passed, in 1 to 8 seconds each (``workload`` 8 s).
The whole check takes 3 to 6 minutes, most of it in the Verilator build; in
``release_run_3`` it took 257 s, with all 12 runs passing.

The simulation has no delays, so it checks the function of the netlists and
not their timing. The tile's SPEF is not read by any hand-off check, the
merged GDS has no DRC or LVS beyond the sign-off runs of each level, and the
LEF is not compared with the GDS.
