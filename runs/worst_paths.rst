Worst paths
===========

This record gives the worst setup path at SS and the worst hold path at
FF in each mode (func, shift) for the tile, the top and flat timing
across the hierarchy. Each slack comes from the named run's own reports. Those
reports give a cell's delay together with the wire that feeds it, so the stage delays
and the wire share come from the project's own short timing sessions on
that run's inputs: its layout, its extracted SPEF, its libraries and the
committed constraints, with the input pins reported. Every session gave
its run's slack again to the report's last digit.

The wire share is the sum of the net delays, from each driver to the next
input pin, over the data path delay from the launching clock pin (or the
input port) to the endpoint. A wire's capacitance also slows its driver,
and that part stays in the cell delay, so the share is the least the
wire costs. Every delay includes the 5% derates, and SS and FF use the
same extracted RC.

Tile
----

Figures are from ``tile-signoff-4`` (commit 4461400). The stage detail
comes from sessions on its exported layout and SS parasitics (the FF
file is identical).

Setup at SS
~~~~~~~~~~~

The worst path in func runs from ``g_lane[1].u_lane.first_q`` to
``u_act.shadow[1][22]``, with +20.0 ps of slack. It is the lane's
accumulate: ``first_q`` chooses between the bias and the running
accumulator as the base, the 24-bit three-operand add follows, and the
sum is handed to the shadow register in the same cycle.

::

    0.8206   data arrival time
    0.8407   data required time
    0.0200   slack (MET)

.. table:: Tile, func, SS, ``first_q`` to ``u_act.shadow[1][22]/D``

   ====================================  =========  =======  =======  =======
   Instance                              Cell       Arc      Cell ps  Wire ps
   ====================================  =========  =======  =======  =======
   ``g_lane[1].u_lane.first_q$_DFF_P_``  SDFHx1_SL  CLK->QN  69.6     0.2
   ``_19426_``                           INVx6_SL   A->Y     23.4     2.4
   ``_19480_``                           INVx3_L    A->Y     41.4     0.4
   ``_19530_``                           OAI22x1_R  A1->Y    34.6     0.1
   ``_19531_``                           FAx1_L     CI->CON  55.5     0.0
   ``_19531_``                           FAx1_L     CON->SN  33.3     0.0
   ``_19532_``                           AND2x2_R   B->Y     51.1     0.1
   ``_19556_``                           OA33x2_R   B3->Y    60.6     0.1
   ``_19576_``                           OA211x2_L  A1->Y    43.2     0.1
   ``_19613_``                           OA211x2_L  A1->Y    38.5     0.1
   ``_19622_``                           AO21x1_SL  A2->Y    30.5     0.2
   ``_19643_``                           OA22x2_L   A1->Y    34.2     0.2
   ``_19655_``                           XOR2x2_R   A->Y     52.3     0.1
   ``_19656_``                           AO32x1_R   B1->Y    36.9     0.0
   Total                                                     604.9    4.0
   ====================================  =========  =======  =======  =======

The data path takes 608.9 ps, of which the wires take 4.0 ps (0.7%).
The path is limited by logic depth and by the clock. The ``first_q``
select fans out to every bit of the base through two inverters (fanouts
24 and 17, 64.8 ps together). The launching flop sits behind the operand
clock gate (``g_operand_gate[0]``) and sees the edge at 211.7 ps, while
the shadow register on the ungated tree sees it at 173.7 ps. Of these
38.0 ps against the path, the common part of the tree gives back 8.8 ps.

The next steps would be, in this order:

* a copy of ``first_q`` for each byte of the base, to take the two
  inverters off the path;
* SLVT variants of the five RVT cells (OAI22x1, AND2x2, OA33x2, XOR2x2,
  AO32x1, 235.5 ps together);
* a shorter gated branch in the tree, so the lanes' clock comes closer
  to the shadow's.

None of these has been run.

