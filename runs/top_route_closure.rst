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
