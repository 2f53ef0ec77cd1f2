Worst paths
===========

This record gives the worst setup path at SS and the worst hold path at
FF in each mode (func, shift) for the tile, the top and flat timing
across the hierarchy, for the release 1.2 candidate. It reads three runs
on commit 15f3fb8: the tile's sign-off run ``tile-record-5``, the top's
sign-off run ``top-record-6`` and the flat timing run ``flat-14``.

Each slack comes from the named run's own reports. Those reports give a
cell's delay together with the wire that feeds it, so the stage delays
and the wire share come from the project's own short timing sessions on
that run's inputs, with the input pins reported. These sessions form the
run ``paths-13``, made by ``tools/worst_path.sh`` and
``tools/worst_path.tcl``, and the stage tables below were generated from
their path reports by ``scripts/worst_path_table.py``. Every session gave
its run's slack again to the report's last digit. Where a hold path from
the input ``res_ready`` is quoted, its session narrowed the paths to that
input.

The wire share is the sum of the net delays, from each driver to the next
input pin, over the data path delay from the launching clock pin (or the
input port) to the endpoint. A wire's capacitance also slows its driver,
and that part stays in the cell delay, so the share is the least the
wire costs. Every delay includes the 5% derates, and SS and FF use the
same extracted RC.

Tile
----

Figures are from ``tile-record-5`` (commit 15f3fb8), whose verdict was
SIGNOFF PASS with +15.3 ps of setup slack at SS and +8.0 ps of hold
slack at FF. It signs off the same tile as ``tile-record-4`` on commit
0aebcc0, and its setup and hold reports for both modes at SS and FF
match that run's line for line. The stage detail comes from sessions on
the layout that the sign-off exported, its SS parasitics (the FF file is
identical), its copies of the sequential libraries and the committed
constraints, timed in OpenROAD, the sign-off's own timer. These sessions
gave the same path reports as those of ``paths-12`` on the inputs of
``tile-record-4``.

Setup at SS
~~~~~~~~~~~

The worst path in func runs from ``g_lane[21].u_lane.first_q`` to
``u_act.shadow[21][14]``, with +15.3 ps of slack. It is the lane's
accumulate, as in release 1.0. The ``first_q`` select sets the base of
the add, the path runs through the carries of seven full adders and the
sum of an eighth, and the sum bit is handed to the shadow register in
the same cycle.

::

    0.8072   data arrival time
    0.8224   data required time
    0.0153   slack (MET)

.. table:: Tile, func, SS, ``first_q`` to ``u_act.shadow[21][14]/D``

   =====================================  ==========  =======  =======  =======
   Instance                               Cell        Arc      Cell ps  Wire ps
   =====================================  ==========  =======  =======  =======
   ``g_lane[21].u_lane.first_q$_DFF_P_``  SDFHx1_L    CLK->QN  80.5     0.1
   ``_26334_``                            INVx3_SL    A->Y     40.7     1.7
   ``_26342_``                            NOR2x1_R    B->Y     35.4     0.0
   ``_26343_``                            FAx1_L      CI->CON  42.0     0.1
   ``_26351_``                            FAx1_L      A->CON   25.7     0.0
   ``_26357_``                            INVx1_SL    A->Y     18.0     0.1
   ``_26358_``                            FAx1_L      CI->CON  28.0     0.1
   ``_26363_``                            FAx1_L      CI->CON  40.9     0.1
   ``_26371_``                            FAx1_L      CI->CON  29.3     0.0
   ``_26379_``                            INVx1_SL    A->Y     24.5     0.4
   ``remap4399``                          OA21x2_L    B->Y     29.0     0.1
   ``remap4400``                          OAI21x1_SL  A2->Y    11.4     0.1
   ``_26450_``                            AOI21x1_SL  A2->Y    18.6     0.1
   ``_26451_``                            FAx1_L      CI->CON  31.8     0.1
   ``_26460_``                            FAx1_L      A->CON   46.8     0.1
   ``_26466_``                            FAx1_L      A->SN    64.2     0.0
   ``_26468_``                            AO32x1_R    B2->Y    57.4     0.0
   Total                                                       624.2    3.2
   =====================================  ==========  =======  =======  =======

