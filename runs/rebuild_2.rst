Repeatable tree stage, a robust ECO route, and the build of record remade
=========================================================================

Why
---

The clean rebuild of runs/release_run_1.rst showed that the top's tree stage
did not repeat exactly at eight threads. A stage-by-stage signature of the
database (every instance's master, location and orientation, and the pin
count of every net) over three runs of the top's tree stage on the same
placed database at three threads found every step equal up to and including
the last detailed placement, and only ``optimize_mirroring`` different: it
mirrored 11,004, 11,005 and 11,007 cells. Run alone on a database written
just before it and read back, it mirrored 11,006 cells in four runs out of
four, at one and at three threads, with one result. The step breaks ties in an
order that depends on where the earlier, threaded steps left their objects in
memory, not on the database's content.

Commit 80c01a8 therefore ends ``flow/tree.tcl`` with ``tree_placed.odb`` and
mirrors in a session of its own (``flow/tree_mirror.tcl``), straight after
reading that database. Two runs of the new stage at three threads wrote
byte-identical ``tree.odb`` files, for the top and for the tile.

Clean rebuild at 80c01a8
------------------------

``make tile top NUM_CORES=8`` from a clean clone of 80c01a8 with an empty
build folder, and at the same time ``make tile top NUM_CORES=8`` in the build
of record (on seven cores), gave:

- the tile: every database from ``tree.odb`` to ``final.odb``, the netlist,
  the closed design and the SS and FF Liberty views identical byte for byte
  between the two folders; the GDS and SPEF files differ only in their
  time stamps;
- the top: ``place.odb``, ``tree_placed.odb``, ``tree.odb``,
  ``global_route.odb`` and ``route.odb`` identical byte for byte.

The top's ECO then stopped in both folders in the same way. Its detailed route
of the 4,788 touched nets reached 304 markers in its second iteration and
stopped with DRT-1231 (``u_feeder.u_seeds.entry[11][7]_reg/SI`` without an
access point). The stage's handler for DRT-1231 took the escapes out of the
name that the router printed, found no instance and failed (``invalid
command name "NULL"``); fixed in 6d6a769. With the handler fixed, routing that
net again stalled at 304 markers (shorts, spacing and end-of-line keep-out,
spread over the feeder strip) through all 64 iterations, and the stage failed
on its marker count, as it should. That second route ran in the session whose
router had just stopped; see "Cause of the stalled route" below.

Commit 40cf36f tried the remedy that the kept wires suggest: when the route
of the touched nets stops with DRT-1231 or leaves any marker, destroy the
wires of every signal net and route them all again on their guides. In the
build of record the full reroute ran all 64 iterations (25 minutes at eight
threads) and ended at the same 304 markers, of the same kinds:

====================== =====
marker                 count
====================== =====
metal spacing          115
end-of-line keep-out   100
short                  37
cut spacing table      22
end-of-line spacing    16
recheck                14
====================== =====

All lie in the feeder strip, below y = 57 um, spread along it; 140 of the 189
with a layer named are on M2, and 114 of the 304 involve VDD or VSS, several
of them signal wires on M3 and M4 at the pads of the M2-to-M5 via stacks under
the M5 straps. A router with the whole layout free left the same markers, and
commit b61ffb4 reverts 40cf36f. This full reroute, too, ran in the session
whose first route had stopped, so it does not show what the kept wires do. The ECO's own timing before it stopped was setup
+46.8 ps at SS and hold +17.1 ps at FF, so the repair itself worked.

The stage does not keep its database when it fails, so a diagnostic copy of
the ECO (the same script with three router iterations, run outside make) wrote
it: 319 markers, of which only 29 lie within 0.3 um of one of the ECO's 300
new and 34 resized cells. The markers are therefore mostly away from the cells
that the ECO changed as well. This copy also routed a second time in the
stopped router's session (7,082, 832, 672 and 319 markers after iterations 0
to 3, against 6,772 and 522 after iterations 0 and 1 of the first route).

Cause of the stalled route
--------------------------

Every stalled route above was the second ``detailed_route`` of one session,
started after the first had stopped with DRT-1231. Commit 2bcd94c splits the
stage: ``flow/eco.tcl`` repairs, places, destroys the touched nets' wires,
runs the incremental global route and writes ``eco_placed.odb``;
``flow/eco_route.sh`` then runs ``flow/eco_route.tcl`` in a new session on
it. When the router stops with DRT-1231, the script destroys the named net's
wires, writes ``eco_retry.odb`` and exits with code 2, and the next attempt
starts a new session on that database (at most five attempts).

On a copy of the top's build of record (``route.odb`` of the rebuild above,
eight threads, run outside make with the stage's scripts):

- ``flow/eco.tcl``: the same 334 changed cells and 4,788 touched nets as
  before;
- attempt 1: 6,772 and 522 markers after iterations 0 and 1, then DRT-1231
  at ``u_feeder.u_seeds.entry[11][7]_reg/SI`` (net ``net6324``) in
  iteration 2, as in every run before;
- attempt 2, a new session on ``eco_retry.odb``: 6,778, 528, 368, 15, 3 and
  0 markers after iterations 0 to 5, 21 min 32 s of routing;
- timing on the wires extracted after it: setup +45.8 ps at SS, hold
  +14.7 ps at FF (before the ECO +42.9 and +5.8 ps).

Side by side on seven threads, a copy that destroyed every signal wire of
``eco_placed.odb`` and ran a full ``global_route`` and ``detailed_route`` in a
new session also routed clean: 7,556, 854, 519, 13 and 0 markers after
iterations 0 to 4. The kept wires and the incremental guides were therefore
not the cause: a detailed route started in a session whose router had stopped
with an error does not converge. The full-reroute copy is not used by the
flow.

Tile sign-off at 40cf36f
------------------------

The tile's databases did not change from 80c01a8 on (its ECO route is
clean), and both of its designs passed whole runs in the build of record,
side by side with three threads each::

   signoff run signoff/mlse_tile.toml -j 3               (tile_signoff_5)
   signoff run signoff/mlse_tile_vt.toml --release -j 3  (tile_vt_signoff_2)

   SIGNOFF PASS mlse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mlse_tile_vt: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

Their figures equal those of tile_signoff_4 and tile_vt_signoff_1 to every
digit that the reports print: setup +49.5 and +25.0 ps at SS, hold +12.7 ps
at FF, power 10.97 and 10.70 mW, TT leakage 0.0515 and 0.0284 mW, 3,696 cells
resized, 25,044 cells placed and 110,298 um of wire, coverage 100%/100%,
mutants 27/30 and 14/20. The project's own checks were not run on these
databases.

State of the top
----------------

At b61ffb4 the top's flow stops at its ECO, so the top has no closed design
at the current commit. Its last whole sign-off runs, top_signoff_5 and
top_vt_signoff_1 (both SIGNOFF PASS), are of databases made at commit 54d9967
by the earlier tree stage, whose mirroring no run can repeat. signoff/pending
lists the top's routing for both of its designs.

From commit 2bcd94c the top's ECO routes in sessions of its own, and the top
closes again: runs/release_run_2.rst.
