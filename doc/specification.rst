MLSE detector slice
===================

The block detects PAM4 symbols on one real dimension of a 60 GBd
dual-polarization 16QAM signal after the equalizer. It runs at 900 MHz
(period 1111 ps) in ASAP7. Samples arrive eight to a beat and are stored in a
sample buffer, which is read out in windows of 256 steps that overlap by the
survivor depth D. Eight identical tiles each run one window at a time through
a 4-state trellis with per-survivor noise prediction, one step per cycle.
Their decisions and error samples are put back into stream order and leave
eight lanes to a beat. A coefficient unit learns the noise predictor from the
output errors. Configuration and status travel on a 16-bit register ring in
their own clock domain.

The ports, the register map and the behaviour at the ports are given in the
interface document. This document gives the arithmetic, the window schedule
and the physical plan. Every number that the testbench and the reference model
need is stated once, here or there.

Levels and parameters
---------------------

There are two levels. The top, ``mlse``, holds the feeder, the eight SRAMs,
the output reorder, the coefficient unit and the ring station. The tile,
``mlse_tile``, is hardened once and placed eight times as ``u_tile0`` to
``u_tile7``, west to east.

The survivor depth D is the parameter ``SURVIVOR_DEPTH`` in the package
``mlse_pkg``. It may be 24, 32 or 40. It is 24 in this release, the allowed value whose tile came nearest the
planned 22,000 cells at the first synthesis (runs/ records the counts). The window
stride is S = 256 − D steps, which is also the payload of one window.

=========================== ============ =====================================
Quantity                    Value (D=24) Rule
=========================== ============ =====================================
window length               256 steps    fixed
payload per window          232 steps    S = 256 − D
buffer words per window     32           256 / 8
stride in buffer words      29           S / 8
result words per window     29           S / 8
payload per cycle           7.25         8 · S / 256
=========================== ============ =====================================

Number formats
--------------

All arithmetic below is on integers. A value written as ``q`` units of 2⁻ᶠ is
the integer ``q``. Division by a power of two written as ``>>`` is an
arithmetic shift (floor). "Round half up" of ``v`` to ``f`` fewer fraction bits
is ``(v + 2^(f−1)) >> f``.

=============================== ==================================================
Quantity                        Format
=============================== ==================================================
input sample x                  signed 8 bits, integer
PAM4 levels                     −48, −16, +16, +48, symbol index 0 to 3 in that order
post-filter coefficient α       unsigned 6 bits, α = A / 64
filtered sample z               signed 9 bits, integer
predictor coefficients p1, p2   signed 10 bits, 8 fraction bits, p = P / 256
noise sample e (internal)       units of 2⁻², exact
residual r                      integer, rounded half up
branch metric                   unsigned 8 bits
path metric                     unsigned 10 bits, modulo 1024
output error                    signed 6 bits, integer
=============================== ==================================================

A level is written L(i) = 32·i − 48 for symbol index i, and m(i) = L(i) / 16,
so m is −3, −1, 1 or 3.

Stream and windows
------------------

The stream is the sequence of samples x(0), x(1), ... accepted at the input
port, eight to a beat, lane 0 first. Sample n of the stream is lane n mod 8 of
accepted beat n / 8. The stream starts again at zero when the core leaves
reset.

Window w covers stream steps S·w to S·w + 255. Its payload is its first S
steps. Its last D steps only give the survivors their depth, and they are the
first D steps of window w + 1. Because D is a multiple of 8, every window starts
on a beat boundary and every payload fills whole output beats.

The seed of window w is x(S·w − 1), the raw sample just before the window. The
seed of window 0 is 0.

Post-filter
-----------

The 1 + αD post-filter is applied to the raw samples of each window:

.. code-block:: text

   z(n) = x(n) + ((A · x(n−1) + 32) >> 6)