The data path takes 627.4 ps, of which the wires take 3.2 ps (0.5%).
The path is limited by logic depth and by the clock. The eight FAx1
full adders in LVT take 308.6 ps, almost half of the path. The
``first_q`` select reaches the adders through one inverter
(``_26334_``, fanout 23, 18.1 fF), which takes 40.7 ps. The launching
flop sits behind the operand clock gate (``g_operand_gate[2]``) and sees
the edge at 179.8 ps, while the shadow register, behind
``u_shadow_gate``, sees it at 144.1 ps. Of these 35.7 ps against the
path, the common part of the tree gives back 7.9 ps.

The next steps would be, in this order:

* SLVT variants of the eight LVT full adders (308.6 ps together) and of
  the two RVT cells (NOR2x1 and AO32x1, 92.8 ps together);
* a copy of ``first_q`` for each byte of the base, to unload
  ``_26334_``;
* a shorter branch behind the operand clock gate, so that the lanes'
  clock comes closer to the shadow's.

None of these has been run.

In shift the worst path is the same one, timed against the 10 ns shift
period, with +9,306.3 ps. The worst path into a scan input runs from
``scan_in[0]`` through its port buffer (``scan_in_0_buffer``) and one
hold buffer (``hold3832``) to
``g_lane[30].u_lane.g_accumulator[0].accumulator[21]``, with
+9,472.3 ps. Its data path takes 91.3 ps, 4.1 ps of it in wires (4.4%).

Hold at FF
~~~~~~~~~~

Both modes have the same worst hold path, from the input port
``res_in_data[63]`` to ``u_io.res_out_data[63]``, with +8.0 ps.

.. table:: Tile, func and shift, FF, ``res_in_data[63]`` to ``u_io.res_out_data[63]/D``

   ===================  ========  ======  =======  =======
   Instance             Cell      Arc     Cell ps  Wire ps
   ===================  ========  ======  =======  =======
   ``res_in_data[63]``  port      driver  0.4      0.0
   ``input1979``        BUFx2_R   A->Y    12.6     0.2
   ``_18050_``          AO32x1_R  B1->Y   14.1     0.2
   Total                                  27.1     0.4
   ===================  ========  ======  =======  =======

The data path takes 27.6 ps after the 10 ps input delay, and its wire
share is 1.6%. The input delay counts from the mean clock arrival, here
the clock pin of ``u_io.row_out_weights[69]`` at 87.5 ps. The capturing
register's clock arrives 14.5 ps later (102.0 ps), and the check adds
8.0 ps of uncertainty and a 7.1 ps hold time. The capturing register's
late leaf limits the path, as in release 1.0. Five of the next eight
hold endpoints are also ``u_io`` registers behind the row, texel and
result inputs, within 1.9 ps of the worst.

The next step would be a hold buffer behind ``input1979``, where the
plan wants hold buffers. The same endpoint has +174.2 ps of setup slack
at SS, so the buffer fits. This has not been run.

The worst hold path into a scan input is a chain link from
``g_lane[22].u_lane.g_accumulator[0].bias[11]`` straight into
``g_lane[22].u_lane.g_accumulator[0].accumulator[18]``, with +8.8 ps.
Its data path is the launching flop's clock to output (40.1 ps, 0.1 ps
of wire, 0.3%).

Top
---

Figures are from ``top-record-6`` (commit 15f3fb8), the top's sign-off
run for this release, whose verdict was SIGNOFF PASS on 30 checks with
+8.8 ps of setup slack at SS and +8.4 ps of hold slack at FF. It signs
off the layout ``top-route-29``, whose SPEF now comes from OpenROAD's
extractor with the via resistances. That SPEF and the run's parasitics
differ only in their date line. The flow's own final timing of the same
layout, in the router's timer, gives +6.2 ps of setup slack at SS, on
``u_result.res_data[30]``, and +8.5 ps of hold slack at FF in func.