In shift the worst path is the same one, timed against the 10 ns shift
period, with +9,311.0 ps. Holding ``scan_en`` at 1 selects the scan input
inside each scan flop, but the timer keeps the functional D check. The
worst path into a scan input runs from ``scan_in[3]`` through its port
buffer and two hold buffers (``hold3873``, ``hold4478``) to
``u_io.row_out_weights[223]``, with +9,458.7 ps. Its data path takes
109.4 ps, 2.9 ps of it in wires (2.7%).

Hold at FF
~~~~~~~~~~

Both modes have the same worst hold path, from the input port
``row_in_shift[1]`` to ``u_io.row_shift[1]``, with +4.0 ps.

.. table:: Tile, func and shift, FF, ``row_in_shift[1]`` to ``u_io.row_shift[1]/D``

   ===================  =======  ======  =======  =======
   Instance             Cell     Arc     Cell ps  Wire ps
   ===================  =======  ======  =======  =======
   ``row_in_shift[1]``  port     driver  0.7      0.0
   ``input1652``        BUFx2_R  A->Y    20.2     7.1
   Total                                 20.9     7.1
   ===================  =======  ======  =======  =======

The data path takes 28.0 ps after the 10 ps input delay, and its wire
share is 25.2%, almost all of it on the input buffer's net to the
register (10.4 fF, fanout 2). The input delay counts from the mean clock
arrival, here the clock pin of ``g_lane[5].u_lane.product_sum[10]`` at
102.4 ps. The capturing register's clock arrives 23.7 ps later (126.1 ps),
and the check adds 8.0 ps of uncertainty and a 2.4 ps hold time. The late
leaf of ``u_io`` is what limits the path. The next step would be to put a
hold buffer behind the input pin, where the plan wants hold buffers, or
to move the ``u_io`` input registers to an earlier leaf. The same endpoint has
+190.2 ps of setup slack at SS, so the buffer fits. Neither has been
run.

The worst shift hold path into a scan input runs from ``scan_in[0]``
through its port buffer and ``hold3968`` to ``u_io.row_out_weights[27]``,
with +4.7 ps. Its data path takes 35.3 ps, 1.9 ps of it in wires (5.3%).

Top
---

Figures are from ``top-signoff-2`` (commit c69b159), whose verdict was
FAIL on one DRC marker (rule V0.M1.AUX.3 at (204.85, 6.34)) while its
slack check passed. The top times each tile by its SS or FF Liberty view
from the hand-off, so its paths stop at the tile pins. The stage detail
comes from sessions on the run's exported layout and parasitics with the
same views.

Setup at SS
~~~~~~~~~~~

In func the worst path runs in the result collector, from
``u_result.out_sequence[4]`` to ``u_result.current_select[0]``, with
+40.4 ps of slack. It reads the location table at the next sequence
number, decodes the one-hot select and passes it through the
``deliver`` choice into ``current_select``. A separate group holds the
reset input's path (``rst_n`` to ``u_reset.u_sync.stage1``), bounded by
a 709 ps maximum delay, with +652.2 ps.

::

    0.9839   data arrival time
    1.0243   data required time
    0.0404   slack (MET)