where x(n−1) of the window's first step is its seed. The sum lies within
−254 and 252 for every input, so the 9-bit saturation that the format allows
for is never reached and is not built. The A used for a whole window is the one
taken at the window's dispatch.

Trellis
-------

Within a window the step index is k = 0 to 255 and z(k) is the filtered sample
of step k. The trellis state after step k is the symbol a(k). The branch from
state s′ = a(k−1) to state s = a(k) has the noise-free value
L(s) + α·L(s′). In units of 2⁻² this is ``4·L(s) + A·m(s′)``, which is exact.

Noise samples
~~~~~~~~~~~~~

Along a survivor with symbols a(·), the noise sample of step j, in units of
2⁻², is

.. code-block:: text

   E(j) = 4·z(j) − 4·L(a(j)) − A·m(a(j−1))

A window starts with no noise history: E(−1) = E(−2) = 0, and a(−1) is the
start state of the survivor.

Branch metric
~~~~~~~~~~~~~

For the branch s′ → s at step k, on the survivor of s′ whose predecessor is
s″ = a(k−2) and whose symbol before that is s‴ = a(k−3), the residual in units
of 2⁻¹⁰ is

.. code-block:: text

   N     = P1 · E(k−1) + P2 · E(k−2)
   Rq    = 1024·z(k) − 1024·L(s) − 256·A·m(s′) − N
   r     = (Rq + 512) >> 10
   BM    = min(255, (r · r) >> 2)

E(k−1) uses (s′, s″) and E(k−2) uses (s″, s‴). At step 0 the prediction N is 0.
At step 1, E(k−2) = E(−1) = 0. The prediction itself is kept exact, so the
residual is the only rounding point. Since BM saturates at 255 for \|r\| ≥ 32, the
square needs only the 5-bit magnitude of r and an overflow flag.

The term that depends on s‴ is P2 · A · m(s‴). It is one of four constants of
the window, and s‴ is the decision of step k−2 for state s″. All other terms
depend only on samples, levels and coefficients, so the 64 candidate metrics
(s, s′, s″) of a step are computed ahead of the recursion, and the recursion
picks 16 of them with the decisions of step k−1.

Starting metrics
~~~~~~~~~~~~~~~~

Before step 0 the path metric of state s is

.. code-block:: text

   PM(s) = min(255, ((seed − L(s))²) >> 2)

with the raw seed of the window. Starting with equal metrics would leave a(−1)
free and make the first payload symbol of every window several times more
error-prone than the rest.

Add, compare, select
~~~~~~~~~~~~~~~~~~~~

At step k, for each state s, the candidate of predecessor s′ is
PM(s′) + BM(s′ → s), modulo 1024. The new PM(s) is the smallest candidate, and
its predecessor is the decision of step k for state s. Candidates are compared
modulo 1024: c1 is smaller than c2 when (c1 − c2) mod 1024 ≥ 512. Among equal
candidates the lowest predecessor index wins. Path metrics of one step lie
within 255 + 255 of each other, so the modulo comparison is exact.

Survivors and decisions
~~~~~~~~~~~~~~~~~~~~~~~

Survivors are held by register exchange. After step k the survivor of state s
holds a(k−1) down to a(k−D), D symbols of 2 bits. On the update at step k the
survivor of s becomes the decision of s followed by the first D−1 entries of the
chosen predecessor's survivor.

The best state after step k is the state with the smallest path metric, the
lowest index among equal ones, compared modulo 1024 as above. The decision for
step j = k − D is the oldest entry of the best state's survivor after step k.
So the decisions of the payload steps 0 to S−1 are read after steps D to 255.

Output error
~~~~~~~~~~~~

The error sample of payload step j uses the decided symbols â:

.. code-block:: text

   Eo(j) = 4·z(j) − 4·L(â(j)) − A·m(â(j−1))
   err(j) = max(−32, min(31, (Eo(j) + 2) >> 2))