The top times each tile by its SS or FF Liberty view, so its paths stop
at the tile pins. The stage detail comes from sessions on the run's
exported layout, parasitics and copies of the sequential libraries, with
the same tile views, in the sign-off's own timer.

Setup at SS
~~~~~~~~~~~

In func the worst path runs from the input ``res_ready`` to
``u_result.res_data[17]``, with +8.8 ps of slack. A separate group holds
the reset input's path (``rst_n`` to ``u_reset.u_sync.stage1``), bounded
by a 709 ps maximum delay, with +654.0 ps.

::

    1.0203   data arrival time
    1.0291   data required time
    0.0088   slack (MET)

.. table:: Top, func, SS, ``res_ready`` to ``u_result.res_data[17]/D``

   =================  ==========  ======  =======  =======
   Instance           Cell        Arc     Cell ps  Wire ps
   =================  ==========  ======  =======  =======
   ``res_ready``      port        driver  1.2      0.0
   ``input12370``     BUFx2_SL    A->Y    20.0     0.2
   ``hold22353``      BUFx2_SL    A->Y    17.7     0.0
   ``hold22354``      BUFx2_SL    A->Y    17.6     0.1
   ``hold22424``      BUFx2_SL    A->Y    17.2     0.0
   ``hold22613``      BUFx2_SL    A->Y    18.6     0.2
   ``remap16677``     OR2x6_SL    A->Y    26.4     0.7
   ``hold21963``      BUFx2_R     A->Y    33.6     0.2
   ``rebuffer11218``  BUFx6f_SL   A->Y    22.1     1.3
   ``rebuffer22276``  BUFx12f_SL  A->Y    20.9     1.8
   ``_058569_``       AO32x1_SL   A3->Y   29.3     0.1
   ``hold22632``      BUFx2_R     A->Y    29.7     0.0
   Total                                  254.2    4.6
   =================  ==========  ======  =======  =======

The data path takes 258.8 ps after the 355 ps input delay, of which the
wires take 4.6 ps (1.8%). Six hold buffers take 134.4 ps of it, just
over half. The first four, all BUFx2 in SLVT, stand in a row between the
input buffer and ``remap16677``, serve ``res_ready`` alone and take
71.1 ps at SS. The input delay counts from the port reference,
``u_base2.tile_row_weights[239]``, whose clock arrives at 406.5 ps,
while ``u_result.res_data[17]`` receives the edge at 354.2 ps. The
check sets the reference's late arrival against the capturing
register's early one, so the derates give much of these 52.3 ps. The
next four setup paths at the top also run from ``res_ready`` into
``u_result``, from +9.0 ps to +9.8 ps.

The next step would be to take two of the four SLVT hold buffers off
the path, which would give every ``u_result`` endpoint behind
``res_ready`` about 35 ps at SS (``hold22424`` and ``hold22613`` take
35.7 ps). The worst hold path from ``res_ready`` at FF, into
``u_result.res_data[3]``, has +30.9 ps, and the same two buffers give
17.0 ps of it, so about 14 ps would remain. The endpoint's own buffer,
``hold22632`` (29.7 ps at SS), could follow. The endpoint has +49.1 ps
of hold slack at FF, on its own hold path, and the buffer gives 11.6 ps
of it. This has not been run.

In shift the worst setup path is the reset input's, with +654.0 ps, the
same as in func, because every clocked path has the 10 ns period. Its
data path is the port and its input buffer (28.5 ps, 0.1 ps of wire).
The worst clocked path runs from ``scan_in[15]`` to the scan input
``scan_in[3]`` of ``u_tile_c1_r2``, with +5,135.1 ps after the 4,000 ps
input delay. It crosses the die through its port buffer and thirteen
more buffers and inverters, six of them from the repair of slew and load
and seven from rebuffering:

.. table:: Top, shift, SS, ``scan_in[15]`` to ``u_tile_c1_r2/scan_in[3]``

   ==================  =======  ======  =======  =======
   Instance            Cell     Arc     Cell ps  Wire ps
   ==================  =======  ======  =======  =======
   ``scan_in[15]``     port     driver  1.5      0.0
   ``input12376``      BUFx2_R  A->Y    36.5     1.2
   ``rebuffer9564``    INVx1_R  A->Y    30.2     0.6
   ``rebuffer9565``    INVx4_R  A->Y    29.3     5.0
   ``rebuffer1983``    INVx1_R  A->Y    19.4     0.1
   ``rebuffer1985``    INVx1_R  A->Y    15.2     0.1
   ``rebuffer1986``    INVx1_R  A->Y    13.2     0.1
   ``rebuffer1984``    INVx1_R  A->Y    13.8     0.1
   ``rebuffer1987``    BUFx2_R  A->Y    52.0     5.7
   ``load_slew14662``  BUFx3_R  A->Y    83.5     22.9
   ``load_slew14342``  BUFx2_R  A->Y    71.5     1.5
   ``load_slew14672``  BUFx4_R  A->Y    62.2     29.9
   ``load_slew14343``  BUFx2_R  A->Y    65.7     2.5
   ``load_slew14668``  BUFx3_R  A->Y    46.0     8.1
   ``load_slew14344``  BUFx8_R  A->Y    51.6     8.9
   Total                                591.8    86.8
   ==================  =======  ======  =======  =======

This path takes 678.6 ps with a wire share of 12.8%, the largest of the
records here, and is limited only by the length of the route. It needs
nothing at the shift period.

Hold at FF
~~~~~~~~~~

Both modes have the same worst hold path, a scan chain link from
``u_weight_store.row_weights[91]`` straight into the scan input of
``u_weight_store.read_data[0][228]``, with +8.4 ps. The timer keeps the
scan input's hold check in func as well, although ``scan_en`` at 0
deselects that input there.

.. table:: Top, func and shift, FF, ``u_weight_store.row_weights[91]`` to ``u_weight_store.read_data[0][228]/SI``

   ==========================================  ========  =======  =======  =======
   Instance                                    Cell      Arc      Cell ps  Wire ps
   ==========================================  ========  =======  =======  =======
   ``u_weight_store.row_weights[91]$_DFF_P_``  SDFHx4_L  CLK->QN  27.7     0.1
   Total                                                          27.7     0.1
   ==========================================  ========  =======  =======  =======

The data path is the launching flop's clock to output, 27.8 ps, with
0.1 ps of wire (0.3%). Both registers hang on the same leaf,
``clkbuf_leaf_82_clock_strip_west_net``, and receive the edge at
235.0 ps (early) and 274.6 ps (late). The common path gives back
36.8 ps of these 39.6 ps, and the check adds 8.0 ps of uncertainty and
an 8.6 ps hold time. The path is short because the launching flop is an
SDFHx4 in LVT with nothing between it and the next scan input. The next
nine hold endpoints are also chain links into scan inputs, from +10.4
to +11.4 ps.

The next step would be a delay cell on the chain links with less than
about 15 ps of hold slack. The link's data path is only the flop's
clock to output, and this scan input has +604.0 ps of setup slack at SS
in func, so the cell leaves setup far from its limit. This has not been
run.

Flat timing
-----------

Figures are from ``flat-14`` (commit 15f3fb8), on the same netlists as
the two sign-offs above, with the top's SPEF from OpenROAD's extractor,
the same as ``top-record-6``'s parasitics, and the tile's from the
router's own extraction. The stage detail comes from the same session
script run again in the router with the input pins reported, whose
summaries match those of ``flat-14`` line for line apart from the
session's run time.

Setup at SS
~~~~~~~~~~~

In func the worst path runs from ``res_ready`` to
``u_result.res_data[30]``, with +8.3 ps. It shares the port and the
next eight cells, up to ``rebuffer11218``, with the top's worst path
and then takes its own branch of the ``res_ready`` tree.

::

   1020.96   data arrival time
   1029.27   data required time
      8.31   slack (MET)

