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
                        ``FIGURE payload_per_cycle`` over 8 × 256 cycles; it also prints
                        how many cycles after the last beat of block 0 the first beat
                        of window we(0) + 16 arrives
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
``test=ring_reset``     on the ``commit`` and ``commit_b`` cases while traffic runs: a
                        ring reset in the middle of a frame, a frame at ring edge 1
                        (dropped and counted) and one at edge 2 (taken), a run of words
                        across the end of a reset, then eight commits of the second set,
                        each cut by a ring reset that starts one to eight ring cycles
                        after the COMMIT header (see below), and a last commit
``test=overflow``       beats beyond the bound until OVERFLOW sets, then CLEAR
``test=registers``      reset values, read and write, unmapped addresses, read-only
                        registers, malformed frames, HOP passed on
``test=window_start``   a case searched with the model so that a flip of any bit of
                        any state's starting metric changes the output on every tile,
                        then a core reset and the ``residual_half`` case, in which about
                        half of the residuals and every output error lie on a half
``test=learn_gap``      the workload case in learn mode with a pause of 2,000 cycles
                        after window we(0) + 2 is in, so that windows we(0) + 3 to
                        we(0) + 15 start long after the solve: output bit-exact to
                        the model, which applies the set from window we(0) + 16
======================= ==============================================================

In ``test=ring_reset`` each commit cut by a ring reset must have one of the two
outcomes that the interface allows. The bench reads COMMIT_COUNT after the
reset. If it rose by one, the set was taken whole: APPLIED_WINDOW must move to
a later window, and the stream must match ``commit_b`` from the first such
window on. If it did not rise, APPLIED_WINDOW must stay where it was. A rise by
two or more fails. In both cases COMMIT must read zero (not busy), the holding
registers zero and DROP_COUNT zero. On the RTL a reset that starts one cycle
after the header (with the data word) finds the commit executed but not yet
launched, and the core does not take it. From two cycles on the request is
already up, and the core takes the set whole.

Both reset runs give the access in the first cycle that the interface allows.
In ``test=core_reset`` the stream after the reset in mid-traffic starts with the
beat at edge 18, and random beats at edges 0 to 17 must be ignored. In
``test=ring_reset`` a frame whose header arrives at ring edge 2 is executed,
and one at edge 1 is dropped and counted once.

Extra runs
----------

The sign-off command takes at most twelve runs of a bench, so three more runs
of the same bench, and the run of a second bench of the top
(``tb/mlse_phase_tb.sv``), are run by ``make bench-extra`` (part of ``make
ci``), which builds both benches with Verilator and runs each run at 1.111 ns
and 1 ns. They are also listed as extra benches in the top's sign-off
configurations, where they count for coverage and mutants outside a release
run. The first three were each seen to fail on the RTL before its change
(Specification, RTL freeze), and the sign-off command's ``faults`` check
plants each old RTL again (``tests/cases/faults/``) and expects its run to
fail. The read phase run has a planted fault of its own, described below the
table.
In the CI run of f051893 the top's coverage with the extra runs was 99.6% of
lines and 99.4% of branches, and 99.1% and 97.8% with the twelve runs alone,
which is what binds at a release. The merge of a CLEAR alone into a pending
set is reached only by ``test=commit_merge``. The mutants caught were 26 of
30 and 17 of 20 in control logic either way.

======================= ==============================================================
run                     what it checks
======================= ==============================================================
``test=power_up``       both resets low from power-up with every flop at a random
                        value, ``clk``'s first edge 100 ps before the end of its first
                        period and ``ring_clk``'s at 9.9 ns, the core reset released
                        after 4 ``clk`` cycles and the ring reset after 6 ``ring_clk``
                        cycles, no frame sent: STATUS, APPLIED_WINDOW and BLOCK_COUNT
                        read zero, and the stream matches the model with α = 0,
                        p1 = p2 = 0 and fixed mode. ``make bench-extra`` runs 14
                        power-up states (Verilator seeds) in which a core that ignores
                        the ring reset takes a commit, and the all-ones state.
``test=back_to_back``   the period-232 pattern of the ``back_to_back`` case with
                        A = 60, streamed at the full rate within the burst bound so
                        that every tile runs its windows with no idle cycle between
                        them (S/8 beats in every 32 cycles are checked), bit-exact to
                        the model