For j = 0, â(−1) is the PAM4 level nearest the seed, the lower one where two
are equally near (seed ≤ −32 gives −48, −32 < seed ≤ 0 gives −16,
0 < seed ≤ 32 gives +16 and seed > 32 gives +48). Note that this is not the
state with the smallest starting metric when \|seed\| ≥ 80, where all four
starting metrics saturate at 255. Note that the
seed of window 0 is 0, which is no PAM4 level, so with A other than 0 the first
error of the stream is not zero even on noise-free input. For j ≥ 1,
â(j−1) is the decision of step j−1. The filtered samples wait for their decision
in a delay line D steps deep.

Decision code
~~~~~~~~~~~~~

Decisions leave Gray coded, as the FEC demapper expects:

======== ======== ======
level    index    code
======== ======== ======
−48      0        00
−16      1        01
+16      2        11
+48      3        10
======== ======== ======

Throughput and scheduling
-------------------------

Window w runs on tile w mod 8. A tile is given one buffer word (eight filtered
samples) every eight cycles, in the cycles where the cycle count mod 8 equals
its index, and runs one step per cycle. A tile starts its next window in its
first read slot after the last read of its previous window, as soon as that
window is ready, so a ready tile takes the next window with no idle cycle. A
window is ready when all 32 of its words have been written.

At the maximum input rate the tiles are busy every cycle, and the block delivers
8 · S / 256 payload decisions per cycle (7.25 at D = 24, 6.5 GSym/s). Note that the
starts of windows w and w + 1 are not a fixed number of cycles apart, since each
tile has its own read phase. Windows are still dispatched in index order: windows
become ready in order, and a tile's slot follows the previous tile's slot by one
cycle, so by induction the dispatch of window w + 1 is always later than that of
window w.

Sample buffer
-------------

Four 256x64 single-port SRAMs form one circular buffer of 1024 words,
interleaved by word address mod 4. Word n of the stream (beat n) is stored at
address n mod 1024, in bank n mod 4. Each cycle the read side issues at most
one read, for the tile whose slot it is. Reads have priority over writes.

Accepted beats wait in a write queue of four entries. Each cycle the oldest
queued beat whose bank differs from the read bank of that cycle is written. A
beat is registered at the port in the cycle in which it is presented and can be
written to the SRAM in the next cycle at the earliest. A search over all read
phases at one beat per cycle, for D = 24, 32 and 40, gives at most three queued
beats after a write and four with the arriving beat, so four entries are enough.
At D = 32 the stride is 28 words, so all eight reads of one round fall in one
bank when the tiles run in step, and the two oldest queued beats (n and n + 4)
can both be in that bank.

A beat that would overwrite a word that a window not yet fully read still needs
is discarded and sets the sticky overflow status bit. The input contract
(interface document) keeps this from happening.

Seeds and the post-filter
~~~~~~~~~~~~~~~~~~~~~~~~~

The buffer keeps raw samples, and the post-filter sits on the read path. The
previous sample of the first word of a window is its seed. A seed queue is
filled at write time with the last sample of the word before each window start.
After reset it holds one entry of zero, the seed of window 0, so every later
window pops its own seed. The seed also goes to the tile, for its starting
metrics. The filtered word (8 × 9 = 72 bits) is broadcast to all tiles, and the
addressed tile loads it.

Output reorder
--------------

Each tile returns one result word of eight {decision, error} results every
eight steps. The result words of a tile leave in its own phase, so at most one
result word is written per cycle. Four 128x64 two-port SRAMs form a 512-word
reorder buffer, interleaved by address mod 4. Result word j of window w is
stored at address (S/8 · w + j) mod 512. The output reads the next word in
stream order once it has been written in an earlier cycle, never in the same
cycle, and sends it as one beat. The output is not back-pressured.

Coefficient unit
----------------

The unit takes the output errors in stream order. Block b is the 65,536 errors
of stream steps 65536·b to 65536·b + 65535, which are output beats 8192·b to
8192·b + 8191. Over each block it accumulates, in flops,

