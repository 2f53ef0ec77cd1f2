Bandura-NTD releases
====================

Each release is a commit of main at which ``make signoff``, run as one
command in a clean clone with an empty build folder, gives
``SIGNOFF PASS`` at both levels and the project's own checks pass. Only
the branch main is kept, so a release is named by its commit.

Release 1.3.1
-------------

Release 1.3.1 is commit cae60ff of main. It changes no RTL, constraint,
flow script or layout of release 1.3, whose layouts it rebuilds: the
final DEFs equal release 1.3's (sha256 beginning d5129273411b for the
tile and 9d905784971d for the top). It narrows the top's sign-off entry
that kept registers out of sign-off's register-by-register RTL check,
and it settles points that the interface specification, the plan and
the integration notes left silent or stated wrongly. ``signoff/pending``
still holds ``ntd_tile_flow_supply``. The commits after cae60ff change
only the documents and the records.

Changes
~~~~~~~

* Sign-off configuration (a9f6180). The top's ``[[retimed]]`` entry
  listed every register of the result collector (``u_result.*``), while
  its reason covers only the ``done`` array, whose elements synthesis
  and the check's RTL reader number in opposite order. It now lists
  ``u_result.done``. With no entry the check finds 228 registers that
  differ, the 36 of ``done`` and 192 that read it through ``deliver``
  (rtl-none-1); with ``done`` listed it proves the next state of every
  register (rtl-narrow-2). The result store (2,304 bits), the tags (360
  bits), the order table (384 bits) and the output registers are thus in
  the check. The ``[[inserted]]`` entries of both levels name only the
  scan ports and hold ``scan_en`` at 0, as their reasons say, and no
  ``[[allow]]`` entry exists.
* Interface specification (15bce41). ``req_ready`` can wait for
  ``req_valid``, so a sender raises ``req_valid`` first; requests are
  taken at most one every three cycles, and by the third edge at which
  they are offered if no rule holds them. A load held by an armed load is
  taken within 8 cycles of that load's last beat, and a grid-3 load is
  held like any other. A fine beat puts the lower x in
  ``fill_data[63:0]``. The latency and rate figures are for 32 lanes,
  with the 16-lane figures beside them; an idle block has returned every
  earlier result, and other arrival patterns are not bounded. The rate
  holds with ``res_ready`` high. Only writes and fill beats accepted at
  or after the edge that first samples ``rst_n`` low may be lost at
  reset, and a request held at the port is taken after reset. After
  scan, ``rst_n`` is held low before the network and latents are
  loaded. The handshake outputs come directly from registers.
* Plan and integration notes (15bce41). The reset logic clears the
  handshake output registers one edge before reset applies, and the
  minimum-length argument reads so. The integration notes state that the
  port budgets count from the strip registers' mean clock arrival, give
  the reference register's arrival (356.4 ps at SS, 276.0 ps at TT,
  230.7 ps at FF, flat-16), and carry release 1.3's clock, power, drop,
  scan and view-check figures.

Sign-off
~~~~~~~~

Run release-1.3.1-check-1 was ``make signoff`` in a clean clone of
cae60ff, next to the locked limits, with an empty build folder and an
empty ``HOME``, on 15 cores. It took 144 minutes, 55 of them beside the CI dry run,
and ended with exit status 0:

.. code-block:: text

   SIGNOFF PASS ntd_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   SIGNOFF PASS ntd_top: 31 passed; not applicable: frozen, antenna, faults
   own checks: all passed

The lock, rebuilt (tile 5 of 5, top 4 of 4) and record (tile 14 of 14,
top 17 of 17) checks passed. The top's RTL check, with the narrowed
entry, passed its 6 items. The final DEFs equal release 1.3's, and the
sign-off figures equal those of release 1.3 (section Release 1.3,
Sign-off): setup at SS tile +17.65 ps, top +11.36 ps; hold at FF tile
+7.65 ps, top +6.38 ps; power at TT tile 12.130 mW, top 210.37 mW;
static drop tile 0.43%, top 1.17% (8.2 mV). The committed views, the
netlists, the tile's GDS and the SPEF of the tile have the sha256 sums
of release 1.3's table; the top's GDS and SPEF carry their build date.

Continuous integration
~~~~~~~~~~~~~~~~~~~~~~

A dry run of ``.ci/run`` in a clean clone of cae60ff with an empty
``HOME`` and ``CI=true`` ended ``ci: 13 passed, 0 failed`` in 55
minutes, beside the release check (ci-1.3.1-1).

Open items
~~~~~~~~~~

* Release 1.3's open items stand (section Release 1.3, Open items),
  but for the 165-cycle groups case: the interface specification now
  bounds only a lone texel and twelve texels sent back to back and
  leaves other arrival patterns unbounded.
* The 16-lane figures that the interface specification gives (176 and
  220 cycles, 152 cycles a wave of twelve), the latency of other arrival
  patterns, the rate with other sink patterns and the bounds on what a
  reset loses are not measured by a run in the run table. The request
  pacing, the hold of grid-3 loads and held requests at reset were read
  from the intake's RTL, and no testbench check is written for the
  three-cycle request pacing.

Release 1.3
-----------

Release 1.3 is commit eb45178 of main. Both levels carry spare cells,
and a flow stage makes a late logic fix in the metal layers alone on
them, at the same clock, outline, RTL function and locked testbench. A
tile holds 24 groups of 13 cells and the strip 67, 4,615 spare cells in
the block, and the stage was tried on one change at each level.
``signoff/pending`` holds one row of the project's own,
``ntd_tile_flow_supply`` (below). The commits after eb45178 change only
the documents and the records, which the build does not read.

Changes
~~~~~~~

* Spare cells (ca6e2e5, 4818e5b, 7cf1459). Each level's floorplan step
  creates the groups after the die is sized, on sites clear of the taps,
  fixes them and keeps their logic cells and ties from repair (plan,
  Floorplan, Spare cells). A group holds two NAND2, two NOR2, two INV, a
  BUF, an AO22, an OA22, an XOR2, two scan flip-flops on the clock and in
  the chains, and the tie that holds every input low. The RTL is
  unchanged: sign-off's RTL checks elaborate the RTL with no model of
  plain library cells, which ended a first trial with the groups in the
  RTL (``runs/spares_trial.rst``).
* Strip placement (7cf1459). The top's placement ends with a hold repair,
  since with the groups in place a register one inverter from an SRAM
  input missed the SRAMs' 50 ps hold by 2.1 ps with an ideal clock and
  failed the placed gate.
* Metal-only ECO (4668c94, 512eee2, 73eb3d4). ``make eco-metal LEVEL=tile`` or
  ``top`` maps a change written in the router's Tcl onto the nearest free
  spares, routes only the changed nets with every other net held, and
  checks the layers below M1 against the released GDS, proves the
  changed netlist equal to the patched RTL and times the changed nets,
  each check with a negative twin (``doc/integration.rst``, Spare cells
  and metal-only changes; ``runs/eco_metal.rst``).
