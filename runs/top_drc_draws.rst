Top DRC draws
=============

The drc check of the sign-off divides the top's die into 1,247 windows
of about 10 um (43 by 29) and runs the deck on 250 of them, a fifth. The
default draw (seed 1) is the one that top-drc-3, top-signoff-3,
top-release-1 and top-record-2 read, with no judged marker. Further draws
were run on the same layout, one at a time and in the background, so that
more of the die is read::

    signoff run signoff/ntd_top.toml --only drc --seed N -j 4 --out build/signoff/ntd_top.drc_seedN

Seeds 2 to 8 ran as top-drc-4 to top-drc-10, at commits 4cc198e to
7115572 of main, which change neither the sign-off configuration nor the
pending list. Every draw read the DEF of top-route-11 that top-release-1
read (sha256 3686a58a) and the GDS file that top-drc-3 and top-record-2
read (ebea5e2b), and held the GDS to that database first (``gds/wires``
and ``gds/cells`` passed each time). Whole sign-off runs shared the
machine with the draws.

Draws
-----

No draw found a judged marker, and each drc check passed all three of its
items. The markers in the 14 rules that stock blocks break too are
counted and not judged. Most of them are the auxiliary via rules (such as
``V5.M6.AUX.2`` and ``V4.M5.AUX.2``) and the M1 and LIG spacing rules.

==========  ====  ============  ======  ==================  =======  =====  ======  ========  ===  =====
Run         Seed  Windows       Judged  Stock-rule markers  Check s  Wall   Placed  Unplaced  New  Union
==========  ====  ============  ======  ==================  =======  =====  ======  ========  ===  =====
top-drc-3   1     250 of 1,247  0       162,556             2,540    n/a    236     14        236  236
top-drc-4   2     250 of 1,247  0       161,192             2,345    39:06  234     16        74   310
top-drc-5   3     250 of 1,247  0       165,817             2,302    38:23  240     10        54   364
top-drc-6   4     250 of 1,247  0       162,119             2,270    37:52  242     8         57   421
top-drc-7   5     250 of 1,247  0       166,833             2,254    37:36  242     8         48   469
top-drc-8   6     250 of 1,247  0       164,261             2,278    38:00  240     10        41   510
top-drc-9   7     250 of 1,247  0       162,911             2,209    36:50  237     13        32   542
top-drc-10  8     250 of 1,247  0       161,269             2,142    35:43  235     15        31   573
==========  ====  ============  ======  ==================  =======  =====  ======  ========  ===  =====

The check time is the drc check's own, as ``report.json`` gives it, and
the wall time that of the whole command. The last four columns come from
the window placement described below.

The output of seed 8::

    signoff 1.6d: ntd_top (block, asap7); logs in /var/cache/bandura-ntd/build/signoff/ntd_top.drc_seed8
    PASS  drc          3 of 3 items passed, 2142 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeram_256x64
            note: the deck ran on 250 of the die's 1247 windows; --seed draws others
            note: 161269 markers lie in 14 rules that stock blocks break too, and are not judged

The first new draw (seed 2) took 39 min 6 s of wall time at 364% CPU. Its
largest process reached 3.2 GB resident (3,161,884 kB, the maximum
resident set size that ``/usr/bin/time -v`` reports), and its whole
process tree, sampled every 20 s, 4.0 GB. Seeds 3 to 8 took 35 min 43 s to
38 min 23 s each, with the same 3.2 GB in the largest process and at most
4.1 GB in the tree. At least 14 GB of the 48 GB were available before
each draw, and never less than 15 GB during the draws.

Windows read
------------

The reports do not name the windows they read. ``report.json`` gives only
the count ("the deck ran on 250 of the die's 1247 windows"). The run's
``drc`` folder holds ``windowK.gds``, ``.lyrdb``, ``.log`` and ``.log.cmd``
for K = 0 to 249 in the order of the draw, with no grid index and no
coordinates, and ``violations.txt`` lists markers by rule and box. The
union of the draws is therefore not known from the reports.

An estimate comes from the window clips. Each ``windowK.gds`` holds, whole,
every shape of the layout that touches the window or a 0.6 um halo around
it. A script outside the project placed each clip on the one grid cell
that all of its shapes touch (apart from at most 31 shapes of a cell kept
whole), where the full GDS holds 0.8 to 1.2 times as many shapes as the
clip. The placed clips held 0.88 to 1.19 times that count. The clips of
seed 1 from top-drc-3 and top-release-1 placed the same, window by
window, and within a draw no two clips placed on the same cell.

The 231 windows in the empty north-east corner of the die (east of
x = 210.8 um and north of y = 170.9 um, where no tile stands) hold no shape
that the deck reads, only an outline on GDS layer 31, which the deck does
not input. The clip of such a window holds that outline and a single tap
cell from the corner's edge, so it cannot be placed. Each draw read 8 to 16
of them, and they are left out of the counts.

=====================================  =======  ==================  ===================
Region                                 Windows  Read at least once  Each draw
=====================================  =======  ==================  ===================
South strip, below the first tile row  258      241                 178 to 196
Tile edges and channels                286      141                 15 to 32
Inside a tile                          472      191                 19 to 34
Empty north-east corner                231      not known           8 to 16, not placed
All but the corner                     1,016    573                 234 to 242
=====================================  =======  ==================  ===================

Over the eight draws, 573 of the 1,016 windows that hold shapes were
read at least once, by this estimate. The draws are not uniform. Every
draw read 178 to 196 of the 258 windows along the south strip (below the
first row of tiles), and only 19 to 34 of the 472 windows inside tiles, so
most of each new draw fell on windows already read.

Not read
--------

* 443 of the 1,016 windows that hold shapes, 281 of them inside tiles.
  The tile's own drc read 36 of its 50 windows in each of four draws
  (tile-drc-2..4), with their union unknown.
* The SRAMs, which are black boxes with no layout. The deck sees only
  their LEF pins.
* The whole die in one run of the deck.
* The markers in the 14 rules that stock blocks break too, which are not
  judged.

The window placement is an estimate from the clips, not a figure of the
sign-off.