.. code-block:: text

   R0 = Σ err(n)²                  over all n in the block
   R1 = Σ err(n)·err(n−1)          over n and n−1 both in the block
   R2 = Σ err(n)·err(n−2)          over n and n−2 both in the block

R0 needs 27 bits unsigned. \|R1\| and \|R2\| are at most 1024 · 65535, below 2²⁶,
so R1 and R2 need 27 bits signed. No product reaches into the
previous block.

Levinson solve
~~~~~~~~~~~~~~

When a block ends, the unit solves the order-2 predictor while the next block
accumulates. Reflection coefficients carry 16 fraction bits. Division is of
magnitudes, truncated, with the sign applied after.

.. code-block:: text

   if R0 = 0 or |R1| ≥ R0:  keep the previous set, set the singular status bit
   K1  = sign(R1) · ((|R1| · 2^16) div R0)
   K1  = clamp(K1, −65280, 65280)
   Q   = (K1 · R1) >> 16               (K1·R1 ≥ 0)
   E1  = R0 − Q
   M2  = R2 − Q
   K2  = sign(M2) · ((|M2| · 2^16) div E1), or ±65280 when |M2| ≥ E1
   K2  = clamp(K2, −65280, 65280)
   P1  = (K1 · (65536 − K2) + 2^23) >> 24
   P2  = (K2 + 128) >> 8

65280 is 1 − 2⁻⁸ in 16 fraction bits. A constant error is not singular under
these sums, because R1 has one product fewer than R0, so \|R1\| < R0. The clamps
then give K1 = 65280 and K2 = 65025, which are finite and well defined. With these roundings E1 ≥ 1 whenever
\|R1\| < R0, so the condition E1 ≤ 0 is covered by \|R1\| ≥ R0 and needs no check of
its own. The clamps bound \|P1\| by 509 and \|P2\| by 255, so the results always fit
the signed 10-bit format and no saturation is built.

Application
~~~~~~~~~~~

Let we(b) be the window whose payload holds the last step of block b,
we(b) = (65536·(b+1) − 1) div S. The learned set of block b is applied from
window we(b) + 16 on. The solve takes at most 128 cycles from the block's last
output beat, and a tile runs window we(b) + 8 for 256 cycles between the end of
window we(b) and the dispatch of window we(b) + 16, so the set is normally ready
in time. If it is not, that dispatch waits for it, so the output never depends on
the input timing. The application window is thus a function of the stream
position alone: input gaps, bursts and the divider's cycle count do not move it,
and the model predicts it without knowing the RTL's timing. A singular block
leaves the learned set as it was.

The learned set is used only in learn mode (see the CTRL register). The solve
runs in both modes, and the last learned set can be read in status.

Configuration
-------------

α, p1, p2 and the mode are written into holding registers on the ring side and
take effect with a commit. A commit copies the whole set from the holding
registers into a pending register at once, and the crossing word is loaded only
from that pending register, when no handshake is in progress. A commit made
while a set is pending is merged into it. Its command bits are added to the
pending ones, and its values replace the pending values only when it has LOAD.
A commit that has to wait for a handshake therefore sends the values of its
last LOAD as they stood at that commit, and writes to the holding registers
after it change nothing until the next commit. The set crosses into ``clk`` as
one held word by a request and acknowledge handshake. The core applies a set
with LOAD from the next window dispatched after it arrives, and status reports
the index of that window. Between dispatches a later set with LOAD replaces an
earlier one, and a set with CLEAR alone leaves an earlier LOAD to be applied. The window's predictor coefficients are p1 and p2 of the last
committed set in fixed mode, and the applied learned set in learn mode. α always
comes from the committed set. Both are taken together at dispatch, so one window
never mixes two settings.

After a core reset the set is α = 0, p1 = p2 = 0, fixed mode, and the learned set
is p1 = p2 = 0.

