Clean rebuild and sign-off of both levels
=========================================

``make tile top NUM_CORES=8`` and then ``make -j 2 signoff NUM_CORES=6``, from
a clean clone of commit 66292cc with an empty build folder and an empty HOME.
The flow took 1 h 53 min and the four sign-off runs, two at a time,
52 min.

The tile came out bit for bit as the build of record: the same netlist,
Liberty views, and stage summaries. The top did not. Its tree stage mirrored
11,009 cells in detailed placement against 11,006 in the build of record,
and two further runs of that stage on the same placed database mirrored
11,007 and 11,005, so the stage does not repeat exactly at eight threads. From
there the top's routing, repair ECO and Vt stage differ a little::

   SIGNOFF PASS mlse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mlse_tile_vt: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS mlse: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF FAIL mlse_vt (not signed off): 30 passed; failed: electrical; not applicable: antenna, rebuilt, faults  (setup +34.5 ps)
           fail slew/func/SS: 1 pins over; worst u_reorder.u_gather.west_word[31]_reg/D 0.3461 ns (at most 0.32)

The Vt stage judged only setup and hold, so a batch that put an RVT driver on
that long net passed it. The flow's own timing on the same database reports
the pin at 346.07 ps, so the stage now also rejects a batch that raises the
count of slew or capacitance violators (commit 9d89a42). On the build of
record this gives byte-identical databases, so its runs stand.

In the same folder, at commit 9d89a42, ``make top`` then redid only the top's
Vt stage, final stage and GDS (3,227 cells swapped instead of 3,864, no
violator), and the top's ECO was signed off again under the release bars,
followed by ``make checks``:

   SIGNOFF PASS mlse_vt: 31 passed; not applicable: antenna, rebuilt, faults

``make checks`` then passed every check: scan shift through all chains of
both levels, four-state, Vt mix (tile SLVT 11.3% and RVT 86.6%, top 6.2% and
91.8%), flat timing (setup +25.0 ps at SS, hold +12.7 ps at FF, both modes),
IR shares (VDD 1.71%, VSS 1.98% of 3%), the bench on the assembled netlists
(12 of 12 runs), pin order, the hand-off SDC (equal within 0.001 ps at SS),
and the gate-enable mutants (10 of 10).

This completes the sign-off of a build made from a clean checkout, but not in
one uninterrupted run at one commit, so release 1.0 is not declared here.

================================= =============== =============== =============== ===============
figure                            mlse_tile       mlse_tile_vt    mlse            mlse_vt
================================= =============== =============== =============== ===============
setup at SS (ps)                  +49.5           +25.0           +38.3           +40.5
hold at FF (ps)                   +12.7           +12.7           +17.5           +17.5
power at the workload (mW)        10.97           10.70           147.4           147.2
cells, placed                     25,044          25,044          28,006          28,006
================================= =============== =============== =============== ===============

All record checks passed: every figure lies within 2% of runs/signoff.csv.
