Bandura-NTD integration notes
=============================

Bandura-NTD is delivered to the shader core as one hardened block,
``ntd_top``, which contains twelve instances of the hardened compute tile
``ntd_tile`` and eight SRAMs. The block has one clock, one reset and the
request, fill and result ports of the interface specification, which
also gives every port's behaviour. These notes cover what the integrator
places, connects and times.

Nothing has yet been measured on a routed layout. Every figure below is
planned, and it will be replaced by the measured one as the flow delivers
it.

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

The block is a rectangle of about 412.8 x 286.4 um with its northeast
corner cut away (see the plan, section Floorplan). The notch, about 206.4 x
113.2 um, is left for the texture L1 and filter unit. The block places and
routes nothing in it.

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
Insertion delay from the ``clk`` pin to the block's registers is at most
640 ps, with skew of at most 120 ps (planned).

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
may invert. They shift at up to 100 MHz with ``scan_en`` high, and
``scan_en`` must be 0 in functional use. A chain holds about 3,600
flip-flops (est.).

Power
-----

``VDD`` and ``VSS`` run as M8 and M9 straps over the block, outside the
notch, and the shader core's grid connects to them. Inside the block the
static drop from those straps to the cells is at most 3% a rail, 1% in
the tile and 2% at the top, so the shader core's own drop adds to that.

The SRAMs are counted at 17 mW together (six at 2.0 mW and two at
2.5 mW). Each tile is counted at the power of its own sign-off run, which is not yet
available.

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

* Every view in the table above. No level has yet been routed.
* Measured insertion delay, skew and port timing at each corner.
* The tile's power and the block's total power.
* The chain lengths and order after stitching.
* How the top's LEF shows the notch.
* Sign-off of the tile and of the top.