* Utilization is reported with and without the spares and judged without
  them; ``spare_reach.py`` gives each unit's farthest register from a
  group.
* Spare supplies (eb45178). The spare cells join VDD and VSS at routing,
  so the placed tile's gate counts their 624 supply pins open, which
  stands as the pending row ``ntd_tile_flow_supply``. Joined at the
  floorplan (78e031a), they moved one repair inverter in the routed tile,
  and the top rebuilt on that tile's views placed the strip at 65.01%,
  over its band, so eb45178 returned to the layouts of the record runs.

Spare cells
~~~~~~~~~~~

===========================  =====================  =====================
Figure                       Tile                   Top's strip
===========================  =====================  =====================
Groups                       24 (6 x 4 grid)        67 (four lines and
                                                    three over weight
                                                    set 0)
Cells                        312                    871
NAND2, NOR2, INV, SDFH       48 each                134 each
BUF, AO22, OA22, XOR2, tie   24 each                67 each
Area                         42.3 um2 (1.2%)        118.2 um2 (1.2%)
Placed utilization, without  66.2%                  64.5%
and with spares              67.1%                  65.4%
Scan chain lengths           4 x 1,095              16 x 4,224 to 4,225
                                                    (with three tiles)
===========================  =====================  =====================

The shares are of each level's final cell area (tile 3,397 um2, strip
9,754 um2). The farthest register of each unit from a group is in the
plan (11.6 um in a tile; 9.5 to 31.1 um in the strip's units but for 28
intake registers in the channel between columns c1 and c2, up to
134.9 um).

Metal-only trial changes
~~~~~~~~~~~~~~~~~~~~~~~~

=================================  ========================  ===========================
Figure                             Tile (eco-tile-7)         Top (eco-top-6)
=================================  ========================  ===========================
Change                             ``tex_take`` refused      ``weight_valid``,
                                   while ``pending``         ``bias_valid`` qualified
                                                             with ``port_enable``
Spares used                        NAND2, INV (group 19)     2 x INV, 2 x NOR2
                                                             (groups 35, 51, 52)
Nets rerouted, other nets moved    5, 0                      10, 0
Base layers below M1               equal                     equal
Proof against the patched RTL      EQUIVALENT                EQUIVALENT
Sign-off slack, electrical,        passed; +17.65 ps,        passed; +11.40 ps,
frozen; setup, hold                +7.61 ps                  +6.38 ps
                                   (eco-tile-signoff-7)      (eco-top-signoff-6)
=================================  ========================  ===========================

Both changes are guards that a late fix could bring, not known bugs. The
negative twins failed as they must at both levels: a GDS with one cell
moved, one with a cell added, one without FIN, a comparison without any
base layer, and the changed netlist against the released RTL
(NOT-EQUIVALENT). Neither change landed in the RTL, and the released
layouts were not touched.

Clock figures, flat
~~~~~~~~~~~~~~~~~~~

The project's clock check on the final layouts, in both modes, which
gave the same figures (release 1.2: flat-14; release 1.3: flat-15, the
own checks on the layouts of 0e7b23f):

===================================  =====================  =====================
Count (limit)                        Release 1.2            Release 1.3
===================================  =====================  =====================
Skew, pairs, SS (120 ps)             86.49 ps (setup),      77.11 ps (setup),
                                     89.35 ps (hold)        85.82 ps (hold)
Skew, pairs, TT and FF (120 ps)      70.09, 59.74 ps        61.02, 52.04 ps
Late spread, SS, TT, FF (120 ps)     50.46, 36.06, 29.32    44.97, 35.38, 31.05
Early spread, SS, TT, FF (120 ps)    45.23, 31.78, 24.38    35.20, 28.62, 26.06
Insertion, SS and FF (640 ps)        436.5, 279.7 ps        426.8, 277.1 ps
Clock slew, SS (100 ps)              84.6 ps                83.4 ps
Tile clock pins, SS (20 ps)          12.8 ps                11.95 ps
===================================  =====================  =====================

Power before and after
~~~~~~~~~~~~~~~~~~~~~~

At TT on the locked bench's workload, in mW, from each level's whole
sign-off:

=========================================  ===============  ===============
Part                                       Release 1.2      Release 1.3
=========================================  ===============  ===============
Tile (tile-record-5, tile-record-6)        11.893           12.130
  spare cells, nearly all flip-flop clock  0                0.082
  clock tree buffers                       2.018            2.107
  hold buffers                             0.231            0.265
  other cells                              9.644            9.676
Top (top-record-6, top-record-7)           207.783          210.375
  twelve tiles                             142.712          145.564
  strip spare cells                        0                0.228
  strip, SRAMs stated and the rest         65.071           64.583
=========================================  ===============  ===============

The spares' own power is 0.082 mW a tile and 0.228 mW in the strip, and
the tile's tree grew by 6 buffers and 0.089 mW for their 48 clock pins.
Their leakage is 0.04 uW a tile and 0.11 uW in the strip. Together that
is 2.28 mW at the top. The top rose by 2.59 mW, so 0.31 mW (0.15%) is
not the spares' own power or clock load: each tile's hold buffers rose
from 1,435 to 1,608 and its other cells by 0.031 mW with the placement
round the groups (0.79 mW for twelve), while the strip's other cells fell
by 0.49 mW (1,919 hold buffers against 2,664). The bar that power rises
by no more than the spares' leakage and clock load is missed by that
0.31 mW.

Sign-off
~~~~~~~~

Run release-1.3-check-2 was ``make signoff`` in a clean clone of
eb45178, next to the locked limits, with an empty build folder and an
empty ``HOME``, on 15 cores. It built both levels from RTL to GDS and
their views, signed off the tile and then the top under the release
bars, and ran the own checks. It took 84 minutes and ended with exit
status 0:

.. code-block:: text

   SIGNOFF PASS ntd_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   SIGNOFF PASS ntd_top: 31 passed; not applicable: frozen, antenna, faults
   own checks: all passed

The lock, rebuilt (tile 5 of 5, top 4 of 4) and record (tile 14 of 14,
top 17 of 17) checks passed, and the clone's sign-off figures equal the
record runs'. release-1.3-check-1, the same at 512eee2, was stopped once
the CI dry run at that commit had failed.

============================  ===============================  ===============================
Figure                        Release 1.3                      Release 1.2
============================  ===============================  ===============================
Setup at SS                   tile +17.7 ps, top +11.4 ps      tile +15.3 ps, top +8.8 ps
Hold at FF                    tile +7.6 ps, top +6.4 ps        tile +8.0 ps, top +8.4 ps
Power, workload at TT         tile 12.130 mW, top 210.37 mW    tile 11.893 mW, top 207.78 mW
Static drop                   tile 0.43% (VDD), top 1.17%      tile 0.40% (VSS), top 1.27%
                              (VSS, 8.2 mV)                    (VDD, 8.9 mV)