``test=commit_merge``   CLEAR, LOAD and CLEAR committed while the core is held in
                        reset, then a stream that must use the LOAD's set from window
                        0; then twelve CLEAR, LOAD, CLEAR sequences between segments
                        of a stream, with one to six idle ring cycles before the LOAD
                        and one or two before the second CLEAR, each set due from the
                        first window not yet dispatched
``test=read_phases``    the ``power_up`` case eight times, each time after a core
                        reset and with its first beat at edge 18 + k for k = 0 to 7,
                        so that the stream meets each phase of the read slots. The
                        first nine windows are paced as in ``test=one_bank`` (window
                        starts 41 cycles apart at D = 24), then a beat follows every
                        cycle. Every stream must match the model, 986 beats each.
                        Before each stream 1,024 beats of noise overwrite the whole
                        sample buffer, and their output is not judged, because the
                        SRAMs keep their contents through a core reset and a lost
                        write would otherwise read back the same beat of the
                        previous stream. This is the only run of a second bench,
                        ``tb/mlse_phase_tb.sv``, which uses no ring frame, so every
                        stream runs with the reset set.
======================= ==============================================================

Before the changes, ``test=back_to_back`` failed at beat 28 of window 0 (lane
7 read +48 instead of −48, error 31 in both), ``test=commit_merge`` at beat 0
of window 0 (the stream used α = 0, p1 = p2 = 0), and ``test=power_up`` read
STATUS 0x0100 in each of the 14 states. The all-ones state passes on the old
RTL too, because the acknowledge synchronizer then starts high and clears the
request at the first ring edge, so it is kept only as a clean start. Without
a core reset the old RTL lost the LOAD at only one of the twelve spacings
(one idle cycle before the LOAD and one before the second CLEAR), since at
these clocks the handshake always takes 6 ring cycles. A CLEAR lost behind a
LOAD is not tested. It would show only in a sticky status bit, and no run
sets one before such a sequence. The power-up states depend on how Verilator maps a seed to
power-up values, so another Verilator version may need a new search of seeds.
The runs were made at D = 24 only.

``test=one_bank`` starts its stream at one phase of the read slots, at which
the write queue never holds more than two beats. In ``test=read_phases`` only
the stream whose first beat comes at edge 18 fills the queue to three held
beats and the arriving one, and writes from the second entry while the queue
is full (seen with a probe on the queue in a build that was not committed).
The fault ``tests/cases/faults/queue_shift.patch`` leaves the second entry in
place after it is written, so that a full queue loses its third entry. It
passes the twelve runs of the sign-off bench and the three extra runs of
that bench, and fails ``test=read_phases`` at beat 276 (window 9) of the
stream at edge 18 at 1.111 ns, and at beat 275 at 1 ns. The ``faults`` check
plants it with ``make bench-run TEST=read_phases``.

The model has its own tests (``tests/test_model.py``): noise-free input, the
cold start of a window against a variant with equal starting metrics, the
Levinson cases, the application window of a learned set, D from the
package, and the ``residual_half`` case against the model with every half
rounded down.

Fault demonstrations
--------------------

Each check below was seen to fail on a copy of the RTL with one fault put in,
built and run alone with the sign-off command's Verilator line. The copies were
not committed. The first two faults are those of DR-12 and DR-14 of the design
review.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - run
     - fault in the copy
     - first failure
   * - ``test=learn_gap``
     - the coefficient unit applies a learned set at the first dispatch
       after the solve
     - window 285, while ``test=workload`` with its own pacing first
       misses in window 293, so the window moved with the input timing
   * - ``test=core_reset``
     - the crossing loads α, p1 and p2 from the holding registers when a
       deferred commit is sent
     - the first window of the stream with the uncommitted P1 (the
       earlier form of the run, which wrote nothing after the commits,
       passed)
   * - ``test=window_start``
     - ``tile_sample.sv`` adds 511 instead of 512 before the residual's
       shift, so a half rounds down
     - beat 3 (window 0) of ``residual_half``: symbol 6458 error
       7dbc7e583e4a, expected symbol e4d8 error 2dbc6dd83e4a. The
       ``window_start`` phase passes.
   * - ``test=ring_reset``
     - the ring reset no longer cancels a launch decided in the same
       cycle, and it clears the p1, p2 half of the set in flight
     - the reset one cycle after the header now delivers the new α with
       p1 = p2 = 0. COMMIT_COUNT rises by one, APPLIED_WINDOW moves to
       22, and beat 639 (window 22) reads symbol 7ffc error cc5f8808fcbb,
       expected symbol 7fe4 error cc5f88e394bb.
   * - ``test=ring_reset``
     - a commit in flight stays pending through a ring reset and is sent
       again after it
     - the reset two cycles after the header: "COMMIT_COUNT rose by 2 for
       one commit cut by a ring reset"
   * - ``test=ring_reset``
     - the station ignores whether the header and data word arrived while
       it was out of reset
     - "unexpected ring frame ff02 0015", then ALPHA reads 0015 (expected
       0000) and DROP_COUNT 0000 (expected 0001)
   * - ``test=core_reset``
     - the core reset ends one edge early, so the beat at edge 17 is
       taken
     - beat 0 of the first stream after power-on, which every run checks

