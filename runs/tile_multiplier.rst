Tile multiplier and first placement
===================================

The first tile RTL mapped the lane's 8x8 multiply into a finished 16-bit
product in one stage. Synthesis at SS with low and regular threshold cells
gave 20,633 cells and estimated the clock missed by 3 ps, with every worst
path from a broadcast activation register into a lane's product register::

    Path from u_act.activation[26] to g_lane[27].u_lane.product[11]: slack -2.623

With regular cells alone the same RTL missed by 51 ps. The activation
register fans out to 32 lanes, and each product ended in a carry chain.

The broadcast input was recoded once into radix-4 digits, registered in
four copies (one per block of eight lanes), and the product was
registered in carry-save form, so the carry moves into the accumulate
stage, which adds the two rows with the accumulator in one 24-bit add. A model of the bit
equations matched all 65,536 input pairs before the change went in.

===================  ============  ============
Figure               tile-place-1  tile-place-2
===================  ============  ============
synthesized cells    20,633        17,516
placed cells         20,732        19,514
setup WNS at SS      +44.9 ps      +42.8 ps
utilization          67.0%         66.0%
===================  ============  ============

The worst placed path moved to the accumulate into the shadow copy
(+42.8 ps). The die was then sized as the smallest 2:1 die that holds the
netlist at 66%, which gave 99.36 x 49.68 um, against the plan's 97.2 x
48.6 um from an estimated 25,000 cells. The tile holds 20,730 cells after
routing at 32 lanes, the largest size allowed, so the planned size was
corrected in the plan rather than the function changed.