.. table:: Top, func, SS, ``out_sequence[4]`` to ``current_select[0]/D``

   ======================================  =========  =======  =======  =======
   Instance                                Cell       Arc      Cell ps  Wire ps
   ======================================  =========  =======  =======  =======
   ``u_result.out_sequence[4]$_DFFE_PP_``  SDFHx2_SL  CLK->QN  75.0     1.3
   ``_059479_``                            INVx2_SL   A->Y     28.2     0.4
   ``_059559_``                            OR3x2_SL   A->Y     42.1     0.6
   ``_059564_``                            OR2x2_SL   B->Y     45.9     2.2
   ``rebuffer7072``                        BUFx2_SL   A->Y     40.8     2.3
   ``_060050_``                            OA22x2_R   B1->Y    42.5     0.1
   ``_060051_``                            OA331x1_R  C1->Y    49.9     0.2
   ``_060055_``                            AND5x1_R   C->Y     74.9     0.4
   ``_060056_``                            NAND2x1_L  B->Y     11.2     0.0
   ``_060057_``                            AO32x1_L   B1->Y    56.5     2.1
   ``_060058_``                            INVx1_L    A->Y     25.1     0.1
   ``_060059_``                            AND2x2_L   A->Y     32.5     0.1
   ``_060060_``                            NAND2x1_R  A->Y     29.6     0.2
   ``_060061_``                            OAI22x1_R  B2->Y    34.5     0.2
   Total                                                       588.6    10.3
   ======================================  =========  =======  =======  =======

The data path takes 598.9 ps, of which the wires take 10.3 ps (1.7%).
The sequence bit and its decode drive fanouts of 9 to 14 through the
first five stages, and the rest is the table and the select. The clock
adds to the
logic: the launching register's leaf (``clkbuf_leaf_44``) delivers the
edge at 385.0 ps and the capturing one's (``clkbuf_leaf_121``) at
330.4 ps, on two branches of the west strip tree that part after
``clkbuf_0_clock_strip_west_net``. The common path gives back 34.4 ps of
the 54.6 ps.

The next step would be to keep the table's entries for the current and
the next sequence number in registers, since ``out_sequence`` moves by one
and only on a delivery. Short of an RTL change, SLVT variants of the
five RVT cells (OA22x2, OA331x1, AND5x1, NAND2x1, OAI22x1, 231.4 ps
together) and a common branch for the two leaves would add margin. None
of these has been run.

In shift the worst setup path is the reset input's, with +652.2 ps, the
same as in func, because every clocked path has the 10 ns period. Its
data path is the port and its input buffer (27.1 ps, 0.1 ps of wire).
The worst clocked path runs from ``scan_in[11]`` to the scan input
``scan_in[3]`` of ``u_tile_c2_r1``, with +5,213.5 ps after the 4,000 ps
input delay. It crosses the die through ten buffers, most of them from
the repair of slew and load:

.. table:: Top, shift, SS, ``scan_in[11]`` to ``u_tile_c2_r1/scan_in[3]``

   ==================  =======  ======  =======  =======
   Instance            Cell     Arc     Cell ps  Wire ps
   ==================  =======  ======  =======  =======
   ``scan_in[11]``     port     driver  1.6      0.0
   ``rebuffer9273``    BUFx2_R  A->Y    58.8     6.0
   ``load_slew12465``  BUFx3_R  A->Y    70.8     13.3
   ``rebuffer1879``    INVx2_R  A->Y    48.6     4.6
   ``rebuffer1878``    INVx1_R  A->Y    24.6     0.1
   ``rebuffer9400``    BUFx2_R  A->Y    31.5     0.1
   ``rebuffer1881``    BUFx2_R  A->Y    54.0     5.3
   ``load_slew14338``  BUFx4_R  A->Y    83.2     19.5
   ``load_slew13619``  BUFx2_R  A->Y    75.9     5.3
   ``load_slew14346``  BUFx3_R  A->Y    60.4     8.3
   ``load_slew13620``  BUFx3_R  A->Y    50.7     5.5
   Total                                560.1    67.8
   ==================  =======  ======  =======  =======

This path takes 627.8 ps with a wire share of 10.8%, the largest of the
records here, and is limited only by the length of the route. It needs
nothing at the shift period.

Hold at FF
~~~~~~~~~~

Both modes have the same worst hold path, from the input port
``req_data[82]`` to ``u_intake.look[82]``, with +1.8 ps.

