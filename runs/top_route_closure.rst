Top route closure
=================

The routed top of ``top-route-1`` needed a second detailed route run by
hand. Rebuilt from the committed scripts (``top-route-2``), the same
stage ended with 498 router violations after two calls, and extraction
stopped on 173 shorts. The violations sat in two places of the band under
the lowest tiles, at x 60 to 90 um and 260 to 330 um, y 47 to 55 um, where
the column bases' registers meet the tiles' south pins (about 600 M5 pins
on each tile's south edge).

Two causes were found and fixed, one run each.

* The router's own repair cured nets into and over the tiles against
  switching neighbours, which no sign-off limit asks for. At global route
  it reported 12,809 such nets and added 17,848 buffers, about 2,000 of
  them in the band. The setting is now off from placement on
  (``tools/top_settings.tcl``), and the same repair added 567 buffers
  (``top-route-3``). The router's estimate still had 5% of the die over
  what detailed routing can fill, up to 147% near (83.2, 54.7) um, and
  detailed routing ended its first call with 28 and its second with 8
  violations.
* Those last violations lay on the M5 strap columns of the grid
  (x = 0.3 + 5.4k um). Sorted by their offset from the strap pitch, 60 to
  80% of them fell within 0.2 um of a strap pair, where the via stacks from
  the M2 rails to M5 leave no room on M2 to M4 beside dense register
  pins. Placement now keeps cells out from under each strap pair in the
  band, 12 um down from the lowest tiles and 0.1 um either side, stopping
  short of taps (``top-route-4``). The clock tree removes the three
  keep-outs that its planned buffers stand on.

The route stage also calls the detailed router again, from its own
wires, while each call lowers the count (up to five calls), and stops
before fill if violations remain.

======================================  ==============  ==============  ==============
Figure                                  top-route-2     top-route-3     top-route-4
======================================  ==============  ==============  ==============
Buffers added by global-route repair    17,848          567             167
Setup WNS at global route, SS           +18.6 ps        +26.1 ps        +36.2 ps
Hold WNS at global route, FF            +2.8 ps         +0.1 ps         +0.2 ps
First detailed iteration                36,174          35,356          14,395
Violations left after first call        500             28              0
Violations left after second call       498             8               n/a
Cells after routing                     69,174 (est.)   about 56,000    55,712
======================================  ==============  ==============  ==============

``top-route-4`` ends with no router violation. The router's checker
leaves one marker, the VSS M2 rail end against the notch's obstruction
at (210.744, 171.18), which the router itself does not count (it lies
between a supply and a blockage). Its final timing, from the flow's own
report on extracted parasitics, is setup +52.4 ps at SS and hold
+5.0 ps at FF in functional mode, and hold +5.0 ps in shift. The run
``top-route-3`` stopped at extraction on the shorts of its last 8
violations. A rerun of it with the new loop was stopped during its first
call, when the keep-outs were tried instead. The router's estimate for
``top-route-4`` had 4.5% of the die over what detailed routing can fill,
at most 122%.

Grid change, design rules and the ECO stage
-------------------------------------------

The top was rebuilt three times after the first pass. ``top-route-5``
(7603908) carried the new design rules in the constraints (100 ps on
clock nets, 200 ps on data nets, fanout 64), the tile rebuilt under
them, the denser M7 grid of ``top_ir_grid.rst`` and the trunk split into
two buffers. It routed with no violation in one call, so the denser M7
costs the signal route nothing. ``top-route-6`` (3924b3f) added a 10%
lengthening of the SRAMs' setup and hold checks. The tree stage then
added 294 more hold buffers, and the first detailed call ended with 112
violations, the second with 1,640, nearly all in x 260 to 340 um and
y 40 to 60 um, at the top edge of the latent SRAMs' pin sides. The
change was taken back (4461400) and the margin is measured on the routed
top instead (review row F3). ``top-route-7`` (4461400) adds the ECO
stage to ``top-route-5``'s route.

======================================  ==============  ==============  ==============
Figure                                  top-route-5     top-route-6     top-route-7
======================================  ==============  ==============  ==============
Hold buffers after the tree             470             764             470
Violations left after first call        0               112             0
Violations left after second call       n/a             1,640           n/a
Setup WNS after routing, SS             +22.7 ps        n/a             +22.7 ps
Hold WNS after routing, FF              +5.9 ps         n/a             +5.9 ps
Data nets over 200 ps at SS             6               n/a             0 after ECO
Setup WNS after ECO, SS                 n/a             n/a             +29.5 ps
Cells                                   59,109          n/a             59,120
======================================  ==============  ==============  ==============

The slew figures come from the ECO stage's first sessions (slew counted
by the timer on the routed and extracted top in both modes). The ECO
stage of ``top-route-7`` added 10 buffers and resized 9 cells, which
brought the 6 data nets over 200 ps under it and setup from +22.7 to
+29.5 ps, and rerouted 48 nets with no router violation. Hold stayed at
+5.9 ps in both modes. The router's checker keeps its one marker at the
notch's corner, as in ``top-route-4``.

