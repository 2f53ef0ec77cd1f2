Bandura-NTD integration notes
=============================

Bandura-NTD is delivered to the shader core as one hardened block,
``ntd_top``, which contains twelve instances of the hardened compute tile
``ntd_tile`` and eight SRAMs. The block has one clock, one reset and the
request, fill and result ports of the interface specification, which
also gives every port's behaviour. These notes cover what the integrator
places, connects and times.

The figures below are measured on the routed layout of run top-route-4
unless marked planned. ``make handoff`` writes every view into
``build/handoff``.

Views
-----

=================  ===================================  ==================
View               Content                              Levels
=================  ===================================  ==================
GDS                merged layout                        top, tile
LEF                abstract with pins and obstructions  top, tile
Liberty            timing models at SS, FF and TT       top, tile
Netlist            final Verilog netlist with scan      top, tile
SPEF               extracted parasitics, each corner    top, tile
SDC                constraints of the ``func`` and      top, tile
                   ``shift`` modes
Tile pin order     edge, layer and position of every    tile
                   tile pin
=================  ===================================  ==================

The top's Liberty times paths between the block's ports and its port
registers. The tile views are delivered so that flat timing and LVS can
see inside the block.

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
flat through the tiles, is 332.6 to 434.7 ps at SS, 256.0 to 329.6 ps at
TT and 212.4 to 271.4 ps at FF (limit 640 ps). Skew over every register
of both levels is 50.3 ps at SS (late arrivals), within the limit of
120 ps.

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

The SRAMs are counted at 17 mW together (six at 2.0 mW and two at
2.5 mW). Each tile is counted at the power of its own sign-off run,
14.1 mW at TT on the workload.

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

Not yet delivered
-----------------

* A static drop within the limit: the top's whole sign-off (run
  top-signoff-1) measured 2.33% on VDD and 2.11% on VSS against 2%, worst
  at the tiles of column c0. The block draws 259.6 mW at TT on the
  workload, with each tile at 14.1 mW.
* A check of the hand-off views by a tool of the shader core's flow.
