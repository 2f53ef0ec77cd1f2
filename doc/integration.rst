Bandura-NTD integration notes
=============================

Bandura-NTD is delivered to the shader core as one hardened block,
``ntd_top``, which contains twelve instances of the hardened compute tile
``ntd_tile`` and eight SRAMs. The block has one clock, one reset and the
request, fill and result ports of the interface specification, which
also gives every port's behaviour. These notes cover what the integrator
places, connects and times.

The figures below are measured on the routed layout of run top-route-11
(sign-off top-signoff-3, flat checks flat-4) unless marked planned. ``make handoff`` writes every view into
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
period (setup slack -178.4 ps at SS in the view with the input at the clock edge). ``rst_n`` has the arcs of the first synchronizer stage. The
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

``make own-checks`` was run on the final layouts of run top-route-11
(flat-4), and every negative twin failed as it must. The check results:

===================  =======================================================  =========
Check                Figures                                                  Result
===================  =======================================================  =========
``liberty-check``    top: worst difference 0.88 ps (``res_data[36]`` late     pass
                     arrival at SS), 676 port edges at each corner, 32
                     ``scan_in`` setup figures in the view alone; tile:
                     worst 0.50 ps over 2,406 port edges
``lef-check``        tile: 1,206 pins and 556,667 wiring points inside its    pass
                     obstructions
``lef-check``        top: outline, pins, layers, cover and notch, with        pass
                     2,284,462 wiring points inside the die and its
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
flat through the tiles, is 331.2 to 436.5 ps at SS, 257.7 to 335.3 ps at
TT and 216.7 to 279.7 ps at FF (limit 640 ps). Skew between register and
SRAM clock pins that share a path is 89.4 ps at SS, 70.1 ps at TT and
59.7 ps at FF (limit 120 ps), and the spread of late arrivals over the
same pins 50.5, 36.1 and 29.3 ps. The timer's own skew, which also counts
the clock gates' pins as registers, is 122.9 ps at SS. Clock slew is at
most 84.6 ps at SS against the constraints' 100 ps. These are the
project's flat clock check on the release 1.2 layouts (flat-14).

The port budgets below count from the mean clock arrival at the block's
registers. The shader core's tree should therefore drive the ``clk`` pin
early by the block's insertion delay, so that the block's registers and
those of the texture unit and the register file see the same edge.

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
flip-flops, and holds 4,173 to 4,177 flip-flops.

Power
-----

``VDD`` and ``VSS`` run as M8 and M9 straps over the block, outside the
notch, and the shader core's grid connects to them. Inside the block the
static drop from those straps to the cells is at most 3% a rail, 1% in
the tile and 2% at the top, so the shader core's own drop adds to that.

The block draws 218.6 mW at TT on the workload (top-record-3), each
tile counted at the power of its own sign-off run, 12.8 mW
(tile-record-2). The top's static drop is 1.23% (8.6 mV) on each rail
of its 2% share, worst at the tiles of column c0, and the tile's 0.43%
of its 1%, so the block uses at most 1.66% of the 3%. These are the
figures of release 1.1; release 1.0.1
drew 267.8 mW with drops of 1.50% and 0.47%. The SRAMs' power rests on their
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

Open items
----------

The release note (``doc/release.rst``, Open items) lists what stays
open at release 1.0.
