Metal-only changes on spare cells
=================================

The spare groups of both levels let a late logic fix be made in the
metal layers alone. ``make eco-metal`` takes a change written as calls in
the router's Tcl, with the same change to the RTL as a patch, and makes
it on the routed layout of one level: each new gate goes onto the nearest
free spare of its kind, only the nets whose pins changed are routed, and
no cell is placed, moved, resized or filled. The integration notes,
section Spare cells and metal-only changes, describe the commands and
files. This record gives the first trial change at each level.

Each run copied the level's routed layout with spares from the build
folder at its start. The final runs, eco-tile-7 and eco-top-5, read the
tile DEF ``d5129273411b`` and the top DEF ``9d905784971d`` (first twelve
digits of sha256). eco-top-1 read an earlier build of the top, which was
rebuilt before eco-top-2.

Trial changes
-------------

The tile's texel register sets ``tex_take`` whenever a vector arrives
with no hops left, and the control holds the vector as pending until the
next wave starts. A second vector for the same tile before that would
overwrite the pending slot and inputs, and the first texel would be
lost. The trial guards against that case, which is not a known bug:
``tex_take`` is refused while ``pending`` is set. It is the kind of fix
that comes late, one register's next state qualified by
another register's output in another module, and its RTL patch adds one
port to each of ``ntd_tile_ctrl`` and ``ntd_tile_io``.

In the strip, ``port_enable`` falls one cycle before the synchronous
reset acts. A weight or bias beat taken in that cycle still goes out in
the cycle that reset begins, so the weight store may take a write while
the block resets. The top's trial qualifies ``weight_valid`` and
``bias_valid`` in the request intake with ``port_enable``, again as a
guard of the same kind.

=====  ================================================  ===============
Level  Netlist change                                    Gates
=====  ================================================  ===============
tile   D of ``u_io.tex_take`` becomes D and the QN of    NAND2, INV
       ``u_ctrl.pending``
top    D of ``u_intake.weight_valid`` and of             2 x (INV, NOR2)
       ``u_intake.bias_valid`` becomes the NOR of the
       inverted D and the QN of
       ``u_reset.u_sync.data_out``
=====  ================================================  ===============

The flip-flops have QN only, so the QN of ``pending`` is the term "not
pending" itself, and ``port_enable`` is reached as the complement of the
synchronizer's QN.

Spares used
-----------

Each gate's place is the mean of the cells that it joins, and the
distance runs from there to the spare's centre (eco-tile-7, eco-top-5).

=====  ======================  ===================  ===============  ========
Level  New net                 Spare                Spare at, um     Distance
=====  ======================  ===================  ===============  ========
tile   ``eco_tex_take_n``      ``spare_19_nand_1``  (25.76, 43.34)   4.27 um
tile   ``eco_tex_take``        ``spare_19_inv_0``   (26.68, 43.34)   9.96 um
top    ``eco_weight_next_n``   ``spare_52_inv_1``   (135.76, 36.05)  2.78 um
top    ``eco_weight_next``     ``spare_35_nor_0``   (120.74, 26.05)  1.27 um
top    ``eco_bias_next_n``     ``spare_51_inv_0``   (121.34, 36.05)  2.02 um
top    ``eco_bias_next``       ``spare_35_nor_1``   (121.07, 26.05)  11.26 um
=====  ======================  ===================  ===============  ========

A change that asked for 25 XOR2 gates in a tile of 24 groups stopped at
the mapping with ``unmapped: XOR2 for eco_probe_24: no free xor spare``,
as it must.

Routing
-------

Two ways of routing were tried. In the first, the change is made in the
released database inside an incremental global route, the changed nets
lose their wires and the detailed router runs on the whole level. In the
second, a session reads the released DEF, makes every other routed net
special with its shapes as special wires, routes the changed nets and
splices their entries into the released DEF, so that every other line
of it stays as it was. The stage then compares each net's DEF entry with
the released one.

==========  ========  ==================  ===========  ==============
Run         Method    Nets of the change  Other nets   New routing
                      rewired             moved        violations
==========  ========  ==================  ===========  ==============
eco-tile-2  database  5                   0            0
eco-top-1   database  10                  2            0
eco-tile-7  held      5 (22,926 held)     0            0
eco-top-5   held      10 (66,024 held)    0            0
==========  ========  ==================  ===========  ==============