Clocks and resets
-----------------

================ ========== ========== ==============================
clock            func       shift      source
================ ========== ========== ==============================
``clk``          1111 ps    10 ns      port ``clk``
``ring_clk``     10 ns      10 ns      port ``ring_clk``
================ ========== ========== ==============================

The two clocks are asynchronous. Every functional flop has a synchronous reset or
none. Each reset port goes through a two-flop synchronizer in its own domain, so
all flops can be scan flops. ``ring_rst_n`` also goes through one in ``clk``,
and the core takes a committed set only while its output is high, because the
ring's request flop keeps its power-up value until the ring reset reaches it.
The core's internal reset lasts 16 cycles after the synchronizer releases it, which is long enough to reach the tile port registers
and every flop behind them. It forces every clock gate open, because a gate
closed during reset would leave its flops unreset. Gate enables come only from
flops outside the group that they gate.

Scan is full, with separate chains for ``clk`` and ``ring_clk``. Clock gates are
``ICGx1_ASAP7_75t_R`` behind the wrapper ``clock_gate``, with the test enable on
``scan_en``. They gate each tile's datapath while it has no window, the
coefficient solver while idle, and wide register groups by their load enables.
The SRAM chip enables are held off while ``scan_en`` is high.

The tile has nine gates behind its port registers. A gate that is open in a
cycle passes the clock edge that ends it. The word and window gates take their
enables straight from the ports, and each of the others from a flop, so that
gate is open in a cycle when its condition held in the cycle before.
For a load in cycle L (``smp_load`` high at the port), and a window start in
cycle W (``smp_load`` and ``win_start`` both high), each gate must be open in
exactly these cycles:

================ ====================== ==========================================
gate             registers              open in
================ ====================== ==========================================
word             sample word            L, and in reset
window           seed and coefficients  W, and in reset
datapath         sample, branch, ACS,   L + 1 to L + 17: the eight steps and the
                 survivors, output      nine stages behind the sample select
product          P1·A and P2·A          W + 1 and W + 2
slope            64·P1 − 256·A          W + 2 and W + 3
variant          C2 and C3 weights      W + 2 to W + 4
history          noise history terms    W + 3 to W + 5
line             sample delay line      L + 8 and L + 16
result           result word            the cycle before ``res_valid`` and the
                                        cycle of ``res_valid``
================ ====================== ==========================================

A load or a window start that a reset follows opens no gate after the reset.
Every gate but word and window is also open in each cycle after one in which
the registered reset was low, that is from the second cycle of a reset through
the first cycle after it, so a load in that first cycle finds its datapath gate
open. Assertions in the tile's RTL check these rules in every simulation of it.
The sign-off command's mutant runs leave assertions out, so the mutants of the
gate enables are run against the assertions by an own check as well (Verification,
Mutants and coverage).

Floorplan
---------

The die is a 2:1 rectangle with the long edges north and south. The eight
tiles stand in one row along the north edge, ``u_tile0`` at the west end, with
channels of just under 10 um between them. The feeder strip runs along the
south edge, between the ports and the tiles, so every tile faces the feeder
with its pins on its south edge (M5). Data flows north from the south-edge
ports into the tiles and back south to the output pins.

In the strip the input staging and the four sample SRAMs lie west of centre,
near the ``eq_`` pins. The read path and post-filter lie at the centre, and the
broadcast runs east and west under the tiles with one pipeline register in each
half. The gather, the four reorder SRAMs and the output registers lie east of
centre, near the ``det_`` pins, with the coefficient unit beside them, since it
reads the output errors. The ring station sits at the west end, beside the
west-edge pins. Standard-cell rows exist only in the strip and inside the
tiles, so the placer cannot fill the channels between tiles.