Texel interval, latency       8 cycles, 120 cycles             same
Flat setup at SS, hold at FF  +7.12 ps, +6.37 ps               +8.31 ps, +8.46 ps
Flat hops, setup and hold     +274.47 ps, +67.42 ps            +265.14 ps, +63.84 ps
Straight crossings            4,776 of 4,776                   same
Scan                          16 of 16 chains flushed,         16 of 16, 4,179 to 4,180
                              4,224 to 4,225 flip-flops
Utilization, placed, without  tile 66.2%, strip 64.5%          tile 66.2%, strip 64.6%
spares
SLVT share                    tile 2.5%, top 7.2%              tile 2.4%, top 6.5%
Hold buffers, cell area       tile 3.76%, top 1.60%            tile 3.31%, top 2.17%
Placed cells                  tile 21,501, top 60,431          tile 21,031, top 59,476
DRC, judged markers           0 (tile 36 of 50 windows,        same
                              top 250 of 1,247)
============================  ===============================  ===============================

The record runs were tile-record-6 and top-record-7; the flat, clock,
scan and cell figures come from the own checks on the same layouts
(flat-15), and release-1.3-check-2 gave the same.

Views
~~~~~

The committed views (``views/``) are those of 0e7b23f, which eb45178
restores, and the rebuilt check held them to the clean clone's build.
The sha256 sums of that build's views:

===========================  ================================================================
View                         sha256
===========================  ================================================================
``ntd_tile.gds``             962d290f1d00d441d87a01d7e7b031b772f444e6c26dca0fc843bbfb9e8732a8
``ntd_tile.v``               7ecf7105c930f4919a0b42e72dbf7eca3483f1489a819de55999abead2c0a75f
``ntd_tile_*.spef``          22423784f6adc314cbf46c78e121db174869c45b7cf6e0182e7060892ceb1c8f
``ntd_top.gds``              d3115dd2996da0b5b6f71f548f792821c6fcc2d437be8f2815027739f79e24fe
``ntd_top.v``                a35e5634dc6f58fbdec072db6e1438e760d16854b19221edc828840bc682b935
``ntd_top_*.spef``           fc9da09b8622874e42dab7c8fe483d4b3bb53ad970434512e664983fa573743c
``views/ntd_tile.lef``       7b052c5da6d982d5d08584f496480bf8b54b22b472474d4f9e3cf0ef61a430f9
``views/ntd_tile_ss.lib``    676dbe61f35cbdfd6becd5320637e2bfbf6efe7d8e9b9895f454c453fe9f48e7
``views/ntd_tile_ff.lib``    9c262f9bdc5511d2106fbd01c3ff85a426950a3c90883eb91540f716ebad494d
``views/ntd_tile_tt.lib``    8b3a56add0e3a2051fe80fd23a6a57fcdc05c0434363e6f1dcdcb27fc264aeb2
``views/ntd_tile_pins.txt``  5ba4e6f2f6c153df7cb3a422f15453713b6b545bbc5003910f6fd53c3b649a7f
``views/ntd_top.lef``        f619e81ca0a631a77f93dc40b1e9879ecbd79c556b661006ebff8a043658d0d0
``views/ntd_top_ss.lib``     559d95a4cd0cb5fd246383de4e39e48a4100a4f9d8078ce0e0c4c50d47f35655
``views/ntd_top_ff.lib``     50eb69c30088977ec96c6e35a01f046c6db6d582dd387764c268b7d935c68854
``views/ntd_top_tt.lib``     5ed3cbae908dab528f8e9dae28fa6826863cc735213b55c3ef54ca292d97e585
===========================  ================================================================

The clean clone's final DEFs equal those of the record runs (sha256
beginning d5129273411b for the tile and 9d905784971d for the top), on
which the metal-only trials ran. The top's GDS and SPEF carry their
build date, so their sums change from build to build.

Continuous integration
~~~~~~~~~~~~~~~~~~~~~~

A dry run of ``.ci/run`` in a clean clone of eb45178, the last commit
before the release note that changes a test input or the flow, with an
empty ``HOME`` and ``CI=true``, ended ``ci: 13 passed, 0 failed`` in 33
minutes (ci-1.3-3). The dry run at 512eee2 (ci-1.3-1) had failed at the
placed tile's gate, on the spare cells' open supply pins, which led to
eb45178.

Open items
~~~~~~~~~~

* Power rose 0.31 mW more than the spares' own power and clock load
  (above).
* The strip's placed utilization without spares stands at 64.5%, near
  the top of its band, and the strip's spares keep off the channel over
  the strip and its top rows, so column bases 2 and 3 have registers up
  to 31.1 um from a group and 28 intake registers up to 134.9 um.
* ``ntd_tile_flow_supply``: the spare cells' supply pins are open in the
  placed tile and join at routing.
* The strip's placed utilization without spares (64.5%) lies within
  placement noise of its band's top: a rebuild on a tile with one
  inverter moved placed it at 65.01%.
* Metal-only changes: on that rebuilt top the top's trial change missed
  the 200 ps slew limit, as written and with repeaters (eco-top-7,
  eco-top-8), since the mapping plans no repeaters along a long change.
  Sign-off's routing, antenna, DRC and LVS checks were not run on the
  changed layouts, only the router's own check. No
  change has used an AO22, OA22, XOR2 or BUF, and the spare flip-flops
  are not offered to a change yet, since their QN carries the scan
  chain. The proof needs a synthesis of the patched RTL for its hints.
* The open items of release 1.2 stand: the tile's own extraction and its
  unmeasured timer gap, the detours under c2 r0, the pessimistic timer
  gaps, power causes 3 to 9 not tried and glitch power not counted, SRAM
  views typical-only, DRC sampled, mutant survivors listed in the plan,
  reset cases, the 165-cycle groups case, and no reading of the views by
  the shader core's tools.

Release 1.2
-----------

Release 1.2 is commit 62aa989 of main. It brings the flat skew at the
registers back within 120 ps at every corner, 89.4 ps at SS against
138.6 ps in release 1.1, at the same clock, outline, RTL function and
locked testbench, and the workload power falls to 207.78 mW at the top
and 11.893 mW in a tile. The rows ``ntd_top_skew`` and
``ntd_top_flow_hold`` have left ``signoff/pending``, which is empty. The
commits after 62aa989 change the documents, the records and the scripts
of the worst-path record, none of which the build reads.

Changes
~~~~~~~

* Tile clock gates (0590b97). The tree stage takes each gate that feeds
  more than 20 registers, one leaf cluster of the tree, as ``ICGx4`` in
  SLVT in place of the RTL's ``ICGx1`` in RVT, and keeps it untouched
  from there on (plan, Clocking). All twelve gates feed 192 to 768
  registers. The equivalence proof, scan and the gate-level simulation
  see the swapped cells, and both levels' sign-off passed on them.
