Loop trial at 1000 ps on the released tile
==========================================

Why
---

The tile's two one-cycle loops run from registers back to the same
registers, so neither useful skew nor the clock tree can help them at the
1 GHz grade. The trial asks whether cells alone (drive strength and Vt) bring
both loops to a positive slack at 1000 ps, and at what SLVT share, before any
RTL change.

What was run
------------

The released tile was rebuilt at 900 MHz with the released flow (the same
stages and settings as release 1.0, eight threads) up to its closed database,
``eco.odb``, which again closed at +49.5 ps setup at SS and +12.7 ps hold at
FF. ``scripts/loop_trial.tcl`` then read that database at SS with the tree
built and the functional constraints at 1000 ps (the released port budgets of
444 ps and 555 ps, since the trial is about the loops), and reported the worst
slack at the endpoints of each class:

- recursion: ``path[*]_reg``, the path metrics;
- second loop: ``decision[*]_reg``, the decisions that choose each
  predecessor's branch metric;
- history select: ``chosen[*]_reg``, the term for the branch metrics two
  steps on, chosen by the same compare (no loop of its own, but the longest
  path from the decisions).

It timed the database once on its extracted wires, and then on the
placement's estimate of them, ran ``repair_timing -setup`` with buffering,
cloning, pin swaps, buffer removal and downsizing all switched off, so that
only upsizing and a lower Vt were allowed, and timed it again. Repair aimed at
a setup margin of 0, 30 and 60 ps in three runs. Cells were resized in place
and not legalized, and the wires stayed as routed, so the figures after
repair are estimates.

Results
-------

::

   trial extracted before: worst setup -61.5 ps, recursion -43.9 ps, decision loop -5.8 ps, history -61.5 ps, SLVT 21.0%
   trial placement before: worst setup -66.5 ps, recursion -44.7 ps, decision loop -6.6 ps, history -66.5 ps, SLVT 21.0%
   [INFO RSZ-0051] Resized 102 instances: 25 up, 0 up match, 0 down, 77 VT
   trial placement after: worst setup 60.0 ps, recursion 65.8 ps, decision loop 76.8 ps, history 60.0 ps, SLVT 21.3%

======================== ============ ========= ========= =========
figure                   before       margin 0  margin 30 margin 60
======================== ============ ========= ========= =========
recursion (ps)           −44.7        +1.4      +44.4     +65.8
second loop (ps)         −6.6         +40.4     +56.8     +76.8
history select (ps)      −66.5        +1.8      +31.2     +60.0
cells resized                         13        38        102
SLVT share               21.0%        21.0%     21.1%     21.3%
======================== ============ ========= ========= =========

The worst path before repair runs from ``decision[2]_reg`` through a
``BUFx5`` that drives 42 loads, the branch choice, the add and the compare,
into ``chosen[65]_reg``. On it the capture clock arrives 52 ps before the
launch clock (339.4 ps against 287.5 ps at SS), and a 38 ps hold buffer sits
before the endpoint. The recursion's worst path runs from the same decision
register into ``path[22]_reg``.

Decision
--------

Cells alone take both loops well past zero at 1000 ps, 66 ps and 77 ps at a
60 ps margin, with 102 of 25,044 cells resized and the SLVT share up by only
0.3 points, far under the 32% cap. The Vt ECO therefore has room, and the
loops are not restructured: the RTL stays as released, and the 900 MHz grade
keeps its signed-off design. The grade's tile settings take a setup margin of
30 ps in repair, which cost 38 cells here.

Two other ways were tried on synthesized and placed netlists of the tile,
outside the flow, and not kept. A carry-save form of the compare (each pair
decided by the top bit of the two path metrics' difference plus the two
branch metrics' difference, modulo 1024) was proven equal to the released
ACS stage by an equivalence run, but moved only about 20 ps from one loop to
the other and made the tile about 6% larger. Mapping the ACS stage in ABC as
a network of its own gave the decision-to-path paths about 38 ps after
placement at the same area, but was not taken through the tree and routing.
Both runs also showed that the flow's ABC script gives ABC no delay target,
so the netlists synthesized for 1111 ps and 1000 ps are the same.

Not checked here: the resized cells were not legalized and the wires not
routed again, and hold was not timed after the repair. The grade's own tile
build is the check of all three.
