Verification
============

The block is verified against a bit-exact reference model in Python
(``model/mlse_model.py``), which follows the specification at the level of
streams and windows. Its case generator writes the vectors that the
self-checking testbench (``tb/mlse_tb.sv``) reads. The bench was written from
the specification by an engineer who did not write the RTL, and it sees the
block only at its ports.

Bench runs
----------

Every run checks the outputs in every cycle: ``det_symbol`` and ``det_error``
must be zero while ``det_valid`` is low, every valid beat must equal the next
expected beat, and exactly the expected number must arrive.

======================= ==============================================================
run                     what it checks
======================= ==============================================================
``test=workload``       learn mode at exactly the maximum average rate with the largest
                        burst, two coefficient updates, status at the end, and
                        ``FIGURE payload_per_cycle`` over 8 × 256 cycles
``test=bursts``         random gaps and bursts, one of them to the bound
``test=one_bank``       beats back to back with gaps that keep the tiles in step,
                        then a burst to the bound, with no overflow
``test=noise_free``     a singular block (R0 = 0), status and CLEAR
``test=const_error``    a constant error through a coefficient update
``test=commit``         commits back to back while idle, and one in mid-traffic whose
                        first window comes from APPLIED_WINDOW
``test=core_reset``     core reset in mid-traffic and from idle, a beat at the first
                        edge that the interface allows and one before it; from idle,
                        three commits while the core is in reset, then a write of P1
                        without a commit, and a stream that must use the committed P1
``test=ring_reset``     ring reset in the middle of a frame while traffic runs, a frame
                        at the first ring edge allowed
``test=overflow``       beats beyond the bound until OVERFLOW sets, then CLEAR
``test=registers``      reset values, read and write, unmapped addresses, read-only
                        registers, malformed frames, HOP passed on
``test=window_start``   a case searched with the model so that a flip of any bit of
                        any state's starting metric changes the output on every tile
``test=learn_gap``      the workload case in learn mode with a pause of 2,000 cycles
                        after window we(0) + 2 is in, so that windows we(0) + 3 to
                        we(0) + 15 start long after the solve: output bit-exact to
                        the model, which applies the set from window we(0) + 16
======================= ==============================================================

Two of these runs were each seen to fail once on a copy of the RTL with a
fault of the second review put back (DR-12 and DR-14 in doc/design_review.rst);
the copies were not committed:

* ``test=learn_gap`` against a coefficient unit that applies a learned set at
  the first dispatch after the solve: the first mismatch is in window 285,
  while ``test=workload`` with its own pacing first misses in window 293, so the
  window moved with the input timing.
* ``test=core_reset`` against a crossing that loads α, p1 and p2 from the
  holding registers when a deferred commit is sent: a mismatch in the first
  window of the stream with the uncommitted P1. The earlier form of this run,
  which wrote nothing after the commits, passed on that copy.

The model has its own tests (``tests/test_model.py``): noise-free input, the
cold start of a window against a variant with equal starting metrics, the
Levinson cases, the application window of a learned set, and D from the
package.

Mutants and coverage
--------------------

The top's sign-off run (``top_signoff_2``, with the twelve runs of the bench)
passed coverage at 99.1% of lines and 98.0% of branches, and caught 26 of 30
mutants over all modules and 17 of 20 in control logic. The survivors of the
earlier draw at commit f235556, which the current one repeats in part, and why
the bench does not catch them:

============================================================= ===============================================
survivor                                                      reason
============================================================= ===============================================
``tile_square.sv``: bit 0 inverted in ``value > 31``          equivalent, since bit 0 never decides the
                                                              comparison; the proof did not finish in time
``tile_control.sv``: reset value of ``output_first_delay``    the stray pulse after reset loads registers
                                                              that every window loads again before use
``clock_gate.sv``: test enable stuck at 1                     the gated registers load values that nothing
                                                              reads while the gate would be closed
``ring_status_crossing.sv``: capture while acknowledged       changes only when a snapshot is taken, which
                                                              the ports cannot see without metastability
``feeder_buffer.sv``: SRAM enable stuck at 1                  reads while idle, which no output uses
``feeder_filter.sv``: reset of ``fetch_valid`` lost           not analysed yet
``coef_solver.sv``: case ``CHECK2`` stuck                     not analysed yet
============================================================= ===============================================

The last two are open: each may still be caught by a better test.

The tile's own sign-off run (``tile_signoff_2``, on the routed tile of run
``tile_route_3``) draws its mutants inside ``mlse_tile`` alone and tests them
through the top's bench. It caught 26 of the 30 drawn over all modules, but
only 11 of the 20 in control logic, against the 14 needed, so
``mlse_tile:mutants:control`` stands in ``signoff/pending`` as a tool item.
The control survivors are:

================================================================= ==========================================
survivor                                                          reason
================================================================= ==========================================
``datapath_enable``, ``slope_enable`` stuck at 1                  a gate left open loads the same values
                                                                  again, which nothing reads
``window_first`` or ``smp_load && win_start`` inverted in the     the coefficient and product registers
slope and product enables                                         take the same value one cycle later,
                                                                  before the window's first use
``drain`` compare stuck at 1, a ``drain`` bit stuck at 1 in       keeps the datapath gate open longer
reset
reset values of ``slope_enable``, ``line_enable`` and             the gated registers have no reset, so
``datapath_enable``                                               opening their gate in reset shows nowhere
================================================================= ==========================================

Each of these changes only when registers are clocked, not what they hold when
it is read, so no test at the ports can catch it. The check would set such a
mutant aside by proof, but at the tile's size the proof does not finish within
its time. The first bench run in which one of them fails would show a real
fault of the gating, so they stay listed rather than waived.

Known weaknesses
----------------

- ``scan_out`` is not checked by the bench, so mutants on its tie in the RTL
  would survive. Scan is checked by the scan shift simulation of the netlists.
- A fault in the residual's rounding changes only a few windows of the
  workload, so such a fault in the RTL is hard for the bench to see.
- A dispatch that waits for a late learned set, the wraps of the 16-bit
  counters in status, and a commit in flight during a ring reset are not
  exercised.
- The starting-metric case sees most bit flips only where they lower a
  saturated metric. A flip that raises a metric is seen in 12 of the 256 tile,
  state and bit combinations.
- Gate-level simulation of the final netlists runs without cell delays, so
  it shows function and reset behaviour, not timing; timing rests on static
  analysis.
- The tile's control survivors are analysed by reading, not proved: neither
  the sign-off proof nor an own check has shown that they change no output.