* Floorplan (0590b97). The rows over weight SRAM set 1, under tile c0 r0,
  are cut, so that channel carries wires only (``runs/corridor.rst``).
* ECO (0590b97, 0aebcc0). Both levels' ECO ends in a verification at FF
  and SS against the constraints' own limits, setup and hold in both
  modes and every net's slew and load. A violation is repaired in at
  most two more rounds, and the stage then stops with the violations
  named. The own check ``eco-check-negative`` runs the tile's ECO on a
  tile with a setup miss that no repair may touch, which must stop.
* Parasitics (0aebcc0, 15f3fb8). The top's ECO and final timing read
  OpenROAD's extraction of the DEF with the via resistances of the
  platform, whose SPEF equals sign-off's net for net. The router's own
  extraction had clocked the registers 8 ps early at FF
  (``runs/timer_gaps.rst``). The ECO margins came down from 10 ps and 5%
  to 3 ps and 1%.
* Records: the corridor (``runs/corridor.rst``), the timer gaps
  (``runs/timer_gaps.rst``) and the worst paths
  (``runs/worst_paths.rst``), renewed from this release's runs.

The tile's clock tree
~~~~~~~~~~~~~~~~~~~~~

=============================  ======================  ======================
Figure                         Release 1.1             Release 1.2
=============================  ======================  ======================
Clock gate cell                ``ICGx1``, RVT          ``ICGx4``, SLVT
Insertion at SS, flow report   197.0 to 246.5 ps       138.0 to 181.5 ps
Tree depth (path, buffers)     5 to 8                  4 to 5
Tree buffers                   174                     122
Hold buffers                   2,508 (5.95% of area)   1,435 (3.31% of area)
Tile power at TT               12.751 mW               11.893 mW
Run                            tile-record-2           tile-route-3,
                                                       tile-record-5
=============================  ======================  ======================

The tree buffers are the ``BUFx12f`` and ``BUFx16f`` cells of each final
layout, and the depth is the tree builder's own report.

Clock figures, flat
~~~~~~~~~~~~~~~~~~~

The project's clock check on the final layouts, in both modes, which
gave the same figures (release 1.1: release-1.1-check-1; release 1.2:
flat-14 and release-1.2-check-1):

===================================  =====================  =====================
Count (limit)                        Release 1.1            Release 1.2
===================================  =====================  =====================
Skew, pairs, SS (120 ps)             138.56 ps (larger)     86.49 ps (setup),
                                                            89.35 ps (hold)
Skew, pairs, TT and FF (120 ps)      108.18, 90.48 ps       70.09, 59.74 ps
Late spread, SS, TT, FF (120 ps)     101.18 ps at SS        50.46, 36.06, 29.32 ps
Early spread, SS, TT, FF (120 ps)    n/a                    45.23, 31.78, 24.38 ps
Insertion, SS and FF (640 ps)        481.3, 305.8 ps        436.5, 279.7 ps
Clock slew, SS (100 ps)              87.0 ps                84.6 ps
Tile clock pins, SS (20 ps)          12.0 ps                12.8 ps
===================================  =====================  =====================

The timer's own skew report, which also counts the clock gates' pins as
registers and which the check does not judge (plan, Clocking), reads
122.9 ps at SS.

Power before and after
~~~~~~~~~~~~~~~~~~~~~~

At TT on the locked bench's workload, in mW, from each level's whole
sign-off, split by kind of cell:

=====================================  ===============  ===============
Part                                   Release 1.1      Release 1.2
=====================================  ===============  ===============
Tile (tile-record-2, tile-record-5)    12.751           11.893
  registers with their clock pins      5.957            5.914
  clock tree buffers                   2.642            2.018
  clock gates                          0.028            0.053
  combinational logic                  2.608            2.565
  repair, port and hold buffers        1.515            1.343
Top (top-record-3, top-record-6)       218.571          207.783
  twelve tiles                         153.008          142.712
  SRAMs, Liberty                       4.937            4.952
  SRAMs, stated                        17.000           17.000
  strip registers with clock pins      26.118           26.093
  strip clock tree and SRAM gates      10.576           10.502
  strip logic, repair, port and hold   6.932            6.524
=====================================  ===============  ===============

The top's hold buffers fell from 4,693 to 2,664 (3.61% to 2.17% of cell
area) with the lower ECO margin.

Sign-off
~~~~~~~~

Run release-1.2-check-1 was ``make signoff`` in a clean clone of
62aa989, next to the locked limits, with an empty build folder and an
empty ``HOME``, on 15 cores. It built both levels from RTL to GDS and
their views, signed off the tile and then the top under the release
bars, and ran the own checks. It took 83 minutes and ended with exit
status 0:

.. code-block:: text

   SIGNOFF PASS ntd_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   SIGNOFF PASS ntd_top: 31 passed; not applicable: frozen, antenna, faults
   own checks: all passed

The lock, rebuilt (tile 5 of 5, top 4 of 4) and record (tile 14 of 14,
top 17 of 17) checks passed, and the own clock check passed with an
empty pending list.

============================  ===============================  ==================================
Figure                        Release 1.2                      Release 1.1
============================  ===============================  ==================================
Setup at SS                   tile +15.3 ps, top +8.8 ps       tile +12.6 ps, top +23.7 ps
Hold at FF                    tile +8.0 ps, top +8.4 ps        tile +7.5 ps, top +15.8 ps
Power, workload at TT         tile 11.893 mW, top 207.78 mW    tile 12.751 mW, top 218.57 mW
Static drop                   tile 0.40% (VSS), top 1.27%      tile 0.43%, top 1.23%
                              (VDD, 8.9 mV)
Texel interval, latency       8 cycles, 120 cycles             same
Flat setup at SS, hold at FF  +8.31 ps, +8.46 ps               +6.84 ps, +8.16 ps
Flat hops, setup and hold     +265.14 ps, +63.84 ps            +239.17 ps, +64.80 ps
Straight crossings            4,776 of 4,776                   same
Scan                          16 of 16 chains flushed,         same
                              4,179 to 4,180 flip-flops
Utilization, placed           tile 66.2%, strip 64.6%          tile 66.2%, strip 62.9%
SLVT share                    tile 2.4%, top 6.5%              tile 4.0%, top 5.9%
Hold buffers, cell area       tile 3.31%, top 2.17%            tile 5.95%, top 3.61%
DRC, judged markers           0 (tile 36 of 50 windows,        same
                              top 250 of 1,247)
============================  ===============================  ==================================