The half-down copy also fails ``test=workload`` (first at beat 160, window 5),
because in learn mode windows 0 to 297 use p1 = p2 = 0, and with A = 38 every
residual of those windows lies on a half.

Mutants and coverage
--------------------

The top's sign-off runs (``top_signoff_5`` on the closed design and
``top_vt_signoff_1`` on its Vt ECO, and again the runs ``mlse`` and ``mlse_vt``
of ``release_run_2``, each with the twelve runs of the bench) passed
coverage at 99.1% of lines and 98.1% of branches, and caught 26 of 30 mutants
over all modules and 17 of 20 in control logic, with the same seven
survivors in each. The survivors, and why the bench does not catch them:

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
``feeder_filter.sv``: reset of ``fetch_valid`` lost           equivalent at the ports, see below
``coef_solver.sv``: case ``CHECK2`` stuck                     equivalent at the ports, see below
============================================================= ===============================================

Without its reset, ``fetch_valid`` still follows ``access_valid`` of the sample
buffer, which has its own reset. So the mutant differs only in the first
cycles of an internal core reset, which lasts at least 16 cycles. In those
cycles ``fetch_valid`` can only enable a write of ``last_sample``, because the
reset holds ``product_valid``, ``center_load`` and ``center_start`` low and
keeps both filter gates open anyway. ``last_sample`` of a tile is read only for words 1
to 31 of a window, and word j − 1 of the same window always writes it first,
while word 0 takes the seed. No input sequence can therefore change an output.

In the solver, ``saturate`` is read only in state ``CLAMP2``. With the case
match stuck, it is loaded with ``m2_large`` in every cycle of a solve instead of
only in ``CHECK2``. ``m2_large`` depends only on ``numerator`` and ``divisor``,
which change only at the start of a solve and in ``RESIDUAL``, so it holds the
same value from ``CHECK2`` through ``DIVIDE2`` to ``CLAMP2``, and ``CLAMP2`` reads
what it reads without the mutant. Between solves the solver clock is gated off,
and a new solve always passes ``CHECK2`` again before ``CLAMP2``. No input
sequence can change an output.

The sign-off proof did not decide either of them within its time, so both
stay listed as survivors. A mutants run of the same draw with the bench as it
now stands again catches 26 of 30 and 17 of 20, with the same seven survivors.

The tile's sign-off runs draw their mutants inside ``mlse_tile`` alone and
test them with the tile's own bench (Tile testbench, below). The closed design
and its Vt ECO share the draw, since the ECO changes no RTL. The earlier runs,
which tested the tile through the top's bench, caught only 11 of 20 in control
logic. The tile bench catches 27 of 30 over all modules and 14 of 20 in
control, which meets both bars. Its survivors are listed under Tile testbench.

Six of the control survivors are clock-gate enables that open a gate in more
cycles than the specification allows (Specification, Clocks and resets).
Under the tile's port contract they change only when the gated registers are
clocked, not what they hold when read, so no port shows them. Assertions in
``tile_control`` check the gate rules in every simulation of the RTL, but the
sign-off command simulates its mutants on the RTL as Yosys reads it, without
assertions. ``make check-gate-mutants`` therefore applies each gate-enable
survivor of the earlier draw (ten edits, in ``tests/cases/gate_mutants.toml``)
to a copy of the RTL and runs the tile bench with the assertions. Every one of
them trips an assertion, and the copy without an edit passes all seven runs.
Its bad input is the reset value of ``word_count``, which the assertions cannot
see, and the check reports it as not caught.

Known weaknesses
----------------

- ``scan_out`` is not checked by the bench, so mutants on its tie in the RTL
  would survive. Scan is checked by the scan shift simulation of the netlists.