The first whole top sign-off on ``top-route-7`` was stopped after its
structure check failed: 13 buffers had no net on their input. They were
the roots of dead buffer trees (356 cells) that placement's setup repair
had left, none of which reached a register, gate or port. The ECO stage
now removes such trees, and repairs twice at SS with a 10% aim inside
the slew and load limits, since with the trees gone one buffer input
still read 206 ps after the first aim of 5%. ``top-route-8`` (c69b159)
is that stage on the same route: 356 cells removed, 18 added, 20
resized, setup +29.7 ps at SS, hold +5.9 ps at FF, no net over its slew
limit and no router violation. ``top-signoff-2`` read this layout.

Die edge, routing layers and the ECO margin
-------------------------------------------

``top-signoff-2`` left one DRC marker (``V0.M1.AUX.3``), a short M1 patch
that the router drew beside a cell's M1 pin over its V0, and the LEF check
found the grid's straps 9 nm and the LEF's closures 23 nm past the die's
south and north edges. The lowest row's VSS rail lay half below the die
(so did its cells' own rails), and the M2 to M5 via stacks on it reached
23 nm below. The M9 straps and supply pins ran 9 nm past both edges.
Three changes were made:

* The rows on the die's south and north edges go, and the grid's straps
  and M9 supply pins are cut back to the die's edge after the grid is
  built. A via outside the die stops the floorplan.
* Detailed routing starts on M2, as at the tile, so that no M1 patch is
  drawn beside a cell's pin.
* The south pins keep two tracks of clearance beyond their own ends as
  well as beside them. With the bottom rail gone the M5 straps start at
  0.369 um, above the 0.3 um pins, and pins placed under the strap ends
  gave three M5 spacing markers.

``top-route-9`` ran the first two changes before they were committed, on
8af6038. Its detailed route ended with
43 violations: 40 M9 supply pins still reached past the die, wider than
their cut straps, and three M5 spacing markers lay at the strap ends over
the south pins. ``top-route-10`` (fea90be) added the pin cuts and the pin
clearance and routed with no violation in its first detailed call.

The ECO stage then did harm on ``top-route-10``. The route left one data
net over its 200 ps limit (201 ps at an ``INVx1`` input 76 um from its
driver in the strip) and 30 within 10% of it. Repairing at a 10% margin,
the ECO took on all 31, shrank some of their loads, and its new wires in
the crowded channel over the strip left 11 nets over the limit. Its later
sessions ended at +12.7 ps setup with one net still over (210.6 ps in
sign-off's electrical check, ``signoff run --only slack,electrical``).
A second try with the 10% margin at global routing instead put 340 more
buffers in, and its detailed route stood at 1,512 violations after the
first call and between 25 and 575 in the second. That run was stopped
and is not numbered. The ECO now repairs only nets over their limits, at
the limits (9c7dc8a), and ``top-route-11`` is that ECO on
``top-route-10``'s route.

======================================  ==============  ==============
Figure                                  top-route-10    top-route-11
======================================  ==============  ==============
Placed setup / hold (ideal clock)       +74.2 / -3.7    same placement
Hold buffers after routing              1,357           1,357
Violations after first detailed call    0               same route
Setup WNS after routing, SS             +19.6 ps        +19.6 ps
Hold WNS after routing, FF              +7.3 ps         +7.3 ps
Dead buffer cells removed by the ECO    288             288
Cells added / resized by the ECO        41 / 38         1 / 0
Nets over their slew limit after ECO    1               0
Setup WNS after ECO, SS                 +12.7 ps        +19.6 ps
Hold WNS after ECO, FF                  +7.3 ps         +7.3 ps
Cells, final                            58,454          58,414
======================================  ==============  ==============

The LEF check (``make lef-check``) passes its outline on ``top-route-11``.

Sign-off of top-route-11
------------------------

``top-drc-3`` ran the DRC deck alone (``signoff run --only drc``) on
``top-route-11``. No judged marker was left in the 250 windows it read,
and its only failure was the pending row for the old marker, under which
nothing failed::

    FAIL  drc          3 of 4 items passed, 2540 s
            fail pending/rule/V0.M1.AUX.3: nothing fails under the pending row
            ntd_top:drc:rule/V0.M1.AUX.3: remove the row

``flat-4`` is ``make own-checks`` on the same layout, with the flat
session now counting the port budgets from the strip's register as the
top does. Every check passed and every negative twin failed as it must.
Flat setup is +16.5 ps at SS (port paths +27.9 ps, strip +78.6 ps, hops
+265.1 ps) and hold +7.3 ps at FF.

``top-signoff-3`` is the whole top sign-off with ``--record``. It read
the pending list before the DRC row was removed, so its DRC check failed
on that row in the same way. The other 29 checks passed::

    PASS  slack        setup/func/SS 0.024112 ns, u_sample.product[2] to u_sample.fine_address[3]
                       hold/func/FF 0.007172 ns, u_latent_buf.carry_out[34] to a wave queue SI
    PASS  electrical   slew/func/SS 0 pins over; worst rebuffer3757/A 0.1939 ns (at most 0.2)
    PASS  ir           drop/VDD 1.5023 %, drop/VSS 1.497 % (at most 2), 10.5 mV
    PASS  power        267.8 mW on the run test=workload, mode func, corner TT
    SIGNOFF FAIL ntd_top (not signed off): 29 passed; failed: drc

The worst drop moved from the tiles of column c0 (1.42% in
``top-signoff-2``) to a clock buffer in the east of the strip, 11.6 um
above the south edge, where the bottom row and its rail are now gone.
This drop has not been split by layer.