The record runs were tile-record-5 and top-record-6 on the layouts of
15f3fb8; the flat and own-check figures come from flat-14 and the own
checks on the same layouts, and release-1.2-check-1 gave the same. The strip's
placed utilization stands near the top of its band (55% to 65%), since
the rows over set 1 are cut.

Views
~~~~~

The committed views (``views/``) are those of 15f3fb8, and the rebuilt
check held them to the clean clone's build. The sha256 sums of that
build's views:

===========================  ================================================================
View                         sha256
===========================  ================================================================
``ntd_tile.gds``             a2fb0b08f7688cec1f4a5afe41f6df75ed4d7b17f268e741f7e85902d4cf3a06
``ntd_tile.v``               c7f1d1c15f2de3805bcf79bcba7c406284f81bcd47d4d07198483056f3b54be4
``ntd_tile_*.spef``          be18d4c1e11e18f0ff76942e2b701ef2fff9b416fe86d37856659a2ddaa3ebc3
``ntd_top.gds``              d6dd5adbea5d0a6ff93ca0462f4bfcf5035f0d740f75aec79b17001874250e94
``ntd_top.v``                8e2121748f6206689a35c3e4ea4e6455f4b8fcb65c1a48df6be988b384a3da94
``ntd_top_*.spef``           dd17d4f2dd8c475405bbd4d23e17fdcd0bdab58442c245ceccff42712de562a3
``views/ntd_tile.lef``       7b052c5da6d982d5d08584f496480bf8b54b22b472474d4f9e3cf0ef61a430f9
``views/ntd_tile_ss.lib``    b5bce8b8750825b013c7f210c8983338c47e405ba332126629d2cf8d33e2e388
``views/ntd_tile_ff.lib``    2a0c0a65ac31bb1178c2038d4b79954be9c97ce9ab2588d439ee19cf65952311
``views/ntd_tile_tt.lib``    f218aa8b920ef436249dc80c13afcd465f5616a49fff8cf5e2ef85dc7974c0db
``views/ntd_tile_pins.txt``  5ba4e6f2f6c153df7cb3a422f15453713b6b545bbc5003910f6fd53c3b649a7f
``views/ntd_top.lef``        f619e81ca0a631a77f93dc40b1e9879ecbd79c556b661006ebff8a043658d0d0
``views/ntd_top_ss.lib``     1a344db8c60137bd9c32e9dc465f5f3a3a0060cc5b0d31bdcef8cfb3b58c6eed
``views/ntd_top_ff.lib``     f13e022080d33f33d944e55531afff69f26d3c91435da95979bf1fe655e72993
``views/ntd_top_tt.lib``     a5c3f649b36ff8eb4c0d19c3bb7f21fd6cbfe328615aff8f1292b715ae0cfc3d
===========================  ================================================================

The three SPEF files of a level are one extraction. The top's GDS and
its SPEF, now written by OpenROAD's extractor, carry their build date,
so their sums change from build to build; the top's netlist and every
tile view are the same in each build.

Continuous integration
~~~~~~~~~~~~~~~~~~~~~~

A dry run of ``.ci/run`` in a clean clone of 6d81c3e, the last commit
before the release that changes a test input or the flow, with an empty
``HOME`` and ``CI=true``, ended ``ci: 13 passed, 0 failed`` in 38
minutes (ci-1.2-1). It ran beside the top's record run.

Open items
~~~~~~~~~~

* The tile keeps the router's own extraction. Its timer gap to sign-off
  was not measured, and its hold margin of 10 ps at the tree stage
  stays.
* The channel under c2 r0 still holds 42 nets routed over twice their
  box (``runs/corridor.rst``); none misses slew or timing.
* Timer gaps left with the same parasitics are all pessimistic in the
  flow, up to 12 ps at ports; their cause and a 5 ps setup difference
  at SS were not found (``runs/timer_gaps.rst``).
* Power: causes 3 to 9 of the power record were not tried. The tiles
  are counted at each tile's own bench run, and glitch power is not
  counted.
* The open items of release 1.1 otherwise stand: SRAM views
  typical-only, DRC sampled, mutant survivors listed in the plan, reset
  cases, the 165-cycle groups case, and no reading of the views by the
  shader core's tools.

Release 1.1
-----------

Release 1.1 is commit 876ba9d of main. It recovers power at the same
clock, outline and floorplan, from the power record ``runs/power.rst``:
the workload draws 218.57 mW at TT at the top, against 267.73 mW at
release 1.0.1 (top-record-2), and 12.751 mW in a tile, against
14.675 mW (tile-record-1). The target of 241 mW is met. Every sign-off
bar of release 1.0 holds at both levels. One own check misses: flat
skew between a tile and its column base, 138.6 ps at SS against 120,
listed in ``signoff/pending`` after three attempts. The commits after
876ba9d change the documents, the text of that pending row and the
ECO scripts (5e5249f, below), which give the same layouts.

Changes
~~~~~~~

* RTL, from the power record (causes 1 and 2): clock gates on the
  tile's lane biases, texel input bytes, hidden bytes and accumulator
  shadow (6d29952), and on each SRAM's clock, opened by the macro's
  enable (d2bcdeb, with the new wrapper ``ntd_memory_clock_gate``). The
  synthesis script keeps the SRAM gates as written (a6be25c).
* Layout flow: each SRAM gate stands beside its macro's clock pin in
  place of the SRAM leaf buffer (efc1e61); constant pins get a tie of
  their own after placement's repair, with supply pins (a3714d7,
  a820bd0);
  the top's ECO repairs hold to 10 ps and data slews to 5% under the
  limit (ca7c266, c8d8aa2).
* Constraints: two comments rewritten in the impersonal voice
  (51ea854); no constraint changed.
* ``make signoff`` applies the release bars (136e955), an open item of
  release 1.0.1.
* Views rebuilt (f654d20, 7931e95) and the record renewed from whole
  runs that pass (bc039d1: tile-record-2, top-record-3).

Power before and after
~~~~~~~~~~~~~~~~~~~~~~

At TT on the locked bench's workload, in mW, from each level's whole
sign-off (``runs/power.rst``, Power after, splits them by register group
and by kind of cell). release-1.1-check-1 gave the same totals.

=====================================  ===============  ===============
Part                                   Before           After
=====================================  ===============  ===============
Tile (tile-record-1, tile-record-2)    14.675           12.751
  registers with their clock pins      7.584            5.957
  clock tree buffers                   3.094            2.642
  clock gates                          0.022            0.028
  combinational logic                  2.562            2.608
  repair, port and hold buffers        1.413            1.515
Top (top-record-2, top-record-3)       267.733          218.571
  twelve tiles                         176.100          153.008
  SRAMs, Liberty                       31.523           4.937
  SRAMs, stated                        17.000           17.000
  strip registers with clock pins      25.913           26.118
  strip clock tree and SRAM gates      10.516           10.576
  strip logic, repair, port and hold   6.682            6.932
=====================================  ===============  ===============