The SRAMs have their pins on one vertical edge on M4, and each pin edge faces
the logic on its pins, with a 12 um channel in front of it. In the sample
buffer the west half is placed FN and the east half N, facing the buffer's
logic in the middle of its row. The reorder buffer takes its write data,
addresses and enables from the gather, west of its row, so its first bank is
placed FN and the other three N: the first two banks face the channel between
them, where that write logic stands, and the last two face west toward it.
Every write-mask input, held high, has its own tie cell beside its pin.

Sizes
~~~~~

The tile's core is sized from its synthesized cell area, grown by the share
that scan flops and taps add (1.07, measured 1.06 on the placed tile) and by
the share that the clock tree and repair and hold buffers add (1.03, measured
on the first routed tile), at 59% utilization:

.. code-block:: text

   core = 2,960 um² × 1.07 × 1.03 / 0.59 = 5,530 um²

The tile's height is then solved so that the row of eight tiles over a 55 um
strip and a 5 um north margin gives the 2:1 outline, and snapped to whole rows
(0.27 um) and to the M5 pitch in x (0.432 um). The top steps the tiles on the
0.048 um grid, so that their pins land on its tracks, and rounds the die width
up to a multiple of 0.864 um.

============================= ========================
item                          size (um)
============================= ========================
tile                          40.176 × 144.450
tile pitch                    50.160
channel between tiles         9.984
feeder strip                  55.512
die                           412.128 × 206.064
core                          411.264 × 203.904
============================= ========================

Layers and power
~~~~~~~~~~~~~~~~

Tiles route signals on M1 to M6, and the top on M1 to M7. M8 and M9 carry only
power. The tile grid uses M1 and M2 rails with M5 and M6 straps, and its supply
pins are its M6 straps. The top grid adds M7 straps that reach the tiles' M6
pins and a mesh on M8 and M9, which is fed over its M9 pins. The static IR-drop
limit of 3% per rail is shared as 2% for the top and 1% for a tile, because the
drops add. Each 256x64 SRAM is taken at 3 mW and each 128x64 SRAM at 2 mW.
Each of the eight tile instances is taken at the power of the routed tile
under the sustained workload (its own sign-off run, on ``test=workload`` at
the maximum rate), so the top's analysis carries the current of all the tiles
and not only that of its own cells and SRAMs.

Vt plan
~~~~~~~

Flops and clock buffers are RVT, and synthesis and repair may use LVT and SLVT
elsewhere. The two one-cycle loops of the tile are expected to take most of the
LVT and SLVT cells, so the RVT floor comes from the flops, the clock tree, the
register exchange, the delay line and the precompute stages. The design is
closed first, and then a change of cell masters on the routed database moves
cells to higher Vt where slack allows, until each level has at most 32% SLVT
and at least 30% RVT of its standard cells (taps, fill and decap not counted).
TT leakage is reported before and after. Note that the second loop of the tile
is only 16 to 68 ps shorter than the recursion in the tile's own estimates, so
the change must not leave the loop's cells at a slower Vt than the
recursion's. The flow's Vt stage therefore ranks cells by setup slack, never
swaps a cell with less than 60 ps, and keeps a batch only while setup at SS
stays at 25 ps or more.

RTL freeze
----------

The RTL was frozen at commit f235556, the last commit that changed ``rtl/``,
and the outline was fixed with it: a die of 412.128 × 206.064 um (84,925 um²)
with a core of 411.264 × 203.904 um (83,858 um²), holding eight tiles of
40.176 × 144.450 um. A later change of the RTL or the outline needs a reason
from a report, a review or a failing test, and is listed here with it.

================ ================================================ ==============================================
commit           change                                           reason
================ ================================================ ==============================================
51efb3e, 66292cc gate-rule assertions in the tile's control,      the gate rules of Clocks and resets, checked
                 read by simulation alone                         in every simulation of the tile
d2a2136          order in which the top's block chains pass the   scan wiring along the row of tiles; no change
                 tiles                                            of function
