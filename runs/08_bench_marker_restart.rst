Marker wait after two missed markers
====================================

After ``ELASTIC_DEPTH`` went from 4 to 6, the testbench run ``marker_error`` failed:

::

   BENCH FAIL at 14595.0 ns: link not delivering after 3000 cycles: STATUS 000fffff,
     crc errors '{'h0, 'h0, 'h0, 'hc2e}
   summary: 5145 beats taken, 5015 delivered, 130 left

Channel 3 reported itself aligned while every cell failed its CRC, which is the failure the
marker rules exist to prevent. The reader keeps a flag saying that lanes 2 and 3 are read one
entry behind their heads, which it needs while aligned. Two missed markers cleared the aligned
state but set that flag in the same cycle, and the marker wait never cleared it, so after the
restart lanes 2 and 3 looked one entry back and the reader aligned them one block ahead. At depth
4 the early lane then overflowed and the overflow path cleared the flag by chance; at depth 6 the
extra block fitted. The double-miss exit now clears the flag too. All twelve runs then passed,
with five replays in ``marker_error`` where the failing run had 26.
