Design review
=============

The plan was reviewed once before design work, by reviewers who had no part in
it and worked concrete cases through it. Each finding below was fixed in the
plan and in this specification. The last column names the test or run of this
repository that covers it. Bench runs are named by their plusargs (for example
``test=workload``), and model tests by their pytest name.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - With equal starting metrics the symbol before a window is free. At
       α = 0.5, z = 40 fits both (48, 16) and (−16, 48), so the first payload
       symbol of every window errs several times more often than the rest.
     - serious
     - The seed x(−1) goes to the tile with ``win_start``, and the starting
       metric of state s is min(255, (x(−1) − s)² >> 2).
     - ``test_first_symbol_error_rate`` (model, with noise, against a variant
       with equal starting metrics), and bench ``test=workload`` bit-exact
       across every window start
   * - DR-2
     - A rule of one dispatch every 32 cycles forces gaps of 33 cycles, which
       gives 6.79 decisions per cycle at D = 32 and overflows the buffer.
     - serious
     - Window w runs on tile w mod 8 and starts in the tile's first read slot
       after its previous window, with no spacing rule.
     - bench ``test=workload`` (``FIGURE payload_per_cycle`` at the maximum
       rate, no overflow), and the goal ``throughput_ratio`` of the top's
       sign-off configuration
   * - DR-3
     - Noise-free input gives R0 = R1 = R2 = 0, and a constant error gives
       k1 = 1 and E1 = 0. A divider's all-ones result then loads arbitrary
       coefficients.
     - serious
     - All sums run over one block. If R0 = 0 or \|R1\| ≥ R0 the previous set is
       kept and a status bit is set. k1 and k2 are clamped to ±(1 − 2⁻⁸), and
       every width and rounding is specified. Because all sums run over one
       block, R1 has one product fewer than R0, so a constant error gives
       \|R1\| < R0 and the clamps, not the singular rule, bound the result
       (P1 = 2, P2 = 254 for an offset of 3).
     - bench ``test=noise_free`` and ``test=const_error`` (each through a
       coefficient update, status checked), and the model's Levinson tests
   * - DR-4
     - Window 0 had no seed, so every later window popped the next window's
       seed.
     - serious
     - After reset the seed queue holds one zero entry, the seed of window 0.
     - bench ``test=core_reset`` (bit-exact across window starts after each
       reset) and ``test=workload``
   * - DR-5
     - A clock gate closed by the first reset edge keeps its flops from being
       reset, so a tile stays frozen mid-window.
     - serious
     - The internal reset forces every clock gate open and lasts 16 cycles.
       Gate enables come from flops outside the gated group.
     - bench ``test=core_reset`` (reset in mid-traffic and from idle), and
       the gate-level simulation from random starts of the sign-off run
   * - DR-6
     - A station reset between a header and its data word shifts every later
       frame by one word.
     - serious
     - Frames are exactly two valid words between idle cycles. Anything else
       is dropped and counted, and a frame cut by a reset is dropped.
     - bench ``test=ring_reset`` (a reset between header and data word, a
       frame at ring edge 1 dropped and counted, one at edge 2 taken) and
       ``test=registers``
   * - DR-7
     - The loop from the decision of step k−2 with a three-input add was
       about 250 ps longer than the recursion.
     - serious
     - The decision-independent terms are added one stage earlier, so the
       loop holds only the 4:1 choice, a two-input add, magnitude, square and
       saturation.
     - placed timing of ``mlse_tile`` at SS (runs/), with the recursion as
       the worst path class
   * - DR-8
     - 59% of a core sized from the synthesized area grows to 69 to 79% once
       scan, taps, the tree and repair buffers are in.
     - serious
     - The core is sized from the routed area, first estimated as the
       synthesized area × 1.07 × 1.16 / 0.59, and re-derived from the first
       full pass.
     - the floorplan check on the placed tile (``make check-floorplan-mlse_tile``),
       and on the routed tile (``make check-routed-mlse_tile``), which read
       58.4% in run ``tile_route_1``
   * - DR-9
     - p1 and p2 written by two frames can be split over windows, or the
       second write is lost during the first handshake.
     - moderate
     - Holding registers and a commit. The set crosses as one word, the last
       commit wins, and status gives the first window that uses it.
     - bench ``test=commit`` (back to back and in mid-traffic)
   * - DR-10
     - 40% of 10 ns gave the ring ports 4.0 ns in shift mode, short of 4.5 ns,
       and the scan ports had no budget in the functional mode.
     - moderate
     - ``ring_*`` at 4.5 ns and ``scan_*`` at 40% of their clock in both modes.
     - ``signoff run --early`` of both levels in CI (sdc check in both modes)
   * - DR-11
     - At D = 32 all eight reads of a round fall in one bank, and the two
       oldest queued words can share it, so the stated write-queue argument
       was false.
     - minor
     - A search over all read phases bounds the queue at three after a write
       and four with the arriving beat. A beat is written one cycle after it
       arrives at the earliest.
     - bench ``test=one_bank``, and ``test=read_phases`` at each of the
       eight read phases

