Interface
=========

This document gives what you see at the ports and in the registers of the
``mlse`` block, with the outcome of every case where two requests meet on one
address or resource. The arithmetic that the outputs follow is in the
specification.

Ports
-----

================== ===== ====== ======= ==============================================
port               dir   width  edge    use
================== ===== ====== ======= ==============================================
``clk``            in    1      south   core clock, 900 MHz
``rst_n``          in    1      west    core reset, active low, asynchronous to ``clk``
``eq_valid``       in    1      south   input beat valid
``eq_sample``      in    64     south   lane i in bits 8i+7 to 8i, signed
``det_valid``      out   1      south   output beat valid
``det_symbol``     out   16     south   lane i decision in bits 2i+1 to 2i, Gray code
``det_error``      out   48     south   lane i error in bits 6i+5 to 6i, signed
``ring_clk``       in    1      west    ring clock, 100 MHz
``ring_rst_n``     in    1      west    ring reset, active low, asynchronous to ``ring_clk``
``ring_in_valid``  in    1      west    ring input word valid
``ring_in_data``   in    16     west    ring input word
``ring_out_valid`` out   1      west    ring output word valid
``ring_out_data``  out   16     west    ring output word
``scan_en``        in    1      west    scan shift enable
``scan_in``        in    6      west    scan chain inputs
``scan_out``       out   6      west    scan chain outputs
================== ===== ====== ======= ==============================================

All ports except the ring ports are timed to ``clk``. The ring ports are timed
to ``ring_clk``. ``scan_en`` is low in functional operation.

Pin order
~~~~~~~~~

The south edge carries, from west to east: ``eq_valid``, then ``eq_sample``
lane 0 to lane 7 (bit 0 to bit 7 within a lane), then ``clk`` at the centre,
then ``det_valid``, then for each lane 0 to 7 its ``det_symbol`` bits 0 and 1
followed by its ``det_error`` bits 0 to 5. This is the lane order of the
equalizer and of the FEC demapper. The west edge carries, from south to north:
``rst_n``, ``scan_en``, ``scan_in`` 0 to 5, ``scan_out`` 0 to 5, ``ring_rst_n``,
``ring_clk``, ``ring_in_valid``, ``ring_in_data`` 0 to 15, ``ring_out_valid``,
``ring_out_data`` 0 to 15.

Input stream
------------

A beat is accepted at every rising edge of ``clk`` at which ``eq_valid`` is
high and the core is out of reset. ``eq_sample`` is ignored while ``eq_valid``
is low. Lane 0 is the earliest sample of the beat.

The input must keep to a burst bound. Over any interval of N cycles the number
of beats is at most N · S / 256 + B, with S = 256 − D and B = 256 beats. At
D = 24 the average rate is then at most 29 beats in 32 cycles. The bound counts
the beats accepted since the core last left reset, because the reset empties the
sample buffer. The sample buffer holds the bound with room to spare. A beat that
would overwrite a sample that a window still needs is discarded, and it sets
the sticky OVERFLOW status bit. The stream after such a beat no longer matches
the model.

Output stream
-------------

``det_valid`` is high for one cycle with each output beat. Output beat n carries
the decisions and errors of stream steps 8n to 8n + 7, lane 0 first, in stream
order with no beat missing or repeated. ``det_symbol`` and ``det_error`` are
zero while ``det_valid`` is low. The output is never back-pressured, and its
latency is not fixed. At most one beat leaves per cycle.

At D = 24 and with input that keeps to the burst bound, a window's last output
beat leaves at most 578 ``clk`` cycles after the last input beat of that window.
The count runs from the edge that accepts the input beat to the edge that drives
the output beat with ``det_valid`` high.

Decision codes are 00 for −48, 01 for −16, 11 for +16 and 10 for +48. The error
is signed, from −32 to 31.

Register ring
-------------

The ring runs on ``ring_clk``. Words travel with ``ring_in_valid`` and leave
with ``ring_out_valid``. ``ring_out_data`` is zero while ``ring_out_valid`` is
low.

Frames
~~~~~~

A frame is exactly two consecutive valid words, a header and a data word, with
at least one idle cycle (valid low) before and after it.