Sign-off
~~~~~~~~

Run release-1.1-check-1 was ``make signoff`` in a clean clone of
876ba9d, next to the locked limits, with an empty build folder and an
empty ``HOME``, on 15 cores. It built both levels from RTL to GDS and
their views, signed off the tile and then the top under the release
bars, and ran the own checks. It took 96 minutes and ended with exit
status 0:

.. code-block:: text

   SIGNOFF PASS ntd_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   SIGNOFF PASS ntd_top: 31 passed; not applicable: frozen, antenna, faults
   own checks: all passed

The lock, rebuilt (tile 5 of 5, top 4 of 4) and record (tile 14 of 14,
top 17 of 17) checks passed. The own clock check passed with the
pending row ``ntd_top_skew`` read for its four misses (pairs for setup
and hold, in both modes at SS).

============================  ===============================  ==================================
Figure                        release-1.1-check-1              Record or trial run
============================  ===============================  ==================================
Setup at SS                   tile +12.6 ps, top +23.7 ps      same (tile-record-2, top-record-3)
Hold at FF                    tile +7.5 ps, top +15.8 ps       same
Power, workload at TT         tile 12.751 mW, top 218.57 mW    same
Static drop                   tile 0.43%, top 1.23% (8.6 mV)   same
Texel interval, latency       8 cycles, 120 cycles             same
Flat setup at SS, hold at FF  +6.84 ps, +8.16 ps               same (flat-9)
Flat hops, setup and hold     +239.17 ps, +64.80 ps            same
Skew at the registers, SS     138.56 ps (pairs), 101.18 ps     same; pending ``ntd_top_skew``
                              late-arrival spread
Insertion delay, SS and FF    481.30 ps, 305.81 ps             same
Clock slew                    87.04 ps at SS                   same
Tile clock-pin match, SS      11.99 ps                         12.0 ps
Straight crossings            4,776 of 4,776                   same
Scan                          16 of 16 chains flushed          same (ci-1.1-1)
Utilization, placed           tile 66.2%, strip 62.9%          same (ci-1.1-1)
SLVT share, hold buffers      4.0% / 5.9%, 5.95% / 3.61%       same
DRC, judged markers           0 (tile 36 of 50 windows,        same
                              top 250 of 1,247)
============================  ===============================  ==================================

Views
~~~~~

The committed views (``views/``) are those of 7931e95, and the rebuilt
check held them to the clean clone's build. The sha256 sums of that
build's views:

===========================  ================================================================
View                         sha256
===========================  ================================================================
``ntd_tile.gds``             e85c28a5f7a644d5bb71afc6f204129c79370085d1764012d1c7f0632ae0544e
``ntd_tile.v``               00692f821f716bfba7401b0ad9763347a12c124bbcfd3ca561861fa2f492fe27
``ntd_tile_*.spef``          098b94ee06d64e18d8ffa67cbf9b73d1939c106e6efffac2fc47176419b020a6
``ntd_top.gds``              932dcafb225b13357870779778ec6308ba990bf736cfff24732b72cc4a4e148e
``ntd_top.v``                87f4c219d026b711e561828dce1e52c49c2ea287674d4f673d7b2d659a5ee363
``ntd_top_*.spef``           e4fe73ba172a00cca0d2c021bf22879245355b59938af8a70a94f460ebcf81f1
``views/ntd_tile.lef``       7b052c5da6d982d5d08584f496480bf8b54b22b472474d4f9e3cf0ef61a430f9
``views/ntd_tile_ss.lib``    0d8afefcf123b4455c4ada16a744c50f08f22193390613c7a7f8df973bef67d8
``views/ntd_tile_ff.lib``    c9b66645e90b56a5f00d68a0f19f78df88d14f175a33bed4f8f0b0d6d6bd54fa
``views/ntd_tile_tt.lib``    d6f5b82f30e1b737668a19d80b55be93cac113a01e1db196209433ce77fa5dc2
``views/ntd_tile_pins.txt``  5ba4e6f2f6c153df7cb3a422f15453713b6b545bbc5003910f6fd53c3b649a7f
``views/ntd_top.lef``        9b543ae9469d91ed5062da6712ae8d56aec63808bbe06ce2743acd4a7751a0e6
``views/ntd_top_ss.lib``     64be8dcfd53c270999c2cd5ceb14a543b0f8c2b1a197413d8c5110d9c0089847
``views/ntd_top_ff.lib``     59e23fe7daff51ba003adb0f87e16aa81de8a2f6cc332d3eaaeaf4aee1cdc2fc
``views/ntd_top_tt.lib``     f9a6649b271ef7209c7d3b581eeac4c109496e3787fbdab3e765776fd72c4079
===========================  ================================================================

The three SPEF files of a level are one extraction, since the kit's
extraction rules hold one model. The top's GDS carries its build date,
so its sum changes from build to build.

Continuous integration
~~~~~~~~~~~~~~~~~~~~~~

A dry run of ``.ci/run`` in a clean clone of a820bd0, the last commit
before the release that changes a test input or the flow, with an empty
``HOME``, ended ``ci: 13 passed, 0 failed`` in 46 minutes (ci-1.1-1).
The CI of the landing at 876ba9d passed in 42 minutes.

Open items
~~~~~~~~~~

* Flat skew between a tile's result register and its column base,
  138.6 ps at SS against 120 (``ntd_top_skew``). Three attempts are in
  ``runs/power.rst``: the strip's tree held back, the column bases'
  registers held back (each met the skew and missed setup in the routed
  top), and the tile's twelve clock gates swapped for ``ICGx4`` in SLVT
  in its layout. The third met the skew (96.3 ps, flat-12) with flat
  setup and hold met, and took the tile to 11.893 mW, but the top's
  whole sign-off on it failed one data slew of 236.5 ps against 200
  on a net that the router detoured after the ECO's last repair
  (top-record-4). It is not in this release.
* The ECO scripts of both levels put a cell that the repair moved back
  in its old place but not in its old orientation, and a trial build
  stopped on the short that this made (top-route-23). The release's
  layouts route clean, so no cell was left across two rows there.
  Commit 5e5249f, after the release, restores the orientation too. Run
  on the build of release-1.1-check-1, both levels' ECO gave the same
  database with it, so the final layouts were not rebuilt
  (orient-check-1), and a CI dry run of 5e5249f ended
  ``ci: 13 passed, 0 failed`` in 37 minutes (ci-1.1-3).
* Power: causes 3 to 9 of the power record were not tried; cause 3,
  gates on the strip's holding registers, is the largest left (20 to
  28 mW est.). The tiles are counted at each tile's own bench run, not
  on the top's workload, and glitch power is not counted
  (``runs/power.rst``, Not measured).