Second review
-------------

A second review of the plan, made by reading the plan and the requirements
without running anything, raised three more cases. Each held for the plan as
written. The design already met each of them; the last column names the test
or run that now shows it, and each test was seen to fail on a copy of the RTL
with the fault put back (see the verification document, Fault
demonstrations).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-12
     - The plan applies a learned set from the next window dispatched after
       the solve, so an input gap or a slower divider moves the first window
       that uses it, and no bit-exact model can predict the output.
     - serious
     - The set of block b applies from window we(b) + 16, which starts at
       least 256 cycles after the solve can end; a dispatch waits for a late
       solve. The model applies it at the same window.
     - bench ``test=learn_gap`` (a 2,000-cycle pause between windows we(0) + 2
       and we(0) + 3) and ``test=workload``, both bit-exact to the model. No
       input can make the dispatch wait (at the maximum rate
       ``test=workload`` sees window 298 begin at the output 499 cycles after
       the last beat of block 0), so the wait itself is not exercised
   * - DR-13
     - The plan gives macro power only for the SRAMs, so the top's IR-drop
       analysis could leave out the current of the eight tiles, which hold
       most of the cells.
     - serious
     - Each tile instance is taken at the routed tile's power under the
       sustained workload, from the tile's own sign-off run, in the top's
       power and IR analysis.
     - the top's sign-off ``power`` and ``ir`` checks (run ``mlse_vt`` of
       ``release_run_2``, as in ``top_vt_signoff_1`` before it: 135.8 mW of
       macro power, 8 × 10.70 mW of it in the tiles at the tile bench's
       sustained workload, drop 1.79%), and the ``ir_share`` check of both
       levels' drops (1.98% of 3% on VSS, ``release_run_2``)
   * - DR-14
     - With one set of holding registers, a commit deferred behind a
       handshake sends the registers as they are when it is sent, so a write
       made after the commit reaches the core uncommitted.
     - moderate
     - A commit copies the whole set into a pending register, and the
       crossing word is loaded only from it, when the handshake is idle.
     - bench ``test=core_reset`` (three commits in reset, then a write of P1
       without a commit; the stream must use the committed P1)

1 GHz grade
-----------

The plan for the 1 GHz speed grade was reviewed in the same way before its
build. Its findings and their cover:

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-15
     - The draft scaled the ``eq_*`` and ``det_*`` budgets with the period
       (400 ps and 500 ps). They are the neighbours' own delays, so the
       boundary paths would come up 45 ps and 55 ps short at integration
       with no sign-off able to show it.
     - serious
     - Both stay at 445 ps and 555 ps in the grade's limits and constraints.
     - the ``sdc`` check of ``mlse_1g`` (port budgets at 1000 ps in
       ``func``), in the early sign-off in CI and in the grade's sign-off
   * - DR-16
     - Useful skew and the tree were offered for the tile's one-cycle loops,
       which start and end on the same registers, and the second loop was
       not named; it starts about −45 to +7 ps at 1000 ps.
     - serious
     - Both loops are named, skew and the tree are off their list, and a
       trial on the released tile at 1000 ps decides whether the RTL
       changes first.
     - run ``loop_trial_1g`` (both loops' slack before and after repair with
       cells alone, and the SLVT share), and the grade's tile timing at SS
       with both loops listed (``tile_1g_route``)
   * - DR-17
     - The released tile outline leaves room for only 2.6% more cell area
       at 59%, while the faster clock, upsizing and hold buffers add area.
     - serious
     - The top's die, pins and pin order stay. The tile keeps its width and
       takes the height that holds the grade's cells at 59%, with channels
       of at most 10 um.
     - ``make GRADE=1g checks`` (``check-routed-mlse_tile`` and
       ``check-routed-mlse``: routed utilization and channels)
   * - DR-18
     - The tile's port budgets left its port paths hundreds of picoseconds
       of slack, so its Vt stage slowed them and the top paid (+53.4 ps to
       +12.2 ps at global route at 900 MHz).
     - moderate
     - The grade's tile budgets hold its port paths near their delay after
       the tree (640 ps in, 750 ps out), and its Vt stage keeps the cells on
       those paths. The top's worst paths are listed by class.
     - flat timing in both modes at SS and FF (``make GRADE=1g checks``,
       run ``release_run_11``: setup +21.3 ps, hold +9.6 ps, with the
       views timed at a 100 ps input edge and limited to it), and the path classes
       in the top's run record (``top_1g_route``)
   * - DR-19
     - The draft set the top's ``cells`` to 56,000, twice the placed count,
       which with synthesis allowed 1.5 times that would pass 84,000 cells.
     - moderate
     - 30,000 for the top and 44,000 for the tile, as in the released grade.
     - the ``size`` check of ``mlse_1g`` and ``mlse_tile_1g``
