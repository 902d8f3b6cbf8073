Top placement and the SRAM orientation
======================================

The top went through the flow to placement at full size three times, with the
eight tiles as macros from the placed tile's abstract and Liberty views, and
the eight SRAMs from the kit's views. Every run met setup at SS with about
90 ps to spare. What changed between them was the floorplan, after the
floorplan check failed on the SRAMs and showed where the strip's rows went.

The first floorplan paired the SRAMs so that two pin edges faced one logic
channel, and kept rows across the whole core. The floorplan check rejected
it, and the picture showed cells climbing the channels between the tiles,
where rows had taken end caps and taps (14,119 of them)::

   FAIL macros: u_feeder.u_buffer.g_bank\[1\].u_sram.u_macro pins face west,
   away from their logic; u_reorder.u_buffer.g_bank\[0\].u_sram.u_macro pins
   face east, away from their logic; ...

The second floorplan removed every row above the feeder strip and turned all
SRAMs toward the die's centre. Taps fell to 3,770, but the sample bank nearest
the centre still faced away from its logic, which the placer had put in the
middle of the sample buffer. The third turns the west half of each buffer's
row to FN and the east half to N, so that each SRAM faces the middle of its
own buffer, with a 12 um channel at each pin edge.

The check itself was also corrected. It had placed each SRAM's logic at the
mean of every cell on its nets, so the clock and the write-data nets shared
by four banks outweighed the cells that the pins actually meet. It now counts
each pin once, at its driver for an input and at its loads for an output, and
leaves out nets of more than 64 cells. Under the corrected check the third
floorplan passes and the first still fails, on two SRAMs.

=============== ============ ============ ============
figure          top_place_1  top_place_2  top_place_3
=============== ============ ============ ============
tile (um)       43.2 x 157.4 42.3 x 153.4 42.3 x 153.4
SRAMs face      pairs        centre       own buffer
taps            14,119       3,770        3,770
cells           22,345       22,779       22,696
WNS at SS (ps)  +93.9        +97.8        +90.2
TNS (ps)        0            0            0
first check     FAIL         FAIL         FAIL
corrected check FAIL         not run      PASS
=============== ============ ============ ============

The worst path of the third run runs from ``u_feeder.request_address[0]_reg``
through the write-queue slot select into ``u_feeder.u_queue.g_slot[0].word[6]_reg``.
The first run's tile was the D = 32 one, so its outline differs. Timing uses
ideal clocks and placement parasitics, the tiles' placed views and the SRAMs'
typical-only views with a 10% derate, so every top figure is an estimate. The
tree, hold, routing and the power grid's drop were not checked. The pictures
show the cell density of the first floorplan (``top_place_1.png``) and of the
third (``top_place_3.png``).