* The open items of release 1.0.1 below stand, but for the first-person
  comments, which are rewritten: SRAM views typical-only, DRC sampled,
  ``ntd_top_flow_hold`` pending, mutant survivors listed in the plan
  (the new survivors of release 1.1 are power-only mutants of the tile's
  shadow gate), reset cases, the 165-cycle groups case, and no reading
  of the views by the shader core's tools.

Release 1.0.1
-------------

Release 1.0.1 is commit 834157b of main. It mends the one-command
sign-off of release 1.0 and changes no RTL, constraint, flow script or
testbench, so its layouts and views are those of release 1.0.

Changes
~~~~~~~

* ``make signoff`` builds the hand-off views under ``build/handoff``
  before the sign-off runs, and never copies them into ``views/``, so
  the rebuilt check compares a fresh build with the committed views
  (ab66854, a000e49). At release 1.0 the target built only the layouts,
  and both levels failed the rebuilt check (release-1.0-check, under
  Release 1.0 below).
* The GDS streams, the pictures, the hand-off views and the port-timing
  reports follow content stamps of their inputs, as the flow's stages
  do. The tile's clock tree stage no longer reruns when any line of its
  make include changes (4047974). On a restored build in a new checkout,
  ``make layout handoff-built`` reruns nothing.
* ``runs/signoff.csv`` comes from whole runs that pass, tile-record-1
  and top-record-2 (``SIGNOFF PASS``, 28 and 30 checks), in place of
  top-signoff-3, which ended ``SIGNOFF FAIL`` on a stale pending row.
  Only the top's power moved, from 267.773 to 267.733 mW.
* The documents are in the impersonal voice, and this note names each
  release by its commit.

Sign-off
~~~~~~~~

Run release-1.0.1-check was ``make signoff`` in a clean clone of
834157b, next to the locked limits, with an empty build folder and an
empty ``HOME``, on 15 cores. It built both levels from RTL to GDS and
their views, signed off the tile and then the top, and ran the own
checks. It took 95 minutes and ended with exit status 0:

.. code-block:: text

   SIGNOFF PASS ntd_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   SIGNOFF PASS ntd_top: 31 passed; not applicable: frozen, antenna, faults
   own checks: all passed

The lock, rebuilt (tile 5 of 5, top 4 of 4) and record (tile 14 of 14,
top 17 of 17) checks passed at both levels. The run did not apply the
release bars (``--release``), which ``make signoff`` does not pass.

============================  ===============================  ==================================
Figure                        release-1.0.1-check              README at 1.0 (run)
============================  ===============================  ==================================
Setup at SS                   tile +20.0 ps, top +24.1 ps      same (tile-release-2, top-signoff-3)
Hold at FF                    tile +4.0 ps, top +7.2 ps        same
Power, workload at TT         tile 14.675 mW, top 267.73 mW    14.7 mW, 267.8 mW (top-signoff-3)
Static drop                   tile 0.47%, top 1.50% (10.5 mV)  same
Texel interval, latency       8 cycles, 120 cycles             same
Flat setup at SS, hold at FF  +16.49 ps, +7.28 ps              +16.5 ps, +7.3 ps (flat-4)
Flat hops, setup and hold     +265.13 ps, +59.58 ps            +265.1 ps, +59.6 ps
Skew at the registers, SS     111.76 ps (pairs), 79.20 ps      111.8 ps (flat-4)
                              late-arrival spread
Insertion delay, SS and FF    451.17 ps, 287.15 ps             451.2 ps, 287.2 ps
Clock slew                    77.29 ps at SS, 70.83 ps at FF   77.3 ps, 70.8 ps
Tile clock-pin match, SS      15.92 ps                         15.9 ps
Straight crossings            4,776 of 4,776                   same
Scan                          16 of 16 chains flushed          same
Utilization, placed           tile 66.8%, strip 62.9%          same
SLVT share, hold buffers      3.0% / 6.6%, 4.06% / 1.13%       same
DRC, judged markers           0 (tile 36 of 50 windows,        same
                              top 250 of 1,247)
============================  ===============================  ==================================

Views
~~~~~

The committed views (``views/``) are unchanged from release 1.0, and
the rebuilt check held them to the clean clone's build. The larger views
of that build have the sha256 sums listed under Release 1.0, but for the
top's GDS, which carries its build date (``a03ef577...`` in this run).

Continuous integration
~~~~~~~~~~~~~~~~~~~~~~

``.ci/run`` in a clean clone of 834157b, with an empty ``HOME``, ended
``ci: 13 passed, 0 failed`` in 39 minutes, run beside the release check.

Open items
~~~~~~~~~~

The open items of release 1.0 stand, with these changes:

* Survivor top 3 #108 of the mutant check is analysed (plan, Mutant
  survivors, commit a40cff9 after this release). It delays only the
  start of some waves, within every bound that the interface
  specification gives, and stays a survivor. The groups testbench
  (7189fc8, after this release) tests those bounds for groups of texels
  and pairs, and found a 165-cycle first result for twelve texels whose
  second is taken 4 cycles late, a case outside the stated bound (plan,
  Groups testbench).
* Seven more DRC draws at the top (seeds 2 to 8, top-drc-4 to
  top-drc-10, run on the release layout after this release) found no
  judged marker. The reports do not name their windows. The project's
  own placement of the window files puts the union of the eight draws at
  573 of the 1,016 windows that hold layout, most of them in the strip,
  so 443 windows, 281 of them inside tiles, are still unread.
* Two comments in the tile's constraints and floorplan script are still
  written in the first person. They were left as they stand, since
  release 1.0.1 changes no constraint or flow script.

Release 1.0
-----------

Release 1.0 hands Bandura-NTD to the shader core owner and to chip
integration: the hardened top ``ntd_top`` with twelve copies of the
hardened tile ``ntd_tile`` and eight SRAMs, in ASAP7 at 709 ps. Release
1.0 is commit 911ac87 of main. Only the branch main is kept, so a release
is named by its commit. Commit 4cc198e, which named that commit in this
note, changes nothing else. The layouts and views were built in a clean
clone at commit ec50169. The commits after it up to 911ac87 change no
RTL, constraint or flow script. They remove pending rows, add
the record, pictures and documents, and add two top testbench runs,
which the top's release run includes.

Sign-off
~~~~~~~~

Only ``SIGNOFF PASS`` of the installed sign-off command counts.

=======  ===============  ==========  ======================================================
Level    Run              Commit      Verdict
=======  ===============  ==========  ======================================================
tile     tile-release-2   be4ace6     ``SIGNOFF PASS``, 29 checks, ``--release``
top      top-release-1    706944d     ``SIGNOFF PASS``, 31 checks, ``--release``, record within 2%
top      top-signoff-3    ec50169     29 checks pass, recorded with ``--record``; failed on
                                      a pending DRC row left from top-route-8, which its own
                                      DRC found nothing under and which was removed during
                                      the run (be4ace6)
=======  ===============  ==========  ======================================================

