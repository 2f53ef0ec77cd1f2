Bandura-NTD integration notes
=============================

Bandura-NTD is delivered to the shader core as one hardened block,
``ntd_top``, which contains twelve instances of the hardened compute tile
``ntd_tile`` and eight SRAMs. The block has one clock, one reset and the
request, fill and result ports of the interface specification, which
also gives every port's behaviour. These notes cover what the integrator
places, connects and times.

The figures below are those of the release 1.3 layouts unless marked
planned: sign-off runs tile-record-6 and top-record-7, the project's own
checks on those layouts (flat-15), and the same checks on a rebuild whose
final DEFs equal them (flat-16). ``make handoff`` writes every view into
``build/handoff``.

Views
-----

``make handoff`` builds every view from the final layouts of both levels
into ``build/handoff``. The LEF, Liberty and tile pin order are also
copied into ``views/`` and committed, and sign-off's rebuilt check holds
the committed files to the built ones. The GDS, netlists and SPEF are
not committed, and ``build/handoff/checksums.txt`` holds their sha256
sums.

=================  ==============================  ===========  ==========
View               File                            Levels       Committed
=================  ==============================  ===========  ==========
GDS                ``LEVEL.gds``                   top, tile    no
LEF                ``LEVEL.lef``                   top, tile    yes
Liberty            ``LEVEL_ss.lib``, ``_ff``,      top, tile    yes
                   ``_tt``
Netlist            ``LEVEL.v``, with scan          top, tile    no
SPEF               ``LEVEL_ss.spef``, ``_ff``,     top, tile    no
                   ``_tt``
SDC                ``LEVEL_func.sdc``,             top, tile    no
                   ``LEVEL_shift.sdc``
Tile pin order     ``ntd_tile_pins.txt``           tile         yes
=================  ==============================  ===========  ==========

The LEF is written by the flow's abstract script. The top's obstructions
cover the L shape on every layer and leave the notch open.

Each Liberty view is written in a session of its own corner from the
final layout and its parasitics. Its constraints are the functional
mode's without drivers, derates, case analysis or the exceptions on
``rst_n``, since the chip sets those itself. ``scan_en`` therefore has
arcs, and the chip should hold it at 0 by case analysis in functional
timing, because its tree to every scan flip-flop misses the functional
period (setup slack -1,308.0 ps at SS in the view with the input at
the clock edge, liberty-check in flat-16). ``rst_n`` has the arcs of
the first synchronizer stage. The
router leaves the block's setup exception on the tiles' scan inputs out
of the top's view, so its ``scan_in`` setup arcs are stricter than the
block's constraints.

The kit's extraction rules hold a single model, so the three SPEF files
of a level are one extraction. The top's SPEF comes from OpenROAD's
extractor with those rules, as sign-off's does. The tile's comes from the
router's own extraction, which on the top read 7.8% more wire
capacitance than OpenROAD's (timer-gap-1). The tile's sign-off extracts
its layout afresh and passes. The SDC files are the block's own
constraints as the final timing reads them, with each port delay bound to
the register whose clock arrival it counts from, so they need no helper
script. The tile pin order lists every signal pin with its edge, layer
and centre, west to east along the south and north edges.

The views are checked as their users read them, each check with a
negative twin that must fail on a planted fault:

===================  =============================================  ==============================
Check                What passes                                    Planted fault
===================  =============================================  ==============================
``liberty-check``    each level's Liberty in a wrapper gives the    30 ps more setup on one arc
                     setup and hold slack of every input and the    of the top's SS view
                     late and early arrival of every output that
                     flat timing of the final netlists and SPEF
                     gives, at SS and FF, within 5 ps
``lef-check``        each LEF against its final DEF: outline, pins  the tile's ``clk`` pin moved
                     with direction and shapes, layers, every wire  by three tracks, and an
                     inside the obstructions, and the top's notch   obstruction in the top's notch
                     empty
``pin-order-check``  the tile pin order against the tile's LEF      two pins swapped
===================  =============================================  ==============================

``make own-checks`` was run on the release 1.3 layouts as rebuilt by
``make layout`` (flat-16), and every negative twin failed as it must.
The check results:

===================  =======================================================  =========
Check                Figures                                                  Result
===================  =======================================================  =========
``liberty-check``    top: worst difference 0.87 ps (``res_data[13]`` late     pass
                     arrival at SS), 676 port edges at each corner, 32
                     ``scan_in`` setup figures in the view alone; tile:
                     worst 0.54 ps over 2,406 port edges
``lef-check``        tile: 1,206 pins and 560,652 wiring points inside its    pass
                     obstructions
``lef-check``        top: outline, pins, layers, cover and notch, with        pass
                     2,251,781 wiring points inside the die and its
                     obstructions
``pin-order-check``  607 pins on the south edge and 597 on the north, all     pass
                     as in the LEF
===================  =======================================================  =========

The top has no margin between core and die, so the rows on its south and
north edges are left out and the grid's straps are cut at the die's
edge. No metal of the block lies outside its outline.

Outline and pins
----------------

The block is a rectangle of 421.524 x 286.740 um with its northeast
corner cut away (see the plan, section Floorplan). The notch, 210.762 x
115.560 um from (210.762, 171.180), is left for the texture L1 and filter
unit. The block places and routes nothing in it. Its LEF has a 421.524 x
286.740 um outline, and its obstructions on every layer cover the L shape
and leave the notch open.

===================================  ======  ============================  ======
Pins                                 Count   Edge                          Layer
===================================  ======  ============================  ======
``req_valid``, ``req_ready``,        98      south-facing edge of the      M7
``req_data``                                 notch
``fill_valid``, ``fill_ready``,      130     south-facing edge of the      M7
``fill_data``                                notch
``res_valid``, ``res_ready``,        76      south edge, west half         in LEF
``res_data``, ``res_tag``
``clk``                              1       south edge, middle            in LEF
``rst_n``                            1       south edge                    in LEF
``scan_en``, ``scan_in``,            33      south edge                    in LEF
``scan_out``
``VDD``, ``VSS``                     straps  over the block                M8, M9
===================================  ======  ============================  ======

The block uses every layer up to M9 over its own area, so the shader
core's signals route around it and not across it.

Clock
-----

``clk`` is the only clock, at 709 ps in function and up to 100 MHz in
scan shift. The block has no generated clock and drives no clock out.
Insertion delay from the ``clk`` pin to the block's registers, counted
flat through the tiles, is 331.1 to 426.8 ps at SS, 255.6 to 330.6 ps at
TT and 212.8 to 277.1 ps at FF (limit 640 ps). Skew between register and
SRAM clock pins that share a path is 85.8 ps at SS, 61.0 ps at TT and
52.0 ps at FF (limit 120 ps), and the spread of late arrivals over the
same pins 45.0, 35.4 and 31.1 ps. The timer's own skew, which also counts
the clock gates' pins as registers, is 124.0 ps at SS. Clock slew is at
most 83.4 ps at SS against the constraints' 100 ps. These are the
project's flat clock check on the release 1.3 layouts (flat-15, and
flat-16 with the TT figures).

The port budgets below count from the mean clock arrival over the
strip's registers alone: the tiles' registers, the SRAMs and the clock
gates are left out. Flat timing takes the strip register nearest that
mean as the reference. In the release 1.3 layout its clock arrives
356.4 ps after the ``clk`` pin at SS, 276.0 ps at TT and 230.7 ps at FF,
midway between early and late arrival, without the timing derates and
without the constraints' driver on ``clk`` (flat-16). The shader core's
tree should therefore drive the ``clk`` pin early by that arrival, so
that the block's port registers and those of the texture unit and the
register file see the same edge. The port paths keep little margin
against a later reference: 7.1 ps of setup at SS, from ``res_ready``
into the result collector, and 12.2 ps of hold at FF (flat-16). Since
the tiles' registers are clocked later than the strip's, a reference
taken over every register of the block would be later than this one.

Reset
-----

``rst_n`` is active low and may be asserted and released at any time
relative to ``clk``. Its minimum low time and what the ports do around
reset are given in the interface specification, section Reset. The
block has no other reset and drives none out.