In eco-top-1 the router moved pieces of two nets next to the new routes,
``_002561_`` and ``net676``, for example::

    <       NEW M2 ( 113265 37035 ) ( 117729 * )
    ---
    >       NEW M2 ( 114525 37035 ) ( 117729 * )
    >       NEW M2 ( 113265 37035 ) ( 113445 * )

The held method is therefore the stage's default. The nets rerouted are
the new nets, the nets that gained or lost a pin, and the ties of the
groups used, whose wires still reached the pins that left them. The
top's released layout has one violation in the router's own check, an
end-of-line keep-out on VSS at the notch corner on M2, which the changed
layout keeps and which is not counted as new.

Base layers and proof
---------------------

The GDS of each change was compared with the released GDS on the layers
below M1 (the ASAP7 design rule manual, Tables 2.1.1, 2.2.1 and 2.4.1),
flattened and XORed layer by layer, with the texts compared as well. The
top's changed GDS takes the tile from the released top's own GDS.

==========  ====================================  ==========================
Run         Base layers, 15 present               Proof against patched RTL
==========  ====================================  ==========================
eco-tile-7  equal, no polygon of difference       EQUIVALENT, exit 0, 5.7 s
eco-top-5   equal, no polygon of difference       EQUIVALENT, exit 0, 8.4 s
==========  ====================================  ==========================

The negative twins of both levels failed as they must
(eco-tile-negative-7 and eco-top-negative-5): a GDS with one cell moved
by a site, one with a cell added, one without FIN, a comparison without
any base layer, and the changed netlist against the released RTL, which
gave ``NOT-EQUIVALENT (exit 1)`` at both levels.

The proof needed the synthesis stages of the patched RTL as hints. With
those of the released RTL, or none, the equivalence checker found no
relation between the registers (exit 2) in most cases. The runs by hand
were made on the netlists of the runs named.

===============================  ======================  ========================
Hints and start                  Tile                    Top
===============================  ======================  ========================
released stages, any state       exit 2 (eco-tile-1)     not run
none, any state                  exit 2 (by hand,        exit 2 at 265 s (by
                                 eco-tile-1)             hand, eco-top-1)
released stages, reset           exit 0 (eco-tile-2)     exit 2 at 466 s
                                                         (eco-top-1) and 474 s
                                                         (eco-top-2), and at
                                                         1,225 s by hand with a
                                                         budget of 1,800 s
none, reset                      exit 0 (eco-tile-5)     exit 0 in 23 s (by hand,
                                                         eco-top-1), exit 2 at
                                                         454 s (eco-top-3)
patched stages, any state        exit 0 (eco-tile-6)     exit 0 (eco-top-4)
===============================  ======================  ========================

The stage therefore synthesizes the patched RTL for its hints alone and
proves from any power-up state, as the released netlists are proved.

Timing
------

The router's timer on the layouts read from their DEF, setup at SS and
hold at FF of the worst path through each net, before and after (runs
eco-tile-7 and eco-top-5). Slew is the worst on the net's pins at SS,
against the constraints' 200 ps. The whole level's worst setup and hold
did not move.

============================  ===============  ===============  =============
Net                           Setup, ps        Hold, ps         Slew, ps
============================  ===============  ===============  =============
tile ``net4733`` (old D)      117.6 to 67.9    29.5 to 49.5     13.0 to 23.9
tile ``eco_tex_take``         new, 67.9        new, 49.5        new, 24.3
tile ``_04321_`` (pending)    307.7 to 280.9   19.5 to 28.8     52.1 to 90.2
tile, whole level             10.3 to 10.3     7.0 to 7.0
top ``net18049`` (old D)      170.3 to 106.7   95.1 to 121.0    65.9 to 43.4
top ``eco_weight_next``       new, 106.7       new, 56.3        new, 71.3
top ``eco_bias_next``         new, 120.9       new, 51.9        new, 67.6
top ``_014806_`` (sync QN)    157.0 to 110.8   23.2 to 39.1     37.3 to 100.6
top, whole level              7.1 to 7.1       6.4 to 6.4
============================  ===============  ===============  =============

Read from its DEF, the released tile times 2.0 ps worse in setup than in
its flow's own timing of the database (12.3 ps), so both sides are read
the same way here. Sign-off's slack, electrical and frozen checks on the
changed layouts gave ``SIGNOFF PARTIAL`` with all three passed at both
levels. Neither moved, added, removed or resized a cell.

=====================  ===============  =============  ===============
Run                    Setup at SS      Hold at FF     Nets rerouted
=====================  ===============  =============  ===============
eco-tile-signoff-7     +17.65 ps        +7.61 ps       5
eco-top-signoff-5      +11.40 ps        +6.38 ps       10
=====================  ===============  =============  ===============