The release runs ran in a clean clone of main (see below). The tile's
figures are setup +20.0 ps at SS, hold +4.0 ps at FF, 14.7 mW and a drop
of 0.47%. The top's are setup +24.1 ps at SS, hold +7.2 ps at FF,
267.8 mW and a drop of 1.50% on each rail (10.5 mV), with the die area
goal of 120,868 um2 met. The project's own checks (flat timing, clocks,
straight crossings, scan flush, four-state reset, utilization, cell
mix, and the checks of the views) pass on the same layouts (flat-4).

Views
~~~~~

``make handoff`` builds every view from the final layouts. The LEF,
Liberty and tile pin order are committed under ``views/`` and held to
the built ones by sign-off's rebuilt check. The larger views are built,
not committed, and their sha256 sums from the clean clone's build are:

===========================  ================================================================
View                         sha256
===========================  ================================================================
``ntd_tile.gds``             e01eade86b1f6804edf35f374e7b1e3effd75adc848a30b0624abaa9d69238f6
``ntd_tile.v``               187049281d4a50fcbbf9d812d729758b770fc4437e1a59c389d769b2b8b01aed
``ntd_tile_*.spef``          d98c308c958616c81a0f3048ce319aab716e8b552118f402d2d953c5c9b06fcb
``ntd_top.gds``              d4a08cf78d4a10feeaf66ce679fb9f7000b55550433beb218a6a3e5948993966
``ntd_top.v``                fb1ad1fb4da9de44d459b4db7ee932fa5f38ea3a3f37d3594b009c7ae7378ab6
``ntd_top_*.spef``           d14716af03337e3170b6d72d4b0b22ca2b9c07eea543b79e23e10d8f76150095
``views/ntd_tile.lef``       7b052c5da6d982d5d08584f496480bf8b54b22b472474d4f9e3cf0ef61a430f9
``views/ntd_tile_ss.lib``    16324b7c79bead1d529d44959beef9486a523f6030773271b1a2dee706d2cc8b
``views/ntd_tile_ff.lib``    f976554edc478d18935c772ef026dfcc4005ff95b094fed46183ab4ed08aadb1
``views/ntd_tile_tt.lib``    53de77c7014da7ac07ef8542e7713e6e58e658a5598b0483d00dfba9017e3a00
``views/ntd_tile_pins.txt``  5ba4e6f2f6c153df7cb3a422f15453713b6b545bbc5003910f6fd53c3b649a7f
``views/ntd_top.lef``        9b543ae9469d91ed5062da6712ae8d56aec63808bbe06ce2743acd4a7751a0e6
``views/ntd_top_ss.lib``     052b043f4144443a3224497b02ffd5fe82845edf13bd347c9302ae3f0f268023
``views/ntd_top_ff.lib``     2016fe34a709af15fd1dbe58c8cd782770f1a547a7e3edff99a4b444a9a48a4e
``views/ntd_top_tt.lib``     2436649740b40f1ab168b453b08046c1992a0475b931a34fb04e34d99d62e6e4
===========================  ================================================================

The three SPEF files of a level are one extraction, since the kit's
extraction rules hold one model. The top's GDS carries its build date in
its library and cell headers, so its sum changes from build to build.
With those date fields set to zero, the GDS of the clean clone and that
of the working build were equal.

Check from a clean clone
~~~~~~~~~~~~~~~~~~~~~~~~

Main was cloned at ec50169 into an empty folder with an empty build
folder, and ``make layout`` was run (both levels from RTL to GDS and
their abstracts, 15 minutes). The final netlists, DEF and SPEF of both
levels and the tile's GDS came out byte for byte equal to those of the
working build that top-signoff-3 read, and the top's GDS equal apart from
its dates. ``make handoff`` then rebuilt the views, and the committed
views were unchanged. With the commits up to be4ace6 pulled (pending rows and
documents only), ``signoff run --release`` was run for the tile
(tile-release-2). With 9dda016 (the record of top-signoff-3) and the top
testbench's new reset runs (706944d) pulled, it was run for the top
(top-release-1). Its record check found every main figure within 2% of
``runs/signoff.csv``: setup +24.1 ps, hold +7.2 ps and 267.7 mW against
267.8 mW. ``make own-checks`` then passed in the same clone, with every
negative twin failing as it must.

``make signoff`` is meant to run the same steps as one command (layout,
the whole sign-off of each level, the own checks). It was not run as one
command here. The steps were run one by one, with ``--release`` added.
Run as one command, it fails at release 1.0, as the next section
describes.

Known fault of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~

At release 1.0, ``make signoff`` fails when it is run as one command in a
clean clone. Its target builds the layouts (``layout``) but not the
hand-off views under ``build/handoff``, which sign-off's rebuilt check
compares with ``views/``. Release 1.0 was signed off with its steps run
one by one (``make layout``, ``make handoff``, then each level's
sign-off), and never as the one command.

The fault was found by run release-1.0-check, ``make signoff`` in a clean
clone of commit 4cc198e with an empty build folder and an empty ``HOME``,
on 15 cores (170 minutes). Both levels were built, and the sign-off then
ended ``SIGNOFF FAIL`` at both levels. The tile passed 28 checks and
failed the rebuilt check, since there was no file
``build/handoff/ntd_tile/ntd_tile.lef``. The top passed 29 checks, failed
the rebuilt check in the same way on
``build/handoff/ntd_top/ntd_top.lef``, and failed the levels check
because the tile's report said FAIL. The own checks then passed, with
every negative twin failing as it must. The run's figures agree with
those of release 1.0 (Runs, record Release 1.0 check). Release 1.0.1
mends the target.

Open items
~~~~~~~~~~

* SRAM paths, power and drop rest on the SRAMs' typical-only views. The
  constraints derate their delays by 10%, and their timing checks are
  not derated (review row F3, margins measured outside sign-off).
* DRC is sampled: the top's deck read 250 of 1,247 windows in one draw,
  the tile's 36 of 50 in each of four draws, with no judged marker.
* ``ntd_top_flow_hold`` in ``signoff/pending``: placed with an ideal
  clock, the set 1 weight SRAM's address registers miss hold by 3.7 ps at
  FF. The tree stage repairs it and the routed top meets hold. It is a
  flow figure, not a sign-off item.
* Mutants: both levels pass both bars, and the survivors that stand are
  listed with their reasons in the plan, section Mutant survivors.
* Reset: the plan's Reset cases table lists what the testbenches do not
  yet cover. The opening reset of each run is not checked for a waiting
  request, each run has one seed, and the sweep covers one coarse beat
  position. The new top runs ran from random starts only in the
  gate-level check of top-release-1, where they passed.
* ``scan_en`` must be held at 0 by case analysis in the chip's functional
  timing (integration notes, Views).
* No tool of the shader core's flow has read the views. The checks above
  read them as the project's own tools do.