.. table:: Top, func and shift, FF, ``req_data[82]`` to ``u_intake.look[82]/D``

   =================  =======  ======  =======  =======
   Instance           Cell     Arc     Cell ps  Wire ps
   =================  =======  ======  =======  =======
   ``req_data[82]``   port     driver  0.7      0.0
   ``input11891``     BUFx4_R  A->Y    18.8     2.2
   ``rebuffer18402``  INVx1_R  A->Y    10.4     0.7
   ``rebuffer18403``  INVx1_R  A->Y    10.7     1.3
   Total                               40.6     4.3
   =================  =======  ======  =======  =======

The data path takes 44.9 ps, 4.3 ps of it in wires (9.5%). The request
inputs have a minimum input delay of 0 from the mean clock arrival, here
the clock pin of ``u_weight_store.bias[0][27][6]`` at 214.2 ps. The
register ``u_intake.look[82]`` receives the edge 29.6 ps later
(243.8 ps) from ``clkbuf_leaf_81`` of the east strip tree, and the check
adds 8.0 ps of uncertainty and a 5.5 ps hold time. The inverter pair is
the repair's hold delay (21.1 ps). Its late leaf limits the path. The
same endpoint has +212.0 ps of setup slack at SS, so the next step would
be to add a delay cell behind ``input11891``, or to raise the hold margin
of the ECO stage's FF repair for the request inputs. This has not been run.

Flat timing
-----------

Figures are from ``flat-3`` (commit 433bf78), on the same netlists and
SPEF as the two sign-offs above. The stage detail comes from the same
session script run again with the input pins reported
(``paths-flat-1``), whose summaries match those of ``flat-3`` figure for
figure.

Setup at SS
~~~~~~~~~~~

In func the worst path fails by 7.7 ps. It runs from the input
``res_ready`` to ``u_result.res_data[21]``, a path with +42.4 ps at
``top-signoff-2``. The report lists two more from ``res_ready``, to
``res_data[39]`` (-2.8 ps) and ``res_data[55]`` (-1.5 ps), and the total
is -13.6 ps, all of it on port paths.

::

    998.4482   data arrival time
    990.7064   data required time
     -7.7404   slack (VIOLATED)

.. table:: Flat, func, SS, ``res_ready`` to ``u_result.res_data[21]/D``

   ==============  =========  ======  =======  =======
   Instance        Cell       Arc     Cell ps  Wire ps
   ==============  =========  ======  =======  =======
   ``res_ready``   port       driver  1.3      0.0
   ``input11907``  BUFx4_R    A->Y    41.9     0.1
   ``hold20941``   BUFx2_R    A->Y    33.0     0.1
   ``_058100_``    INVx2_SL   A->Y    7.9      0.1
   ``_058101_``    AND2x6_SL  B->Y    30.3     1.3
   ``_058121_``    INVx4_SL   A->Y    29.2     2.5
   ``_058582_``    AO332x1_R  A1->Y   75.6     0.0
   Total                              219.1    4.3
   ==============  =========  ======  =======  =======

The data path takes 223.3 ps after the 355 ps input delay, 4.3 ps of it
in wires (1.9%). The difference from the top's figure lies mostly in the
port's reference. The input delay counts from the mean clock arrival,
which flat timing takes over the tiles' registers as well. Its reference
is a tile register (``u_tile_c2_r1/g_lane[9].u_lane.weight_q[3]``) at
420.1 ps, where the top's is a strip register at 386.2 ps, so the input
arrives 33.9 ps later. The data path is also 9.2 ps longer than at the
sign-off (214.1 ps) and the capture clock 7.7 ps earlier. On the path
itself, a hold buffer (``hold20941``) costs 33.0 ps and ``res_ready``
reaches 42 loads through ``_058121_``.

The next step would be to settle which mean the result port's budget
counts from, since the interface is timed at the top's pins and the tiles' registers
never meet that port. If the flat reference stands, the hold buffer can
go where hold allows (port hold is +23.5 ps at FF) and
the enable's 42 loads can be split. None of these has been run.