========= ========= ===================================================
bits      field     use
========= ========= ===================================================
15        WRITE     1 for a write, 0 for a read
14 to 8   HOP       stations still to pass before the addressed one
7 to 0    ADDR      register address in the addressed station
========= ========= ===================================================

A station decrements HOP (mod 128) in every header that it passes on, and
executes the access when the HOP that it receives is zero. A read replaces the
data word with the register's value. A write leaves the data word as it was. A
station passes on each frame three ``ring_clk`` cycles after it received it,
with its idle cycles. Anything that is not a frame (one valid word alone, or
three or more in a row) is dropped, not passed on, and counted in DROP_COUNT.
A ring has at most 127 stations, so a frame is executed at most once.

The station is in reset from edge 3 after ``ring_rst_n`` falls to edge 1 after
it rises, with edges counted as in Ring reset. It watches ``ring_in_valid`` also
in that span. A word that arrives while the station is in reset is not accepted,
and neither is the rest of that run of valid words. So a frame cut by a reset
anywhere on the ring is dropped, and a frame that starts in the first cycle
after the reset ends is taken if the cycle before it was idle.

Register map
~~~~~~~~~~~~

Unused bits read as zero and are ignored on write. An address that is not
listed reads as zero and ignores writes. Writes to read-only registers are
ignored.

======= ================= ====== ========================================================
addr    name              access contents
======= ================= ====== ========================================================
0x00    ID                RO     0x4D4C
0x01    CTRL              RW     bit 0 LEARN: apply learned predictor coefficients
0x02    ALPHA             RW     bits 5 to 0: A, post-filter coefficient α = A / 64
0x03    P1                RW     bits 9 to 0: P1, signed, 8 fraction bits
0x04    P2                RW     bits 9 to 0: P2, signed, 8 fraction bits
0x05    COMMIT            RW     write: bit 0 LOAD sends CTRL, ALPHA, P1, P2 as one set,
                                 bit 1 CLEAR clears the sticky status bits;
                                 read: bit 0 BUSY, a commit not yet taken by the core
0x08    STATUS            RO     bit 0 OVERFLOW (sticky), bit 1 SINGULAR (sticky),
                                 bits 15 to 8 COMMIT_COUNT, commits taken by the core mod 256
0x09    APPLIED_WINDOW    RO     index mod 65536 of the first window that used the last
                                 committed set
0x0A    LEARNED_P1        RO     bits 9 to 0: p1 of the newest solved set
0x0B    LEARNED_P2        RO     bits 9 to 0: p2 of the newest solved set
0x0C    BLOCK_COUNT       RO     error blocks solved mod 65536, singular ones included
0x0D    DROP_COUNT        RO     runs of valid words dropped mod 65536
======= ================= ====== ========================================================

CTRL, ALPHA, P1 and P2 are holding registers on the ring side. They change
nothing in the core until a commit. STATUS to BLOCK_COUNT are a snapshot of the
core, which crosses into the ring domain continually while both domains are out
of reset. A new snapshot is taken within 8 ``ring_clk`` cycles after the
previous one arrived, so a read shows the core as it was at most 16
``ring_clk`` cycles before the read's header arrives. The snapshot registers
have no reset. They read as unknown after power-up until the first snapshot
arrives, at most 8 ``ring_clk`` cycles after both resets have ended (ring edge 0
and core edge 18). A reset of either domain alone leaves the last snapshot in
place, and reads show it until the first snapshot after that reset, which also
arrives within 8 ``ring_clk`` cycles after ring edge 0 or core edge 18.

APPLIED_WINDOW reads zero until the first set with LOAD is applied. It changes
when the window that first uses a set with LOAD is dispatched, and keeps its
previous value until then. LEARNED_P1 and LEARNED_P2 show the newest set that a
non-singular block gave, whether or not it is applied yet.

DROP_COUNT belongs to the ring domain. It counts each dropped run of valid
words once, when the idle cycle after it arrives at ring edge 2 or later, with
edges counted as in Ring reset. A run that began during a reset and ends after
it is therefore counted.

Commits
~~~~~~~