At TT and FF the tile's worst setup path is now the changed one, from
``tex_in_hops[1]`` to ``u_io.tex_take`` (+156.7 ps at TT, +200.6 ps at
FF). The top's worst paths are not on the change: setup from
``res_ready`` into the collector's ``res_data``, hold into a column
base's scan input.

Runs
----

===================  ===============================================  =======
Run                  What                                             Time
===================  ===============================================  =======
eco-tile-1           database method, released stages, any state,     1:10
                     stopped at the proof
eco-tile-2           database method, released stages, from reset     1:21
eco-tile-3           held method in a folder of its own, released     1:23
                     stages, from reset
eco-tile-4           held method, released stages, from reset         1:28
eco-tile-5           held method, no hints, from reset                1:35
eco-tile-6           held method, patched stages, any state           0:57
eco-tile-7           as eco-tile-6, with the stage's final scripts    0:58
eco-tile-signoff-7   slack, electrical and frozen on eco-tile-7       0:47
eco-tile-negative-7  the negative twins on eco-tile-7                 1:55
eco-top-1            database method, released stages, from reset,    16:00
                     stopped at the proof
eco-top-2            held method, otherwise as eco-top-1              12:53
eco-top-3            held method, no hints, from reset, stopped at    13:00
                     the proof
eco-top-4            held method, patched stages, any state           5:53
eco-top-5            as eco-top-4, with the stage's final scripts     6:00
eco-top-signoff-5    slack, electrical and frozen on eco-top-5        3:00
eco-top-negative-5   the negative twins on eco-top-5                  13:47
eco-top-6            as eco-top-5 after a comment in the change       9:12
                     file, with its sign-off eco-top-signoff-6
===================  ===============================================  =======

Sign-off runs eco-tile-signoff-2, -4 and -5 on the tiles of eco-tile-2,
-4 and -5 also passed, with setup +17.65 ps and hold +7.65, +7.61 and
+7.61 ps. eco-tile-6 and -7, and eco-top-4, -5 and -6 with
eco-top-signoff-6, gave the same figures. The base-layer comparison is the longest step at the top, about
4 to 5 minutes of the run.

Release layouts
---------------

eco-tile-7 and eco-top-5 and -6 ran on the layouts of tile-record-6 and
top-record-7, which release 1.3 keeps. A rebuild in which the spare
cells joined the supplies at the floorplan (78e031a, since returned in
eb45178) moved one repair inverter in the routed tile, and through the
tile's views gave a different top, whose strip placed at 65.01%, over
its band. The stage was run on those layouts as well:

=================  ================================  ===========================================
Run                Change                            Result
=================  ================================  ===========================================
eco-tile-8         the tile's trial                  passed; sign-off (eco-tile-signoff-8)
                                                     setup +17.70 ps, hold +7.99 ps
eco-top-7          the top's trial                   base layers equal, EQUIVALENT, 8 slew
                                                     violations: the synchronizer's QN at
                                                     262.6 ps and the weight NOR's output at
                                                     227.0 ps (limit 200 ps)
eco-top-8          ``eco/top_trial_buffered``, the   base layers equal, EQUIVALENT, 3 slew
                   same with a repeater on the QN    violations: the NOR outputs at 238.9 and
                   and one after each NOR            200.4 ps
=================  ================================  ===========================================

On that top the spares nearest to each gate's joined cells lay up to
56 um from the registers that the NORs drive, and each gate is placed by
the mean of the cells it joins, so a repeater goes beside one end of its
wire and not along it. The stage's timing check stopped both runs, as
it must. A change across 100 um of the strip needs repeaters placed
along its route, which the mapping does not plan yet; both misses stay
listed here and in the release note.

Not done
--------

Sign-off's routing, antenna, DRC and LVS checks were not run on either
changed layout, only the router's own check. The mapping plans no
repeaters along a long change (eco-top-7, eco-top-8). No change has used an
AO22, an OA22, an XOR2 or a BUF, and the spare flip-flops are not
offered yet, since their QN carries the scan chain. The sign-off
configurations of the changes restate the modes and port budgets of each
level's own, which must be kept alike by hand. The top's stage times the
top against the tile's views as found in the build folder at its start.
For eco-top-1 that folder still held the TT view of the tile before its
spare cells; eco-top-4 to -6 read the views of the released tile.