In shift the worst setup path is the reset input's, with +652.3 ps
(27.4 ps of data path, 0.1 ps of wire).

Hold at FF
~~~~~~~~~~

Both modes have the same worst hold path, from the strip register
``u_base2.tile_row_bias[46]`` into tile c2 r0, to
``u_tile_c2_r0/u_io.row_out_bias[46]``, with +4.0 ps.

.. table:: Flat, func and shift, FF, ``u_base2.tile_row_bias[46]`` to ``u_tile_c2_r0/u_io.row_out_bias[46]/D``

   =====================================  ========  =======  =======  =======
   Instance                               Cell      Arc      Cell ps  Wire ps
   =====================================  ========  =======  =======  =======
   ``u_base2.tile_row_bias[46]$_DFF_P_``  SDFHx1_R  CLK->QN  39.0     0.1
   ``_056240_``                           INVx1_R   A->Y     7.5      0.2
   ``u_tile_c2_r0/input1629``             BUFx2_R   A->Y     12.9     0.1
   ``u_tile_c2_r0/hold3232``              BUFx2_R   A->Y     11.4     0.0
   ``u_tile_c2_r0/hold3233``              BUFx2_R   A->Y     11.7     0.1
   Total                                                     82.5     0.4
   =====================================  ========  =======  =======  =======

The data path takes 82.9 ps with 0.4 ps of wire (0.5%). The strip
register receives the edge at 201.1 ps and the tile register at 279.3 ps,
at the end of the tile's own tree of seven buffer levels. Of these 78.2 ps the
common path gives back 15.3 ps, and the check adds 8.0 ps of uncertainty
and an 8.0 ps hold time. The tile's clock insertion limits the path. The
two hold buffers already sit behind the tile's input pin, as the plan
asks, so a third one there would be tried next, against the tile's
333 ps setup budget from pin to register. This has not been run.

Summary
-------

=======  =====  ======  ================================================  ===========  ==========
Level    Mode   Check   Worst path                                        Slack ps     Wire share
=======  =====  ======  ================================================  ===========  ==========
tile     func   setup   ``g_lane[1]`` ``first_q`` to ``u_act.shadow``     +20.0        0.7%
tile     shift  setup   the same                                          +9,311.0     0.7%
tile     both   hold    ``row_in_shift[1]`` to ``u_io.row_shift[1]``      +4.0         25.2%
top      func   setup   ``out_sequence[4]`` to ``current_select[0]``      +40.4        1.7%
top      shift  setup   ``rst_n`` to ``u_reset.u_sync.stage1``            +652.2       0.2%
top      both   hold    ``req_data[82]`` to ``u_intake.look[82]``         +1.8         9.5%
flat     func   setup   ``res_ready`` to ``u_result.res_data[21]``        -7.7         1.9%
flat     shift  setup   ``rst_n`` to ``u_reset.u_sync.stage1``            +652.3       0.4%
flat     both   hold    ``u_base2.tile_row_bias[46]`` into tile c2 r0     +4.0         0.5%
=======  =====  ======  ================================================  ===========  ==========

Wire is a small part of every worst setup path. Logic depth and clock
arrival limit them, and on the hold paths the capturing register's late
leaf does.

Not checked
-----------

* None of the next steps above has been run.
* Paths through the SRAMs are estimates at the top, since their views
  are typical only.
* The router's timer and the sign-off's timer differ. On the tile's
  inputs the router's timer gave +19.8 ps where the sign-off gives
  +20.0 ps, and 5.2 ps more on the arc of one AO33x2 (``_21287_``), so
  the tile and top sessions used the sign-off's timer. The flat figures
  come from the router's timer, as ``make flat-timing`` runs it, and
  differ from the sign-off's by a few ps for that reason.
* Only the worst path of each check was split into stages. The next
  four setup paths at the top all run from ``res_ready`` into
  ``u_result``, within 3.0 ps of the worst.