- No run makes a dispatch wait for a late learned set, and no input sequence
  can. Window we(b) + 16 runs on the tile of window we(b), after window
  we(b) + 8, so it is dispatched at least 512 cycles after window we(b). The
  results of window we(b), the last beat of block b among them, leave within
  about 270 cycles of its dispatch, which leaves about 240 cycles for a solve
  of at most 128. ``test=workload``, at the maximum rate, prints 499 cycles
  between the last beat of block 0 and the first beat of window 298, and
  ``test=learn_gap`` prints 2,483. The wait for a late set is therefore never
  active in the bench, and ``test=learn_gap`` shows only that the set does not
  apply earlier than window we(0) + 16.
- The wraps of the 16-bit counters in status (APPLIED_WINDOW, BLOCK_COUNT,
  DROP_COUNT) are not exercised, since each needs 65,536 windows, blocks or
  dropped runs. COMMIT_COUNT wraps in ``test=registers``.
- In ``test=ring_reset`` the core declines the set at one reset start only, and
  every cut commit is alone. A commit waiting as the pending set behind a
  handshake when the ring resets is not exercised. A pending commit that a
  faulty crossing keeps through the reset and sends afterwards is taken whole,
  which the bench accepts, because the ports cannot tell it from a commit
  already launched. The same copy fails one cycle later, where it sends the
  set twice.
- The starting-metric case sees most bit flips only where they lower a
  saturated metric. A flip that raises a metric is seen in 12 of the 256 tile,
  state and bit combinations.
- Gate-level simulation of the final netlists runs without cell delays, so
  it shows function and reset behaviour, not timing; timing rests on static
  analysis.
- The tile's control survivors are analysed by reading, not proved: neither
  the sign-off proof nor an own check has shown that they change no output.
- The four-state simulation (``make checks``) runs its bench's clock at
  1.111 ns in both speed grades. It runs without delays, so the period does
  not change what it checks (no unknown on a control output after reset), but
  it is not the 1 GHz grade's clock.

Tile testbench
--------------

The tile has its own self-checking testbench (``tb/mlse_tile_tb.sv``), which
the tile's sign-off configuration runs in place of the top's bench. It is
written from the tile ports section of the interface document, places
``mlse_tile`` once as ``dut`` and uses only its ports, with ``scan_en`` low
and ``scan_in`` at zero. Its windows and expected result words come from the
tile case generator (Test cases, section "Tile cases").

The stimulus keeps to the port contract. A window is 32 loads eight cycles
apart, with ``win_start`` high only with word 0, and the next window starts
8·k cycles after the last load of the previous one. ``smp_word``, ``smp_seed``
and the coefficients are random in every cycle in which the tile does not read
them. ``rst_n`` is low for at least four cycles with no load, and a window can
start in the first cycle after it.

Every run judges both outputs in every cycle:

- A load of word j ≥ D/8 in cycle L books result word j − D/8 for cycle
  L + 18. In that cycle ``res_valid`` must be high and ``res_word`` must equal
  the model's word bit for bit.
- In every other cycle from cycle c + 2 of the first reset, ``res_valid`` must
  be low and ``res_word`` zero.
- When ``rst_n`` is first low in cycle c, the words booked after cycle c + 1
  are dropped. Words booked for c and c + 1 must still appear.
- At the end no booked word may be left, and the count received must equal the
  count booked.

A watchdog stops a run after 40,000 cycles. The clock-gate assertions in the
tile's RTL are active in every run, and none of them fired.

================== ====================================================================
run                what it checks
================== ====================================================================
``test=workload``  the 48 windows of ``tile_workload`` back to back at the maximum
                   rate (k = 1) with four sets, exactly 29 result words per 256 cycles
                   over 47 whole windows, ``FIGURE result_words_per_cycle``,
                   ``FIGURE payload_per_cycle`` and ``FIGURE cycles``
``test=gaps``      16 windows with k = 1, 2 and 3, so that a window starts inside or
                   just after the 17-cycle drain of the one before, and idle gaps of
                   320 to 960 cycles
``test=reset``     after power-on, a reset in mid-window at full rate first low one
                   cycle before a result word (which must still appear) and one first
                   low two cycles before it (which must not), one in the cycle after a
                   load, one while the last result words drain, and one from idle,
                   each followed by a window whose first load is in the first cycle
                   with ``rst_n`` high and by the window after it
