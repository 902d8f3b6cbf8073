DRT-1231 in the top's ECO route: cause and rule
===============================================

Every build of the 900 MHz top since runs/rebuild_2.rst has stopped in its
first ECO route with ``DRT-1231 Pin u_feeder.u_seeds.entry[11][7]_reg/SI does
not have access point``, and routed in a second session started by
flow/eco_route.sh, about 25 minutes a build. The 1 GHz top did not stop
(runs/top_1g_route.rst). This record finds the cause on the 900 MHz top
rebuilt at commit b380376 and tries a rule against it.

The stop, again
---------------

``make build/mlse/eco.odb NUM_CORES=8`` on the routed 900 MHz top of its
rebuild on the flow of commit b380376 (runs/signoff_900.rst) stopped the
same way, in the
router's second search-and-repair pass (``Start 2nd optimization
iteration``, 80% done), 47 minutes into the stage:

::

   [ERROR DRT-1231] Pin u_feeder.u_seeds.entry\[11\]\[7\]_reg/SI does not have access point
   ECO route: attempt 1 stopped at u_feeder.u_seeds.entry\[11\]\[7\]_reg/SI; net6324 is left without wires in eco_retry.odb

Where the router raises it
--------------------------

The detailed router raises DRT-1231 when it builds a worker, a box of
global-route cells that it routes on its own. In a search-and-repair pass it
takes up every net with wires in the box, and counts as that net's pins
those on whose shape one of the net's wire ends or vias stands inside the box.
For each such pin it takes only the access points that lie inside the box;
with none, it stops. The first pass of an ECO skips every net that still has
its wires, so a kept net meets this only when a later pass rips it up to
repair markers nearby.

The flop and its wire
---------------------

Read from ``route.odb`` and ``eco_placed.odb`` of the stopped build with
scripts/pin_probe.py (the flop's pins, the access points that the router
stored for its master's pins, and the points of each net's wire near the
flop), in chip coordinates:

::

   inst u_feeder.u_seeds.entry\[11\]\[7\]_reg SDFHx1_ASAP7_75t_R MX bbox 80.352 28.350 81.702 28.620
   global-route cell lines: x ... 80.370 80.940 81.510 ...
   pin SE net net3277 wire True        (route.odb)
   pin SE net net3277 wire False       (eco_placed.odb: other cells on it changed)
   pin SI net net6324 wire True        (both)
     SI access points on M2: x 80.847 to 80.937 at y 28.467 and 28.503
     SI shape on M2: x 80.819 to 80.942 at y 28.494 to 28.512
     net6324 on M2: 80.937 -> 80.940 (a 3 nm stub), 80.940 -> 81.153, VIA23 at 81.153

The first route joined the scan input at its rightmost access point
(x = 80.937 um) with a 3 nm stub to x = 80.940 um, a line of the global-route
grid, where an M2 segment starts that runs right to a via at 81.153 um. The
pin's M2 shape runs on to 80.942 um, so the segment's end stands on the
pin's shape. A worker whose box begins at that line holds the segment,
counts the scan input as a pin of net6324 by that end, and finds every
access point of it 3 nm outside its box.

Why only in the ECO: in the first route no later pass took net6324 up again
in such a worker once that wire was there (the route ended with no marker
and no stop). The ECO takes the wires off the flop's scan-enable net
(net3277), since other cells on it changed, and reroutes it beside the kept
scan-input wire. Repairing the markers around that rerouting, a later pass
ripped up the nets around the flop, net6324 among them, in the worker that
begins at x = 80.940 um.

How common it is
----------------

flow/eco_access.py lists, on a routed database, each net whose wire has an
end or via on one of its own pins in a global-route cell that holds none of
that pin's access points (a point on a cell line counts for both cells).
Run on the routed database of each level:

=====================  ==============  =============================================
level                  nets listed     of them kept by the ECO beside rerouted nets
=====================  ==============  =============================================
900 MHz top            5               net6324 (the stop), _00670_
900 MHz tile           5               _03980_, net1541
1 GHz tile             9               _00457_, net1866
1 GHz top              7               _02367_, net3191, net7392
=====================  ==============  =============================================

All but four are wire ends on a vertical cell line 3 to 9 nm from the access
point that they came from; the other four end 36 to 108 nm from it, across a
horizontal line. Every level has nets of this kind beside its ECO's rerouted
nets, so the others escaped the stop by where the workers' boxes fell, not
by their geometry. On a global-route database, which has no access points,
the script fails (``the database holds no access points; was it routed?``).

The rule, tried
---------------

The rule: the ECO also takes the wires off every net that
flow/eco_access.py lists, so that the router joins its pins at access
points again. It was tried on a copy of the same routed 900 MHz top,
with flow/eco.tcl reading the list before the incremental global route, and
flow/eco_route.sh unchanged, at six threads:

::

   ECO: 334 instances new, resized or moved, 0 removed, 4790 nets to route again, 4143 of them beside, 2 for pin access

It routed in one session, with no DRT-1231 and no marker left::

   ECO route: attempt 1 on eco_placed.odb
   ECO router markers: 0
   attempts 1, drc 0, setup_after_ps 45.8, hold_after_ps 14.4

The build's own ECO of the same database, in two sessions at eight threads,
ended at setup +45.8 ps and hold +14.7 ps. Both ran beside sign-off runs on
a loaded machine, so their times are no exact measure: the build's first
session ran 45 minutes before it stopped and its second 61 more, at eight
threads; the trial's one session took 73 minutes at six.

The change to flow/eco.tcl that the trial used, placed before the search for
nets left with a pin less:

::

   set channel [open $build_dir/eco_access.txt]
   set access_nets 0
   foreach name [split [read $channel] \n] {
     if {$name eq ""} {
       continue
     }
     set net [$block findNet $name]
     if {$net eq "NULL"} {
       error "ECO: no net $name, which flow/eco_access.py lists"
     }
     if {![dict exists $nets $name]} {
       dict set nets $name $net
       incr access_nets
     }
   }
   close $channel

with flow/eco_access.py run on ``route.odb`` ahead of flow/eco.tcl in the
ECO stage, and both files among the stage's inputs.

In the flow
-----------

Commit 95d3272 puts the rule in the ECO stage of every level: flow/eco_access.py
runs on ``route.odb`` ahead of flow/eco.tcl, which reads its list as above,
and both files are inputs of the stage. Both grades were then built from an
empty folder at that commit (run ``release_run_4``, runs/release_run_4.rst).
Each of the four ECOs routed in its first session,
with no DRT-1231 and no marker:

========================== ============ ============ ============ ============
ECO of                     900 MHz tile 900 MHz top  1 GHz tile   1 GHz top
========================== ============ ============ ============ ============
nets that the script lists 5            6            9            10
of them not already taken  3            4            6            4
cells new, resized, moved  98           235          101          285
nets routed again          1,877        3,576        1,750        4,318
route sessions             1            1            1            1
========================== ============ ============ ============ ============

The 900 MHz tile's ECO is byte for byte that of the rebuild above. The tops'
ECOs are not comparable with earlier builds, because the new tile views
changed the tops' placement (runs/release_run_4.rst). flow/eco_route.sh
still starts a second session if the router stops, and none was needed.

Again, in the 1 GHz top at d2a2136
----------------------------------

Commit d2a2136 changed the order of the top's block chains
(runs/release_run_5.rst), so the tops of both grades were placed anew. In
its first build the 1 GHz top's ECO stopped once more::

   eco_access: 95484 connected pins read, 7 nets end on a pin in a cell without its access point: _01025_ _01108_ _03275_ net3191 net3240 net3231 u_coef.total_r0\[12\]
   [ERROR DRT-1231] Pin east_word\[66\]_reg/SI does not have access point
   ECO route: attempt 1 stopped at east_word\[66\]_reg/SI; _00622_ is left without wires in eco_retry.odb
   ECO route: attempt 2 on eco_retry.odb

scripts/pin_probe.py on that build's ``route.odb`` (chip coordinates; the
flop stands in R0 at x = 192.078 um):

::

   global-route cell lines: x ... 192.090 192.660 193.230 ...
   pin SI net _00622_ wire True
     SI shape on M2: x 192.545 to 192.668 at y 49.788 to 49.806
     SI access points on M2 (all classes): x 192.573 to 192.663 at y 49.797 and 49.833
     preferred access point: x 192.573, y 49.797
     _00622_ on M2: 192.645 -> 192.660 (a 15 nm stub), 192.660 -> 192.753, VIA23 at 192.753

It is the same geometry as before: a short stub from an access point to a
wire end on the cell line at x = 192.660 um, which the pin's shape passes
by 8 nm. flow/eco_access.py did not list the net, because it counts the
access points of every class of instance that the router formed for the
master, and one of them, at x = 192.663 um, lies 3 nm inside the cell east
of the line. The stop suggests that the router took the points of the
flop's own class only, and that this class lacks the point at 192.663 um;
that was not confirmed, since the class's list could not be read: the
database's Python interface returns the per-class lists as unwrapped
objects. A trial rule on the preferred access point alone lists 10,256 nets
of that top (and 10,541 of the 900 MHz top), too many to take up, so it was
not put in the flow. The rule stays on all classes; the stop is open, and
flow/eco_route.sh's second session routed the ECO.

Points across a cell line
-------------------------

Both stops of the 1 GHz top in run release_run_5 had a wire whose points on
the pin lie on both sides of a cell line: the access point that the route
came from in one cell, and the wire end on the line, which a worker whose
box begins there holds alone. Whether that worker then finds an access
point depends on the class of instance that the router formed for the flop,
which the database does not give, so commit 2319a5e (294d949 on the branch
``candidate``) lists such nets whatever the classes hold: a net is listed
when its wire's points on one of its pins are not all in every cell that
holds one of them. The earlier rule (a wire end in a cell without any access
point of the pin) stays.

On the routed 1 GHz top of run release_run_5 the script then listed 34 nets
against 7, both stop nets (``_00622_`` at ``east_word[66]_reg/SI`` and
``net5541`` at ``east_word[71]_reg/SI``) among them, in 18 s. On the
900 MHz top of that run it listed 32. Most of the new ones are scan-enable
nets of the top's flops.

In the clean build of both grades at 294d949, with the ring change of
b1ecd94 (run ``release_run_6``, runs/release_run_6.rst), and in the 900 MHz
top built on main at 2319a5e (run ``eco_rule_900``, in the same record),
every ECO routed in its first session, with no DRT-1231 and no marker:

========================== ============ ============ ============ ============ ============
ECO of                     900 MHz tile 900 MHz top  1 GHz tile   1 GHz top    900 MHz top
run                        run 6        run 6        run 6        run 6        eco_rule_900
========================== ============ ============ ============ ============ ============
nets that the script lists 24           37           28           29           36
of them not already taken  11           10           16           12           12
cells new, resized, moved  98           273          101          255          220
nets routed again          1,885        4,161        1,760        3,809        3,492
passes, route sessions     1, 1         1, 1         1, 1         1, 1         1, 1
========================== ============ ============ ============ ============ ============

These are one build of each level in a new placement, so they show the rule
at work but cannot show that no placement will stop the router again.
flow/eco_route.sh still starts a further session if it does.
