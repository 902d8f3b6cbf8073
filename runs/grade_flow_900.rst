The 900 MHz tile on the grade-aware flow
========================================

Commit 3fd4de0 turned the period, the tile's port budgets, the outline rules
and the Vt stage's port keep-out into settings that both grades read. For
the 900 MHz grade the settings keep the released values (1111 ps, budgets of
444 ps and 555 ps, the solved tile outline, no keep-out), so its stages
should write exactly what the released flow wrote.

What was run
------------

Two builds of the 900 MHz tile at eight threads, from the same RTL:

- the released flow, a checkout of main at 66c681e (the flow of release
  1.0), ``make tile NUM_CORES=8`` from an empty build folder;
- the grade-aware flow, a clean clone of 3fd4de0 with an empty build folder
  and an empty HOME, ``make tile top NUM_CORES=8``, stopped when the tile
  was done and the top's synthesis had begun.

Result
------

Every file compared is byte for byte equal between the two builds:
``synth.v``, each stage's database from ``floorplan.odb`` to ``final.odb``,
``closed/final.odb``, the closed and final netlists, the LEF and the SS, FF
and TT Liberty views. ``final.spef`` differs only in its ``*DATE`` line. The
closed tile timed +49.5 ps setup at SS and +12.7 ps hold at FF, as in
release 1.0.

Commit 15f67f2 changed the Vt stage (the port keep-out, which the 900 MHz
settings leave off, now collects its cells with ``get_fanout``). The same
clean clone, moved to 15f67f2, ran the tile's Vt stage and everything after
it again at six threads: ``vt.odb`` and ``final.odb`` are again byte for
byte those of the released flow.

Not run
-------

Neither level of the 900 MHz grade was signed off again at 3fd4de0 or later.
A build of the 900 MHz top at 15f67f2 at six threads ran in the same folder
through global route (setup +15.4 ps at SS and hold +6.6 ps at FF there, no
overflow) and was stopped in detailed routing, to leave the machine to the
1 GHz grade's sign-off. Its thread count differs from the release's, so its
databases were not compared. The top's
flow inputs changed in the same ways as the tile's (the period read from the
settings by the constraints, and the outline rule that a fixed die, set only
in the 1 GHz settings, would replace), so its stages are expected to repeat
the released ones, but no top database of the new flow has been compared.