A write to COMMIT with LOAD or CLEAR set captures CTRL, ALPHA, P1, P2 and the
two command bits as one set. The set crosses into ``clk`` by a request and
acknowledge handshake. While a handshake is in flight, a new commit waits as the
pending set, and a later commit is merged into the pending one. Its command bits
are added to the pending set's, and its values replace the pending values only
when it has LOAD. So no committed LOAD or CLEAR is lost, and a CLEAR alone never
sends values that were not committed with LOAD. The core counts each set it
takes in COMMIT_COUNT. A set with LOAD is applied from the next window
dispatched after it is taken, and APPLIED_WINDOW gives that window. Between two
dispatches a later set with LOAD replaces an earlier one, and a set with CLEAR
alone replaces none.
A set with CLEAR clears OVERFLOW and SINGULAR when it is taken. An overflow or
a singular block in the same cycle leaves its bit set. A set with CLEAR alone
counts in COMMIT_COUNT and is not applied. A write to COMMIT with neither bit
set does nothing.

BUSY reads 1 from the commit until the core has taken the set, and a read
returns BUSY as it stands at the idle that closes the read. With no handshake in
flight, BUSY falls as the acknowledge arrives, 3 ``ring_clk`` cycles after the
idle that closes the COMMIT frame. The handshake returns to idle 3 cycles later,
and a commit in those cycles waits as the pending set and reads BUSY again.
While the core is out of reset, and unless another commit is written meanwhile,
BUSY reads 0 at most 8 ``ring_clk`` cycles after the idle that closes the COMMIT
frame. The longest wait is that of a commit that arrives as the previous set is
sent, because it waits for the whole of that handshake. COMMIT_COUNT comes with
the next status snapshot, so it can follow BUSY by up to a snapshot period.
Software that counts its commits polls BUSY and then COMMIT_COUNT.

Resets
------

Each reset port is synchronized in its own domain by two flops, and each domain
can be reset alone. ``ring_rst_n`` is also synchronized in ``clk``, and the core
takes no committed set while it is low. A ring flop keeps its power-up value
until the ring reset reaches it, and this keeps such a value from being taken
as a commit, whichever reset is released first. Its clock must run while its reset is low.

Core reset
~~~~~~~~~~