``test=rounding``  the 26 windows of ``tile_rounding``: branch residuals and output
                   errors on a half, and A, P1 and P2 at their code limits
``test=start``     the 25 windows of ``tile_start``, which together show a flip of any
                   bit of any starting metric
``test=extremes``  full-scale samples, errors saturated both ways, seeds on the ties
                   of the nearest level and at full scale
``test=random``    64 windows of ``tile_workload`` in random order with k from 1 to
                   60. One window in six is cut by a reset up to 20 cycles after any
                   of its loads, and one in ten is followed by a reset within 40
                   cycles of its last load (``+seed``, 1 by default)
================== ====================================================================

Results
~~~~~~~

All seven runs pass on the RTL with the sign-off command, and on the
synthesized and final netlists from its three random starts and from all ones.
On the RTL the runs take 0.2 s together, against the 40 s allowed.

================== ======== ========
run                cycles   seconds
================== ======== ========
``test=workload``  12,321   0.040
``test=gaps``      6,577    0.021
``test=reset``     3,632    0.012
``test=rounding``  6,753    0.025
``test=start``     6,497    0.025
``test=extremes``  4,169    0.014
``test=random``    19,180   0.058
================== ======== ========

``test=workload`` gives 0.1133 result words per cycle (29/256), which is 0.906
payload decisions per cycle for one tile. Coverage of the tile's RTL is 100% of
lines (217 of 217) and 100% of branches (68 of 68). The mutants draw caught 27
of 30 over all modules and 14 of 20 in control logic, which meets both bars.
The survivors are:

================================================================ ==============================================
survivor                                                         reason
================================================================ ==============================================
``tile_base.sv``: bit 7 of the saturated ``base`` value stuck    not analysed; neither ``test=extremes`` nor
at 0                                                             trial cases of uniformly random samples and
                                                                 coefficients catch it
``clock_gate.sv``: test enable of the history gate stuck at 1    the gate opens in more cycles, which shows at
                                                                 no port
``tile_control.sv``: bit 4 of the reset value of ``word_count``  not visible in any run, since every window
                                                                 begins with ``win_start``
``datapath_enable`` and ``slope_enable`` stuck at 1, the         each changes only when a gate is open, not
``drain`` compares stuck at 1, a ``drain`` bit stuck at 1 in     what the gated registers hold when read
reset, and the reset condition of ``line_enable`` lost
================================================================ ==============================================

The gate assertions in the RTL catch every gate-enable survivor in the
project's own check (Mutants and coverage, above), but the sign-off command
simulates its mutants without assertions.

Faults shown
~~~~~~~~~~~~

Two faults were each put into a copy of the tile's RTL outside the repository
and run with the sign-off command's Verilator line. The copies were not
committed.

====================================== ============================================================
fault                                  outcome
====================================== ============================================================
the output error's rounding offset     ``test=workload``, ``gaps``, ``rounding`` and ``random`` fail
adds 1 instead of 2, so a half         at the first result word, for example "window 0 result word 0
rounds down                            lane 0: decision 00 error 19, expected decision 00 error 20".
                                       ``test=reset``, ``start`` and ``extremes`` pass, because their
                                       values of A (0, 1, 44 and 63) put no output error on a half
``res_valid`` and ``res_word``         every run fails, with "window 0 result word 0 missing:
registered once more, one cycle late   res_valid 0 in cycle 50" and then "res_valid 1 in cycle 51,
                                       where no result word is due"
====================================== ============================================================

Not checked
~~~~~~~~~~~

- ``scan_out`` and operation with ``scan_en`` high.
- ``win_start`` high in a cycle without a load, which the interface says the
  tile ignores. The bench keeps it low.
- Values of z outside −254 to 252, which the top cannot send although the port
  holds −256 to 255.
- Stimulus outside the contract: loads not eight cycles apart, gaps that are
  not a multiple of eight cycles, and loads while ``rst_n`` is low.
- The outputs before the first reset.
- The clock-gate rules, which only the assertions in the RTL check.
- ``res_word`` in cycle c + 2 of the power-up reset. From a random state its
  gate can stay closed until then, so the interface gives c + 3 for that
  reset, and the bench judges ``res_word`` from c + 3 (``res_valid`` from
  c + 2). With the earlier rule of c + 2, ``test=reset`` failed 2 of 40
  random starts. It now passes all 40.
