Top routing
===========

The first global routes of the top never cleared. With the weight SRAM
pair at the middle of the strip, the west SRAM filled the strip's height
and left only M6 over it for all east-west wires between the collector
and the east half: 10,300 gcell edges stayed over capacity, and 7,600
with a wider gap between the pair. The pair was moved to the west end of
the strip with the row register between them, so the row trunk runs east
to the column bases (about 330 um to the c3 base, in one cycle). Global
routing then finished with no overflow.

The 4,776 tile-to-tile nets are drawn first as straight M5 wires and held
while the rest is routed. As plain pre-routed wires the router bent 62 of
them. The grid's M5 straps inside the hop channels were taken out, since
they would short the hops. After routing, every hop is one straight M5
wire.

==============================  ================  ================
Figure                          global route      routed, final
==============================  ================  ================
setup WNS at SS                 +1.1 ps           +9.6 ps (flow), +22.9 ps (sign-off timing)
hold WNS at FF                  +4.0 ps           +4.2 ps (flow), +3.2 ps (sign-off timing)
tile clock-pin spread, SS       23.9 ps (est.)    8.9 ps
cells                           69,174            69,174
SLVT share                      12.5%             12.5%
==============================  ================  ================

Timing repair at global route added about 16,000 buffers, most of them
for slew on long wires over the tiles and SRAMs. The router's checker
leaves one marker, a VSS M2 rail end against the notch's obstruction at
(210.744, 171.18). The sign-off figures come from ``--only
slack,electrical,clocks``, which passed. The layout was built from the RTL
before the weight beat merge was rewritten (3b807b7), from snapshots of
the tile views, and with the second detailed route run by hand; a clean
rebuild from the committed flow, run after the RTL change, ended detailed
routing with 498 violations after five rounds and 173 shorts that stop
extraction, so CI now stops the top at placement until the
route closes on its own. Not run: the top's whole
sign-off and flat timing across both levels.
