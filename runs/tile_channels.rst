Tile size against CHANNELS
==========================

The tile was synthesized at three values of ``CHANNELS`` with the flow's
synthesis script and constraints (slow library, technology LEF, registers
kept), from the RTL of commit 2f8bc94. Logic cells leave out buffers and
tie cells, as the sign-off size figure does.

.. list-table::
   :header-rows: 1

   * - CHANNELS
     - cells
     - logic cells
     - registers
     - cell area (um2)
   * - 6
     - 22,016
     - 21,687
     - 3,314
     - 335,311
   * - 7
     - 25,752
     - 25,415
     - 3,908
     - 394,135
   * - 8
     - 28,831
     - 28,385
     - 4,302
     - 438,407

Seven channels come nearest the estimate of 25,000 cells per tile. We keep
eight. The requirements size the block for eight chips on a 256-channel
card, which needs 32 channels per chip, and seven would give 28. Eight
channels are 13% over the estimate and well within the locked ceiling of
50,000 cells, and the tile places at 67.7% in 632 x 1259 um
(``tile_place_2``). The event queues take 22,458 of the 28,831 cells, so a
smaller queue design is where the count can come down.
