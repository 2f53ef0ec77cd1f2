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
