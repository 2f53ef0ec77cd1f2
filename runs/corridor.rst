Corridor under tile c0 r0
=========================

Weight SRAM set 1 stands in the strip from x = 53.3 to 86.5 um and from
the die's south edge up to y = 46.8 um, and closes M1 to M4 over its whole
area. Tile c0 r0 starts at y = 55.62 um. Every M2 or M4 wire that runs east
or west past set 1 therefore has the 8.8 um between the two, and M6 over
the SRAM. The same 8.8 um carry column base 0's buses into c0 r0 and held,
until release 1.1, the registers and repair buffers that placement put
there. In the trial layout of the third skew attempt, the last ECO session
gave ``rebuffer3748`` a new input net, ``net22914``, which the router took
143 um round an 18 um box: west along M4 at y = 49 um, down over the SRAM
on M6 and M7 to y = 16 um and back, because M4 between x = 71.5 and 89.6 um
was full. The top's sign-off then read 236.5 ps of slew at SS on
``rebuffer3748/A`` (top-record-4).

Fix
---

The floorplan cuts the rows over set 1, from the SRAM's top edge to the
tile's lower edge and across the SRAM's width (``flow/top/macros.tcl``,
Corridor over weight set 1). No cell can stand there, so the channel
carries wires only, and pin access no longer takes its M2 and M3 tracks.
The cells that stood there (808 in release 1.0.1, 111 um2) went to the
channel over the weight gap and east of set 1. The placed top's setup at
SS went from +54.5 ps (trial) to +74.5 ps, with 669 fewer cells after
placement's repair.

What was measured
-----------------

The run ``corridor-1`` read three routed tops with ``scripts/corridor.py``,
which parses the DEF, and gives for a box each routing layer's use (the
wires that cross each cut across the corridor, every 0.5 um, against the
tracks that the cut crosses), the cells that stand in it and the nets
with wires in it, and lists each net with wires in the box whose routed
length is over twice the half perimeter of its pins and 5 um more. The
three layouts are release 1.0.1 (the build of release-1.0.1-check,
commit 834157b, whose floorplan release 1.1 kept), the trial's last
layout (top-route-27) and the new top (top-route-29, commit 15f3fb8). The pictures were drawn by
``flow/top/picture_corridor.tcl`` over x = 30 to 112 um and y = 36 to
62 um.

Over set 1, x = 53.30 to 86.55 um, y = 46.80 to 55.62 um:

=============================  ===========  ===========  ============
Figure                         1.0.1        Trial        top-route-29
=============================  ===========  ===========  ============
M2 tracks used, worst cut      171 of 228   164 of 228   214 of 228
M4 tracks used, worst cut      158 of 184   162 of 184   167 of 184
M6 tracks used, worst cut      101 of 138   105 of 138   106 of 138
M3 wires across the middle     293 of 923   301 of 922   114 of 923
Cells in the box               808          767          0
Nets with wires in the box     1,433        1,356        629
Repair and port buffer nets    622          605          305
Nets over twice their box      43           33           1
=============================  ===========  ===========  ============

Without cells, M2 takes the traffic along the corridor, 94% of its tracks
at the worst cut, and M3 falls to a third of its use, since no pin is
reached there. One net stays over twice its box: ``net4380``, from
``rebuffer4380``, routed 102.8 um for 49.4 um, with 93.2 ps of slew at its
loads and +197.0 ps of setup slack at SS (``tools/net_report.tcl`` on
top-route-29).

Other channels between the strip and row r0
-------------------------------------------

================================  ===========  ======  ======  =======  =======  =============
Channel (x in um)                 Layout       M2      M4      Cells    Util.    Nets over 2x
================================  ===========  ======  ======  =======  =======  =============
Over weight set 0 (0 to 33.3)     1.0.1        44.7%   82.6%   835      55.2%    8
                                  29           46.1%   79.9%   866      52.3%    0
Over the weight gap (33.3-53.3)   1.0.1        59.2%   84.8%   589      53.4%    34
                                  29           71.9%   92.4%   741      64.1%    5
East of set 1 to c1 (86.5-107.4)  1.0.1        77.6%   90.2%   583      44.5%    45
                                  29           78.5%   87.0%   523      43.2%    4
Under c1 r0 (107.4-206.7)         1.0.1        71.5%   88.0%   1,951    34.8%    24
                                  29           68.9%   85.9%   1,737    32.5%    6
Under c2 r0 (214.8-314.1)         1.0.1        82.9%   93.5%   2,066    34.9%    80
                                  29           82.5%   95.1%   1,760    30.8%    42
Under c3 r0 (322.1-421.5)         1.0.1        81.1%   92.4%   2,582    46.1%    25
                                  29           81.1%   91.3%   2,393    43.4%    18
================================  ===========  ======  ======  =======  =======  =============

Track use is the worst cut; "29" is top-route-29. Only the channel over set
0 has the same shape, an SRAM that closes M1 to M4 up to 0.7 um under the
channel. It is the dead end of the strip's west, with little traffic
along it, and held no net over twice its box after the fix. The latent
SRAM pairs under c2 and c3 are 42.0 um tall, so 5.5 um of rows stand
between them and the channel, and wires can leave it downwards. The
channel under c2 r0 still has the most long detours (42 nets), since the
buses of column bases 2 and 3 and the dispatch cross there, and its M4
runs at 95% of its tracks. No net there missed slew or timing in the
flow's verification of top-route-29, and those nets were not listed one
by one.

Pictures
--------

.. image:: images/corridor_trial.png

The trial's last layout (top-route-27): cells and repair buffers along
the whole channel over set 1 (the cyan block at the lower middle).

.. image:: images/corridor_29.png

top-route-29: the channel over set 1 holds wires only.

Not checked
-----------

The script gives a standard cell's pins at the cell's centre, which can
put a short net's half perimeter up to a cell's width out. It reads the
routed wires of the DEF only, not the global router's map, so the
figures are tracks in use after detailed routing, not global-route
demand.