Scan
----

The block has 16 chains, from ``scan_in[k]`` to ``scan_out[k]``, which
invert when their length is odd. They shift at up to 100 MHz with
``scan_en`` high, and ``scan_en`` must be 0 in functional use. Chain k
runs through chain k mod 4 of three tiles and then a segment of strip
flip-flops, and holds 4,224 to 4,225 flip-flops in the release 1.3
layout (flat-15).

Power
-----

``VDD`` and ``VSS`` run as M8 and M9 straps over the block, outside the
notch, and the shader core's grid connects to them. Inside the block the
static drop from those straps to the cells is at most 3% a rail, 1% in
the tile and 2% at the top, so the shader core's own drop adds to that.

The block draws 210.37 mW at TT on the workload (top-record-7), each
tile counted at the power of its own sign-off run, 12.130 mW
(tile-record-6). The top's static drop is 1.17% (8.2 mV) on each rail
of its 2% share, and the tile's 0.43% of its 1% (tile-record-6), so the
block uses at most 1.60% of the 3%. The SRAMs' power rests on their
typical-only views and is an estimate.

Port timing
-----------

These budgets are the specification's limits for the block's ports.

=========================================  =====  ==================  ====================
Ports                                      Dir    Outside             Inside the block
=========================================  =====  ==================  ====================
``req_valid``, ``req_data``,               in     arrive 284 ps       425 ps to the first
``fill_valid``, ``fill_data``                     after the edge      register
``req_ready``, ``fill_ready``              out    needed 284 ps       425 ps from the
                                                  before the edge     clock
``res_valid``, ``res_data``, ``res_tag``   out    needed 355 ps       354 ps from the
                                                  before the edge     clock
``res_ready``                              in     arrive 355 ps       354 ps to the first
                                                  after the edge      register
``scan_*``                                 both   40% of the period   in both modes
=========================================  =====  ==================  ====================

Every port is timed with a ``BUFx4_ASAP7_75t_R`` driver and a 10 fF load.

Spare cells and metal-only changes
----------------------------------

Both levels carry groups of spare cells, so that a late logic fix can be
made in the metal layers while every layer below M1 stays as released. A
group stands in one row and holds 13 RVT cells, named
``spare_<group>_<kind>``. Its tie cell holds every logic input and the
flip-flops' D low, and the logic outputs are open. The flip-flops are on
the clock tree, with SE on ``scan_en`` and SI and QN in the scan chains.

==============  =====  =========  ========  ============================
Cell            Group  Tile (24)  Top (67)  Name of the kind
==============  =====  =========  ========  ============================
``NAND2x1``     2      48         134       ``nand_0``, ``nand_1``
``NOR2x1``      2      48         134       ``nor_0``, ``nor_1``
``INVx2``       2      48         134       ``inv_0``, ``inv_1``
``BUFx2``       1      24         67        ``buf``
``AO22x1``      1      24         67        ``ao22``
``OA22x2``      1      24         67        ``oa22``
``XOR2x1``      1      24         67        ``xor``
``SDFHx1``      2      48         134       ``flop_0``, ``flop_1``
``TIELOx1``     1      24         67        ``tie``
==============  =====  =========  ========  ============================

In a tile the groups stand on a grid of six columns and four rows, with
their west ends at x = 8.7, 25.1, 41.5, 57.8, 74.3 and 90.6 um and their
rows at y = 6.2, 18.6, 30.8 and 43.2 um. In the top's strip 64 groups
stand on four lines at y = 5.9, 15.9, 25.9 and 35.9 um, 16 to a line
between x = 40.0 and 391.5 um, in the spans between the SRAMs. Three
more stand at y = 51.6 um over weight SRAM set 0, between x = 5.6 and
41.1 um. The plan, section Spare cells, gives the reasons and the
distance from each unit's registers to its nearest group.