.. table:: Flat, func, SS, ``res_ready`` to ``u_result.res_data[30]/D``

   =================  ==========  ======  =======  =======
   Instance           Cell        Arc     Cell ps  Wire ps
   =================  ==========  ======  =======  =======
   ``res_ready``      port        driver  1.1      0.0
   ``input12370``     BUFx2_SL    A->Y    20.0     0.2
   ``hold22353``      BUFx2_SL    A->Y    17.7     0.0
   ``hold22354``      BUFx2_SL    A->Y    17.6     0.1
   ``hold22424``      BUFx2_SL    A->Y    17.2     0.0
   ``hold22613``      BUFx2_SL    A->Y    18.6     0.2
   ``remap16677``     OR2x6_SL    A->Y    26.4     0.7
   ``hold21963``      BUFx2_R     A->Y    33.6     0.2
   ``rebuffer11218``  BUFx6f_SL   A->Y    22.1     0.2
   ``rebuffer11037``  BUFx6f_SL   A->Y    22.8     0.3
   ``_058842_``       AO332x1_SL  A1->Y   40.6     0.1
   ``hold22640``      BUFx2_SL    A->Y    20.1     0.0
   Total                                  257.9    2.1
   =================  ==========  ======  =======  =======

The data path takes 259.9 ps after the 355 ps input delay, of which the
wires take 2.1 ps (0.8%). Six hold buffers take 124.7 ps of it (48%).
The flat session takes as its port reference the strip register nearest
the mean clock arrival, ``u_base2.tile_row_weights[224]``, whose clock
arrives at 406.0 ps, and ``u_result.res_data[30]`` receives the edge at
354.2 ps.

The same endpoint has +12.7 ps at the top in the sign-off's timer, on
the same cells, ninth among the top's setup endpoints. Of the 4.4 ps
between the two figures, the AO332x1 cell ``_058842_`` accounts for
4.8 ps. With the same input slew (16.8 ps) and load (0.67 fF), the
router's timer gives its A1 to Y arc 40.6 ps where the sign-off's timer
gives 35.9 ps. The flat session's reference, whose clock arrives
0.5 ps earlier, gives a little of it back. The top's worst endpoint,
``u_result.res_data[17]``, has +8.97 ps in flat timing. The next seven
paths also run from ``res_ready`` into ``u_result``, from +8.32 to
+10.14 ps, and the two after them are the tiles' own ``first_q`` to
``u_act.shadow[21][14]`` in tiles c2 r0 and c3 r0, at +10.35 ps.

The next step would be the top's. In flat timing the worst hold path
from ``res_ready`` at FF, again into ``u_result.res_data[3]``, has
+27.7 ps, and the same two hold buffers give 17.0 ps of it, so about
11 ps would remain. This has not been run.

In shift the worst setup path is the reset input's, with +654.1 ps
(28.5 ps of data path, 0.2 ps of wire). The worst clocked path runs
from ``scan_in[15]`` through the same route as at the top and on into
tile c1 r2, through its port buffer and one hold buffer, to the scan
input of ``u_io.row_out_weights[243]`` there, with +5,123.7 ps. Its
data path takes 772.1 ps, 89.1 ps of it in wires (11.5%).

Hold at FF
~~~~~~~~~~

Both modes have the same worst hold path as the top, the scan chain link
from ``u_weight_store.row_weights[91]`` into the scan input of
``u_weight_store.read_data[0][228]``, with +8.46 ps.

.. table:: Flat, func and shift, FF, ``u_weight_store.row_weights[91]`` to ``u_weight_store.read_data[0][228]/SI``

   ==========================================  ========  =======  =======  =======
   Instance                                    Cell      Arc      Cell ps  Wire ps
   ==========================================  ========  =======  =======  =======
   ``u_weight_store.row_weights[91]$_DFF_P_``  SDFHx4_L  CLK->QN  27.7     0.1
   Total                                                          27.7     0.1
   ==========================================  ========  =======  =======  =======

