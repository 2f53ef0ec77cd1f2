Tile sign-off, first pass
=========================

The whole sign-off of ``ntd_tile`` passed on the routed tile of commit
ed150ae (RTL of 8bc9dcd), with ``--record``. It passed again with the
same figures at commit 3b807b7, whose tile RTL changes only an
assertion's reset guard and gives the same netlist so that ``runs/signoff.csv``
holds its main figures. The run took about ten minutes at eight cores.

Two earlier whole runs on the same flow failed, and each led to a fix:

* The first failed ``rtl`` on 48 shadow registers, because the netlist
  came from RTL older than the bench's, and ``drc`` on one via marker
  inside a cell under an M1 wire. The flow was rerun from synthesis with
  detailed routing kept off M1 (M1 wire went from 130 um to 0). Extraction
  took 4 ps of the 5 ps hold margin, so the margin went to 10 ps.
* The second failed only ``record``, since no run had been recorded.

=================  ===============  =================
Figure             Second run       Recorded run
=================  ===============  =================
setup at SS        +29.1 ps         +29.1 ps
hold at FF         +5.1 ps          +5.1 ps
cells (placed)     20,730           20,730
power              14.1 mW          14.1 mW
IR drop            0.42%            0.42%
=================  ===============  =================

Not judged here: flat timing across the hierarchy, which needs the routed
top; the mutants' four survivors, which pass the bar and are listed in the
tile's test plan; DRC on the 14 windows that the deck's sample left out.

Excerpt of the run's output::

    signoff 1.6d: ntd_tile (block, asap7); logs in /var/cache/bandura-ntd/build/signoff/ntd_tile
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  placement    4 of 4 items passed, 13 s
    PASS  grid         7 of 7 items passed, 24 s
    PASS  size         2 of 2 items passed, 25 s
            note: the design has 17341 of the 50000 cells planned
    PASS  structure    6 of 6 items passed, 27 s
    PASS  design       14 of 14 items passed, 28 s
    PASS  parasitics   3 of 3 items passed, 56 s
    PASS  corners      11 of 11 items passed, 56 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  electrical   13 of 13 items passed, 56 s
            note: neither Liberty nor the SDC limits fanout
    PASS  slack        30 of 30 items passed, 57 s
    PASS  crossings    2 of 2 items passed, 65 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
    PASS  lvs          7 of 7 items passed, 78 s
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  routing      6 of 6 items passed, 84 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  equiv        5 of 5 items passed, 84 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
    PASS  coverage     3 of 3 items passed, 99 s
            note: 2 points in constant functions, or in code that constants switch off, are not counted
    PASS  bench        12 of 12 items passed, 144 s
    PASS  rtl          5 of 5 items passed, 168 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
    PASS  power        3 of 3 items passed, 196 s
            note: activity comes from a run without cell delays, so glitch power is left out
    PASS  ir           2 of 2 items passed, 291 s
            note: static, with ideal supplies: VDD over its 9 pin shapes on M6; VSS over its 10 pin shapes on M6
    PASS  gatesim      18 of 18 items passed, 299 s
    PASS  exceptions   3 of 3 items passed, 325 s
    PASS  clocks       10 of 10 items passed, 325 s
    PASS  constrained  19 of 19 items passed, 325 s
    PASS  sdc          20 of 20 items passed, 326 s
    PASS  drc          3 of 3 items passed, 348 s
            note: the deck ran on 36 of the die's 50 windows; --seed draws others
            note: 17464 markers lie in 10 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 389 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       12 figures were written to runs/signoff.csv, not compared
    figures: synth_cells=17346 die_area_um2=4936.2 core_area_um2=4829.5 cell_area_um2=3304.5 wire_length_um=1.0951e+05 power_mw=14.081 period_ns=0.709 setup_slack_ns=0.029138 hold_slack_ns=0.005091 timed_endpoints=18526 exceptions=1 excepted_endpoints=0
    SIGNOFF PASS ntd_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

A second whole run (``tile-signoff-2``, at 33bc181) followed the tile
bench's new ``reset_rows`` run, on the same GDS and netlists. It passed
again with the same figures (27 checks passed; bench 13 of 13, mutants
2 of 2), and its record check compared 14 figures with
``runs/signoff.csv``.

A third whole run (``tile-signoff-3``, at caeb146) followed the change
that arms the tile's result collision assertion only after a first
reset. The netlists were byte-identical to those before, and the run
passed with the same figures (27 checks passed).

A fourth whole run (``tile-signoff-4``, at 4461400) followed the
constraints' new design rules (clock nets 100 ps, data nets 200 ps,
fanout 64), under which synthesis gave 17,486 cells and the layout
3,400.9 um2 of cells (``tile-route-2``, 70.8% routed). The ECO stage
found nothing to repair. The run passed 28 checks with the die area
goal of 4,936.3 um2 (4,936.2 um2) and recorded its figures.

==========================  ==============  ==============
Figure                      tile-signoff-3  tile-signoff-4
==========================  ==============  ==============
Setup WNS, SS               +29.1 ps        +20.0 ps
Hold WNS, FF                +5.1 ps         +4.0 ps
Cell area                   3,304.5 um2     3,400.9 um2
Power                       14.1 mW         14.7 mW
Static drop                 0.42%           0.47% (3.3 mV)
Clock skew, SS              n/a             14.4 ps
Worst clock slew            n/a             31.2 ps
==========================  ==============  ==============

The drc check read 36 of the die's 50 windows. An earlier whole run on
the same database (started while the GDS was still being streamed) and
a first drc run with ``--seed 2`` failed on a GDS that did not yet match
the database. Both are superseded.

The drc check was run again on the same layout with ``--seed 2``, ``3``
and ``4`` (``tile-drc-2..4``), each on 36 of the 50 windows, with no
judged marker (17,248, 17,345 and 17,645 markers in the rules that stock
blocks break too). The check does not report which windows it drew, so
how many of the 50 the four draws covered together is not known.

``signoff run --release`` on the same layout (``tile-release-1``, at
5d02a0e) gave SIGNOFF PASS with 29 checks under the release bars, the
record check among them against the figures of ``tile-signoff-4``.
