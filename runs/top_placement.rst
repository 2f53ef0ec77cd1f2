Top placement and clock tree
============================

The top was placed against the tile's routed abstract, with the tiles
and SRAMs fixed and the strip's 53,600 cells placed by timing. With one
timing repair pass after global placement, legalization left the worst
path at -57 ps, on the result collector's select, which drives about 100
loads. A second repair pass after detailed placement brought setup to
+46.1 ps at SS (top-place-2), with hold at FF on the fill data into the
latent SRAMs' write pins at +0.7 ps before any hold repair. The gate
listed a hold figure of -0.2 ps on one later placement, which the clock
tree stage then repaired.

The clock tree (top-cts-1) uses buffers placed by script at the port, on
the trunk and where the spines cross the channels, and lets the tree
builder finish the strip. Its figures at SS:

==================================  ===========
Figure                              top-cts-1
==================================  ===========
setup WNS                           +23.2 ps
hold WNS at FF                      +4.1 ps
tile clock pins, spread (late)      10.3 ps
insertion at registers, with tiles  338 to 439 ps
skew, with tiles                    101.7 ps
hold buffers                        312 cells, 0.28% of area
==================================  ===========

These figures come from the flow's own timing with estimated wires. Flat
timing across both levels with extracted parasitics has not been run.
