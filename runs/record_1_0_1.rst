Record runs for release 1.0.1
=============================

The figures in ``signoff.csv`` had come from top-signoff-3, a whole run
with ``--record`` that ended ``SIGNOFF FAIL`` on a stale pending row. Both
levels were therefore recorded again from whole runs that pass, on the
release layouts (the build that top-signoff-3, top-release-1 and
release-1.0-check read, whose final netlists, DEF and SPEF equal those of
the clean clone of ec50169 byte for byte):

.. code-block:: text

   signoff run signoff/ntd_tile.toml --record -j 8 --out build/signoff/ntd_tile
   signoff run signoff/ntd_top.toml -j 4 --record --out build/signoff/ntd_top

The tile ran first, so the top's levels check read its report. The
verdict lines:

.. code-block:: text

   SIGNOFF PASS ntd_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
   SIGNOFF PASS ntd_top: 30 passed; not applicable: frozen, antenna, faults, record

tile-record-1 took 7 minutes and top-record-2 71 minutes. The record
check itself is not applicable in a run that writes the record.

===========================  ============  =============  ============  =============
Figure                       tile, before  tile-record-1  top, before   top-record-2
===========================  ============  =============  ============  =============
setup slack at SS            +20.01 ps     +20.01 ps      +24.11 ps     +24.11 ps
hold slack at FF             +4.02 ps      +4.02 ps       +7.17 ps      +7.17 ps
power, workload at TT        14.675 mW     14.675 mW      267.773 mW    267.733 mW
cell area                    3,400.9 um2   3,400.9 um2    9,671.5 um2   9,671.5 um2
synthesized cells            17,486        17,486         46,221        46,221
timed endpoints              18,526        18,526         75,508        75,508
===========================  ============  =============  ============  =============

Only the top's power moved, by 0.04 mW (0.015%). top-release-1 at
706944d read the same 267.73 mW. Both ran after the top testbench gained
its reset_min and reset_sweep runs (9159fb3), and top-signoff-3 ran
before. The cause of the difference was not traced.

Other figures of the runs: static drop 0.47% (tile) and 1.50% (top,
10.5 mV), no judged DRC marker (tile 36 of 50 windows, top 250 of 1,247),
mutants and coverage passing at both levels. At the top, 224.6 mW of the
267.7 mW is counted in macros, twelve tiles at 14.675 mW each and the
SRAMs at their stated power.
