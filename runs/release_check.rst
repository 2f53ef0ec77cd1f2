Release 1.0 check
=================

Run release-1.0-check was ``make signoff`` in a clean clone of commit
4cc198e, with an empty build folder and an empty ``HOME``, on 15 cores.
It took 170 minutes. Both levels were built from RTL to GDS, and the
sign-off then ended ``SIGNOFF FAIL`` at both levels:

=======  ======  =======  =======================================================
Level    Passed  Failed   Reason
=======  ======  =======  =======================================================
tile     28      rebuilt  there is no file build/handoff/ntd_tile/ntd_tile.lef
top      29      rebuilt  there is no file build/handoff/ntd_top/ntd_top.lef
top              levels   the tile's report said FAIL
=======  ======  =======  =======================================================

The ``signoff`` target of release 1.0 built the layouts (``layout``) but
not the hand-off views under ``build/handoff``, which the rebuilt check
compares with ``views/``. The top's levels check reads the tile's report,
so it failed as well. Release 1.0 had been signed off with its steps run
one by one (``make layout``, ``make handoff``, then each level's
sign-off), so the target had never run as one command. Release 1.0.1
mends the target.

The own checks then passed, with every negative twin failing as it must.
The record check found 17 of 17 figures within 2% of ``signoff.csv``.
The figures against those of the release:

===========================  =================  ===========  ==============
Figure                       release-1.0-check  Release 1.0  Run
===========================  =================  ===========  ==============
setup at SS, tile            +20.0 ps           +20.0 ps     tile-release-2
setup at SS, top             +24.1 ps           +24.1 ps     top-signoff-3
hold at FF, tile             +4.0 ps            +4.0 ps      tile-release-2
hold at FF, top              +7.2 ps            +7.2 ps      top-signoff-3
power at TT, tile            14.67 mW           14.7 mW      tile-release-2
power at TT, top             267.73 mW          267.8 mW     top-signoff-3
texel interval               8 cycles           8 cycles     top-signoff-3
latency, lone texel          120 cycles         120 cycles   top-signoff-3
flat setup at SS             +16.49 ps          +16.5 ps     flat-4
skew at the registers, flat  111.76 ps          111.8 ps     flat-4
insertion delay, flat        451.17 ps          451.2 ps     flat-4
clock slew, flat             77.29 ps           77.3 ps      flat-4
===========================  =================  ===========  ==============

The target runs the sign-off without ``--release``, so the release bars
were not applied in this run. The mended target is not part of this
record.

Release 1.0.1 check
-------------------

Run release-1.0.1-check was ``make signoff`` in a clean clone of commit
834157b, placed beside the locked limits so that the lock check compared
them, with an empty build folder and an empty ``HOME``, on 15 cores. The
target now builds the hand-off views before the sign-off runs. It took
95 minutes, in which the layouts and views took 16, and ended with exit
status 0:

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  record       14 of 14 items passed, 0 s
   SIGNOFF PASS ntd_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  drc          3 of 3 items passed, 4150 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ntd_top: 31 passed; not applicable: frozen, antenna, faults
   scan: 16 of 16 chains pass after 5713 shift cycles
   PASS 4776 of 4776 tile hops are one straight M5 wire across their channel
   own checks: all passed

Its figures equal those of release-1.0-check and of the record runs
(setup +20.01 and +24.11 ps at SS, hold +4.02 and +7.17 ps at FF, 14.675
and 267.73 mW, flat setup +16.49 ps and hold +7.28 ps). The final
netlists, SPEF and the tile's GDS have the sums listed for release 1.0,
and the top's GDS differs only in its date records. The run did not
apply the release bars.
