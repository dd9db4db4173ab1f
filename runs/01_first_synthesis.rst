First synthesis of the partition
================================

The first synthesis of ``chan`` at the slow corner, with ``ELASTIC_DEPTH`` at the planned 4 and
no clock gates in the RTL, gave 35,565 cells (8,366 registers, 5,642 um2) and missed 1.0 GHz by
453 ps by the layout estimate. The top, with the partition as a black box, gave 19,758 cells and
met the clock by 3 ps. The RTL was the partition's first complete version, before it was
committed.

::

   [FLOW-040] 35565 cells, 8366 of them registers, area 5641.7; the clock of 1000 ps is missed by 453 ps
   latest path: u_rx_path.u_delineator.word_from_first -> u_rx_path.u_crc_check.data_term[27]

Two causes stood out. The CRC32 updates were written with the bit-serial package functions,
which synthesis kept as a chain of 34 to 45 XOR levels, and about 2,640 receive registers and
most transmit storage had enables, each a multiplexer in front of a plain flop, since ASAP7 has
no enable flops and no clock gate is inferred behind a root clock select.

The CRC terms were rewritten as constant XOR masks (run 04 has the result), and clock gates were
added through the clock-gate wrapper on the storage of the lane FIFOs, the cell buffers and the
skid buffers. The partition stayed at 35,000 cells for the moment, well above the planned 26,000.