``rst_n`` low returns the stream, the windows, the committed and learned sets
and the status to their reset values. Data registers whose contents reach no
output before they are written again have no reset (the crossing word and the
tile's path metric, decision and history registers, for example). The status
snapshot and its acknowledge are not reset, so that a core reset cannot change a
snapshot that the ring side is still copying.

Count as edge 1 the first rising edge of ``clk`` at which ``rst_n`` is low.
Output beats of the old stream can still leave up to edge 3, and ``det_valid``
is low from edge 4 until the first new output beat.

Count as edge 0 the first rising edge of ``clk`` at which ``rst_n`` is high. The
first beat that can be accepted is the one presented at edge 18. Beats at edges
0 to 17 are ignored and are not part of the stream. The stream, the window count
and the error blocks start again from zero, the committed set returns to α = 0,
p1 = p2 = 0 and fixed mode, the learned set to p1 = p2 = 0, and STATUS,
APPLIED_WINDOW, LEARNED_P1, LEARNED_P2 and BLOCK_COUNT to zero.

The ring side is not touched. Its holding registers keep their values. A commit
that is in flight when the core is reset is taken by the core once the reset
ends, and one that the core had already taken may be taken a second time, which
applies the same set again.

Ring reset
~~~~~~~~~~

``ring_rst_n`` reaches the station through its two-flop synchronizer and resets
its control flops: the holding registers, the commit's pending and request
flags, the status request, DROP_COUNT and the ring output. The frame history,
the set words of the pending and held commits, the status copy and the
synchronizers have no reset. Once the reset has reached the station, none of
them reaches an output before it is written again, except the status copy,
whose reads the Register map describes.

Count as edge 1 the first rising edge of ``ring_clk`` at which ``ring_rst_n``
is low. A frame whose closing idle arrives at edge 1 is still executed and
passed on whole. One whose idle arrives at edge 2 is executed, but only its
header is passed on, so the next station drops it. ``ring_out_valid`` is low
from edge 3 until the station passes on a frame after the reset.

Count as edge 0 the first rising edge of ``ring_clk`` at which ``ring_rst_n`` is
high. The station takes a header at edge 2 or later. CTRL, ALPHA, P1, P2, the
pending commit and DROP_COUNT return to zero.

The core is not touched and runs on with the set that it holds. A commit in
flight when the ring is reset is either taken whole by the core or not at all.

Tile ports
----------

The tile, ``mlse_tile``, runs one window at a time. The top drives its ports as
below, and its own testbench keeps to the same rules.

================= ===== ====== ==================================================
port              dir   width  use
================= ===== ====== ==================================================
``clk``           in    1      core clock
``rst_n``         in    1      reset, active low, sampled at ``clk``
``smp_load``      in    1      a buffer word is presented
``win_start``     in    1      the word is word 0 of a window
``smp_word``      in    72     filtered sample z of lane i in bits 9i+8 to 9i, signed
``smp_seed``      in    8      the window's seed, signed
``coef_alpha``    in    6      the window's A
``coef_p1``       in    10     the window's P1 code
``coef_p2``       in    10     the window's P2 code
``res_valid``     out   1      a result word is presented
``res_word``      out   64     lane i in bits 8i+7 to 8i: decision in Gray code in
                               the top two bits, then the signed error
``scan_en``       in    1      scan shift enable
``scan_in``       in    4      scan chain inputs
``scan_out``      out   4      scan chain outputs
================= ===== ====== ==================================================

A window is 32 loads, one every eight cycles, of words 0 to 31 in order. Word j
holds steps 8j to 8j + 7 of the window, lane 0 first. ``win_start`` is high with
the load of word 0 and low with the others, and it is ignored in a cycle in
which ``smp_load`` is low. ``smp_word`` is read only in a cycle
in which ``smp_load`` is high. ``smp_seed`` and the coefficients are read only
when ``smp_load`` and ``win_start`` are both high, and they apply to the whole
window. In all other cycles these ports can change freely, because the top
broadcasts them to four tiles.

The first load of the next window comes 8·k cycles after the last load of the
previous one, with k ≥ 1. At the maximum rate k = 1 and the tile is busy in
every cycle.

If the load of word j is in cycle L, the tile presents result word j − D/8 (words
3 to 31 at D = 24, so result words 0 to 28) with ``res_valid`` high in cycle
L + 18, for one cycle. Result word r holds the decisions and errors of payload
steps 8r to 8r + 7 of the window.

``rst_n`` is registered once at the port and must stay low for at least four
cycles. A reset can come in any cycle, also in the middle of a window, which is
then dropped: if ``rst_n`` is first low in cycle c, the result words due in
cycles c and c + 1 still appear, and none after them. ``res_valid`` is low and
``res_word`` is zero from cycle c + 2 until the first new result. After power-up
the first reset clears ``res_word`` one cycle later, in cycle c + 3, because its
gate may be closed until then. From that cycle on, ``res_word`` is zero in every
cycle in which ``res_valid`` is low. A window dropped by a reset sets no spacing
for the next one. A load is taken in any cycle in which
``rst_n`` is high, the first such cycle included, and never while it is low.
Cycles are counted by the clock edge that ends them, at which the inputs are
sampled and the outputs change.

Where requests meet
-------------------

===================================================== ============================================================
case                                                  outcome
===================================================== ============================================================
read and write to the same sample bank in one cycle   the read goes first, the write waits in the write queue
write queue full                                      cannot happen within the burst bound; a beat beyond it
                                                      is discarded and sets OVERFLOW
beat that would overwrite a word still needed         discarded, OVERFLOW set
reorder read and write to one word in one cycle       the read waits for the next cycle
two tiles with a result word in one cycle             cannot happen, each tile writes in its own phase
commit during a handshake                             waits as the pending set and is sent after it
two commits during one handshake                      merged: command bits added, values from the later one
                                                      if it has LOAD
two sets taken between two dispatches                 the later one is applied if it has LOAD, else the earlier
learned set and committed set for one window          LEARN of the committed set chooses which p1, p2 apply
learned set not ready at window we(b) + 16            that dispatch waits for it
commit during a core reset                            taken after the reset ends
ring frame during a ring reset                        dropped
===================================================== ============================================================
