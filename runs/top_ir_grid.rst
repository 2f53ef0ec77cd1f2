Top static drop and the M7 grid
===============================

The top's static drop missed the 2% limit in top-signoff-1 (VDD 2.33%,
16.3 mV at ``u_tile_c0_r3``; VSS 2.11%, 14.8 mV at ``u_tile_c0_r1``).
Every tile counts at its own sign-off power, and the worst points were
all at tiles: 15.1 to 16.3 mV in column c0 against 11.6 to 12.8 mV in
column c3.

Split by layer
--------------

The drop analysis of top-signoff-1 was run again with the
resistance of one group of layers set near zero at a time. The fall in
the worst drop is that group's share. These runs were scratch runs of
sign-off's own analysis on the saved layout and are not part of the
project. The shares overlap, so they do not add up.

==========================  ================  ================
Layers at zero              VDD before (mV)   VDD after (mV)
==========================  ================  ================
none                        16.3              9.9
M9 and V9                   16.3              n/a
M8 and V8                   14.8              8.1
M7 and V7                   10.5              5.1
V6 (M6 to M7 cuts)          15.9              9.4
M6                          10.7              6.9
M1 to M5, V1 to V5          16.3              n/a
V6 and everything above     8.5               4.5
==========================  ================  ================

The VSS rail after the change reads 9.9 mV with nothing at zero, 6.9 mV
with M8, 6.2 mV with M7, 9.5 mV with V6, 6.6 mV with M6 and 4.6 mV with
V6 and above at zero. The VSS split before the change was not run.

The current file of the analysis shows why column c0 was worst. The
analysis draws a tile's current at the middle of each of its nine M6
supply pins (x = 49.68 um in the tile), and the M7 straps, at a 21.6 um
pitch from the die's edge, fell 3.4 um from that point in column c0 and
1.5 um in column c3. In c0 r3, 2.3 mA ran through 3.4 um of 0.288 um M6
on the busiest pin, about 10 mV of the 16.3 mV. Inside the tile, the
current spreads over the whole strap and the tile's own analysis reads
0.42%.

Fix
---

The top's M7 straps now come in eight pairs per tile pitch
(13.422 um), with one pair astride the middle of every tile, so every
tile sees the same grid. M8 and M9 are unchanged. A trial on the routed
top-signoff-1 layout with only the grid rebuilt read 10.1 mV.

=====================  ==============  ==============  ====================
Run                    VDD             VSS             Worst point
=====================  ==============  ==============  ====================
top-signoff-1          2.33%, 16.3 mV  2.11%, 14.8 mV  tiles c0 r3, c0 r1
top-ir-1 (7603908)     1.41%, 9.9 mV   1.42%, 9.9 mV   tiles c0 r0, c0 r1
=====================  ==============  ==============  ====================

top-ir-1 is ``signoff run --only ir`` on top-route-5, the top rebuilt
from the committed scripts with the new grid and the tile of a4d9b5f
(14.7 mW). The pending rows for the drop were removed. The top's signal
route still closes with the denser M7 (top-route-5: no router violation,
one marker among cells at the notch corner, which the router does not
count).
