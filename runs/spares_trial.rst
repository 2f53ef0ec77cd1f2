Spare cells, first trial
========================

A first trial of the spare cell plan (plan, Floorplan, Spare cells) was
run on the tile of release 1.2, in a separate checkout and build folder.
Its RTL and scripts are not in the repository. It put 24 groups of 13
cells into the tile's RTL as a module of library cells, each with the
``keep`` attribute, and placed the groups on a grid of six columns and
four rows right after the floorplan, where detailed placement made them
legal before they were fixed. The logic spares were kept from repair;
the spare flip-flops were left open, since the scan stitching rewires
their SI.

Results
-------

=============================  =================  =================
Figure                         Release 1.2        Trial
                               (tile-route-3)     (spare-tile-1)
=============================  =================  =================
Cells after synthesis          16,982             17,227
Flip-flops                     4,332              4,380
Scan chains                    4 x 1,083          4 x 1,095
Placed utilization             66.2%              67.0%
Setup at SS, placed (flow)     +4.8 ps            +34.3 ps
Setup at SS, routed (flow)     +10.4 ps           +1.9 ps
Hold at FF, routed (flow)      +8.1 ps            +7.2 ps
Hold buffers                   1,435              1,535
Insertion at SS (flow)         138.0 to 181.5 ps  148.0 to 195.7 ps
Cell area, final               3,339.3 um2        3,375.1 um2
Sign-off setup, hold           +15.3, +8.0 ps     +11.7, +7.7 ps
=============================  =================  =================

Synthesis kept all 312 spare cells (spare-synth-1). The layout built,
routed clean and passed sign-off's equivalence, structure, electrical,
slack, clock, routing, LVS and DRC checks on it (spare-tile-1, a tile
sign-off into a folder of its own). The checks that read the RTL did not
run: the simulator that elaborates the RTL for the bench, coverage,
mutants, the gate-level simulation and power has no model of plain
library cells in the RTL and stopped on the tie cell, while the clock
gate cells that the RTL already instantiates have one. The RTL route
therefore needs behavioural models of the spare cells among the design's
sources, or the spares have to enter after synthesis, where equivalence
and the RTL checks would see extra cells.

The spare flip-flops add 48 sinks spread over the tile, which took the
insertion about 10 to 14 ps later. The routed setup fell to +1.9 ps in
the flow's timer with the fixed groups in place, and sign-off read
+11.7 ps. These are single runs; placement with the groups in place was
not studied further.

Not done
--------

The strip's groups, the rebuilt top, the metal-only ECO stage, its
base-layer comparison and the release are all still to come.