a7a7b09          BUSY falls once the core has taken the set       the locked bench's ``test=commit`` at 1 GHz
9a49b89          the survivor unit takes the best state from the  the top bench's ``test=back_to_back``: with
                 metrics that the ACS selected, ahead of the      windows back to back, the last payload
                 start multiplexer                                decision came from the next window's seeds
bd49cca          the core takes a committed set only while the    the top bench's ``test=power_up``: a request
                 ring reset, synchronized in ``clk``, is high     flop's power-up value was taken as a commit
bd49cca          a commit is merged into the pending set          the top bench's ``test=commit_merge``: a LOAD
                                                                  was lost to a later CLEAR alone
================ ================================================ ==============================================


Speed grades
------------

The block is built in two speed grades from the same RTL and the same flow.
The grade is a setting of the build (``GRADE=900m``, the default, or
``GRADE=1g``), each grade builds in a folder of its own, and each grade's
settings file (``flow/LEVEL.1g.cfg``) is read over the level's own. The
sign-off names of the 1 GHz grade end in ``_1g``.

========================== ======================= =======================
item                       900 MHz grade           1 GHz grade
========================== ======================= =======================
``clk`` in ``func``        1111 ps                 1000 ps
payload rate per instance  6.525 GSym/s            7.25 GSym/s
instances for one 60 GBd   10                      9
dimension
``eq_*`` input delay       445 ps                  445 ps
``det_*`` output delay     555 ps                  555 ps
tile input budget          444 ps                  640 ps
tile output budget         555 ps                  750 ps
IR-drop split, top + tile  2% + 1%                 2.4% + 0.6%
SRAM power for IR          3 mW and 2 mW           3.34 mW and 2.23 mW
top die                    412.128 × 206.064 um    412.128 × 206.064 um
tile                       40.176 × 144.450 um     40.176 × 145.800 um
========================== ======================= =======================

The port delays of ``eq_*`` and ``det_*`` are the neighbours' own delays, so
they do not shrink with the clock. The top's die, pins and pin order are
those of the 900 MHz grade, so that either grade drops into the same place.

The tile of the 1 GHz grade keeps the released width, so the tiles keep
their places and pitch in the top, and takes the height that holds its core
at 59% utilization. Its core is sized as in Sizes with the growth that the
grade's first routed tile showed (1.05 for the tree and repair buffers, where
the 900 MHz tile took 1.03):

.. code-block:: text

   core = 2,960 um² × 1.07 × 1.05 / 0.59 = 5,637 um²
   height = 5,637 um² / 39.312 um + 2 × 1.08 um = 145.55 um, 145.800 um in rows

The feeder strip keeps the height that the taller tiles leave it. With both
levels of the grade closed in it (run records ``signoff_1g``), the 1 GHz
floorplan is frozen: the released die, pins and pin order, and tiles of
40.176 × 145.800 um (5,857.7 um²) at a pitch of 50.160 um with channels of
9.984 um. A later change of it needs a reason as for the RTL.

The two one-cycle loops of the tile (the recursion and the decision loop)
start and end on the same registers, so useful skew and the clock tree give
them nothing. A trial on the released tile at 1000 ps showed that drive
strength and Vt alone take both loops past zero with little SLVT, so the
RTL is the released one (run record ``loop_trial_1g``).

The tile's port budgets of the 1 GHz grade hold its port paths near the
delay that they have after the clock tree, so that the top, which times those
paths through the tile's timing views, keeps the rest of the period. After
placement an input path took 160 ps from its pin to its register and an
output path 159 ps from its register to its pin. The input budget leaves
327 ps, because hold buffers on the input paths and the word and window
gates, whose enables come straight from the ports and are due before the
registers' mean clock arrival, need more than the placed delay (a budget of
740 ps left those gates 20 ps short after the tree, run record
``tile_1g_route``). For the same reason the tile's Vt stage leaves the cells
on the port paths as they are in this grade. Flat timing across both levels
is the judge of the split.
