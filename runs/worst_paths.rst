Worst paths
===========

We recorded the worst setup path at SS and the worst hold path at FF in
each mode (func, shift) for the tile, the top and flat timing across the
hierarchy. Each slack comes from the named run's own reports. Those
reports give a cell's delay together with the wire that feeds it, so the
stage delays and the wire share come from short timing sessions of our
own on that run's inputs: its layout, its extracted SPEF, its libraries
and the committed constraints, with the input pins reported. Every
session gave its run's slack again to the report's last digit.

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

Next we would try, in this order:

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
leaf of ``u_io`` is what limits the path. Next we would put a hold buffer
behind the input pin, where the plan wants hold buffers, or move the
``u_io`` input registers to an earlier leaf. Either must keep the hop's
setup budget of 333 ps from pin to register.

The worst shift hold path into a scan input runs from ``scan_in[0]``
through its port buffer and ``hold3968`` to ``u_io.row_out_weights[27]``,
with +4.7 ps. Its data path takes 35.3 ps, 1.9 ps of it in wires (5.3%).