A change is made with ``make eco-metal LEVEL=tile`` or ``LEVEL=top``,
from a folder ``eco/NAME`` given as ``ECO_TRIAL=eco/NAME`` (by default
``eco/tile_trial`` or ``eco/top_trial``). The folder holds the change in
the router's Tcl as ``change.tcl`` and the same change to the RTL as
``rtl.patch``, which is applied to a copy of ``rtl/`` in the build
folder. The change is written with two calls:

* ``eco_gate KIND OUTPUT {PIN NET ...}`` puts a new gate on a spare of
  KIND (``NAND2``, ``NOR2``, ``INV``, ``BUF``, ``AO22``, ``OA22`` or
  ``XOR2``), with its output on the new net OUTPUT. Inputs that are not
  named stay on the tie, so an ``AO22`` with only A1 and A2 named is an
  AND2. The spare flip-flops are not offered yet, since their QN carries
  the scan chain.
* ``eco_connect INSTANCE PIN NET`` moves an existing pin to NET.

A NET is a net of the released layout, a new gate's OUTPUT, or
``INSTANCE/PIN``, which names the net on that pin in the released
layout. Register names keep their synthesis suffix and may be given with
``*`` (``u_io.tex_take$*/D``). The flip-flops have QN only, so a
register's true output is the complement of the net on its QN. Each gate
goes to the nearest free spare of its kind, measured from the cells that
it joins. A change that the free spares cannot take stops the stage with
the kind that was lacking.

The stage copies the released layout of the level at its start, and
writes into ``build/eco/ntd_LEVEL``. Only the nets whose pins changed
are routed, while every other net is held as fixed metal, and no cell is
placed, moved, resized or filled.

=============================  ==========================================
File                           Contents
=============================  ==========================================
``6_final.def``                the changed layout
``6_final.gds``                its GDS, streamed as the level's flow does
``6_final.v``                  the changed netlist
``reports/spares.txt``         each new gate's spare, group, place and
                               distance
``reports/rerouted.txt``       the nets whose wires changed, and any other
                               net that moved
``reports/base_layers.txt``    the comparison of the layers below M1
``reports/timing.txt``         setup, hold and slew of the changed nets,
                               beside ``timing_released.txt``
``summary.txt``                all of the above in short
=============================  ==========================================

The stage fails unless the base layers of the changed GDS equal the
released GDS's, the changed netlist is proved equal to the patched RTL,
no other net's wires moved, the router's check finds no violation that
the released layout lacks, and the changed nets meet setup and hold.
The base layers are the layers under M1 in the ASAP7 design rule manual,
Tables 2.1.1, 2.2.1 and 2.4.1: WELL (1), FIN (2), GATE (7), DUMMY (8),
GCUT (10), ACTIVE (11), NSELECT (12), PSELECT (13), LIG (16), LISD (17),
V0 (18), SDT (88), SLVT (97), LVT (98), SRAMDRC (99), BOUNDARY (100) and
SRAMVT (110), every datatype of each. The proof holds from any power-up
state, as the released netlists' proofs do. It takes as hints the stages
of a synthesis of the patched RTL, whose netlist is not used otherwise.

===================================  ====================================
Command                              What it does
===================================  ====================================
``make eco-metal LEVEL=L``           the change, its layout and its
                                     checks
``make eco-metal-negative LEVEL=L``  the twins that must fail: a GDS with
                                     a cell moved, one with a cell added,
                                     one without FIN, one without any
                                     base layer, and the changed netlist
                                     against the released RTL
``make eco-metal-signoff LEVEL=L``   sign-off's slack, electrical and
                                     frozen checks on the changed layout,
                                     into ``build/signoff/eco-L``
===================================  ====================================

The sign-off configurations ``signoff/ntd_tile_eco.toml`` and
``signoff/ntd_top_eco.toml`` name the changed files and freeze the base
layers, pins and outline against the released DEF as copied. Only a
partial verdict with all three checks passed is accepted. The trial
changes and their results are in the run record Metal-only changes on
spare cells. ``ECO_METHOD=database`` routes the change in the released
database instead of holding the other nets, and the router may then move
wires of neighbouring nets to make way.

Open items
----------

The release note (``doc/release.rst``, sections Release 1.3.1 and
Release 1.3, Open items) lists what stays open at release 1.3.1.