The data path is the launching flop's clock to output, 27.8 ps, with
0.1 ps of wire (0.3%). The two registers receive the edge at 235.1 ps
and 274.6 ps, the common path gives back 36.8 ps, and the check adds
8.0 ps of uncertainty and an 8.6 ps hold time, each within 0.1 ps of the
top's figures. The next nine hold endpoints are the tiles' own chain
link from ``g_lane[27].u_lane.g_accumulator[0].accumulator[21]`` to the
scan input of ``u_act.shadow[27][23]``, in nine of the twelve copies, at
+9.28 ps. That link was the worst of ``flat-13``. On
``tile-record-5``'s own inputs it has +9.3 ps as well, the sixth hold
endpoint of the tile.

The next step would again be a delay cell on the chain links, on the
top's link first and then on the tiles'. Stitching the tiles' chain so
that a shadow register follows a flop on its own gated branch would also
help the second. Neither has been run.

Summary
-------

=====  =====  =====  ======================================================  ========  ==========
Level  Mode   Check  Worst path                                              Slack ps  Wire share
=====  =====  =====  ======================================================  ========  ==========
tile   func   setup  ``g_lane[21]`` ``first_q`` to ``u_act.shadow[21][14]``  +15.3     0.5%
tile   shift  setup  the same                                                +9,306.3  0.5%
tile   both   hold   ``res_in_data[63]`` to ``u_io.res_out_data[63]``        +8.0      1.6%
top    func   setup  ``res_ready`` to ``u_result.res_data[17]``              +8.8      1.8%
top    shift  setup  ``rst_n`` to ``u_reset.u_sync.stage1``                  +654.0    0.3%
top    both   hold   ``row_weights[91]`` to ``read_data[0][228]`` (scan)     +8.4      0.3%
flat   func   setup  ``res_ready`` to ``u_result.res_data[30]``              +8.3      0.8%
flat   shift  setup  ``rst_n`` to ``u_reset.u_sync.stage1``                  +654.1    0.6%
flat   both   hold   ``row_weights[91]`` to ``read_data[0][228]`` (scan)     +8.5      0.3%
=====  =====  =====  ======================================================  ========  ==========

Wire is a small part of every path in the summary. Logic depth and clock
arrival limit the tile's setup path, hold buffers take about half of the
port path that limits setup at the top and in flat timing, and the hold
paths are limited by a late leaf or by a short scan chain link.

Not checked
-----------

* None of the next steps above has been run.
* Paths through the SRAMs are estimates at the top, since their views
  are typical only.
* The router's timer and the sign-off's timer differ. On the inputs of
  ``tile-record-4``, the same tile as ``tile-record-5``, the router's
  timer (``paths-12-router``) gave +15.24 ps of setup slack at SS where
  the sign-off gives +15.26 ps, +6.96 ps of hold slack at FF on another
  endpoint (``res_in_data[32]`` into ``u_io.res_out_data[32]``) where
  the sign-off's worst is +7.96 ps, and +188.9 ps of setup slack at FF
  where the sign-off gives +200.7 ps. Reading the sign-off's copies of
  the sequential libraries in place of the kit's changed none of these.
  The tile and top sessions therefore ran in OpenROAD, the sign-off's
  timer, which gave both runs' slacks to the last digit. The flat
  figures come from the router's timer, as ``make flat-timing`` runs it,
  on the router's extraction of the tile, and are not comparable to
  ``tile-record-5`` to the last digit.
* The 4.8 ps between the two timers on the AO332x1 cell ``_058842_``
  make ``u_result.res_data[30]`` the worst setup endpoint of ``flat-14``
  and of the flow's final timing (``top-route-29``, 41.0 ps on that
  cell), but not of ``top-record-6``. The other cells of that path agree
  within 0.1 ps between the two timers. No other cell of the design was
  compared, and the cause of the difference has not been looked into.
* The hold slack left after taking hold buffers off the ``res_ready``
  path is arithmetic on the reported delays at FF, not a timing run.
* Only the worst path of each check was split into stages.
